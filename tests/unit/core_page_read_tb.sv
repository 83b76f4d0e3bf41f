// Unit testbench of a page read through fill_path, two lane stand-ins and fix_arbiter into the buffers.
`timescale 1ns / 1ps
module core_page_read_tb;

  // SETTINGS
  localparam int LANES = 2;
  localparam int PAGE_BEATS = 2176;
  localparam int CODEWORD_BEATS = 528;
  localparam int PAGE_WORDS = 1088;
  localparam int MAX_FIXES = 17;
  localparam int CASES = 5;
  localparam int WATCHDOG = 200000;

  string case_names [CASES] = '{"page_err16", "page_edges", "page_err17", "page_spare", "erased_flip16"};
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

  // STIMULUS MEMORIES
  logic [15:0] read_beats [PAGE_BEATS];
  logic [31:0] page_words [PAGE_WORDS + 2];
  logic [31:0] ecc_words [3];
  logic [15:0] clean_beats [PAGE_BEATS];

  // Column of byte n of the array stream, written from the page format.
  function automatic int stream_column(int n);
    int codeword;
    int offset;
    if (n >= 4 * 1056) begin
      return 4096 + 128 + (n - 4 * 1056);
    end
    codeword = n / 1056;
    offset = n % 1056;
    if (offset < 1024) begin
      return 1024 * codeword + offset;
    end else if (offset < 1028) begin
      return 4096 + 4 * codeword + (offset - 1024);
    end
    return 4096 + 16 + 28 * codeword + (offset - 1028);
  endfunction

  function automatic logic [7:0] page_byte(int column);
    logic [31:0] word;
    word = page_words[column / 4];
    return word[8 * (column % 4) +: 8];
  endfunction

  // DEVICE UNDER TEST
  logic                   fill_start;
  logic [1:0]             fill_start_buffer;
  logic                   fill_done;
  logic [15:0]            arr_rd_data;
  logic                   arr_rd_valid;
  logic                   arr_rd_ready;
  logic [LANES-1:0]       syn_valid;
  logic [LANES-1:0]       syn_ready;
  logic [15:0]            syn_data;
  logic                   syn_first;
  logic                   syn_last;
  logic [1:0]             syn_buffer;
  logic [1:0]             syn_codeword;
  logic                   write_valid;
  logic [1:0]             write_buffer;
  logic [10:0]            write_addr;
  logic [31:0]            write_data;
  logic [2:0]             write_grant;
  logic [LANES-1:0]       fix_valid;
  logic [LANES-1:0]       fix_ready;
  logic [LANES-1:0][1:0]  fix_buffer;
  logic [LANES-1:0][1:0]  fix_codeword;
  logic [LANES-1:0][13:0] fix_bit;
  logic [LANES-1:0][10:0] fix_age;
  logic [LANES-1:0]       fix_last;
  logic                   port_valid;
  logic                   port_write;
  logic [1:0]             port_buffer;
  logic [10:0]            port_addr;
  logic [31:0]            port_data;
  logic [2:0][31:0]       read_data;
  logic [2:0]             fix_idle;
  logic [LANES-1:0]       lane_written;
  logic [2:0][1:0]        role;
  logic [2:0]             clearing;
  logic [2:0]             clean;

  fill_path #(
    .LANES (LANES)
  ) u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (fill_start),
    .start_buffer (fill_start_buffer),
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
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_grant  (|write_grant)
  );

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
    .port_valid   (port_valid),
    .port_write   (port_write),
    .port_buffer  (port_buffer),
    .port_addr    (port_addr),
    .port_data    (port_data),
    .read_data    (read_data),
    .idle         (fix_idle),
    .lane_written (lane_written)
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
      .fill_valid     (write_valid),
      .fill_buffer    (write_buffer),
      .fill_addr      (write_addr),
      .fill_data      (write_data),
      .fill_grant     (write_grant[b]),
      .fix_valid      (port_valid),
      .fix_write      (port_write),
      .fix_buffer     (port_buffer),
      .fix_addr       (port_addr),
      .fix_data       (port_data),
      .control_valid  (1'b0),
      .control_buffer (2'd0),
      .control_addr   (11'd0),
      .control_mask   (4'd0),
      .control_data   (32'd0),
      .program_valid  (1'b0),
      .program_buffer (2'd0),
      .program_addr   (11'd0),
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

  // ARRAY MODEL
  // Streams the page with random gaps and holds each beat until it is taken.
  int  beat_index;
  int  beats_taken;
  int  fill_dones;
  bit  streaming;

  always @(posedge clk) begin
    if (arr_rd_valid && arr_rd_ready) begin
      beats_taken <= beats_taken + 1;
    end
    if (fill_done) begin
      fill_dones <= fill_dones + 1;
    end
    if (streaming) begin
      if (!arr_rd_valid || arr_rd_ready) begin
        if (beat_index < PAGE_BEATS && ($urandom % 8) != 0) begin
          arr_rd_valid <= 1'b1;
          arr_rd_data <= read_beats[beat_index];
          beat_index <= beat_index + 1;
        end else begin
          arr_rd_valid <= 1'b0;
          arr_rd_data <= 16'hxxxx;
        end
      end
    end else begin
      arr_rd_valid <= 1'b0;
    end
  end

  // LANE STAND-INS
  // Each lane checks the beats it is fed, finds the bits that differ from the
  // model's corrected page, and hands them over as corrections after a short
  // random delay, while the next codewords are still filling.
  int          fix_list [4][MAX_FIXES];
  int          fix_total [4];
  int          beats_seen [4];
  int          lane_job [LANES][4];
  int          lane_job_count [LANES];
  int          lane_job_next [LANES];
  int          lane_wait [LANES];
  int          lane_fix_index [LANES];
  int          lane_age [LANES];
  int          codewords_done;
  int          written_seen;
  int          written_expected;
  logic [1:0]  loading_buffer;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      syn_ready[lane] <= ($urandom % 5) != 0;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      // Feed check
      if (syn_valid[lane] && syn_ready[lane]) begin
        automatic int codeword = syn_codeword;
        automatic int beat = beats_seen[codeword];
        automatic int stream_beat = CODEWORD_BEATS * codeword + beat;
        automatic logic [15:0] difference = syn_data ^ clean_beats[stream_beat];
        if (codeword % LANES != lane) begin
          $display("FAIL cycle %0d: codeword %0d fed to lane %0d", cycle, codeword, lane);
          errors++;
        end
        if (syn_buffer != loading_buffer || syn_first != (beat == 0) || syn_last != (beat == CODEWORD_BEATS - 1)) begin
          $display("FAIL cycle %0d: lane %0d beat %0d of codeword %0d has buffer %0d first %0d last %0d",
                   cycle, lane, beat, codeword, syn_buffer, syn_first, syn_last);
          errors++;
        end
        if (syn_data !== read_beats[stream_beat]) begin
          $display("FAIL cycle %0d: codeword %0d beat %0d is %h, array sent %h",
                   cycle, codeword, beat, syn_data, read_beats[stream_beat]);
          errors++;
        end
        for (int bit_in_beat = 0; bit_in_beat < 16; bit_in_beat++) begin
          if (difference[bit_in_beat] && fix_total[codeword] < MAX_FIXES) begin
            fix_list[codeword][fix_total[codeword]] = 8 * (2 * beat + bit_in_beat / 8) + 7 - bit_in_beat % 8;
            fix_total[codeword]++;
          end
        end
        beats_seen[codeword]++;
        checks++;
        if (syn_last) begin
          lane_job[lane][lane_job_count[lane]] = codeword;
          lane_job_count[lane]++;
        end
      end

      // Corrections
      if (fix_valid[lane] && fix_ready[lane]) begin
        lane_fix_index[lane]++;
      end
      if (lane_written[lane]) begin
        written_seen++;
      end
      lane_age[lane]++;
      if (lane_job_next[lane] < lane_job_count[lane]) begin
        automatic int codeword = lane_job[lane][lane_job_next[lane]];
        if (lane_wait[lane] < 0) begin
          lane_wait[lane] = 40 + $urandom % 160;
          lane_fix_index[lane] = 0;
          lane_age[lane] = 0;
        end
        if (lane_wait[lane] > 0) begin
          lane_wait[lane]--;
          fix_valid[lane] <= 1'b0;
        end else if (ecc_words[0][8 * codeword + 7] || lane_fix_index[lane] >= fix_total[codeword]) begin
          fix_valid[lane] <= 1'b0;
          lane_job_next[lane]++;
          lane_wait[lane] = -1;
          codewords_done++;
        end else begin
          fix_valid[lane] <= ($urandom % 4) != 0;
          fix_buffer[lane] <= loading_buffer;
          fix_codeword[lane] <= 2'(codeword);
          fix_bit[lane] <= 14'(fix_list[codeword][lane_fix_index[lane]]);
          fix_age[lane] <= 11'(lane_age[lane]);
          fix_last[lane] <= (lane_fix_index[lane] == fix_total[codeword] - 1);
        end
      end else begin
        fix_valid[lane] <= 1'b0;
      end
    end
  end

  // PORT-1 READ BACK
  task automatic read_word(input int buffer, input int word, output logic [31:0] value);
    int macro;
    macro = (word >= 1024) ? 2 : word / 512;
    p1_csb[buffer][macro] = 1'b0;
    p1_addr = 9'(word % 512);
    #2 read_clk = 1'b1;
    #3 p1_csb[buffer][macro] = 1'b1;
    #2 read_clk = 1'b0;
    #2 value = p1_dout[buffer][macro];
  endtask

  task automatic check_buffer(input int buffer, input string name);
    logic [31:0] value;
    int          misses;
    misses = 0;
    for (int word = 0; word < PAGE_WORDS; word++) begin
      read_word(buffer, word, value);
      checks++;
      if (value !== page_words[word]) begin
        if (misses < 8) begin
          $display("FAIL %s: buffer %0d word %0d is %h, expected %h", name, buffer, word, value, page_words[word]);
        end
        misses++;
      end
    end
    errors += misses;
  endtask

  task automatic check_cleared(input int buffer);
    logic [31:0] value;
    for (int word = 0; word < PAGE_WORDS; word++) begin
      read_word(buffer, word, value);
      checks++;
      if (value !== 32'hFFFF_FFFF) begin
        $display("FAIL clear: buffer %0d word %0d is %h", buffer, word, value);
        errors++;
        break;
      end
    end
  endtask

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
    read_clk = 1'b0;
    p1_csb = '1;
    p1_addr = '0;
    role = {2'd0, 2'd0, 2'd3};
    fill_start = 1'b0;
    fill_start_buffer = 2'd0;
    streaming = 1'b0;
    fix_valid = '0;
    fix_age = '0;
    fix_last = '0;
    written_seen = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_job_count[lane] = 0;
      lane_job_next[lane] = 0;
      lane_wait[lane] = -1;
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every buffer clears itself after reset.
    wait (clearing == 3'b000);
    @(negedge clk);
    check_cleared(2);
    if (clean != 3'b110) begin
      $display("FAIL clear: clean flags %b after reset, expected 110", clean);
      errors++;
    end

    for (int index = 0; index < CASES; index++) begin
      automatic int buffer = (index + 1) % 3;
      automatic string name = case_names[index];
      $readmemh({cases_dir, "/", name, ".read.hex"}, read_beats);
      $readmemh({cases_dir, "/", name, ".page.hex"}, page_words);
      $readmemh({cases_dir, "/", name, ".ecc.hex"}, ecc_words);
      for (int beat = 0; beat < PAGE_BEATS; beat++) begin
        clean_beats[beat] = {page_byte(stream_column(2 * beat + 1)), page_byte(stream_column(2 * beat))};
      end
      if (corrupt != 0 && index == 0) begin
        page_words[5][3] = ~page_words[5][3];
      end
      for (int codeword = 0; codeword < 4; codeword++) begin
        fix_total[codeword] = 0;
        beats_seen[codeword] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_job_count[lane] = 0;
        lane_job_next[lane] = 0;
        lane_wait[lane] = -1;
      end
      codewords_done = 0;
      beats_taken = 0;
      beat_index = 0;

      // Load: role first, then the fill start, then the array stream.
      @(negedge clk);
      role[buffer] = 2'd1;
      loading_buffer = 2'(buffer);
      fill_start = 1'b1;
      fill_start_buffer = 2'(buffer);
      @(negedge clk);
      fill_start = 1'b0;
      streaming = 1'b1;
      wait (fill_dones == index + 1);
      wait (codewords_done == 4);
      repeat (2) @(posedge clk);
      wait (fix_idle[buffer]);
      @(negedge clk);
      streaming = 1'b0;
      repeat (4) @(negedge clk);
      written_expected = 0;
      for (int codeword = 0; codeword < 4; codeword++) begin
        if (!ecc_words[0][8 * codeword + 7] && fix_total[codeword] != 0) begin
          written_expected++;
        end
      end
      checks++;
      if (written_seen != written_expected) begin
        $display("FAIL %s: %0d codewords reported written, %0d had corrections", name, written_seen, written_expected);
        errors++;
      end
      written_seen = 0;
      if (beats_taken != PAGE_BEATS) begin
        $display("FAIL %s: the array moved %0d beats", name, beats_taken);
        errors++;
      end
      role[buffer] = 2'd2;
      @(negedge clk);
      check_buffer(buffer, name);
      $display("case %s: buffer %0d, corrections %0d %0d %0d %0d", name, buffer,
               fix_total[0], fix_total[1], fix_total[2], fix_total[3]);
      @(negedge clk);
      role[buffer] = 2'd0;
    end

    // A buffer freed after a page clears again.
    repeat (600) @(negedge clk);
    if (!clean[(CASES) % 3]) begin
      $display("FAIL clear: buffer %0d not clean after 600 cycles", CASES % 3);
      errors++;
    end
    check_cleared(CASES % 3);

    $display("core_page_read_tb: %0d checks, %0d errors", checks, errors);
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
