// Sambre-SNC: SPI NAND host interface and BCH ECC controller of the serial NAND die.
module sambre_snc #(
  parameter int LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hrst_n,

  // HOST
  input  logic        host_sck,
  input  logic        host_cs_n,
  input  logic [7:0]  host_dq_in,
  output logic [7:0]  host_dq_out,
  output logic [7:0]  host_dq_oe,

  // ARRAY
  input  logic [15:0] arr_rd_data,
  input  logic        arr_rd_valid,
  output logic        arr_rd_ready,
  output logic [15:0] arr_wr_data,
  output logic        arr_wr_valid,
  input  logic        arr_wr_ready,
  output logic [1:0]  arr_cmd_op,
  output logic [16:0] arr_cmd_row,
  output logic        arr_cmd_valid,
  input  logic        arr_cmd_ready,
  input  logic        arr_rsp_valid,
  input  logic        arr_rsp_fail,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout, which rewires these ports.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hrst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // NETS
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [7:0]             cmd_opcode;
  logic [23:0]            cmd_addr;
  logic [7:0]             cmd_data;
  logic                   load_valid;
  logic                   load_ready;
  logic [1:0]             load_kind;
  logic [12:0]            load_value;
  logic                   page_done;
  logic                   cs_high;
  logic                   st_oip;
  logic                   st_wel;
  logic                   st_efail;
  logic                   st_pfail;
  logic [1:0]             st_eccs;
  logic                   st_cont;
  logic [1:0]             host_buffer;
  logic [1:0]             next_buffer;
  logic                   next_ready;
  logic [3:0]             done_count;
  logic [2:0]             host_csb;
  logic [8:0]             host_addr_512;
  logic [7:0]             host_addr_256;
  logic                   control_ready;
  logic [4:0]             ecc_threshold;
  logic [23:0]            trim_id;
  logic                   trim_cont;
  logic                   lane_cycles_clear;
  logic [31:0]            ecc_sectors;
  logic [10:0]            lane_cycles;
  logic                   table_write;
  logic [5:0]             table_index;
  logic [3:0]             table_byte_enable;
  logic [31:0]            table_write_data;
  logic [63:0]            entry_valid;
  logic [63:0][10:0]      entry_bad_block;
  logic [63:0][10:0]      entry_spare_block;
  logic                   remap_block;
  logic                   fabric_clear;
  logic                   req_valid;
  logic                   req_ready;
  logic [1:0]             req_op;
  logic [16:0]            req_row;
  logic                   remap_valid;
  logic                   remap_ready;
  logic [1:0]             remap_op;
  logic [16:0]            remap_row;
  logic                   cmd_sent;
  logic                   response_valid;
  logic                   response_fail;
  logic [2:0][1:0]        role;
  logic [2:0]             clearing;
  logic [2:0]             clean;
  logic                   control_valid;
  logic [1:0]             control_buffer;
  logic [10:0]            control_addr;
  logic [3:0]             control_mask;
  logic [31:0]            control_data;
  logic                   fill_start;
  logic [1:0]             fill_buffer;
  logic                   fill_done;
  logic                   fill_write_valid;
  logic [1:0]             fill_write_buffer;
  logic [10:0]            fill_write_addr;
  logic [31:0]            fill_write_data;
  logic [2:0]             fill_grant;
  logic [LANES-1:0]       syn_valid;
  logic [LANES-1:0]       syn_ready;
  logic [15:0]            syn_data;
  logic                   syn_first;
  logic                   syn_last;
  logic [1:0]             syn_buffer;
  logic [1:0]             syn_codeword;
  logic [LANES-1:0]       fix_valid;
  logic [LANES-1:0]       fix_ready;
  logic [LANES-1:0][1:0]  fix_buffer;
  logic [LANES-1:0][1:0]  fix_codeword;
  logic [LANES-1:0][13:0] fix_bit;
  logic [LANES-1:0][10:0] fix_age;
  logic [LANES-1:0]       fix_last;
  logic [LANES-1:0]       lane_done_valid;
  logic [LANES-1:0][1:0]  lane_done_buffer;
  logic [LANES-1:0][1:0]  lane_done_codeword;
  logic [LANES-1:0][4:0]  lane_done_count;
  logic [LANES-1:0]       lane_done_fail;
  logic [LANES-1:0][10:0] lane_done_cycles;
  logic                   fix_port_valid;
  logic                   fix_port_write;
  logic [1:0]             fix_port_buffer;
  logic [10:0]            fix_port_addr;
  logic [31:0]            fix_port_data;
  logic [2:0]             fix_idle;
  logic [LANES-1:0]       lane_written;
  logic [2:0][31:0]       port_read_data;
  logic                   program_start;
  logic [1:0]             program_buffer;
  logic                   program_done;
  logic                   program_read_valid;
  logic [1:0]             program_read_buffer;
  logic [10:0]            program_read_addr;
  logic                   enc_start;
  logic                   enc_valid;
  logic [15:0]            enc_data;
  logic [223:0]           enc_parity;
  logic                   beat_valid;
  logic                   beat_ready;
  logic [15:0]            beat_data;

  // HOST INTERFACE
  // The SCK side takes the synchronized core reset: it asserts with the pin, and its release comes
  // from a clk flop while SCK is idle, so the release is a bounded path rather than a pin-to-pin race.
  host_if u_host (
    .host_sck        (host_sck),
    .host_cs_n       (host_cs_n),
    .host_dq_in      (host_dq_in),
    .host_dq_out     (host_dq_out),
    .host_dq_oe      (host_dq_oe),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clk_rst_n       (core_rst_n),
    .test_mode       (test_mode),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_kind       (load_kind),
    .load_value      (load_value),
    .page_done       (page_done),
    .cs_high         (cs_high),
    .st_oip          (st_oip),
    .st_wel          (st_wel),
    .st_efail        (st_efail),
    .st_pfail        (st_pfail),
    .st_eccs         (st_eccs),
    .st_cont         (st_cont),
    .host_buffer     (host_buffer),
    .next_buffer     (next_buffer),
    .next_ready      (next_ready),
    .done_count      (done_count),
    .id_bytes        (trim_id),
    .sram_csb        (host_csb),
    .sram_addr_512   (host_addr_512),
    .sram_addr_256   (host_addr_256),
    .buf0_dout_lo    (buf0_lo_dout1),
    .buf0_dout_hi    (buf0_hi_dout1),
    .buf0_dout_spare (buf0_spare_dout1),
    .buf1_dout_lo    (buf1_lo_dout1),
    .buf1_dout_hi    (buf1_hi_dout1),
    .buf1_dout_spare (buf1_spare_dout1),
    .buf2_dout_lo    (buf2_lo_dout1),
    .buf2_dout_hi    (buf2_hi_dout1),
    .buf2_dout_spare (buf2_spare_dout1)
  );

  // PAGE CONTROL
  page_ctrl #(
    .LANES (LANES)
  ) u_page_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_opcode         (cmd_opcode),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_kind          (load_kind),
    .load_value         (load_value),
    .page_done          (page_done),
    .cs_high            (cs_high),
    .st_oip             (st_oip),
    .st_wel             (st_wel),
    .st_efail           (st_efail),
    .st_pfail           (st_pfail),
    .st_eccs            (st_eccs),
    .st_cont            (st_cont),
    .host_buffer        (host_buffer),
    .next_buffer        (next_buffer),
    .next_ready         (next_ready),
    .done_count         (done_count),
    .control_ready      (control_ready),
    .remap_block        (remap_block),
    .ecc_threshold      (ecc_threshold),
    .trim_cont          (trim_cont),
    .lane_cycles_clear  (lane_cycles_clear),
    .ecc_sectors        (ecc_sectors),
    .lane_cycles        (lane_cycles),
    .role               (role),
    .clean              (clean),
    .clearing           (clearing),
    .control_valid      (control_valid),
    .control_buffer     (control_buffer),
    .control_addr       (control_addr),
    .control_mask       (control_mask),
    .control_data       (control_data),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_op             (req_op),
    .req_row            (req_row),
    .cmd_sent           (cmd_sent),
    .response_valid     (response_valid),
    .response_fail      (response_fail),
    .fill_start         (fill_start),
    .fill_buffer        (fill_buffer),
    .fill_done          (fill_done),
    .lane_done_valid    (lane_done_valid),
    .lane_done_buffer   (lane_done_buffer),
    .lane_done_codeword (lane_done_codeword),
    .lane_done_count    (lane_done_count),
    .lane_done_fail     (lane_done_fail),
    .lane_done_cycles   (lane_done_cycles),
    .fix_idle           (fix_idle),
    .lane_written       (lane_written),
    .program_start      (program_start),
    .program_buffer     (program_buffer),
    .program_done       (program_done)
  );

  // FILL AND DECODER LANES
  fill_path #(
    .LANES (LANES)
  ) u_fill (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (fill_start),
    .start_buffer (fill_buffer),
    .done         (fill_done),
    .arr_rd_data  (arr_rd_data),
    .arr_rd_valid (arr_rd_valid),
    .arr_rd_ready (arr_rd_ready),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .syn_first    (syn_first),
    .syn_last     (syn_last),
    .syn_buffer   (syn_buffer),
    .syn_codeword (syn_codeword),
    .write_valid  (fill_write_valid),
    .write_buffer (fill_write_buffer),
    .write_addr   (fill_write_addr),
    .write_data   (fill_write_data),
    .write_grant  (|fill_grant)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    ecc_lane u_ecc (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .syn_valid     (syn_valid[lane]),
      .syn_ready     (syn_ready[lane]),
      .syn_data      (syn_data),
      .syn_first     (syn_first),
      .syn_last      (syn_last),
      .syn_buffer    (syn_buffer),
      .syn_codeword  (syn_codeword),
      .fix_valid     (fix_valid[lane]),
      .fix_ready     (fix_ready[lane]),
      .fix_buffer    (fix_buffer[lane]),
      .fix_codeword  (fix_codeword[lane]),
      .fix_bit       (fix_bit[lane]),
      .fix_age       (fix_age[lane]),
      .fix_last      (fix_last[lane]),
      .done_valid    (lane_done_valid[lane]),
      .done_buffer   (lane_done_buffer[lane]),
      .done_codeword (lane_done_codeword[lane]),
      .done_count    (lane_done_count[lane]),
      .done_fail     (lane_done_fail[lane]),
      .done_cycles   (lane_done_cycles[lane])
    );
  end

  fix_arbiter #(
    .LANES (LANES)
  ) u_fix (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .fix_valid    (fix_valid),
    .fix_ready    (fix_ready),
    .fix_buffer   (fix_buffer),
    .fix_codeword (fix_codeword),
    .fix_bit      (fix_bit),
    .fix_age      (fix_age),
    .fix_last     (fix_last),
    .port_valid   (fix_port_valid),
    .port_write   (fix_port_write),
    .port_buffer  (fix_port_buffer),
    .port_addr    (fix_port_addr),
    .port_data    (fix_port_data),
    .read_data    (port_read_data),
    .idle         (fix_idle),
    .lane_written (lane_written)
  );

  // PROGRAM STREAM
  program_path u_program (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (program_start),
    .start_buffer (program_buffer),
    .done         (program_done),
    .read_valid   (program_read_valid),
    .read_buffer  (program_read_buffer),
    .read_addr    (program_read_addr),
    .read_data    (port_read_data),
    .enc_start    (enc_start),
    .enc_valid    (enc_valid),
    .enc_data     (enc_data),
    .enc_parity   (enc_parity),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data)
  );

  bch_encoder u_encoder (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (enc_start),
    .in_valid (enc_valid),
    .in_data  (enc_data),
    .parity   (enc_parity)
  );

  // ARRAY PORT
  bbt_remap u_remap (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hrst_n            (fabric_rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_row           (req_row),
    .cmd_valid         (remap_valid),
    .cmd_ready         (remap_ready),
    .cmd_op            (remap_op),
    .cmd_row           (remap_row),
    .entry_valid       (entry_valid),
    .entry_bad_block   (entry_bad_block),
    .entry_spare_block (entry_spare_block),
    .table_write       (table_write),
    .remap_block       (remap_block),
    .fabric_clear      (fabric_clear)
  );

  array_if u_array (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cmd_valid      (remap_valid),
    .cmd_ready      (remap_ready),
    .cmd_op         (remap_op),
    .cmd_row        (remap_row),
    .cmd_sent       (cmd_sent),
    .write_valid    (beat_valid),
    .write_ready    (beat_ready),
    .write_data     (beat_data),
    .response_valid (response_valid),
    .response_fail  (response_fail),
    .arr_cmd_op     (arr_cmd_op),
    .arr_cmd_row    (arr_cmd_row),
    .arr_cmd_valid  (arr_cmd_valid),
    .arr_cmd_ready  (arr_cmd_ready),
    .arr_wr_data    (arr_wr_data),
    .arr_wr_valid   (arr_wr_valid),
    .arr_wr_ready   (arr_wr_ready),
    .arr_rsp_valid  (arr_rsp_valid),
    .arr_rsp_fail   (arr_rsp_fail)
  );

  // FABRIC REGISTERS AND BAD-BLOCK TABLE
  ahb_slave u_ahb (
    .hclk              (hclk),
    .hrst_n            (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .st_oip            (st_oip),
    .st_wel            (st_wel),
    .st_efail          (st_efail),
    .st_pfail          (st_pfail),
    .st_eccs           (st_eccs),
    .ecc_sectors       (ecc_sectors),
    .lane_cycles       (lane_cycles),
    .lane_cycles_clear (lane_cycles_clear),
    .control_ready     (control_ready),
    .ecc_threshold     (ecc_threshold),
    .trim_id           (trim_id),
    .trim_cont         (trim_cont),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_byte_enable (table_byte_enable),
    .table_write_data  (table_write_data),
    .table_valid       (entry_valid),
    .table_bad_block   (entry_bad_block),
    .table_spare_block (entry_spare_block),
    .fabric_clear      (fabric_clear)
  );

  bad_block_table u_table (
    .hclk              (hclk),
    .test_mode         (test_mode),
    .fabric_clear      (fabric_clear),
    .write_enable      (table_write),
    .write_index       (table_index),
    .write_byte_enable (table_byte_enable),
    .write_data        (table_write_data),
    .entry_valid       (entry_valid),
    .entry_bad_block   (entry_bad_block),
    .entry_spare_block (entry_spare_block)
  );

  // BUFFER 0
  logic        buf0_lo_csb0;
  logic        buf0_lo_web0;
  logic [3:0]  buf0_lo_wmask0;
  logic [8:0]  buf0_lo_addr0;
  logic [31:0] buf0_lo_din0;
  logic [31:0] buf0_lo_dout0;
  logic [31:0] buf0_lo_dout1;
  logic        buf0_hi_csb0;
  logic        buf0_hi_web0;
  logic [3:0]  buf0_hi_wmask0;
  logic [8:0]  buf0_hi_addr0;
  logic [31:0] buf0_hi_din0;
  logic [31:0] buf0_hi_dout0;
  logic [31:0] buf0_hi_dout1;
  logic        buf0_spare_csb0;
  logic        buf0_spare_web0;
  logic [3:0]  buf0_spare_wmask0;
  logic [7:0]  buf0_spare_addr0;
  logic [31:0] buf0_spare_din0;
  logic [31:0] buf0_spare_dout0;
  logic [31:0] buf0_spare_dout1;

  buffer_port #(
    .INDEX (2'd0)
  ) u_buf0_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .role           (role[0]),
    .clearing       (clearing[0]),
    .clean          (clean[0]),
    .fill_valid     (fill_write_valid),
    .fill_buffer    (fill_write_buffer),
    .fill_addr      (fill_write_addr),
    .fill_data      (fill_write_data),
    .fill_grant     (fill_grant[0]),
    .fix_valid      (fix_port_valid),
    .fix_write      (fix_port_write),
    .fix_buffer     (fix_port_buffer),
    .fix_addr       (fix_port_addr),
    .fix_data       (fix_port_data),
    .control_valid  (control_valid),
    .control_buffer (control_buffer),
    .control_addr   (control_addr),
    .control_mask   (control_mask),
    .control_data   (control_data),
    .program_valid  (program_read_valid),
    .program_buffer (program_read_buffer),
    .program_addr   (program_read_addr),
    .read_data      (port_read_data[0]),
    .lo_csb0        (buf0_lo_csb0),
    .lo_web0        (buf0_lo_web0),
    .lo_wmask0      (buf0_lo_wmask0),
    .lo_addr0       (buf0_lo_addr0),
    .lo_din0        (buf0_lo_din0),
    .lo_dout0       (buf0_lo_dout0),
    .hi_csb0        (buf0_hi_csb0),
    .hi_web0        (buf0_hi_web0),
    .hi_wmask0      (buf0_hi_wmask0),
    .hi_addr0       (buf0_hi_addr0),
    .hi_din0        (buf0_hi_din0),
    .hi_dout0       (buf0_hi_dout0),
    .spare_csb0     (buf0_spare_csb0),
    .spare_web0     (buf0_spare_web0),
    .spare_wmask0   (buf0_spare_wmask0),
    .spare_addr0    (buf0_spare_addr0),
    .spare_din0     (buf0_spare_din0),
    .spare_dout0    (buf0_spare_dout0)
  );

  sram_512x32 u_buf0_lo (
    .clk0   (clk),
    .csb0   (buf0_lo_csb0),
    .web0   (buf0_lo_web0),
    .wmask0 (buf0_lo_wmask0),
    .addr0  (buf0_lo_addr0),
    .din0   (buf0_lo_din0),
    .dout0  (buf0_lo_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[0]),
    .addr1  (host_addr_512),
    .dout1  (buf0_lo_dout1)
  );

  sram_512x32 u_buf0_hi (
    .clk0   (clk),
    .csb0   (buf0_hi_csb0),
    .web0   (buf0_hi_web0),
    .wmask0 (buf0_hi_wmask0),
    .addr0  (buf0_hi_addr0),
    .din0   (buf0_hi_din0),
    .dout0  (buf0_hi_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[0]),
    .addr1  (host_addr_512),
    .dout1  (buf0_hi_dout1)
  );

  sram_256x32 u_buf0_spare (
    .clk0   (clk),
    .csb0   (buf0_spare_csb0),
    .web0   (buf0_spare_web0),
    .wmask0 (buf0_spare_wmask0),
    .addr0  (buf0_spare_addr0),
    .din0   (buf0_spare_din0),
    .dout0  (buf0_spare_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[0]),
    .addr1  (host_addr_256),
    .dout1  (buf0_spare_dout1)
  );

  // BUFFER 1
  logic        buf1_lo_csb0;
  logic        buf1_lo_web0;
  logic [3:0]  buf1_lo_wmask0;
  logic [8:0]  buf1_lo_addr0;
  logic [31:0] buf1_lo_din0;
  logic [31:0] buf1_lo_dout0;
  logic [31:0] buf1_lo_dout1;
  logic        buf1_hi_csb0;
  logic        buf1_hi_web0;
  logic [3:0]  buf1_hi_wmask0;
  logic [8:0]  buf1_hi_addr0;
  logic [31:0] buf1_hi_din0;
  logic [31:0] buf1_hi_dout0;
  logic [31:0] buf1_hi_dout1;
  logic        buf1_spare_csb0;
  logic        buf1_spare_web0;
  logic [3:0]  buf1_spare_wmask0;
  logic [7:0]  buf1_spare_addr0;
  logic [31:0] buf1_spare_din0;
  logic [31:0] buf1_spare_dout0;
  logic [31:0] buf1_spare_dout1;

  buffer_port #(
    .INDEX (2'd1)
  ) u_buf1_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .role           (role[1]),
    .clearing       (clearing[1]),
    .clean          (clean[1]),
    .fill_valid     (fill_write_valid),
    .fill_buffer    (fill_write_buffer),
    .fill_addr      (fill_write_addr),
    .fill_data      (fill_write_data),
    .fill_grant     (fill_grant[1]),
    .fix_valid      (fix_port_valid),
    .fix_write      (fix_port_write),
    .fix_buffer     (fix_port_buffer),
    .fix_addr       (fix_port_addr),
    .fix_data       (fix_port_data),
    .control_valid  (control_valid),
    .control_buffer (control_buffer),
    .control_addr   (control_addr),
    .control_mask   (control_mask),
    .control_data   (control_data),
    .program_valid  (program_read_valid),
    .program_buffer (program_read_buffer),
    .program_addr   (program_read_addr),
    .read_data      (port_read_data[1]),
    .lo_csb0        (buf1_lo_csb0),
    .lo_web0        (buf1_lo_web0),
    .lo_wmask0      (buf1_lo_wmask0),
    .lo_addr0       (buf1_lo_addr0),
    .lo_din0        (buf1_lo_din0),
    .lo_dout0       (buf1_lo_dout0),
    .hi_csb0        (buf1_hi_csb0),
    .hi_web0        (buf1_hi_web0),
    .hi_wmask0      (buf1_hi_wmask0),
    .hi_addr0       (buf1_hi_addr0),
    .hi_din0        (buf1_hi_din0),
    .hi_dout0       (buf1_hi_dout0),
    .spare_csb0     (buf1_spare_csb0),
    .spare_web0     (buf1_spare_web0),
    .spare_wmask0   (buf1_spare_wmask0),
    .spare_addr0    (buf1_spare_addr0),
    .spare_din0     (buf1_spare_din0),
    .spare_dout0    (buf1_spare_dout0)
  );

  sram_512x32 u_buf1_lo (
    .clk0   (clk),
    .csb0   (buf1_lo_csb0),
    .web0   (buf1_lo_web0),
    .wmask0 (buf1_lo_wmask0),
    .addr0  (buf1_lo_addr0),
    .din0   (buf1_lo_din0),
    .dout0  (buf1_lo_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[1]),
    .addr1  (host_addr_512),
    .dout1  (buf1_lo_dout1)
  );

  sram_512x32 u_buf1_hi (
    .clk0   (clk),
    .csb0   (buf1_hi_csb0),
    .web0   (buf1_hi_web0),
    .wmask0 (buf1_hi_wmask0),
    .addr0  (buf1_hi_addr0),
    .din0   (buf1_hi_din0),
    .dout0  (buf1_hi_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[1]),
    .addr1  (host_addr_512),
    .dout1  (buf1_hi_dout1)
  );

  sram_256x32 u_buf1_spare (
    .clk0   (clk),
    .csb0   (buf1_spare_csb0),
    .web0   (buf1_spare_web0),
    .wmask0 (buf1_spare_wmask0),
    .addr0  (buf1_spare_addr0),
    .din0   (buf1_spare_din0),
    .dout0  (buf1_spare_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[1]),
    .addr1  (host_addr_256),
    .dout1  (buf1_spare_dout1)
  );

  // BUFFER 2
  logic        buf2_lo_csb0;
  logic        buf2_lo_web0;
  logic [3:0]  buf2_lo_wmask0;
  logic [8:0]  buf2_lo_addr0;
  logic [31:0] buf2_lo_din0;
  logic [31:0] buf2_lo_dout0;
  logic [31:0] buf2_lo_dout1;
  logic        buf2_hi_csb0;
  logic        buf2_hi_web0;
  logic [3:0]  buf2_hi_wmask0;
  logic [8:0]  buf2_hi_addr0;
  logic [31:0] buf2_hi_din0;
  logic [31:0] buf2_hi_dout0;
  logic [31:0] buf2_hi_dout1;
  logic        buf2_spare_csb0;
  logic        buf2_spare_web0;
  logic [3:0]  buf2_spare_wmask0;
  logic [7:0]  buf2_spare_addr0;
  logic [31:0] buf2_spare_din0;
  logic [31:0] buf2_spare_dout0;
  logic [31:0] buf2_spare_dout1;

  buffer_port #(
    .INDEX (2'd2)
  ) u_buf2_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .role           (role[2]),
    .clearing       (clearing[2]),
    .clean          (clean[2]),
    .fill_valid     (fill_write_valid),
    .fill_buffer    (fill_write_buffer),
    .fill_addr      (fill_write_addr),
    .fill_data      (fill_write_data),
    .fill_grant     (fill_grant[2]),
    .fix_valid      (fix_port_valid),
    .fix_write      (fix_port_write),
    .fix_buffer     (fix_port_buffer),
    .fix_addr       (fix_port_addr),
    .fix_data       (fix_port_data),
    .control_valid  (control_valid),
    .control_buffer (control_buffer),
    .control_addr   (control_addr),
    .control_mask   (control_mask),
    .control_data   (control_data),
    .program_valid  (program_read_valid),
    .program_buffer (program_read_buffer),
    .program_addr   (program_read_addr),
    .read_data      (port_read_data[2]),
    .lo_csb0        (buf2_lo_csb0),
    .lo_web0        (buf2_lo_web0),
    .lo_wmask0      (buf2_lo_wmask0),
    .lo_addr0       (buf2_lo_addr0),
    .lo_din0        (buf2_lo_din0),
    .lo_dout0       (buf2_lo_dout0),
    .hi_csb0        (buf2_hi_csb0),
    .hi_web0        (buf2_hi_web0),
    .hi_wmask0      (buf2_hi_wmask0),
    .hi_addr0       (buf2_hi_addr0),
    .hi_din0        (buf2_hi_din0),
    .hi_dout0       (buf2_hi_dout0),
    .spare_csb0     (buf2_spare_csb0),
    .spare_web0     (buf2_spare_web0),
    .spare_wmask0   (buf2_spare_wmask0),
    .spare_addr0    (buf2_spare_addr0),
    .spare_din0     (buf2_spare_din0),
    .spare_dout0    (buf2_spare_dout0)
  );

  sram_512x32 u_buf2_lo (
    .clk0   (clk),
    .csb0   (buf2_lo_csb0),
    .web0   (buf2_lo_web0),
    .wmask0 (buf2_lo_wmask0),
    .addr0  (buf2_lo_addr0),
    .din0   (buf2_lo_din0),
    .dout0  (buf2_lo_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[2]),
    .addr1  (host_addr_512),
    .dout1  (buf2_lo_dout1)
  );

  sram_512x32 u_buf2_hi (
    .clk0   (clk),
    .csb0   (buf2_hi_csb0),
    .web0   (buf2_hi_web0),
    .wmask0 (buf2_hi_wmask0),
    .addr0  (buf2_hi_addr0),
    .din0   (buf2_hi_din0),
    .dout0  (buf2_hi_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[2]),
    .addr1  (host_addr_512),
    .dout1  (buf2_hi_dout1)
  );

  sram_256x32 u_buf2_spare (
    .clk0   (clk),
    .csb0   (buf2_spare_csb0),
    .web0   (buf2_spare_web0),
    .wmask0 (buf2_spare_wmask0),
    .addr0  (buf2_spare_addr0),
    .din0   (buf2_spare_din0),
    .dout0  (buf2_spare_dout0),
    .clk1   (host_sck),
    .csb1   (host_csb[2]),
    .addr1  (host_addr_256),
    .dout1  (buf2_spare_dout1)
  );

endmodule
