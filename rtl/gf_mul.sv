// General GF(2^14) multiplier, carry-less product followed by reduction.
module gf_mul (
  input  logic [13:0] a,
  input  logic [13:0] b,
  output logic [26:0] wide,     // product before reduction, bit s = x^s
  output logic [13:0] product
);

  import bch_pkg::*;

  localparam logic [13:0][26:0] REDUCTION = gf_reduction_rows();

  // CARRY-LESS PRODUCT
  always_comb begin
    logic [13:0] terms;
    for (int s = 0; s < 27; s++) begin
      terms = '0;
      for (int i = 0; i < 14; i++) begin
        if (s - i >= 0 && s - i < 14) begin
          terms[i] = b[i] & a[s - i];
        end
      end
      wide[s] = ^terms;
    end
  end

  // REDUCTION
  always_comb begin
    for (int k = 0; k < 14; k++) begin
      product[k] = ^(wide & REDUCTION[k]);
    end
  end

endmodule
