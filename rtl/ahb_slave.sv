// AHB-Lite register slave of the fabric interface, zero wait states.
module ahb_slave (
  input  logic              hclk,
  input  logic              hrst_n,             // synchronized on hclk

  // AHB-LITE
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,

  // CORE STATUS
  input  logic              st_oip,
  input  logic              st_wel,
  input  logic              st_efail,
  input  logic              st_pfail,
  input  logic [1:0]        st_eccs,
  input  logic [31:0]       ecc_sectors,
  input  logic [10:0]       lane_cycles,
  output logic              lane_cycles_clear,

  // CONFIGURATION
  output logic              control_ready,
  output logic [4:0]        ecc_threshold,
  output logic [23:0]       trim_id,
  output logic              trim_cont,

  // BAD-BLOCK TABLE
  output logic              table_write,
  output logic [5:0]        table_index,
  output logic [3:0]        table_byte_enable,
  output logic [31:0]       table_write_data,
  input  logic [63:0]       table_valid,
  input  logic [63:0][10:0] table_bad_block,
  input  logic [63:0][10:0] table_spare_block,
  input  logic              fabric_clear        // from the clk domain
);

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONTROL       = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_ECC_THRESHOLD = 10'h003;
  localparam logic [9:0] WORD_ECC_SECTORS   = 10'h004;
  localparam logic [9:0] WORD_LANE_CYCLES   = 10'h005;
  localparam logic [9:0] WORD_TRIM_ID       = 10'h008;
  localparam logic [9:0] WORD_TRIM_CONFIG   = 10'h009;
  localparam logic [3:0] TABLE_PAGE         = 4'h1;   // 100h..1FCh

  localparam logic [31:0] ID_VALUE         = 32'h5343_0100;
  localparam logic [4:0]  THRESHOLD_RESET  = 5'd14;
  localparam logic [31:0] ENTRY_FIELDS     = 32'h87FF_07FF;

  // ADDRESS PHASE
  logic       transfer;
  logic [9:0] address_word;
  logic [3:0] byte_enable;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_word = ahb_haddr[11:2];

  always_comb begin
    case (ahb_hsize)
      3'd0: byte_enable = 4'b0001 << ahb_haddr[1:0];
      3'd1: byte_enable = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  // DATA PHASE
  logic       data_write;
  logic [9:0] data_word;
  logic [3:0] data_byte_enable;

  // These feed the clk domain (table_write holds the remap's requests back), so the fabric reset
  // clears them on an hclk edge and never asynchronously: a data phase open when hrst_n falls
  // ends on its own edge, and the next one finds the reset.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_write <= 1'b0;
      data_word <= '0;
      data_byte_enable <= '0;
    end else if (ahb_hready) begin
      data_write <= transfer & ahb_hwrite;
      data_word <= address_word;
      data_byte_enable <= byte_enable;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // WRITE STROBES
  logic        write_control;
  logic        write_threshold;
  logic        write_trim_id;
  logic        write_trim_config;
  logic [31:0] write_mask;

  assign write_control = data_write & (data_word == WORD_CONTROL);
  assign write_threshold = data_write & (data_word == WORD_ECC_THRESHOLD);
  assign write_trim_id = data_write & (data_word == WORD_TRIM_ID);
  assign write_trim_config = data_write & (data_word == WORD_TRIM_CONFIG);
  assign write_mask = {{8{data_byte_enable[3]}}, {8{data_byte_enable[2]}}, {8{data_byte_enable[1]}}, {8{data_byte_enable[0]}}};

  assign table_write = data_write & (data_word[9:6] == TABLE_PAGE);
  assign table_index = data_word[5:0];
  assign table_byte_enable = data_byte_enable;
  assign table_write_data = ahb_hwdata;

  // CONFIGURATION REGISTERS
  // These feed the clk domain, so they take the synchronous fabric clear
  // and never an asynchronous reset.
  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      control_ready <= 1'b0;
    end else if (write_control & data_byte_enable[0]) begin
      control_ready <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      ecc_threshold <= THRESHOLD_RESET;
    end else if (write_threshold & data_byte_enable[0]) begin
      ecc_threshold <= ahb_hwdata[4:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      trim_id <= '0;
    end else if (write_trim_id) begin
      trim_id <= (trim_id & ~write_mask[23:0]) | (ahb_hwdata[23:0] & write_mask[23:0]);
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      trim_cont <= 1'b0;
    end else if (write_trim_config & data_byte_enable[0]) begin
      trim_cont <= ahb_hwdata[0];
    end
  end

  // LANE_CYCLES CLEAR
  // Decoded in the address phase and registered without reset, so the core
  // sees a clean pulse for the whole data phase even if hrst_n falls in it.
  always_ff @(posedge hclk) begin
    lane_cycles_clear <= hrst_n & transfer & ahb_hwrite & (address_word == WORD_LANE_CYCLES);
  end

  // CORE INPUTS
  logic [5:0]  status_core;
  logic [31:0] sectors_core;
  logic [10:0] lane_cycles_core;

  always_ff @(posedge hclk) begin
    status_core <= {st_eccs, st_pfail, st_efail, st_wel, st_oip};
    sectors_core <= ecc_sectors;
    lane_cycles_core <= lane_cycles;
  end

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] read_writable;
  logic [5:0]  read_index;
  logic [31:0] merge_mask;
  logic        same_word;
  logic [31:0] read_data;

  assign read_index = address_word[5:0];

  always_comb begin
    read_value = '0;
    read_writable = '0;
    case (address_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CONTROL: begin
        read_value[0] = control_ready;
        read_writable = 32'h0000_0001;
      end
      WORD_STATUS: begin
        read_value[5:0] = status_core;
        read_value[8] = control_ready;
      end
      WORD_ECC_THRESHOLD: begin
        read_value[4:0] = ecc_threshold;
        read_writable = 32'h0000_001F;
      end
      WORD_ECC_SECTORS: begin
        read_value = sectors_core;
      end
      WORD_LANE_CYCLES: begin
        read_value[10:0] = lane_cycles_core;
      end
      WORD_TRIM_ID: begin
        read_value[23:0] = trim_id;
        read_writable = 32'h00FF_FFFF;
      end
      WORD_TRIM_CONFIG: begin
        read_value[0] = trim_cont;
        read_writable = 32'h0000_0001;
      end
      default: begin
        if (address_word[9:6] == TABLE_PAGE) begin
          read_value[31] = table_valid[read_index];
          read_value[26:16] = table_bad_block[read_index];
          read_value[10:0] = table_spare_block[read_index];
          read_writable = ENTRY_FIELDS;
        end
      end
    endcase
  end

  // A read right behind a write to the same word takes the bytes being
  // written, because the write lands on the same edge as the read data.
  // A write to LANE_CYCLES clears it, so such a read returns 0.
  assign same_word = data_write & (data_word == address_word);
  assign merge_mask = read_writable & write_mask;

  always_comb begin
    read_data = read_value;
    if (same_word) begin
      read_data = (read_value & ~merge_mask) | (ahb_hwdata & merge_mask);
      if (address_word == WORD_LANE_CYCLES) begin
        read_data = '0;
      end
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (transfer & ~ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
