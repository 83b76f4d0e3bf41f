// Bad-block table of 64 entries held in gated flip-flops on hclk.
module bad_block_table (
  input  logic              hclk,
  input  logic              test_mode,
  input  logic              fabric_clear,       // from the clk domain
  input  logic              write_enable,
  input  logic [5:0]        write_index,
  input  logic [3:0]        write_byte_enable,
  input  logic [31:0]       write_data,
  output logic [63:0]       entry_valid,
  output logic [63:0][10:0] entry_bad_block,
  output logic [63:0][10:0] entry_spare_block
);

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic        selected;
    logic        entry_clk;
    logic        valid;
    logic [10:0] bad_block;
    logic [10:0] spare_block;

    assign selected = write_enable & (write_index == entry);

    // The clear must also open the gate, or the valid bit never sees it.
    clock_gate u_clock_gate (
      .clk         (hclk),
      .enable      (selected | fabric_clear),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fabric_clear) begin
        valid <= 1'b0;
      end else if (selected & write_byte_enable[3]) begin
        valid <= write_data[31];
      end
    end

    always_ff @(posedge entry_clk) begin
      if (selected & write_byte_enable[3]) begin
        bad_block[10:8] <= write_data[26:24];
      end
      if (selected & write_byte_enable[2]) begin
        bad_block[7:0] <= write_data[23:16];
      end
      if (selected & write_byte_enable[1]) begin
        spare_block[10:8] <= write_data[10:8];
      end
      if (selected & write_byte_enable[0]) begin
        spare_block[7:0] <= write_data[7:0];
      end
    end

    assign entry_valid[entry] = valid;
    assign entry_bad_block[entry] = bad_block;
    assign entry_spare_block[entry] = spare_block;
  end

endmodule
