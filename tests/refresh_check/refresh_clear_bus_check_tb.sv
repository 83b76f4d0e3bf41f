// Unit bench of the REFRESH clear bus check: a clk, hclk at half its rate and an AHB master that
// issues STATUS reads. +case=good launches every input 1 ns after a rising hclk edge and must
// pass; +case=late moves one address phase to the clk edge between two hclk edges, and
// +case=divider holds hclk for one extra clk cycle; both must make the check fail.
`timescale 1ns/1ps
module refresh_clear_bus_check_tb;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hrst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  string       test_case;
  int          edges = 0;

  refresh_clear_bus_check check (.*);

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "good";
    forever begin
      #5.0;
      clk = 1'b1;
      edges++;
      if (!(test_case == "divider" && edges == 41)) hclk = !hclk;
      #5.0;
      clk = 1'b0;
    end
  end

  task automatic status_read(input bit late);
    @(posedge hclk);
    if (late) @(posedge clk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h008;
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h000;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (4) status_read(1'b0);
    status_read(test_case == "late");
    repeat (4) status_read(1'b0);
    repeat (20) @(posedge clk);
    $display("PASS refresh clear bus check unit bench, case %s, %0d STATUS reads seen", test_case, check.status_reads);
    $finish;
  end
endmodule
