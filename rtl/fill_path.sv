// Array read channel into the LOADING buffer, with the codeword feed to the decoder lanes.
module fill_path #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // CONTROL
  input  logic                   start,            // one cycle, before the read command leaves
  input  logic [1:0]             start_buffer,
  output logic                   done,             // one cycle, last word written

  // ARRAY READ CHANNEL
  input  logic [15:0]            arr_rd_data,
  input  logic                   arr_rd_valid,
  output logic                   arr_rd_ready,

  // LANE FEED
  output logic [LANES-1:0]       syn_valid,
  input  logic [LANES-1:0]       syn_ready,
  output logic [15:0]            syn_data,
  output logic                   syn_first,
  output logic                   syn_last,
  output logic [1:0]             syn_buffer,
  output logic [1:0]             syn_codeword,

  // BUFFER WRITES
  output logic                   write_valid,
  output logic [1:0]             write_buffer,
  output logic [10:0]            write_addr,
  output logic [31:0]            write_data,
  input  logic                   write_grant
);

  localparam int PAGE_BEATS = 2176;
  localparam int CODEWORD_BEATS = 528;
  localparam int DATA_BEATS = 512;
  localparam int MESSAGE_BEATS = 514;
  localparam int QUEUE_DEPTH = 4;

  // PIN REGISTERS
  logic [15:0] pin_data;
  logic        pin_valid;
  logic        pin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= arr_rd_valid;
      pin_ready <= arr_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= arr_rd_data;
  end

  // ACCEPT QUEUE
  // arr_rd_ready leaves a flop, so up to two beats can arrive after the queue
  // asks for a stop. Ready is kept high only while two entries stay free.
  logic        active;
  logic        accepted;
  logic [11:0] accepted_count;
  logic [15:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic [2:0]  held_beats;
  logic        room_left;
  logic        beats_left;

  assign accepted = pin_valid & pin_ready;
  assign queue_push = accepted;
  assign held_beats = queue_count + {2'b00, accepted};
  assign room_left = (held_beats <= 3'd2);
  assign beats_left = (accepted_count + {11'd0, accepted} + {11'd0, arr_rd_ready} < 12'(PAGE_BEATS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_rd_ready <= 1'b0;
    end else begin
      arr_rd_ready <= active & room_left & beats_left;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= pin_data;
    end
  end

  // BEAT POSITION
  // Codeword 4 stands for the 64 beats of unprotected spare at the end of the page.
  logic [1:0]  buffer;
  logic [2:0]  codeword;
  logic [9:0]  beat;
  logic [1:0]  lane;
  logic        last_beat;
  logic        codeword_end;

  assign codeword_end = (beat == 10'(CODEWORD_BEATS - 1));
  assign last_beat = codeword[2] & (beat == 10'(PAGE_BEATS - 4 * CODEWORD_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      accepted_count <= '0;
      buffer <= '0;
      codeword <= '0;
      beat <= '0;
      lane <= '0;
    end else if (start) begin
      active <= 1'b1;
      accepted_count <= '0;
      buffer <= start_buffer;
      codeword <= '0;
      beat <= '0;
      lane <= '0;
    end else begin
      if (accepted) begin
        accepted_count <= accepted_count + 12'd1;
      end
      if (queue_pop) begin
        if (last_beat) begin
          active <= 1'b0;
        end
        if (codeword_end & ~codeword[2]) begin
          codeword <= codeword + 3'd1;
          beat <= '0;
          lane <= (lane == 2'(LANES - 1)) ? 2'd0 : lane + 2'd1;
        end else begin
          beat <= beat + 10'd1;
        end
      end
    end
  end

  // WORD ADDRESS
  // Unified buffer word address: data_lo 0..511, data_hi 512..1023, spare 1024..1279.
  logic [10:0] beat_addr;

  always_comb begin
    if (codeword[2]) begin
      beat_addr = 11'd1056 + {5'd0, beat[6:1]};
    end else if (beat < 10'(DATA_BEATS)) begin
      beat_addr = {1'b0, codeword[1:0], beat[8:1]};
    end else if (beat < 10'(MESSAGE_BEATS)) begin
      beat_addr = 11'd1024 + {9'd0, codeword[1:0]};
    end else begin
      beat_addr = 11'd1028 + 11'(codeword[1:0]) * 11'd7 + 11'((beat - 10'(MESSAGE_BEATS)) >> 1);
    end
  end

  // OUTPUT STAGE
  // A beat leaves the queue once its lane slot and, for the second beat of a
  // word, the write slot are free, so the feed and the buffer stay in step.
  logic        feed_free;
  logic        write_free;
  logic        assembly_clk;
  logic [15:0] low_half;
  logic        write_last;

  assign feed_free = ~(|syn_valid) | (|(syn_valid & syn_ready));
  assign write_free = ~write_valid | write_grant;
  assign queue_pop = (queue_count != 3'd0) & feed_free & write_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_valid <= '0;
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= write_valid & write_grant & write_last;
      if (queue_pop) begin
        for (int index = 0; index < LANES; index++) begin
          syn_valid[index] <= ~codeword[2] & (lane == 2'(index));
        end
      end else if (feed_free) begin
        syn_valid <= '0;
      end
      if (queue_pop & beat[0]) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (active | write_valid),
    .test_enable (test_mode),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (queue_pop) begin
      syn_data <= queue_data[queue_head];
      syn_first <= (beat == 10'd0);
      syn_last <= codeword_end;
      syn_buffer <= buffer;
      syn_codeword <= codeword[1:0];
      if (!beat[0]) begin
        low_half <= queue_data[queue_head];
      end else begin
        write_data <= {queue_data[queue_head], low_half};
        write_addr <= beat_addr;
        write_buffer <= buffer;
        write_last <= last_beat;
      end
    end
  end

endmodule
