// Checks in revision B that a STATUS read clears REFRESH only where its AHB inputs have had two clk cycles.
module refresh_clear_check (
  input logic        clk,
  input logic        hclk,
  input logic        status_read,
  input logic        hclk_phase,
  input logic        page_refresh,
  input logic        ahb_hsel,
  input logic        ahb_hready,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [11:0] ahb_haddr
);

  logic [12:0] inputs;
  logic [12:0] inputs_before = '0;          // one clk cycle earlier, in the middle of the cycle
  logic        hclk_before = 1'b0;
  bit          started = 1'b0;
  int          clears = 0;
  int          set_and_clear = 0;

  // The inputs of the status_read decode
  assign inputs = {ahb_hsel, ahb_hready, ahb_htrans[1], ahb_hwrite, ahb_haddr[11:2]};

  // Sampled in the middle of each clk cycle, where no input moves. hclk is low there exactly in
  // the cycles that end on a rising hclk edge.
  always @(negedge clk) begin
    if (started && hclk === hclk_before)
      $error("refresh clear check: hclk did not toggle with clk (hclk %b in two clk cycles)", hclk);
    if (status_read === 1'b1 && hclk_phase === 1'b1) begin
      clears++;
      if (page_refresh === 1'b1) set_and_clear++;
      if (hclk !== 1'b0)
        $display("%t  FAIL  refresh clear check: clear enabled in a clk cycle that ends on a falling hclk edge", $realtime);
      if (started && inputs !== inputs_before)
        $display("%t  FAIL  refresh clear check: AHB inputs changed at the clk edge before the clear, %h to %h", $realtime,
                 inputs_before, inputs);
      if (hclk !== 1'b0 || (started && inputs !== inputs_before))
        $error("refresh clear check: the clear does not have two clk cycles from the AHB inputs");
    end
    inputs_before <= inputs;
    hclk_before <= hclk;
    started <= 1'b1;
  end

  final $display("refresh clear check: %0d clear cycles, %0d with a set in the same cycle", clears, set_and_clear);

endmodule

bind sambre_snc refresh_clear_check u_refresh_clear_check (.*);
