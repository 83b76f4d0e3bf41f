// Unit testbench of page_ctrl with the core's datapath and real decoder lanes, host side and fabric modelled.
`timescale 1ns / 1ps
module core_page_ctrl_tb #(
  parameter int LANES = 2
);

  // SETTINGS
  localparam int PAGE_BEATS = 2176;
  localparam int PAGE_WORDS = 1088;
  localparam int HOST_WORDS = 1090;
  localparam int PAGES = 12;
  localparam int LANE_LIMIT = 1150;
  localparam int WATCHDOG_NS = 6000000;

  // Rows the array model serves and the case behind each.
  int    page_rows [PAGES] = '{200, 201, 202, 100, 101, 102, 103, 104, 105, 106, 107, 203};
  string page_names [PAGES] = '{"page_err16", "page_err17", "eccs_13", "stream_0", "stream_1", "stream_2",
                                "stream_3", "stream_4", "stream_5", "stream_6", "stream_7", "erased_flip16"};
  string cases_dir;
  int    seed;
  int    corrupt;
  int    errors;
  int    checks;
  logic  fabric_n;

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
  logic [15:0] read_beats [PAGES][PAGE_BEATS];
  logic [31:0] page_words [PAGES][HOST_WORDS];
  logic [31:0] ecc_words [PAGES][3];
  logic [31:0] load_words [PAGE_WORDS];
  logic [15:0] write_beats [PAGE_BEATS];
  logic [15:0] read_file [PAGE_BEATS];
  logic [31:0] page_file [HOST_WORDS];
  logic [31:0] ecc_file [3];

  // NETS
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [7:0]             cmd_opcode;
  logic [23:0]            cmd_addr;
  logic [7:0]             cmd_data;
  logic                   load_valid;
  logic                   load_ready;
  logic [1:0]             load_kind;
  logic [12:0]            load_value;
  logic                   page_done;
  logic                   cs_high;
  logic                   st_oip;
  logic                   st_wel;
  logic                   st_efail;
  logic                   st_pfail;
  logic [1:0]             st_eccs;
  logic                   st_cont;
  logic [1:0]             host_buffer;
  logic [1:0]             next_buffer;
  logic                   next_ready;
  logic [3:0]             done_count;
  logic                   control_ready;
  logic [31:0]            ecc_sectors;
  logic [10:0]            lane_cycles;
  logic [2:0][1:0]        role;
  logic [2:0]             clearing;
  logic [2:0]             clean;
  logic                   control_valid;
  logic [1:0]             control_buffer;
  logic [10:0]            control_addr;
  logic [3:0]             control_mask;
  logic [31:0]            control_data;
  logic                   req_valid;
  logic                   req_ready;
  logic [1:0]             req_op;
  logic [16:0]            req_row;
  logic                   remap_valid;
  logic                   remap_ready;
  logic [1:0]             remap_op;
  logic [16:0]            remap_row;
  logic                   remap_block;
  logic                   fabric_clear;
  logic                   cmd_sent;
  logic                   response_valid;
  logic                   response_fail;
  logic                   fill_start;
  logic [1:0]             fill_buffer;
  logic                   fill_done;
  logic                   fill_write_valid;
  logic [1:0]             fill_write_buffer;
  logic [10:0]            fill_write_addr;
  logic [31:0]            fill_write_data;
  logic [2:0]             fill_grant;
  logic [LANES-1:0]       syn_valid;
  logic [LANES-1:0]       syn_ready;
  logic [15:0]            syn_data;
  logic                   syn_first;
  logic                   syn_last;
  logic [1:0]             syn_buffer;
  logic [1:0]             syn_codeword;
  logic [LANES-1:0]       fix_valid;
  logic [LANES-1:0]       fix_ready;
  logic [LANES-1:0][1:0]  fix_buffer;
  logic [LANES-1:0][1:0]  fix_codeword;
  logic [LANES-1:0][13:0] fix_bit;
  logic [LANES-1:0][10:0] fix_age;
  logic [LANES-1:0]       fix_last;
  logic [LANES-1:0]       lane_done_valid;
  logic [LANES-1:0][1:0]  lane_done_buffer;
  logic [LANES-1:0][1:0]  lane_done_codeword;
  logic [LANES-1:0][4:0]  lane_done_count;
  logic [LANES-1:0]       lane_done_fail;
  logic [LANES-1:0][10:0] lane_done_cycles;
  logic                   fix_port_valid;
  logic                   fix_port_write;
  logic [1:0]             fix_port_buffer;
  logic [10:0]            fix_port_addr;
  logic [31:0]            fix_port_data;
  logic [2:0]             fix_idle;
  logic [LANES-1:0]       lane_written;
  logic [2:0][31:0]       port_read_data;
  logic                   program_start;
  logic [1:0]             program_buffer;
  logic                   program_done;
  logic                   program_read_valid;
  logic [1:0]             program_read_buffer;
  logic [10:0]            program_read_addr;
  logic                   enc_start;
  logic                   enc_valid;
  logic [15:0]            enc_data;
  logic [223:0]           enc_parity;
  logic                   beat_valid;
  logic                   beat_ready;
  logic [15:0]            beat_data;
  logic [15:0]            arr_rd_data;
  logic                   arr_rd_valid;
  logic                   arr_rd_ready;
  logic [15:0]            arr_wr_data;
  logic                   arr_wr_valid;
  logic                   arr_wr_ready;
  logic [1:0]             arr_cmd_op;
  logic [16:0]            arr_cmd_row;
  logic                   arr_cmd_valid;
  logic                   arr_cmd_ready;
  logic                   arr_rsp_valid;
  logic                   arr_rsp_fail;

  // DEVICE UNDER TEST
  page_ctrl #(
    .LANES (LANES)
  ) u_page_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_opcode         (cmd_opcode),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_kind          (load_kind),
    .load_value         (load_value),
    .page_done          (page_done),
    .cs_high            (cs_high),
    .st_oip             (st_oip),
    .st_wel             (st_wel),
    .st_efail           (st_efail),
    .st_pfail           (st_pfail),
    .st_eccs            (st_eccs),
    .st_cont            (st_cont),
    .host_buffer        (host_buffer),
    .next_buffer        (next_buffer),
    .next_ready         (next_ready),
    .done_count         (done_count),
    .control_ready      (control_ready),
    .remap_block        (remap_block),
    .ecc_threshold      (5'd14),
    .trim_cont          (1'b0),
    .lane_cycles_clear  (1'b0),
    .ecc_sectors        (ecc_sectors),
    .lane_cycles        (lane_cycles),
    .role               (role),
    .clean              (clean),
    .clearing           (clearing),
    .control_valid      (control_valid),
    .control_buffer     (control_buffer),
    .control_addr       (control_addr),
    .control_mask       (control_mask),
    .control_data       (control_data),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_op             (req_op),
    .req_row            (req_row),
    .cmd_sent           (cmd_sent),
    .response_valid     (response_valid),
    .response_fail      (response_fail),
    .fill_start         (fill_start),
    .fill_buffer        (fill_buffer),
    .fill_done          (fill_done),
    .lane_done_valid    (lane_done_valid),
    .lane_done_buffer   (lane_done_buffer),
    .lane_done_codeword (lane_done_codeword),
    .lane_done_count    (lane_done_count),
    .lane_done_fail     (lane_done_fail),
    .lane_done_cycles   (lane_done_cycles),
    .fix_idle           (fix_idle),
    .lane_written       (lane_written),
    .program_start      (program_start),
    .program_buffer     (program_buffer),
    .program_done       (program_done)
  );

  fill_path #(
    .LANES (LANES)
  ) u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (fill_start),
    .start_buffer (fill_buffer),
    .done         (fill_done),
    .arr_rd_data  (arr_rd_data),
    .arr_rd_valid (arr_rd_valid),
    .arr_rd_ready (arr_rd_ready),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .syn_first    (syn_first),
    .syn_last     (syn_last),
    .syn_buffer   (syn_buffer),
    .syn_codeword (syn_codeword),
    .write_valid  (fill_write_valid),
    .write_buffer (fill_write_buffer),
    .write_addr   (fill_write_addr),
    .write_data   (fill_write_data),
    .write_grant  (|fill_grant)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    ecc_lane u_ecc (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .syn_valid     (syn_valid[lane]),
      .syn_ready     (syn_ready[lane]),
      .syn_data      (syn_data),
      .syn_first     (syn_first),
      .syn_last      (syn_last),
      .syn_buffer    (syn_buffer),
      .syn_codeword  (syn_codeword),
      .fix_valid     (fix_valid[lane]),
      .fix_ready     (fix_ready[lane]),
      .fix_buffer    (fix_buffer[lane]),
      .fix_codeword  (fix_codeword[lane]),
      .fix_bit       (fix_bit[lane]),
      .fix_age       (fix_age[lane]),
      .fix_last      (fix_last[lane]),
      .done_valid    (lane_done_valid[lane]),
      .done_buffer   (lane_done_buffer[lane]),
      .done_codeword (lane_done_codeword[lane]),
      .done_count    (lane_done_count[lane]),
      .done_fail     (lane_done_fail[lane]),
      .done_cycles   (lane_done_cycles[lane])
    );
  end

  fix_arbiter #(
    .LANES (LANES)
  ) u_fix (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .fix_valid    (fix_valid),
    .fix_ready    (fix_ready),
    .fix_buffer   (fix_buffer),
    .fix_codeword (fix_codeword),
    .fix_bit      (fix_bit),
    .fix_age      (fix_age),
    .fix_last     (fix_last),
    .port_valid   (fix_port_valid),
    .port_write   (fix_port_write),
    .port_buffer  (fix_port_buffer),
    .port_addr    (fix_port_addr),
    .port_data    (fix_port_data),
    .read_data    (port_read_data),
    .idle         (fix_idle),
    .lane_written (lane_written)
  );

  program_path u_program (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (program_start),
    .start_buffer (program_buffer),
    .done         (program_done),
    .read_valid   (program_read_valid),
    .read_buffer  (program_read_buffer),
    .read_addr    (program_read_addr),
    .read_data    (port_read_data),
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

  // An empty table: commands pass with their own row. The bench drives the
  // fabric reset to check that it holds new array commands back.
  bbt_remap u_remap (
    .clk               (clk),
    .rst_n             (rst_n),
    .hrst_n            (fabric_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_row           (req_row),
    .cmd_valid         (remap_valid),
    .cmd_ready         (remap_ready),
    .cmd_op            (remap_op),
    .cmd_row           (remap_row),
    .entry_valid       (64'd0),
    .entry_bad_block   ('0),
    .entry_spare_block ('0),
    .table_write       (1'b0),
    .remap_block       (remap_block),
    .fabric_clear      (fabric_clear)
  );

  array_if u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (remap_valid),
    .cmd_ready      (remap_ready),
    .cmd_op         (remap_op),
    .cmd_row        (remap_row),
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

  // Port 1 is driven by the bench to read the buffers back.
  logic                  read_clk;
  logic [2:0][2:0]       p1_csb;
  logic [8:0]            p1_addr;
  logic [2:0][2:0][31:0] p1_dout;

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

    buffer_port #(
      .INDEX (2'(b))
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (1'b0),
      .role           (role[b]),
      .clearing       (clearing[b]),
      .clean          (clean[b]),
      .fill_valid     (fill_write_valid),
      .fill_buffer    (fill_write_buffer),
      .fill_addr      (fill_write_addr),
      .fill_data      (fill_write_data),
      .fill_grant     (fill_grant[b]),
      .fix_valid      (fix_port_valid),
      .fix_write      (fix_port_write),
      .fix_buffer     (fix_port_buffer),
      .fix_addr       (fix_port_addr),
      .fix_data       (fix_port_data),
      .control_valid  (control_valid),
      .control_buffer (control_buffer),
      .control_addr   (control_addr),
      .control_mask   (control_mask),
      .control_data   (control_data),
      .program_valid  (program_read_valid),
      .program_buffer (program_read_buffer),
      .program_addr   (program_read_addr),
      .read_data      (port_read_data[b]),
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
      .clk1   (read_clk),
      .csb1   (p1_csb[b][0]),
      .addr1  (p1_addr),
      .dout1  (p1_dout[b][0])
    );

    sram_512x32 u_hi (
      .clk0   (clk),
      .csb0   (hi_csb0),
      .web0   (hi_web0),
      .wmask0 (hi_wmask0),
      .addr0  (hi_addr0),
      .din0   (hi_din0),
      .dout0  (hi_dout0),
      .clk1   (read_clk),
      .csb1   (p1_csb[b][1]),
      .addr1  (p1_addr),
      .dout1  (p1_dout[b][1])
    );

    sram_256x32 u_spare (
      .clk0   (clk),
      .csb0   (spare_csb0),
      .web0   (spare_web0),
      .wmask0 (spare_wmask0),
      .addr0  (spare_addr0),
      .din0   (spare_din0),
      .dout0  (spare_dout0),
      .clk1   (read_clk),
      .csb1   (p1_csb[b][2]),
      .addr1  (p1_addr[7:0]),
      .dout1  (p1_dout[b][2])
    );
  end

  // HOST SIDE MODEL
  // The two FIFOs of the host interface, seen from their read side. The
  // heads move with nonblocking updates, as a FIFO's read pointer does.
  logic [39:0] cmd_queue [$];
  logic [14:0] load_queue [$];
  int          cmd_head;
  int          load_head;

  assign cmd_valid = (cmd_head < cmd_queue.size());
  assign {cmd_opcode, cmd_addr, cmd_data} = cmd_valid ? cmd_queue[cmd_head] : 40'd0;
  assign load_valid = (load_head < load_queue.size());
  assign {load_kind, load_value} = load_valid ? load_queue[load_head] : 15'd0;

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_head <= cmd_head + 1;
    end
    if (load_valid && load_ready) begin
      load_head <= load_head + 1;
    end
  end

  task automatic command(input logic [7:0] opcode, input logic [23:0] addr, input logic [7:0] data);
    cmd_queue.push_back({opcode, addr, data});
  endtask

  // ARRAY MODEL
  // Serves reads from the page table by row, takes program beats, answers
  // programs and erases after a short delay. One operation at a time.
  typedef enum {
    ARRAY_IDLE,
    ARRAY_READ,
    ARRAY_WRITE,
    ARRAY_ANSWER
  } array_state_t;

  array_state_t array_state;
  int           array_page;
  int           array_beat;
  int           array_delay;
  int           array_reads [$];
  logic [1:0]   last_op;
  logic [16:0]  last_row;
  int           commands_seen;
  int           beats_written;
  bit           answer_fail;
  bit           slow_array;

  function automatic int page_of_row(int row);
    for (int index = 0; index < PAGES; index++) begin
      if (page_rows[index] == row) begin
        return index;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    arr_cmd_ready <= ($urandom % 3) != 0;
    arr_wr_ready <= ($urandom % 4) != 0;
    arr_rsp_valid <= 1'b0;
    if (arr_cmd_valid && arr_cmd_ready) begin
      commands_seen++;
      last_op <= arr_cmd_op;
      last_row <= arr_cmd_row;
      if (array_state != ARRAY_IDLE) begin
        $display("FAIL cycle %0d: command op %0d while the array is busy", cycle, arr_cmd_op);
        errors++;
      end
      array_delay <= 20 + $urandom % 20;
      if (arr_cmd_op == 2'd0) begin
        array_page <= page_of_row(arr_cmd_row);
        array_beat <= 0;
        array_reads.push_back(arr_cmd_row);
        array_state <= ARRAY_READ;
        if (page_of_row(arr_cmd_row) < 0) begin
          $display("FAIL cycle %0d: read of unknown row %0d", cycle, arr_cmd_row);
          errors++;
        end
      end else if (arr_cmd_op == 2'd1) begin
        beats_written <= 0;
        array_state <= ARRAY_WRITE;
      end else begin
        array_state <= ARRAY_ANSWER;
      end
    end
    if (arr_wr_valid && arr_wr_ready) begin
      checks++;
      if (array_state != ARRAY_WRITE || beats_written >= PAGE_BEATS) begin
        $display("FAIL cycle %0d: program beat outside a program", cycle);
        errors++;
      end else if (arr_wr_data !== write_beats[beats_written]) begin
        if (errors < 20) begin
          $display("FAIL cycle %0d: program beat %0d is %h, expected %h", cycle, beats_written, arr_wr_data,
                   write_beats[beats_written]);
        end
        errors++;
      end
      beats_written <= beats_written + 1;
      if (beats_written == PAGE_BEATS - 1) begin
        array_state <= ARRAY_ANSWER;
      end
    end
    case (array_state)
      ARRAY_READ: begin
        if (!arr_rd_valid || arr_rd_ready) begin
          if (array_delay > 0) begin
            array_delay <= array_delay - 1;
            arr_rd_valid <= 1'b0;
          end else if (array_beat < PAGE_BEATS && (!slow_array || ($urandom % 8) == 0)) begin
            arr_rd_valid <= 1'b1;
            arr_rd_data <= read_beats[array_page][array_beat];
            array_beat <= array_beat + 1;
          end else begin
            arr_rd_valid <= 1'b0;
            if (array_beat == PAGE_BEATS) begin
              array_state <= ARRAY_IDLE;
            end
          end
        end
      end
      ARRAY_ANSWER: begin
        if (array_delay > 0) begin
          array_delay <= array_delay - 1;
        end else begin
          arr_rsp_valid <= 1'b1;
          arr_rsp_fail <= answer_fail;
          array_state <= ARRAY_IDLE;
        end
      end
      default: begin
      end
    endcase
  end

  // LANE FIGURES
  int worst_cycles;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_done_valid[lane] && int'(lane_done_cycles[lane]) > worst_cycles) begin
        worst_cycles = lane_done_cycles[lane];
      end
    end
  end

  // READY ROLE
  // A buffer holds the READY role while it is the published next buffer and at no other time,
  // and every buffer must have held it by the end of the sequence.
  logic [2:0] ready_seen;
  int         role_errors;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        if ((role[buffer] == 2'd2) != (next_ready && next_buffer == 2'(buffer))) begin
          if (role_errors < 6) begin
            $display("FAIL cycle %0d: buffer %0d has role %0d while next_ready is %b for buffer %0d", cycle, buffer,
                     role[buffer], next_ready, next_buffer);
          end
          role_errors++;
        end
        if (role[buffer] == 2'd2) begin
          ready_seen[buffer] = 1'b1;
        end
      end
    end
  end

  // CHECK HELPERS
  task automatic expect_bit(input string what, input logic value, input logic wanted);
    checks++;
    if (value !== wanted) begin
      $display("FAIL cycle %0d: %s is %b, expected %b", cycle, what, value, wanted);
      errors++;
    end
  endtask

  task automatic expect_value(input string what, input int value, input int wanted);
    checks++;
    if (value != wanted) begin
      $display("FAIL cycle %0d: %s is %0d, expected %0d", cycle, what, value, wanted);
      errors++;
    end
  endtask

  task automatic read_word(input int buffer, input int word, output logic [31:0] value);
    int macro;
    macro = (word >= 1024) ? 2 : word / 512;
    p1_csb[buffer][macro] = 1'b0;
    p1_addr = 9'(word % 512);
    #1 read_clk = 1'b1;
    #1 p1_csb[buffer][macro] = 1'b1;
    #1 read_clk = 1'b0;
    #1 value = p1_dout[buffer][macro];
  endtask

  task automatic check_page(input int buffer, input int page, input string what);
    logic [31:0] value;
    int          misses;
    misses = 0;
    for (int word = 0; word < HOST_WORDS; word++) begin
      read_word(buffer, word < PAGE_WORDS ? word : 1024 + 64 + (word - PAGE_WORDS), value);
      checks++;
      if (value !== page_words[page][word]) begin
        if (misses < 6) begin
          $display("FAIL %s: buffer %0d word %0d is %h, expected %h (%s)", what, buffer, word, value,
                   page_words[page][word], page_names[page]);
        end
        misses++;
      end
    end
    errors += misses;
  endtask

  // Idle means both queues empty and OIP at 0 for four cycles in a row, since
  // an entry spends a cycle in the core's holding register before it acts.
  task automatic wait_idle(input string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    do begin
      @(negedge clk);
      waited++;
      quiet = (st_oip || cmd_valid || load_valid) ? 0 : quiet + 1;
    end while (quiet < 4 && waited < 200000);
    if (waited >= 200000) begin
      $display("FAIL %s: still busy", what);
      errors++;
    end
  endtask

  function automatic int eccs_of(int page);
    return ecc_words[page][2][1:0];
  endfunction

  // SEQUENCE
  initial begin
    int reads_before;
    int done_before;
    int page;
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
    for (int index = 0; index < PAGES; index++) begin
      $readmemh({cases_dir, "/", page_names[index], ".read.hex"}, read_file);
      $readmemh({cases_dir, "/", page_names[index], ".page.hex"}, page_file);
      $readmemh({cases_dir, "/", page_names[index], ".ecc.hex"}, ecc_file);
      read_beats[index] = read_file;
      page_words[index] = page_file;
      ecc_words[index] = ecc_file;
    end
    if (corrupt != 0) begin
      page_words[0][1089] = page_words[0][1089] ^ 32'h1;
    end
    errors = 0;
    checks = 0;
    role_errors = 0;
    ready_seen = '0;
    worst_cycles = 0;
    read_clk = 1'b0;
    p1_csb = '1;
    p1_addr = '0;
    page_done = 1'b0;
    cs_high = 1'b1;
    control_ready = 1'b0;
    answer_fail = 1'b0;
    slow_array = 1'b0;
    array_state = ARRAY_IDLE;
    arr_rd_valid = 1'b0;
    arr_rd_data = '0;
    arr_rsp_fail = 1'b0;
    fabric_n = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // RESET STATE
    // OIP stays 1 through the clear of the three buffers and while CONTROL.READY is 0.
    repeat (4) @(negedge clk);
    expect_value("host buffer after reset", host_buffer, 0);
    expect_bit("OIP in the reset clear", st_oip, 1'b1);
    expect_bit("next_ready after reset", next_ready, 1'b0);
    expect_bit("arr_rd_ready after reset", arr_rd_ready, 1'b0);
    repeat (600) @(negedge clk);
    expect_value("clearing after the reset clear", clearing, 0);
    expect_bit("OIP while CONTROL.READY is 0", st_oip, 1'b1);

    // A 13h while CONTROL.READY is 0 is ignored but counted.
    command(8'h13, 24'd200, 8'd0);
    repeat (200) @(negedge clk);
    expect_bit("OIP while CONTROL.READY is 0", st_oip, 1'b1);
    expect_value("array commands while CONTROL.READY is 0", commands_seen, 0);
    expect_value("done count of the ignored 13h", done_count, 1);
    control_ready = 1'b1;
    @(negedge clk);
    expect_bit("OIP once ready", st_oip, 1'b0);
    command(8'h13, 24'd200, 8'd0);
    control_ready = 1'b1;
    wait_idle("first page read");
    expect_value("done count after the read", done_count, 2);
    expect_value("ECCS after page_err16", st_eccs, eccs_of(0));
    expect_value("ECC_SECTORS after page_err16", ecc_sectors, ecc_words[0][0]);
    check_page(host_buffer, 0, "plain read");

    // ECCS OF AN UNCORRECTABLE PAGE AND BELOW THE THRESHOLD
    command(8'h13, 24'd201, 8'd0);
    wait_idle("page_err17 read");
    expect_value("ECCS after page_err17", st_eccs, eccs_of(1));
    check_page(host_buffer, 1, "uncorrectable read");
    command(8'h13, 24'd202, 8'd0);
    wait_idle("eccs_13 read");
    expect_value("ECCS after eccs_13", st_eccs, eccs_of(2));
    check_page(host_buffer, 2, "threshold read");

    // COMMANDS WHILE BUSY
    // The second 13h and the 06h are ignored, the 13h still counts as done.
    done_before = done_count;
    reads_before = array_reads.size();
    command(8'h13, 24'd203, 8'd0);
    command(8'h13, 24'd201, 8'd0);
    command(8'h06, 24'd0, 8'd0);
    command(8'h10, 24'd5, 8'd0);
    wait_idle("busy commands");
    expect_value("done count after busy commands", done_count, (done_before + 3) % 16);
    expect_value("reads for busy commands", array_reads.size() - reads_before, 1);
    expect_bit("WEL after 06h while busy", st_wel, 1'b0);
    check_page(host_buffer, 11, "read with busy commands");

    // CONTINUOUS READ
    command(8'h1F, 24'h0000B0, 8'h01);
    wait_idle("set feature");
    expect_bit("CONT", st_cont, 1'b1);
    command(8'h13, 24'd100, 8'd0);
    wait_idle("continuous first page");
    expect_value("ECCS of the first page", st_eccs, eccs_of(3));
    check_page(host_buffer, 3, "continuous page 0");
    command(8'h0B, 24'd0, 8'd0);
    cs_high = 1'b0;
    for (int step = 1; step <= 3; step++) begin
      int waited;
      waited = 0;
      while (!next_ready && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      expect_bit("next_ready", next_ready, 1'b1);
      check_page(next_buffer, 3 + step, "prefetched page");
      expect_bit("no page loading ahead of READY", (role[0] == 2'd1) || (role[1] == 2'd1) || (role[2] == 2'd1), 1'b0);
      page = next_buffer;
      @(negedge clk);
      page_done = 1'b1;
      @(negedge clk);
      page_done = 1'b0;
      repeat (2) @(negedge clk);
      expect_value("host buffer after the wrap", host_buffer, page);
      expect_bit("next_ready after the wrap", next_ready, 1'b0);
    end
    // CS# rises while page 4 loads: it is dropped and no further page is read.
    repeat (300) @(negedge clk);
    cs_high = 1'b1;
    repeat (8000) @(negedge clk);
    expect_bit("next_ready after CS# high", next_ready, 1'b0);
    expect_value("pages read in the continuous read", array_reads.size() - reads_before - 1, 5);
    expect_value("FREE buffers after the stop", (role[0] == 2'd0) + (role[1] == 2'd0) + (role[2] == 2'd0), 2);
    expect_value("ECCS after the continuous read", st_eccs, eccs_of(6));
    check_page(host_buffer, 6, "last streamed page");
    command(8'h1F, 24'h0000B0, 8'h00);

    // CONTINUOUS READ CANCELLED BY A PAGE READ AND BY FFh
    // The page loading ahead is dropped, the new read waits for it and starts
    // its own continuous read, which FFh ends with its READY page dropped.
    command(8'h1F, 24'h0000B0, 8'h01);
    command(8'h13, 24'd104, 8'd0);
    wait_idle("second continuous read");
    while ((role[0] != 2'd1) && (role[1] != 2'd1) && (role[2] != 2'd1)) begin
      @(negedge clk);
    end
    reads_before = array_reads.size();
    command(8'h13, 24'd200, 8'd0);
    wait_idle("page read over a prefetch");
    expect_value("ECCS of the new read alone", st_eccs, eccs_of(0));
    check_page(host_buffer, 0, "page read over a prefetch");
    while (!next_ready) begin
      @(negedge clk);
    end
    check_page(next_buffer, 1, "prefetch after the new read");
    command(8'hFF, 24'd0, 8'd0);
    wait_idle("reset command in a continuous read");
    repeat (4000) @(negedge clk);
    expect_bit("next_ready after FFh", next_ready, 1'b0);
    expect_value("FREE buffers after FFh", (role[0] == 2'd0) + (role[1] == 2'd0) + (role[2] == 2'd0), 2);
    expect_value("reads around the cancels", array_reads.size() - reads_before, 3);
    if (array_reads.size() >= 3) begin
      expect_value("dropped prefetch row", array_reads[array_reads.size() - 3], 105);
      expect_value("new read row", array_reads[array_reads.size() - 2], 200);
      expect_value("prefetch row of the new read", array_reads[array_reads.size() - 1], 201);
    end
    command(8'h1F, 24'h0000B0, 8'h00);

    // FABRIC RESET HOLDS NEW ARRAY COMMANDS
    fabric_n = 1'b0;
    repeat (10) @(negedge clk);
    reads_before = commands_seen;
    command(8'h13, 24'd202, 8'd0);
    repeat (500) @(negedge clk);
    expect_bit("OIP while the fabric is in reset", st_oip, 1'b1);
    expect_value("commands while the fabric is in reset", commands_seen - reads_before, 0);
    fabric_n = 1'b1;
    wait_idle("read after the fabric reset");
    check_page(host_buffer, 2, "read after the fabric reset");

    // PROGRAM LOAD AND PROGRAM EXECUTE
    // 02h and 84h bytes of program_partial; the rest of the page reads FFh.
    $readmemh({cases_dir, "/program_partial.load.hex"}, load_words);
    $readmemh({cases_dir, "/program_partial.write.hex"}, write_beats);
    command(8'h06, 24'd0, 8'd0);
    wait_idle("write enable");
    expect_bit("WEL after 06h", st_wel, 1'b1);
    load_queue.push_back({2'b01, 13'd0});
    command(8'h02, 24'd0, 8'd0);
    for (int column = 0; column < 512; column++) begin
      load_queue.push_back({2'b11, 5'd0, load_words[column / 4][8 * (column % 4) +: 8]});
    end
    load_queue.push_back({2'b10, 13'd3000});
    command(8'h84, 24'd3000, 8'd0);
    for (int column = 3000; column < 3064; column++) begin
      load_queue.push_back({2'b11, 5'd0, load_words[column / 4][8 * (column % 4) +: 8]});
    end
    load_queue.push_back({2'b10, 13'd4096});
    command(8'h84, 24'd4096, 8'd0);
    for (int column = 4096; column < 4112; column++) begin
      load_queue.push_back({2'b11, 5'd0, load_words[column / 4][8 * (column % 4) +: 8]});
    end
    done_before = done_count;
    answer_fail = 1'b1;
    command(8'h10, 24'd300, 8'd0);
    wait_idle("program execute");
    expect_value("program command op", last_op, 1);
    expect_value("program command row", last_row, 300);
    expect_value("program beats", beats_written, PAGE_BEATS);
    expect_bit("P_FAIL", st_pfail, 1'b1);
    expect_bit("WEL after program", st_wel, 1'b0);
    expect_value("done count after program", done_count, (done_before + 1) % 16);

    // PROGRAM WITHOUT WEL IS IGNORED
    reads_before = commands_seen;
    command(8'h10, 24'd301, 8'd0);
    wait_idle("program without WEL");
    repeat (100) @(negedge clk);
    expect_value("commands for 10h without WEL", commands_seen - reads_before, 0);
    expect_value("done count after ignored 10h", done_count, (done_before + 2) % 16);

    // ERASE
    answer_fail = 1'b1;
    command(8'h06, 24'd0, 8'd0);
    command(8'hD8, 24'd4096, 8'd0);
    wait_idle("erase");
    expect_value("erase command op", last_op, 2);
    expect_value("erase command row", last_row, 4096);
    expect_bit("E_FAIL", st_efail, 1'b1);
    expect_bit("P_FAIL kept after erase", st_pfail, 1'b1);
    answer_fail = 1'b0;
    command(8'h06, 24'd0, 8'd0);
    command(8'hD8, 24'd64, 8'd0);
    wait_idle("second erase");
    expect_bit("E_FAIL after a good erase", st_efail, 1'b0);

    // RESET COMMAND CLEARS WEL
    command(8'h06, 24'd0, 8'd0);
    command(8'hFF, 24'd0, 8'd0);
    wait_idle("reset command");
    expect_bit("WEL after FFh", st_wel, 1'b0);

    // BUFFER 2 IN THE READY ROLE
    // Buffer 2 is HOST here, and 0 and 1 are clean. The 13h takes buffer 0 and frees buffer 2,
    // which is then the only FREE buffer that is not clean, so the prefetch fills it.
    command(8'h1F, 24'h0000B0, 8'h01);
    command(8'h13, 24'd105, 8'd0);
    wait_idle("continuous read from buffer 0");
    expect_value("host buffer of the continuous read", host_buffer, 0);
    while (!next_ready) begin
      @(negedge clk);
    end
    expect_value("buffer of the prefetch", next_buffer, 2);
    check_page(next_buffer, 9, "prefetch into buffer 2");
    command(8'hFF, 24'd0, 8'd0);
    command(8'h1F, 24'h0000B0, 8'h00);
    wait_idle("reset command after the prefetch");

    // LANE CYCLES
    // The register runs on to the last correction write, at most one write
    // per two cycles for 16 corrections after the lane's own figure.
    checks++;
    if (worst_cycles == 0 || lane_cycles < worst_cycles || lane_cycles > worst_cycles + 40 || lane_cycles > LANE_LIMIT) begin
      $display("FAIL lane cycles: register %0d, lane figure %0d", lane_cycles, worst_cycles);
      errors++;
    end
    $display("lane_cycles %0d (lanes report %0d)", lane_cycles, worst_cycles);

    // READY ROLE OVER THE SEQUENCE
    errors += role_errors;
    for (int buffer = 0; buffer < 3; buffer++) begin
      expect_bit($sformatf("buffer %0d held the READY role", buffer), ready_seen[buffer], 1'b1);
    end

    $display("core_page_ctrl_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
