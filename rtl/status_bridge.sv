// Carries the core's status fields to the SCK side as complete states, through two held copies
// and a select bit.
module status_bridge #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             clk_rst_n,
  input  logic [WIDTH-1:0] status,

  input  logic             sck,
  input  logic             sck_rst_n,
  output logic [WIDTH-1:0] snapshot,
  output logic [WIDTH-1:0] snapshot_next     // the value that the snapshot takes on this edge
);

  logic [WIDTH-1:0] held0;
  logic [WIDTH-1:0] held1;
  logic             held_select;
  logic [1:0]       step;
  logic [WIDTH-1:0] published;
  logic [2*WIDTH:0] synced;

  // CORE SIDE
  // held_select names the copy that holds the published state. An update loads the other copy,
  // flips held_select two cycles later, and leaves both copies alone for two more cycles, so the
  // next update can load the copy just left only 20 ns after the flip. A copy thus stays still from
  // 20 ns before the select bit names it until 20 ns after the select bit leaves it, more than the
  // 10 ns bound on the crossing paths, so every sample of the three takes a complete state from the
  // copy that its select bit names.
  assign published = held_select ? held1 : held0;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      held0 <= RESET_VALUE;
      held1 <= RESET_VALUE;
      held_select <= 1'b0;
      step <= '0;
    end else begin
      case (step)
        2'd0: begin
          if (status != published) begin
            if (held_select) begin
              held0 <= status;
            end else begin
              held1 <= status;
            end
            step <= 2'd1;
          end
        end
        2'd2: begin
          held_select <= !held_select;
          step <= 2'd3;
        end
        default: begin
          step <= step + 1'b1;
        end
      endcase
    end
  end

  // SCK SIDE
  // Every edge takes the copy that the synchronized select bit names.
  sync_2ff #(
    .WIDTH       (2 * WIDTH + 1),
    .RESET_VALUE ({1'b0, RESET_VALUE, RESET_VALUE})
  ) u_sync (
    .clk   (sck),
    .rst_n (sck_rst_n),
    .d     ({held_select, held1, held0}),
    .q     (synced)
  );

  assign snapshot_next = synced[2*WIDTH] ? synced[2*WIDTH-1:WIDTH] : synced[WIDTH-1:0];

  always_ff @(posedge sck or negedge sck_rst_n) begin
    if (!sck_rst_n) begin
      snapshot <= RESET_VALUE;
    end else begin
      snapshot <= snapshot_next;
    end
  end

endmodule
