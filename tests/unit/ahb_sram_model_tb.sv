`timescale 1ns / 1ps

module ahb_sram_model_tb;

  // CLOCKS
  // Port 1 runs on its own clock, as the host side does.
  logic clk0;
  logic clk1;

  initial begin
    clk0 = 1'b0;
    forever begin
      #5;
      clk0 = ~clk0;
    end
  end

  initial begin
    clk1 = 1'b0;
    #3;
    forever begin
      clk1 = ~clk1;
      #10;
    end
  end

  initial begin
    #200us;
    $fatal(1, "watchdog expired");
  end

  // MODELS
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'h0;
  logic [8:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic        csb1 = 1'b1;
  logic [8:0]  addr1 = '0;
  logic [31:0] large_dout0;
  logic [31:0] large_dout1;
  logic [31:0] small_dout0;
  logic [31:0] small_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_large (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (large_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (large_dout1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_small (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0[7:0]),
    .din0   (din0),
    .dout0  (small_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1[7:0]),
    .dout1  (small_dout1)
  );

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

  // PORT 0 CYCLES
  // Inputs change 1 ns after the rising edge and are taken at the next one.
  task automatic port0_write(input logic [8:0] address, input logic [31:0] data, input logic [3:0] mask);
    @(posedge clk0);
    #1;
    csb0 = 1'b0;
    web0 = 1'b0;
    wmask0 = mask;
    addr0 = address;
    din0 = data;
    @(posedge clk0);
    #1;
    csb0 = 1'b1;
    web0 = 1'b1;
    din0 = ~data;
  endtask

  // Returns the data of both models at the next rising edge.
  task automatic port0_read(input logic [8:0] address, output logic [31:0] large_data, output logic [31:0] small_data);
    logic [31:0] large_before;
    @(posedge clk0);
    #1;
    csb0 = 1'b0;
    web0 = 1'b1;
    addr0 = address;
    @(posedge clk0);
    #1;
    csb0 = 1'b1;
    addr0 = ~address;
    large_before = large_dout0;
    #3;
    check(large_dout0 === large_before, "port 0 data changed before the falling edge");
    @(posedge clk0);
    large_data = large_dout0;
    small_data = small_dout0;
  endtask

  task automatic port1_read(input logic [8:0] address, output logic [31:0] large_data, output logic [31:0] small_data);
    logic [31:0] large_before;
    @(posedge clk1);
    #1;
    csb1 = 1'b0;
    addr1 = address;
    @(posedge clk1);
    #1;
    csb1 = 1'b1;
    addr1 = ~address;
    large_before = large_dout1;
    #8;
    check(large_dout1 === large_before, "port 1 data changed before the falling edge");
    @(posedge clk1);
    large_data = large_dout1;
    small_data = small_dout1;
  endtask

  initial begin
    logic [31:0] large_data;
    logic [31:0] small_data;
    logic [31:0] held;
    $timeformat(-9, 0, " ns", 0);

    // Full words at the ends of both arrays
    port0_write(9'h000, 32'h0123_4567, 4'hF);
    port0_write(9'h0FF, 32'h89AB_CDEF, 4'hF);
    port0_read(9'h000, large_data, small_data);
    check(large_data === 32'h0123_4567 && small_data === 32'h0123_4567, "word 0");
    port0_read(9'h0FF, large_data, small_data);
    check(large_data === 32'h89AB_CDEF && small_data === 32'h89AB_CDEF, "word 0FFh");
    port0_write(9'h1FF, 32'hFEDC_BA98, 4'hF);
    port0_read(9'h1FF, large_data, small_data);
    check(large_data === 32'hFEDC_BA98 && small_data === 32'hFEDC_BA98, "word 1FFh");
    port0_read(9'h0FF, large_data, small_data);
    check(large_data === 32'h89AB_CDEF, "word 0FFh of the 512-word model");
    check(small_data === 32'hFEDC_BA98, "word 0FFh of the 256-word model, written as 1FFh");

    // Byte masks
    port0_write(9'h010, 32'h0000_0000, 4'hF);
    port0_write(9'h010, 32'h1111_1111, 4'b0001);
    port0_write(9'h010, 32'h2222_2222, 4'b0100);
    port0_write(9'h010, 32'h3333_3333, 4'b1010);
    port0_write(9'h010, 32'h4444_4444, 4'b0000);
    port0_read(9'h010, large_data, small_data);
    check(large_data === 32'h3322_3311 && small_data === 32'h3322_3311,
          $sformatf("byte masks gave %08h", large_data));

    // Data hold through deselected and write cycles
    held = large_dout0;
    port0_write(9'h011, 32'h5555_5555, 4'hF);
    repeat (3) @(posedge clk0);
    check(large_dout0 === held && small_dout0 === held, "port 0 data not held");

    // A write followed at once by a read of the same word
    @(posedge clk0);
    #1;
    csb0 = 1'b0;
    web0 = 1'b0;
    wmask0 = 4'hF;
    addr0 = 9'h012;
    din0 = 32'hA5A5_5A5A;
    @(posedge clk0);
    #1;
    web0 = 1'b1;
    @(posedge clk0);
    #1;
    csb0 = 1'b1;
    @(posedge clk0);
    check(large_dout0 === 32'hA5A5_5A5A && small_dout0 === 32'hA5A5_5A5A, "read right after write");

    // Port 1 on its own clock
    port1_read(9'h010, large_data, small_data);
    check(large_data === 32'h3322_3311 && small_data === 32'h3322_3311, "port 1 word 10h");
    port1_read(9'h1FF, large_data, small_data);
    check(large_data === 32'hFEDC_BA98 && small_data === 32'hFEDC_BA98, "port 1 word 1FFh");
    repeat (4) @(posedge clk1);
    check(large_dout1 === 32'hFEDC_BA98, "port 1 data not held");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
