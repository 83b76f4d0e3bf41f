// GF(2^14) arithmetic and BCH code constants shared by the encoder and the decoder lanes.
package bch_pkg;

  // CODE
  localparam int GF_BITS = 14;
  localparam int GF_ORDER = 16383;
  localparam logic [13:0] GF_REDUCTION = 14'h002B;   // x^14 = x^5 + x^3 + x + 1
  localparam int T = 16;
  localparam int CODEWORD_BITS = 8448;
  localparam int MESSAGE_BITS = 8224;
  localparam int PARITY_BITS = 224;
  localparam int BEATS = 528;
  localparam int MESSAGE_BEATS = 514;

  typedef logic [13:0] gf_t;
  typedef logic [13:0][13:0] gf_matrix_t;             // row k: input bits that feed output bit k

  // FIELD ARITHMETIC
  function automatic gf_t gf_times_alpha(gf_t a);
    return {a[12:0], 1'b0} ^ (a[13] ? GF_REDUCTION : 14'd0);
  endfunction

  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t product;
    gf_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < GF_BITS; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic gf_t gf_alpha_power(int exponent);
    gf_t result;
    gf_t square;
    int remaining;
    result = 14'd1;
    square = 14'd2;
    remaining = exponent % GF_ORDER;
    while (remaining != 0) begin
      if (remaining[0]) begin
        result = gf_mul(result, square);
      end
      square = gf_mul(square, square);
      remaining = remaining >> 1;
    end
    return result;
  endfunction

  // LINEAR MAPS AS MATRICES
  function automatic gf_matrix_t gf_columns_to_rows(logic [13:0][13:0] columns);
    gf_matrix_t rows;
    for (int k = 0; k < GF_BITS; k++) begin
      for (int i = 0; i < GF_BITS; i++) begin
        rows[k][i] = columns[i][k];
      end
    end
    return rows;
  endfunction

  // x -> x * alpha^exponent
  function automatic gf_matrix_t gf_power_matrix(int exponent);
    logic [13:0][13:0] columns;
    columns[0] = gf_alpha_power(exponent);
    for (int i = 1; i < GF_BITS; i++) begin
      columns[i] = gf_times_alpha(columns[i - 1]);
    end
    return gf_columns_to_rows(columns);
  endfunction

  // x -> x^(2^squarings)
  function automatic gf_matrix_t gf_frobenius_matrix(int squarings);
    logic [13:0][13:0] columns;
    for (int i = 0; i < GF_BITS; i++) begin
      columns[i] = gf_alpha_power((i << squarings) % GF_ORDER);
    end
    return gf_columns_to_rows(columns);
  endfunction

  function automatic gf_t gf_apply(gf_matrix_t matrix, gf_t value);
    gf_t result;
    for (int k = 0; k < GF_BITS; k++) begin
      result[k] = ^(matrix[k] & value);
    end
    return result;
  endfunction

  // Row k marks the powers x^0 .. x^26 whose residue contains x^k.
  function automatic logic [13:0][26:0] gf_reduction_rows();
    logic [13:0][26:0] rows;
    gf_t residue;
    residue = 14'd1;
    for (int s = 0; s < 27; s++) begin
      for (int k = 0; k < GF_BITS; k++) begin
        rows[k][s] = residue[k];
      end
      residue = gf_times_alpha(residue);
    end
    return rows;
  endfunction

  // COUNTERS
  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, bits[i]};
    end
    return count;
  endfunction

  // Cycle count of a codeword in the lane, held at its largest value.
  function automatic logic [10:0] age_step(logic [10:0] age);
    return (age == 11'h7FF) ? age : age + 11'd1;
  endfunction

  // GENERATOR POLYNOMIAL
  // The minimal polynomial of alpha^exponent is found as the binary dependency of its first
  // fifteen powers, by Gauss-Jordan elimination over GF(2).
  function automatic logic [14:0] gf_minimal_polynomial(int exponent);
    gf_t beta;
    gf_t power;
    logic [13:0][14:0] rows;
    logic [14:0] swap;
    logic [13:0] coefficients;
    int pivot;
    beta = gf_alpha_power(exponent);
    power = 14'd1;
    for (int i = 0; i <= GF_BITS; i++) begin
      for (int k = 0; k < GF_BITS; k++) begin
        rows[k][i] = power[k];
      end
      power = gf_mul(power, beta);
    end

    for (int column = 0; column < GF_BITS; column++) begin
      pivot = column;
      while (!rows[pivot][column]) begin
        pivot = pivot + 1;
      end
      swap = rows[pivot];
      rows[pivot] = rows[column];
      rows[column] = swap;
      for (int k = 0; k < GF_BITS; k++) begin
        if (k != column && rows[k][column]) begin
          rows[k] = rows[k] ^ rows[column];
        end
      end
    end

    for (int i = 0; i < GF_BITS; i++) begin
      coefficients[i] = rows[i][GF_BITS];
    end
    return {1'b1, coefficients};
  endfunction

  // g(x) = product of the minimal polynomials of alpha^1, alpha^3 .. alpha^31, bit i = x^i
  function automatic logic [PARITY_BITS:0] bch_generator();
    logic [PARITY_BITS:0] generator;
    logic [PARITY_BITS:0] product;
    logic [14:0] factor;
    generator = 1;
    for (int j = 1; j < 2 * T; j = j + 2) begin
      factor = gf_minimal_polynomial(j);
      product = '0;
      for (int i = 0; i <= GF_BITS; i++) begin
        if (factor[i]) begin
          product = product ^ (generator << i);
        end
      end
      generator = product;
    end
    return generator;
  endfunction

  // x^(224 + shift) mod g(x), from the low 224 bits of g(x)
  function automatic logic [PARITY_BITS-1:0] bch_feedback(logic [PARITY_BITS-1:0] generator, int shift);
    logic [PARITY_BITS-1:0] remainder;
    remainder = generator;
    for (int i = 0; i < shift; i++) begin
      remainder = {remainder[PARITY_BITS-2:0], 1'b0} ^ (remainder[PARITY_BITS-1] ? generator : '0);
    end
    return remainder;
  endfunction

  // PARITY OFFSET
  // Remainder of the all-ones message, inverted. Every message bit is one, so the feedback bit of
  // the serial division is the inverted top bit.
  function automatic logic [PARITY_BITS-1:0] bch_parity_offset(logic [PARITY_BITS-1:0] generator);
    logic [PARITY_BITS-1:0] remainder;
    remainder = '0;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      remainder = {remainder[PARITY_BITS-2:0], 1'b0} ^ (!remainder[PARITY_BITS-1] ? generator : '0);
    end
    return ~remainder;
  endfunction

  localparam logic [PARITY_BITS:0] GENERATOR = bch_generator();
  localparam logic [PARITY_BITS-1:0] PARITY_OFFSET = bch_parity_offset(GENERATOR[PARITY_BITS-1:0]);

endpackage
