// Port-0 access of one page buffer's three SRAMs, owned by requesters according to the buffer's role.
module buffer_port #(
  parameter logic [1:0] INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ROLE AND CLEAR
  input  logic [1:0]  role,
  output logic        clearing,
  output logic        clean,

  // FILL WRITES
  input  logic        fill_valid,
  input  logic [1:0]  fill_buffer,
  input  logic [10:0] fill_addr,
  input  logic [31:0] fill_data,
  output logic        fill_grant,

  // CORRECTIONS
  input  logic        fix_valid,
  input  logic        fix_write,
  input  logic [1:0]  fix_buffer,
  input  logic [10:0] fix_addr,
  input  logic [31:0] fix_data,

  // CONTROL WRITES (ECC RECORD, PROGRAM LOAD)
  input  logic        control_valid,
  input  logic [1:0]  control_buffer,
  input  logic [10:0] control_addr,
  input  logic [3:0]  control_mask,
  input  logic [31:0] control_data,

  // PROGRAM READS
  input  logic        program_valid,
  input  logic [1:0]  program_buffer,
  input  logic [10:0] program_addr,

  // READ DATA, THIRD CYCLE AFTER THE REQUEST
  output logic [31:0] read_data,

  // DATA_LO MACRO
  output logic        lo_csb0,
  output logic        lo_web0,
  output logic [3:0]  lo_wmask0,
  output logic [8:0]  lo_addr0,
  output logic [31:0] lo_din0,
  input  logic [31:0] lo_dout0,

  // DATA_HI MACRO
  output logic        hi_csb0,
  output logic        hi_web0,
  output logic [3:0]  hi_wmask0,
  output logic [8:0]  hi_addr0,
  output logic [31:0] hi_din0,
  input  logic [31:0] hi_dout0,

  // SPARE MACRO
  output logic        spare_csb0,
  output logic        spare_web0,
  output logic [3:0]  spare_wmask0,
  output logic [7:0]  spare_addr0,
  output logic [31:0] spare_din0,
  input  logic [31:0] spare_dout0
);

  localparam logic [1:0] ROLE_FREE    = 2'd0;
  localparam logic [1:0] ROLE_LOADING = 2'd1;
  localparam logic [1:0] ROLE_HOST    = 2'd3;

  localparam int MACRO_LO    = 0;
  localparam int MACRO_HI    = 1;
  localparam int MACRO_SPARE = 2;

  // BACKGROUND CLEAR
  // A FREE buffer that is not clean writes FFh to every word of its three
  // macros in parallel, 512 cycles. Loading a page aborts the clear because
  // the fill writes every word anyway.
  logic [8:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      clean <= 1'b0;
    end else if (role == ROLE_LOADING) begin
      clearing <= 1'b0;
      clean <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
        clean <= 1'b1;
      end
    end else if (role == ROLE_FREE) begin
      if (!clean) begin
        clearing <= 1'b1;
        clear_addr <= '0;
      end
    end else begin
      clean <= 1'b0;
    end
  end

  // REQUEST SELECT
  logic        fix_here;
  logic        control_here;
  logic        fill_here;
  logic        program_here;
  logic        request_valid;
  logic        request_write;
  logic [10:0] request_addr;
  logic [3:0]  request_mask;
  logic [31:0] request_data;

  assign fix_here = fix_valid & (fix_buffer == INDEX);
  assign control_here = control_valid & (control_buffer == INDEX);
  assign fill_here = fill_valid & (fill_buffer == INDEX);
  assign program_here = program_valid & (program_buffer == INDEX);

  assign fill_grant = ~clearing & (role == ROLE_LOADING) & fill_here & ~fix_here & ~control_here;

  always_comb begin
    request_valid = 1'b0;
    request_write = 1'b1;
    request_addr = fill_addr;
    request_mask = 4'hF;
    request_data = fill_data;
    if (clearing) begin
      request_valid = 1'b0;
    end else if (role == ROLE_LOADING) begin
      if (fix_here) begin
        request_valid = 1'b1;
        request_write = fix_write;
        request_addr = fix_addr;
        request_data = fix_data;
      end else if (control_here) begin
        request_valid = 1'b1;
        request_addr = control_addr;
        request_mask = control_mask;
        request_data = control_data;
      end else if (fill_here) begin
        request_valid = 1'b1;
      end
    end else if (role == ROLE_HOST) begin
      if (control_here) begin
        request_valid = 1'b1;
        request_addr = control_addr;
        request_mask = control_mask;
        request_data = control_data;
      end else if (program_here) begin
        request_valid = 1'b1;
        request_write = 1'b0;
        request_addr = program_addr;
      end
    end
  end

  // MACRO PINS
  logic [2:0] macro_select;

  assign macro_select[MACRO_LO] = request_valid & ~request_addr[10] & ~request_addr[9];
  assign macro_select[MACRO_HI] = request_valid & ~request_addr[10] & request_addr[9];
  assign macro_select[MACRO_SPARE] = request_valid & request_addr[10];

  always_comb begin
    if (clearing) begin
      lo_csb0 = 1'b0;
      hi_csb0 = 1'b0;
      spare_csb0 = clear_addr[8];
      lo_web0 = 1'b0;
      hi_web0 = 1'b0;
      spare_web0 = 1'b0;
      lo_wmask0 = 4'hF;
      hi_wmask0 = 4'hF;
      spare_wmask0 = 4'hF;
      lo_addr0 = clear_addr;
      hi_addr0 = clear_addr;
      spare_addr0 = clear_addr[7:0];
      lo_din0 = '1;
      hi_din0 = '1;
      spare_din0 = '1;
    end else begin
      lo_csb0 = ~macro_select[MACRO_LO];
      hi_csb0 = ~macro_select[MACRO_HI];
      spare_csb0 = ~macro_select[MACRO_SPARE];
      lo_web0 = ~request_write;
      hi_web0 = ~request_write;
      spare_web0 = ~request_write;
      lo_wmask0 = request_mask;
      hi_wmask0 = request_mask;
      spare_wmask0 = request_mask;
      lo_addr0 = request_addr[8:0];
      hi_addr0 = request_addr[8:0];
      spare_addr0 = request_addr[7:0];
      lo_din0 = request_data;
      hi_din0 = request_data;
      spare_din0 = request_data;
    end
  end

  // READ CAPTURE
  // Read data leave the macro after the falling edge, so each macro's output
  // goes straight into its own register, clocked only in the cycle after a read.
  logic [2:0]  read_issued;
  logic [1:0]  read_macro;
  logic [1:0]  data_macro;
  logic [2:0]  capture_clk;
  logic [31:0] lo_data;
  logic [31:0] hi_data;
  logic [31:0] spare_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_macro <= 2'd0;
      data_macro <= 2'd0;
    end else begin
      read_issued <= macro_select & {3{~request_write}};
      if (request_valid & ~request_write) begin
        read_macro <= request_addr[10] ? 2'd2 : {1'b0, request_addr[9]};
      end
      if (|read_issued) begin
        data_macro <= read_macro;
      end
    end
  end

  clock_gate u_lo_capture_gate (
    .clk         (clk),
    .enable      (read_issued[MACRO_LO]),
    .test_enable (test_mode),
    .gated_clk   (capture_clk[MACRO_LO])
  );

  clock_gate u_hi_capture_gate (
    .clk         (clk),
    .enable      (read_issued[MACRO_HI]),
    .test_enable (test_mode),
    .gated_clk   (capture_clk[MACRO_HI])
  );

  clock_gate u_spare_capture_gate (
    .clk         (clk),
    .enable      (read_issued[MACRO_SPARE]),
    .test_enable (test_mode),
    .gated_clk   (capture_clk[MACRO_SPARE])
  );

  always_ff @(posedge capture_clk[MACRO_LO]) begin
    lo_data <= lo_dout0;
  end

  always_ff @(posedge capture_clk[MACRO_HI]) begin
    hi_data <= hi_dout0;
  end

  always_ff @(posedge capture_clk[MACRO_SPARE]) begin
    spare_data <= spare_dout0;
  end

  always_comb begin
    case (data_macro)
      2'd0:    read_data = lo_data;
      2'd1:    read_data = hi_data;
      default: read_data = spare_data;
    endcase
  end

endmodule
