`timescale 1ns / 1ps

module host_if_tb;

  localparam int MODE_X1 = 0;
  localparam int MODE_X4 = 1;
  localparam int MODE_X8 = 2;
  localparam real SCK_HALF = 10.0;
  localparam real CS_SETUP = 5.0;
  localparam real CS_HOLD = 5.0;
  localparam real CS_HIGH = 20.0;
  localparam logic [23:0] ID_BYTES = 24'h3B_A2_C8;
  localparam int MAX_EDGES = 512;

  // DUT SIGNALS
  logic        host_sck;
  logic        host_cs_n;
  logic [7:0]  host_dq_in;
  logic [7:0]  host_dq_out;
  logic [7:0]  host_dq_oe;
  logic        clk;
  logic        rst_n;
  logic        clk_rst_n;
  logic        test_mode;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [7:0]  cmd_opcode;
  logic [23:0] cmd_addr;
  logic [7:0]  cmd_data;
  logic        load_valid;
  logic        load_ready;
  logic [1:0]  load_kind;
  logic [12:0] load_value;
  logic        page_done;
  logic        cs_high;
  logic        st_oip;
  logic        st_wel;
  logic        st_efail;
  logic        st_pfail;
  logic [1:0]  st_eccs;
  logic        st_cont;
  logic [1:0]  host_buffer;
  logic [1:0]  next_buffer;
  logic        next_ready;
  logic [3:0]  done_count;
  logic [23:0] id_bytes;
  logic [2:0]  sram_csb;
  logic [8:0]  sram_addr_512;
  logic [7:0]  sram_addr_256;
  logic [31:0] dout_lo [3];
  logic [31:0] dout_hi [3];
  logic [31:0] dout_spare [3];

  host_if dut (
    .host_sck        (host_sck),
    .host_cs_n       (host_cs_n),
    .host_dq_in      (host_dq_in),
    .host_dq_out     (host_dq_out),
    .host_dq_oe      (host_dq_oe),
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_rst_n       (clk_rst_n),
    .test_mode       (test_mode),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_kind       (load_kind),
    .load_value      (load_value),
    .page_done       (page_done),
    .cs_high         (cs_high),
    .st_oip          (st_oip),
    .st_wel          (st_wel),
    .st_efail        (st_efail),
    .st_pfail        (st_pfail),
    .st_eccs         (st_eccs),
    .st_cont         (st_cont),
    .host_buffer     (host_buffer),
    .next_buffer     (next_buffer),
    .next_ready      (next_ready),
    .done_count      (done_count),
    .id_bytes        (id_bytes),
    .sram_csb        (sram_csb),
    .sram_addr_512   (sram_addr_512),
    .sram_addr_256   (sram_addr_256),
    .buf0_dout_lo    (dout_lo[0]),
    .buf0_dout_hi    (dout_hi[0]),
    .buf0_dout_spare (dout_spare[0]),
    .buf1_dout_lo    (dout_lo[1]),
    .buf1_dout_hi    (dout_hi[1]),
    .buf1_dout_spare (dout_spare[1]),
    .buf2_dout_lo    (dout_lo[2]),
    .buf2_dout_hi    (dout_hi[2]),
    .buf2_dout_spare (dout_spare[2])
  );

  // CHECKING
  int errors = 0;
  bit wrong_expectation = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  task automatic check_byte(input string what, input logic [7:0] got, input logic [7:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got %02h, expected %02h", what, got, want));
    end
  endtask

  // CORE CLOCK AND RESET
  real clk_offset;

  initial begin
    clk = 1'b0;
    clk_offset = real'($urandom_range(0, 90)) / 10.0;
    #(clk_offset);
    forever #5 clk = !clk;
  end

  logic reset_meta;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_meta <= 1'b0;
      clk_rst_n <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      clk_rst_n <= reset_meta;
    end
  end

  // PAGE BUFFER CONTENT
  function automatic logic [7:0] page_byte(input int buffer, input int column);
    if (column < 4096) begin
      return 8'((column * 29) ^ (column >> 5) ^ (buffer * 85));
    end else if (column < 4352) begin
      return 8'((column * 13) + buffer * 7 + 8'h40);
    end else if (column < 4360) begin
      return 8'(8'hE0 + buffer * 8 + (column - 4352));
    end
    return 8'hFF;
  endfunction

  function automatic logic [31:0] page_word(input int buffer, input int first_column);
    return {page_byte(buffer, first_column + 3), page_byte(buffer, first_column + 2),
            page_byte(buffer, first_column + 1), page_byte(buffer, first_column)};
  endfunction

  // PORT 1 OF THE NINE MACROS
  // Read data change only after the falling edge; a cycle without a read leaves garbage on the bus.
  logic [2:0] read_taken;
  logic [8:0] read_addr_512 [3];
  logic [7:0] read_addr_256 [3];

  for (genvar b = 0; b < 3; b++) begin : g_macro
    always @(posedge host_sck) begin
      read_taken[b] <= !sram_csb[b];
      read_addr_512[b] <= sram_addr_512;
      read_addr_256[b] <= sram_addr_256;
    end

    always @(negedge host_sck) begin
      if (read_taken[b]) begin
        dout_lo[b] <= page_word(b, 4 * int'(read_addr_512[b]));
        dout_hi[b] <= page_word(b, 2048 + 4 * int'(read_addr_512[b]));
        dout_spare[b] <= (read_addr_256[b] < 8'd66) ? page_word(b, 4096 + 4 * int'(read_addr_256[b])) : 32'h5A5A_5A5A;
      end else begin
        dout_lo[b] <= $urandom;
        dout_hi[b] <= $urandom;
        dout_spare[b] <= $urandom;
      end
    end
  end

  // CORE MODEL
  localparam int STARTUP_CYCLES = 40;
  localparam int READ_CYCLES = 300;
  localparam int PROGRAM_CYCLES = 150;
  localparam int PREFETCH_CYCLES = 120;

  int          cmd_count = 0;
  logic [7:0]  cmd_log_opcode [256];
  logic [23:0] cmd_log_addr [256];
  logic [7:0]  cmd_log_data [256];
  int          load_count = 0;
  logic [1:0]  load_log_kind [256];
  logic [12:0] load_log_value [256];
  int          page_done_count = 0;
  int          startup_timer;
  int          busy_timer;
  int          prefetch_timer;
  bit          busy_is_read;
  bit          busy_is_erase;
  bit          fail_next = 0;
  bit          stream_started;
  bit          slow_array = 0;
  bit          core_stalled = 0;
  int          cmd_wait = 0;           // cycles since the core last took a command
  logic [1:0]  next_eccs = 2'b00;
  logic        cs_high_last;

  assign id_bytes = ID_BYTES;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      st_oip <= 1'b1;
      st_wel <= 1'b0;
      st_efail <= 1'b0;
      st_pfail <= 1'b0;
      st_eccs <= 2'b00;
      st_cont <= 1'b0;
      host_buffer <= 2'd0;
      next_buffer <= 2'd1;
      next_ready <= 1'b0;
      done_count <= '0;
      cmd_ready <= 1'b0;
      load_ready <= 1'b0;
      startup_timer <= STARTUP_CYCLES;
      busy_timer <= 0;
      prefetch_timer <= 0;
      busy_is_read <= 1'b0;
      busy_is_erase <= 1'b0;
      stream_started <= 1'b0;
      cs_high_last <= 1'b1;
    end else begin
      // The core takes a command at least every second cycle unless stalled on purpose.
      cmd_ready <= (1'($urandom) || cmd_wait >= 1) && !core_stalled;
      cmd_wait <= cmd_ready ? 0 : cmd_wait + 1;
      load_ready <= 1'($urandom) && !core_stalled;
      cs_high_last <= cs_high;

      if (startup_timer > 0) begin
        startup_timer <= startup_timer - 1;
        if (startup_timer == 1) begin
          st_oip <= 1'b0;
        end
      end

      if (busy_timer > 0) begin
        busy_timer <= busy_timer - 1;
        if (busy_timer == 1) begin
          st_oip <= 1'b0;
          done_count <= done_count + 1'b1;
          if (busy_is_read) begin
            host_buffer <= (host_buffer == 2'd2) ? 2'd0 : host_buffer + 1'b1;
            st_eccs <= next_eccs;
          end else begin
            st_wel <= 1'b0;
            st_efail <= busy_is_erase && fail_next;
            st_pfail <= !busy_is_erase && fail_next;
          end
        end
      end

      if (prefetch_timer > 0) begin
        prefetch_timer <= prefetch_timer - 1;
        if (prefetch_timer == 1) begin
          next_buffer <= (host_buffer == 2'd2) ? 2'd0 : host_buffer + 1'b1;
          next_ready <= 1'b1;
        end
      end

      if (page_done) begin
        page_done_count <= page_done_count + 1;
        host_buffer <= next_buffer;
        next_ready <= 1'b0;
        if (!slow_array) begin
          prefetch_timer <= PREFETCH_CYCLES;
        end
      end

      if (cs_high && !cs_high_last && stream_started) begin
        stream_started <= 1'b0;
        next_ready <= 1'b0;
        prefetch_timer <= 0;
      end

      if (cmd_valid && cmd_ready) begin
        cmd_log_opcode[cmd_count] <= cmd_opcode;
        cmd_log_addr[cmd_count] <= cmd_addr;
        cmd_log_data[cmd_count] <= cmd_data;
        cmd_count <= cmd_count + 1;
        case (cmd_opcode)
          8'h13, 8'h10, 8'hD8: begin
            if (st_oip) begin
              done_count <= done_count + 1'b1;
            end else begin
              st_oip <= 1'b1;
              busy_is_read <= cmd_opcode == 8'h13;
              busy_is_erase <= cmd_opcode == 8'hD8;
              busy_timer <= (cmd_opcode == 8'h13) ? READ_CYCLES : PROGRAM_CYCLES;
              next_ready <= 1'b0;
              prefetch_timer <= 0;
            end
          end
          8'h06: if (!st_oip) st_wel <= 1'b1;
          8'h04: if (!st_oip) st_wel <= 1'b0;
          8'hFF: begin
            st_wel <= 1'b0;
            next_ready <= 1'b0;
            prefetch_timer <= 0;
          end
          8'h1F: if (!st_oip && cmd_addr[7:0] == 8'hB0) st_cont <= cmd_data[0];
          8'h0B, 8'h03: begin
            stream_started <= 1'b1;
            if (st_cont && !slow_array) begin
              prefetch_timer <= PREFETCH_CYCLES;
            end
          end
          default: begin
          end
        endcase
      end

      if (load_valid && load_ready) begin
        load_log_kind[load_count] <= load_kind;
        load_log_value[load_count] <= load_value;
        load_count <= load_count + 1;
      end
    end
  end

  // TORN STATUS SAMPLES
  // On every edge the first stage of each bridge's synchronizer gets random bits in the copy that its
  // select bit does not name. The select bit itself is random if held_select flipped within the 10 ns
  // crossing bound before the edge, and a copy loaded within the bound gets random values in its
  // changed bits. Every state on the SCK side must be one that the core published, and exactly the
  // copy that held_select named at the sampling edge or, after a flip within the bound, the copy it
  // named before. The core side is read 50 ps after the edge, because clk_offset puts core clock
  // edges on a 100 ps grid from the SCK edges.
  localparam real CROSSING_BOUND = 10.0;

  typedef struct packed {
    logic        valid;
    logic [23:0] named;      // the copy that held_select named at the edge
    logic        flipped;    // held_select flipped within the bound before the edge
    logic [23:0] left;       // the copy that it named before that flip
  } named_t;

  bit               published [logic [15:0]];
  bit               published_id [logic [23:0]];
  realtime          flip_time [2];
  realtime          load_time [2][2];
  logic [23:0]      load_changed [2][2];
  logic [23:0]      copy_seen [2][2];
  named_t           named_at [2][2];        // at the last edge and at the one before
  named_t           named_now [2];
  realtime          edge_time;
  logic             select;
  logic [1:0][23:0] copies;
  logic [32:0]      torn;
  logic [48:0]      torn_id;
  int               torn_samples = 0;
  int               select_samples = 0;
  int               hazard_seed;

  // The hazards draw from a stream of their own, so that they leave the stimulus alone.
  initial hazard_seed = $urandom;

  // The ID snapshot starts from its reset value, 0.
  initial published_id[24'h0] = 1'b1;

  always @(posedge clk) begin
    published[dut.status] = 1'b1;
    published_id[dut.id_bytes] = 1'b1;
  end

  // Bridge 0 is u_status and bridge 1 is u_id_bytes, both with their copies widened to 24 bits.
  task automatic note_load(input int bridge, input int copy, input logic [23:0] value);
    load_changed[bridge][copy] = copy_seen[bridge][copy] ^ value;
    copy_seen[bridge][copy] = value;
    load_time[bridge][copy] = $realtime;
  endtask

  always @(posedge dut.u_status.held_select or negedge dut.u_status.held_select) flip_time[0] = $realtime;
  always @(posedge dut.u_id_bytes.held_select or negedge dut.u_id_bytes.held_select) flip_time[1] = $realtime;
  always @(dut.u_status.held0) note_load(0, 0, 24'(dut.u_status.held0));
  always @(dut.u_status.held1) note_load(0, 1, 24'(dut.u_status.held1));
  always @(dut.u_id_bytes.held0) note_load(1, 0, dut.u_id_bytes.held0);
  always @(dut.u_id_bytes.held1) note_load(1, 1, dut.u_id_bytes.held1);

  function automatic bit within_bound(input realtime event_time);
    return edge_time - event_time <= CROSSING_BOUND;
  endfunction

  function automatic named_t core_named(input int bridge, input logic core_select, input logic [1:0][23:0] core_copies);
    named_t named;
    named.valid = 1'b1;
    named.named = core_copies[core_select];
    named.flipped = within_bound(flip_time[bridge]);
    named.left = core_copies[!core_select];
    return named;
  endfunction

  task automatic tear(input int bridge);
    if (within_bound(flip_time[bridge])) begin
      select = 1'($random(hazard_seed));
      select_samples++;
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (within_bound(load_time[bridge][copy])) begin
        copies[copy] = copies[copy] ^ (load_changed[bridge][copy] & 24'($random(hazard_seed)));
        torn_samples++;
      end
    end
    copies[!select] = 24'($random(hazard_seed));
  endtask

  task automatic check_fresh(input string what, input named_t at, input logic [23:0] value);
    if (at.valid && value !== at.named && !(at.flipped && value === at.left)) begin
      fail($sformatf("%s %0h is not the state named at its sampling edge, %0h%s", what, value, at.named,
                     at.flipped ? $sformatf(" or %0h before the flip", at.left) : ""));
    end
  endtask

  always @(posedge host_sck) begin
    edge_time = $realtime;
    #0.05;
    if (rst_n) begin
      named_now[0] = core_named(0, dut.u_status.held_select, {24'(dut.u_status.held1), 24'(dut.u_status.held0)});
      named_now[1] = core_named(1, dut.u_id_bytes.held_select, {dut.u_id_bytes.held1, dut.u_id_bytes.held0});

      select = dut.u_status.u_sync.stage1[32];
      copies = {24'(dut.u_status.u_sync.stage1[31:16]), 24'(dut.u_status.u_sync.stage1[15:0])};
      tear(0);
      torn = {select, copies[1][15:0], copies[0][15:0]};
      select = dut.u_id_bytes.u_sync.stage1[48];
      copies = dut.u_id_bytes.u_sync.stage1[47:0];
      tear(1);
      torn_id = {select, copies};

      #0.05;
      force dut.u_status.u_sync.stage1 = torn;
      force dut.u_id_bytes.u_sync.stage1 = torn_id;
      #0.1;
      release dut.u_status.u_sync.stage1;
      release dut.u_id_bytes.u_sync.stage1;
      #0.1;
    end else begin
      named_now = '{default: '0};
      #0.25;
    end

    if (!published.exists(dut.snapshot)) begin
      fail($sformatf("snapshot %04h was never published", dut.snapshot));
    end
    if (!published_id.exists(dut.u_id_bytes.snapshot_next)) begin
      fail($sformatf("ID snapshot %06h was never published", dut.u_id_bytes.snapshot_next));
    end
    check_fresh("status snapshot_next", named_at[0][0], 24'(dut.u_status.snapshot_next));
    check_fresh("status snapshot", named_at[0][1], 24'(dut.snapshot));
    check_fresh("ID snapshot_next", named_at[1][0], dut.u_id_bytes.snapshot_next);
    for (int bridge = 0; bridge < 2; bridge++) begin
      named_at[bridge][1] = named_at[bridge][0];
      named_at[bridge][0] = named_now[bridge];
    end
  end

  // LATE CLEAR
  // At the slow corner the clear resets the per-command flops close to 7 ns after CS# rises, behind
  // the delay cells and its own buffer tree, so an edge 7 ns after the rise can still find them
  // holding the command's state. The edges of high_edges() force such state onto the flops which
  // feed the kept registers: the state after the last edge first, then random state.
  typedef struct packed {
    logic [2:0]  phase;
    logic [2:0]  bit_count;
    logic [6:0]  shift_in;
    logic [7:0]  opcode;
    logic [1:0]  address_left;
    logic [15:0] address;
    logic [3:0]  dummy_count;
    logic        is_read;
    logic        is_set_feature;
    logic        is_load;
    logic        is_load_random;
    logic        is_busy_making;
    logic        crnr_set;
    logic        switched;
    logic [2:0]  csb;
  } cleared_t;

  cleared_t last_state;
  cleared_t forced;

  function automatic cleared_t cleared_state();
    return {dut.u_decoder.phase, dut.u_decoder.bit_count, dut.u_decoder.shift_in, dut.u_decoder.opcode,
            dut.u_decoder.address_left, dut.u_decoder.address, dut.u_decoder.dummy_count, dut.u_decoder.is_read,
            dut.u_decoder.is_set_feature, dut.u_decoder.is_load, dut.u_decoder.is_load_random,
            dut.u_decoder.is_busy_making, dut.u_read_path.crnr_set, dut.u_read_path.switched, dut.u_read_path.csb};
  endfunction

  always @(posedge host_sck) begin
    if (!dut.cs_clear) begin
      #0.2;
      last_state = cleared_state();
    end
  end

  always @(negedge dut.cs_clear) begin
    last_state = cleared_state();
  end

  task automatic force_cleared(input cleared_t state);
    forced = state;
    force dut.u_decoder.phase = type(dut.u_decoder.phase)'(forced.phase);
    force dut.u_decoder.bit_count = forced.bit_count;
    force dut.u_decoder.shift_in = forced.shift_in;
    force dut.u_decoder.opcode = forced.opcode;
    force dut.u_decoder.address_left = forced.address_left;
    force dut.u_decoder.address = forced.address;
    force dut.u_decoder.dummy_count = forced.dummy_count;
    force dut.u_decoder.is_read = forced.is_read;
    force dut.u_decoder.is_set_feature = forced.is_set_feature;
    force dut.u_decoder.is_load = forced.is_load;
    force dut.u_decoder.is_load_random = forced.is_load_random;
    force dut.u_decoder.is_busy_making = forced.is_busy_making;
    force dut.u_read_path.crnr_set = forced.crnr_set;
    force dut.u_read_path.switched = forced.switched;
    force dut.u_read_path.csb = forced.csb;
  endtask

  // The flops keep the forced state until the next edge, which high_edges() leaves unforced.
  task automatic release_cleared();
    release dut.u_decoder.phase;
    release dut.u_decoder.bit_count;
    release dut.u_decoder.shift_in;
    release dut.u_decoder.opcode;
    release dut.u_decoder.address_left;
    release dut.u_decoder.address;
    release dut.u_decoder.dummy_count;
    release dut.u_decoder.is_read;
    release dut.u_decoder.is_set_feature;
    release dut.u_decoder.is_load;
    release dut.u_decoder.is_load_random;
    release dut.u_decoder.is_busy_making;
    release dut.u_read_path.crnr_set;
    release dut.u_read_path.switched;
    release dut.u_read_path.csb;
  endtask

  // Stimulus reached at the edges that find the last state, from the decode that the clear must mask
  int stale_edges = 0;
  int stale_count_edges = 0;
  int stale_mode_edges = 0;
  int stale_crnr_edges = 0;
  int stale_switch_edges = 0;
  int stale_read_edges = 0;

  task automatic count_stimulus();
    if (dut.u_decoder.last_address_edge && dut.u_decoder.is_busy_making) stale_count_edges++;
    if (dut.u_decoder.io_mode_write) stale_mode_edges++;
    if (dut.u_decoder.crnr_set || (dut.u_decoder.last_address_edge && dut.u_decoder.opcode == 8'h13)) stale_crnr_edges++;
    if (dut.u_read_path.switched) stale_switch_edges++;
    if (dut.u_read_path.csb != 3'b111) stale_read_edges++;
  endtask

  // KEPT REGISTERS WHILE THE CLEAR IS HIGH
  // No SCK flop that the clear leaves alone may change on an edge while cs_clear is high, and no
  // port-1 read may start. The free FIFO slot at the write pointer is left out, because it takes
  // data on every edge and is read only after a push has moved the pointer past it.
  typedef struct packed {
    logic [3:0] issued_count;
    logic [1:0] io_mode;
    logic       crnr;
    logic [2:0] cmd_wr_bin;
    logic [2:0] cmd_wr_gray;
    logic [4:0] load_wr_bin;
    logic [4:0] load_wr_gray;
    logic [1:0] page_bin;
    logic [1:0] page_gray;
  } kept_t;

  function automatic kept_t kept_state();
    return {dut.u_decoder.issued_count, dut.u_decoder.io_mode, dut.u_decoder.crnr, dut.u_cmd_fifo.wr_bin,
            dut.u_cmd_fifo.wr_gray, dut.u_load_fifo.wr_bin, dut.u_load_fifo.wr_gray, dut.u_page_done.src_bin,
            dut.u_page_done.src_gray};
  endfunction

  function automatic string kept_changes(input kept_t was, input kept_t now);
    string names;
    names = "";
    if (now.issued_count !== was.issued_count) names = {names, " issued_count"};
    if (now.io_mode !== was.io_mode) names = {names, " io_mode"};
    if (now.crnr !== was.crnr) names = {names, " crnr"};
    if ({now.cmd_wr_bin, now.cmd_wr_gray} !== {was.cmd_wr_bin, was.cmd_wr_gray}) names = {names, " cmd_fifo.wr"};
    if ({now.load_wr_bin, now.load_wr_gray} !== {was.load_wr_bin, was.load_wr_gray}) names = {names, " load_fifo.wr"};
    if ({now.page_bin, now.page_gray} !== {was.page_bin, was.page_gray}) names = {names, " page_done.src"};
    return names;
  endfunction

  kept_t       kept_before;
  logic [39:0] cmd_words_before [4];
  logic [14:0] load_words_before [16];
  bit          kept_sampled = 0;
  int          masked_edges = 0;

  always @(negedge host_sck) begin
    kept_before = kept_state();
    cmd_words_before = dut.u_cmd_fifo.mem;
    load_words_before = dut.u_load_fifo.mem;
    kept_sampled = 1;
  end

  always @(posedge host_sck) begin
    if (dut.cs_clear === 1'b1 && kept_sampled) begin
      masked_edges++;
      if (sram_csb !== 3'b111) begin
        fail($sformatf("port-1 read started (csb %03b) on an edge while the clear is high", sram_csb));
      end
      #0.1;
      if (kept_state() !== kept_before) begin
        fail($sformatf("kept registers changed on an edge while the clear is high:%s", kept_changes(kept_before, kept_state())));
      end
      for (int i = 0; i < 4; i++) begin
        if (i != int'(dut.u_cmd_fifo.wr_bin[1:0]) && dut.u_cmd_fifo.mem[i] !== cmd_words_before[i]) begin
          fail($sformatf("command FIFO word %0d changed on an edge while the clear is high", i));
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (i != int'(dut.u_load_fifo.wr_bin[3:0]) && dut.u_load_fifo.mem[i] !== load_words_before[i]) begin
          fail($sformatf("load FIFO word %0d changed on an edge while the clear is high", i));
        end
      end
    end
  end

  // SPI HOST
  int         edge_count;
  logic [7:0] sample_out [MAX_EDGES];
  logic [7:0] sample_oe [MAX_EDGES];
  logic [7:0] send [64];
  int         cmd_expected = 0;
  int         load_expected = 0;

  task automatic sck_cycle(input logic [7:0] dq);
    host_dq_in = dq;
    #(SCK_HALF);
    host_sck = 1'b1;
    edge_count++;
    #1;
    sample_out[edge_count] = host_dq_out;
    sample_oe[edge_count] = host_dq_oe;
    #(SCK_HALF - 1.0);
    host_sck = 1'b0;
  endtask

  task automatic send_byte(input int mode, input logic [7:0] value);
    case (mode)
      MODE_X1: begin
        for (int i = 7; i >= 0; i--) begin
          sck_cycle({7'b0, value[i]});
        end
      end
      MODE_X4: begin
        sck_cycle({4'h0, value[7:4]});
        sck_cycle({4'h0, value[3:0]});
      end
      default: sck_cycle(value);
    endcase
  endtask

  task automatic cs_low();
    edge_count = 0;
    for (int i = 0; i < MAX_EDGES; i++) begin
      sample_out[i] = 8'h00;
      sample_oe[i] = 8'h00;
    end
    host_cs_n = 1'b0;
    #(CS_SETUP);
  endtask

  task automatic cs_high_end();
    #(CS_HOLD);
    host_cs_n = 1'b1;
    host_dq_in = 8'h00;
    #(CS_HIGH);
  endtask

  // Sends send[0 .. count-1] with CS# rising 1 ns after the last rising edge, while SCK is still high.
  task automatic transfer_quick_end(input int mode, input int count);
    cs_low();
    for (int i = 0; i < count; i++) begin
      for (int e = 0; e < edges_per_byte(mode); e++) begin
        host_dq_in = (mode == MODE_X1) ? {7'b0, send[i][7 - e]} : (mode == MODE_X4) ? {4'h0, e == 0 ? send[i][7:4] : send[i][3:0]} : send[i];
        #(SCK_HALF);
        host_sck = 1'b1;
        edge_count++;
        if (i == count - 1 && e == edges_per_byte(mode) - 1) begin
          #1;
          host_cs_n = 1'b1;
          #(SCK_HALF - 1.0);
        end else begin
          #(SCK_HALF);
        end
        host_sck = 1'b0;
      end
    end
    host_dq_in = 8'h00;
    #(CS_HIGH);
  endtask

  // Raises CS# and clocks four edges while it is high, with dq on the inputs. The first three find the
  // clear late (the last state, then random state), and the fourth lets it reset the flops.
  task automatic high_edges(input logic [7:0] dq);
    cleared_t    state;
    logic [63:0] noise;
    #(CS_HOLD);
    host_cs_n = 1'b1;
    host_dq_in = dq;
    for (int e = 0; e < 4; e++) begin
      #(SCK_HALF - 1.0);
      if (e < 3) begin
        noise = {$urandom, $urandom};
        state = (e == 0) ? last_state : noise[$bits(cleared_t)-1:0];
        force_cleared(state);
        #0.5;
        if (e == 0) begin
          count_stimulus();
        end
        stale_edges++;
        #0.5;
      end else begin
        #1;
      end
      host_sck = 1'b1;
      #1;
      if (e < 3) begin
        release_cleared();
      end
      #(SCK_HALF - 1.0);
      host_sck = 1'b0;
    end
    host_dq_in = 8'h00;
    #(CS_HIGH);
  endtask

  // Sends send[0 .. count-1], clocks to the given edge with DQ input low, and ends with high_edges().
  task automatic transfer_cut(input int mode, input int count, input int edges, input logic [7:0] high_dq);
    cs_low();
    for (int i = 0; i < count; i++) begin
      send_byte(mode, send[i]);
    end
    while (edge_count < edges) begin
      sck_cycle(8'h00);
    end
    high_edges(high_dq);
  endtask

  // Sends send[0 .. count-1], then clocks extra edges with DQ input low.
  task automatic transfer(input int mode, input int count, input int extra_edges);
    cs_low();
    for (int i = 0; i < count; i++) begin
      send_byte(mode, send[i]);
    end
    repeat (extra_edges) sck_cycle(8'h00);
    cs_high_end();
  endtask

  function automatic int edges_per_byte(input int mode);
    return (mode == MODE_X1) ? 8 : (mode == MODE_X4) ? 2 : 1;
  endfunction

  function automatic int first_launch();
    for (int i = 1; i < MAX_EDGES; i++) begin
      if (sample_oe[i] != 8'h00) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Byte k as the host samples it, counted from the launch edge.
  function automatic logic [7:0] out_byte(input int mode, input int launch, input int k);
    logic [7:0] value;
    value = '0;
    case (mode)
      MODE_X1: begin
        for (int i = 0; i < 8; i++) begin
          value[7 - i] = sample_out[launch + 8 * k + i][1];
        end
      end
      MODE_X4: value = {sample_out[launch + 2 * k][3:0], sample_out[launch + 2 * k + 1][3:0]};
      default: value = sample_out[launch + k];
    endcase
    return value;
  endfunction

  function automatic logic [7:0] enable_pattern(input int mode);
    return (mode == MODE_X1) ? 8'h02 : (mode == MODE_X4) ? 8'h0F : 8'hFF;
  endfunction

  bit dummy_reported [string];

  // Checks the launch edge against the dummy rule and the enable pattern over count bytes.
  task automatic check_launch(input string what, input int mode, input int address_bytes, input int dummy, input int count);
    int address_edge;
    int launch;
    address_edge = (1 + address_bytes) * edges_per_byte(mode);
    launch = first_launch();
    if (launch - address_edge != dummy) begin
      fail($sformatf("%s: launch edge %0d minus address edge %0d is %0d, expected %0d", what, launch, address_edge, launch - address_edge, dummy));
    end else if (!dummy_reported.exists($sformatf("%s x%0d", what, edges_per_byte(mode)))) begin
      dummy_reported[$sformatf("%s x%0d", what, edges_per_byte(mode))] = 1'b1;
      $display("dummy rule %s, mode x%0d: launch edge %0d - A %0d = %0d", what, 8 / edges_per_byte(mode), launch, address_edge, dummy);
    end
    for (int e = launch; e < launch + count * edges_per_byte(mode); e++) begin
      if (sample_oe[e] !== enable_pattern(mode)) begin
        fail($sformatf("%s: enable %02h at edge %0d", what, sample_oe[e], e));
      end
    end
  endtask

  function automatic int wait_edges(input int mode, input int dummy, input int count);
    return dummy + count * edges_per_byte(mode);
  endfunction

  // COMMANDS
  task automatic get_feature(input int mode, input logic [7:0] feature, input int count, output logic [7:0] value);
    int dummy;
    dummy = (mode == MODE_X8) ? 2 : 1;
    send[0] = 8'h0F;
    send[1] = feature;
    transfer(mode, 2, wait_edges(mode, dummy, count));
    check_launch("get feature", mode, 1, dummy, count);
    value = out_byte(mode, first_launch(), 0);
    for (int k = 1; k < count; k++) begin
      check_byte("get feature repeat", out_byte(mode, first_launch(), k), value);
    end
  endtask

  task automatic set_feature(input int mode, input logic [7:0] feature, input logic [7:0] value);
    send[0] = 8'h1F;
    send[1] = feature;
    send[2] = value;
    transfer(mode, 3, 0);
    expect_cmd(8'h1F, {16'h0000, feature}, value);
  endtask

  task automatic simple_silent(input int mode, input logic [7:0] opcode, input string what);
    int count_before;
    count_before = cmd_count;
    send[0] = opcode;
    transfer(mode, 1, 0);
    #200;
    if (cmd_count != count_before) begin
      fail($sformatf("%s: command reached the core", what));
    end
  endtask

  task automatic simple(input int mode, input logic [7:0] opcode);
    send[0] = opcode;
    transfer(mode, 1, 0);
    expect_cmd(opcode, 24'h0, 8'h00);
  endtask

  task automatic row_command_unchecked(input int mode, input logic [7:0] opcode, input logic [23:0] row);
    send[0] = opcode;
    send[1] = row[23:16];
    send[2] = row[15:8];
    send[3] = row[7:0];
    transfer(mode, 4, 0);
  endtask

  task automatic row_command(input int mode, input logic [7:0] opcode, input logic [23:0] row);
    send[0] = opcode;
    send[1] = row[23:16];
    send[2] = row[15:8];
    send[3] = row[7:0];
    transfer(mode, 4, 0);
    expect_cmd(opcode, row, 8'h00);
  endtask

  task automatic expect_status(input int mode, input logic [7:0] mask, input logic [7:0] want, input string what);
    logic [7:0] value;
    get_feature(mode, 8'hC0, 1, value);
    if ((value & mask) !== want) begin
      fail($sformatf("%s: status %02h, expected %02h under mask %02h", what, value, want, mask));
    end
  endtask

  task automatic wait_ready(input int mode);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < 400 && value[0]; i++) begin
      get_feature(mode, 8'hC0, 1, value);
    end
    if (value[0]) begin
      fail("OIP never cleared");
    end
  endtask

  task automatic expect_cmd(input logic [7:0] opcode, input logic [23:0] addr, input logic [7:0] data);
    for (int i = 0; i < 200 && cmd_count <= cmd_expected; i++) begin
      #10;
    end
    if (cmd_count <= cmd_expected) begin
      fail($sformatf("command %02h never reached the core", opcode));
    end else begin
      if (cmd_log_opcode[cmd_expected] !== opcode || cmd_log_addr[cmd_expected] !== addr || cmd_log_data[cmd_expected] !== data) begin
        fail($sformatf("command %0d: got %02h %06h %02h, expected %02h %06h %02h", cmd_expected,
                       cmd_log_opcode[cmd_expected], cmd_log_addr[cmd_expected], cmd_log_data[cmd_expected], opcode, addr, data));
      end
      cmd_expected++;
    end
  endtask

  task automatic expect_no_cmd(input string what);
    #200;
    if (cmd_count != cmd_expected) begin
      fail($sformatf("%s: unexpected command %02h at the core", what, cmd_log_opcode[cmd_expected]));
      cmd_expected = cmd_count;
    end
  endtask

  task automatic expect_load(input logic [1:0] kind, input logic [12:0] value);
    for (int i = 0; i < 200 && load_count <= load_expected; i++) begin
      #10;
    end
    if (load_count <= load_expected) begin
      fail("load entry never reached the core");
    end else begin
      if (load_log_kind[load_expected] !== kind || load_log_value[load_expected] !== value) begin
        fail($sformatf("load %0d: got %0d %04h, expected %0d %04h", load_expected,
                       load_log_kind[load_expected], load_log_value[load_expected], kind, value));
      end
      load_expected++;
    end
  endtask

  // Reads count bytes from the cache and checks them against the page content, following wraps in one buffer.
  task automatic read_cache(input int mode, input logic [7:0] opcode, input int column, input int count, input int buffer,
                            input bit fill_after_wrap);
    int c;
    int b;
    bit filled;
    logic [7:0] want;
    send[0] = opcode;
    send[1] = 8'(column >> 8);
    send[2] = 8'(column);
    transfer(mode, 3, wait_edges(mode, 8, count));
    expect_cmd(opcode, 24'(column), 8'h00);
    check_launch("read cache", mode, 2, 8, count);
    c = column & 16'h1FFF;
    b = buffer;
    filled = 1'b0;
    for (int k = 0; k < count; k++) begin
      want = filled ? 8'hFF : page_byte(b, c);
      check_byte($sformatf("read buffer %0d column %0d", b, c), out_byte(mode, first_launch(), k), want);
      if (c == 4351 || c == 4359 || c == 8191) begin
        c = 0;
        filled = fill_after_wrap;
      end else begin
        c++;
      end
    end
  endtask

  // SEQUENCE
  logic [7:0] value;
  int         mode;
  int         expected_buffer;
  int         pages_before;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("core clock offset %0.1f ns", clk_offset);
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1;
    end
    host_sck = 1'b0;
    host_cs_n = 1'b1;
    host_dq_in = 8'h00;
    test_mode = 1'b0;
    rst_n = 1'b0;
    published[40'h1] = 1'b1;
    #100;

    // Busy while rst_n is low
    if ($isunknown({cmd_valid, load_valid, page_done, cs_high, host_dq_oe, sram_csb})) begin
      fail("unknown control output in reset");
    end
    if (cs_high !== 1'b1) begin
      fail("cs_high not set in reset");
    end
    mode = MODE_X1;
    send[0] = 8'h0F;
    send[1] = 8'hC0;
    transfer(mode, 2, wait_edges(mode, 1, 1));
    if (first_launch() != -1) begin
      fail("get feature answered while rst_n is low");
    end
    simple_silent(MODE_X8, 8'h06, "write enable while rst_n is low");
    expect_no_cmd("command in reset");
    rst_n = 1'b1;
    #50;
    if ($isunknown({cmd_valid, load_valid, page_done, cs_high, host_dq_oe, host_dq_out, sram_csb, sram_addr_512, sram_addr_256})) begin
      fail("unknown control output after reset");
    end
    wait_ready(mode);

    // x1: Read ID, features, write enable
    send[0] = 8'h9F;
    send[1] = 8'h00;
    transfer(mode, 2, wait_edges(mode, 1, 4));
    check_launch("read id", mode, 1, 1, 4);
    check_byte("id manufacturer", out_byte(mode, first_launch(), 0), wrong_expectation ? ~ID_BYTES[7:0] : ID_BYTES[7:0]);
    check_byte("id device", out_byte(mode, first_launch(), 1), ID_BYTES[15:8]);
    check_byte("id device2", out_byte(mode, first_launch(), 2), ID_BYTES[23:16]);
    check_byte("id repeat", out_byte(mode, first_launch(), 3), ID_BYTES[7:0]);

    set_feature(mode, 8'hA0, 8'h55);
    get_feature(mode, 8'hA0, 1, value);
    check_byte("feature A0", value, 8'h00);
    get_feature(mode, 8'h42, 1, value);
    check_byte("unknown feature", value, 8'h00);
    simple(mode, 8'h06);
    expect_status(mode, 8'hFF, 8'h02, "WEL after x1 06h");
    simple(mode, 8'h04);
    expect_status(mode, 8'hFF, 8'h00, "WEL after x1 04h");

    // x1: page read, Get Feature right after it, cache read
    next_eccs = 2'b01;
    row_command(mode, 8'h13, 24'h01_2345);
    expect_status(mode, 8'h01, 8'h01, "OIP right after x1 13h");
    wait_ready(mode);
    expect_status(mode, 8'hFF, 8'h10, "ECCS after x1 13h");
    expected_buffer = host_buffer;
    read_cache(mode, 8'h0B, 100, 6, expected_buffer, 1'b0);

    // x1 to x4
    set_feature(mode, 8'hD0, 8'h01);
    mode = MODE_X4;
    get_feature(mode, 8'hD0, 2, value);
    check_byte("I/O mode x4", value, 8'h01);
    set_feature(mode, 8'hD0, 8'h03);
    get_feature(mode, 8'hD0, 1, value);
    check_byte("I/O mode write of 11 ignored", value, 8'h01);

    // x4: page read, cache reads over the column wraps
    next_eccs = 2'b11;
    row_command(mode, 8'h13, 24'h00_0040);
    expect_status(mode, 8'h01, 8'h01, "OIP right after x4 13h");
    wait_ready(mode);
    expect_status(mode, 8'hFF, 8'h30, "ECCS after x4 13h");
    expected_buffer = host_buffer;
    read_cache(mode, 8'h0B, 2046, 6, expected_buffer, 1'b0);
    read_cache(mode, 8'h03, 4350, 4, expected_buffer, 1'b0);
    read_cache(mode, 8'h0B, 4094, 4, expected_buffer, 1'b0);
    read_cache(mode, 8'h0B, 4356, 6, expected_buffer, 1'b0);
    read_cache(mode, 8'h0B, 8190, 4, expected_buffer, 1'b0);
    read_cache(mode, 8'h0B, 16'hE000 | 4351, 2, expected_buffer, 1'b0);

    // x4: program loads
    send[0] = 8'h02;
    send[1] = 8'h00;
    send[2] = 8'h0A;
    send[3] = 8'h11;
    send[4] = 8'h22;
    send[5] = 8'h33;
    transfer(mode, 6, 0);
    expect_cmd(8'h02, 24'h00000A, 8'h00);
    expect_load(2'b01, 13'h000A);
    expect_load(2'b11, 13'h0011);
    expect_load(2'b11, 13'h0022);
    expect_load(2'b11, 13'h0033);
    send[0] = 8'h84;
    send[1] = 8'hFA;
    send[2] = 8'hBC;
    send[3] = 8'hC4;
    transfer(mode, 4, 0);
    expect_cmd(8'h84, 24'h00FABC, 8'h00);
    expect_load(2'b10, 13'h1ABC);
    expect_load(2'b11, 13'h00C4);

    // x4: FIFOs full while the core stalls; extra commands and bytes are dropped, the rest arrive intact
    core_stalled = 1;
    for (int i = 0; i < 6; i++) begin
      send[0] = 8'h1F;
      send[1] = 8'hA0;
      send[2] = 8'(8'h60 + i);
      transfer(mode, 3, 0);
    end
    row_command_unchecked(mode, 8'h13, 24'h00_0099);
    send[0] = 8'h02;
    send[1] = 8'h01;
    send[2] = 8'h00;
    for (int i = 0; i < 20; i++) begin
      send[3 + i] = 8'(8'h80 + i);
    end
    transfer(mode, 23, 0);
    #300;
    core_stalled = 0;
    for (int i = 0; i < 4; i++) begin
      expect_cmd(8'h1F, 24'h0000A0, 8'(8'h60 + i));
    end
    expect_no_cmd("command pushed into a full FIFO");
    expect_status(mode, 8'h01, 8'h00, "OIP after a 13h that found the FIFO full");
    expect_load(2'b01, 13'h0100);
    for (int i = 0; i < 15; i++) begin
      expect_load(2'b11, 13'(8'h80 + i));
    end
    #200;
    if (load_count != load_expected) begin
      fail($sformatf("%0d load entries past a full FIFO", load_count - load_expected));
      load_expected = load_count;
    end

    // x4 to x8
    set_feature(mode, 8'hD0, 8'h02);
    mode = MODE_X8;
    get_feature(mode, 8'hD0, 3, value);
    check_byte("I/O mode x8", value, 8'h02);
    send[0] = 8'h9F;
    send[1] = 8'h00;
    transfer(mode, 2, wait_edges(mode, 1, 4));
    check_launch("read id", mode, 1, 1, 4);
    check_byte("x8 id device2", out_byte(mode, first_launch(), 2), ID_BYTES[23:16]);

    // x8: 13h, Get Feature at once, then SCK stopped past the core's completion, then a one-edge 06h
    next_eccs = 2'b00;
    row_command(mode, 8'h13, 24'h00_0041);
    expect_status(mode, 8'h01, 8'h01, "OIP right after x8 13h");
    #(READ_CYCLES * 10 + 500);
    simple(mode, 8'h06);
    #300;
    expect_status(mode, 8'hFF, 8'h02, "WEL after x8 06h with SCK stopped");
    expected_buffer = host_buffer;

    // x8: CS# rising 1 ns after the last edge, one-edge commands back to back
    send[0] = 8'h04;
    transfer_quick_end(mode, 1);
    expect_cmd(8'h04, 24'h0, 8'h00);
    for (int i = 0; i < 8; i++) begin
      send[0] = (i % 2 == 0) ? 8'h06 : 8'h04;
      transfer(mode, 1, 0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_cmd((i % 2 == 0) ? 8'h06 : 8'h04, 24'h0, 8'h00);
    end
    send[0] = 8'h06;
    transfer_quick_end(mode, 1);
    expect_cmd(8'h06, 24'h0, 8'h00);
    #300;
    expect_status(mode, 8'h02, 8'h02, "WEL after 06h with CS# right after its edge");
    send[0] = 8'h13;
    send[1] = 8'h00;
    send[2] = 8'h00;
    send[3] = 8'h43;
    transfer_quick_end(mode, 4);
    expect_cmd(8'h13, 24'h000043, 8'h00);
    expect_status(mode, 8'h01, 8'h01, "OIP after 13h with CS# right after its edge");
    wait_ready(mode);
    expected_buffer = host_buffer;

    // x8: cache read while busy stays high-impedance and sends no stream notice
    row_command(mode, 8'h13, 24'h00_0042);
    send[0] = 8'h0B;
    send[1] = 8'h00;
    send[2] = 8'h00;
    transfer(mode, 3, wait_edges(mode, 8, 8));
    if (first_launch() != -1) begin
      fail($sformatf("read while busy drove DQ from edge %0d", first_launch()));
    end
    expect_no_cmd("read while busy");
    wait_ready(mode);
    expected_buffer = host_buffer;

    // CS# aborts
    send[0] = 8'h10;
    send[1] = 8'h00;
    send[2] = 8'h00;
    transfer(mode, 3, 0);
    expect_no_cmd("10h cut after two address bytes");
    expect_status(mode, 8'h01, 8'h00, "OIP after aborted 10h");
    send[0] = 8'h1F;
    send[1] = 8'hD0;
    transfer(mode, 2, 0);
    expect_no_cmd("1Fh cut before its data");
    get_feature(mode, 8'hD0, 1, value);
    check_byte("I/O mode after aborted Set Feature", value, 8'h02);
    cs_low();
    cs_high_end();
    expect_no_cmd("CS# pulse without SCK");
    send[0] = 8'h0B;
    send[1] = 8'h00;
    transfer(mode, 2, 0);
    expect_no_cmd("0Bh cut in its address");
    read_cache(mode, 8'h0B, 0, 4, expected_buffer, 1'b0);

    // x8: program execute and erase, both failing
    fail_next = 1;
    simple(mode, 8'h06);
    row_command(mode, 8'h10, 24'h00_0080);
    expect_status(mode, 8'h01, 8'h01, "OIP right after 10h");
    wait_ready(mode);
    expect_status(mode, 8'h0E, 8'h08, "P_FAIL after 10h");
    simple(mode, 8'h06);
    row_command(mode, 8'hD8, 24'h01_0000);
    wait_ready(mode);
    expect_status(mode, 8'h0E, 8'h04, "E_FAIL after D8h");
    fail_next = 0;

    // x8: continuous read with the next page ready at the wrap
    set_feature(mode, 8'hB0, 8'h01);
    #200;
    get_feature(mode, 8'hB0, 1, value);
    check_byte("CONT", value, 8'h01);
    row_command(mode, 8'h13, 24'h00_0100);
    wait_ready(mode);
    expected_buffer = host_buffer;
    pages_before = page_done_count;
    send[0] = 8'h0B;
    send[1] = 8'h10;
    send[2] = 8'hF4;
    cs_low();
    for (int i = 0; i < 3; i++) begin
      send_byte(mode, send[i]);
    end
    repeat (8 + 4) sck_cycle(8'h00);
    #(PREFETCH_CYCLES * 10 + 300);
    if (cs_high !== 1'b0) begin
      fail("cs_high set while CS# is low");
    end
    repeat (40) sck_cycle(8'h00);
    cs_high_end();
    expect_cmd(8'h0B, 24'h0010F4, 8'h00);
    #40;
    if (cs_high !== 1'b1) begin
      fail("cs_high not set after CS# rose");
    end
    check_launch("continuous read", mode, 2, 8, 45);
    for (int k = 0; k < 45; k++) begin
      int c;
      int b;
      c = (k < 12) ? 4340 + k : k - 12;
      b = (k < 12) ? expected_buffer : (expected_buffer + 1) % 3;
      check_byte($sformatf("continuous read byte %0d", k), out_byte(mode, first_launch(), k), page_byte(b, c));
    end
    #100;
    if (page_done_count != pages_before + 1) begin
      fail($sformatf("page done pulses %0d, expected 1", page_done_count - pages_before));
    end
    expect_status(mode, 8'h40, 8'h00, "CRNR after a ready wrap");

    // x8: continuous read with the next page late, then 13h clears CRNR
    slow_array = 1;
    row_command(mode, 8'h13, 24'h00_0200);
    wait_ready(mode);
    expected_buffer = host_buffer;
    pages_before = page_done_count;
    read_cache(mode, 8'h0B, 4348, 10, expected_buffer, 1'b1);
    #100;
    if (page_done_count != pages_before) begin
      fail("page done sent at a wrap that missed the next page");
    end
    expect_status(mode, 8'h40, 8'h40, "CRNR after a missed wrap");
    expect_status(mode, 8'h40, 8'h40, "CRNR stays set");
    slow_array = 0;
    row_command(mode, 8'h13, 24'h00_0201);
    expect_status(mode, 8'h41, 8'h01, "CRNR cleared by 13h");
    wait_ready(mode);
    set_feature(mode, 8'hB0, 8'h00);

    // x8: Reset while busy passes to the core
    row_command(mode, 8'h13, 24'h00_0300);
    simple(mode, 8'hFF);
    wait_ready(mode);

    // x8: SCK edges while CS# is high, after commands cut in every phase
    send[0] = 8'h06;
    transfer_cut(mode, 1, 1, 8'h13);
    expect_cmd(8'h06, 24'h0, 8'h00);
    transfer_cut(mode, 0, 0, 8'h06);
    expect_no_cmd("CS# pulse with edges while high");
    send[0] = 8'h13;
    send[1] = 8'h00;
    send[2] = 8'h00;
    transfer_cut(mode, 3, 3, 8'h44);
    expect_no_cmd("13h cut before its last address byte");
    expect_status(mode, 8'h01, 8'h00, "OIP after 13h cut before its last address byte");
    send[0] = 8'h13;
    send[1] = 8'h00;
    send[2] = 8'h00;
    send[3] = 8'h45;
    transfer_cut(mode, 4, 4, 8'h46);
    expect_cmd(8'h13, 24'h000045, 8'h00);
    wait_ready(mode);
    send[0] = 8'h1F;
    send[1] = 8'hD0;
    transfer_cut(mode, 2, 2, 8'h01);
    expect_no_cmd("1Fh D0h cut before its data");
    get_feature(mode, 8'hD0, 1, value);
    check_byte("I/O mode after 1Fh D0h cut before its data", value, 8'h02);
    send[0] = 8'h1F;
    send[1] = 8'hD0;
    send[2] = 8'h02;
    transfer_cut(mode, 3, 3, 8'h00);
    expect_cmd(8'h1F, 24'h0000D0, 8'h02);
    send[0] = 8'h02;
    send[1] = 8'h00;
    send[2] = 8'h0A;
    send[3] = 8'h11;
    send[4] = 8'h22;
    transfer_cut(mode, 5, 5, 8'h5A);
    expect_cmd(8'h02, 24'h00000A, 8'h00);
    expect_load(2'b01, 13'h000A);
    expect_load(2'b11, 13'h0011);
    expect_load(2'b11, 13'h0022);
    #200;
    if (load_count != load_expected) begin
      fail($sformatf("%0d load entries from edges while CS# is high", load_count - load_expected));
      load_expected = load_count;
    end
    send[0] = 8'h0B;
    send[1] = 8'h00;
    send[2] = 8'h00;
    transfer_cut(mode, 3, 3, 8'h00);
    expect_no_cmd("0Bh cut before its busy test edge");
    send[0] = 8'h0B;
    send[1] = 8'h00;
    send[2] = 8'h10;
    transfer_cut(mode, 3, 14, 8'hA5);
    expect_cmd(8'h0B, 24'h000010, 8'h00);
    send[0] = 8'h0F;
    send[1] = 8'hC0;
    transfer_cut(mode, 2, 6, 8'h9F);
    expect_no_cmd("0Fh cut in its output");

    // x8: continuous reads cut around the wrap, and 13h cut with CRNR set
    set_feature(mode, 8'hB0, 8'h01);
    #200;
    slow_array = 1;
    row_command(mode, 8'h13, 24'h00_0202);
    wait_ready(mode);
    expected_buffer = host_buffer;
    send[0] = 8'h0B;
    send[1] = 8'h10;
    send[2] = 8'hFE;
    transfer_cut(mode, 3, 12, 8'h00);
    expect_cmd(8'h0B, 24'h0010FE, 8'h00);
    expect_status(mode, 8'h40, 8'h00, "CRNR after a read cut before its missed wrap edge");
    read_cache(mode, 8'h0B, 4350, 4, expected_buffer, 1'b1);
    expect_status(mode, 8'h40, 8'h40, "CRNR after a missed wrap");
    send[0] = 8'h13;
    send[1] = 8'h00;
    send[2] = 8'h02;
    transfer_cut(mode, 3, 3, 8'h03);
    expect_no_cmd("13h cut with CRNR set");
    expect_status(mode, 8'h41, 8'h40, "CRNR and OIP after 13h cut before its last address byte");
    slow_array = 0;
    row_command(mode, 8'h13, 24'h00_0203);
    expect_status(mode, 8'h41, 8'h01, "CRNR cleared by 13h");
    wait_ready(mode);
    expected_buffer = host_buffer;
    pages_before = page_done_count;
    send[0] = 8'h0B;
    send[1] = 8'h10;
    send[2] = 8'hF4;
    cs_low();
    for (int i = 0; i < 3; i++) begin
      send_byte(mode, send[i]);
    end
    repeat (12) sck_cycle(8'h00);
    #(PREFETCH_CYCLES * 10 + 300);
    repeat (6) sck_cycle(8'h00);
    high_edges(8'h00);
    expect_cmd(8'h0B, 24'h0010F4, 8'h00);
    #200;
    if (page_done_count != pages_before) begin
      fail("page done sent for a read cut between its switching fetch and the wrap edge");
    end
    set_feature(mode, 8'hB0, 8'h00);
    if (stale_count_edges == 0 || stale_mode_edges == 0 || stale_crnr_edges == 0 || stale_switch_edges == 0 || stale_read_edges == 0) begin
      fail($sformatf("late-clear stimulus missed a kept register: busy count %0d, I/O mode %0d, CRNR %0d, page switch %0d, read %0d",
                     stale_count_edges, stale_mode_edges, stale_crnr_edges, stale_switch_edges, stale_read_edges));
    end

    // x8 back to x1 in one edge-pair
    set_feature(mode, 8'hD0, 8'h00);
    mode = MODE_X1;
    get_feature(mode, 8'hD0, 1, value);
    check_byte("I/O mode back to x1", value, 8'h00);

    // Test mode holds the CS# clear off, so a command goes on across a CS# pulse
    for (int test = 0; test < 2; test++) begin
      test_mode = 1'(test);
      cs_low();
      send_byte(mode, 8'h9F);
      send_byte(mode, 8'h00);
      host_cs_n = 1'b1;
      #(CS_HIGH);
      host_cs_n = 1'b0;
      #(CS_SETUP);
      repeat (wait_edges(mode, 1, 1)) sck_cycle(8'h00);
      cs_high_end();
      if (test == 1 && (first_launch() != 17 || out_byte(mode, 17, 0) !== ID_BYTES[7:0])) begin
        fail("Read ID did not go on across a CS# pulse in test mode");
      end
      if (test == 0 && first_launch() != -1) begin
        fail("Read ID went on across a CS# pulse");
      end
    end
    test_mode = 1'b0;

    #500;
    if (torn_samples == 0 || select_samples == 0) begin
      fail($sformatf("status bridges: %0d copies caught in motion and %0d select bits in flight, expected some of each",
                     torn_samples, select_samples));
    end
    if (errors == 0) begin
      $display("late clear: %0d forced edges (busy count %0d, I/O mode %0d, CRNR %0d, page switch %0d, read %0d), %0d edges checked with the clear high",
               stale_edges, stale_count_edges, stale_mode_edges, stale_crnr_edges, stale_switch_edges, stale_read_edges, masked_edges);
      $display("PASS host_if_tb: %0d commands and %0d load entries checked at the core, %0d torn status samples, %0d select bits in flight",
               cmd_expected, load_expected, torn_samples, select_samples);
    end else begin
      $fatal(1, "FAIL host_if_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL host_if_tb: time-out");
  end

endmodule
