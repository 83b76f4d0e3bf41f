// Bad-block remap of every array command in a two-stage pipeline.
module bbt_remap (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hrst_n,             // fabric reset from its hclk synchronizer

  // REQUEST
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [1:0]        req_op,
  input  logic [16:0]       req_row,

  // COMMAND
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic [1:0]        cmd_op,
  output logic [16:0]       cmd_row,

  // TABLE (hclk)
  input  logic [63:0]       entry_valid,
  input  logic [63:0][10:0] entry_bad_block,
  input  logic [63:0][10:0] entry_spare_block,
  input  logic              table_write,

  // FABRIC RESET
  output logic              remap_block,
  output logic              fabric_clear
);

  // STAGE 1: MATCH VECTOR
  // A table write lands on the hclk edge that ends its data phase. Holding
  // requests off for that whole data phase keeps the table still between
  // the two stages, so a request sees one version of every entry.
  logic        accept;
  logic [63:0] match;
  logic        lookup_valid;
  logic [63:0] lookup_match;
  logic [1:0]  lookup_op;
  logic [16:0] lookup_row;

  assign req_ready = ~lookup_valid & ~cmd_valid & ~table_write;
  assign accept = req_valid & req_ready;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      match[entry] = entry_valid[entry] & (entry_bad_block[entry] == req_row[16:6]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_match <= match;
      lookup_op <= req_op;
      lookup_row <= req_row;
    end
  end

  // STAGE 2: FIRST MATCH AND SPARE BLOCK
  // Priority tree of pairs, lower entry wins
  logic [63:0]       pair_found;
  logic [63:0][10:0] pair_spare;
  logic [10:0]       spare_block;
  logic              found;

  always_comb begin
    pair_found = lookup_match;
    pair_spare = entry_spare_block;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        pair_spare[pair] = pair_found[2 * pair] ? pair_spare[2 * pair] : pair_spare[2 * pair + 1];
        pair_found[pair] = pair_found[2 * pair] | pair_found[2 * pair + 1];
      end
    end
    spare_block = pair_spare[0];
    found = pair_found[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (lookup_valid) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      cmd_op <= lookup_op;
      cmd_row[16:6] <= found ? spare_block : lookup_row[16:6];
      cmd_row[5:0] <= lookup_row[5:0];
    end
  end

  // FABRIC RESET
  // The fabric reset comes from its hclk synchronizer, which asserts at once
  // and releases on hclk, so only the fall crosses without a clock relation.
  // This synchronizer has no reset of its own, so that rst_n alone never
  // looks like a fabric reset and a power-up with both resets low still
  // clears the table. The clear waits until no request is waiting, in a
  // stage or not yet taken, and holds while hrst_n is seen low.
  logic fabric_running;
  logic remap_idle;

  sync_2ff u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hrst_n),
    .q     (fabric_running)
  );

  assign remap_block = ~fabric_running;
  assign remap_idle = ~req_valid & ~lookup_valid & ~cmd_valid;

  always_ff @(posedge clk) begin
    fabric_clear <= ~fabric_running & remap_idle;
  end

endmodule
