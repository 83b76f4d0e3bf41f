// Inversionless Berlekamp-Massey solver for the binary code, two cycles per iteration.
module ecc_solver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              set_valid,
  output logic              set_take,
  input  logic [15:0][13:0] syndromes,      // entry s holds S(2s+1)
  input  logic [1:0]        set_buffer,
  input  logic [1:0]        set_codeword,

  output logic              result_valid,
  input  logic              result_take,
  output logic [16:0][13:0] locator,        // entry i is the coefficient of x^i
  output logic [4:0]        locator_length, // register length L
  output logic [1:0]        result_buffer,
  output logic [1:0]        result_codeword,
  output logic [10:0]       result_age
);

  import bch_pkg::*;

  localparam logic [13:0][26:0] REDUCTION = gf_reduction_rows();

  // CONTROL
  logic       running;
  logic       update_phase;    // 0: discrepancy, 1: update
  logic [3:0] step;
  logic       enable;
  logic       solver_clk;

  assign set_take = set_valid && !running && !result_valid;
  assign enable = set_take || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      update_phase <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else if (set_take) begin
      running <= 1'b1;
      update_phase <= 1'b0;
      step <= '0;
    end else if (running) begin
      update_phase <= !update_phase;
      if (update_phase) begin
        step <= step + 4'd1;
        if (step == 4'(T - 1)) begin
          running <= 1'b0;
          result_valid <= 1'b1;
        end
      end
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_age <= '0;
    end else if (set_take) begin
      result_age <= '0;
    end else if (running || result_valid) begin
      result_age <= age_step(result_age);
    end
  end

  clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (solver_clk)
  );

  // SYNDROME SEQUENCE
  // The window holds S(2k+1-i) for coefficient i at iteration k, and the feed holds S2 .. S31
  // in order. Even syndromes are squares of odd ones, so S(2^e*o) = S(o)^(2^e).
  logic [16:0][13:0] window;
  logic [29:0][13:0] feed;
  logic [29:0][13:0] feed_load;

  function automatic int squarings_of(int index);
    int count;
    count = 0;
    while (index % 2 == 0) begin
      index = index / 2;
      count = count + 1;
    end
    return count;
  endfunction

  for (genvar m = 0; m < 30; m++) begin : g_feed
    localparam int INDEX = m + 2;
    localparam int SQUARINGS = squarings_of(INDEX);
    localparam int ODD = INDEX >> SQUARINGS;
    localparam gf_matrix_t ROWS = gf_frobenius_matrix(SQUARINGS);

    assign feed_load[m] = gf_apply(ROWS, syndromes[(ODD - 1) / 2]);
  end

  // MULTIPLIERS
  // Multiplier i forms locator(i) * window(i) for the discrepancy and gamma * locator(i) for
  // the update, so the solver needs 17 + 16 multipliers instead of 17 + 17 + 16.
  logic [16:0][13:0] locator_scaled;
  logic [16:0][26:0] discrepancy_terms;
  logic [16:0][13:0] correction_scaled;
  logic [15:0][13:0] correction;
  logic [13:0]       gamma;
  logic [13:0]       delta;
  logic [13:0]       delta_next;

  for (genvar i = 0; i <= T; i++) begin : g_coefficient
    logic [13:0] operand;

    assign operand = update_phase ? gamma : window[i];

    gf_mul u_shared (
      .a       (locator[i]),
      .b       (operand),
      .wide    (discrepancy_terms[i]),
      .product (locator_scaled[i])
    );

    if (i == 0) begin : g_constant
      assign correction_scaled[i] = '0;
    end else begin : g_shifted
      logic [26:0] unused_wide;

      gf_mul u_update (
        .a       (delta),
        .b       (correction[i - 1]),
        .wide    (unused_wide),
        .product (correction_scaled[i])
      );
    end
  end

  // DISCREPANCY
  // The 17 products are summed before reduction, which is linear, so only one reduction is needed.
  logic [26:0] discrepancy_wide;

  always_comb begin
    discrepancy_wide = '0;
    for (int i = 0; i <= T; i++) begin
      discrepancy_wide = discrepancy_wide ^ discrepancy_terms[i];
    end
    for (int k = 0; k < GF_BITS; k++) begin
      delta_next[k] = ^(discrepancy_wide & REDUCTION[k]);
    end
  end

  // UPDATE
  // The locator keeps x^0 .. x^16 and the correction x^0 .. x^15. Dropped terms would only reach
  // the locator above x^16, which needs L > 16, and L never falls, so such a codeword fails anyway.
  logic       lengthen;
  logic [4:0] length_next;

  assign lengthen = (delta != '0) && (locator_length <= {1'b0, step});
  assign length_next = {step, 1'b1} - locator_length;

  always_ff @(posedge solver_clk) begin
    if (set_take) begin
      window <= '0;
      window[0] <= syndromes[0];
      feed <= feed_load;
      locator <= '0;
      locator[0] <= 14'd1;
      correction <= '0;
      correction[0] <= 14'd1;
      gamma <= 14'd1;
      locator_length <= '0;
      result_buffer <= set_buffer;
      result_codeword <= set_codeword;
    end else if (!update_phase) begin
      delta <= delta_next;
    end else begin
      locator <= locator_scaled ^ correction_scaled;
      window <= {window[14:0], feed[0], feed[1]};
      feed <= {28'd0, feed[29:2]};
      if (lengthen) begin
        correction <= {locator[14:0], 14'd0};
        gamma <= delta;
        locator_length <= length_next;
      end else begin
        correction <= {correction[13:0], 28'd0};
      end
    end
  end

endmodule
