// Event count carried across clocks in Gray code, one destination pulse per event.
module gray_count_sync #(
  parameter int WIDTH = 2
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic advance,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic pulse
);

  // SOURCE COUNT
  logic [WIDTH-1:0] src_bin;
  logic [WIDTH-1:0] src_bin_next;
  logic [WIDTH-1:0] src_gray;

  assign src_bin_next = src_bin + 1'b1;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_bin <= '0;
      src_gray <= '0;
    end else if (advance) begin
      src_bin <= src_bin_next;
      src_gray <= src_bin_next ^ (src_bin_next >> 1);
    end
  end

  // DESTINATION
  // One pulse per change, so events must come no faster than one per two destination cycles. The pulse
  // is not registered, to keep its latency at two stages under that of cs_high.
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] seen_gray;

  sync_2ff #(.WIDTH(WIDTH)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_gray),
    .q     (dst_gray)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      seen_gray <= '0;
    end else begin
      seen_gray <= dst_gray;
    end
  end

  assign pulse = dst_gray != seen_gray;

endmodule
