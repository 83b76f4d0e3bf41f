`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF = 20.0;                // every clock at 40 ns in shift
  localparam int TAIL = 200;                      // bits compared after the longest chain fills
  localparam int MAX_CYCLES = 4096;

  // DUT
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        host_sck = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [7:0]  host_dq_out;
  logic [7:0]  host_dq_oe;
  logic        arr_rd_ready;
  logic [15:0] arr_wr_data;
  logic        arr_wr_valid;
  logic [1:0]  arr_cmd_op;
  logic [16:0] arr_cmd_row;
  logic        arr_cmd_valid;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  sambre_snc u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hrst_n        (1'b1),
    .host_sck      (host_sck),
    .host_cs_n     (1'b1),
    .host_dq_in    (8'h00),
    .host_dq_out   (host_dq_out),
    .host_dq_oe    (host_dq_oe),
    .arr_rd_data   (16'h0000),
    .arr_rd_valid  (1'b0),
    .arr_rd_ready  (arr_rd_ready),
    .arr_wr_data   (arr_wr_data),
    .arr_wr_valid  (arr_wr_valid),
    .arr_wr_ready  (1'b0),
    .arr_cmd_op    (arr_cmd_op),
    .arr_cmd_row   (arr_cmd_row),
    .arr_cmd_valid (arr_cmd_valid),
    .arr_cmd_ready (1'b0),
    .arr_rsp_valid (1'b0),
    .arr_rsp_fail  (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(HALF) begin
    clk = !clk;
    hclk = !hclk;
    host_sck = !host_sck;
  end

  // CHAINS
  // Each line of the chain file: index, flops, falling-edge flops at the head, inversion to scan_out.
  int length [CHAINS];
  int falling [CHAINS];
  int inverted [CHAINS];
  int offset [CHAINS];
  int cycles;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int fields;
    int seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    foreach (seen[chain]) seen[chain] = 0;
    cycles = 0;
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %d %d\n", index, length[line], falling[line], inverted[line]);
      if (fields != 4 || index != line) $fatal(1, "scan shift: line %0d of %s unreadable", line + 1, path);
      seen[line] = 1;
      // Sampled before a rising edge, a bit driven in cycle k leaves a chain of rising-edge flops
      // after length + 1 edges, and one edge sooner where falling-edge flops lead.
      offset[line] = length[line] + (falling[line] == 0 ? 1 : 0);
      if (offset[line] + TAIL > cycles) cycles = offset[line] + TAIL;
    end
    $fclose(file);
    if (cycles > MAX_CYCLES) $fatal(1, "scan shift: chains longer than the bench allows");
  endtask

  // SHIFT
  logic [15:0] driven [MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  logic [15:0] seen_out;

  initial begin
    int failed;
    int seed;
    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(HALF / 2);
      driven[cycle] = $urandom;
      scan_in = driven[cycle];
      @(negedge clk);
      #(HALF / 2);
      seen_out = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        // This sample precedes rising edge cycle + 1.
        if (cycle + 1 - offset[chain] >= 0) begin
          compared[chain]++;
          if (seen_out[chain] !== (driven[cycle + 1 - offset[chain]][chain] ^ inverted[chain][0])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle + 1;
          end
        end
      end
    end

    failed = 0;
    $display("%-6s %7s %9s %11s %11s  %s", "chain", "flops", "compared", "mismatches", "first miss", "verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0 || mismatches[chain] != 0 || length[chain] == 0) failed++;
      $display("%-6d %7d %9d %11d %11d  %s", chain, length[chain], compared[chain], mismatches[chain], first_miss[chain],
               (compared[chain] != 0 && mismatches[chain] == 0 && length[chain] != 0) ? "ok" : "MISS");
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains broken", failed, CHAINS);
    $display("scan shift: %0d of %0d chains shift their length", CHAINS, CHAINS);
    $finish;
  end

endmodule
