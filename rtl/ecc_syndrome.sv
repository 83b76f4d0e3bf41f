// Odd syndromes S1 .. S31 of one codeword, accumulated 16 bits a cycle.
module ecc_syndrome (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              syn_valid,
  output logic              syn_ready,
  input  logic [15:0]       syn_data,
  input  logic              syn_first,
  input  logic              syn_last,
  input  logic [1:0]        syn_buffer,
  input  logic [1:0]        syn_codeword,

  output logic              set_valid,
  input  logic              set_take,
  output logic [15:0][13:0] syndromes,   // entry s holds S(2s+1)
  output logic [1:0]        set_buffer,
  output logic [1:0]        set_codeword
);

  import bch_pkg::*;

  // CONSTANTS
  // Bit i of a beat word weighs x^i, so its column in syndrome j is alpha^(j*i).
  function automatic logic [13:0][15:0] data_rows(int j);
    logic [13:0][15:0] rows;
    gf_t column;
    for (int i = 0; i < 16; i++) begin
      column = gf_alpha_power(j * i);
      for (int k = 0; k < GF_BITS; k++) begin
        rows[k][i] = column[k];
      end
    end
    return rows;
  endfunction

  // Offset of parity beat m as the beat arrives (byte 0 in bits 7:0).
  function automatic logic [15:0] offset_beat(int m);
    return {PARITY_OFFSET[208 - 16 * m +: 8], PARITY_OFFSET[216 - 16 * m +: 8]};
  endfunction

  // INPUT STAGE
  // Beats are registered at the lane's edge with the parity offset already removed and the
  // bytes swapped, so that bit i of the word weighs x^i.
  logic        accept;
  logic        advance;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [15:0] beat_word;
  logic [1:0]  beat_buffer;
  logic [1:0]  beat_codeword;
  logic [9:0]  beat_count;
  logic [15:0] offset;
  logic [15:0] plain;

  // The offset is decoded from the count alone, because a first beat is never a parity beat.
  always_comb begin
    offset = '0;
    for (int m = 0; m < BEATS - MESSAGE_BEATS; m++) begin
      if (beat_count == 10'(MESSAGE_BEATS + m)) begin
        offset = offset_beat(m);
      end
    end
  end

  assign plain = syn_data ^ (syn_first ? 16'd0 : offset);

  // A first beat waits in the stage while the previous set has not been taken.
  assign advance = beat_valid && !(beat_first && set_valid && !set_take);
  assign syn_ready = !beat_valid || advance;
  assign accept = syn_valid && syn_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_count <= '0;
    end else if (syn_ready) begin
      beat_valid <= syn_valid;
      if (syn_valid) begin
        beat_count <= syn_first ? 10'd1 : beat_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_word <= {plain[7:0], plain[15:8]};
      beat_first <= syn_first;
      beat_last <= syn_last;
      beat_buffer <= syn_buffer;
      beat_codeword <= syn_codeword;
    end
  end

  // HORNER STEP
  logic              syndrome_clk;
  logic [15:0][13:0] syndromes_next;

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (syndrome_clk)
  );

  for (genvar s = 0; s < T; s++) begin : g_syndrome
    localparam int J = 2 * s + 1;
    localparam gf_matrix_t STATE_ROWS = gf_power_matrix(16 * J);
    localparam logic [13:0][15:0] DATA_ROWS = data_rows(J);

    logic [13:0] state;

    assign state = beat_first ? 14'd0 : syndromes[s];

    always_comb begin
      for (int k = 0; k < GF_BITS; k++) begin
        syndromes_next[s][k] = ^{state & STATE_ROWS[k], beat_word & DATA_ROWS[k]};
      end
    end
  end

  always_ff @(posedge syndrome_clk) begin
    syndromes <= syndromes_next;
    if (beat_first) begin
      set_buffer <= beat_buffer;
      set_codeword <= beat_codeword;
    end
  end

  // COMPLETE SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else if (advance && beat_last) begin
      set_valid <= 1'b1;
    end else if (set_take) begin
      set_valid <= 1'b0;
    end
  end

endmodule
