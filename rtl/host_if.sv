// SPI NAND host interface with both halves of every SCK and core clock crossing.
module host_if (
  // HOST PINS
  input  logic        host_sck,
  input  logic        host_cs_n,
  input  logic [7:0]  host_dq_in,
  output logic [7:0]  host_dq_out,
  output logic [7:0]  host_dq_oe,

  // CORE CLOCK, RESETS AND TEST
  input  logic        clk,
  input  logic        rst_n,             // core reset synchronizer output, for the SCK side
  input  logic        clk_rst_n,         // synchronized to clk
  input  logic        test_mode,

  // COMMAND FIFO
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [7:0]  cmd_opcode,
  output logic [23:0] cmd_addr,
  output logic [7:0]  cmd_data,

  // PROGRAM-LOAD FIFO
  output logic        load_valid,
  input  logic        load_ready,
  output logic [1:0]  load_kind,
  output logic [12:0] load_value,

  // CONTINUOUS READ AND CS#
  output logic        page_done,
  output logic        cs_high,

  // STATUS FROM THE CORE
  input  logic        st_oip,
  input  logic        st_wel,
  input  logic        st_efail,
  input  logic        st_pfail,
  input  logic [1:0]  st_eccs,
  input  logic        st_cont,
  input  logic [1:0]  host_buffer,
  input  logic [1:0]  next_buffer,
  input  logic        next_ready,
  input  logic [3:0]  done_count,
  input  logic [23:0] id_bytes,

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
  input  logic [31:0] buf2_dout_spare
);

  // CS# CLEAR
  // The clear is held off in test mode so that scan shift in the SCK domain does not depend on host_cs_n.
  // A core reset also clears the command state, so that no command is decoded and DQ stays off while rst_n is low.
  logic cs_delayed;
  logic cs_clear;

  cs_reset_delay u_cs_delay (
    .cs_n     (host_cs_n),
    .cs_clear (cs_delayed)
  );

  assign cs_clear = (cs_delayed && !test_mode) || !rst_n;

  sync_3ff #(.RESET_VALUE(1'b1)) u_cs_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (host_cs_n),
    .q     (cs_high)
  );

  // STATUS BRIDGE
  localparam int STATUS_BITS = 16;

  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] snapshot;
  logic                   snap_oip;
  logic                   snap_wel;
  logic                   snap_efail;
  logic                   snap_pfail;
  logic [1:0]             snap_eccs;
  logic                   snap_cont;
  logic [1:0]             snap_host_buffer;
  logic [1:0]             snap_next_buffer;
  logic                   snap_next_ready;
  logic [3:0]             snap_done_count;

  assign status = {done_count, next_ready, next_buffer, host_buffer, st_cont, st_eccs, st_pfail, st_efail, st_wel, st_oip};

  // The snapshot resets to OIP = 1, so the SCK side reports busy while rst_n is low and until the core publishes.
  status_bridge #(
    .WIDTH       (STATUS_BITS),
    .RESET_VALUE (16'h1)
  ) u_status (
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .status        (status),
    .sck           (host_sck),
    .sck_rst_n     (rst_n),
    .snapshot      (snapshot),
    .snapshot_next ()
  );

  assign {snap_done_count, snap_next_ready, snap_next_buffer, snap_host_buffer, snap_cont, snap_eccs, snap_pfail, snap_efail, snap_wel, snap_oip} = snapshot;

  // ID BRIDGE
  // The ID bytes cross in a bridge of their own and are read from the state that its synchronizer
  // holds on the edge that loads them. The x8 Read ID loads its first byte on its third edge, after
  // the two synchronizer edges, so that byte shows a TRIM_ID held at the command's first edge.
  logic [23:0] snap_id_bytes;

  status_bridge #(
    .WIDTH       (24),
    .RESET_VALUE (24'h0)
  ) u_id_bytes (
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .status        (id_bytes),
    .sck           (host_sck),
    .sck_rst_n     (rst_n),
    .snapshot      (),
    .snapshot_next (snap_id_bytes)
  );

  // COMMAND DECODER
  logic        cmd_push;
  logic [39:0] cmd_entry;
  logic        cmd_full;
  logic        load_push;
  logic [14:0] load_entry;
  logic [1:0]  io_mode;
  logic        sram_start;
  logic [12:0] start_column;
  logic [1:0]  start_buffer;
  logic        start_cont;
  logic        reg_start;
  logic [7:0]  reg_byte;
  logic        launch;
  logic        crnr_set;
  logic        page_switch;

  host_cmd_decoder u_decoder (
    .host_sck         (host_sck),
    .cs_clear         (cs_clear),
    .rst_n            (rst_n),
    .host_dq_in       (host_dq_in),
    .snap_oip         (snap_oip),
    .snap_wel         (snap_wel),
    .snap_efail       (snap_efail),
    .snap_pfail       (snap_pfail),
    .snap_eccs        (snap_eccs),
    .snap_cont        (snap_cont),
    .snap_host_buffer (snap_host_buffer),
    .snap_done_count  (snap_done_count),
    .snap_id_bytes    (snap_id_bytes),
    .cmd_push         (cmd_push),
    .cmd_entry        (cmd_entry),
    .cmd_full         (cmd_full),
    .load_push        (load_push),
    .load_entry       (load_entry),
    .io_mode          (io_mode),
    .sram_start       (sram_start),
    .start_column     (start_column),
    .start_buffer     (start_buffer),
    .start_cont       (start_cont),
    .reg_start        (reg_start),
    .reg_byte         (reg_byte),
    .launch           (launch),
    .crnr_set         (crnr_set)
  );

  // READ PATH
  host_read_path u_read_path (
    .host_sck         (host_sck),
    .cs_clear         (cs_clear),
    .io_mode          (io_mode),
    .sram_start       (sram_start),
    .start_column     (start_column),
    .start_buffer     (start_buffer),
    .start_cont       (start_cont),
    .reg_start        (reg_start),
    .reg_byte         (reg_byte),
    .launch           (launch),
    .crnr_set         (crnr_set),
    .snap_next_ready  (snap_next_ready),
    .snap_next_buffer (snap_next_buffer),
    .page_switch      (page_switch),
    .sram_csb         (sram_csb),
    .sram_addr_512    (sram_addr_512),
    .sram_addr_256    (sram_addr_256),
    .buf0_dout_lo     (buf0_dout_lo),
    .buf0_dout_hi     (buf0_dout_hi),
    .buf0_dout_spare  (buf0_dout_spare),
    .buf1_dout_lo     (buf1_dout_lo),
    .buf1_dout_hi     (buf1_dout_hi),
    .buf1_dout_spare  (buf1_dout_spare),
    .buf2_dout_lo     (buf2_dout_lo),
    .buf2_dout_hi     (buf2_dout_hi),
    .buf2_dout_spare  (buf2_dout_spare),
    .host_dq_out      (host_dq_out),
    .host_dq_oe       (host_dq_oe)
  );

  // COMMAND FIFO
  logic [39:0] cmd_word;

  async_fifo #(
    .WIDTH     (40),
    .ADDR_BITS (2)
  ) u_cmd_fifo (
    .wr_clk   (host_sck),
    .wr_rst_n (rst_n),
    .wr_en    (cmd_push),
    .wr_data  (cmd_entry),
    .wr_full  (cmd_full),
    .rd_clk   (clk),
    .rd_rst_n (clk_rst_n),
    .rd_valid (cmd_valid),
    .rd_ready (cmd_ready),
    .rd_data  (cmd_word)
  );

  assign {cmd_opcode, cmd_addr, cmd_data} = cmd_word;

  // PROGRAM-LOAD FIFO
  // Bytes that find the FIFO full are dropped; at 50 MB/s in and one entry a core cycle out it never fills.
  logic [14:0] load_word;

  async_fifo #(
    .WIDTH     (15),
    .ADDR_BITS (4)
  ) u_load_fifo (
    .wr_clk   (host_sck),
    .wr_rst_n (rst_n),
    .wr_en    (load_push),
    .wr_data  (load_entry),
    .wr_full  (),
    .rd_clk   (clk),
    .rd_rst_n (clk_rst_n),
    .rd_valid (load_valid),
    .rd_ready (load_ready),
    .rd_data  (load_word)
  );

  assign {load_kind, load_value} = load_word;

  // PAGE DONE
  gray_count_sync #(.WIDTH(2)) u_page_done (
    .src_clk   (host_sck),
    .src_rst_n (rst_n),
    .advance   (page_switch),
    .dst_clk   (clk),
    .dst_rst_n (clk_rst_n),
    .pulse     (page_done)
  );

endmodule
