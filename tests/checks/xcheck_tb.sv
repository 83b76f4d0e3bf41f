`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_HALF = 5.0;
  localparam realtime SCK_HALF = 10.0;
  localparam realtime CS_HIGH_MIN = 30.0;
  localparam int RST_CYCLES = 2;                  // rst_n minimum, clk cycles
  localparam int HRST_CYCLES = 4;                 // hrst_n minimum, hclk cycles
  localparam int WATCH_CYCLES = 800;              // covers the buffer clear after rst_n
  localparam realtime SETTLE = 2.5;               // asynchronous reset to the outputs, unit flop delays included

  // DUT
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hrst_n = 1'b1;
  logic        host_sck = 1'b0;
  logic        host_cs_n = 1'b0;
  logic [7:0]  host_dq_in = '0;
  logic [7:0]  host_dq_out;
  logic [7:0]  host_dq_oe;
  logic [15:0] arr_rd_data = '0;
  logic        arr_rd_valid = 1'b0;
  logic        arr_rd_ready;
  logic [15:0] arr_wr_data;
  logic        arr_wr_valid;
  logic        arr_wr_ready = 1'b0;
  logic [1:0]  arr_cmd_op;
  logic [16:0] arr_cmd_row;
  logic        arr_cmd_valid;
  logic        arr_cmd_ready = 1'b0;
  logic        arr_rsp_valid = 1'b0;
  logic        arr_rsp_fail = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sambre_snc u_dut (.*);

  // CLOCKS
  // hclk rises with every other rising edge of clk.
  always #(CLK_HALF) clk = !clk;
  always @(posedge clk) hclk <= !hclk;

  // CHECKS
  int errors = 0;
  int samples = 0;
  string phase = "power-up";

  task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask) || ((value & mask) !== (expected & mask))) begin
      errors++;
      if (errors <= 20) $display("MISS %s %s %0h, expected %0h at %0t", phase, name, value & mask, expected & mask, $realtime);
    end
  endtask

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= 20) $display("MISS %s %s unknown (%b) at %0t", phase, name, value & mask, $realtime);
    end
  endtask

  // The SCK-side output registers clear on a level. From a random start that level can already
  // stand at time 0 and gives no edge, so those outputs are judged only once a CS# pulse has
  // given one; from the unknown start they are judged at once.
  bit host_cleared = 1'b1;

  // Outputs while rst_n is low, and while CS# is high
  task automatic check_core_reset();
    expect_value("arr_rd_ready", arr_rd_ready, 0, 1);
    expect_value("arr_wr_valid", arr_wr_valid, 0, 1);
    expect_value("arr_cmd_valid", arr_cmd_valid, 0, 1);
    if (host_cleared) expect_value("host_dq_oe", host_dq_oe, 0, 8);
  endtask

  task automatic check_host_idle();
    if (host_cleared) expect_value("host_dq_oe", host_dq_oe, 0, 8);
    if (host_cleared) expect_value("host_dq_out", host_dq_out, 0, 8);
  endtask

  // Outputs while hrst_n is low
  task automatic check_fabric_reset();
    expect_value("ahb_hreadyout", ahb_hreadyout, 1, 1);
    expect_value("ahb_hresp", ahb_hresp, 0, 1);
    expect_value("ahb_hrdata", ahb_hrdata, 0, 32);
  endtask

  // Outputs with no reset and no traffic
  task automatic check_running();
    expect_known("arr_rd_ready", arr_rd_ready, 1);
    expect_value("arr_wr_valid", arr_wr_valid, 0, 1);
    expect_value("arr_cmd_valid", arr_cmd_valid, 0, 1);
    expect_known("ahb_hreadyout", ahb_hreadyout, 1);
    expect_value("ahb_hresp", ahb_hresp, 0, 1);
    expect_known("ahb_hrdata", ahb_hrdata, 32);
  endtask

  // Checks sit at the falling edge of clk, clear of every rising edge.
  task automatic watch(input int cycles, input bit core_reset, input bit fabric_reset);
    repeat (cycles) begin
      @(negedge clk);
      if (core_reset) check_core_reset();
      if (fabric_reset) check_fabric_reset();
      if (!core_reset && !fabric_reset) check_running();
      if (host_cs_n) check_host_idle();
    end
  endtask

  // HOST
  // Mode 0, x1: data change on the falling edge and are sampled on the rising one.
  int oe_seen = 0;

  task automatic spi_byte(input logic [7:0] value);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      host_dq_in[0] = value[bit_index];
      #(SCK_HALF) host_sck = 1'b1;
      #(SCK_HALF) host_sck = 1'b0;
      if (host_dq_oe !== 8'h00) oe_seen++;
    end
  endtask

  // SEQUENCE
  initial begin
    // Both resets at power-up. They and CS# change at 1 ns, because an asynchronous reset in the
    // RTL acts on an edge, and a level held from time 0 gives none.
    phase = "power-up";
    if ($test$plusargs("random_start")) host_cleared = 1'b0;
    #1;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    host_cs_n = 1'b1;
    // From a random start a synchronized reset may already be low, so it gives no edge and acts
    // only on the next clock edge. The check at once is therefore made from the unknown start only.
    #(SETTLE);
    if (!$test$plusargs("random_start")) begin
      check_core_reset();
      check_fabric_reset();
      check_host_idle();
    end
    @(posedge hclk);
    watch(2 * HRST_CYCLES, 1'b1, 1'b1);
    @(posedge clk);
    #2 rst_n = 1'b1;
    @(posedge hclk);
    #2 hrst_n = 1'b1;
    phase = "after power-up";
    if (!host_cleared) begin
      host_cs_n = 1'b0;
      #(CS_HIGH_MIN);
      host_cs_n = 1'b1;
      #(CS_HIGH_MIN);
      host_cleared = 1'b1;
    end
    watch(WATCH_CYCLES, 1'b0, 1'b0);

    // rst_n alone, between edges and near its minimum length
    phase = "rst_n alone";
    #2 rst_n = 1'b0;
    #(SETTLE);
    check_core_reset();
    watch(RST_CYCLES, 1'b1, 1'b0);
    @(posedge clk);
    #2 rst_n = 1'b1;
    phase = "after rst_n";
    watch(WATCH_CYCLES, 1'b0, 1'b0);

    // hrst_n alone
    phase = "hrst_n alone";
    @(posedge hclk);
    #2 hrst_n = 1'b0;
    #(SETTLE);
    check_fabric_reset();
    watch(2 * HRST_CYCLES - 1, 1'b0, 1'b1);
    @(posedge hclk);
    #2 hrst_n = 1'b1;
    phase = "after hrst_n";
    watch(WATCH_CYCLES, 1'b0, 1'b0);

    // CS# at the end of a Get Feature of the status, served while busy
    phase = "CS# command";
    host_cs_n = 1'b0;
    #(SCK_HALF);
    spi_byte(8'h0F);
    spi_byte(8'hC0);
    spi_byte(8'h00);
    spi_byte(8'h00);
    spi_byte(8'h00);
    host_cs_n = 1'b1;
    phase = "after CS# rise";
    #(CS_HIGH_MIN);
    check_host_idle();
    watch(WATCH_CYCLES / 4, 1'b0, 1'b0);

    $display("xcheck: %0d samples, %0d misses, output enable seen on %0d SCK edges of the command", samples, errors, oe_seen);
    if (oe_seen == 0) begin
      $display("MISS the command never drove DQ, so the CS# reset was not exercised");
      errors++;
    end
    if (errors != 0) $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "xcheck: time-out");
  end

endmodule
