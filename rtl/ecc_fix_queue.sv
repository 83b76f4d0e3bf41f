// Correction queue of root groups, released one bit a cycle after a correctable verdict.
module ecc_fix_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        group_valid,
  input  logic [10:0] group_index,
  input  logic [7:0]  group_roots,

  input  logic        verdict_valid,
  output logic        verdict_take,
  input  logic        verdict_fail,
  input  logic [4:0]  verdict_count,
  input  logic [1:0]  verdict_buffer,
  input  logic [1:0]  verdict_codeword,
  input  logic [10:0] verdict_age,

  output logic        fix_valid,
  input  logic        fix_ready,
  output logic [1:0]  fix_buffer,
  output logic [1:0]  fix_codeword,
  output logic [13:0] fix_bit,
  output logic [10:0] fix_age,          // cycles since the solver took the syndromes
  output logic        fix_last,         // last correction of the codeword

  output logic        done_valid,
  output logic [1:0]  done_buffer,
  output logic [1:0]  done_codeword,
  output logic [4:0]  done_count,
  output logic        done_fail,
  output logic [10:0] done_cycles
);

  import bch_pkg::*;

  // STORAGE
  // Every entry holds at least one root and a locator of degree 16 has at most 16, so the
  // codeword being drained and the one being searched never need more than 32 entries.
  localparam int DEPTH = 2 * T;

  logic                   queue_clk;
  logic [DEPTH-1:0][18:0] entry;            // {group index, roots}
  logic [5:0]             write_pointer;
  logic [5:0]             commit_pointer;   // entries before it belong to a released codeword
  logic [5:0]             read_pointer;
  logic [18:0]            head_entry;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    entry[write_pointer[4:0]] <= {group_index, group_roots};
  end

  assign head_entry = entry[read_pointer[4:0]];

  // HEAD GROUP
  logic [10:0] head_index;
  logic [7:0]  head_roots;
  logic [7:0]  lowest;
  logic [2:0]  lowest_position;
  logic        slot_free;
  logic        emit;
  logic [7:0]  head_left;
  logic        refill;

  assign lowest = head_roots & (~head_roots + 8'd1);

  always_comb begin
    lowest_position = '0;
    for (int j = 0; j < 8; j++) begin
      if (lowest[j]) begin
        lowest_position = 3'(j);
      end
    end
  end

  assign slot_free = !fix_valid || fix_ready;
  assign emit = (head_roots != '0) && slot_free;
  assign head_left = emit ? (head_roots & ~lowest) : head_roots;
  assign refill = (head_left == '0) && (read_pointer != commit_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      head_roots <= '0;
      read_pointer <= '0;
    end else if (refill) begin
      head_index <= head_entry[18:8];
      head_roots <= head_entry[7:0];
      read_pointer <= read_pointer + 6'd1;
    end else begin
      head_roots <= head_left;
    end
  end

  // FIX OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_bit <= '0;
    end else if (slot_free) begin
      fix_valid <= emit;
      if (emit) begin
        fix_bit <= {head_index, lowest_position};
      end
    end
  end

  assign fix_buffer = done_buffer;
  assign fix_codeword = done_codeword;

  // VERDICT AND DONE
  logic        draining;
  logic [4:0]  drain_left;
  logic [10:0] drain_age;
  logic        accept;

  assign verdict_take = verdict_valid && !draining;
  assign accept = fix_valid && fix_ready;
  assign fix_age = drain_age;
  assign fix_last = (drain_left == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      draining <= 1'b0;
      drain_left <= '0;
      drain_age <= '0;
      done_valid <= 1'b0;
      done_buffer <= '0;
      done_codeword <= '0;
      done_count <= '0;
      done_fail <= 1'b0;
      done_cycles <= '0;
    end else begin
      done_valid <= 1'b0;
      if (verdict_take) begin
        done_buffer <= verdict_buffer;
        done_codeword <= verdict_codeword;
        done_fail <= verdict_fail;
        done_count <= verdict_fail ? 5'd0 : verdict_count;
        if (verdict_fail) begin
          write_pointer <= commit_pointer;
        end else begin
          commit_pointer <= write_pointer;
        end
        if (verdict_fail || verdict_count == 5'd0) begin
          done_valid <= 1'b1;
          done_cycles <= age_step(verdict_age);
        end else begin
          draining <= 1'b1;
          drain_left <= verdict_count;
          drain_age <= age_step(verdict_age);
        end
      end else begin
        if (group_valid) begin
          write_pointer <= write_pointer + 6'd1;
        end
        if (draining) begin
          drain_age <= age_step(drain_age);
          if (accept) begin
            drain_left <= drain_left - 5'd1;
            if (drain_left == 5'd1) begin
              draining <= 1'b0;
              done_valid <= 1'b1;
              done_cycles <= age_step(drain_age);
            end
          end
        end
      end
    end
  end

endmodule
