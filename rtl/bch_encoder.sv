// Systematic BCH encoder, 16 message bits a cycle, parity with the erased-page offset.
module bch_encoder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,      // clears the remainder; a beat in the same cycle is the first
  input  logic          in_valid,
  input  logic [15:0]   in_data,    // byte 0 in bits 7:0
  output logic [223:0]  parity      // valid from the cycle after the last beat, bit 223 sent first
);

  import bch_pkg::*;

  // FEEDBACK ROWS
  // Row b marks the bits i of the incoming top word whose x^(224+i) mod g(x) contains x^b.
  function automatic logic [PARITY_BITS-1:0][15:0] feedback_rows();
    logic [PARITY_BITS-1:0][15:0] rows;
    logic [PARITY_BITS-1:0] column;
    for (int i = 0; i < 16; i++) begin
      column = bch_feedback(GENERATOR[PARITY_BITS-1:0], i);
      for (int b = 0; b < PARITY_BITS; b++) begin
        rows[b][i] = column[b];
      end
    end
    return rows;
  endfunction

  localparam logic [PARITY_BITS-1:0][15:0] FEEDBACK_ROWS = feedback_rows();

  // DIVISION STEP
  // Start clears the 16 top bits at the source and the shifted remainder only at the end, so
  // that its wide fan-out stays off the feedback trees.
  logic [PARITY_BITS-1:0] remainder;
  logic [PARITY_BITS-1:0] shifted;
  logic [PARITY_BITS-1:0] fed;
  logic [PARITY_BITS-1:0] remainder_next;
  logic [15:0]            top;

  assign top = (start ? 16'd0 : remainder[PARITY_BITS-1 -: 16]) ^ {in_data[7:0], in_data[15:8]};

  always_comb begin
    for (int b = 0; b < PARITY_BITS; b++) begin
      shifted[b] = (b >= 16) ? remainder[b - 16] : 1'b0;
      fed[b] = ^(top & FEEDBACK_ROWS[b]);
    end
  end

  assign remainder_next = (start ? '0 : shifted) ^ fed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (in_valid) begin
      remainder <= remainder_next;
    end else if (start) begin
      remainder <= '0;
    end
  end

  assign parity = remainder ^ PARITY_OFFSET;

endmodule
