module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input        clk0;
  input        csb0;
  input        web0;
  input [3:0]  wmask0;
  input [8:0]  addr0;
  input [31:0] din0;
  output [31:0] dout0;
  input        clk1;
  input        csb1;
  input [8:0]  addr1;
  output [31:0] dout1;

  reg [31:0] memory [0:511];

  // PORT 0 INPUT REGISTERS
  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg [31:0] dout0;

  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // PORT 0 ACCESS
  // The macro works in the low half of the cycle: read data change after
  // the falling edge and hold until the next read.
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) begin
        memory[address0][7:0] <= data0[7:0];
      end
      if (mask0[1]) begin
        memory[address0][15:8] <= data0[15:8];
      end
      if (mask0[2]) begin
        memory[address0][23:16] <= data0[23:16];
      end
      if (mask0[3]) begin
        memory[address0][31:24] <= data0[31:24];
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // PORT 1 INPUT REGISTERS
  reg        select1;
  reg [8:0]  address1;
  reg [31:0] dout1;

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // PORT 1 READ
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule
