// Program-execute stream: the HOST buffer in array order with the encoder's parity inserted.
module program_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // CONTROL
  input  logic             start,
  input  logic [1:0]       start_buffer,
  output logic             done,                // one cycle, last beat taken

  // BUFFER READS
  output logic             read_valid,
  output logic [1:0]       read_buffer,
  output logic [10:0]      read_addr,
  input  logic [2:0][31:0] read_data,

  // ENCODER
  output logic             enc_start,
  output logic             enc_valid,
  output logic [15:0]      enc_data,
  input  logic [223:0]     enc_parity,

  // BEATS TO THE ARRAY
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [15:0]      beat_data
);

  localparam int MESSAGE_BEATS = 514;
  localparam int CODEWORD_BEATS = 528;
  localparam int SPARE_BEATS = 64;
  localparam int DATA_WORDS = 256;
  localparam int SPARE_WORDS = 32;

  logic active;

  // READ ADDRESS SEQUENCE
  // Per codeword 256 data words and one metadata word, then 32 words of
  // unprotected spare (spare SRAM words 32 to 63).
  logic [2:0]  read_codeword;
  logic [8:0]  read_word;
  logic        reads_left;
  logic        read_issue;
  logic [10:0] next_addr;
  logic        read_wait;
  logic        read_arrive;
  logic [1:0]  word_count;
  logic [1:0]  words_owed;

  assign reads_left = ~read_codeword[2] | (read_word != 9'(SPARE_WORDS));
  assign words_owed = 2'(read_valid) + 2'(read_wait) + 2'(read_arrive);
  assign read_issue = active & reads_left & (3'(word_count) + 3'(words_owed) < 3'd2);

  always_comb begin
    if (read_codeword[2]) begin
      next_addr = 11'd1056 + 11'(read_word);
    end else if (read_word[8]) begin
      next_addr = 11'd1024 + 11'(read_codeword[1:0]);
    end else begin
      next_addr = {1'b0, read_codeword[1:0], read_word[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      read_codeword <= '0;
      read_word <= '0;
      read_buffer <= '0;
      read_addr <= '0;
    end else begin
      read_valid <= read_issue;
      read_wait <= read_valid;
      read_arrive <= read_wait;
      if (start) begin
        read_codeword <= '0;
        read_word <= '0;
        read_buffer <= start_buffer;
      end else if (read_issue) begin
        read_addr <= next_addr;
        if (!read_codeword[2] && read_word == 9'(DATA_WORDS)) begin
          read_codeword <= read_codeword + 3'd1;
          read_word <= '0;
        end else begin
          read_word <= read_word + 9'd1;
        end
      end
    end
  end

  // WORD QUEUE
  logic        queue_clk;
  logic [31:0] word_entry [2];
  logic        word_tail;
  logic        word_head;
  logic        word_pop;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_arrive),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  logic [31:0] buffer_word;

  always_comb begin
    case (read_buffer)
      2'd0:    buffer_word = read_data[0];
      2'd1:    buffer_word = read_data[1];
      default: buffer_word = read_data[2];
    endcase
  end

  always_ff @(posedge queue_clk) begin
    word_entry[word_tail] <= buffer_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_tail <= 1'b0;
      word_head <= 1'b0;
      word_count <= '0;
    end else begin
      if (read_arrive) begin
        word_tail <= ~word_tail;
      end
      if (word_pop) begin
        word_head <= ~word_head;
      end
      word_count <= word_count + 2'(read_arrive) - 2'(word_pop);
    end
  end

  // BEAT SEQUENCE
  // Codeword 4 stands for the unprotected spare. The encoder is cleared in a
  // cycle of its own before each codeword, and a parity beat is taken only
  // once the last message beat has gone through the encoder.
  logic [2:0]  codeword;
  logic [9:0]  beat;
  logic        need_start;
  logic        output_free;
  logic        from_word;
  logic        is_parity;
  logic        produce;
  logic        last_beat;
  logic [3:0]  parity_beat;
  logic [15:0] word_half;
  logic [15:0] parity_half;
  logic        beat_last;

  assign output_free = ~beat_valid | beat_ready;
  assign is_parity = ~codeword[2] & (beat >= 10'(MESSAGE_BEATS));
  assign from_word = ~is_parity;
  assign last_beat = codeword[2] & (beat == 10'(SPARE_BEATS - 1));
  assign produce = active & ~need_start & output_free
    & (is_parity ? ~enc_valid : (word_count != 2'd0));
  assign word_pop = produce & from_word & beat[0];
  assign parity_beat = 4'(beat - 10'(MESSAGE_BEATS));
  assign word_half = beat[0] ? word_entry[word_head][31:16] : word_entry[word_head][15:0];
  // Parity beat m carries parity bytes 2m (bits 7:0) and 2m + 1, most significant first.
  always_comb begin
    parity_half = '0;
    for (int index = 0; index < 14; index++) begin
      if (parity_beat == 4'(index)) begin
        parity_half = {enc_parity[215 - 16 * index -: 8], enc_parity[223 - 16 * index -: 8]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      need_start <= 1'b0;
      codeword <= '0;
      beat <= '0;
      enc_start <= 1'b0;
      enc_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      done <= 1'b0;
    end else begin
      enc_start <= 1'b0;
      enc_valid <= 1'b0;
      done <= beat_valid & beat_ready & beat_last;
      if (beat_ready) begin
        beat_valid <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        need_start <= 1'b1;
        codeword <= '0;
        beat <= '0;
      end else if (active & need_start) begin
        need_start <= 1'b0;
        enc_start <= 1'b1;
      end else if (produce) begin
        beat_valid <= 1'b1;
        beat_last <= last_beat;
        enc_valid <= ~codeword[2] & ~is_parity;
        if (last_beat) begin
          active <= 1'b0;
        end
        if (!codeword[2] && beat == 10'(CODEWORD_BEATS - 1)) begin
          codeword <= codeword + 3'd1;
          beat <= '0;
          need_start <= (codeword != 3'd3);
        end else begin
          beat <= beat + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      beat_data <= from_word ? word_half : parity_half;
    end
  end

  assign enc_data = beat_data;

endmodule
