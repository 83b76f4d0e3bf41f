// Unit testbench of the program-execute stream against the reference model's array writes.
`timescale 1ns / 1ps
module core_program_tb;

  // SETTINGS
  localparam int PAGE_BEATS = 2176;
  localparam int PAGE_WORDS = 1088;
  localparam int CASES = 4;
  localparam int WATCHDOG = 100000;

  string case_names [CASES] = '{"program_random", "program_partial", "program_zeros", "program_ones"};
  string cases_dir;
  int    seed;
  int    corrupt;
  int    errors;
  int    checks;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [31:0] load_words [PAGE_WORDS];
  logic [15:0] write_beats [PAGE_BEATS];

  // DEVICE UNDER TEST
  logic             program_start;
  logic [1:0]       program_start_buffer;
  logic             program_done;
  logic             read_valid;
  logic [1:0]       read_buffer;
  logic [10:0]      read_addr;
  logic [2:0][31:0] read_data;
  logic             enc_start;
  logic             enc_valid;
  logic [15:0]      enc_data;
  logic [223:0]     enc_parity;
  logic             beat_valid;
  logic             beat_ready;
  logic [15:0]      beat_data;
  logic             cmd_valid;
  logic             cmd_ready;
  logic [1:0]       cmd_op;
  logic [16:0]      cmd_row;
  logic             cmd_sent;
  logic             response_valid;
  logic             response_fail;
  logic [1:0]       arr_cmd_op;
  logic [16:0]      arr_cmd_row;
  logic             arr_cmd_valid;
  logic             arr_cmd_ready;
  logic [15:0]      arr_wr_data;
  logic             arr_wr_valid;
  logic             arr_wr_ready;
  logic             arr_rsp_valid;
  logic             arr_rsp_fail;
  logic             control_valid;
  logic [1:0]       control_buffer;
  logic [10:0]      control_addr;
  logic [3:0]       control_mask;
  logic [31:0]      control_data;
  logic [2:0][1:0]  role;
  logic [2:0]       clearing;
  logic [2:0]       clean;

  program_path u_program (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (program_start),
    .start_buffer (program_start_buffer),
    .done         (program_done),
    .read_valid   (read_valid),
    .read_buffer  (read_buffer),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .enc_start    (enc_start),
    .enc_valid    (enc_valid),
    .enc_data     (enc_data),
    .enc_parity   (enc_parity),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data)
  );

  bch_encoder u_encoder (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (enc_start),
    .in_valid (enc_valid),
    .in_data  (enc_data),
    .parity   (enc_parity)
  );

  array_if u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_row        (cmd_row),
    .cmd_sent       (cmd_sent),
    .write_valid    (beat_valid),
    .write_ready    (beat_ready),
    .write_data     (beat_data),
    .response_valid (response_valid),
    .response_fail  (response_fail),
    .arr_cmd_op     (arr_cmd_op),
    .arr_cmd_row    (arr_cmd_row),
    .arr_cmd_valid  (arr_cmd_valid),
    .arr_cmd_ready  (arr_cmd_ready),
    .arr_wr_data    (arr_wr_data),
    .arr_wr_valid   (arr_wr_valid),
    .arr_wr_ready   (arr_wr_ready),
    .arr_rsp_valid  (arr_rsp_valid),
    .arr_rsp_fail   (arr_rsp_fail)
  );

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic        lo_csb0;
    logic        lo_web0;
    logic [3:0]  lo_wmask0;
    logic [8:0]  lo_addr0;
    logic [31:0] lo_din0;
    logic [31:0] lo_dout0;
    logic        hi_csb0;
    logic        hi_web0;
    logic [3:0]  hi_wmask0;
    logic [8:0]  hi_addr0;
    logic [31:0] hi_din0;
    logic [31:0] hi_dout0;
    logic        spare_csb0;
    logic        spare_web0;
    logic [3:0]  spare_wmask0;
    logic [7:0]  spare_addr0;
    logic [31:0] spare_din0;
    logic [31:0] spare_dout0;
    logic [31:0] unused_lo;
    logic [31:0] unused_hi;
    logic [31:0] unused_spare;

    buffer_port #(
      .INDEX (2'(b))
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (1'b0),
      .role           (role[b]),
      .clearing       (clearing[b]),
      .clean          (clean[b]),
      .fill_valid     (1'b0),
      .fill_buffer    (2'd0),
      .fill_addr      (11'd0),
      .fill_data      (32'd0),
      .fill_grant     (),
      .fix_valid      (1'b0),
      .fix_write      (1'b0),
      .fix_buffer     (2'd0),
      .fix_addr       (11'd0),
      .fix_data       (32'd0),
      .control_valid  (control_valid),
      .control_buffer (control_buffer),
      .control_addr   (control_addr),
      .control_mask   (control_mask),
      .control_data   (control_data),
      .program_valid  (read_valid),
      .program_buffer (read_buffer),
      .program_addr   (read_addr),
      .read_data      (read_data[b]),
      .lo_csb0        (lo_csb0),
      .lo_web0        (lo_web0),
      .lo_wmask0      (lo_wmask0),
      .lo_addr0       (lo_addr0),
      .lo_din0        (lo_din0),
      .lo_dout0       (lo_dout0),
      .hi_csb0        (hi_csb0),
      .hi_web0        (hi_web0),
      .hi_wmask0      (hi_wmask0),
      .hi_addr0       (hi_addr0),
      .hi_din0        (hi_din0),
      .hi_dout0       (hi_dout0),
      .spare_csb0     (spare_csb0),
      .spare_web0     (spare_web0),
      .spare_wmask0   (spare_wmask0),
      .spare_addr0    (spare_addr0),
      .spare_din0     (spare_din0),
      .spare_dout0    (spare_dout0)
    );

    sram_512x32 u_lo (
      .clk0   (clk),
      .csb0   (lo_csb0),
      .web0   (lo_web0),
      .wmask0 (lo_wmask0),
      .addr0  (lo_addr0),
      .din0   (lo_din0),
      .dout0  (lo_dout0),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  (unused_lo)
    );

    sram_512x32 u_hi (
      .clk0   (clk),
      .csb0   (hi_csb0),
      .web0   (hi_web0),
      .wmask0 (hi_wmask0),
      .addr0  (hi_addr0),
      .din0   (hi_din0),
      .dout0  (hi_dout0),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  (unused_hi)
    );

    sram_256x32 u_spare (
      .clk0   (clk),
      .csb0   (spare_csb0),
      .web0   (spare_web0),
      .wmask0 (spare_wmask0),
      .addr0  (spare_addr0),
      .din0   (spare_din0),
      .dout0  (spare_dout0),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  (unused_spare)
    );
  end

  // ARRAY MODEL
  // Random ready on both channels; program beats are checked as they move.
  int beats_moved;
  int commands_moved;
  int sent_pulses;
  int commands_loaded;
  int done_pulses;
  int responses;
  int case_index;

  always @(posedge clk) begin
    arr_cmd_ready <= ($urandom % 3) != 0;
    arr_wr_ready <= ($urandom % 4) != 0;
    if (cmd_sent) begin
      sent_pulses++;
    end
    if (cmd_valid && cmd_ready) begin
      commands_loaded++;
    end
    if (program_done) begin
      done_pulses++;
    end
    if (response_valid) begin
      responses++;
    end
    if (arr_cmd_valid && arr_cmd_ready) begin
      commands_moved++;
      checks++;
      if (arr_cmd_op != 2'd1 || arr_cmd_row != 17'(12345 + case_index)) begin
        $display("FAIL cycle %0d: command op %0d row %0d", cycle, arr_cmd_op, arr_cmd_row);
        errors++;
      end
    end
    if (arr_wr_valid && arr_wr_ready) begin
      checks++;
      if (beats_moved >= PAGE_BEATS) begin
        $display("FAIL cycle %0d: beat %0d beyond the page", cycle, beats_moved);
        errors++;
      end else if (arr_wr_data !== write_beats[beats_moved]) begin
        if (errors < 10) begin
          $display("FAIL cycle %0d: beat %0d is %h, expected %h", cycle, beats_moved, arr_wr_data,
                   write_beats[beats_moved]);
        end
        errors++;
      end
      beats_moved++;
    end
  end

  // BUFFER LOAD THROUGH THE CONTROL PORT
  // The bench drives on the falling edge, away from the edge that the design samples.
  task automatic write_word(input int buffer, input int word, input logic [3:0] mask, input logic [31:0] data);
    control_valid = 1'b1;
    control_buffer = 2'(buffer);
    control_addr = 11'(word);
    control_mask = mask;
    control_data = data;
    @(negedge clk);
    control_valid = 1'b0;
  endtask

  function automatic bit partial_column(int column);
    return (column <= 511) || (column >= 3000 && column <= 3063) || (column >= 4096 && column <= 4111);
  endfunction

  // SEQUENCE
  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    role = {2'd0, 2'd0, 2'd3};
    program_start = 1'b0;
    program_start_buffer = 2'd0;
    cmd_valid = 1'b0;
    cmd_op = 2'd0;
    cmd_row = 17'd0;
    control_valid = 1'b0;
    control_buffer = 2'd0;
    control_addr = 11'd0;
    control_mask = 4'd0;
    control_data = 32'd0;
    arr_rsp_valid = 1'b0;
    arr_rsp_fail = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // No valid leaves the array port while in reset.
    if (arr_cmd_valid !== 1'b0 || arr_wr_valid !== 1'b0) begin
      $display("FAIL reset: array valid %b %b", arr_cmd_valid, arr_wr_valid);
      errors++;
    end

    for (int index = 0; index < CASES; index++) begin
      automatic int buffer = (index + 1) % 3;
      automatic string name = case_names[index];
      automatic int old_host = index % 3;
      case_index = index;
      $readmemh({cases_dir, "/", name, ".load.hex"}, load_words);
      $readmemh({cases_dir, "/", name, ".write.hex"}, write_beats);
      if (corrupt != 0 && index == 0) begin
        write_beats[1040] = write_beats[1040] ^ 16'h0100;
      end

      // Take a clean FREE buffer as HOST and load it; the partial case writes
      // only its loaded bytes and relies on the clear for the rest.
      wait (clean[buffer]);
      @(negedge clk);
      role[buffer] = 2'd3;
      role[old_host] = 2'd0;
      @(negedge clk);
      for (int word = 0; word < PAGE_WORDS; word++) begin
        if (name == "program_partial") begin
          for (int lane = 0; lane < 4; lane++) begin
            if (partial_column(4 * word + lane)) begin
              write_word(buffer, word, 4'b0001 << lane, {4{load_words[word][8 * lane +: 8]}});
            end
          end
        end else begin
          write_word(buffer, word, 4'hF, load_words[word]);
        end
      end

      // Command, then the stream once the array has taken the command.
      beats_moved = 0;
      commands_moved = 0;
      sent_pulses = 0;
      commands_loaded = 0;
      done_pulses = 0;
      responses = 0;
      cmd_valid = 1'b1;
      cmd_op = 2'd1;
      cmd_row = 17'(12345 + index);
      wait (commands_loaded == 1);
      @(negedge clk);
      cmd_valid = 1'b0;
      wait (sent_pulses == 1);
      @(negedge clk);
      program_start = 1'b1;
      program_start_buffer = 2'(buffer);
      @(negedge clk);
      program_start = 1'b0;
      wait (done_pulses == 1);
      wait (beats_moved == PAGE_BEATS);
      @(negedge clk);
      arr_rsp_valid = 1'b1;
      arr_rsp_fail = index[0];
      @(negedge clk);
      arr_rsp_valid = 1'b0;
      repeat (20) @(posedge clk);
      checks++;
      if (commands_moved != 1 || sent_pulses != 1 || done_pulses != 1 || responses != 1
          || response_fail != index[0]) begin
        $display("FAIL %s: %0d commands, %0d sent, %0d done, %0d responses, fail %b", name, commands_moved,
                 sent_pulses, done_pulses, responses, response_fail);
        errors++;
      end
      if (beats_moved != PAGE_BEATS) begin
        $display("FAIL %s: %0d beats", name, beats_moved);
        errors++;
      end
      $display("case %s: buffer %0d, %0d beats at cycle %0d", name, buffer, beats_moved, cycle);
    end

    $display("core_program_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 10 * CASES);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
