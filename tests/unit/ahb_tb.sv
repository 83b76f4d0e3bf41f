`timescale 1ns / 1ps

module ahb_tb;

  // CLOCKS
  // hclk rises with every other clk edge, both from time 5 ns.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      hclk = 1'b1;
      #10;
      hclk = 1'b0;
      #10;
    end
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog expired");
  end

  // DESIGN
  logic              rst_n = 1'b1;
  logic              hrst_n = 1'b1;
  logic              test_mode = 1'b0;
  logic              core_rst_n;
  logic              fabric_rst_n;

  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = '0;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'd2;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hready;
  logic              other_slave_wait = 1'b0;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hreadyout;
  logic              ahb_hresp;

  logic              st_oip = 1'b0;
  logic              st_wel = 1'b0;
  logic              st_efail = 1'b0;
  logic              st_pfail = 1'b0;
  logic [1:0]        st_eccs = '0;
  logic [31:0]       ecc_sectors = '0;
  logic [10:0]       lane_cycles;
  logic              lane_cycles_clear;

  logic              control_ready;
  logic [4:0]        ecc_threshold;
  logic [23:0]       trim_id;
  logic              trim_cont;

  logic              table_write;
  logic [5:0]        table_index;
  logic [3:0]        table_byte_enable;
  logic [31:0]       table_write_data;
  logic [63:0]       entry_valid;
  logic [63:0][10:0] entry_bad_block;
  logic [63:0][10:0] entry_spare_block;
  logic              fabric_clear;

  logic              req_valid = 1'b0;
  logic              req_ready;
  logic [1:0]        req_op = '0;
  logic [16:0]       req_row = '0;
  logic              cmd_valid;
  logic              cmd_ready = 1'b1;
  logic [1:0]        cmd_op;
  logic [16:0]       cmd_row;
  logic              remap_block;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hrst_n),
    .test_mode (1'b0),
    .rst_n_out (fabric_rst_n)
  );

  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hrst_n            (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .st_oip            (st_oip),
    .st_wel            (st_wel),
    .st_efail          (st_efail),
    .st_pfail          (st_pfail),
    .st_eccs           (st_eccs),
    .ecc_sectors       (ecc_sectors),
    .lane_cycles       (lane_cycles),
    .lane_cycles_clear (lane_cycles_clear),
    .control_ready     (control_ready),
    .ecc_threshold     (ecc_threshold),
    .trim_id           (trim_id),
    .trim_cont         (trim_cont),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_byte_enable (table_byte_enable),
    .table_write_data  (table_write_data),
    .table_valid       (entry_valid),
    .table_bad_block   (entry_bad_block),
    .table_spare_block (entry_spare_block),
    .fabric_clear      (fabric_clear)
  );

  bad_block_table u_bad_block_table (
    .hclk              (hclk),
    .test_mode         (test_mode),
    .fabric_clear      (fabric_clear),
    .write_enable      (table_write),
    .write_index       (table_index),
    .write_byte_enable (table_byte_enable),
    .write_data        (table_write_data),
    .entry_valid       (entry_valid),
    .entry_bad_block   (entry_bad_block),
    .entry_spare_block (entry_spare_block)
  );

  bbt_remap u_bbt_remap (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hrst_n            (hrst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_row           (req_row),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_row           (cmd_row),
    .entry_valid       (entry_valid),
    .entry_bad_block   (entry_bad_block),
    .entry_spare_block (entry_spare_block),
    .table_write       (table_write),
    .remap_block       (remap_block),
    .fabric_clear      (fabric_clear)
  );

  // SAMPLES
  // Outputs as they stand 0.2 ns before each clk edge. A netlist whose flops
  // switch in the time step of the edge is then judged like the RTL.
  logic        sample_req_ready = 1'b0;
  logic        sample_cmd_valid = 1'b0;
  logic [1:0]  sample_cmd_op = '0;
  logic [16:0] sample_cmd_row = '0;
  logic        sample_remap_block = 1'b0;
  logic        sample_control_ready = 1'b0;
  logic        sample_fabric_clear = 1'b0;
  logic        sample_core_rst_n = 1'b0;
  logic        sample_lane_cycles_clear = 1'b0;

  always @(negedge clk) begin
    #4.8;
    sample_req_ready = req_ready;
    sample_cmd_valid = cmd_valid;
    sample_cmd_op = cmd_op;
    sample_cmd_row = cmd_row;
    sample_remap_block = remap_block;
    sample_control_ready = control_ready;
    sample_fabric_clear = fabric_clear;
    sample_core_rst_n = core_rst_n;
    sample_lane_cycles_clear = lane_cycles_clear;
  end

  // CHECKS
  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // REGISTER MODEL
  // Program order: a read expects the state after every earlier write.
  localparam logic [31:0] ID_VALUE = 32'h5343_0100;
  localparam logic [31:0] ENTRY_FIELDS = 32'h87FF_07FF;

  logic [31:0] model_control;
  logic [31:0] model_threshold;
  logic [31:0] model_trim_id;
  logic [31:0] model_trim_config;
  logic [31:0] model_lane_cycles;
  logic [31:0] model_entry [64];
  logic [31:0] model_entry_known [64];

  function automatic logic [3:0] lanes(input logic [11:0] address, input logic [2:0] size);
    if (size == 3'd0) begin
      return 4'b0001 << address[1:0];
    end
    if (size == 3'd1) begin
      return address[1] ? 4'b1100 : 4'b0011;
    end
    return 4'b1111;
  endfunction

  function automatic logic [31:0] lane_mask(input logic [3:0] enable);
    return {{8{enable[3]}}, {8{enable[2]}}, {8{enable[1]}}, {8{enable[0]}}};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  task automatic model_reset();
    model_control = 32'h0;
    model_threshold = 32'd14;
    model_trim_id = 32'h0;
    model_trim_config = 32'h0;
    for (int entry = 0; entry < 64; entry++) begin
      model_entry[entry][31] = 1'b0;
      model_entry_known[entry] = model_entry_known[entry] | 32'h8000_0000;
    end
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] mask;
    mask = lane_mask(lanes(address, size));
    case (address[11:2])
      10'h001: model_control = merge(model_control, data, mask & 32'h1);
      10'h003: model_threshold = merge(model_threshold, data, mask & 32'h1F);
      10'h005: model_lane_cycles = 32'h0;
      10'h008: model_trim_id = merge(model_trim_id, data, mask & 32'hFF_FFFF);
      10'h009: model_trim_config = merge(model_trim_config, data, mask & 32'h1);
      default: begin
        if (address[11:8] == 4'h1) begin
          model_entry[address[7:2]] = merge(model_entry[address[7:2]], data, mask & ENTRY_FIELDS);
          model_entry_known[address[7:2]] = model_entry_known[address[7:2]] | (mask & ENTRY_FIELDS);
        end
      end
    endcase
  endtask

  function automatic logic [31:0] model_status();
    return {23'b0, model_control[0], 2'b0, st_eccs, st_pfail, st_efail, st_wel, st_oip};
  endfunction

  // Returns the expected value and the bits that are known.
  task automatic model_read(input logic [11:0] address, output logic [31:0] value, output logic [31:0] known);
    value = 32'h0;
    known = 32'hFFFF_FFFF;
    case (address[11:2])
      10'h000: value = ID_VALUE;
      10'h001: value = model_control;
      10'h002: value = model_status();
      10'h003: value = model_threshold;
      10'h004: value = ecc_sectors;
      10'h005: value = model_lane_cycles;
      10'h008: value = model_trim_id;
      10'h009: value = model_trim_config;
      default: begin
        if (address[11:8] == 4'h1) begin
          value = model_entry[address[7:2]];
          known = model_entry_known[address[7:2]] | ~ENTRY_FIELDS;
        end
      end
    endcase
  endtask

  // TABLE AS SEEN BY THE REMAP
  // Updated one nanosecond after the hclk edge that ends a write's data phase.
  logic        table_valid_now [64];
  logic [10:0] table_bad_now [64];
  logic [10:0] table_spare_now [64];
  bit          table_data_phase = 1'b0;

  task automatic commit_table(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [3:0] enable;
    int         entry;
    enable = lanes(address, size);
    entry = int'(address[7:2]);
    if (enable[3]) begin
      table_valid_now[entry] = data[31];
      table_bad_now[entry][10:8] = data[26:24];
    end
    if (enable[2]) begin
      table_bad_now[entry][7:0] = data[23:16];
    end
    if (enable[1]) begin
      table_spare_now[entry][10:8] = data[10:8];
    end
    if (enable[0]) begin
      table_spare_now[entry][7:0] = data[7:0];
    end
  endtask

  task automatic clear_table_now();
    for (int entry = 0; entry < 64; entry++) begin
      table_valid_now[entry] = 1'b0;
    end
  endtask

  function automatic logic [16:0] remapped(input logic [16:0] row);
    for (int entry = 0; entry < 64; entry++) begin
      if (table_valid_now[entry] && table_bad_now[entry] == row[16:6]) begin
        return {table_spare_now[entry], row[5:0]};
      end
    end
    return row;
  endfunction

  // AHB MASTER
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] expect_known;
    bit          commits;
  } transfer_t;

  transfer_t pending[$];
  logic [31:0] returned[$];

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    transfer_t item;
    item.write = 1'b1;
    item.address = address;
    item.size = size;
    item.data = data;
    item.expect_value = '0;
    item.expect_known = '0;
    item.commits = 1'b1;
    model_write(address, data, size);
    pending.push_back(item);
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [2:0] size = 3'd2);
    transfer_t item;
    item.write = 1'b0;
    item.address = address;
    item.size = size;
    item.data = '0;
    item.commits = 1'b1;
    model_read(address, item.expect_value, item.expect_known);
    pending.push_back(item);
  endtask

  // Runs the queue back to back: transfer N's address phase shares a cycle
  // with transfer N-1's data phase. Reads are compared with the model.
  task automatic run_transfers(input string label);
    int count;
    count = pending.size();
    returned.delete();
    for (int step = 0; step < count + 2; step++) begin
      @(posedge hclk);
      #1;
      table_data_phase = 1'b0;
      if (step >= 2 && pending[step - 2].write && pending[step - 2].address[11:8] == 4'h1) begin
        commit_table(pending[step - 2].address, pending[step - 2].data, pending[step - 2].size);
      end
      if (step < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = pending[step].write;
        ahb_haddr = pending[step].address;
        ahb_hsize = pending[step].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (step >= 1 && step - 1 < count) begin
        if (pending[step - 1].write) begin
          ahb_hwdata = pending[step - 1].data;
          table_data_phase = pending[step - 1].address[11:8] == 4'h1;
        end
      end
      @(negedge hclk);
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, $sformatf("%s: HREADYOUT/HRESP not OKAY", label));
      if (step >= 1 && step - 1 < count && !pending[step - 1].write) begin
        returned.push_back(ahb_hrdata);
        check(((ahb_hrdata ^ pending[step - 1].expect_value) & pending[step - 1].expect_known) == 0,
              $sformatf("%s: read %03h gave %08h, expected %08h", label, pending[step - 1].address,
                        ahb_hrdata, pending[step - 1].expect_value));
      end
    end
    pending.delete();
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input string label);
    queue_write(address, data);
    run_transfers(label);
  endtask

  task automatic read_word(input logic [11:0] address, input string label);
    queue_read(address);
    run_transfers(label);
  endtask

  task automatic entry_write(input int entry, input bit valid, input logic [10:0] bad_block, input logic [10:0] spare_block);
    queue_write(12'h100 + 12'(entry * 4), {valid, 4'b0, bad_block, 5'b0, spare_block});
  endtask

  // CORE MODEL: LANE_CYCLES
  // Clear wins over a new result while the clear is high.
  logic [10:0] lane_max = '0;
  logic [10:0] lane_done_value = '0;
  logic        lane_done = 1'b0;

  always @(posedge clk) begin
    if (sample_lane_cycles_clear) begin
      lane_max <= '0;
    end else if (lane_done && lane_done_value > lane_max) begin
      lane_max <= lane_done_value;
    end
  end

  assign lane_cycles = lane_max;

  task automatic report_lane(input logic [10:0] value);
    @(posedge clk);
    #1;
    lane_done = 1'b1;
    lane_done_value = value;
    @(posedge clk);
    #1;
    lane_done = 1'b0;
    if (value > model_lane_cycles[10:0]) begin
      model_lane_cycles = {21'b0, value};
    end
  endtask

  // CORE MODEL: COMMAND REQUESTS
  // A request starts only on a clk edge after a cycle with remap_block low
  // and READY set, and holds until it is taken.
  typedef struct {
    logic [1:0]  op;
    logic [16:0] row;
  } command_t;

  command_t expected_commands[$];
  int       requests_taken = 0;
  int       commands_seen = 0;
  time      last_accept = 0;

  task automatic issue_request(input logic [1:0] op, input logic [16:0] row);
    forever begin
      @(posedge clk);
      if (!sample_remap_block && sample_control_ready) begin
        break;
      end
    end
    #1;
    req_valid = 1'b1;
    req_op = op;
    req_row = row;
    forever begin
      @(posedge clk);
      if (sample_req_ready) begin
        break;
      end
    end
    #1;
    req_valid = 1'b0;
    req_op = 2'($urandom);
    req_row = 17'($urandom);
  endtask

  always @(posedge clk) begin
    if (req_valid && sample_req_ready && sample_core_rst_n) begin
      command_t item;
      item.op = req_op;
      item.row = remapped(req_row);
      expected_commands.push_back(item);
      requests_taken++;
      last_accept = $time;
      check(!table_data_phase, "request taken during a table write's data phase");
    end
    if (sample_cmd_valid && cmd_ready && sample_core_rst_n) begin
      commands_seen++;
      if (expected_commands.size() == 0) begin
        check(1'b0, $sformatf("command %0d/%05h without a request", sample_cmd_op, sample_cmd_row));
      end else begin
        command_t item;
        item = expected_commands.pop_front();
        check(sample_cmd_op == item.op && sample_cmd_row == item.row,
              $sformatf("command %0d/%05h, expected %0d/%05h", sample_cmd_op, sample_cmd_row, item.op, item.row));
      end
    end
  end

  // CONTRACT CHECKS
  logic remap_block_before = 1'b0;
  logic req_valid_before = 1'b0;

  always @(posedge clk) begin
    if (sample_fabric_clear && sample_core_rst_n) begin
      check(!sample_cmd_valid && !req_valid, "fabric clear while a remap is in progress");
    end
    if (sample_core_rst_n && !req_valid_before && req_valid) begin
      check(!remap_block_before, "bench started a request while remap_block was high");
    end
    remap_block_before <= sample_remap_block;
    req_valid_before <= req_valid;
  end

  // ARRAY INTERFACE MODEL
  // Holds each command for array_wait cycles before taking it.
  int array_wait = 0;
  int array_waited = 0;

  always @(posedge clk) begin
    #1;
    if (!cmd_valid) begin
      array_waited = 0;
      cmd_ready = array_wait == 0;
    end else if (array_waited < array_wait) begin
      array_waited++;
      cmd_ready = 1'b0;
    end else begin
      cmd_ready = 1'b1;
    end
  end

  task automatic wait_commands();
    repeat (200) begin
      @(posedge clk);
      if (expected_commands.size() == 0 && !req_valid && !sample_cmd_valid) begin
        break;
      end
    end
    #1;
    check(expected_commands.size() == 0 && !req_valid && !cmd_valid, "remap did not finish");
  endtask

  // TESTS
  int hrst_cycles = 3;
  bit request_done;
  int hrst_ns;

  task automatic check_cleared(input string label);
    check(control_ready === 1'b0, $sformatf("%s: READY not cleared", label));
    check(ecc_threshold === 5'd14, $sformatf("%s: ECC threshold not reset", label));
    check(trim_id === 24'h0 && trim_cont === 1'b0, $sformatf("%s: trims not reset", label));
    check(entry_valid === 64'h0, $sformatf("%s: table valid bits %016h", label, entry_valid));
    check(remap_block === 1'b0, $sformatf("%s: remap_block still high", label));
  endtask

  task automatic test_power_up();
    model_entry_known = '{default: 32'h0};
    model_entry = '{default: 32'h0};
    model_lane_cycles = 32'h0;
    model_reset();
    clear_table_now();

    // Both resets fall before the clocks start, as an edge for the flops
    #1;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    fork
      begin
        #47;
        rst_n = 1'b1;
      end
      begin
        #(3 + hrst_ns);
        hrst_n = 1'b1;
      end
    join
    repeat (3) @(posedge hclk);
    #1;
    check_cleared("power-up");
    check(ahb_hrdata === 32'h0, "power-up: HRDATA not zero");
  endtask

  task automatic test_registers();
    // Reset values
    queue_read(12'h000);
    queue_read(12'h004);
    queue_read(12'h008);
    queue_read(12'h00C);
    queue_read(12'h010);
    queue_read(12'h014);
    queue_read(12'h020);
    queue_read(12'h024);
    run_transfers("reset values");

    // Read-write registers and their outputs
    queue_write(12'h004, 32'hFFFF_FFFF);
    queue_write(12'h00C, 32'hFFFF_FFE9);
    queue_write(12'h020, 32'hFFA1_B2C3);
    queue_write(12'h024, 32'hFFFF_FFFF);
    queue_read(12'h004);
    queue_read(12'h00C);
    queue_read(12'h020);
    queue_read(12'h024);
    run_transfers("read-write");
    check(control_ready === 1'b1, "CONTROL.READY output");
    check(ecc_threshold === 5'h09, "ECC threshold output");
    check(trim_id === 24'hA1B2C3, "TRIM_ID output");
    check(trim_cont === 1'b1, "TRIM_CONFIG output");
    queue_write(12'h024, 32'h0000_0002);
    queue_read(12'h024);
    run_transfers("TRIM_CONFIG reserved bit");
    check(trim_cont === 1'b0, "TRIM_CONFIG cleared");

    // Read-only registers ignore writes
    queue_write(12'h000, 32'h0);
    queue_write(12'h008, 32'hFFFF_FFFF);
    queue_write(12'h010, 32'hFFFF_FFFF);
    queue_read(12'h000);
    queue_read(12'h008);
    queue_read(12'h010);
    run_transfers("read-only");

    // Status and counts from the core
    @(posedge clk);
    #1;
    st_oip = 1'b1;
    st_efail = 1'b1;
    st_eccs = 2'b10;
    ecc_sectors = 32'h8C10_0503;
    repeat (2) @(posedge hclk);
    queue_read(12'h008);
    queue_read(12'h010);
    run_transfers("core status");
    @(posedge clk);
    #1;
    st_oip = 1'b0;
    st_efail = 1'b0;
    st_wel = 1'b1;
    st_pfail = 1'b1;
    st_eccs = 2'b01;
    repeat (2) @(posedge hclk);
    queue_read(12'h008);
    run_transfers("core status");

    // LANE_CYCLES keeps the largest result until a write clears it
    report_lane(11'd900);
    report_lane(11'd1100);
    report_lane(11'd700);
    repeat (2) @(posedge hclk);
    queue_read(12'h014);
    queue_write(12'h014, 32'h0000_0001, 3'd0);
    queue_read(12'h014);
    queue_read(12'h014);
    run_transfers("LANE_CYCLES");
    report_lane(11'd345);
    repeat (2) @(posedge hclk);
    queue_read(12'h014);
    run_transfers("LANE_CYCLES after clear");

    // Unused offsets
    queue_write(12'h018, 32'hFFFF_FFFF);
    queue_write(12'h01C, 32'hFFFF_FFFF);
    queue_write(12'h028, 32'hFFFF_FFFF);
    queue_write(12'h0FC, 32'hFFFF_FFFF);
    queue_write(12'h200, 32'hFFFF_FFFF);
    queue_write(12'h904, 32'hFFFF_FFFF);
    queue_write(12'hFFC, 32'hFFFF_FFFF);
    queue_read(12'h018);
    queue_read(12'h01C);
    queue_read(12'h028);
    queue_read(12'h0FC);
    queue_read(12'h200);
    queue_read(12'h904);
    queue_read(12'h5A4);
    queue_read(12'hFFC);
    run_transfers("unused offsets");
    check(entry_valid === 64'h0, "unused offset wrote the table");
  endtask

  task automatic test_byte_writes();
    queue_write(12'h020, 32'h0011_2233);
    queue_write(12'h021, 32'h0000_5500, 3'd0);
    queue_read(12'h020);
    queue_write(12'h022, 32'h1234_0000, 3'd1);
    queue_read(12'h020);
    queue_write(12'h023, 32'h7700_0000, 3'd0);
    queue_write(12'h020, 32'h0000_0066, 3'd0);
    queue_read(12'h020);
    queue_write(12'h020, 32'h0000_ABCD, 3'd1);
    queue_read(12'h020);
    queue_write(12'h00D, 32'h0000_1F00, 3'd0);
    queue_read(12'h00C);
    queue_write(12'h00C, 32'h0000_0007, 3'd0);
    queue_read(12'h00C);
    queue_write(12'h005, 32'h0000_0000, 3'd0);
    queue_read(12'h004);
    queue_write(12'h004, 32'h0000_0001, 3'd0);
    queue_read(12'h004);
    run_transfers("byte writes");

    // One table entry a lane at a time
    queue_write(12'h1F4, 32'h8000_0000);
    queue_write(12'h1F4, 32'h0000_0055, 3'd0);
    queue_write(12'h1F5, 32'h0000_0700, 3'd0);
    queue_write(12'h1F6, 32'h0012_0000, 3'd0);
    queue_write(12'h1F7, 32'h8500_0000, 3'd0);
    queue_read(12'h1F4);
    queue_write(12'h1F6, 32'hFFFF_0000, 3'd1);
    queue_read(12'h1F4);
    queue_write(12'h1F4, 32'h0000_0000, 3'd1);
    queue_read(12'h1F4);
    run_transfers("table byte writes");
    check(entry_valid[61] === 1'b1 && entry_bad_block[61] === 11'h7FF && entry_spare_block[61] === 11'h000,
          "table entry 61 after byte writes");
  endtask

  task automatic test_ahb_protocol();
    // Idle, busy and unselected transfers are ignored
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h024;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h1;
    ahb_htrans = 2'b01;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #1;
    // Wait states of another slave: the address phase is not taken
    ahb_hsel = 1'b1;
    other_slave_wait = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    other_slave_wait = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h0;
    check(trim_cont === model_trim_config[0], "TRIM_CONFIG written by an ignored transfer");
    read_word(12'h024, "ignored transfers");

    // Reads right behind writes to the same word
    queue_write(12'h020, 32'h00C0_FFEE);
    queue_read(12'h020);
    queue_write(12'h020, 32'h0000_1100, 3'd1);
    queue_read(12'h020);
    queue_read(12'h020);
    queue_write(12'h00C, 32'hFFFF_FFE3);
    queue_read(12'h00C);
    queue_write(12'h024, 32'h0000_0000);
    queue_write(12'h025, 32'h0000_0101, 3'd0);
    queue_read(12'h024);
    queue_read(12'h024);
    queue_write(12'h1A0, 32'h8123_0456);
    queue_read(12'h1A0);
    queue_write(12'h1A2, 32'h0000_0000, 3'd1);
    queue_read(12'h1A0);
    run_transfers("read after write");
  endtask

  task automatic test_table_load();
    for (int entry = 0; entry < 64; entry++) begin
      entry_write(entry, 1'($urandom), 11'($urandom), 11'($urandom));
    end
    queue_write(12'h004, 32'h1);
    for (int entry = 0; entry < 64; entry++) begin
      queue_read(12'h100 + 12'(entry * 4));
    end
    run_transfers("table load");
    for (int entry = 0; entry < 64; entry++) begin
      check({entry_valid[entry], entry_bad_block[entry], entry_spare_block[entry]} ===
            {table_valid_now[entry], table_bad_now[entry], table_spare_now[entry]},
            $sformatf("table entry %0d output", entry));
    end
    for (int entry = 0; entry < 64; entry++) begin
      issue_request(2'(entry % 3), {table_bad_now[entry], 6'(entry)});
    end
    wait_commands();
  endtask

  task automatic load_remap_table();
    for (int entry = 0; entry < 64; entry++) begin
      entry_write(entry, 1'b0, 11'h7FF, 11'h7FF);
    end
    entry_write(0, 1'b1, 11'h010, 11'h7E0);
    entry_write(7, 1'b1, 11'h100, 11'h7F0);
    entry_write(8, 1'b0, 11'h101, 11'h7F1);
    entry_write(10, 1'b1, 11'h102, 11'h010);
    entry_write(20, 1'b1, 11'h102, 11'h020);
    entry_write(30, 1'b0, 11'h103, 11'h030);
    entry_write(31, 1'b1, 11'h103, 11'h031);
    entry_write(62, 1'b1, 11'h104, 11'h062);
    entry_write(63, 1'b1, 11'h104, 11'h063);
    entry_write(40, 1'b1, 11'h123, 11'h456);
    entry_write(2, 1'b1, 11'h105, 11'h002);
    entry_write(50, 1'b1, 11'h105, 11'h050);
    queue_write(12'h004, 32'h1);
    run_transfers("remap table");
  endtask

  task automatic test_remap();
    load_remap_table();
    issue_request(2'd0, {11'h100, 6'h2A});
    issue_request(2'd1, {11'h100, 6'h00});
    issue_request(2'd2, {11'h100, 6'h3F});
    issue_request(2'd0, {11'h555, 6'h11});
    issue_request(2'd0, {11'h101, 6'h12});
    issue_request(2'd1, {11'h102, 6'h13});
    issue_request(2'd2, {11'h103, 6'h14});
    issue_request(2'd0, {11'h104, 6'h15});
    issue_request(2'd0, {11'h010, 6'h16});
    issue_request(2'd0, {11'h7FF, 6'h17});
    wait_commands();
    check(commands_seen == requests_taken, "remap: commands lost");
    check(requests_taken >= 10, "remap: requests not taken");

    // Direct expectations, so that a wrong table model cannot hide a fault
    issue_request(2'd1, {11'h102, 6'h01});
    wait_commands();
    check(cmd_row == {11'h010, 6'h01}, "first match of entries 10 and 20");
    issue_request(2'd2, {11'h103, 6'h02});
    wait_commands();
    check(cmd_row == {11'h031, 6'h02} && cmd_op == 2'd2, "invalid entry 30 skipped for 31");
    issue_request(2'd0, {11'h101, 6'h03});
    wait_commands();
    check(cmd_row == {11'h101, 6'h03}, "invalid entry 8 not used");
    issue_request(2'd0, {11'h104, 6'h04});
    wait_commands();
    check(cmd_row == {11'h062, 6'h04}, "first match of entries 62 and 63");

    // A slow array interface holds the result
    array_wait = 9;
    issue_request(2'd1, {11'h123, 6'h05});
    issue_request(2'd2, {11'h100, 6'h06});
    wait_commands();
    check(cmd_row == {11'h7F0, 6'h06} && cmd_op == 2'd2, "remap held by the array interface");
    array_wait = 0;

    // Matches 48 entries apart
    issue_request(2'd1, {11'h105, 6'h07});
    wait_commands();
    check(cmd_row == {11'h002, 6'h07}, "first match of entries 2 and 50");
  endtask

  // Each delay starts the request at a different clk edge around the
  // address phase of a table write that moves entry 40 away from block 123h.
  task automatic test_write_during_remap();
    for (int delay = -4; delay <= 8; delay++) begin
      entry_write(40, 1'b1, 11'h123, 11'h456);
      run_transfers("write during remap, set up");
      repeat (3) @(posedge hclk);
      entry_write(40, 1'b1, 11'h321, 11'h654);
      fork
        begin
          if (delay < 0) begin
            #(-delay * 10);
          end
          run_transfers("write during remap");
        end
        begin
          if (delay > 0) begin
            #(delay * 10);
          end
          issue_request(2'd0, {11'h123, 6'h09});
        end
      join
      wait_commands();
      check(cmd_row == {11'h456, 6'h09} || cmd_row == {11'h123, 6'h09},
            $sformatf("write during remap, delay %0d: row %05h is a mix", delay, cmd_row));
    end
  endtask

  // hrst_n falls offset_ns after a request starts (before it if negative) and
  // stays low for length_ns. The request completes with the table from before
  // the reset, or waits until the table is loaded again.
  task automatic fabric_reset_case(input int offset_ns, input int length_ns);
    bit pending_request;
    int taken_before;
    load_remap_table();
    repeat (2) @(posedge hclk);
    #1;
    taken_before = requests_taken;
    request_done = 1'b0;
    fork
      begin
        if (offset_ns < 0) begin
          #(-offset_ns);
        end
        issue_request(2'd2, {11'h123, 6'h21});
        request_done = 1'b1;
      end
    join_none
    if (offset_ns > 0) begin
      #(offset_ns);
    end
    hrst_n = 1'b0;
    #(length_ns);
    hrst_n = 1'b1;
    pending_request = requests_taken == taken_before;
    if (!pending_request) begin
      wait_commands();
      check(cmd_row == {11'h456, 6'h21}, $sformatf("reset at %0d ns: remap used a changed table", offset_ns));
    end
    repeat (3) @(posedge hclk);
    #1;
    check_cleared($sformatf("reset at %0d ns", offset_ns));
    model_reset();
    clear_table_now();
    check(requests_taken == taken_before + (pending_request ? 0 : 1), "request taken while blocked");

    // A request that waited uses the table loaded after the reset
    entry_write(40, 1'b1, 11'h123, 11'h654);
    queue_write(12'h004, 32'h1);
    run_transfers("reload after reset");
    wait (request_done);
    wait_commands();
    check(cmd_row == (pending_request ? {11'h654, 6'h21} : {11'h456, 6'h21}),
          $sformatf("reset at %0d ns: command row %05h", offset_ns, cmd_row));
  endtask

  // Each case starts 1 ns after an hclk edge. Offsets that would put the
  // fall on a clk edge are left out, because the simulation then races.
  task automatic test_fabric_reset();
    for (int offset_ns = -49; offset_ns <= 90; offset_ns++) begin
      if ((offset_ns + 1) % 10 != 0) begin
        fabric_reset_case(offset_ns, hrst_ns);
      end
    end

    // A slow array interface delays the clear, so hrst_n is held longer
    array_wait = 12;
    for (int offset_ns = 22; offset_ns <= 52; offset_ns += 6) begin
      fabric_reset_case(offset_ns, hrst_ns + 140);
    end
    array_wait = 0;
  endtask

  // The first transfers after hrst_n rises meet the slave still in reset
  task automatic first_access_case(input int edge_count, input int kind);
    logic [11:0] address [3];
    logic [10:0] lane_before;
    address = '{12'h000, 12'h00C, 12'h014};
    report_lane(11'd1999);
    lane_before = lane_max;
    @(posedge hclk);
    #7;
    hrst_n = 1'b0;
    #(hrst_ns);
    hrst_n = 1'b1;
    repeat (edge_count - 1) @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = kind != 0;
    ahb_haddr = address[kind];
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h3;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    #1;
    case (kind)
      0: check(ahb_hrdata === (edge_count < 3 ? 32'h0 : ID_VALUE),
               $sformatf("read at edge %0d after release: %08h", edge_count, ahb_hrdata));
      1: check(ecc_threshold === (edge_count < 3 ? 5'd14 : 5'd3),
               $sformatf("write at edge %0d after release", edge_count));
      default: check(lane_max === (edge_count < 3 ? lane_before : 11'd0),
                     $sformatf("LANE_CYCLES write at edge %0d after release", edge_count));
    endcase
  endtask

  task automatic test_first_access();
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      first_access_case(edge_count, 0);
      first_access_case(edge_count, 1);
      first_access_case(edge_count, 2);
    end
  endtask

  // With the clock gates forced open, only the addressed entry changes
  task automatic test_gates_open();
    logic [63:0]       valid_before;
    logic [63:0][10:0] bad_before;
    logic [63:0][10:0] spare_before;
    test_mode = 1'b1;
    valid_before = entry_valid;
    bad_before = entry_bad_block;
    spare_before = entry_spare_block;
    queue_write(12'h114, 32'h8765_0123);
    queue_write(12'h119, 32'h0000_0500, 3'd0);
    queue_read(12'h114);
    queue_read(12'h118);
    run_transfers("gates open");
    valid_before[5] = 1'b1;
    bad_before[5] = 11'h765;
    spare_before[5] = 11'h123;
    spare_before[6][10:8] = 3'h5;
    check(entry_valid === valid_before && entry_bad_block === bad_before && entry_spare_block === spare_before,
          "gates open: other entries changed");
    test_mode = 1'b0;
  endtask

  // A core reset alone loses the request in flight and keeps the table
  task automatic test_core_reset();
    int taken_before;
    load_remap_table();
    taken_before = requests_taken;
    request_done = 1'b0;
    fork
      begin
        issue_request(2'd0, {11'h100, 6'h31});
        request_done = 1'b1;
      end
    join_none
    wait (requests_taken > taken_before);
    #2;
    rst_n = 1'b0;
    expected_commands.delete();
    #33;
    rst_n = 1'b1;
    wait (request_done);
    check(!cmd_valid, "core reset: command kept");
    check(remap_block === 1'b0 && fabric_clear === 1'b0, "core reset: fabric clear raised");
    check(control_ready === 1'b1 && entry_valid[7] === 1'b1, "core reset: table or READY lost");
    repeat (3) @(posedge clk);
    issue_request(2'd1, {11'h100, 6'h32});
    wait_commands();
    check(cmd_row == {11'h7F0, 6'h32}, "core reset: remap after release");
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if ($value$plusargs("hrst_cycles=%d", hrst_cycles)) begin
      $display("hrst_n held low for %0d hclk cycles", hrst_cycles);
    end
    hrst_ns = hrst_cycles * 20;
    if ($value$plusargs("hrst_ns=%d", hrst_ns)) begin
      $display("hrst_n held low for %0d ns", hrst_ns);
    end
    test_power_up();
    test_registers();
    test_byte_writes();
    test_ahb_protocol();
    test_table_load();
    test_gates_open();
    test_remap();
    test_write_during_remap();
    test_core_reset();
    test_fabric_reset();
    test_first_access();
    repeat (4) @(posedge hclk);
    $display("%0d requests, %0d commands, %0d checks, %0d errors", requests_taken, commands_seen, checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
