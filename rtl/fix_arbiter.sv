// Lane corrections, oldest codeword first, applied as read-modify-write on the buffer's port 0.
module fix_arbiter #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // LANE CORRECTIONS
  input  logic [LANES-1:0]       fix_valid,
  output logic [LANES-1:0]       fix_ready,
  input  logic [LANES-1:0][1:0]  fix_buffer,
  input  logic [LANES-1:0][1:0]  fix_codeword,
  input  logic [LANES-1:0][13:0] fix_bit,
  input  logic [LANES-1:0][10:0] fix_age,
  input  logic [LANES-1:0]       fix_last,

  // BUFFER PORT REQUEST
  output logic                   port_valid,
  output logic                   port_write,
  output logic [1:0]             port_buffer,
  output logic [10:0]            port_addr,
  output logic [31:0]            port_data,
  input  logic [2:0][31:0]       read_data,

  // STATUS
  output logic [2:0]             idle,             // no correction queued or in flight, per buffer
  output logic [LANES-1:0]       lane_written      // last correction of a codeword written, per lane
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS = 21;

  // OLDEST FIRST
  // The lane whose codeword took its syndromes earliest wins, the lower lane
  // on a tie. When both lanes hand over at once, the older codeword is the one
  // nearer its time limit, so it must not wait behind the younger one.
  logic        winner_found;
  logic [1:0]  winner;
  logic [10:0] winner_age;
  logic [1:0]  winner_buffer;
  logic [1:0]  winner_codeword;
  logic [13:0] winner_bit;
  logic        winner_last;
  logic        queue_full;
  logic        queue_push;

  always_comb begin
    winner_found = 1'b0;
    winner = '0;
    winner_age = '0;
    winner_buffer = '0;
    winner_codeword = '0;
    winner_bit = '0;
    winner_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (fix_valid[lane] && (!winner_found || fix_age[lane] > winner_age)) begin
        winner_found = 1'b1;
        winner = 2'(lane);
        winner_age = fix_age[lane];
        winner_buffer = fix_buffer[lane];
        winner_codeword = fix_codeword[lane];
        winner_bit = fix_bit[lane];
        winner_last = fix_last[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fix_ready[lane] = ~queue_full & winner_found & (winner == 2'(lane));
    end
  end

  assign queue_push = ~queue_full & winner_found;

  // CORRECTION QUEUE
  // Sixteen entries keep fix_ready high while a lane hands over a whole
  // codeword's corrections, one a cycle, against two cycles per write.
  logic [ENTRY_BITS-1:0]   queue_entry [DEPTH];
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [POINTER_BITS:0]   queue_count;
  logic                    queue_pop;
  logic                    queue_clk;
  logic [ENTRY_BITS-1:0]   head;

  assign queue_full = (queue_count == (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(queue_push) - (POINTER_BITS + 1)'(queue_pop);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_entry[queue_tail] <= {winner_last, winner, winner_buffer, winner_codeword, winner_bit};
  end

  assign head = queue_entry[queue_head];

  // POSITION TO BUFFER WORD
  // Stream bit p of codeword i is byte p/8 of the codeword, bit 7 - p%8. Word
  // p/32 of the codeword is data below 256, metadata at 256 and parity above.
  logic        head_last;
  logic [1:0]  head_lane;
  logic [1:0]  head_buffer;
  logic [1:0]  head_codeword;
  logic [13:0] head_position;
  logic [8:0]  codeword_word;
  logic [10:0] head_addr;
  logic [4:0]  head_bit;

  assign head_last = head[20];
  assign head_lane = head[19:18];
  assign head_buffer = head[17:16];
  assign head_codeword = head[15:14];
  assign head_position = head[13:0];
  assign codeword_word = head_position[13:5];
  assign head_bit = {head_position[4:3], ~head_position[2:0]};

  always_comb begin
    if (!codeword_word[8]) begin
      head_addr = {1'b0, head_codeword, codeword_word[7:0]};
    end else if (codeword_word[7:0] == 8'd0) begin
      head_addr = 11'd1024 + 11'(head_codeword);
    end else begin
      head_addr = 11'd1027 + 11'(head_codeword) * 11'd7 + 11'(codeword_word[2:0]);
    end
  end

  // READ-MODIFY-WRITE PIPELINE
  // A read is presented, its data reach the buffer's capture register one
  // cycle later, the flipped word is formed the cycle after and written in
  // the next. Reads go out every other cycle at most, in the cycles that no
  // write needs, so one correction completes every two cycles.
  logic        read_valid;
  logic        read_last;
  logic [1:0]  read_lane;
  logic [1:0]  read_buffer;
  logic [10:0] read_addr;
  logic [4:0]  read_bit;
  logic        wait_valid;
  logic        wait_last;
  logic [1:0]  wait_lane;
  logic [1:0]  wait_buffer;
  logic [10:0] wait_addr;
  logic [4:0]  wait_bit;
  logic        modify_valid;
  logic        modify_last;
  logic [1:0]  modify_lane;
  logic [1:0]  modify_buffer;
  logic [10:0] modify_addr;
  logic [4:0]  modify_bit;
  logic        write_valid;
  logic        write_last;
  logic [1:0]  write_lane;
  logic [1:0]  write_buffer;
  logic [10:0] write_addr;
  logic [31:0] write_data;

  assign queue_pop = (queue_count != '0) & ~read_valid & ~modify_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      modify_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= queue_pop;
      wait_valid <= read_valid;
      modify_valid <= wait_valid;
      write_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_last <= head_last;
      read_lane <= head_lane;
      read_buffer <= head_buffer;
      read_addr <= head_addr;
      read_bit <= head_bit;
    end
    wait_last <= read_last;
    wait_lane <= read_lane;
    wait_buffer <= read_buffer;
    wait_addr <= read_addr;
    wait_bit <= read_bit;
    modify_last <= wait_last;
    modify_lane <= wait_lane;
    modify_buffer <= wait_buffer;
    modify_addr <= wait_addr;
    modify_bit <= wait_bit;
  end

  // The read of a correction goes out one cycle before the write of the one
  // before it. When both hit the same word, the word is taken from that write.
  logic [31:0] read_word;
  logic        write_behind;
  logic        forward;

  always_comb begin
    case (modify_buffer)
      2'd0:    read_word = read_data[0];
      2'd1:    read_word = read_data[1];
      default: read_word = read_data[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_behind <= 1'b0;
    end else begin
      write_behind <= write_valid;
    end
  end

  assign forward = write_behind & (write_addr == modify_addr) & (write_buffer == modify_buffer);

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      write_last <= modify_last;
      write_lane <= modify_lane;
      write_buffer <= modify_buffer;
      write_addr <= modify_addr;
      write_data <= (forward ? write_data : read_word) ^ (32'd1 << modify_bit);
    end
  end

  // PORT REQUEST
  assign port_valid = read_valid | write_valid;
  assign port_write = write_valid;
  assign port_buffer = write_valid ? write_buffer : read_buffer;
  assign port_addr = write_valid ? write_addr : read_addr;
  assign port_data = write_data;

  // PENDING PER BUFFER
  // The counts take a push one cycle late, which keeps the arbitration out of
  // their paths. A correction is written at least four cycles after its push,
  // and a lane reports done only after its last push, so idle is never early.
  logic            pushed;
  logic [1:0]      pushed_buffer;
  logic [2:0][4:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      pushed_buffer <= '0;
      pending <= '0;
    end else begin
      pushed <= queue_push;
      pushed_buffer <= winner_buffer;
      for (int buffer = 0; buffer < 3; buffer++) begin
        pending[buffer] <= pending[buffer]
          + 5'(pushed && pushed_buffer == 2'(buffer))
          - 5'(write_valid && write_buffer == 2'(buffer));
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      idle[buffer] = (pending[buffer] == 5'd0);
    end
  end

  // CODEWORD WRITTEN
  // A lane's corrections pass the queue in order, so the write of the entry
  // marked last ends its codeword even when the lane's next codeword has
  // already queued corrections behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_written <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_written[lane] <= write_valid & write_last & (write_lane == 2'(lane));
      end
    end
  end

endmodule
