// Carries the core's status fields to the SCK side as consistent snapshots.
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

  logic [WIDTH-1:0] held;
  logic             begin_toggle;
  logic             end_toggle;
  logic [2:0]       step;
  logic [WIDTH+1:0] synced;
  logic             consistent;

  // CORE SIDE
  // An update flips begin_toggle, loads held two cycles later and flips end_toggle two cycles after that.
  // Each change is thus framed by 20 ns on both sides, more than the 10 ns bound on the crossing paths, so a
  // sample that finds the toggles equal cannot have caught held in motion.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      held <= RESET_VALUE;
      begin_toggle <= 1'b0;
      end_toggle <= 1'b0;
      step <= '0;
    end else begin
      case (step)
        3'd0: begin
          if (status != held) begin
            begin_toggle <= !begin_toggle;
            step <= 3'd1;
          end
        end
        3'd2: begin
          held <= status;
          step <= 3'd3;
        end
        3'd4: begin
          end_toggle <= !end_toggle;
          step <= 3'd5;
        end
        default: begin
          step <= step + 1'b1;
        end
      endcase
    end
  end

  // SCK SIDE
  sync_2ff #(
    .WIDTH       (WIDTH + 2),
    .RESET_VALUE ({2'b00, RESET_VALUE})
  ) u_sync (
    .clk   (sck),
    .rst_n (sck_rst_n),
    .d     ({end_toggle, begin_toggle, held}),
    .q     (synced)
  );

  assign consistent = synced[WIDTH+1] == synced[WIDTH];

  assign snapshot_next = consistent ? synced[WIDTH-1:0] : snapshot;

  always_ff @(posedge sck or negedge sck_rst_n) begin
    if (!sck_rst_n) begin
      snapshot <= RESET_VALUE;
    end else begin
      snapshot <= snapshot_next;
    end
  end

endmodule
