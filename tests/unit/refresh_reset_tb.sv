// Revision B's REFRESH bit through an hrst_n reset with STATUS reads while the fabric is in reset.
`timescale 1ns/1ps
module refresh_reset_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  // hclk rises with every other rising edge of clk, in the same time step
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      hclk = ~hclk;
      #10;
    end
  end

  // AHB-LITE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;

  sambre_snc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .host_sck      (1'b0),
    .host_cs_n     (1'b1),
    .host_dq_in    (8'h00),
    .host_dq_out   (),
    .host_dq_oe    (),
    .arr_rd_data   (16'h0000),
    .arr_rd_valid  (1'b0),
    .arr_rd_ready  (),
    .arr_wr_data   (),
    .arr_wr_valid  (),
    .arr_wr_ready  (1'b0),
    .arr_cmd_op    (),
    .arr_cmd_row   (),
    .arr_cmd_valid (),
    .arr_cmd_ready (1'b0),
    .arr_rsp_valid (1'b0),
    .arr_rsp_fail  (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      ()
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL at %0.1f ns: %s", $realtime, text);
    errors++;
  endtask

  // STATUS read of one transfer, driven 2 ns after an hclk edge as a master does
  task automatic read_status(output logic [31:0] value);
    @(posedge hclk);
    #2;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_STATUS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    #1;
    value = ahb_hrdata;
  endtask

  // A page that sets REFRESH, as the page controller reports it for one clk cycle
  task automatic set_refresh();
    @(posedge clk);
    #1;
    force dut.page_refresh = 1'b1;
    @(posedge clk);
    #1;
    release dut.page_refresh;
    if (dut.refresh !== 1'b1) fail("REFRESH not set by the forced page_refresh");
  endtask

  logic [31:0] status;

  initial begin
    repeat (10) @(posedge clk);
    #2;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (20) @(posedge hclk);

    // Normal operation: a read returns REFRESH and clears it
    read_status(status);
    if (status[16] !== 1'b0) fail($sformatf("REFRESH %b after reset, 0 expected", status[16]));
    set_refresh();
    read_status(status);
    if (status[16] !== 1'b1) fail($sformatf("REFRESH %b after a page that sets it, 1 expected", status[16]));
    read_status(status);
    if (status[16] !== 1'b0) fail($sformatf("REFRESH %b after the read that returned it, 0 expected", status[16]));

    // hrst_n alone, with STATUS reads from the third hclk edge after its fall up to the release
    set_refresh();
    @(posedge hclk);
    #6;
    hrst_n = 1'b0;
    repeat (3) @(posedge hclk);
    repeat (3) read_status(status);
    @(posedge hclk);
    #2;
    hrst_n = 1'b1;
    repeat (6) @(posedge hclk);
    read_status(status);
    if (status[16] !== 1'b1) fail($sformatf("REFRESH %b after STATUS reads during hrst_n, 1 expected", status[16]));
    read_status(status);
    if (status[16] !== 1'b0) fail($sformatf("REFRESH %b after the read that returned it, 0 expected", status[16]));

    if (errors == 0) $display("PASS refresh_reset_tb: REFRESH kept through STATUS reads during hrst_n");
    else $display("FAIL refresh_reset_tb: %0d errors", errors);
    $finish;
  end

endmodule
