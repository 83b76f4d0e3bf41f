// BCH decoder lane: syndromes, Berlekamp-Massey, Chien search and correction queue.
module ecc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [15:0] syn_data,
  input  logic        syn_first,
  input  logic        syn_last,
  input  logic [1:0]  syn_buffer,
  input  logic [1:0]  syn_codeword,

  output logic        fix_valid,
  input  logic        fix_ready,
  output logic [1:0]  fix_buffer,
  output logic [1:0]  fix_codeword,
  output logic [13:0] fix_bit,
  output logic [10:0] fix_age,
  output logic        fix_last,

  output logic        done_valid,
  output logic [1:0]  done_buffer,
  output logic [1:0]  done_codeword,
  output logic [4:0]  done_count,
  output logic        done_fail,
  output logic [10:0] done_cycles
);

  // SYNDROMES
  logic              set_valid;
  logic              set_take;
  logic [15:0][13:0] syndromes;
  logic [1:0]        set_buffer;
  logic [1:0]        set_codeword;

  ecc_syndrome u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .syn_first    (syn_first),
    .syn_last     (syn_last),
    .syn_buffer   (syn_buffer),
    .syn_codeword (syn_codeword),
    .set_valid    (set_valid),
    .set_take     (set_take),
    .syndromes    (syndromes),
    .set_buffer   (set_buffer),
    .set_codeword (set_codeword)
  );

  // BERLEKAMP-MASSEY
  logic              result_valid;
  logic              result_take;
  logic [16:0][13:0] locator;
  logic [4:0]        locator_length;
  logic [1:0]        result_buffer;
  logic [1:0]        result_codeword;
  logic [10:0]       result_age;

  ecc_solver u_solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .set_valid       (set_valid),
    .set_take        (set_take),
    .syndromes       (syndromes),
    .set_buffer      (set_buffer),
    .set_codeword    (set_codeword),
    .result_valid    (result_valid),
    .result_take     (result_take),
    .locator         (locator),
    .locator_length  (locator_length),
    .result_buffer   (result_buffer),
    .result_codeword (result_codeword),
    .result_age      (result_age)
  );

  // CHIEN SEARCH
  logic        group_valid;
  logic [10:0] group_index;
  logic [7:0]  group_roots;
  logic        verdict_valid;
  logic        verdict_take;
  logic        verdict_fail;
  logic [4:0]  verdict_count;
  logic [1:0]  verdict_buffer;
  logic [1:0]  verdict_codeword;
  logic [10:0] verdict_age;

  ecc_chien u_chien (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .result_valid     (result_valid),
    .result_take      (result_take),
    .locator          (locator),
    .locator_length   (locator_length),
    .result_buffer    (result_buffer),
    .result_codeword  (result_codeword),
    .result_age       (result_age),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_roots      (group_roots),
    .verdict_valid    (verdict_valid),
    .verdict_take     (verdict_take),
    .verdict_fail     (verdict_fail),
    .verdict_count    (verdict_count),
    .verdict_buffer   (verdict_buffer),
    .verdict_codeword (verdict_codeword),
    .verdict_age      (verdict_age)
  );

  // CORRECTION QUEUE
  ecc_fix_queue u_fix_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_roots      (group_roots),
    .verdict_valid    (verdict_valid),
    .verdict_take     (verdict_take),
    .verdict_fail     (verdict_fail),
    .verdict_count    (verdict_count),
    .verdict_buffer   (verdict_buffer),
    .verdict_codeword (verdict_codeword),
    .verdict_age      (verdict_age),
    .fix_valid        (fix_valid),
    .fix_ready        (fix_ready),
    .fix_buffer       (fix_buffer),
    .fix_codeword     (fix_codeword),
    .fix_bit          (fix_bit),
    .fix_age          (fix_age),
    .fix_last         (fix_last),
    .done_valid       (done_valid),
    .done_buffer      (done_buffer),
    .done_codeword    (done_codeword),
    .done_count       (done_count),
    .done_fail        (done_fail),
    .done_cycles      (done_cycles)
  );

endmodule
