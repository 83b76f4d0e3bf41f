`timescale 1ns/1ps

module sambre_snc_tb;

  // PAGE AND VECTOR SIZES
  localparam int BEATS = 2176;
  localparam int PAGE_BYTES = 4352;
  localparam int PAGE_WORDS = 1088;
  localparam int HOST_WORDS = 1090;               // page words and the two record words
  localparam int RECORD_COLUMN = 4352;
  localparam int LAST_COLUMN = 8191;

  localparam int SLOT_PAGE_CLEAN = 0;
  localparam int SLOT_PAGE_ERR16 = 1;
  localparam int SLOT_PAGE_ERR17 = 2;
  localparam int SLOT_PAGE_SPARE = 3;
  localparam int SLOT_PAGE_EDGES = 4;
  localparam int SLOT_ERASED_CLEAN = 5;
  localparam int SLOT_ERASED_FLIP16 = 6;
  localparam int SLOT_ERASED_FLIP17 = 7;
  localparam int SLOT_STREAM = 8;                 // stream_0 .. stream_7
  localparam int SLOT_ECCS_13 = 16;
  localparam int SLOT_ECCS_14 = 17;
  localparam int SLOT_ECCS_15 = 18;
  localparam int FILE_SLOTS = 19;
  localparam int SLOT_CAPTURED = 19;              // last program stream, read back
  localparam int SLOT_CLEARED = 20;               // buffer after a clear, record included
  localparam int SLOT_LANE_EVEN = 21;             // page_clean with flips built by the bench
  localparam int SLOT_LANE_ODD = 22;
  localparam int SLOT_LANE_BOTH = 23;
  localparam int SLOT_LANE_LATE = 24;
  localparam int SLOT_LANE_ALL = 25;
  localparam int SLOTS = 26;

  localparam int PROGRAM_RANDOM = 0;
  localparam int PROGRAM_ZEROS = 1;
  localparam int PROGRAM_ONES = 2;
  localparam int PROGRAM_PARTIAL = 3;
  localparam int PROGRAM_CASES = 4;

  // HOST COMMANDS AND FEATURES
  localparam logic [7:0] OP_RESET = 8'hFF;
  localparam logic [7:0] OP_READ_ID = 8'h9F;
  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] OP_GET_FEATURE = 8'h0F;
  localparam logic [7:0] OP_SET_FEATURE = 8'h1F;
  localparam logic [7:0] OP_PAGE_READ = 8'h13;
  localparam logic [7:0] OP_READ_CACHE = 8'h0B;
  localparam logic [7:0] OP_READ_CACHE_SLOW = 8'h03;
  localparam logic [7:0] OP_PROGRAM_LOAD = 8'h02;
  localparam logic [7:0] OP_RANDOM_LOAD = 8'h84;
  localparam logic [7:0] OP_PROGRAM_EXECUTE = 8'h10;
  localparam logic [7:0] OP_BLOCK_ERASE = 8'hD8;

  localparam logic [7:0] FEATURE_PROTECTION = 8'hA0;
  localparam logic [7:0] FEATURE_CONFIG = 8'hB0;
  localparam logic [7:0] FEATURE_STATUS = 8'hC0;
  localparam logic [7:0] FEATURE_IO_MODE = 8'hD0;

  localparam int MODE_X1 = 0;
  localparam int MODE_X4 = 1;
  localparam int MODE_X8 = 2;

  localparam int READ_CACHE_DUMMY = 8;

  // REVISION
  // The metal-only respin is selected by the REVISION_B define of its bench configuration.
`ifdef REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif
  localparam int READ_CACHE_DUMMY_X8_B = 10;
  localparam int REFRESH_COUNT = 14;              // sector count that sets REFRESH in revision B

  // AHB REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ECC_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_ECC_SECTORS = 12'h010;
  localparam logic [11:0] REG_LANE_CYCLES = 12'h014;
  localparam logic [11:0] REG_TRIM_ID = 12'h020;
  localparam logic [11:0] REG_TRIM_CONFIG = 12'h024;
  localparam logic [11:0] REG_BBT = 12'h100;

  localparam logic [31:0] BLOCK_ID = 32'h5343_0100;
  localparam logic [31:0] ENTRY_FIELDS = 32'h87FF_07FF;   // valid, bad block, spare block
  localparam logic [23:0] DEFAULT_TRIM_ID = 24'h7A_51_2C;

  // TIMING OF THE SPECIFICATION (ns)
  localparam realtime T_SCK_HALF = 10.0;
  localparam realtime T_CS_HIGH_MIN = 30.0;
  localparam realtime T_STATUS = 200.0;
  localparam realtime T_DISABLE = 15.0;
  localparam realtime T_RESET_QUIET = 30.0;        // CS# high and SCK still around a rst_n release
  localparam int RST_MIN_CYCLES = 2;
  localparam int HRST_MIN_CYCLES = 4;
  localparam int CLEAR_MAX_CYCLES = 600;
  localparam int BUFFER_CLEAR_CYCLES = 520;
  localparam int LANE_CYCLE_LIMIT = 1150;
  localparam int READY_AFTER_LAST_BEAT = 1250;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hrst_n;
  logic        host_sck = 1'b0;
  logic        host_cs_n;
  logic [7:0]  host_dq_in = 8'h00;
  wire  [7:0]  host_dq_out;
  wire  [7:0]  host_dq_oe;
  logic [15:0] arr_rd_data = 16'h0000;
  logic        arr_rd_valid = 1'b0;
  wire         arr_rd_ready;
  wire  [15:0] arr_wr_data;
  wire         arr_wr_valid;
  logic        arr_wr_ready = 1'b0;
  wire  [1:0]  arr_cmd_op;
  wire  [16:0] arr_cmd_row;
  wire         arr_cmd_valid;
  logic        arr_cmd_ready = 1'b0;
  logic        arr_rsp_valid = 1'b0;
  logic        arr_rsp_fail = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
  logic [11:0] ahb_haddr = 12'h000;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire  [15:0] scan_out;

  // The only slave on this bus, so its own HREADYOUT closes the loop.
  assign ahb_hready = ahb_hreadyout;

  sambre_snc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .host_sck      (host_sck),
    .host_cs_n     (host_cs_n),
    .host_dq_in    (host_dq_in),
    .host_dq_out   (host_dq_out),
    .host_dq_oe    (host_dq_oe),
    .arr_rd_data   (arr_rd_data),
    .arr_rd_valid  (arr_rd_valid),
    .arr_rd_ready  (arr_rd_ready),
    .arr_wr_data   (arr_wr_data),
    .arr_wr_valid  (arr_wr_valid),
    .arr_wr_ready  (arr_wr_ready),
    .arr_cmd_op    (arr_cmd_op),
    .arr_cmd_row   (arr_cmd_row),
    .arr_cmd_valid (arr_cmd_valid),
    .arr_cmd_ready (arr_cmd_ready),
    .arr_rsp_valid (arr_rsp_valid),
    .arr_rsp_fail  (arr_rsp_fail),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string       test_name = "";
  int          seed = 1;
  realtime     clk_period = 10.0;
  logic [31:0] random_state = 32'h2545_F491;
  bit          bench_failed = 1'b0;
  bit          outputs_defined = 1'b0;      // reset has acted, outputs must be known

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  task automatic fail(input string message);
    bench_failed = 1'b1;
    $display("%t  FAIL  %s", $realtime, message);
    $error("%s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  // CLOCKS
  // Both clocks change in one process, so an hclk edge never trails its clk edge by a delta.
  event    clk_sample;                      // 1 ps before a rising clk edge
  event    hclk_sample;                     // 1 ps before a rising hclk edge

  initial begin : clock_generator
    realtime half;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
    half = clk_period / 2.0;
    forever begin
      #(half - 0.001);
      -> clk_sample;
      if (!hclk) -> hclk_sample;
      #(0.001);
      clk = 1'b1;
      hclk = !hclk;
      #(half);
      clk = 1'b0;
    end
  end

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // VECTORS
  // Bit 16 or 32 marks an entry that no file has filled, so a missing file fails the run.
  logic [16:0] stream_mem [0:SLOTS*BEATS-1];
  logic [32:0] page_mem [0:SLOTS*HOST_WORDS-1];
  logic [32:0] ecc_mem [0:SLOTS*3-1];
  logic [32:0] load_mem [0:PROGRAM_CASES*PAGE_WORDS-1];
  logic [16:0] write_mem [0:PROGRAM_CASES*BEATS-1];

  function automatic string slot_name(input int slot);
    case (slot)
      SLOT_PAGE_CLEAN:    return "page_clean";
      SLOT_PAGE_ERR16:    return "page_err16";
      SLOT_PAGE_ERR17:    return "page_err17";
      SLOT_PAGE_SPARE:    return "page_spare";
      SLOT_PAGE_EDGES:    return "page_edges";
      SLOT_ERASED_CLEAN:  return "erased_clean";
      SLOT_ERASED_FLIP16: return "erased_flip16";
      SLOT_ERASED_FLIP17: return "erased_flip17";
      SLOT_ECCS_13:       return "eccs_13";
      SLOT_ECCS_14:       return "eccs_14";
      SLOT_ECCS_15:       return "eccs_15";
      SLOT_CAPTURED:      return "captured";
      SLOT_CLEARED:       return "cleared";
      SLOT_LANE_EVEN:     return "lane_even";
      SLOT_LANE_ODD:      return "lane_odd";
      SLOT_LANE_BOTH:     return "lane_both";
      SLOT_LANE_LATE:     return "lane_late";
      SLOT_LANE_ALL:      return "lane_all";
      default:            return $sformatf("stream_%0d", slot - SLOT_STREAM);
    endcase
  endfunction

  function automatic string program_name(input int index);
    case (index)
      PROGRAM_RANDOM:  return "program_random";
      PROGRAM_ZEROS:   return "program_zeros";
      PROGRAM_ONES:    return "program_ones";
      default:         return "program_partial";
    endcase
  endfunction

  task automatic load_vectors();
    string name;
    for (int index = 0; index < SLOTS*BEATS; index++) stream_mem[index] = 17'h1_0000;
    for (int index = 0; index < SLOTS*HOST_WORDS; index++) page_mem[index] = 33'h1_0000_0000;
    for (int index = 0; index < SLOTS*3; index++) ecc_mem[index] = 33'h1_0000_0000;
    for (int index = 0; index < PROGRAM_CASES*PAGE_WORDS; index++) load_mem[index] = 33'h1_0000_0000;
    for (int index = 0; index < PROGRAM_CASES*BEATS; index++) write_mem[index] = 17'h1_0000;

    for (int slot = 0; slot < FILE_SLOTS; slot++) begin
      name = slot_name(slot);
      $readmemh({"tests/cases/", name, ".read.hex"}, stream_mem, slot*BEATS, slot*BEATS + BEATS - 1);
      $readmemh({"tests/cases/", name, ".page.hex"}, page_mem, slot*HOST_WORDS, slot*HOST_WORDS + HOST_WORDS - 1);
      $readmemh({"tests/cases/", name, ".ecc.hex"}, ecc_mem, slot*3, slot*3 + 2);
    end
    for (int index = 0; index < PROGRAM_CASES; index++) begin
      name = program_name(index);
      $readmemh({"tests/cases/", name, ".load.hex"}, load_mem, index*PAGE_WORDS, index*PAGE_WORDS + PAGE_WORDS - 1);
      $readmemh({"tests/cases/", name, ".write.hex"}, write_mem, index*BEATS, index*BEATS + BEATS - 1);
    end

    for (int index = 0; index < FILE_SLOTS*BEATS; index++)
      if (stream_mem[index][16]) fail($sformatf("vector %s.read.hex is missing or short", slot_name(index / BEATS)));
    for (int index = 0; index < FILE_SLOTS*HOST_WORDS; index++)
      if (page_mem[index][32]) fail($sformatf("vector %s.page.hex is missing or short", slot_name(index / HOST_WORDS)));
    for (int index = 0; index < FILE_SLOTS*3; index++)
      if (ecc_mem[index][32]) fail($sformatf("vector %s.ecc.hex is missing or short", slot_name(index / 3)));
    for (int index = 0; index < PROGRAM_CASES*PAGE_WORDS; index++)
      if (load_mem[index][32]) fail($sformatf("vector %s.load.hex is missing or short", program_name(index / PAGE_WORDS)));
    for (int index = 0; index < PROGRAM_CASES*BEATS; index++)
      if (write_mem[index][16]) fail($sformatf("vector %s.write.hex is missing or short", program_name(index / BEATS)));

    // Cleared buffer: FFh in every column, record columns included.
    for (int index = 0; index < HOST_WORDS; index++) page_mem[SLOT_CLEARED*HOST_WORDS + index] = 33'h0_FFFF_FFFF;
    for (int index = 0; index < BEATS; index++) stream_mem[SLOT_CLEARED*BEATS + index] = 17'h0_FFFF;

    // The clean page must map column to stream exactly as the bench does.
    for (int column = 0; column < PAGE_BYTES; column++)
      if (page_byte(SLOT_PAGE_CLEAN, column) != stream_byte(SLOT_PAGE_CLEAN, stream_offset(column)))
        fail($sformatf("page_clean column %0d disagrees with its stream", column));
  endtask

  // Byte offset in the array stream of a host column below 4,352.
  function automatic int stream_offset(input int column);
    if (column < 4096) return (column / 1024) * 1056 + column % 1024;
    if (column < 4112) return ((column - 4096) / 4) * 1056 + 1024 + (column - 4096) % 4;
    if (column < 4224) return ((column - 4112) / 28) * 1056 + 1028 + (column - 4112) % 28;
    return column;
  endfunction

  function automatic logic [7:0] stream_byte(input int slot, input int offset);
    logic [16:0] beat;
    beat = stream_mem[slot*BEATS + offset / 2];
    return (offset % 2 == 0) ? beat[7:0] : beat[15:8];
  endfunction

  function automatic logic [7:0] page_byte(input int slot, input int column);
    logic [32:0] word;
    word = page_mem[slot*HOST_WORDS + column / 4];
    return word[8*(column % 4) +: 8];
  endfunction

  // What Read From Cache returns at a column for a page in the HOST buffer.
  function automatic logic [7:0] host_byte(input int slot, input int column);
    if (column < RECORD_COLUMN + 8) return page_byte(slot, column);
    return 8'hFF;
  endfunction

  function automatic logic [31:0] slot_sectors(input int slot);
    return ecc_mem[slot*3][31:0];
  endfunction

  function automatic logic [1:0] slot_eccs(input int slot);
    return ecc_mem[slot*3 + 2][1:0];
  endfunction

  // REFRESH that the page sets in revision B
  function automatic bit slot_refresh(input int slot);
    return ecc_mem[slot*3 + 2][16];
  endfunction

  function automatic int next_column(input int column);
    if (column == PAGE_BYTES - 1 || column == RECORD_COLUMN + 7 || column == LAST_COLUMN) return 0;
    return column + 1;
  endfunction

  function automatic logic [7:0] load_byte(input int index, input int column);
    logic [32:0] word;
    word = load_mem[index*PAGE_WORDS + column / 4];
    return word[8*(column % 4) +: 8];
  endfunction

  // SPI HOST
  int         host_mode = MODE_X1;          // lane width the host believes is set
  int         spi_edge = 0;                 // rising edges since CS# fell
  int         spi_launch_edge = 0;          // first edge after which an output was enabled
  int         spi_address_edge = 0;         // edge that sampled the last address bit
  realtime    cs_high_time = T_STATUS;      // every command sees the effect of the one before
  realtime    cs_rise_time = 0.0;
  bit         host_back_to_back = 1'b0;     // start at once, without a random SCK phase
  bit         host_phase_fixed = 1'b0;
  realtime    host_phase = 0.0;
  logic [7:0] rx_bytes [0:32767];
  int         rx_count = 0;
  logic [7:0] tx_bytes [0:8191];
  int         measured_dummy = 0;

  function automatic logic [7:0] lane_mask(input int mode);
    case (mode)
      MODE_X1: return 8'h02;
      MODE_X4: return 8'h0F;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic string mode_name(input int mode);
    case (mode)
      MODE_X1: return "x1";
      MODE_X4: return "x4";
      default: return "x8";
    endcase
  endfunction

  // One SCK period: drive, sample just before the rising edge, then the edge.
  task automatic spi_clock(input logic [7:0] drive, output logic [7:0] sample, output logic [7:0] sample_oe);
    host_dq_in = drive;
    #(T_SCK_HALF);
    sample = host_dq_out;
    sample_oe = host_dq_oe;
    host_sck = 1'b1;
    spi_edge++;
    #(T_SCK_HALF);
    if (spi_launch_edge == 0 && host_dq_oe != 8'h00) spi_launch_edge = spi_edge;
    host_sck = 1'b0;
  endtask

  task automatic spi_begin();
    realtime offset;
    if (!host_back_to_back) begin
      offset = host_phase_fixed ? host_phase : real'(random_below(20000)) * 0.001;
      @(posedge clk);
      #(offset);
    end
    host_dq_in = 8'(random_word());
    host_cs_n = 1'b0;
    spi_edge = 0;
    spi_launch_edge = 0;
  endtask

  task automatic spi_finish();
    host_cs_n = 1'b1;
    cs_rise_time = $realtime;
    host_dq_in = 8'(random_word());
    if (cs_high_time >= T_DISABLE) begin
      #(T_DISABLE);
      if (host_dq_oe != 8'h00 || host_dq_out != 8'h00)
        fail($sformatf("DQ still driven %0.1f ns after CS# rose (oe %02h, out %02h)", T_DISABLE, host_dq_oe, host_dq_out));
      #(cs_high_time - T_DISABLE);
    end else begin
      #(cs_high_time);
    end
  endtask

  function automatic int edges_per_byte(input int mode);
    return (mode == MODE_X1) ? 8 : (mode == MODE_X4) ? 2 : 1;
  endfunction

  // Input lines for edge index of a byte, with junk on the lines the mode ignores.
  function automatic logic [7:0] lane_drive(input logic [7:0] value, input int index);
    logic [7:0] junk;
    junk = random_word();
    case (host_mode)
      MODE_X1: return {junk[7:1], value[7 - index]};
      MODE_X4: return {junk[7:4], (index == 0) ? value[7:4] : value[3:0]};
      default: return value;
    endcase
  endfunction

  task automatic spi_send(input logic [7:0] value);
    logic [7:0] sample, sample_oe;
    for (int index = 0; index < edges_per_byte(host_mode); index++) begin
      spi_clock(lane_drive(value, index), sample, sample_oe);
      if (sample_oe != 8'h00) fail($sformatf("DQ enabled (%02h) during an input phase at edge %0d", sample_oe, spi_edge));
    end
  endtask

  task automatic spi_receive(output logic [7:0] value, input bit served);
    logic [7:0] sample, sample_oe, expected_oe;
    expected_oe = served ? lane_mask(host_mode) : 8'h00;
    value = 8'h00;
    for (int index = 0; index < edges_per_byte(host_mode); index++) begin
      spi_clock(random_word(), sample, sample_oe);
      if (sample_oe != expected_oe)
        fail($sformatf("DQ enable %02h at edge %0d of an output phase, expected %02h", sample_oe, spi_edge, expected_oe));
      case (host_mode)
        MODE_X1: value = {value[6:0], sample[1]};
        MODE_X4: value = {value[3:0], sample[3:0]};
        default: value = sample;
      endcase
    end
  endtask

  // Dummy edges, then count output bytes into rx_bytes. The launch edge must be A + D.
  task automatic spi_output(input int dummy, input int count, input bit served);
    logic [7:0] sample, sample_oe, value;
    for (int index = 0; index < dummy; index++) begin
      spi_clock(random_word(), sample, sample_oe);
      if (sample_oe != 8'h00) fail($sformatf("DQ enabled (%02h) at dummy edge %0d", sample_oe, spi_edge));
    end
    for (int index = 0; index < count; index++) begin
      spi_receive(value, served);
      rx_bytes[index] = value;
    end
    rx_count = count;
    measured_dummy = (spi_launch_edge == 0) ? -1 : spi_launch_edge - spi_address_edge;
    if (served && count > 0 && measured_dummy != dummy)
      fail($sformatf("first output launched on edge %0d, A = %0d, so %0d dummy edges instead of %0d",
                     spi_launch_edge, spi_address_edge, measured_dummy, dummy));
    if (!served && spi_launch_edge != 0) fail($sformatf("DQ enabled on edge %0d of a read that must stay silent", spi_launch_edge));
  endtask

  function automatic int get_feature_dummy(input int mode);
    return (mode == MODE_X8) ? 2 : 1;
  endfunction

  function automatic int read_cache_dummy(input int mode);
    return (REVISION_B && mode == MODE_X8) ? READ_CACHE_DUMMY_X8_B : READ_CACHE_DUMMY;
  endfunction

  // HOST REQUESTS
  // Each task call is inlined in Verilator, so the edge-level work runs in this one
  // process and the runs only fill in a request.
  logic [7:0] request_bytes [$];            // opcode, address, input data
  int         request_address_bytes = 0;    // bytes up to and including the last address byte
  int         request_dummy = 0;
  int         request_out_count = 0;
  bit         request_served = 1'b1;
  int         request_cut = -1;             // edges clocked with CS# low, -1 for the whole command
  realtime    request_cs_delay = 10.0;      // CS# rise after the last edge when cut
  int         request_extra = 0;            // edges clocked with CS# high after a cut
  bit         request_hold = 1'b0;          // leave CS# low after the output phase
  bit         request_continue = 1'b0;      // more silent edges of a held command, then CS# high
  int         host_requests = 0;
  int         host_completions = 0;

  task automatic host_clear();
    request_bytes.delete();
    request_address_bytes = 0;
    request_dummy = 0;
    request_out_count = 0;
    request_served = 1'b1;
    request_cut = -1;
    request_cs_delay = 10.0;
    request_extra = 0;
    request_hold = 1'b0;
    request_continue = 1'b0;
  endtask

  task automatic host_transaction();
    host_requests++;
    wait (host_completions == host_requests);
  endtask

  // Send the request's bytes edge by edge and stop after cut edges.
  task automatic host_cut_command();
    logic [7:0] drive [$];
    logic [7:0] sample, sample_oe;
    foreach (request_bytes[index])
      for (int edge_index = 0; edge_index < edges_per_byte(host_mode); edge_index++)
        drive.push_back(lane_drive(request_bytes[index], edge_index));
    spi_begin();
    for (int index = 0; index < request_cut - 1; index++) spi_clock(drive[index], sample, sample_oe);
    if (request_cut > 0) begin
      host_dq_in = drive[request_cut - 1];
      #(T_SCK_HALF);
      host_sck = 1'b1;
      spi_edge++;
      if (request_cs_delay < T_SCK_HALF) begin
        #(request_cs_delay);
        host_cs_n = 1'b1;
        #(T_SCK_HALF - request_cs_delay);
        host_sck = 1'b0;
      end else begin
        #(T_SCK_HALF);
        host_sck = 1'b0;
        #(request_cs_delay - T_SCK_HALF);
        host_cs_n = 1'b1;
      end
    end else begin
      #(request_cs_delay);
      host_cs_n = 1'b1;
    end
    cs_rise_time = $realtime;
    for (int index = 0; index < request_extra; index++) begin
      host_dq_in = (request_cut + index < drive.size()) ? drive[request_cut + index] : 8'(random_word());
      #(T_SCK_HALF);
      host_sck = 1'b1;
      #(T_SCK_HALF);
      host_sck = 1'b0;
    end
    #(cs_high_time);
  endtask

  task automatic host_execute();
    logic [7:0] sample, sample_oe;
    if (request_continue) begin
      for (int index = 0; index < request_extra; index++) begin
        spi_clock(random_word(), sample, sample_oe);
        if (sample_oe != 8'h00) fail($sformatf("DQ enabled %02h at edge %0d of a command cut by rst_n", sample_oe, spi_edge));
      end
      spi_finish();
    end else if (request_cut >= 0) begin
      host_cut_command();
    end else begin
      spi_begin();
      foreach (request_bytes[index]) begin
        spi_send(request_bytes[index]);
        if (index == request_address_bytes - 1) spi_address_edge = spi_edge;
      end
      if (request_dummy > 0 || request_out_count > 0) spi_output(request_dummy, request_out_count, request_served);
      if (!request_hold) spi_finish();
    end
  endtask

  initial begin : spi_host
    forever begin
      wait (host_requests != host_completions);
      host_execute();
      host_completions = host_requests;
    end
  end

  // COMMANDS
  task automatic spi_command(input logic [7:0] opcode);
    host_clear();
    request_bytes.push_back(opcode);
    request_address_bytes = 1;
    host_transaction();
  endtask

  task automatic get_feature_bytes(input logic [7:0] feature, input int count);
    host_clear();
    request_bytes = '{OP_GET_FEATURE, feature};
    request_address_bytes = 2;
    request_dummy = get_feature_dummy(host_mode);
    request_out_count = count;
    host_transaction();
  endtask

  task automatic get_feature(input logic [7:0] feature, output logic [7:0] value);
    get_feature_bytes(feature, 1);
    value = rx_bytes[0];
  endtask

  task automatic get_feature_silent(input logic [7:0] feature);
    host_clear();
    request_bytes = '{OP_GET_FEATURE, feature};
    request_address_bytes = 2;
    request_dummy = get_feature_dummy(host_mode);
    request_out_count = 1;
    request_served = 1'b0;
    host_transaction();
  endtask

  task automatic set_feature(input logic [7:0] feature, input logic [7:0] value);
    host_clear();
    request_bytes = '{OP_SET_FEATURE, feature, value};
    request_address_bytes = 2;
    host_transaction();
    if (feature == FEATURE_IO_MODE && value[1:0] != 2'b11) host_mode = value[1:0];
  endtask

  task automatic set_mode(input int mode);
    set_feature(FEATURE_IO_MODE, 8'(mode));
  endtask

  task automatic read_id(input int count);
    host_clear();
    request_bytes = '{OP_READ_ID, 8'(random_word())};
    request_address_bytes = 2;
    request_dummy = 1;
    request_out_count = count;
    host_transaction();
  endtask

  task automatic row_command(input logic [7:0] opcode, input int row);
    logic [23:0] address;
    address = {7'(random_word()), 17'(row)};
    host_clear();
    request_bytes = '{opcode, address[23:16], address[15:8], address[7:0]};
    request_address_bytes = 4;
    host_transaction();
  endtask

  task automatic read_cache(input logic [7:0] opcode, input int column, input int count, input bit served);
    logic [15:0] address;
    address = {3'(random_word()), 13'(column)};
    host_clear();
    request_bytes = '{opcode, address[15:8], address[7:0]};
    request_address_bytes = 3;
    request_dummy = read_cache_dummy(host_mode);
    request_out_count = count;
    request_served = served;
    host_transaction();
  endtask

  task automatic program_load(input logic [7:0] opcode, input int column, input int first, input int count);
    logic [15:0] address;
    address = {3'(random_word()), 13'(column)};
    host_clear();
    request_bytes = '{opcode, address[15:8], address[7:0]};
    request_address_bytes = 3;
    for (int index = 0; index < count; index++) request_bytes.push_back(tx_bytes[first + index]);
    host_transaction();
  endtask

  function automatic int command_edges();
    return request_bytes.size() * edges_per_byte(host_mode);
  endfunction

  // The request's bytes with CS# raised cs_delay after the given number of edges.
  task automatic cut_command(input int edges, input realtime cs_delay, input int extra);
    request_cut = edges;
    request_cs_delay = cs_delay;
    request_extra = extra;
    host_transaction();
  endtask

  task automatic get_status(output logic [7:0] status);
    get_feature(FEATURE_STATUS, status);
  endtask

  // Poll OIP with SCK stopped between polls.
  task automatic wait_ready(input realtime limit_ns);
    logic [7:0] status;
    realtime start;
    start = $realtime;
    forever begin
      get_status(status);
      if (!status[0]) break;
      if ($realtime - start > limit_ns) fail($sformatf("OIP still 1 after %0.0f ns", limit_ns));
      #(400.0);
    end
  endtask

  task automatic expect_status(input logic [7:0] mask, input logic [7:0] expected, input string label);
    logic [7:0] status;
    get_status(status);
    if ((status & mask) != (expected & mask))
      fail($sformatf("%s: status %02h, expected %02h under mask %02h", label, status, expected, mask));
  endtask

  task automatic compare_read(input int slot, input int column, input string label);
    int current;
    logic [7:0] expected;
    current = column;
    for (int index = 0; index < rx_count; index++) begin
      expected = host_byte(slot, current);
      if (rx_bytes[index] != expected)
        fail($sformatf("%s: column %0d of %s read %02h, expected %02h", label, current, slot_name(slot), rx_bytes[index], expected));
      current = next_column(current);
    end
  endtask

  // Read a whole page and its record in x8 or the current mode, and compare.
  task automatic check_page(input int slot, input string label);
    read_cache(OP_READ_CACHE, 0, PAGE_BYTES, 1'b1);
    compare_read(slot, 0, label);
    read_cache(OP_READ_CACHE, RECORD_COLUMN, 16, 1'b1);
    compare_read(slot, RECORD_COLUMN, {label, " record"});
  endtask

  // AHB MASTER
  logic [31:0] table_mirror [0:63];
  realtime     ahb_address_time = 0.0;      // edge that sampled the last address phase
  realtime     ahb_data_end_time = 0.0;     // edge that ended the last data phase

  // With follow set, a read of the same word has its address phase in the write's data phase.
  task automatic ahb_transfer(input bit write, input bit follow, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    logic [31:0] junk;
    @(posedge hclk);
    #(1.0);
    junk = random_word();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = junk;
    @(hclk_sample);
    ahb_address_time = $realtime + 0.001;
    @(posedge hclk);
    #(1.0);
    if (follow) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = {address[11:2], 2'b00};
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_hwdata = write_data;
      @(hclk_sample);
      @(posedge hclk);
      #(1.0);
    end
    junk = random_word();
    ahb_hsel = junk[0];
    ahb_htrans = {1'b0, junk[1]};
    ahb_haddr = junk[13:2];
    ahb_hwrite = junk[14];
    ahb_hwdata = (write && !follow) ? write_data : random_word();
    @(hclk_sample);
    ahb_data_end_time = $realtime + 0.001;
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
      fail($sformatf("AHB transfer at %03h ended with HRESP %b, HREADYOUT %b", address, ahb_hresp, ahb_hreadyout));
  endtask

  // STATUS read in every address phase for count hclk cycles, each read's data kept in order.
  logic [31:0] status_reads [$];

  task automatic ahb_status_stream(input int count);
    status_reads.delete();
    @(posedge hclk);
    #(1.0);
    for (int index = 0; index <= count; index++) begin
      ahb_hsel = (index < count);
      ahb_htrans = (index < count) ? 2'b10 : 2'b00;
      ahb_haddr = REG_STATUS;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_hwdata = random_word();
      @(hclk_sample);
      if (index > 0) status_reads.push_back(ahb_hrdata);
      @(posedge hclk);
      #(1.0);
    end
    ahb_hsel = 1'b0;
  endtask

  // Bus cycles that are not transfers, or writes, held for count hclk cycles.
  task automatic ahb_hold(input logic hsel, input logic [1:0] htrans, input logic write, input logic [11:0] address,
                          input int count);
    @(posedge hclk);
    #(1.0);
    ahb_hsel = hsel;
    ahb_htrans = htrans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hwdata = random_word();
    repeat (count) @(posedge hclk);
    #(1.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Transfers run in one process, as the host's commands do.
  int          ahb_request_kind = 0;        // 0 one transfer, 1 STATUS stream, 2 held cycles
  int          ahb_request_count = 0;
  logic        ahb_request_hsel = 1'b0;
  logic [1:0]  ahb_request_htrans = 2'b00;
  bit          ahb_request_write = 1'b0;
  bit          ahb_request_follow = 1'b0;
  logic [11:0] ahb_request_address = 12'h000;
  logic [2:0]  ahb_request_size = 3'd2;
  logic [31:0] ahb_request_wdata = 32'h0;
  logic [31:0] ahb_request_rdata = 32'h0;
  int          ahb_requests = 0;
  int          ahb_completions = 0;

  initial begin : ahb_master
    forever begin
      wait (ahb_requests != ahb_completions);
      if (ahb_request_kind == 1)
        ahb_status_stream(ahb_request_count);
      else if (ahb_request_kind == 2)
        ahb_hold(ahb_request_hsel, ahb_request_htrans, ahb_request_write, ahb_request_address, ahb_request_count);
      else
        ahb_transfer(ahb_request_write, ahb_request_follow, ahb_request_address, ahb_request_size, ahb_request_wdata,
                     ahb_request_rdata);
      ahb_request_kind = 0;
      ahb_completions = ahb_requests;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    ahb_request_write = write;
    ahb_request_follow = 1'b0;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_wdata = write_data;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
    read_data = ahb_request_rdata;
  endtask

  task automatic status_stream(input int count);
    ahb_request_kind = 1;
    ahb_request_count = count;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  task automatic bus_hold(input logic hsel, input logic [1:0] htrans, input logic write, input logic [11:0] address,
                          input int count);
    ahb_request_kind = 2;
    ahb_request_hsel = hsel;
    ahb_request_htrans = htrans;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_count = count;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, 3'd2, data, unused);
  endtask

  task automatic ahb_write_sized(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, size, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 3'd2, 32'h0, data);
  endtask

  // Write, then read the same word with no idle cycle between them.
  task automatic ahb_write_read(input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                                output logic [31:0] read_data);
    ahb_request_write = 1'b1;
    ahb_request_follow = 1'b1;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_wdata = write_data;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
    read_data = ahb_request_rdata;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", label, address, value, expected));
  endtask

  task automatic ahb_expect_masked(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", label, address, value, expected, mask));
  endtask

  function automatic logic [31:0] table_entry(input bit valid, input int bad_block, input int spare_block);
    return {valid, 4'h0, 11'(bad_block), 5'h00, 11'(spare_block)};
  endfunction

  task automatic table_write(input int index, input logic [31:0] entry);
    ahb_write(REG_BBT + 12'(4*index), entry);
    table_mirror[index] = entry;
  endtask

  function automatic int physical_row(input int row);
    logic [16:0] logical;
    logical = row;
    /*verilator unroll_disable*/
    for (int index = 0; index < 64; index++)
      if (table_mirror[index][31] && table_mirror[index][26:16] == logical[16:6])
        return {table_mirror[index][10:0], logical[5:0]};
    return row;
  endfunction

  // ARRAY SEQUENCER
  localparam int ARRAY_IDLE = 0;
  localparam int ARRAY_READ = 1;
  localparam int ARRAY_WRITE = 2;
  localparam int ARRAY_PROGRAM_WAIT = 3;
  localparam int ARRAY_ERASE_WAIT = 4;

  int          array_state = ARRAY_IDLE;
  int          array_slot_of_row [int];
  int          array_read_slot = 0;
  int          array_beat = 0;
  int          array_wait = 0;
  int          array_gap = 0;               // idle cycles after each read beat
  int          array_start_delay = 2;       // cycles from a read command to its first beat
  int          array_start_hclk = -1;       // 0 or 1: first beat offered only where hclk is at this level
  int          array_program_cycles = 300;
  int          array_erase_cycles = 200;
  int          array_write_stall = 0;       // percent of cycles with arr_wr_ready low
  bit          array_refuse = 1'b0;         // hold arr_cmd_ready low
  bit          array_fail_program = 1'b0;
  bit          array_fail_erase = 1'b0;
  int          log_op [$];
  int          log_row [$];
  realtime     log_time [$];
  int          programs_finished = 0;
  int          array_abandoned = 0;
  realtime     cmd_rise_time = 0.0;         // edge on which arr_cmd_valid last rose
  realtime     first_offer_time = 0.0;      // first offer of the command being taken
  bit          cmd_valid_before = 1'b0;
  logic [15:0] captured [0:BEATS-1];
  int          captured_count = 0;

  function automatic int array_slot(input int physical);
    if (array_slot_of_row.exists(physical)) return array_slot_of_row[physical];
    return SLOT_ERASED_CLEAN;
  endfunction

  // Place a page so that a read of the host row finds it after remap.
  task automatic array_place(input int row, input int slot);
    array_slot_of_row[physical_row(row)] = slot;
  endtask

  task automatic log_clear();
    log_op.delete();
    log_row.delete();
    log_time.delete();
  endtask

  task automatic expect_command(input int op, input int row, input string label);
    if (log_op.size() == 0) fail($sformatf("%s: no array command, expected op %0d row %05h", label, op, row));
    if (log_op[0] != op || log_row[0] != row)
      fail($sformatf("%s: array command op %0d row %05h, expected op %0d row %05h", label, log_op[0], log_row[0], op, row));
    void'(log_op.pop_front());
    void'(log_row.pop_front());
    void'(log_time.pop_front());
  endtask

  task automatic expect_no_command(input string label);
    if (log_op.size() != 0) fail($sformatf("%s: unexpected array command op %0d row %05h", label, log_op[0], log_row[0]));
  endtask

  initial begin : array_sequencer
    logic        next_cmd_ready, next_rd_valid, next_wr_ready, next_rsp_valid, next_rsp_fail;
    logic [15:0] next_rd_data;
    logic        taken, command_refused, beat_refused;
    logic [1:0]  refused_op;
    logic [16:0] refused_row;
    logic [15:0] refused_data;
    int          gap_count, state_before;
    next_cmd_ready = 1'b0;
    next_rd_valid = 1'b0;
    next_wr_ready = 1'b0;
    next_rd_data = 16'h0000;
    command_refused = 1'b0;
    beat_refused = 1'b0;
    gap_count = 0;
    forever begin
      @(clk_sample);
      next_rsp_valid = 1'b0;
      next_rsp_fail = 1'b0;
      state_before = array_state;
      if (!rst_n) begin
        if (array_state != ARRAY_IDLE) array_abandoned++;
        array_state = ARRAY_IDLE;
        next_cmd_ready = 1'b0;
        next_rd_valid = 1'b0;
        next_wr_ready = 1'b0;
        command_refused = 1'b0;
        beat_refused = 1'b0;
      end else begin
        // Command channel rules
        if (arr_cmd_valid && state_before != ARRAY_IDLE)
          fail($sformatf("arr_cmd_valid while an array operation is outstanding (state %0d)", state_before));
        if (arr_cmd_valid && command_refused && (arr_cmd_op != refused_op || arr_cmd_row != refused_row))
          fail($sformatf("command op %0d row %05h offered after op %0d row %05h was refused", arr_cmd_op, arr_cmd_row, refused_op, refused_row));
        if (arr_cmd_valid && arr_cmd_op == 2'd3) fail("arr_cmd_op 3 sent");
        if (arr_cmd_valid && !cmd_valid_before) cmd_rise_time = $realtime + 0.001 - clk_period;
        cmd_valid_before = arr_cmd_valid;
        if (arr_cmd_valid && !command_refused) first_offer_time = cmd_rise_time;

        if (array_state == ARRAY_IDLE) begin
          if (arr_cmd_valid && arr_cmd_ready) begin
            log_op.push_back(arr_cmd_op);
            log_row.push_back(arr_cmd_row);
            log_time.push_back(first_offer_time);
            case (arr_cmd_op)
              2'd0: begin
                array_state = ARRAY_READ;
                array_read_slot = array_slot(arr_cmd_row);
                array_beat = 0;
                array_wait = array_start_delay;
                gap_count = 0;
              end
              2'd1: begin
                array_state = ARRAY_WRITE;
                captured_count = 0;
              end
              default: begin
                array_state = ARRAY_ERASE_WAIT;
                array_wait = array_erase_cycles;
              end
            endcase
          end
        end
        if (arr_cmd_valid) begin
          command_refused = !arr_cmd_ready;
          refused_op = arr_cmd_op;
          refused_row = arr_cmd_row;
        end

        if (array_state == ARRAY_READ) begin
          taken = arr_rd_valid && arr_rd_ready;
          if (taken) begin
            array_beat++;
            gap_count = array_gap;
            if (array_beat == BEATS) begin
              array_state = ARRAY_IDLE;
            end
          end
          if (array_state == ARRAY_READ) begin
            if (array_wait > 0) begin
              array_wait--;
              next_rd_valid = 1'b0;
            end else if (array_beat == 0 && !arr_rd_valid && array_start_hclk >= 0 && hclk != array_start_hclk[0]) begin
              next_rd_valid = 1'b0;
            end else if (arr_rd_valid && !taken) begin
              next_rd_valid = 1'b1;
            end else if (gap_count > 0) begin
              gap_count--;
              next_rd_valid = 1'b0;
            end else begin
              next_rd_valid = 1'b1;
              next_rd_data = stream_mem[array_read_slot*BEATS + array_beat][15:0];
            end
          end else begin
            next_rd_valid = 1'b0;
          end
        end else begin
          next_rd_valid = 1'b0;
        end

        if (arr_wr_valid && beat_refused && arr_wr_data != refused_data)
          fail($sformatf("write beat %04h offered after beat %04h was refused", arr_wr_data, refused_data));
        if (arr_wr_valid) begin
          beat_refused = !arr_wr_ready;
          refused_data = arr_wr_data;
        end

        if (array_state == ARRAY_WRITE) begin
          if (arr_wr_valid && arr_wr_ready) begin
            captured[captured_count] = arr_wr_data;
            captured_count++;
            if (captured_count == BEATS) begin
              array_state = ARRAY_PROGRAM_WAIT;
              array_wait = array_program_cycles;
            end
          end
          next_wr_ready = (array_state == ARRAY_WRITE) && (random_below(100) >= array_write_stall);
        end else begin
          next_wr_ready = 1'b0;
          if (arr_wr_valid && !arr_cmd_valid && state_before != ARRAY_WRITE)
            fail("arr_wr_valid with no program in progress");
        end

        if (array_state == ARRAY_PROGRAM_WAIT || array_state == ARRAY_ERASE_WAIT) begin
          if (array_wait > 0) begin
            array_wait--;
          end else begin
            next_rsp_valid = 1'b1;
            if (array_state == ARRAY_PROGRAM_WAIT) begin
              next_rsp_fail = array_fail_program;
              programs_finished++;
            end else begin
              next_rsp_fail = array_fail_erase;
            end
            array_state = ARRAY_IDLE;
          end
        end

        next_cmd_ready = (array_state == ARRAY_IDLE) && !array_refuse;
      end

      @(posedge clk);
      #(1.0);
      arr_cmd_ready = next_cmd_ready;
      arr_rd_valid = next_rd_valid;
      arr_rd_data = next_rd_valid ? next_rd_data : 16'(random_word());
      arr_wr_ready = next_wr_ready;
      arr_rsp_valid = next_rsp_valid;
      arr_rsp_fail = next_rsp_valid ? next_rsp_fail : random_word() % 2;
    end
  end

  // MONITORS
  // The resets and CS# start unknown and change at time 0, so that their asynchronous
  // action has an edge to start from.
  initial begin
    rst_n = 1'b0;
    hrst_n = 1'b0;
    host_cs_n = 1'b1;
  end

  initial begin : port_monitor
    forever begin
      @(clk_sample);
      if (!rst_n) begin
        if (arr_cmd_valid !== 1'b0 || arr_wr_valid !== 1'b0 || arr_rd_ready !== 1'b0)
          fail($sformatf("array outputs active while rst_n is low (cmd %b, wr %b, rd_ready %b)", arr_cmd_valid, arr_wr_valid, arr_rd_ready));
        if (host_dq_oe !== 8'h00) fail($sformatf("host_dq_oe %02h while rst_n is low", host_dq_oe));
      end
      if (host_cs_n && $realtime - cs_rise_time > T_DISABLE && (host_dq_oe !== 8'h00 || host_dq_out !== 8'h00))
        fail($sformatf("DQ driven while CS# is high (oe %02h, out %02h)", host_dq_oe, host_dq_out));
      if (outputs_defined) begin
        if ($isunknown({arr_cmd_valid, arr_wr_valid, arr_rd_ready, host_dq_oe}))
          fail("unknown value on a control output after reset");
        if (arr_cmd_valid && $isunknown({arr_cmd_op, arr_cmd_row})) fail("unknown array command");
        if (arr_wr_valid && $isunknown(arr_wr_data)) fail("unknown array write data");
      end
    end
  end

  initial begin : ahb_monitor
    forever begin
      @(hclk_sample);
      if (outputs_defined || !hrst_n) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("HREADYOUT %b, HRESP %b: the slave has no wait states and no errors", ahb_hreadyout, ahb_hresp));
      end
      if (!hrst_n && ahb_hrdata !== 32'h0) fail($sformatf("HRDATA %08h while hrst_n is low", ahb_hrdata));
    end
  end

  always @(posedge host_cs_n) cs_rise_time = $realtime;

  // RESETS AND START-UP
  logic [31:0] table_plan [0:63];           // entries the sequencer loads at power-up
  logic [23:0] trim_id = DEFAULT_TRIM_ID;
  bit          trim_cont = 1'b0;
  int          ecc_threshold = 14;

  task automatic default_table();
    for (int index = 0; index < 64; index++) table_plan[index] = 32'h0;
    table_plan[0] = table_entry(1'b1, 101, 2000);
    table_plan[1] = table_entry(1'b1, 7, 1900);
    table_plan[5] = table_entry(1'b0, 8, 1901);
    table_plan[9] = table_entry(1'b1, 7, 1902);
    table_plan[63] = table_entry(1'b1, 2047, 1903);
  endtask

  // The die's sequencer: trims, threshold, table, then CONTROL.READY.
  task automatic sequencer_load();
    ahb_write(REG_TRIM_ID, {8'h00, trim_id});
    ahb_write(REG_TRIM_CONFIG, {31'h0, trim_cont});
    ahb_write(REG_ECC_THRESHOLD, ecc_threshold);
    for (int index = 0; index < 64; index++) begin
      table_mirror[index] = 32'h0;
      if (table_plan[index] != 32'h0) table_write(index, table_plan[index]);
    end
    ahb_write(REG_CONTROL, 32'h1);
  endtask

  // Release after the next rising edge of the reset's own clock, inside 40% of its period.
  task automatic release_core_reset();
    @(posedge clk);
    #(0.1 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic release_fabric_reset();
    @(posedge hclk);
    #(0.1 * clk_period);
    hrst_n = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(0.1 * clk_period);
    rst_n = 1'b0;
    host_mode = MODE_X1;
  endtask

  task automatic assert_fabric_reset();
    @(posedge hclk);
    #(0.1 * clk_period);
    hrst_n = 1'b0;
  endtask

  // rst_n pulse of the given length in clk cycles, with the host idle.
  task automatic core_reset_pulse(input int cycles);
    assert_core_reset();
    repeat (cycles - 1) @(posedge clk);
    release_core_reset();
    host_mode = MODE_X1;
  endtask

  // hrst_n pulse, then the sequencer loads again from the first transfer that counts.
  task automatic fabric_reset_pulse(input int cycles);
    assert_fabric_reset();
    repeat (cycles - 1) @(posedge hclk);
    release_fabric_reset();
    repeat (1) @(posedge hclk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hrst_n = 1'b0;
    host_cs_n = 1'b1;
    host_sck = 1'b0;
    host_mode = MODE_X1;
    repeat (8) @(posedge hclk);
    release_fabric_reset();
    release_core_reset();
    repeat (2) @(posedge hclk);
    outputs_defined = 1'b1;
    sequencer_load();
    wait_ready(20000.0);
  endtask

  // Page read of a row with the page placed behind it, checked on the array port.
  task automatic page_read(input int row, input int slot, input string label);
    array_place(row, slot);
    row_command(OP_PAGE_READ, row);
    wait_ready(150000.0);
    expect_command(0, physical_row(row), label);
  endtask

  task automatic print_lane_cycles(input bit enforce);
    logic [31:0] value;
    ahb_read(REG_LANE_CYCLES, value);
    $display("FIGURE lane_cycles %0d", value[10:0]);
    if (enforce && value[10:0] > LANE_CYCLE_LIMIT)
      fail($sformatf("lane time %0d clk cycles exceeds %0d", value[10:0], LANE_CYCLE_LIMIT));
    if (value[10:0] == 0) fail("LANE_CYCLES reads 0 after corrected pages");
  endtask

  // SHARED STEPS
  task automatic load_tx_from_case(input int index);
    for (int column = 0; column < PAGE_BYTES; column++) tx_bytes[column] = load_byte(index, column);
  endtask

  // Compare rx_bytes with a loaded page, FFh in the record columns.
  task automatic compare_load(input int index, input int column, input string label);
    int current;
    logic [7:0] expected;
    current = column;
    for (int position = 0; position < rx_count; position++) begin
      expected = (current < PAGE_BYTES) ? load_byte(index, current) : 8'hFF;
      if (rx_bytes[position] != expected)
        fail($sformatf("%s: column %0d reads %02h, loaded %02h", label, current, rx_bytes[position], expected));
      current = next_column(current);
    end
  endtask

  // In a continuous read the pages follow each other at every wrap of column 4,351.
  task automatic compare_stream(input int slots [$], input int column, input string label);
    int current, page;
    logic [7:0] expected;
    current = column;
    page = 0;
    for (int position = 0; position < rx_count; position++) begin
      expected = (page < slots.size()) ? host_byte(slots[page], current) : 8'hFF;
      if (rx_bytes[position] != expected)
        fail($sformatf("%s: page %0d column %0d reads %02h, expected %02h", label, page, current, rx_bytes[position], expected));
      if (current == PAGE_BYTES - 1) begin
        current = 0;
        page++;
      end else begin
        current = next_column(current);
      end
    end
  endtask

  task automatic check_capture(input int index, input string label);
    if (captured_count != BEATS) fail($sformatf("%s: %0d write beats, expected %0d", label, captured_count, BEATS));
    for (int beat = 0; beat < BEATS; beat++)
      if (captured[beat] != write_mem[index*BEATS + beat][15:0])
        fail($sformatf("%s: write beat %0d is %04h, expected %04h", label, beat, captured[beat], write_mem[index*BEATS + beat][15:0]));
  endtask

  // A page made from another: the same stream, page and record, to be changed by flips.
  task automatic copy_slot(input int target, input int source);
    for (int beat = 0; beat < BEATS; beat++) stream_mem[target*BEATS + beat] = stream_mem[source*BEATS + beat];
    for (int word = 0; word < HOST_WORDS; word++) page_mem[target*HOST_WORDS + word] = page_mem[source*HOST_WORDS + word];
    for (int index = 0; index < 3; index++) ecc_mem[target*3 + index] = ecc_mem[source*3 + index];
  endtask

  // Flip stream bit p of a codeword as the array returns it. The page after correction is unchanged.
  task automatic flip_stream_bit(input int slot, input int codeword, input int position);
    int offset;
    offset = codeword * 1056 + position / 8;
    stream_mem[slot*BEATS + offset / 2][8*(offset % 2) + 7 - position % 8] ^= 1'b1;
  endtask

  // Sector bytes of a page with no uncorrectable codeword, with the record and ECCS that follow.
  task automatic set_sectors(input int slot, input logic [31:0] sectors, input int threshold);
    logic [7:0] largest;
    largest = 8'h00;
    for (int codeword = 0; codeword < 4; codeword++)
      if (sectors[8*codeword +: 8] > largest) largest = sectors[8*codeword +: 8];
    ecc_mem[slot*3] = {1'b0, sectors};
    ecc_mem[slot*3 + 1] = {25'h0, largest};
    ecc_mem[slot*3 + 2] = (largest == 0) ? 33'h0 : (largest < threshold) ? 33'h1 : 33'h3;
    ecc_mem[slot*3 + 2][16] = (largest >= REFRESH_COUNT);
    page_mem[slot*HOST_WORDS + PAGE_WORDS] = {1'b0, sectors};
    page_mem[slot*HOST_WORDS + PAGE_WORDS + 1] = {25'h0, largest};
  endtask

  // The last captured program stream becomes a page that reads back without errors.
  task automatic keep_capture_as_page();
    logic [7:0] value;
    for (int beat = 0; beat < BEATS; beat++) stream_mem[SLOT_CAPTURED*BEATS + beat] = {1'b0, captured[beat]};
    for (int column = 0; column < PAGE_BYTES; column++) begin
      value = stream_byte(SLOT_CAPTURED, stream_offset(column));
      page_mem[SLOT_CAPTURED*HOST_WORDS + column / 4][8*(column % 4) +: 8] = value;
    end
    page_mem[SLOT_CAPTURED*HOST_WORDS + PAGE_WORDS] = 33'h0;
    page_mem[SLOT_CAPTURED*HOST_WORDS + PAGE_WORDS + 1] = 33'h0;
    ecc_mem[SLOT_CAPTURED*3] = 33'h0;
    ecc_mem[SLOT_CAPTURED*3 + 1] = 33'h0;
    ecc_mem[SLOT_CAPTURED*3 + 2] = 33'h0;
  endtask

  task automatic program_execute(input int row, input bit fail_program, input int index, input string label);
    array_fail_program = fail_program;
    row_command(OP_PROGRAM_EXECUTE, row);
    wait_ready(150000.0);
    expect_command(1, physical_row(row), label);
    check_capture(index, label);
    expect_status(8'h0B, {4'h0, fail_program, 3'b000}, {label, " status"});
  endtask

  // A HOST page programmed back: its columns in stream order, with count bytes of tx_bytes
  // loaded from column.
  task automatic check_copy_back(input int slot, input int column, input int count, input string label);
    int offset;
    logic [7:0] expected, actual;
    if (captured_count != BEATS) fail($sformatf("%s: %0d write beats, expected %0d", label, captured_count, BEATS));
    for (int current = 0; current < PAGE_BYTES; current++) begin
      expected = (current >= column && current < column + count) ? tx_bytes[current - column] : page_byte(slot, current);
      offset = stream_offset(current);
      actual = (offset % 2 == 0) ? captured[offset / 2][7:0] : captured[offset / 2][15:8];
      if (actual != expected)
        fail($sformatf("%s: column %0d of %s written as %02h, expected %02h", label, current, slot_name(slot), actual, expected));
    end
  endtask

  // Wait until the array is the given number of beats into a read or a program.
  task automatic wait_array_beats(input int state, input int beats, input string label);
    int cycles;
    cycles = 0;
    while (!(array_state == state && ((state == ARRAY_WRITE) ? captured_count : array_beat) >= beats)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 100000) fail($sformatf("%s: the array never reached beat %0d", label, beats));
    end
  endtask

  task automatic wait_array_idle();
    while (array_state != ARRAY_IDLE) @(posedge clk);
  endtask

  task automatic wait_core_idle_ahb();
    logic [31:0] value;
    forever begin
      ahb_read(REG_STATUS, value);
      if (!value[0]) break;
    end
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int first_row;
    int slots [$];
    logic [7:0] value;
    trim_cont = 1'b1;
    power_up();
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'h01, $sformatf("CONT after power-up is %02h, TRIM_CONFIG[0] was 1", value));
    note("power-up load done: trims, ECC threshold 14, bad-block table, CONTROL.READY, CONT from TRIM_CONFIG");

    set_mode(MODE_X8);
    first_row = 100*64 + 62;
    for (int page = 0; page < 8; page++) begin
      array_place(first_row + page, SLOT_STREAM + page);
      if (page < 5) slots.push_back(SLOT_STREAM + page);
    end
    log_clear();
    row_command(OP_PAGE_READ, first_row);
    wait_ready(150000.0);
    read_cache(OP_READ_CACHE, 0, 4*PAGE_BYTES + 16, 1'b1);
    compare_stream(slots, 0, "continuous read");
    note($sformatf("continuous x8 read: %0d bytes over 5 pages (4 wraps, block 100 to remapped 101) match", rx_count));

    for (int page = 0; page < 5; page++) expect_command(0, physical_row(first_row + page), $sformatf("read of page %0d", page));
    if (log_op.size() > 0) expect_command(0, physical_row(first_row + 5), "prefetch of page 5");
    expect_no_command("continuous read");

    #(T_STATUS);
    expect_status(8'h71, 8'h30, "status after the continuous read");
    note("ECCS 11 (16 corrections, threshold 14), CRNR 0 after CS# rise");
    wait_array_idle();
    ahb_expect(REG_ECC_SECTORS, 32'h1010_1010, "ECC_SECTORS");
    print_lane_cycles(1'b1);
  endtask

  // RUN: PROGRAM
  task automatic run_program();
    int plain_row, remapped_row;
    int cases [$];
    int row, column;
    logic [7:0] expected;
    power_up();
    set_mode(MODE_X8);
    plain_row = 3*64 + 5;
    remapped_row = 7*64 + 9;
    log_clear();

    // Full load in x8, read back, execute
    load_tx_from_case(PROGRAM_RANDOM);
    program_load(OP_PROGRAM_LOAD, 0, 0, PAGE_BYTES);
    #(T_STATUS);
    read_cache(OP_READ_CACHE, 0, 64, 1'b1);
    compare_load(PROGRAM_RANDOM, 0, "cache after 02h");
    read_cache(OP_READ_CACHE, 4090, 40, 1'b1);
    compare_load(PROGRAM_RANDOM, 4090, "cache after 02h");
    read_cache(OP_READ_CACHE, 4340, 28, 1'b1);
    compare_load(PROGRAM_RANDOM, 4340, "cache wrap after 02h");
    read_cache(OP_READ_CACHE, RECORD_COLUMN, 8, 1'b1);
    compare_load(PROGRAM_RANDOM, RECORD_COLUMN, "record after 02h");
    spi_command(OP_WRITE_ENABLE);
    expect_status(8'h03, 8'h02, "WEL after 06h");
    program_execute(plain_row, 1'b0, PROGRAM_RANDOM, "program x8 random page");
    note("02h x8 full page, 06h, 10h: 2,176 write beats match, parity with offset, WEL cleared, P_FAIL 0");

    // Programmed page reads back clean
    keep_capture_as_page();
    page_read(plain_row, SLOT_CAPTURED, "read back");
    check_page(SLOT_CAPTURED, "read back");
    expect_status(8'h30, 8'h00, "ECCS of the read back");
    note("programmed page reads back through 13h with no corrections");

    // Execute and erase need WEL
    row_command(OP_PROGRAM_EXECUTE, plain_row);
    wait_ready(2000.0);
    spi_command(OP_WRITE_ENABLE);
    spi_command(OP_WRITE_DISABLE);
    row_command(OP_PROGRAM_EXECUTE, plain_row);
    wait_ready(2000.0);
    row_command(OP_BLOCK_ERASE, plain_row);
    wait_ready(2000.0);
    clk_wait(200);
    expect_no_command("10h and D8h without WEL");
    expect_status(8'h03, 8'h00, "status after commands without WEL");
    note("10h and D8h without WEL are ignored, 04h clears WEL");

    // Partial load over three widths
    load_tx_from_case(PROGRAM_PARTIAL);
    set_mode(MODE_X4);
    program_load(OP_PROGRAM_LOAD, 0, 0, 512);
    set_mode(MODE_X8);
    for (int index = 0; index < 64; index++) tx_bytes[6000 + index] = random_word();
    program_load(OP_RANDOM_LOAD, 3000, 6000, 64);
    set_mode(MODE_X1);
    program_load(OP_RANDOM_LOAD, 3000, 3000, 64);
    program_load(OP_RANDOM_LOAD, 4096, 4096, 16);
    set_mode(MODE_X8);
    #(T_STATUS);
    read_cache(OP_READ_CACHE, 480, 64, 1'b1);
    compare_load(PROGRAM_PARTIAL, 480, "partial load");
    read_cache(OP_READ_CACHE, 2990, 84, 1'b1);
    compare_load(PROGRAM_PARTIAL, 2990, "partial load");
    read_cache(OP_READ_CACHE, 4090, 32, 1'b1);
    compare_load(PROGRAM_PARTIAL, 4090, "partial load");
    spi_command(OP_WRITE_ENABLE);
    array_write_stall = 25;
    program_execute(remapped_row, 1'b1, PROGRAM_PARTIAL, "program partial page with a failure");
    array_write_stall = 0;
    note("02h x4, 84h x8 then x1 over it, 84h x1 in the spare: stream matches with arr_wr_ready stalls, remapped row, P_FAIL 1");

    // All zeros
    for (int column = 0; column < PAGE_BYTES; column++) tx_bytes[column] = 8'h00;
    program_load(OP_PROGRAM_LOAD, 0, 0, PAGE_BYTES);
    spi_command(OP_WRITE_ENABLE);
    program_execute(plain_row + 1, 1'b0, PROGRAM_ZEROS, "program zeros");
    note("all-zero page: every parity field is the offset, P_FAIL back to 0");

    // 02h without data leaves a cleared buffer
    #(BUFFER_CLEAR_CYCLES * clk_period);
    program_load(OP_PROGRAM_LOAD, 0, 0, 0);
    spi_command(OP_WRITE_ENABLE);
    program_execute(plain_row + 2, 1'b0, PROGRAM_ONES, "program after an empty 02h");
    note("02h with no data bytes programs an all-FFh stream");

    // Load column counter wrap
    tx_bytes[0] = 8'h11;
    tx_bytes[1] = 8'h22;
    tx_bytes[2] = 8'h33;
    tx_bytes[3] = 8'h44;
    program_load(OP_RANDOM_LOAD, 4350, 0, 4);
    tx_bytes[4] = 8'h55;
    tx_bytes[5] = 8'h66;
    tx_bytes[6] = 8'h77;
    tx_bytes[7] = 8'h88;
    tx_bytes[8] = 8'h99;
    tx_bytes[9] = 8'hAA;
    program_load(OP_RANDOM_LOAD, 4356, 4, 6);
    #(T_STATUS);
    read_cache(OP_READ_CACHE, 4348, 16, 1'b1);
    check(rx_bytes[0] == 8'hFF && rx_bytes[1] == 8'hFF && rx_bytes[2] == 8'h11 && rx_bytes[3] == 8'h22 &&
          rx_bytes[4] == 8'h99 && rx_bytes[5] == 8'hAA && rx_bytes[6] == 8'hFF && rx_bytes[7] == 8'hFF,
          $sformatf("84h across 4351 and from 4356: %02h %02h %02h %02h, then %02h %02h %02h %02h at 0..3",
                    rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3], rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]));
    read_cache(OP_READ_CACHE, RECORD_COLUMN, 8, 1'b1);
    compare_read(SLOT_CLEARED, RECORD_COLUMN, "record columns after loads addressed to them");
    note("84h: the column counter wraps from 4351 to 0, bytes for 4352..4359 are dropped");

    // Block erase
    spi_command(OP_WRITE_ENABLE);
    array_fail_erase = 1'b1;
    row_command(OP_BLOCK_ERASE, 3*64 + 17);
    wait_ready(20000.0);
    expect_command(2, 3*64 + 17, "erase with failure");
    expect_status(8'h07, 8'h04, "E_FAIL after a failed erase");
    spi_command(OP_WRITE_ENABLE);
    array_fail_erase = 1'b0;
    row_command(OP_BLOCK_ERASE, 2047*64 + 33);
    wait_ready(20000.0);
    expect_command(2, physical_row(2047*64 + 33), "erase of a remapped block");
    expect_status(8'h07, 8'h00, "E_FAIL after a good erase");
    expect_no_command("program run");
    note("D8h: page bits kept, remap applied, E_FAIL follows arr_rsp_fail, WEL cleared");

    // Buffer 2 as HOST and as LOADING
    // After rst_n buffer 0 is HOST and 1 and 2 are clean. The 13h takes 1 and frees 0, and the
    // 02h right after it takes clean buffer 2 and frees 1. Neither FREE buffer is clean while the
    // 84h that follows streams in. Later a 13h takes 0 and frees 2, and the next 13h, while 2 is
    // still being cleared, fills 2.
    core_reset_pulse(RST_MIN_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    set_mode(MODE_X8);
    page_read(4*64, SLOT_PAGE_CLEAN, "page before the loads");
    load_tx_from_case(PROGRAM_PARTIAL);
    program_load(OP_PROGRAM_LOAD, 3000, 3000, 64);
    program_load(OP_RANDOM_LOAD, 0, 0, 512);
    program_load(OP_RANDOM_LOAD, 4096, 4096, 16);
    #(T_STATUS);
    read_cache(OP_READ_CACHE, 0, 520, 1'b1);
    compare_load(PROGRAM_PARTIAL, 0, "84h with no clean buffer");
    read_cache(OP_READ_CACHE, 2990, 84, 1'b1);
    compare_load(PROGRAM_PARTIAL, 2990, "02h right after a page read");
    spi_command(OP_WRITE_ENABLE);
    program_execute(4*64 + 1, 1'b0, PROGRAM_PARTIAL, "program right after a page read");
    page_read(4*64 + 2, SLOT_PAGE_CLEAN, "page after the program");
    page_read(4*64 + 3, SLOT_PAGE_ERR16, "page while the last HOST buffer clears");
    expect_status(8'h30, 8'h30, "ECCS of the page read while a buffer clears");
    ahb_expect(REG_ECC_SECTORS, slot_sectors(SLOT_PAGE_ERR16), "ECC_SECTORS of the page read while a buffer clears");
    check_page(SLOT_PAGE_ERR16, "page read while a buffer clears");
    expect_no_command("buffer 2");
    note("02h and 84h right after 13h, program, then two 13h close together: loads, stream and corrections match");

    // Copy-back after a cancelled continuous read
    // After rst_n the first 13h takes clean buffer 1 and its prefetch takes buffer 0, which is
    // still being cleared. The second 13h takes buffer 0 and its prefetch buffer 1, so each of
    // the two is HOST once while the other holds the READY page. The 84h ends the continuous
    // read there, and the 10h must program the HOST page with the 84h bytes in its unprotected
    // spare.
    core_reset_pulse(RST_MIN_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    set_mode(MODE_X8);
    set_feature(FEATURE_CONFIG, 8'h01);
    cases = '{SLOT_PAGE_ERR16, SLOT_PAGE_CLEAN};
    foreach (cases[index]) begin
      row = 6*64 + 4*index;
      column = (index == 0) ? PAGE_BYTES - 128 : PAGE_BYTES - 8;
      array_place(row + 1, SLOT_PAGE_SPARE);
      wait_array_idle();
      log_clear();
      page_read(row, cases[index], $sformatf("copy-back %0d page", index));
      wait_array_idle();
      clk_wait(READY_AFTER_LAST_BEAT);
      expect_command(0, physical_row(row + 1), $sformatf("copy-back %0d prefetch", index));
      for (int position = 0; position < 8; position++) tx_bytes[position] = random_word();
      program_load(OP_RANDOM_LOAD, column, 0, 8);
      #(T_STATUS);
      read_cache(OP_READ_CACHE, column - 8, 16, 1'b1);
      for (int position = 0; position < 16; position++) begin
        expected = (position < 8) ? page_byte(cases[index], column - 8 + position) : tx_bytes[position - 8];
        check(rx_bytes[position] == expected, $sformatf("copy-back %0d: column %0d reads %02h after 84h, expected %02h",
                                                        index, column - 8 + position, rx_bytes[position], expected));
      end
      spi_command(OP_WRITE_ENABLE);
      row_command(OP_PROGRAM_EXECUTE, row + 2);
      wait_ready(150000.0);
      expect_command(1, physical_row(row + 2), $sformatf("copy-back %0d program", index));
      check_copy_back(cases[index], column, 8, $sformatf("copy-back %0d", index));
      expect_status(8'h0F, 8'h00, $sformatf("copy-back %0d status", index));
      expect_no_command($sformatf("copy-back %0d", index));
    end
    note("13h with CONT 1, 84h into the spare with the next page READY, 10h: HOST pages from buffers 1 and 0 programmed");

    // Dropped READY pages
    // A READY page dropped by a CS# rise or by FFh must go back to FREE and be cleared, and must
    // not be offered again. A buffer that stayed READY would leave two buffers to rotate: the 02h
    // straight after the following page read would then wait for a clear and drop the bytes that
    // overflow the load queue, and a second such drop would leave no buffer for a page read.
    // After rst_n the two drops and the continuous read after them put buffers 0, 2 and 1 in the
    // READY role in turn.
    core_reset_pulse(RST_MIN_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    set_mode(MODE_X8);
    for (int page = 0; page < 8; page++) array_place(20*64 + page, SLOT_STREAM + page);
    for (int round = 0; round < 2; round++) begin
      row = 20*64 + 3*round;
      set_feature(FEATURE_CONFIG, 8'h01);
      wait_array_idle();
      log_clear();
      page_read(row, SLOT_STREAM + 3*round, $sformatf("drop %0d page", round));
      wait_array_idle();
      clk_wait(READY_AFTER_LAST_BEAT);
      expect_command(0, row + 1, $sformatf("drop %0d prefetch", round));
      if (round == 0) begin
        read_cache(OP_READ_CACHE, 0, 8, 1'b1);
        compare_read(SLOT_STREAM, 0, "read whose CS# rise drops the READY page");
      end else begin
        spi_command(OP_RESET);
      end
      #(T_STATUS);
      read_cache(OP_READ_CACHE, 4344, 16, 1'b1);
      compare_stream('{SLOT_STREAM + 3*round}, 4344, $sformatf("wrap after drop %0d", round));
      #(T_STATUS);
      expect_status(8'h40, 8'h40, $sformatf("CRNR at the wrap after drop %0d: the dropped page was offered", round));

      set_feature(FEATURE_CONFIG, 8'h00);
      page_read(row + 2, SLOT_STREAM + 3*round + 2, $sformatf("page read after drop %0d", round));
      load_tx_from_case(PROGRAM_PARTIAL);
      program_load(OP_PROGRAM_LOAD, 0, 0, 512);
      #(T_STATUS);
      read_cache(OP_READ_CACHE, 0, 520, 1'b1);
      compare_load(PROGRAM_PARTIAL, 0, $sformatf("02h right after the page read after drop %0d", round));
      expect_no_command($sformatf("drop %0d", round));
    end

    set_feature(FEATURE_CONFIG, 8'h01);
    wait_array_idle();
    log_clear();
    page_read(20*64 + 6, SLOT_STREAM + 6, "continuous read after two drops");
    wait_array_idle();
    clk_wait(READY_AFTER_LAST_BEAT);
    expect_command(0, 20*64 + 7, "prefetch after two drops");
    read_cache(OP_READ_CACHE, 4320, 64, 1'b1);
    compare_stream('{SLOT_STREAM + 6, SLOT_STREAM + 7}, 4320, "wrap to a refilled buffer after two drops");
    #(T_STATUS);
    expect_status(8'h40, 8'h00, "CRNR after a wrap to a refilled buffer");
    set_feature(FEATURE_CONFIG, 8'h00);
    wait_array_idle();
    if (log_op.size() > 0) expect_command(0, 20*64 + 8, "prefetch after the wrap");
    expect_no_command("continuous read after two drops");
    note("READY pages dropped by CS# and by FFh: the wrap misses, 02h right after the next 13h keeps its bytes, a later wrap streams the new page");
  endtask

  // RUN: PAGE READ
  task automatic run_page_read();
    int cases [$];
    int positions [$];
    int lane_time [2];
    int row;
    logic [31:0] register;
    power_up();
    set_mode(MODE_X8);
    cases = '{SLOT_PAGE_CLEAN, SLOT_PAGE_ERR16, SLOT_PAGE_ERR17, SLOT_PAGE_SPARE, SLOT_PAGE_EDGES,
              SLOT_ECCS_13, SLOT_ECCS_14, SLOT_ECCS_15};
    row = 200*64;
    foreach (cases[index]) begin
      page_read(row + index, cases[index], slot_name(cases[index]));
      expect_status(8'h31, {2'b00, slot_eccs(cases[index]), 4'h0}, {slot_name(cases[index]), " ECCS"});
      ahb_expect(REG_ECC_SECTORS, slot_sectors(cases[index]), {slot_name(cases[index]), " ECC_SECTORS"});
      ahb_read(REG_STATUS, register);
      check(register[5:4] == slot_eccs(cases[index]), $sformatf("STATUS[5:4] %b after %s", register[5:4], slot_name(cases[index])));
      check_page(cases[index], slot_name(cases[index]));
      note($sformatf("%s: 4,352 bytes, record 4352..4359 and ECCS %b match", slot_name(cases[index]), slot_eccs(cases[index])));
    end

    // Column counter
    read_cache(OP_READ_CACHE, 4340, 24, 1'b1);
    compare_read(SLOT_ECCS_15, 4340, "wrap at 4351");
    read_cache(OP_READ_CACHE, 8186, 10, 1'b1);
    compare_read(SLOT_ECCS_15, 8186, "wrap at 8191");
    read_cache(OP_READ_CACHE, 4357, 7, 1'b1);
    compare_read(SLOT_ECCS_15, 4357, "wrap at 4359");
    read_cache(OP_READ_CACHE_SLOW, 1020, 40, 1'b1);
    compare_read(SLOT_ECCS_15, 1020, "03h");
    set_mode(MODE_X4);
    read_cache(OP_READ_CACHE, 2044, 12, 1'b1);
    compare_read(SLOT_ECCS_15, 2044, "x4 read");
    set_mode(MODE_X1);
    read_cache(OP_READ_CACHE, 4348, 10, 1'b1);
    compare_read(SLOT_ECCS_15, 4348, "x1 read");
    set_mode(MODE_X8);
    note("column wraps 4351, 4359 and 8191 to 0; 03h; x4 and x1 reads");

    // Threshold register
    ahb_write(REG_ECC_THRESHOLD, 16);
    page_read(row + 20, SLOT_ECCS_15, "eccs_15, threshold 16");
    expect_status(8'h30, 8'h10, "ECCS with largest count 15 and threshold 16");
    ahb_write(REG_ECC_THRESHOLD, 13);
    page_read(row + 21, SLOT_ECCS_13, "eccs_13, threshold 13");
    expect_status(8'h30, 8'h30, "ECCS with largest count 13 and threshold 13");
    ahb_write(REG_ECC_THRESHOLD, 0);
    page_read(row + 22, SLOT_PAGE_CLEAN, "page_clean, threshold 0");
    expect_status(8'h30, 8'h00, "ECCS of a clean page with threshold 0");
    page_read(row + 23, SLOT_ECCS_14, "eccs_14, threshold 0");
    expect_status(8'h30, 8'h30, "ECCS with threshold 0");
    note("ECCS follows ECC_THRESHOLD: 15 below 16 gives 01, 13 at 13 gives 11, clean page 00");
    print_lane_cycles(1'b0);

    // The same flips in codeword 0 and in codeword 1
    // Both codewords have the same syndromes, so lanes 0 and 1 must take the same time over them.
    ahb_write(REG_ECC_THRESHOLD, 14);
    positions = '{3, 517, 1030, 1999, 2600, 3333, 3801, 4100};
    copy_slot(SLOT_LANE_EVEN, SLOT_PAGE_CLEAN);
    copy_slot(SLOT_LANE_ODD, SLOT_PAGE_CLEAN);
    foreach (positions[index]) begin
      flip_stream_bit(SLOT_LANE_EVEN, 0, positions[index]);
      flip_stream_bit(SLOT_LANE_ODD, 1, positions[index]);
    end
    set_sectors(SLOT_LANE_EVEN, 32'h0000_0008, 14);
    set_sectors(SLOT_LANE_ODD, 32'h0000_0800, 14);
    cases = '{SLOT_LANE_EVEN, SLOT_LANE_ODD};
    foreach (cases[index]) begin
      ahb_write(REG_LANE_CYCLES, 32'h0);
      page_read(row + 30 + index, cases[index], slot_name(cases[index]));
      expect_status(8'h31, {2'b00, slot_eccs(cases[index]), 4'h0}, {slot_name(cases[index]), " ECCS"});
      ahb_expect(REG_ECC_SECTORS, slot_sectors(cases[index]), {slot_name(cases[index]), " ECC_SECTORS"});
      read_cache(OP_READ_CACHE, 1024*index, 528, 1'b1);
      compare_read(cases[index], 1024*index, slot_name(cases[index]));
      read_cache(OP_READ_CACHE, RECORD_COLUMN, 8, 1'b1);
      compare_read(cases[index], RECORD_COLUMN, {slot_name(cases[index]), " record"});
      ahb_read(REG_LANE_CYCLES, register);
      lane_time[index] = register[10:0];
    end
    // The search tests 8 positions a cycle from position 0, so the root at 4100 takes 512 cycles.
    check(lane_time[1] >= 4100 / 8, $sformatf("lane time %0d for codeword 1 with its last flip at 4100", lane_time[1]));
    check(lane_time[0] == lane_time[1],
          $sformatf("lane time %0d for flips in codeword 0 but %0d for the same flips in codeword 1", lane_time[0], lane_time[1]));
    note($sformatf("8 flips in codeword 0, then in codeword 1: corrected, lane time %0d in both lanes", lane_time[0]));

    // Both lanes hand over 16 corrections at once
    // The last root of codeword 0 is 4,224 positions (528 search cycles) after that of codeword 1,
    // which ends 528 beats later, so both verdicts come in the same cycles. The search starts at
    // the shortened code's first position (p = 0) and tests 8 positions a cycle, so the root at
    // p = 7012 cannot be corrected before 7012 / 8 + 1 = 877 cycles of lane time.
    copy_slot(SLOT_LANE_BOTH, SLOT_PAGE_CLEAN);
    for (int index = 0; index < 16; index++) begin
      flip_stream_bit(SLOT_LANE_BOTH, 0, 7 + 467*index);
      flip_stream_bit(SLOT_LANE_BOTH, 1, 13 + 185*index);
    end
    set_sectors(SLOT_LANE_BOTH, 32'h0000_1010, 14);
    ahb_write(REG_LANE_CYCLES, 32'h0);
    page_read(row + 32, SLOT_LANE_BOTH, slot_name(SLOT_LANE_BOTH));
    expect_status(8'h31, 8'h30, "lane_both ECCS");
    ahb_expect(REG_ECC_SECTORS, slot_sectors(SLOT_LANE_BOTH), "lane_both ECC_SECTORS");
    read_cache(OP_READ_CACHE, 0, 2048, 1'b1);
    compare_read(SLOT_LANE_BOTH, 0, "lane_both");
    read_cache(OP_READ_CACHE, RECORD_COLUMN, 8, 1'b1);
    compare_read(SLOT_LANE_BOTH, RECORD_COLUMN, "lane_both record");
    ahb_read(REG_LANE_CYCLES, register);
    check(register[10:0] <= LANE_CYCLE_LIMIT, $sformatf("lane time %0d with both lanes correcting at once", register[10:0]));
    check(register[10:0] >= 7012 / 8 + 1, $sformatf("lane time %0d, below the 877 cycles codeword 0 needs to reach p = 7012", register[10:0]));
    note($sformatf("16 flips in codewords 0 and 1 with verdicts together: corrected, lane time %0d", register[10:0]));

    // The same hand-over at the ends of the codewords
    // Codeword 0 has a flip in its last bit (p = 8447), which the search reaches after
    // 8,448 / 8 = 1,056 cycles, so LANE_CYCLES, the largest lane time over the codewords, must
    // never read less. The second page also flips p = 8440 in codewords 2 and 3, so both lanes
    // search to the end of their second codeword as well.
    copy_slot(SLOT_LANE_LATE, SLOT_PAGE_CLEAN);
    for (int index = 0; index < 16; index++) begin
      flip_stream_bit(SLOT_LANE_LATE, 0, 8447 - 467*index);
      flip_stream_bit(SLOT_LANE_LATE, 1, 4223 - 185*index);
    end
    set_sectors(SLOT_LANE_LATE, 32'h0000_1010, 14);
    copy_slot(SLOT_LANE_ALL, SLOT_LANE_LATE);
    flip_stream_bit(SLOT_LANE_ALL, 2, 8440);
    flip_stream_bit(SLOT_LANE_ALL, 3, 8440);
    set_sectors(SLOT_LANE_ALL, 32'h0101_1010, 14);
    cases = '{SLOT_LANE_LATE, SLOT_LANE_ALL};
    foreach (cases[index]) begin
      ahb_write(REG_LANE_CYCLES, 32'h0);
      page_read(row + 33 + index, cases[index], slot_name(cases[index]));
      expect_status(8'h31, 8'h30, {slot_name(cases[index]), " ECCS"});
      ahb_expect(REG_ECC_SECTORS, slot_sectors(cases[index]), {slot_name(cases[index]), " ECC_SECTORS"});
      check_page(cases[index], slot_name(cases[index]));
      ahb_read(REG_LANE_CYCLES, register);
      lane_time[index] = register[10:0];
      $display("FIGURE lane_cycles %0d", register[10:0]);
      check(register[10:0] >= 8448 / 8,
            $sformatf("%s: lane time %0d, below the 1,056 cycles codeword 0 needs to reach p = 8447", slot_name(cases[index]), register[10:0]));
      check(register[10:0] <= LANE_CYCLE_LIMIT,
            $sformatf("%s: lane time %0d with both lanes handing over 16 corrections at once", slot_name(cases[index]), register[10:0]));
    end
    note($sformatf("16 flips ending at p = 8447 and 4223, then with p = 8440 in codewords 2 and 3: lane time %0d and %0d",
                   lane_time[0], lane_time[1]));
  endtask

  // RUN: ERASED
  task automatic run_erased();
    int cases [$];
    power_up();
    set_mode(MODE_X8);
    cases = '{SLOT_ERASED_CLEAN, SLOT_ERASED_FLIP16, SLOT_ERASED_FLIP17};
    foreach (cases[index]) begin
      page_read(300*64 + index, cases[index], slot_name(cases[index]));
      expect_status(8'h31, {2'b00, slot_eccs(cases[index]), 4'h0}, {slot_name(cases[index]), " ECCS"});
      ahb_expect(REG_ECC_SECTORS, slot_sectors(cases[index]), {slot_name(cases[index]), " ECC_SECTORS"});
      check_page(cases[index], slot_name(cases[index]));
      note($sformatf("%s: page, record and ECCS %b match", slot_name(cases[index]), slot_eccs(cases[index])));
    end
    page_read(1234*64 + 7, SLOT_ERASED_CLEAN, "never-written row");
    read_cache(OP_READ_CACHE, 4100, 140, 1'b1);
    compare_read(SLOT_ERASED_CLEAN, 4100, "never-written row");
    expect_status(8'h30, 8'h00, "ECCS of a never-written row");
    note("erased pages: 0 and 16 flips read FFh, 17 flips uncorrectable and left as read");
    print_lane_cycles(1'b0);
  endtask

  // RUN: DUMMY
  task automatic run_dummy();
    logic [7:0] value;
    power_up();
    page_read(400*64 + 1, SLOT_PAGE_ERR16, "page for the cache");
    for (int mode = MODE_X1; mode <= MODE_X8; mode++) begin
      set_mode(mode);
      read_cache(OP_READ_CACHE, 1023, 3, 1'b1);
      compare_read(SLOT_PAGE_ERR16, 1023, "0Bh");
      note($sformatf("0Bh %s: A %0d, first launch %0d, D %0d", mode_name(mode), spi_address_edge, spi_launch_edge, measured_dummy));
      read_cache(OP_READ_CACHE_SLOW, 4351, 2, 1'b1);
      compare_read(SLOT_PAGE_ERR16, 4351, "03h");
      note($sformatf("03h %s: A %0d, first launch %0d, D %0d", mode_name(mode), spi_address_edge, spi_launch_edge, measured_dummy));
      get_feature_bytes(FEATURE_IO_MODE, 2);
      check(rx_bytes[0] == 8'(mode) && rx_bytes[1] == 8'(mode), $sformatf("D0h reads %02h %02h in %s", rx_bytes[0], rx_bytes[1], mode_name(mode)));
      note($sformatf("0Fh %s: A %0d, first launch %0d, D %0d", mode_name(mode), spi_address_edge, spi_launch_edge, measured_dummy));
      read_id(4);
      check(rx_bytes[0] == trim_id[7:0] && rx_bytes[1] == trim_id[15:8] && rx_bytes[2] == trim_id[23:16] && rx_bytes[3] == trim_id[7:0],
            $sformatf("Read ID gives %02h %02h %02h %02h", rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]));
      note($sformatf("9Fh %s: A %0d, first launch %0d, D %0d", mode_name(mode), spi_address_edge, spi_launch_edge, measured_dummy));
    end

    // Read From Cache right after 13h
    row_command(OP_PAGE_READ, 400*64 + 2);
    read_cache(OP_READ_CACHE, 0, 4, 1'b0);
    wait_ready(150000.0);
    expect_command(0, 400*64 + 2, "second page");
    read_cache(OP_READ_CACHE, 0, 4, 1'b1);
    compare_read(SLOT_ERASED_CLEAN, 0, "read after OIP fell");
    note("0Bh while busy leaves DQ disabled; served once a poll has shown OIP 0");

    // Unknown opcode and unknown features
    host_clear();
    request_bytes = '{8'h5A, 8'h00, 8'h00};
    request_address_bytes = 3;
    request_dummy = READ_CACHE_DUMMY;
    request_out_count = 2;
    request_served = 1'b0;
    host_transaction();
    get_feature(8'h20, value);
    check(value == 8'h00, $sformatf("unknown feature reads %02h", value));
    set_feature(FEATURE_PROTECTION, 8'hFF);
    get_feature(FEATURE_PROTECTION, value);
    check(value == 8'h00, $sformatf("A0h reads %02h", value));
    set_feature(FEATURE_IO_MODE, 8'h03);
    get_feature(FEATURE_IO_MODE, value);
    check(value == 8'h02, $sformatf("D0h reads %02h after a write of 11", value));
    set_feature(FEATURE_CONFIG, 8'hFF);
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'h01, $sformatf("B0h reads %02h after a write of FFh", value));
    note("unknown opcode silent, A0h and unknown features read 00h, D0h ignores 11, B0h keeps bit 0 only");
  endtask

  // RUN: AHB REMAP
  task automatic run_ahb_remap();
    int offsets [$];
    logic [31:0] value, entry_old, entry_new;
    logic [31:0] written, expected;
    logic [31:0] entries_written [0:63];
    logic [11:0] address;
    logic [10:0] bad_block, spare_block;
    int old_row, new_row, trial_row, offers;
    realtime rise;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (8) @(posedge hclk);
    release_fabric_reset();
    release_core_reset();
    repeat (2) @(posedge hclk);
    outputs_defined = 1'b1;

    // Reset values
    ahb_expect(REG_ID, BLOCK_ID, "ID");
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL reset");
    ahb_expect(REG_STATUS, 32'h1, "STATUS with READY 0");
    ahb_expect(REG_ECC_THRESHOLD, 32'hE, "ECC_THRESHOLD reset");
    ahb_expect(REG_ECC_SECTORS, 32'h0, "ECC_SECTORS reset");
    ahb_expect(REG_LANE_CYCLES, 32'h0, "LANE_CYCLES reset");
    ahb_expect(REG_TRIM_ID, 32'h0, "TRIM_ID reset");
    ahb_expect(REG_TRIM_CONFIG, 32'h0, "TRIM_CONFIG reset");
    // Only the valid bits have a reset; the block fields are undefined until written.
    for (int index = 0; index < 64; index++) ahb_expect_masked(REG_BBT + 12'(4*index), 32'h8000_0000, 32'h0, $sformatf("BBT[%0d] valid after reset", index));
    note("reset values: ID 53430100h, STATUS OIP with READY 0, threshold 0Eh, table valid bits and everything else 0");

    // Writable bits and read-only registers
    offsets = '{'h018, 'h01C, 'h028, 'h02C, 'h040, 'h0FC, 'h200, 'h7FC, 'hFFC};
    foreach (offsets[index]) begin
      ahb_write(12'(offsets[index]), 32'hFFFF_FFFF);
      ahb_expect(12'(offsets[index]), 32'h0, "unused offset");
    end
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, BLOCK_ID, "ID after a write");
    ahb_write(REG_ECC_SECTORS, 32'hFFFF_FFFF);
    ahb_expect(REG_ECC_SECTORS, 32'h0, "ECC_SECTORS after a write");
    ahb_write(REG_ECC_THRESHOLD, 32'hFFFF_FFFF);
    ahb_expect(REG_ECC_THRESHOLD, 32'h1F, "ECC_THRESHOLD bits");
    ahb_write(REG_TRIM_ID, 32'hFFFF_FFFF);
    ahb_expect(REG_TRIM_ID, 32'h00FF_FFFF, "TRIM_ID bits");
    ahb_write(REG_TRIM_CONFIG, 32'hFFFF_FFFF);
    ahb_expect(REG_TRIM_CONFIG, 32'h1, "TRIM_CONFIG bits");
    ahb_write(REG_BBT + 12'h0FC, 32'hFFFF_FFFF);
    ahb_expect(REG_BBT + 12'h0FC, 32'h87FF_07FF, "BBT[63] bits");
    ahb_write(REG_BBT + 12'h0FC, 32'h0);
    ahb_write(REG_TRIM_CONFIG, 32'h0);
    note("unused offsets read 0, read-only registers ignore writes, only defined bits are kept");

    // Reads right behind a write to the same register
    offsets = '{REG_ID, REG_STATUS, REG_ECC_THRESHOLD, REG_ECC_SECTORS, REG_LANE_CYCLES, REG_TRIM_ID, REG_TRIM_CONFIG,
                'h018, 'h0FC, REG_CONTROL};
    foreach (offsets[index]) begin
      for (int pass = 0; pass < 3; pass++) begin
        written = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : random_word();
        case (12'(offsets[index]))
          REG_ID:            expected = BLOCK_ID;
          REG_STATUS:        expected = 32'h1;
          REG_ECC_THRESHOLD: expected = written & 32'h1F;
          REG_TRIM_ID:       expected = written & 32'h00FF_FFFF;
          REG_TRIM_CONFIG:   expected = written & 32'h1;
          REG_CONTROL:       expected = written & 32'h1;
          default:           expected = 32'h0;
        endcase
        ahb_write_read(12'(offsets[index]), 3'd2, written, value);
        check(value == expected, $sformatf("read right behind a write of %08h to %03h returned %08h, expected %08h",
                                           written, offsets[index], value, expected));
        ahb_expect(12'(offsets[index]), expected, $sformatf("register %03h after a write of %08h", offsets[index], written));
      end
    end
    ahb_write(REG_CONTROL, 32'h0);
    ahb_write(REG_TRIM_ID, 32'h0);
    ahb_write(REG_TRIM_CONFIG, 32'h0);
    ahb_write(REG_ECC_THRESHOLD, 32'hE);
    note("a read in the data phase of a write to its register returns the written bits, LANE_CYCLES 0");

    // Byte and halfword lanes
    ahb_write(REG_TRIM_ID, 32'h0);
    ahb_write_sized(REG_TRIM_ID + 12'd0, 3'd0, 32'hEEEE_EE11);
    ahb_expect(REG_TRIM_ID, 32'h0000_0011, "byte 0");
    ahb_write_sized(REG_TRIM_ID + 12'd1, 3'd0, 32'hEEEE_22EE);
    ahb_expect(REG_TRIM_ID, 32'h0000_2211, "byte 1");
    ahb_write_sized(REG_TRIM_ID + 12'd2, 3'd0, 32'hEE33_EEEE);
    ahb_expect(REG_TRIM_ID, 32'h0033_2211, "byte 2");
    ahb_write(REG_BBT + 12'h028, 32'h0);
    ahb_write_sized(REG_BBT + 12'h028 + 12'd3, 3'd0, 32'h80EE_EEEE);
    ahb_expect(REG_BBT + 12'h028, 32'h8000_0000, "table byte 3");
    ahb_write_sized(REG_BBT + 12'h028 + 12'd2, 3'd1, 32'h0123_EEEE);
    ahb_expect(REG_BBT + 12'h028, 32'h0123_0000, "table halfword 1");
    ahb_write_sized(REG_BBT + 12'h028, 3'd1, 32'hEEEE_0456);
    ahb_expect(REG_BBT + 12'h028, 32'h0123_0456, "table halfword 0");
    ahb_write_sized(REG_BBT + 12'h028 + 12'd1, 3'd0, 32'hEEEE_07EE);
    ahb_expect(REG_BBT + 12'h028, 32'h0123_0756, "table byte 1");
    ahb_write(REG_BBT + 12'h028, 32'h0);
    note("byte and halfword writes change only their lanes");

    // Every table entry, by word, byte and halfword
    // Each write inverts the lanes it writes and offers the inverse of the entry on the others, so a
    // lane that is written when it should not be, or not written, shows in the read behind it.
    for (int index = 0; index < 64; index++) begin
      address = REG_BBT + 12'(4*index);
      expected = random_word() & ENTRY_FIELDS;
      for (int step = 0; step < 8; step++) begin
        written = ~expected;
        if (step < 2) begin
          expected = written & ENTRY_FIELDS;
          ahb_write_read(address, 3'd2, written, value);
        end else if (step < 6) begin
          expected[8*(step - 2) +: 8] = written[8*(step - 2) +: 8] & ENTRY_FIELDS[8*(step - 2) +: 8];
          ahb_write_read(address + 12'(step - 2), 3'd0, written, value);
        end else begin
          expected[16*(step - 6) +: 16] = written[16*(step - 6) +: 16] & ENTRY_FIELDS[16*(step - 6) +: 16];
          ahb_write_read(address + 12'(2*(step - 6)), 3'd1, written, value);
        end
        check(value == expected, $sformatf("BBT[%0d] step %0d: read behind the write returned %08h, expected %08h",
                                           index, step, value, expected));
      end
      entries_written[index] = expected;
    end
    for (int index = 0; index < 64; index++)
      ahb_expect(REG_BBT + 12'(4*index), entries_written[index], $sformatf("BBT[%0d] after word, byte and halfword writes", index));
    fabric_reset_pulse(HRST_MIN_CYCLES);
    for (int index = 0; index < 64; index++)
      ahb_expect(REG_BBT + 12'(4*index), entries_written[index] & 32'h7FFF_FFFF, $sformatf("BBT[%0d] after hrst_n", index));
    for (int index = 0; index < 64; index++) ahb_write(REG_BBT + 12'(4*index), 32'h0);
    note("every table entry takes words, bytes and halfwords in its own lanes; hrst_n clears only the valid bits");

    // Power-up load with a table
    for (int index = 0; index < 64; index++) table_plan[index] = 32'h0;
    table_plan[2] = table_entry(1'b1, 300, 1500);
    table_plan[3] = table_entry(1'b1, 300, 1501);
    table_plan[4] = table_entry(1'b0, 301, 1502);
    table_plan[63] = table_entry(1'b1, 302, 1503);
    sequencer_load();
    for (int index = 0; index < 64; index++) ahb_expect(REG_BBT + 12'(4*index), table_mirror[index], $sformatf("BBT[%0d]", index));
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL");
    wait_ready(20000.0);
    ahb_expect(REG_STATUS, 32'h100, "STATUS when ready");
    set_mode(MODE_X8);
    log_clear();

    // Every array command goes through the table
    page_read(300*64 + 5, SLOT_ERASED_CLEAN, "read of block 300");
    check(physical_row(300*64 + 5) == 1500*64 + 5, "bench remap of block 300");
    page_read(301*64 + 6, SLOT_ERASED_CLEAN, "read of block 301, invalid entry");
    check(physical_row(301*64 + 6) == 301*64 + 6, "bench remap of block 301");
    page_read(302*64 + 7, SLOT_ERASED_CLEAN, "read of block 302, entry 63");
    page_read(299*64 + 8, SLOT_ERASED_CLEAN, "read of block 299");
    spi_command(OP_WRITE_ENABLE);
    row_command(OP_PROGRAM_EXECUTE, 300*64 + 9);
    wait_ready(150000.0);
    expect_command(1, 1500*64 + 9, "program of block 300");
    spi_command(OP_WRITE_ENABLE);
    row_command(OP_PROGRAM_EXECUTE, 299*64 + 1);
    wait_ready(150000.0);
    expect_command(1, 299*64 + 1, "program of block 299");
    spi_command(OP_WRITE_ENABLE);
    row_command(OP_BLOCK_ERASE, 302*64);
    wait_ready(20000.0);
    expect_command(2, 1503*64, "erase of block 302");
    spi_command(OP_WRITE_ENABLE);
    row_command(OP_BLOCK_ERASE, 303*64 + 63);
    wait_ready(20000.0);
    expect_command(2, 303*64 + 63, "erase of block 303");
    ahb_read(REG_STATUS, value);
    check(value == 32'h100, $sformatf("STATUS %08h after a good erase", value));
    note("read, program and erase: first valid entry remaps, invalid and missing entries pass the row");

    // Every entry remaps, each spare bit once at 0 and once at 1
    array_erase_cycles = 8;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 64; index++) begin
        bad_block = {6'(index), 5'b01010} ^ {11{pass[0]}};
        spare_block = 11'(index * 299 + 1234) ^ {11{pass[0]}};
        table_write(index, table_entry(1'b1, bad_block, spare_block));
      end
      for (int index = 0; index < 64; index++) begin
        bad_block = {6'(index), 5'b01010} ^ {11{pass[0]}};
        spare_block = 11'(index * 299 + 1234) ^ {11{pass[0]}};
        spi_command(OP_WRITE_ENABLE);
        row_command(OP_BLOCK_ERASE, {bad_block, 6'(index)});
        wait_ready(20000.0);
        expect_command(2, {spare_block, 6'(index)}, $sformatf("erase through BBT[%0d], pass %0d", index, pass));
      end
    end
    for (int index = 0; index < 64; index++) table_write(index, table_plan[index]);
    array_erase_cycles = 200;
    expect_no_command("erases through every entry");
    note("erases through each of the 64 entries give its spare block, with every spare bit seen at 0 and 1");

    // Table write finished before the command
    table_write(20, table_entry(1'b1, 310, 1600));
    page_read(310*64 + 1, SLOT_ERASED_CLEAN, "read after the table write");
    check(physical_row(310*64 + 1) == 1600*64 + 1, "bench remap of block 310");

    // Table write after arr_cmd_valid rose
    array_refuse = 1'b1;
    fork
      row_command(OP_PAGE_READ, 310*64 + 2);
      begin
        while (!arr_cmd_valid) @(clk_sample);
        ahb_write(REG_BBT + 12'(4*20), table_entry(1'b1, 310, 1601));
        ahb_write(REG_BBT + 12'(4*21), table_entry(1'b1, 311, 1700));
        offers = 0;
        repeat (20) begin
          @(clk_sample);
          if (arr_cmd_valid) begin
            offers++;
            check(arr_cmd_row == 1600*64 + 2, $sformatf("refused command offered again with row %05h after the table write", arr_cmd_row));
          end
        end
        check(offers > 0, "refused command not offered again");
        array_refuse = 1'b0;
      end
    join
    wait_ready(150000.0);
    expect_command(0, 1600*64 + 2, "read with the write after arr_cmd_valid");
    table_mirror[20] = table_entry(1'b1, 310, 1601);
    table_mirror[21] = table_entry(1'b1, 311, 1700);
    page_read(310*64 + 3, SLOT_ERASED_CLEAN, "read with the new entry");
    note("table write before the command gives the new entry, after arr_cmd_valid the old one");

    // Table writes swept across the remap
    for (int trial = 0; trial < 16; trial++) begin
      entry_old = table_mirror[20];
      entry_new = table_entry(1'b1, 310, 1610 + trial);
      old_row = {entry_old[10:0], 6'(trial)};
      new_row = {entry_new[10:0], 6'(trial)};
      trial_row = 310*64 + trial;
      spi_command(OP_WRITE_ENABLE);
      fork
        row_command(OP_BLOCK_ERASE, trial_row);
        begin
          @(negedge host_cs_n);
          #(20.0 * 3 + 6.0 * trial);
          ahb_write(REG_BBT + 12'(4*20), entry_new);
        end
      join
      wait_ready(20000.0);
      check(log_op.size() == 1 && log_op[0] == 2 && (log_row[0] == old_row || log_row[0] == new_row),
            $sformatf("table write across a remap, trial %0d: row %05h, old %05h, new %05h", trial,
                      log_row.size() ? log_row[0] : -1, old_row, new_row));
      rise = log_time[0];
      if (ahb_data_end_time <= rise - 8.0 * clk_period)
        check(log_row[0] == new_row, $sformatf("trial %0d: write ended %0.1f ns before arr_cmd_valid rose, old entry used",
                                               trial, rise - ahb_data_end_time));
      if (ahb_address_time > rise)
        check(log_row[0] == old_row, $sformatf("trial %0d: write began %0.1f ns after arr_cmd_valid rose, new entry used",
                                               trial, ahb_address_time - rise));
      log_clear();
      table_mirror[20] = entry_new;
    end
    note("table writes swept across the remap of an erase: each command used the old or the new entry, as the timing rule says");

    // No array command without READY
    ahb_write(REG_CONTROL, 32'h0);
    repeat (4) @(posedge hclk);
    ahb_read(REG_STATUS, value);
    check(value[8] == 1'b0 && value[0] == 1'b1, $sformatf("STATUS %08h with READY cleared", value));
    row_command(OP_PAGE_READ, 299*64);
    expect_status(8'h01, 8'h01, "OIP with READY 0");
    clk_wait(300);
    expect_no_command("13h with READY 0");
    ahb_write(REG_CONTROL, 32'h1);
    wait_ready(20000.0);
    clk_wait(300);
    expect_no_command("13h taken while READY was 0");
    note("with CONTROL.READY 0 the core is busy and sends no array command");

    // Status view and lane figure write-clear
    spi_command(OP_WRITE_ENABLE);
    repeat (4) @(posedge hclk);
    ahb_expect(REG_STATUS, 32'h102, "STATUS with WEL");
    spi_command(OP_WRITE_DISABLE);
    page_read(320*64, SLOT_PAGE_ERR16, "page with corrections");
    repeat (4) @(posedge hclk);
    ahb_expect(REG_STATUS, REVISION_B ? 32'h1_0130 : 32'h130, "STATUS with ECCS 11");
    ahb_read(REG_LANE_CYCLES, value);
    check(value[10:0] != 0 && value[31:11] == 0, $sformatf("LANE_CYCLES %08h after a corrected page", value));
    $display("FIGURE lane_cycles %0d", value[10:0]);
    ahb_write(REG_LANE_CYCLES, 32'h0);
    repeat (3) @(posedge hclk);
    ahb_expect(REG_LANE_CYCLES, 32'h0, "LANE_CYCLES after a write");
    note("STATUS shows WEL, ECCS and READY; LANE_CYCLES clears on a write");
  endtask

  // RUN: RESET CORE
  task automatic run_reset_core();
    logic [7:0] value;
    int slots [$];
    int abandoned_before, programs_before;
    power_up();
    set_mode(MODE_X8);
    log_clear();

    // Page fill
    array_place(500*64, SLOT_PAGE_ERR16);
    row_command(OP_PAGE_READ, 500*64);
    wait_array_beats(ARRAY_READ, 1000, "page fill before rst_n");
    abandoned_before = array_abandoned;
    core_reset_pulse(RST_MIN_CYCLES);
    check(array_abandoned == abandoned_before + 1, "array read not abandoned by the core reset");
    get_status(value);
    check(value == 8'h01, $sformatf("first command after rst_n: status %02h, expected OIP alone", value));
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    expect_command(0, 500*64, "read before the reset");
    expect_no_command("after the reset in a fill");
    get_feature(FEATURE_IO_MODE, value);
    check(value == 8'h00, $sformatf("I/O mode %02h after rst_n", value));
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'(trim_cont), $sformatf("CONT %02h after rst_n, TRIM_CONFIG[0] %0d", value, trim_cont));
    read_cache(OP_READ_CACHE, 4350, 12, 1'b1);
    compare_read(SLOT_CLEARED, 4350, "cache after rst_n");
    ahb_expect(REG_ECC_SECTORS, 32'h0, "ECC_SECTORS after rst_n");
    ahb_expect(REG_LANE_CYCLES, 32'h0, "LANE_CYCLES after rst_n");
    ahb_expect(REG_TRIM_ID, {8'h00, trim_id}, "TRIM_ID kept");
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL kept");
    ahb_expect(REG_BBT, table_mirror[0], "BBT[0] kept");
    set_mode(MODE_X8);
    page_read(500*64, SLOT_PAGE_ERR16, "first read after rst_n");
    check_page(SLOT_PAGE_ERR16, "first read after rst_n");
    note("rst_n 20 ns in a fill: fill abandoned, first command sees OIP, x1, cleared cache, registers kept; next read good");

    // SCK side while rst_n is low
    assert_core_reset();
    #(40.0);
    get_feature_silent(FEATURE_STATUS);
    host_clear();
    request_bytes = '{OP_WRITE_ENABLE};
    cut_command(command_edges(), 10.0, 0);
    host_clear();
    request_bytes = '{OP_SET_FEATURE, FEATURE_IO_MODE, 8'h02};
    cut_command(command_edges(), 10.0, 0);
    release_core_reset();
    #(T_RESET_QUIET);
    get_feature(FEATURE_IO_MODE, value);
    check(value == 8'h00, $sformatf("I/O mode %02h: a Set Feature while rst_n was low took effect", value));
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    expect_status(8'h7F, 8'h00, "status after commands while rst_n was low");
    expect_no_command("commands while rst_n was low");
    note("while rst_n is low the SCK side stays silent and takes no command");

    // Continuous read with SCK running
    set_feature(FEATURE_CONFIG, 8'h01);
    set_mode(MODE_X8);
    for (int page = 0; page < 4; page++) array_place(510*64 + page, SLOT_STREAM + page);
    page_read(510*64, SLOT_STREAM, "continuous read start");
    host_clear();
    request_bytes = '{OP_READ_CACHE, 8'h00, 8'h00};
    request_address_bytes = 3;
    request_dummy = read_cache_dummy(host_mode);
    request_out_count = PAGE_BYTES + 200;
    request_hold = 1'b1;
    host_transaction();
    slots = '{SLOT_STREAM, SLOT_STREAM + 1};
    compare_stream(slots, 0, "continuous read before rst_n");
    abandoned_before = array_abandoned;
    assert_core_reset();
    host_clear();
    request_continue = 1'b1;
    request_extra = 8;
    host_transaction();
    release_core_reset();
    host_mode = MODE_X1;
    #(T_RESET_QUIET);
    get_status(value);
    check(value == 8'h01, $sformatf("first command after rst_n in a continuous read: status %02h", value));
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'(trim_cont), $sformatf("CONT %02h after rst_n", value));
    expect_command(0, 510*64 + 1, "prefetch before the reset");
    if (log_op.size() > 0) expect_command(0, 510*64 + 2, "second prefetch before the reset");
    expect_no_command("after rst_n in a continuous read");
    note($sformatf("rst_n in a continuous read with SCK running: DQ released, %0d array read(s) abandoned, CONT from trim",
                   array_abandoned - abandoned_before));

    // Prefetch in flight, rst_n at its minimum
    set_feature(FEATURE_CONFIG, 8'h01);
    set_mode(MODE_X8);
    page_read(510*64 + 2, SLOT_STREAM + 2, "continuous read again");
    read_cache(OP_READ_CACHE, 0, PAGE_BYTES + 64, 1'b1);
    slots = '{SLOT_STREAM + 2, SLOT_STREAM + 3};
    compare_stream(slots, 0, "continuous read after rst_n");
    expect_command(0, 510*64 + 3, "prefetch");
    wait_array_beats(ARRAY_READ, 200, "prefetch before rst_n");
    expect_command(0, 510*64 + 4, "prefetch after the wrap");
    core_reset_pulse(RST_MIN_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    expect_no_command("after rst_n during a prefetch");
    note("continuous read works after the reset; rst_n 20 ns during the next prefetch leaves no command behind");

    // Program execute
    set_mode(MODE_X8);
    load_tx_from_case(PROGRAM_RANDOM);
    program_load(OP_PROGRAM_LOAD, 0, 0, PAGE_BYTES);
    spi_command(OP_WRITE_ENABLE);
    programs_before = programs_finished;
    row_command(OP_PROGRAM_EXECUTE, 520*64);
    wait_array_beats(ARRAY_WRITE, 1000, "program before rst_n");
    core_reset_pulse(RST_MIN_CYCLES);
    get_status(value);
    check(value[0] == 1'b1, $sformatf("status %02h after rst_n in a program", value));
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    expect_status(8'h7F, 8'h00, "status after rst_n in a program");
    expect_command(1, 520*64, "program before the reset");
    expect_no_command("after rst_n in a program");
    check(programs_finished == programs_before, "a program response came after rst_n");
    set_mode(MODE_X8);
    for (int column = 0; column < PAGE_BYTES; column++) tx_bytes[column] = 8'h00;
    program_load(OP_PROGRAM_LOAD, 0, 0, PAGE_BYTES);
    spi_command(OP_WRITE_ENABLE);
    program_execute(520*64, 1'b0, PROGRAM_ZEROS, "first program after rst_n");
    note("rst_n 20 ns in program execute: write stream abandoned, no response, status clear; next program good");
  endtask

  // RUN: RESET FABRIC
  task automatic run_reset_fabric();
    logic [7:0] value;
    logic [31:0] register, entry_old, entry_new;
    int row, old_row, new_row, sent;
    power_up();
    set_mode(MODE_X8);
    log_clear();

    // hrst_n in a page fill, then transfers from the release edge
    spi_command(OP_WRITE_ENABLE);
    array_place(600*64 + 3, SLOT_PAGE_ERR16);
    row_command(OP_PAGE_READ, 600*64 + 3);
    wait_array_beats(ARRAY_READ, 500, "page fill before hrst_n");
    assert_fabric_reset();
    repeat (HRST_MIN_CYCLES - 1) @(posedge hclk);
    @(posedge hclk);
    #(0.1 * clk_period);
    hrst_n = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_TRIM_ID;
    @(posedge hclk);
    #(1.0);
    ahb_hwdata = 32'h00AA_AAAA;
    ahb_haddr = REG_ECC_THRESHOLD;
    @(posedge hclk);
    #(1.0);
    ahb_hwdata = 32'h3;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_ID;
    @(posedge hclk);
    #(1.0);
    ahb_hwdata = random_word();
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_TRIM_CONFIG;
    @(hclk_sample);
    check(ahb_hrdata == BLOCK_ID, $sformatf("read with its address phase on edge R + 2 returned %08h", ahb_hrdata));
    @(posedge hclk);
    #(1.0);
    ahb_hwdata = 32'h1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    ahb_expect(REG_TRIM_ID, 32'h0, "TRIM_ID after a write on edge R");
    ahb_expect(REG_ECC_THRESHOLD, 32'hE, "ECC_THRESHOLD after a write on edge R + 1");
    ahb_expect(REG_TRIM_CONFIG, 32'h1, "TRIM_CONFIG written on edge R + 3");
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after hrst_n");
    ahb_expect(REG_BBT, table_mirror[0] & 32'h7FFF_FFFF, "BBT[0] after hrst_n: valid cleared, fields kept");
    ahb_read(REG_STATUS, register);
    check(register[0] == 1'b1 && register[8] == 1'b0, $sformatf("STATUS %08h before the reload", register));
    note("hrst_n 80 ns: transfers on R and R + 1 ignored, R + 2 and R + 3 taken, registers and table reset");

    expect_status(8'h01, 8'h01, "OIP while READY is 0");
    trim_cont = 1'b0;
    sequencer_load();
    wait_ready(150000.0);
    expect_command(0, 600*64 + 3, "read across hrst_n");
    expect_status(8'h33, 8'h32, "WEL kept and ECCS after hrst_n");
    get_feature(FEATURE_IO_MODE, value);
    check(value == 8'h02, $sformatf("I/O mode %02h after hrst_n", value));
    check_page(SLOT_PAGE_ERR16, "page read across hrst_n");
    spi_command(OP_WRITE_DISABLE);
    note("core busy until READY, page read finished with good data, WEL and I/O mode kept");

    // Transfers while hrst_n is low
    set_feature(FEATURE_CONFIG, 8'h01);
    assert_fabric_reset();
    ahb_write(REG_TRIM_ID, 32'h0012_3456);
    ahb_write(REG_CONTROL, 32'h1);
    release_fabric_reset();
    repeat (1) @(posedge hclk);
    ahb_expect(REG_TRIM_ID, 32'h0, "TRIM_ID after a write while hrst_n was low");
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after a write while hrst_n was low");
    sequencer_load();
    wait_ready(20000.0);
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'h00, $sformatf("CONT %02h after hrst_n and a reload with TRIM_CONFIG[0] 0", value));
    note("transfers while hrst_n is low are ignored and HRDATA stays 0; CONT reloaded from the trim");

    // Remapped erase with hrst_n swept across it
    for (int trial = 0; trial < 14; trial++) begin
      row = 101*64 + trial;
      entry_old = table_plan[0];
      entry_new = table_entry(1'b1, 101, 1800 + trial);
      old_row = {entry_old[10:0], 6'(trial)};
      new_row = {entry_new[10:0], 6'(trial)};
      spi_command(OP_WRITE_ENABLE);
      #(T_STATUS);
      fork
        row_command(OP_BLOCK_ERASE, row);
        begin
          @(negedge host_cs_n);
          #(20.0 * trial);
          assert_fabric_reset();
          repeat (HRST_MIN_CYCLES - 1) @(posedge hclk);
          release_fabric_reset();
          repeat (1) @(posedge hclk);
        end
      join
      table_plan[0] = entry_new;
      sequencer_load();
      wait_ready(20000.0);
      clk_wait(300);
      sent = log_op.size();
      check(sent <= 1, $sformatf("erase trial %0d sent %0d commands", trial, sent));
      if (sent == 1)
        check(log_op[0] == 2 && (log_row[0] == old_row || log_row[0] == new_row),
              $sformatf("erase trial %0d: op %0d row %05h, old spare row %05h, new %05h", trial, log_op[0], log_row[0], old_row, new_row));
      note($sformatf("hrst_n %0d ns after the D8h began: %s", 20 * trial,
                     sent == 0 ? "erase ignored" : (log_row[0] == old_row ? "old spare block" : "new spare block")));
      log_clear();
    end
    note("hrst_n across a remapped erase: the erase used a whole table or was ignored, never the bad block");
  endtask

  // RUN: RESET HOST
  task automatic run_reset_host();
    logic [7:0] value;
    power_up();
    log_clear();

    // Aborts in x1
    host_clear();
    request_bytes = '{OP_WRITE_ENABLE};
    cut_command(7, 10.0, 1);
    #(T_STATUS);
    expect_status(8'h03, 8'h00, "06h cut before its 8th edge");
    host_clear();
    request_bytes = '{OP_SET_FEATURE, FEATURE_IO_MODE, 8'h02};
    cut_command(23, 10.0, 1);
    get_feature(FEATURE_IO_MODE, value);
    check(value == 8'h00, $sformatf("I/O mode %02h after a cut Set Feature", value));
    host_clear();
    request_bytes = '{OP_PAGE_READ, 8'h00, 8'h12, 8'h34};
    cut_command(31, 10.0, 1);
    expect_status(8'h01, 8'h00, "13h cut before its last edge");
    spi_command(OP_WRITE_ENABLE);
    host_clear();
    request_bytes = '{OP_PROGRAM_EXECUTE, 8'h00, 8'h12, 8'h34};
    cut_command(31, 10.0, 1);
    host_clear();
    request_bytes = '{OP_BLOCK_ERASE, 8'h00, 8'h12, 8'h34};
    cut_command(24, 10.0, 8);
    #(T_STATUS);
    expect_status(8'h03, 8'h02, "WEL after cut 10h and D8h");
    clk_wait(100);
    expect_no_command("cut commands");
    note("06h, 1Fh, 13h, 10h and D8h cut before their last edge have no effect, nor do edges with CS# high");

    // Program load with its last byte cut
    set_mode(MODE_X8);
    program_load(OP_PROGRAM_LOAD, 0, 0, 0);
    set_mode(MODE_X1);
    host_clear();
    request_bytes = '{OP_RANDOM_LOAD, 8'h00, 8'd100, 8'hA1, 8'hB2, 8'hC3, 8'hD4};
    cut_command(24 + 24 + 5, 10.0, 0);
    #(T_STATUS);
    set_mode(MODE_X8);
    read_cache(OP_READ_CACHE, 98, 8, 1'b1);
    check(rx_bytes[0] == 8'hFF && rx_bytes[1] == 8'hFF && rx_bytes[2] == 8'hA1 && rx_bytes[3] == 8'hB2 &&
          rx_bytes[4] == 8'hC3 && rx_bytes[5] == 8'hFF, $sformatf("cache after a cut 84h: %02h %02h %02h %02h %02h %02h",
          rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3], rx_bytes[4], rx_bytes[5]));
    note("84h: bytes complete before CS# rose are written, the cut byte is dropped");

    // CS# right after the last edge completes the command
    for (int index = 0; index < 2; index++) begin
      realtime delay;
      delay = (index == 0) ? 0.5 : 3.0;
      for (int mode = MODE_X1; mode <= MODE_X8; mode++) begin
        set_mode(mode);
        host_clear();
        request_bytes = '{OP_WRITE_ENABLE};
        cut_command(command_edges(), delay, 0);
        #(T_STATUS);
        expect_status(8'h03, 8'h02, $sformatf("06h %s with CS# %0.1f ns after its last edge", mode_name(mode), delay));
        host_clear();
        request_bytes = '{OP_BLOCK_ERASE, 8'h00, 8'h12, 8'h34};
        cut_command(command_edges(), delay, 0);
        wait_ready(20000.0);
        expect_command(2, 16'h1234, $sformatf("D8h %s with CS# %0.1f ns after its last edge", mode_name(mode), delay));
        host_clear();
        request_bytes = '{OP_SET_FEATURE, FEATURE_IO_MODE, 8'(MODE_X1)};
        cut_command(command_edges(), delay, 0);
        host_mode = MODE_X1;
        get_feature(FEATURE_IO_MODE, value);
        check(value == 8'h00, $sformatf("Set Feature D0h with CS# %0.1f ns after its last edge not applied", delay));
      end
    end
    note("06h, D8h and 1Fh complete with CS# 0.5 ns and 3 ns after their last edge, in x1, x4 and x8");

    // Minimum CS# high time
    cs_high_time = T_CS_HIGH_MIN;
    host_back_to_back = 1'b1;
    spi_command(OP_WRITE_ENABLE);
    spi_command(OP_WRITE_DISABLE);
    spi_command(OP_WRITE_ENABLE);
    set_feature(FEATURE_CONFIG, 8'h01);
    set_feature(FEATURE_CONFIG, 8'h00);
    set_feature(FEATURE_CONFIG, 8'h01);
    read_id(3);
    check(rx_bytes[0] == trim_id[7:0] && rx_bytes[2] == trim_id[23:16], "Read ID with 30 ns CS# high");
    cs_high_time = T_STATUS;
    host_back_to_back = 1'b0;
    #(T_STATUS);
    expect_status(8'h03, 8'h02, "WEL after 06h 04h 06h with 30 ns CS# high");
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'h01, $sformatf("CONT %02h after three Set Features with 30 ns CS# high", value));
    set_feature(FEATURE_CONFIG, 8'h00);
    spi_command(OP_WRITE_DISABLE);
    note("commands 30 ns apart all take effect");

    // Get Feature right after 13h
    for (int mode = MODE_X1; mode <= MODE_X8; mode++) begin
      set_mode(mode);
      array_place(700*64 + mode, SLOT_PAGE_CLEAN);
      cs_high_time = T_CS_HIGH_MIN;
      host_back_to_back = 1'b1;
      row_command(OP_PAGE_READ, 700*64 + mode);
      get_status(value);
      cs_high_time = T_STATUS;
      host_back_to_back = 1'b0;
      check(value[0] == 1'b1, $sformatf("Get Feature 30 ns after 13h in %s shows OIP 0", mode_name(mode)));
      wait_ready(150000.0);
      expect_command(0, 700*64 + mode, "13h");
    end
    note("Get Feature 30 ns after 13h shows OIP 1 in x1, x4 and x8");

    // One-edge octal 06h after a busy command with SCK stopped
    set_mode(MODE_X8);
    array_place(701*64, SLOT_PAGE_CLEAN);
    row_command(OP_PAGE_READ, 701*64);
    wait_core_idle_ahb();
    spi_command(OP_WRITE_ENABLE);
    #(T_STATUS);
    expect_status(8'h03, 8'h02, "octal 06h after the page read finished, SCK stopped since 13h");
    expect_command(0, 701*64, "13h before octal 06h");
    program_load(OP_PROGRAM_LOAD, 0, 0, 0);
    row_command(OP_PROGRAM_EXECUTE, 702*64);
    wait_core_idle_ahb();
    spi_command(OP_WRITE_ENABLE);
    #(T_STATUS);
    expect_status(8'h0B, 8'h02, "octal 06h after the program finished, SCK stopped since 10h");
    expect_command(1, 702*64, "10h before octal 06h");
    spi_command(OP_WRITE_DISABLE);
    row_command(OP_PAGE_READ, 701*64);
    spi_command(OP_WRITE_ENABLE);
    wait_ready(150000.0);
    expect_status(8'h03, 8'h00, "octal 06h while the core was busy");
    expect_command(0, 701*64, "13h before a busy 06h");
    expect_no_command("reset_host");
    note("one-edge octal 06h: accepted once the core is idle though SCK stopped, ignored while busy");
  endtask

  // RUN: RESET ALL
  bit table_writes_stop = 1'b0;
  bit table_writes_done = 1'b1;

  task automatic run_reset_all();
    logic [7:0] value;
    int state, slots [$];
    power_up();
    for (int trial = 0; trial < 6; trial++) begin
      state = random_below(6);
      set_mode(MODE_X8);
      case (state)
        0: begin
          array_place(800*64 + trial, SLOT_PAGE_ERR16);
          row_command(OP_PAGE_READ, 800*64 + trial);
          #(real'(random_below(36000)));
        end
        1: begin
          set_feature(FEATURE_CONFIG, 8'h01);
          array_place(801*64, SLOT_STREAM + 4);
          row_command(OP_PAGE_READ, 801*64);
          wait_ready(150000.0);
          read_cache(OP_READ_CACHE, 0, 256 + random_below(256), 1'b1);
          #(real'(random_below(30000)));
        end
        2: begin
          spi_command(OP_WRITE_ENABLE);
          row_command(OP_PROGRAM_EXECUTE, 802*64 + trial);
          #(real'(random_below(26000)));
        end
        3: begin
          spi_command(OP_WRITE_ENABLE);
          row_command(OP_BLOCK_ERASE, 803*64);
          #(real'(random_below(3000)));
        end
        4: begin
          table_writes_stop = 1'b0;
          table_writes_done = 1'b0;
          fork
            begin
              for (int index = 0; index < 10 && !table_writes_stop; index++)
                table_write(10 + index, table_entry(1'b1, 900 + index, 1000 + index));
              table_writes_done = 1'b1;
            end
          join_none
          #(real'(random_below(1500)));
          table_writes_stop = 1'b1;
        end
        default: #(real'(random_below(2000)));
      endcase
      @(posedge hclk);
      #(0.1 * clk_period);
      rst_n = 1'b0;
      hrst_n = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      repeat (RST_MIN_CYCLES - 1) @(posedge clk);
      release_core_reset();
      repeat (HRST_MIN_CYCLES - 1) @(posedge hclk);
      release_fabric_reset();
      repeat (1) @(posedge hclk);
      wait (table_writes_done);
      host_mode = MODE_X1;
      log_clear();
      get_status(value);
      check(value == 8'h01, $sformatf("trial %0d: status %02h after both resets", trial, value));
      trim_cont = random_below(2);
      sequencer_load();
      wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
      expect_status(8'h7F, 8'h00, $sformatf("trial %0d: status after both resets", trial));
      get_feature(FEATURE_CONFIG, value);
      check(value == 8'(trim_cont), $sformatf("trial %0d: CONT %02h", trial, value));
      ahb_expect(REG_LANE_CYCLES, 32'h0, "LANE_CYCLES after both resets");
      ahb_expect(REG_ECC_SECTORS, 32'h0, "ECC_SECTORS after both resets");
      ahb_expect(REG_TRIM_ID, {8'h00, trim_id}, "TRIM_ID reloaded");
      read_cache(OP_READ_CACHE, 0, 4, 1'b1);
      compare_read(SLOT_CLEARED, 0, "cache after both resets");
      clk_wait(200);
      expect_no_command($sformatf("trial %0d after both resets", trial));
      note($sformatf("trial %0d: both resets at their minimum from state %0d; status, trims and cache clean", trial, state));
    end

    set_feature(FEATURE_CONFIG, 8'h01);
    set_mode(MODE_X8);
    array_place(810*64, SLOT_PAGE_ERR16);
    array_place(810*64 + 1, SLOT_PAGE_EDGES);
    page_read(810*64, SLOT_PAGE_ERR16, "full read after the resets");
    read_cache(OP_READ_CACHE, 0, 2*PAGE_BYTES, 1'b1);
    slots = '{SLOT_PAGE_ERR16, SLOT_PAGE_EDGES};
    compare_stream(slots, 0, "continuous read after the resets");
    #(T_STATUS);
    expect_status(8'h71, 8'h30, "ECCS after the continuous read");
    note("continuous read over two pages after the resets matches");
  endtask

  // RUN: CROSSINGS
  task automatic run_crossings();
    logic [7:0] value;
    int row;
    int cut_modes [$];
    int cut_edges [$];
    realtime mark;
    logic [23:0] before_id;
    logic [23:0] first_id;
    logic [23:0] second_id;
    power_up();
    set_mode(MODE_X8);
    log_clear();

    // SCK phase swept against clk
    host_phase_fixed = 1'b1;
    for (int step = 0; step < 40; step++) begin
      host_phase = 0.5 * step;
      spi_command(OP_WRITE_ENABLE);
      #(T_STATUS);
      expect_status(8'h03, 8'h02, $sformatf("06h at SCK phase %0.1f ns", host_phase));
      spi_command(OP_WRITE_DISABLE);
      read_id(3);
      check(rx_bytes[1] == trim_id[15:8], $sformatf("Read ID at SCK phase %0.1f ns", host_phase));
      #(T_STATUS);
      expect_status(8'h03, 8'h00, $sformatf("04h at SCK phase %0.1f ns", host_phase));
      if (step % 8 == 3) begin
        row = 900*64 + step;
        page_read(row, (step % 16 == 3) ? SLOT_PAGE_SPARE : SLOT_PAGE_ERR17, "page read in the phase sweep");
        read_cache(OP_READ_CACHE, 1000, 64, 1'b1);
        compare_read((step % 16 == 3) ? SLOT_PAGE_SPARE : SLOT_PAGE_ERR17, 1000, "read in the phase sweep");
      end
    end
    note("SCK phase swept over 20 ns in 0.5 ns steps: 06h, 04h, Read ID, Get Feature and page reads correct");

    // CS# rise swept around the last edge of D8h
    for (int step = 0; step < 20; step++) begin
      host_phase = 0.73 * step;
      spi_command(OP_WRITE_ENABLE);
      host_clear();
      request_bytes = '{OP_BLOCK_ERASE, 8'h00, 8'h20, 8'(step)};
      cut_command(command_edges(), 0.25 + step, 0);
      wait_ready(20000.0);
      expect_command(2, 16'h2000 + step, $sformatf("D8h with CS# %0.2f ns after its last edge", 0.25 + step));
    end
    for (int step = 0; step < 12; step++) begin
      host_phase = 1.7 * step;
      spi_command(OP_WRITE_ENABLE);
      host_clear();
      request_bytes = '{OP_BLOCK_ERASE, 8'h00, 8'h20, 8'(step)};
      cut_command(command_edges() - 1, 10.0 + 0.25 * step, 1);
      #(T_STATUS);
      expect_status(8'h03, 8'h02, "WEL after a cut D8h");
      clk_wait(50);
      expect_no_command($sformatf("D8h cut %0.2f ns before its last edge", 10.0 - 0.25 * step));
    end
    spi_command(OP_WRITE_DISABLE);
    host_phase_fixed = 1'b0;
    note("CS# swept across clk phases: every D8h completed with CS# after its last edge, none without it");

    // rst_n swept over the cycles of each crossing
    for (int cycle = 0; cycle < 8; cycle++) begin
      set_mode(MODE_X8);
      array_place(910*64 + cycle, SLOT_PAGE_CLEAN);
      cs_high_time = 10.0;
      row_command(OP_PAGE_READ, 910*64 + cycle);
      cs_high_time = T_STATUS;
      repeat (cycle) @(posedge clk);
      core_reset_pulse(RST_MIN_CYCLES);
      wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
      if (log_op.size() > 0) expect_command(0, 910*64 + cycle, "13h taken before rst_n");
      clk_wait(300);
      expect_no_command($sformatf("13h with rst_n %0d cycles after CS# rose", cycle));
      expect_status(8'h7F, 8'h00, "status after rst_n in the command crossing");

      set_mode(MODE_X8);
      cs_high_time = 10.0;
      spi_command(OP_WRITE_ENABLE);
      cs_high_time = T_STATUS;
      repeat (cycle) @(posedge clk);
      core_reset_pulse(RST_MIN_CYCLES);
      wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
      expect_status(8'h7F, 8'h00, "status after rst_n in the status crossing");

      set_mode(MODE_X8);
      for (int index = 0; index < 8; index++) tx_bytes[index] = random_word();
      cs_high_time = 10.0;
      program_load(OP_RANDOM_LOAD, 0, 0, 8);
      cs_high_time = T_STATUS;
      repeat (cycle) @(posedge clk);
      core_reset_pulse(RST_MIN_CYCLES);
      wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
      set_mode(MODE_X8);
      tx_bytes[0] = 8'h5A;
      tx_bytes[1] = 8'hC3;
      program_load(OP_RANDOM_LOAD, 16, 0, 2);
      #(T_STATUS);
      read_cache(OP_READ_CACHE, 0, 24, 1'b1);
      for (int index = 0; index < 24; index++)
        check(rx_bytes[index] == ((index == 16) ? 8'h5A : (index == 17) ? 8'hC3 : 8'hFF),
              $sformatf("column %0d reads %02h after rst_n %0d cycles into a load", index, rx_bytes[index], cycle));
    end
    note("rst_n 0 to 7 cycles after 13h, 06h and 84h: no replay, status clear, no stale load bytes");

    // hrst_n swept after READY is written
    for (int cycle = 0; cycle < 4; cycle++) begin
      ahb_write(REG_CONTROL, 32'h1);
      repeat (cycle) @(posedge hclk);
      fabric_reset_pulse(HRST_MIN_CYCLES);
      row_command(OP_PAGE_READ, 911*64);
      expect_status(8'h01, 8'h01, "OIP with the table cleared");
      clk_wait(200);
      expect_no_command($sformatf("13h after hrst_n %0d cycles after READY", cycle));
      sequencer_load();
      wait_ready(20000.0);
    end
    note("hrst_n 0 to 3 cycles after the READY write: core busy and silent until the reload");

    // Status polled with SCK stopped over the whole operation
    set_mode(MODE_X8);
    page_read(912*64, SLOT_PAGE_ERR16, "page with ECCS 11");
    array_place(912*64 + 1, SLOT_PAGE_CLEAN);
    row_command(OP_PAGE_READ, 912*64 + 1);
    wait_array_idle();
    wait_core_idle_ahb();
    #(1000.0);
    get_status(value);
    check(value[0] == 1'b0 && value[5:4] == 2'b00, $sformatf("first poll after a page read with SCK stopped: %02h", value));
    read_cache(OP_READ_CACHE, 0, 64, 1'b1);
    compare_read(SLOT_PAGE_CLEAN, 0, "page after a stopped-SCK poll");
    expect_command(0, 912*64 + 1, "13h with SCK stopped");
    for (int index = 0; index < 2; index++) begin
      spi_command(OP_WRITE_ENABLE);
      array_fail_program = (index == 0);
      row_command(OP_PROGRAM_EXECUTE, 913*64 + index);
      wait_core_idle_ahb();
      #(1000.0);
      get_status(value);
      check(value[0] == 1'b0 && value[1] == 1'b0 && value[3] == (index == 0),
            $sformatf("first poll after a program with SCK stopped: %02h", value));
      expect_command(1, 913*64 + index, "10h with SCK stopped");
    end
    note("polls after 13h and 10h with SCK stopped show OIP 0 and the new ECCS, WEL and P_FAIL");

    // Commands while the core is busy
    set_mode(MODE_X8);
    set_feature(FEATURE_CONFIG, 8'h00);
    array_place(914*64, SLOT_PAGE_SPARE);
    spi_command(OP_WRITE_ENABLE);
    row_command(OP_PAGE_READ, 914*64);
    spi_command(OP_RESET);
    spi_command(OP_WRITE_ENABLE);
    set_feature(FEATURE_CONFIG, 8'h01);
    row_command(OP_PAGE_READ, 914*64 + 1);
    for (int index = 0; index < 4; index++) tx_bytes[index] = 8'h00;
    program_load(OP_RANDOM_LOAD, 0, 0, 4);
    read_id(3);
    check(rx_bytes[0] == trim_id[7:0] && rx_bytes[1] == trim_id[15:8] && rx_bytes[2] == trim_id[23:16], "Read ID while busy");
    set_mode(MODE_X4);
    get_status(value);
    check(value[0] == 1'b1, $sformatf("status %02h while a page read runs", value));
    wait_ready(150000.0);
    expect_status(8'h33, 8'h30, "status after FFh, 06h, 1Fh, 13h and 84h while busy");
    get_feature(FEATURE_CONFIG, value);
    check(value == 8'h00, $sformatf("CONT %02h after a Set Feature B0h while busy", value));
    expect_command(0, 914*64, "13h with commands while busy");
    clk_wait(100);
    expect_no_command("13h while busy");
    read_cache(OP_READ_CACHE, 0, 16, 1'b1);
    compare_read(SLOT_PAGE_SPARE, 0, "page after 84h while busy");
    set_mode(MODE_X8);
    note("while busy: FFh clears WEL, 1Fh D0h applies, 9Fh and 0Fh served; 06h, 1Fh B0h, 13h and 84h ignored");

    // FFh ends a continuous read and drops the prefetch
    set_feature(FEATURE_CONFIG, 8'h01);
    array_place(915*64, SLOT_STREAM + 1);
    array_place(915*64 + 1, SLOT_STREAM + 2);
    page_read(915*64, SLOT_STREAM + 1, "continuous read ended by FFh");
    wait_array_idle();
    clk_wait(READY_AFTER_LAST_BEAT);
    expect_command(0, 915*64 + 1, "prefetch before FFh");
    spi_command(OP_RESET);
    read_cache(OP_READ_CACHE, 4344, 16, 1'b1);
    compare_stream('{SLOT_STREAM + 1}, 4344, "read after FFh");
    #(T_STATUS);
    expect_status(8'h40, 8'h40, "CRNR after FFh ended the continuous read");
    set_feature(FEATURE_CONFIG, 8'h00);
    expect_no_command("FFh in a continuous read");
    note("FFh ends a continuous read: the ready prefetch is dropped and the next wrap misses");

    // Read From Cache cut before its wrap
    // From column 4340 in x8 the first byte is launched on edge 11, so column 4351 on edge 22 and
    // the wrap edge is 23. In x1 the first bit goes out on edge 32, column 4351 on edges 120 to 127
    // and the wrap edge is 128. A read cut on an earlier edge never reaches the wrap, so CRNR stays
    // 0, but it has passed its busy test edge and its CS# rise ends the continuous read.
    set_feature(FEATURE_CONFIG, 8'h01);
    for (int page = 0; page < 4; page++) array_place(916*64 + page, SLOT_STREAM + 3 + page);
    for (int block = 917; block <= 918; block++) begin
      array_place(block*64, SLOT_STREAM + 3);
      array_place(block*64 + 1, SLOT_STREAM + 4);
    end
    cut_modes = '{MODE_X8, MODE_X8, MODE_X1};
    cut_edges = '{21, 22, 127};
    foreach (cut_edges[step]) begin
      row = (916 + step)*64;
      set_mode(cut_modes[step]);
      page_read(row, SLOT_STREAM + 3, "continuous read cut before its wrap");
      host_clear();
      request_bytes = '{OP_READ_CACHE, 8'h10, 8'hF4};
      for (int index = 0; index < 20; index++) request_bytes.push_back(8'(random_word()));
      cut_command(cut_edges[step], 10.0, 0);
      #(T_STATUS);
      expect_status(8'h40, 8'h00, $sformatf("CRNR after an %s read cut after edge %0d, before its wrap edge",
                                            mode_name(cut_modes[step]), cut_edges[step]));
      wait_array_idle();
      clk_wait(READY_AFTER_LAST_BEAT);
      expect_command(0, row + 1, "prefetch dropped by the cut read");
      read_cache(OP_READ_CACHE, 4344, 16, 1'b1);
      compare_stream('{SLOT_STREAM + 3}, 4344, "read after the cut read ended the continuous read");
      #(T_STATUS);
      expect_status(8'h40, 8'h40, "CRNR at the wrap after the continuous read ended");
    end
    set_mode(MODE_X8);
    note("x8 and x1 reads cut one or two edges before their wrap leave CRNR 0 and end the continuous read; the next read misses");

    // 06h, 04h, 1Fh D0h and a 0Bh cut at its last address edge leave a continuous read running
    page_read(916*64 + 2, SLOT_STREAM + 5, "continuous read with commands before its read");
    wait_array_idle();
    clk_wait(READY_AFTER_LAST_BEAT);
    expect_command(0, 916*64 + 3, "prefetch before the commands");
    spi_command(OP_WRITE_ENABLE);
    spi_command(OP_WRITE_DISABLE);
    set_mode(MODE_X8);
    host_clear();
    request_bytes = '{OP_READ_CACHE, 8'h00, 8'h00};
    cut_command(3, 10.0, 0);
    #(T_STATUS);
    read_cache(OP_READ_CACHE, 4320, 64, 1'b1);
    compare_stream('{SLOT_STREAM + 5, SLOT_STREAM + 6}, 4320, "wrap after 06h, 04h, 1Fh D0h and a cut 0Bh");
    wait_array_idle();
    clk_wait(READY_AFTER_LAST_BEAT);
    if (log_op.size() > 0) expect_command(0, 916*64 + 4, "prefetch after the wrap");
    expect_status(8'h40, 8'h00, "CRNR after a wrap to a ready page");
    set_feature(FEATURE_CONFIG, 8'h00);
    expect_no_command("continuous reads with cut reads and commands");
    note("06h, 04h, 1Fh D0h and a 0Bh cut before its busy test edge keep a continuous read and its prefetch");

    // Back-to-back commands at the shortest CS# high time
    for (int mode = MODE_X1; mode <= MODE_X8; mode++) begin
      set_mode(mode);
      cs_high_time = T_CS_HIGH_MIN;
      host_back_to_back = 1'b1;
      spi_command(OP_WRITE_ENABLE);
      spi_command(OP_WRITE_DISABLE);
      spi_command(OP_WRITE_ENABLE);
      set_feature(FEATURE_CONFIG, 8'h01);
      read_id(2);
      check(rx_bytes[0] == trim_id[7:0], "Read ID back to back");
      set_feature(FEATURE_IO_MODE, 8'((mode + 1) % 3));
      get_feature(FEATURE_IO_MODE, value);
      check(value == 8'((mode + 1) % 3), $sformatf("I/O mode %02h right after it was set to %0d", value, (mode + 1) % 3));
      set_feature(FEATURE_IO_MODE, 8'(mode));
      set_feature(FEATURE_CONFIG, 8'h00);
      spi_command(OP_WRITE_DISABLE);
      spi_command(OP_WRITE_ENABLE);
      cs_high_time = T_STATUS;
      host_back_to_back = 1'b0;
      #(T_STATUS);
      expect_status(8'h03, 8'h02, $sformatf("WEL after back-to-back commands in %s", mode_name(mode)));
      get_feature(FEATURE_CONFIG, value);
      check(value == 8'h00, $sformatf("CONT %02h after back-to-back commands in %s", value, mode_name(mode)));
      spi_command(OP_WRITE_DISABLE);
    end
    set_mode(MODE_X8);
    cs_high_time = T_CS_HIGH_MIN;
    host_back_to_back = 1'b1;
    for (int index = 0; index < 24; index++) spi_command((index % 2 == 0) ? OP_WRITE_ENABLE : OP_WRITE_DISABLE);
    spi_command(OP_WRITE_ENABLE);
    cs_high_time = T_STATUS;
    host_back_to_back = 1'b0;
    #(T_STATUS);
    expect_status(8'h03, 8'h02, "WEL after 25 one-edge commands 30 ns apart");
    expect_no_command("crossings");
    note("back-to-back commands with 30 ns CS# high in x1, x4 and x8, mode switches and a one-edge burst");

    // TRIM_ID written while SCK is stopped, then an octal Read ID
    for (int step = 0; step < 3; step++) begin
      trim_id = 24'(random_word());
      ahb_write(REG_TRIM_ID, {8'h00, trim_id});
      #(T_STATUS);
      read_id(3);
      check(rx_bytes[0] == trim_id[7:0] && rx_bytes[1] == trim_id[15:8] && rx_bytes[2] == trim_id[23:16],
            $sformatf("octal Read ID %02h %02h %02h tSTATUS after TRIM_ID was written to %06h with SCK stopped",
                      rx_bytes[0], rx_bytes[1], rx_bytes[2], trim_id));
    end
    note("octal Read ID tSTATUS after a TRIM_ID write, with no SCK edge in between, returns the new bytes");

    // A second update crossing at the first edges of an octal Get Feature or Read ID, long after
    // a first one: the first edge goes from 10 to 128 ns after the second write's address phase
    host_phase_fixed = 1'b1;
    for (int step = 0; step < 48; step++) begin
      host_phase = 1.25 + 2.5 * (step % 4);

      // WEL from a 06h about 1 us earlier, while CONTROL.READY is cleared
      spi_command(OP_WRITE_DISABLE);
      #(T_STATUS);
      expect_status(8'h03, 8'h00, "WEL 0 before the 06h");
      spi_command(OP_WRITE_ENABLE);
      #(1000.0);
      mark = ahb_address_time;
      fork
        ahb_write(REG_CONTROL, 32'h0);
        begin
          wait (ahb_address_time > mark);
          repeat (step / 4) @(posedge clk);
          get_feature_bytes(FEATURE_STATUS, 2);
        end
      join
      check(rx_bytes[0][1] && rx_bytes[1][1],
            $sformatf("octal Get Feature C0h %02h %02h about 1 us after 06h, first edge %0.2f ns after CONTROL was written to 0",
                      rx_bytes[0], rx_bytes[1], 10.0 * (step / 4 + 1) + host_phase));
      ahb_write(REG_CONTROL, 32'h1);
      #(1000.0);

      // TRIM_ID written twice 1 us apart: each Read ID byte is from either write
      before_id = 24'(random_word());
      first_id = before_id ^ 24'h3C3C3C;
      second_id = before_id ^ 24'hC3C3C3;
      ahb_write(REG_TRIM_ID, {8'h00, before_id});
      #(1000.0);
      get_status(value);
      ahb_write(REG_TRIM_ID, {8'h00, first_id});
      #(1000.0);
      mark = ahb_address_time;
      fork
        ahb_write(REG_TRIM_ID, {8'h00, second_id});
        begin
          wait (ahb_address_time > mark);
          repeat (step / 4) @(posedge clk);
          read_id(3);
        end
      join
      trim_id = second_id;
      for (int index = 0; index < 3; index++)
        check(rx_bytes[index] == first_id[8*index +: 8] || rx_bytes[index] == second_id[8*index +: 8],
              $sformatf("octal Read ID byte %0d %02h, TRIM_ID %06h then %06h 1 us later, first edge %0.2f ns after the second",
                        index, rx_bytes[index], first_id, second_id, 10.0 * (step / 4 + 1) + host_phase));
      #(1000.0);
    end
    host_phase_fixed = 1'b0;
    spi_command(OP_WRITE_DISABLE);
    note("octal Get Feature and Read ID with a second update crossing at their first edges show the first update");
  endtask

  // RUN: REVIEW
  task automatic run_review();
    logic [7:0] value;
    int slots [$];
    int base;
    trim_cont = 1'b1;
    power_up();
    set_mode(MODE_X8);
    log_clear();

    // Slow array missing the wrap (R1)
    base = 1000*64;
    array_place(base, SLOT_STREAM + 6);
    array_place(base + 1, SLOT_STREAM + 7);
    page_read(base, SLOT_STREAM + 6, "page before a slow prefetch");
    array_gap = 4;
    read_cache(OP_READ_CACHE, 0, PAGE_BYTES + 64, 1'b1);
    slots = '{SLOT_STREAM + 6};
    compare_stream(slots, 0, "wrap with the next page not ready");
    #(T_STATUS);
    expect_status(8'h71, 8'h70, "CRNR and ECCS after a missed wrap");
    read_cache(OP_READ_CACHE, 4340, 24, 1'b1);
    compare_stream(slots, 4340, "second read without 13h");
    wait_array_idle();
    array_gap = 0;
    expect_command(0, base + 1, "slow prefetch");
    expect_no_command("after a missed wrap");
    page_read(base + 2, SLOT_PAGE_CLEAN, "13h after a miss");
    expect_status(8'h70, 8'h00, "CRNR after the next 13h");
    note("R1: slow array misses the wrap, FFh to CS# rise, CRNR set and cleared by 13h, ECCS of the streamed page");

    // Back-to-back page reads with 16 errors (R7)
    set_feature(FEATURE_CONFIG, 8'h00);
    wait_array_idle();
    log_clear();
    page_read(1001*64, SLOT_STREAM + 5, "first of two reads");
    page_read(1001*64 + 1, SLOT_PAGE_EDGES, "second of two reads");
    check_page(SLOT_PAGE_EDGES, "second of two reads");
    page_read(1001*64 + 2, SLOT_PAGE_ERR16, "third read");
    check_page(SLOT_PAGE_ERR16, "third read");
    note("R7: page reads with 16 errors per codeword issued back to back are each corrected in their own buffer");

    // ECCS over a continuous read with an uncorrectable middle page
    set_feature(FEATURE_CONFIG, 8'h01);
    base = 1002*64;
    array_place(base, SLOT_ECCS_13);
    array_place(base + 1, SLOT_PAGE_ERR17);
    array_place(base + 2, SLOT_PAGE_CLEAN);
    array_place(base + 3, SLOT_ERASED_CLEAN);
    page_read(base, SLOT_ECCS_13, "continuous read with an uncorrectable page");
    read_cache(OP_READ_CACHE, 0, 2*PAGE_BYTES + 16, 1'b1);
    slots = '{SLOT_ECCS_13, SLOT_PAGE_ERR17, SLOT_PAGE_CLEAN};
    compare_stream(slots, 0, "continuous read with an uncorrectable page");
    #(T_STATUS);
    expect_status(8'h71, 8'h20, "ECCS after streaming 01, 10, 00");
    wait_array_idle();
    get_status(value);
    check(value[5:4] == 2'b10, $sformatf("ECCS %b after the clean prefetched page became ready", value[5:4]));
    note("ECCS stays 10 over pages 01, 10, 00 and a clean prefetched page");

    base = 1003*64;
    array_place(base, SLOT_PAGE_CLEAN);
    array_place(base + 1, SLOT_ECCS_13);
    array_place(base + 2, SLOT_PAGE_ERR17);
    wait_array_idle();
    log_clear();
    page_read(base, SLOT_PAGE_CLEAN, "continuous read with a bad prefetch");
    read_cache(OP_READ_CACHE, 0, PAGE_BYTES + 2400, 1'b1);
    slots = '{SLOT_PAGE_CLEAN, SLOT_ECCS_13};
    compare_stream(slots, 0, "continuous read with a bad prefetch");
    wait_array_idle();
    expect_command(0, base + 1, "prefetch of the second page");
    expect_command(0, base + 2, "prefetch of the third page");
    clk_wait(READY_AFTER_LAST_BEAT);
    ahb_expect(REG_ECC_SECTORS, slot_sectors(SLOT_PAGE_ERR17), "ECC_SECTORS of the dropped page");
    expect_status(8'h71, 8'h10, "ECCS with an uncorrectable page prefetched and dropped");
    page_read(base + 2, SLOT_PAGE_ERR17, "13h of the dropped page");
    expect_status(8'h71, 8'h20, "ECCS of the same page read by 13h");
    note("a dropped uncorrectable prefetch does not count: ECCS 01 over pages 00 and 01");

    // Continuous read across the last row of the die
    wait_array_idle();
    log_clear();
    base = 17'h1FFFF;
    array_place(base, SLOT_STREAM + 3);
    array_place(0, SLOT_STREAM + 4);
    page_read(base, SLOT_STREAM + 3, "continuous read from the last row");
    wait_array_idle();
    clk_wait(READY_AFTER_LAST_BEAT);
    expect_command(0, physical_row(0), "prefetch of row 0 after row 1FFFFh");
    read_cache(OP_READ_CACHE, 4320, 64, 1'b1);
    compare_stream('{SLOT_STREAM + 3, SLOT_STREAM + 4}, 4320, "wrap from row 1FFFFh to row 0");
    wait_array_idle();
    set_feature(FEATURE_CONFIG, 8'h00);
    expect_command(0, physical_row(1), "prefetch of row 1");
    note("continuous read from row 1FFFFh (remapped block 2047) wraps to row 0");

    // Status after two updates with SCK stopped (R2)
    set_feature(FEATURE_CONFIG, 8'h00);
    wait_array_idle();
    log_clear();
    page_read(1004*64, SLOT_PAGE_ERR16, "page with ECCS 11");
    array_place(1004*64 + 1, SLOT_ECCS_13);
    row_command(OP_PAGE_READ, 1004*64 + 1);
    wait_core_idle_ahb();
    get_status(value);
    check(value[0] == 1'b0 && value[5:4] == 2'b01, $sformatf("single poll after 13h with SCK stopped: %02h", value));
    read_cache(OP_READ_CACHE, 2040, 16, 1'b1);
    compare_read(SLOT_ECCS_13, 2040, "read after a single poll");
    expect_command(0, 1004*64 + 1, "13h with SCK stopped");
    note("R2: a single poll after 13h with SCK stopped shows OIP 0 and the new ECCS; the new page streams");

    // One-edge octal 06h right after enabling x8 (R3, R6)
    set_mode(MODE_X1);
    cs_high_time = T_CS_HIGH_MIN;
    host_back_to_back = 1'b1;
    set_mode(MODE_X8);
    host_clear();
    request_bytes = '{OP_WRITE_ENABLE};
    cut_command(1, 3.0, 0);
    cs_high_time = T_STATUS;
    host_back_to_back = 1'b0;
    #(T_STATUS);
    expect_status(8'h03, 8'h02, "octal 06h right after the Set Feature that enables x8");
    spi_command(OP_WRITE_DISABLE);
    note("R3 and R6: a one-edge octal 06h 30 ns after enabling x8, CS# 3 ns after its edge, sets WEL");
    print_lane_cycles(1'b0);
    if (REVISION_B) run_refresh();
  endtask

  // REVISION B: REFRESH (R17)
  task automatic refresh_expect(input bit expected, input string label);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    if (value[16] !== expected) fail($sformatf("%s: STATUS %08h, REFRESH %0d expected", label, value, expected));
  endtask

  // page_clean with count corrected bits in codeword 2
  task automatic build_count_page(input int slot, input int count);
    copy_slot(slot, SLOT_PAGE_CLEAN);
    for (int index = 0; index < count; index++) flip_stream_bit(slot, 2, 211 + 523*index);
    set_sectors(slot, 32'(count) << 16, 14);
  endtask

  task automatic run_refresh();
    logic [31:0] value;
    int slots [$];
    int row, ones;
    string label;
    row = 1100*64;
    trim_cont = 1'b0;
    set_feature(FEATURE_CONFIG, 8'h00);
    log_clear();
    ahb_read(REG_STATUS, value);
    refresh_expect(1'b0, "REFRESH after a STATUS read");

    // Threshold above and below the count
    ahb_write(REG_ECC_THRESHOLD, 20);
    page_read(row, SLOT_ECCS_14, "count 14 under threshold 20");
    expect_status(8'h30, 8'h10, "ECCS of count 14 under threshold 20");
    refresh_expect(1'b1, "count 14 under threshold 20");
    refresh_expect(1'b0, "second read after count 14");
    ahb_write(REG_ECC_THRESHOLD, 4);
    page_read(row + 1, SLOT_ECCS_13, "count 13 under threshold 4");
    expect_status(8'h30, 8'h30, "ECCS of count 13 under threshold 4");
    refresh_expect(1'b0, "count 13 under threshold 4");
    ahb_write(REG_ECC_THRESHOLD, 31);
    page_read(row + 2, SLOT_PAGE_ERR16, "count 16 under threshold 31");
    expect_status(8'h30, 8'h10, "ECCS of count 16 under threshold 31");
    refresh_expect(1'b1, "count 16 under threshold 31");
    refresh_expect(1'b0, "second read after count 16");
    ahb_write(REG_ECC_THRESHOLD, 14);
    note("R17: REFRESH follows the count of 14 or more under thresholds 4, 14, 20 and 31");

    // Counts on both sides of 14, and uncorrectable codewords
    build_count_page(SLOT_LANE_EVEN, 6);
    build_count_page(SLOT_LANE_ODD, 11);
    build_count_page(SLOT_LANE_BOTH, 12);
    slots = '{SLOT_ECCS_15, SLOT_PAGE_ERR17, SLOT_ERASED_FLIP17, SLOT_PAGE_CLEAN, SLOT_LANE_EVEN, SLOT_LANE_ODD,
              SLOT_LANE_BOTH, SLOT_PAGE_EDGES};
    foreach (slots[index]) begin
      label = $sformatf("%s, sectors %08h", slot_name(slots[index]), slot_sectors(slots[index]));
      page_read(row + 10 + index, slots[index], label);
      ahb_expect(REG_ECC_SECTORS, slot_sectors(slots[index]), {label, " ECC_SECTORS"});
      refresh_expect(slot_refresh(slots[index]), label);
      refresh_expect(1'b0, {label, ", second read"});
    end
    note("REFRESH set by counts 14, 15 and 16, not by 0, 6, 11, 12, 13 or by uncorrectable codewords alone");

    // Sticky until a read of STATUS
    page_read(row + 20, SLOT_PAGE_ERR16, "page that sets REFRESH");
    page_read(row + 21, SLOT_PAGE_CLEAN, "clean page after it");
    ahb_expect(REG_ECC_SECTORS, 32'h0, "ECC_SECTORS of the clean page");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    bus_hold(1'b1, 2'b00, 1'b0, REG_STATUS, 3);
    bus_hold(1'b1, 2'b01, 1'b0, REG_STATUS, 3);
    bus_hold(1'b0, 2'b10, 1'b0, REG_STATUS, 3);
    bus_hold(1'b1, 2'b10, 1'b1, REG_STATUS, 3);
    refresh_expect(1'b1, "REFRESH after a clean page, other reads, STATUS writes and idle cycles at STATUS");
    refresh_expect(1'b0, "REFRESH after the read that returned it");
    note("REFRESH stays set through later pages, writes and non-transfers, and one STATUS read clears it");

    // Resets
    page_read(row + 22, SLOT_PAGE_ERR16, "page before hrst_n");
    fabric_reset_pulse(HRST_MIN_CYCLES);
    sequencer_load();
    wait_ready(20000.0);
    refresh_expect(1'b1, "REFRESH after hrst_n");
    refresh_expect(1'b0, "second read after hrst_n");
    page_read(row + 23, SLOT_PAGE_ERR16, "page before rst_n");
    core_reset_pulse(RST_MIN_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
    refresh_expect(1'b0, "REFRESH after rst_n");
    note("hrst_n keeps REFRESH and rst_n clears it");

    // A set in the cycle of a clear wins. The core reset and the first beat are put on either hclk
    // phase, so that the set meets the clear in some of the four reads.
    for (int trial = 0; trial < 4; trial++) begin
      @(posedge hclk);
      repeat (trial / 2) @(posedge clk);
      core_reset_pulse(RST_MIN_CYCLES);
      wait_ready(CLEAR_MAX_CYCLES * clk_period + 2000.0);
      array_start_hclk = trial % 2;
      array_place(row + 30 + trial, SLOT_PAGE_ERR16);
      row_command(OP_PAGE_READ, row + 30 + trial);
      status_stream(3000);
      ones = 0;
      foreach (status_reads[index]) ones += status_reads[index][16];
      check(status_reads[status_reads.size() - 1][0] == 1'b0, $sformatf("trial %0d: page not ready after the STATUS reads", trial));
      check(ones == 1, $sformatf("trial %0d: %0d of the back-to-back STATUS reads returned REFRESH, expected 1", trial, ones));
      expect_command(0, physical_row(row + 30 + trial), $sformatf("trial %0d", trial));
    end
    array_start_hclk = -1;
    note("back-to-back STATUS reads across a page that sets REFRESH return it exactly once");

    // A prefetch that FFh drops before it finishes does not set REFRESH
    set_feature(FEATURE_CONFIG, 8'h01);
    array_place(row + 41, SLOT_PAGE_ERR16);
    page_read(row + 40, SLOT_PAGE_CLEAN, "page before a dropped prefetch");
    array_gap = 4;
    spi_command(OP_RESET);
    wait_array_idle();
    array_gap = 0;
    expect_command(0, physical_row(row + 41), "prefetch dropped by FFh");
    clk_wait(READY_AFTER_LAST_BEAT + 200);
    wait_ready(20000.0);
    refresh_expect(1'b0, "REFRESH after a dropped prefetch of count 16");
    ahb_expect(REG_ECC_SECTORS, 32'h0, "ECC_SECTORS after a dropped prefetch");
    set_feature(FEATURE_CONFIG, 8'h00);
    note("a prefetch dropped by FFh sets neither REFRESH nor ECC_SECTORS");
  endtask

  // MAIN
  int watchdog_ns = 4000000;

  initial begin : watchdog
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
  end

  bit run_started = 1'b0;

  task automatic finish_run();
    #(200.0);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h2545_F491;
    $display("run %s, seed %0d, clk period %0.2f ns", test_name, seed, clk_period);
    load_vectors();
    default_table();
    for (int index = 0; index < 64; index++) table_mirror[index] = 32'h0;
    case (test_name)
      "workload", "program", "page_read", "erased", "dummy", "ahb_remap", "reset_core",
      "reset_fabric", "reset_host", "reset_all", "crossings", "review": run_started = 1'b1;
      default: fail($sformatf("no run named %s", test_name));
    endcase
  end

  // One process a run keeps each of them small after inlining.
  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : program_run
    wait (run_started);
    if (test_name == "program") begin
      run_program();
      finish_run();
    end
  end

  initial begin : page_read_run
    wait (run_started);
    if (test_name == "page_read") begin
      run_page_read();
      finish_run();
    end
  end

  initial begin : erased_run
    wait (run_started);
    if (test_name == "erased") begin
      run_erased();
      finish_run();
    end
  end

  initial begin : dummy_run
    wait (run_started);
    if (test_name == "dummy") begin
      run_dummy();
      finish_run();
    end
  end

  initial begin : ahb_remap_run
    wait (run_started);
    if (test_name == "ahb_remap") begin
      run_ahb_remap();
      finish_run();
    end
  end

  initial begin : reset_core_run
    wait (run_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin : reset_fabric_run
    wait (run_started);
    if (test_name == "reset_fabric") begin
      run_reset_fabric();
      finish_run();
    end
  end

  initial begin : reset_host_run
    wait (run_started);
    if (test_name == "reset_host") begin
      run_reset_host();
      finish_run();
    end
  end

  initial begin : reset_all_run
    wait (run_started);
    if (test_name == "reset_all") begin
      run_reset_all();
      finish_run();
    end
  end

  initial begin : crossings_run
    wait (run_started);
    if (test_name == "crossings") begin
      run_crossings();
      finish_run();
    end
  end

  initial begin : review_run
    wait (run_started);
    if (test_name == "review") begin
      run_review();
      finish_run();
    end
  end

endmodule
