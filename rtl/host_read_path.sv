// Port-1 cache reads, lane mux and the DQ output and enable registers.
module host_read_path (
  input  logic        host_sck,
  input  logic        cs_clear,
  input  logic [1:0]  io_mode,

  // FROM THE DECODER
  input  logic        sram_start,
  input  logic [12:0] start_column,
  input  logic [1:0]  start_buffer,
  input  logic        start_cont,
  input  logic        reg_start,
  input  logic [7:0]  reg_byte,
  output logic        launch,
  output logic        crnr_set,

  // CONTINUOUS READ
  input  logic        snap_next_ready,
  input  logic [1:0]  snap_next_buffer,
  output logic        page_switch,       // edge after a switch to the next page

  // PORT 1 OF THE PAGE BUFFERS
  output logic [2:0]  sram_csb,
  output logic [8:0]  sram_addr_512,
  output logic [7:0]  sram_addr_256,
  input  logic [31:0] buf0_dout_lo,
  input  logic [31:0] buf0_dout_hi,
  input  logic [31:0] buf0_dout_spare,
  input  logic [31:0] buf1_dout_lo,
  input  logic [31:0] buf1_dout_hi,
  input  logic [31:0] buf1_dout_spare,
  input  logic [31:0] buf2_dout_lo,
  input  logic [31:0] buf2_dout_hi,
  input  logic [31:0] buf2_dout_spare,

  // HOST PINS
  output logic [7:0]  host_dq_out,
  output logic [7:0]  host_dq_oe
);

  localparam logic [1:0] MODE_X1 = 2'b00;
  localparam logic [1:0] MODE_X4 = 2'b01;

  localparam logic [12:0] LAST_PAGE_COLUMN   = 13'd4351;
  localparam logic [12:0] LAST_RECORD_COLUMN = 13'd4359;
  localparam logic [12:0] LAST_COLUMN        = 13'd8191;
  localparam logic [11:0] FILL_SPARE_OFFSET  = 12'd264;    // column 4360, past the ECC record

  // BYTE SLOTS
  // Cache bytes are addressed two edges before their launch (macro samples at the next edge, data after the
  // falling edge), register bytes are taken at the launch edge itself.
  logic       active;
  logic       from_sram;
  logic [2:0] slot;
  logic       slot_last;
  logic       fire;
  logic       fetch;
  logic       select_edge;
  logic       sram_launch;
  logic       miss_select;       // miss fetched for the coming wrap edge
  logic       switched;

  always_comb begin
    case (io_mode)
      MODE_X1: slot_last = slot == 3'd7;
      MODE_X4: slot_last = slot == 3'd1;
      default: slot_last = 1'b1;
    endcase
  end

  assign fire = active && slot_last;
  assign fetch = sram_start || (fire && from_sram);
  assign launch = sram_launch || reg_start || (fire && !from_sram);

  // STAGE A: COLUMN, BUFFER AND READ STROBE
  logic [12:0] column;
  logic [1:0]  buffer;
  logic        cont;
  logic        fill_rest;
  logic        fill_byte;
  logic [2:0]  csb;
  logic [12:0] column_next;
  logic [1:0]  buffer_next;
  logic        fill_rest_next;
  logic        fill_byte_next;
  logic        switch_next;
  logic        miss_next;
  logic        wrap;

  assign wrap = (column == LAST_PAGE_COLUMN) || (column == LAST_RECORD_COLUMN) || (column == LAST_COLUMN);

  always_comb begin
    column_next = column + 1'b1;
    buffer_next = buffer;
    fill_rest_next = fill_rest;
    switch_next = 1'b0;
    miss_next = 1'b0;
    if (sram_start) begin
      column_next = start_column;
      buffer_next = start_buffer;
      fill_rest_next = 1'b0;
    end else if (wrap) begin
      column_next = '0;
      if (cont && !fill_rest) begin
        if (snap_next_ready) begin
          buffer_next = snap_next_buffer;
          switch_next = 1'b1;
        end else begin
          fill_rest_next = 1'b1;
          miss_next = 1'b1;
        end
      end
    end
    fill_byte_next = fill_rest_next || (column_next[12] && (column_next[11:0] >= FILL_SPARE_OFFSET));
  end

  // STAGE B: LANE SELECT
  // One bit per (buffer, macro, byte lane), so the mux after the macros is a single AND-OR.
  logic [35:0] select;
  logic [7:0]  fill;
  logic [35:0] select_next;
  logic [1:0]  macro;
  logic [5:0]  select_index;

  assign macro = column[12] ? 2'd2 : {1'b0, column[11]};
  assign select_index = buffer * 6'd12 + macro * 6'd4 + {4'b0000, column[1:0]};

  always_comb begin
    select_next = '0;
    if (!fill_byte && (select_index < 6'd36)) begin
      select_next[select_index] = 1'b1;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge host_sck or posedge cs_clear) begin
    if (cs_clear) begin
      active <= 1'b0;
      from_sram <= 1'b0;
      slot <= '0;
      select_edge <= 1'b0;
      sram_launch <= 1'b0;
      column <= '0;
      buffer <= '0;
      cont <= 1'b0;
      fill_rest <= 1'b0;
      fill_byte <= 1'b0;
      csb <= 3'b111;
      switched <= 1'b0;
      miss_select <= 1'b0;
      crnr_set <= 1'b0;
      select <= '0;
      fill <= '0;
    end else begin
      if (sram_start || reg_start) begin
        active <= 1'b1;
        slot <= '0;
      end else if (active) begin
        slot <= slot_last ? 3'd0 : slot + 1'b1;
      end
      if (sram_start) begin
        from_sram <= 1'b1;
        cont <= start_cont;
      end

      select_edge <= fetch;
      sram_launch <= select_edge;

      switched <= fetch && switch_next;
      // CRNR follows the missed byte to its launch, so that a command cut
      // before the wrap edge leaves it clear.
      miss_select <= fetch && miss_next;
      crnr_set <= miss_select;
      if (fetch) begin
        column <= column_next;
        buffer <= buffer_next;
        fill_rest <= fill_rest_next;
        fill_byte <= fill_byte_next;
        csb <= fill_byte_next ? 3'b111 : ~(3'b001 << buffer_next);
      end else begin
        csb <= 3'b111;
      end

      if (select_edge) begin
        select <= select_next;
        fill <= fill_byte ? 8'hFF : 8'h00;
      end
    end
  end

  // The page-done count and the macros' read strobes see the delayed clear directly, so that an edge
  // 7 ns after CS# rises neither counts a switch nor starts a read while the clear is still reaching
  // the flops above.
  assign page_switch = switched && !cs_clear;
  assign sram_csb = csb | {3{cs_clear}};
  assign sram_addr_512 = column[10:2];
  assign sram_addr_256 = column[9:2];

  // LANE MUX
  logic [31:0] dout [9];
  logic [7:0]  sram_byte;
  logic [7:0]  next_byte;

  assign dout[0] = buf0_dout_lo;
  assign dout[1] = buf0_dout_hi;
  assign dout[2] = buf0_dout_spare;
  assign dout[3] = buf1_dout_lo;
  assign dout[4] = buf1_dout_hi;
  assign dout[5] = buf1_dout_spare;
  assign dout[6] = buf2_dout_lo;
  assign dout[7] = buf2_dout_hi;
  assign dout[8] = buf2_dout_spare;

  always_comb begin
    sram_byte = '0;
    for (int m = 0; m < 9; m++) begin
      for (int lane = 0; lane < 4; lane++) begin
        sram_byte = sram_byte | ({8{select[4 * m + lane]}} & dout[m][8 * lane +: 8]);
      end
    end
  end

  assign next_byte = sram_byte | fill | (from_sram ? 8'h00 : reg_byte);

  // OUTPUT AND ENABLE REGISTERS
  // Kept, so that synthesis does not join the equal enables and drive several pins through buffers.
  (* keep *) logic [7:0] dq_out;
  (* keep *) logic [7:0] dq_enable;
  logic [6:0] hold;

  always_ff @(posedge host_sck or posedge cs_clear) begin
    if (cs_clear) begin
      dq_out <= '0;
      dq_enable <= '0;
      hold <= '0;
    end else if (launch) begin
      case (io_mode)
        MODE_X1: begin
          dq_out <= {6'b000000, next_byte[7], 1'b0};
          dq_enable <= 8'b0000_0010;
          hold <= next_byte[6:0];
        end
        MODE_X4: begin
          dq_out <= {4'h0, next_byte[7:4]};
          dq_enable <= 8'b0000_1111;
          hold <= {3'b000, next_byte[3:0]};
        end
        default: begin
          dq_out <= next_byte;
          dq_enable <= 8'b1111_1111;
        end
      endcase
    end else if (io_mode == MODE_X1) begin
      dq_out[1] <= hold[6];
      hold <= {hold[5:0], 1'b0};
    end else if (io_mode == MODE_X4) begin
      dq_out[3:0] <= hold[3:0];
    end
  end

  assign host_dq_out = dq_out;
  assign host_dq_oe = dq_enable;

endmodule
