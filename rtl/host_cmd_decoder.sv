// SCK-side command decoder with the I/O mode, busy flag and FIFO writes.
module host_cmd_decoder (
  input  logic        host_sck,
  input  logic        cs_clear,          // per-command state
  input  logic        rst_n,             // persistent state
  input  logic [7:0]  host_dq_in,

  // STATUS SNAPSHOT
  input  logic        snap_oip,
  input  logic        snap_wel,
  input  logic        snap_efail,
  input  logic        snap_pfail,
  input  logic [1:0]  snap_eccs,
  input  logic        snap_cont,
  input  logic [1:0]  snap_host_buffer,
  input  logic [3:0]  snap_done_count,
  input  logic [23:0] snap_id_bytes,

  // COMMAND FIFO
  output logic        cmd_push,
  output logic [39:0] cmd_entry,         // {opcode, address, data}
  input  logic        cmd_full,

  // PROGRAM-LOAD FIFO
  output logic        load_push,
  output logic [14:0] load_entry,        // {kind, value}

  // READ PATH
  output logic [1:0]  io_mode,
  output logic        sram_start,
  output logic [12:0] start_column,
  output logic [1:0]  start_buffer,
  output logic        start_cont,
  output logic        reg_start,
  output logic [7:0]  reg_byte,
  input  logic        launch,
  input  logic        crnr_set
);

  localparam logic [1:0] MODE_X1 = 2'b00;
  localparam logic [1:0] MODE_X4 = 2'b01;
  localparam logic [1:0] MODE_X8 = 2'b10;

  localparam logic [7:0] OP_RESET         = 8'hFF;
  localparam logic [7:0] OP_READ_ID       = 8'h9F;
  localparam logic [7:0] OP_WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] OP_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] OP_GET_FEATURE   = 8'h0F;
  localparam logic [7:0] OP_SET_FEATURE   = 8'h1F;
  localparam logic [7:0] OP_PAGE_READ     = 8'h13;
  localparam logic [7:0] OP_READ_CACHE    = 8'h0B;
  localparam logic [7:0] OP_READ_CACHE_03 = 8'h03;
  localparam logic [7:0] OP_LOAD          = 8'h02;
  localparam logic [7:0] OP_LOAD_RANDOM   = 8'h84;
  localparam logic [7:0] OP_PROGRAM       = 8'h10;
  localparam logic [7:0] OP_ERASE         = 8'hD8;

  localparam logic [7:0] FEATURE_PROTECT = 8'hA0;
  localparam logic [7:0] FEATURE_CONFIG  = 8'hB0;
  localparam logic [7:0] FEATURE_STATUS  = 8'hC0;
  localparam logic [7:0] FEATURE_IO_MODE = 8'hD0;

  localparam logic [1:0] LOAD_START        = 2'b01;
  localparam logic [1:0] LOAD_RANDOM_START = 2'b10;
  localparam logic [1:0] LOAD_BYTE         = 2'b11;

  // Dummy count at the edge that addresses the first cache byte, two edges before its launch at A + 8.
  localparam logic [3:0] READ_FETCH_EDGE = 4'd5;

  typedef enum logic [2:0] {
    PH_OPCODE,
    PH_ADDRESS,
    PH_DUMMY,
    PH_INPUT,
    PH_DONE
  } phase_t;

  // PER-COMMAND STATE
  phase_t      phase;
  logic [2:0]  bit_count;
  logic [6:0]  shift_in;
  logic [7:0]  opcode;
  logic [1:0]  address_left;
  logic [15:0] address;
  logic [3:0]  dummy_count;
  logic [1:0]  id_index;
  logic        is_read;
  logic        is_get_feature;
  logic        is_read_id;
  logic        is_set_feature;
  logic        is_load;
  logic        is_load_random;
  logic        is_busy_making;

  // PERSISTENT STATE
  logic [3:0]  issued_count;
  logic        crnr;

  // INPUT BYTE
  logic [7:0]  byte_in;
  logic        byte_done;
  logic        input_phase;

  always_comb begin
    case (io_mode)
      MODE_X1: begin
        byte_in = {shift_in, host_dq_in[0]};
        byte_done = bit_count == 3'd7;
      end
      MODE_X4: begin
        byte_in = {shift_in[3:0], host_dq_in[3:0]};
        byte_done = bit_count == 3'd1;
      end
      default: begin
        byte_in = host_dq_in;
        byte_done = 1'b1;
      end
    endcase
  end

  assign input_phase = (phase == PH_OPCODE) || (phase == PH_ADDRESS) || (phase == PH_INPUT);

  // OPCODE DECODE
  logic       op_short;
  logic       op_read;
  logic       op_get_feature;
  logic       op_read_id;
  logic       op_set_feature;
  logic       op_load;
  logic       op_load_random;
  logic       op_busy_making;
  logic       op_known;
  logic [1:0] op_address_bytes;

  assign op_short = (byte_in == OP_WRITE_ENABLE) || (byte_in == OP_WRITE_DISABLE) || (byte_in == OP_RESET);
  assign op_read = (byte_in == OP_READ_CACHE) || (byte_in == OP_READ_CACHE_03);
  assign op_get_feature = byte_in == OP_GET_FEATURE;
  assign op_read_id = byte_in == OP_READ_ID;
  assign op_set_feature = byte_in == OP_SET_FEATURE;
  assign op_load = byte_in == OP_LOAD;
  assign op_load_random = byte_in == OP_LOAD_RANDOM;
  assign op_busy_making = (byte_in == OP_PAGE_READ) || (byte_in == OP_PROGRAM) || (byte_in == OP_ERASE);
  assign op_known = op_read || op_get_feature || op_read_id || op_set_feature || op_load || op_load_random || op_busy_making;

  always_comb begin
    if (op_busy_making) begin
      op_address_bytes = 2'd3;
    end else if (op_read || op_load || op_load_random) begin
      op_address_bytes = 2'd2;
    end else begin
      op_address_bytes = 2'd1;
    end
  end

  // BUSY FLAG
  // A busy-making command sets the flag on its own last edge, and the core's done count in the snapshot clears it.
  logic busy;

  assign busy = snap_oip || (issued_count != snap_done_count);

  // PHASE EVENTS
  logic opcode_edge;
  logic short_edge;
  logic last_address_edge;
  logic first_dummy_edge;
  logic input_byte_edge;
  logic read_accepted;
  logic set_feature_edge;
  logic io_mode_write;

  assign opcode_edge = (phase == PH_OPCODE) && byte_done;
  assign short_edge = opcode_edge && op_short;
  assign last_address_edge = (phase == PH_ADDRESS) && byte_done && (address_left == 2'd0);
  assign first_dummy_edge = (phase == PH_DUMMY) && (dummy_count == 4'd0);
  assign input_byte_edge = (phase == PH_INPUT) && byte_done;
  assign read_accepted = first_dummy_edge && is_read && !busy;
  assign set_feature_edge = input_byte_edge && is_set_feature;
  assign io_mode_write = set_feature_edge && (address[7:0] == FEATURE_IO_MODE) && (byte_in[1:0] != 2'b11);

  // FIFO WRITES
  // An SCK edge while CS# is high finds the command state cleared and would decode DQ as a one-edge
  // opcode, so pushes wait for the delayed clear to fall.
  assign cmd_push = !cs_clear
                 && (short_edge
                 || (last_address_edge && (is_busy_making || is_load || is_load_random))
                 || read_accepted
                 || set_feature_edge);

  always_comb begin
    cmd_entry = '0;
    if (phase == PH_OPCODE) begin
      cmd_entry[39:32] = byte_in;
    end else if (phase == PH_ADDRESS) begin
      cmd_entry[39:32] = opcode;
      cmd_entry[31:8] = {address, byte_in};
    end else if (phase == PH_INPUT) begin
      cmd_entry[39:32] = opcode;
      cmd_entry[31:8] = {8'h00, address};
      cmd_entry[7:0] = byte_in;
    end else begin
      cmd_entry[39:32] = opcode;
      cmd_entry[31:8] = {8'h00, address};
    end
  end

  assign load_push = !cs_clear && (last_address_edge || input_byte_edge) && (is_load || is_load_random);

  always_comb begin
    if (phase == PH_ADDRESS) begin
      load_entry = {is_load ? LOAD_START : LOAD_RANDOM_START, address[4:0], byte_in};
    end else begin
      load_entry = {LOAD_BYTE, 5'b00000, byte_in};
    end
  end

  // PER-COMMAND REGISTERS
  always_ff @(posedge host_sck or posedge cs_clear) begin
    if (cs_clear) begin
      phase <= PH_OPCODE;
      bit_count <= '0;
      shift_in <= '0;
      opcode <= '0;
      address_left <= '0;
      address <= '0;
      dummy_count <= '0;
      id_index <= '0;
      start_buffer <= '0;
      start_cont <= 1'b0;
      is_read <= 1'b0;
      is_get_feature <= 1'b0;
      is_read_id <= 1'b0;
      is_set_feature <= 1'b0;
      is_load <= 1'b0;
      is_load_random <= 1'b0;
      is_busy_making <= 1'b0;
    end else begin
      if (input_phase) begin
        shift_in <= byte_in[6:0];
        bit_count <= byte_done ? 3'd0 : bit_count + 1'b1;
      end

      case (phase)
        PH_OPCODE: begin
          if (byte_done) begin
            opcode <= byte_in;
            is_read <= op_read;
            is_get_feature <= op_get_feature;
            is_read_id <= op_read_id;
            is_set_feature <= op_set_feature;
            is_load <= op_load;
            is_load_random <= op_load_random;
            is_busy_making <= op_busy_making;
            address_left <= op_address_bytes - 1'b1;
            phase <= op_known ? PH_ADDRESS : PH_DONE;
          end
        end

        PH_ADDRESS: begin
          if (byte_done) begin
            address <= {address[7:0], byte_in};
            address_left <= address_left - 1'b1;
            if (address_left == 2'd0) begin
              if (is_read || is_get_feature || is_read_id) begin
                phase <= PH_DUMMY;
              end else if (is_load || is_load_random || is_set_feature) begin
                phase <= PH_INPUT;
              end else begin
                phase <= PH_DONE;
              end
            end
          end
        end

        PH_DUMMY: begin
          dummy_count <= dummy_count + 1'b1;
          if (first_dummy_edge && is_read) begin
            start_buffer <= snap_host_buffer;
            start_cont <= snap_cont;
            if (busy) begin
              phase <= PH_DONE;
            end
          end
          if (sram_start || reg_start) begin
            phase <= PH_DONE;
          end
        end

        PH_INPUT: begin
          if (set_feature_edge) begin
            phase <= PH_DONE;
          end
        end

        default: begin
        end
      endcase

      if (launch && is_read_id) begin
        id_index <= (id_index == 2'd2) ? 2'd0 : id_index + 1'b1;
      end
    end
  end

  // PERSISTENT REGISTERS
  // Held while the delayed clear is high. An edge 7 ns after CS# rises can come before the clear has
  // settled through the per-command flops, and their decode must not reach these registers then.
  always_ff @(posedge host_sck or negedge rst_n) begin
    if (!rst_n) begin
      io_mode <= MODE_X1;
      issued_count <= '0;
      crnr <= 1'b0;
    end else if (!cs_clear) begin
      if (io_mode_write) begin
        io_mode <= byte_in[1:0];
      end
      if (last_address_edge && is_busy_making && !cmd_full) begin
        issued_count <= issued_count + 1'b1;
      end
      if (crnr_set) begin
        crnr <= 1'b1;
      end else if (last_address_edge && (opcode == OP_PAGE_READ)) begin
        crnr <= 1'b0;
      end
    end
  end

  // READ STARTS
  logic [3:0] register_launch_edge;

  assign register_launch_edge = (is_get_feature && (io_mode == MODE_X8)) ? 4'd1 : 4'd0;
  assign sram_start = (phase == PH_DUMMY) && is_read && (dummy_count == READ_FETCH_EDGE);
  assign reg_start = (phase == PH_DUMMY) && (is_get_feature || is_read_id) && (dummy_count == register_launch_edge);
  assign start_column = address[12:0];

  // FEATURE AND ID BYTES
  logic [7:0] feature_byte;

  always_comb begin
    case (address[7:0])
      FEATURE_PROTECT: feature_byte = 8'h00;
      FEATURE_CONFIG: feature_byte = {7'b0000000, snap_cont};
      FEATURE_STATUS: feature_byte = {1'b0, crnr, snap_eccs, snap_pfail, snap_efail, snap_wel, busy};
      FEATURE_IO_MODE: feature_byte = {6'b000000, io_mode};
      default: feature_byte = 8'h00;
    endcase
  end

  always_comb begin
    if (is_get_feature) begin
      reg_byte = feature_byte;
    end else begin
      case (id_index)
        2'd0: reg_byte = snap_id_bytes[7:0];
        2'd1: reg_byte = snap_id_bytes[15:8];
        default: reg_byte = snap_id_bytes[23:16];
      endcase
    end
  end

endmodule
