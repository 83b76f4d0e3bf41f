// Chien search over the 8,448 shortened positions, eight a cycle, with root count and verdict.
module ecc_chien (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              result_valid,
  output logic              result_take,
  input  logic [16:0][13:0] locator,
  input  logic [4:0]        locator_length,
  input  logic [1:0]        result_buffer,
  input  logic [1:0]        result_codeword,
  input  logic [10:0]       result_age,

  output logic              group_valid,      // at least one root in the group
  output logic [10:0]       group_index,      // positions 8*group_index .. 8*group_index+7
  output logic [7:0]        group_roots,      // bit j: root at position 8*group_index+j

  output logic              verdict_valid,
  input  logic              verdict_take,
  output logic              verdict_fail,
  output logic [4:0]        verdict_count,
  output logic [1:0]        verdict_buffer,
  output logic [1:0]        verdict_codeword,
  output logic [10:0]       verdict_age
);

  import bch_pkg::*;

  localparam int GROUPS = CODEWORD_BITS / 8;
  // Position p has degree 8447 - p, so it is tested at alpha^(7936 + p).
  localparam int FIRST_EXPONENT = GF_ORDER - (CODEWORD_BITS - 1);

  // CONTROL
  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    FINISH,
    VERDICT
  } state_t;

  state_t      state;
  logic [10:0] group;
  logic [4:0]  length;
  logic [4:0]  roots;
  logic        skip;
  logic        enable;
  logic        chien_clk;
  logic        stage_valid;
  logic [7:0]  stage_roots;
  logic [10:0] stage_group;
  logic [7:0]  found;

  assign result_take = result_valid && (state == IDLE);
  // No locator or one of degree above t needs no search: L = 0 means no error, L > 16 fails.
  assign skip = (locator_length == 5'd0) || (locator_length > 5'(T));
  assign enable = result_take || (state == SEARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      length <= '0;
      roots <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (result_take) begin
            state <= skip ? VERDICT : SEARCH;
            group <= '0;
            length <= locator_length;
            roots <= '0;
          end
        end
        SEARCH: begin
          // A locator of degree at most L has at most L roots, so once L roots are found the
          // remaining positions hold none and the search ends early.
          if (roots == length) begin
            state <= VERDICT;
          end else begin
            stage_valid <= 1'b1;
            group <= group + 11'd1;
            if (group == 11'(GROUPS - 1)) begin
              state <= FINISH;
            end
          end
          if (stage_valid) begin
            roots <= roots + {1'b0, count_ones(stage_roots)};
          end
        end
        FINISH: begin
          if (stage_valid) begin
            roots <= roots + {1'b0, count_ones(stage_roots)};
          end
          state <= VERDICT;
        end
        VERDICT: begin
          if (verdict_take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign verdict_valid = (state == VERDICT);
  // A skipped locator above t has no roots counted, so it fails here as well.
  assign verdict_fail = (roots != length);
  assign verdict_count = roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_age <= '0;
    end else if (result_take) begin
      verdict_age <= age_step(result_age);
    end else if (state != IDLE) begin
      verdict_age <= age_step(verdict_age);
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      verdict_buffer <= result_buffer;
      verdict_codeword <= result_codeword;
    end
  end

  clock_gate u_chien_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (chien_clk)
  );

  // TERMS
  // term(i) = locator(i) * alpha^(i*(7936 + 8*group)); constant term kept apart.
  logic [16:1][13:0] term;
  logic [13:0]       constant_term;
  logic [16:1][13:0] term_start;
  logic [16:1][13:0] term_step;

  for (genvar i = 1; i <= T; i++) begin : g_term
    localparam gf_matrix_t START_ROWS = gf_power_matrix(FIRST_EXPONENT * i);
    localparam gf_matrix_t STEP_ROWS = gf_power_matrix(8 * i);

    assign term_start[i] = gf_apply(START_ROWS, locator[i]);
    assign term_step[i] = gf_apply(STEP_ROWS, term[i]);
  end

  always_ff @(posedge chien_clk) begin
    if (result_take) begin
      term <= term_start;
      constant_term <= locator[0];
    end else begin
      term <= term_step;
    end
  end

  // EVALUATION
  // Position j of the group sums term(i) * alpha^(i*j) over all i.
  for (genvar j = 0; j < 8; j++) begin : g_position
    logic [16:1][13:0] product;
    logic [13:0]       sum;

    for (genvar i = 1; i <= T; i++) begin : g_product
      localparam gf_matrix_t ROWS = gf_power_matrix(i * j);

      assign product[i] = gf_apply(ROWS, term[i]);
    end

    always_comb begin
      sum = constant_term;
      for (int i = 1; i <= T; i++) begin
        sum = sum ^ product[i];
      end
    end

    assign found[j] = (sum == '0);
  end

  // ROOT STAGE
  always_ff @(posedge clk) begin
    if (state == SEARCH) begin
      stage_roots <= found;
      stage_group <= group;
    end
  end

  assign group_valid = stage_valid && (stage_roots != '0);
  assign group_index = stage_group;
  assign group_roots = stage_roots;

endmodule
