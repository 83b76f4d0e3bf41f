// Revision B clears REFRESH on a STATUS read only at a clk edge that is also a rising hclk edge,
// and its constraints give the read decode two clk cycles from the AHB inputs to the REFRESH
// register. This check asserts, at the top's ports alone, what that multicycle path assumes of
// the block's surroundings:
// - hclk toggles with every rising clk edge, so it rises on every other clk edge;
// - the inputs of the read decode (HSEL, HREADY, HTRANS[1], HWRITE, HADDR[11:2]) change only at
//   rising hclk edges: they hold through the clk edge between two hclk edges.
// Both are sampled in the middle of each clk cycle (falling clk edge), with both resets high.
// That the clear is taken only at the hclk edge is the design's part, which the testbench's
// REFRESH cases check at the ports.
module refresh_clear_bus_check (
  input logic        clk,
  input logic        hclk,
  input logic        rst_n,
  input logic        hrst_n,
  input logic        ahb_hsel,
  input logic        ahb_hready,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [11:0] ahb_haddr
);

  logic [13:0] inputs;
  logic [13:0] inputs_before;
  logic        hclk_before;
  logic        armed;
  int          held_cycles;
  int          status_reads;

  assign inputs = {ahb_hsel, ahb_hready, ahb_htrans[1], ahb_hwrite, ahb_haddr[11:2]};

  initial begin
    armed = 1'b0;
    held_cycles = 0;
    status_reads = 0;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && hrst_n === 1'b1) begin
      if (armed && hclk === hclk_before) begin
        $display("%t  FAIL  refresh clear bus check: hclk did not toggle with clk (hclk %b in two clk cycles)",
                 $realtime, hclk);
        $error("refresh clear bus check: hclk is not clk divided by two");
      end
      if (armed && hclk === 1'b0) begin
        held_cycles++;
        if (inputs !== inputs_before) begin
          $display("%t  FAIL  refresh clear bus check: AHB decode inputs changed at a clk edge between hclk edges, %h to %h",
                   $realtime, inputs_before, inputs);
          $error("refresh clear bus check: the read decode does not have two clk cycles");
        end
        if (inputs[13:10] === 4'b1110 && inputs[9:0] === 10'h002) begin
          if (status_reads == 0)
            $display("%t  refresh clear bus check: first STATUS read held through the clk edge before its hclk edge",
                     $realtime);
          status_reads++;
        end
      end
      armed <= 1'b1;
    end else begin
      armed <= 1'b0;
    end
    inputs_before <= inputs;
    hclk_before <= hclk;
  end

endmodule
