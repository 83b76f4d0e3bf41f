// Array command, response and program data registers at the south edge.
module array_if (
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND FROM THE REMAP
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [16:0] cmd_row,
  output logic        cmd_sent,         // one cycle, the array took the command

  // PROGRAM BEATS
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [15:0] write_data,

  // RESPONSE
  output logic        response_valid,
  output logic        response_fail,

  // ARRAY PINS
  output logic [1:0]  arr_cmd_op,
  output logic [16:0] arr_cmd_row,
  output logic        arr_cmd_valid,
  input  logic        arr_cmd_ready,
  output logic [15:0] arr_wr_data,
  output logic        arr_wr_valid,
  input  logic        arr_wr_ready,
  input  logic        arr_rsp_valid,
  input  logic        arr_rsp_fail
);

  // INPUT PINS
  logic cmd_ready_pin;
  logic wr_ready_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready_pin <= 1'b0;
      wr_ready_pin <= 1'b0;
      response_valid <= 1'b0;
      response_fail <= 1'b0;
    end else begin
      cmd_ready_pin <= arr_cmd_ready;
      wr_ready_pin <= arr_wr_ready;
      response_valid <= arr_rsp_valid;
      response_fail <= arr_rsp_fail;
    end
  end

  // OFFER AND CHECK
  // The ready pins are registered before use, so a channel offers its item for
  // one cycle, drops valid for one cycle while the sampled ready shows whether
  // the item moved, and then offers the next item or the same one again.
  logic cmd_check;
  logic wr_check;
  logic cmd_load;
  logic wr_load;

  assign cmd_ready = ~arr_cmd_valid & (~cmd_check | cmd_ready_pin);
  assign write_ready = ~arr_wr_valid & (~wr_check | wr_ready_pin);
  assign cmd_load = cmd_valid & cmd_ready;
  assign cmd_sent = cmd_check & cmd_ready_pin;
  assign wr_load = write_valid & write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_cmd_valid <= 1'b0;
      cmd_check <= 1'b0;
      arr_cmd_op <= '0;
      arr_cmd_row <= '0;
    end else begin
      cmd_check <= arr_cmd_valid;
      if (arr_cmd_valid) begin
        arr_cmd_valid <= 1'b0;
      end else if (cmd_check & ~cmd_ready_pin) begin
        arr_cmd_valid <= 1'b1;
      end else if (cmd_load) begin
        arr_cmd_valid <= 1'b1;
        arr_cmd_op <= cmd_op;
        arr_cmd_row <= cmd_row;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_wr_valid <= 1'b0;
      wr_check <= 1'b0;
      arr_wr_data <= '0;
    end else begin
      wr_check <= arr_wr_valid;
      if (arr_wr_valid) begin
        arr_wr_valid <= 1'b0;
      end else if (wr_check & ~wr_ready_pin) begin
        arr_wr_valid <= 1'b1;
      end else if (wr_load) begin
        arr_wr_valid <= 1'b1;
        arr_wr_data <= write_data;
      end
    end
  end

endmodule
