// Buffer roles, host commands, page reads, continuous read, program and erase, and device status.
module page_ctrl #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // HOST COMMANDS
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [7:0]             cmd_opcode,
  input  logic [23:0]            cmd_addr,
  input  logic [7:0]             cmd_data,
  input  logic                   load_valid,
  output logic                   load_ready,
  input  logic [1:0]             load_kind,
  input  logic [12:0]            load_value,
  input  logic                   page_done,
  input  logic                   cs_high,

  // STATUS TO THE HOST SIDE
  output logic                   st_oip,
  output logic                   st_wel,
  output logic                   st_efail,
  output logic                   st_pfail,
  output logic [1:0]             st_eccs,
  output logic                   st_cont,
  output logic [1:0]             host_buffer,
  output logic [1:0]             next_buffer,
  output logic                   next_ready,
  output logic [3:0]             done_count,

  // FABRIC
  input  logic                   control_ready,
  input  logic                   remap_block,
  input  logic [4:0]             ecc_threshold,
  input  logic                   trim_cont,
  input  logic                   lane_cycles_clear,
  output logic [31:0]            ecc_sectors,
  output logic [10:0]            lane_cycles,

  // BUFFERS
  output logic [2:0][1:0]        role,
  input  logic [2:0]             clean,
  input  logic [2:0]             clearing,
  output logic                   control_valid,
  output logic [1:0]             control_buffer,
  output logic [10:0]            control_addr,
  output logic [3:0]             control_mask,
  output logic [31:0]            control_data,

  // ARRAY REQUESTS
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [1:0]             req_op,
  output logic [16:0]            req_row,
  input  logic                   cmd_sent,
  input  logic                   response_valid,
  input  logic                   response_fail,

  // FILL
  output logic                   fill_start,
  output logic [1:0]             fill_buffer,
  input  logic                   fill_done,

  // LANE RESULTS
  input  logic [LANES-1:0]       lane_done_valid,
  input  logic [LANES-1:0][1:0]  lane_done_buffer,
  input  logic [LANES-1:0][1:0]  lane_done_codeword,
  input  logic [LANES-1:0][4:0]  lane_done_count,
  input  logic [LANES-1:0]       lane_done_fail,
  input  logic [LANES-1:0][10:0] lane_done_cycles,
  input  logic [2:0]             fix_idle,
  input  logic [LANES-1:0]       lane_written,

  // PROGRAM STREAM
  output logic                   program_start,
  output logic [1:0]             program_buffer,
  input  logic                   program_done
);

  localparam logic [1:0] ROLE_FREE    = 2'd0;
  localparam logic [1:0] ROLE_LOADING = 2'd1;
  localparam logic [1:0] ROLE_READY   = 2'd2;
  localparam logic [1:0] ROLE_HOST    = 2'd3;

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_PROGRAM = 2'd1;
  localparam logic [1:0] OP_ERASE   = 2'd2;

  localparam logic [1:0] ECCS_CLEAN         = 2'b00;
  localparam logic [1:0] ECCS_BELOW         = 2'b01;
  localparam logic [1:0] ECCS_UNCORRECTABLE = 2'b10;
  localparam logic [1:0] ECCS_AT_THRESHOLD  = 2'b11;

  localparam logic [1:0] LOAD_NONE    = 2'd0;
  localparam logic [1:0] LOAD_ACTIVE  = 2'd1;
  localparam logic [1:0] LOAD_DISCARD = 2'd2;

  localparam logic [1:0] KIND_PROGRAM_LOAD = 2'b01;
  localparam logic [1:0] KIND_LOAD_BYTE    = 2'b11;

  localparam logic [12:0] PAGE_COLUMNS = 13'd4352;
  localparam logic [12:0] RECORD_END   = 13'd4359;
  localparam logic [10:0] SECTOR_WORD  = 11'd1088;
  localparam logic [10:0] RECORD_WORD  = 11'd1089;

  typedef enum logic [3:0] {
    OPS_IDLE,
    OPS_READ_WAIT,
    OPS_READ,
    OPS_PROGRAM_WAIT,
    OPS_PROGRAM_REQUEST,
    OPS_PROGRAM_COMMAND,
    OPS_PROGRAM_STREAM,
    OPS_PROGRAM_RESPONSE,
    OPS_ERASE_WAIT,
    OPS_ERASE_REQUEST,
    OPS_ERASE_RESPONSE
  } op_state_t;

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_REQUEST,
    READER_LOAD,
    READER_SECTORS,
    READER_RECORD,
    READER_FINISH
  } reader_state_t;

  function automatic logic [1:0] eccs_rank(input logic [1:0] eccs);
    case (eccs)
      ECCS_CLEAN:         return 2'd0;
      ECCS_BELOW:         return 2'd1;
      ECCS_AT_THRESHOLD:  return 2'd2;
      default:            return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] eccs_of(input logic [4:0] largest, input logic fail, input logic [4:0] threshold);
    if (fail) begin
      return ECCS_UNCORRECTABLE;
    end else if (largest == 5'd0) begin
      return ECCS_CLEAN;
    end else if (largest < threshold) begin
      return ECCS_BELOW;
    end else begin
      return ECCS_AT_THRESHOLD;
    end
  endfunction

  function automatic logic [1:0] eccs_worst(input logic [1:0] first, input logic [1:0] second);
    return (eccs_rank(second) > eccs_rank(first)) ? second : first;
  endfunction

  // STATE
  op_state_t     op_state;
  logic [16:0]   op_row;
  reader_state_t reader_state;
  logic [1:0]    reader_buffer;
  logic [16:0]   reader_row;
  logic          reader_drop;
  logic          reader_foreground;
  logic          reader_continue;
  logic          cont_active;
  logic          fetch_needed;
  logic [16:0]   fetch_row;
  logic          stream_started;
  logic [1:0]    load_mode;
  logic [12:0]   load_column;
  logic          response_pending;
  logic          response_failed;
  logic [5:0]    ready_record;       // {uncorrectable, largest sector count} of the READY page

  // HOST QUEUE ENTRIES
  // Each queue's head is taken into a register first, with the opcode
  // decoded, so that the decisions below start from flops and not from the
  // crossing FIFOs' read side. Other opcodes are taken and have no effect.
  logic        cmd_held;
  logic        held_reset;               // FFh
  logic        held_notice;              // 0Bh or 03h stream start
  logic        held_write_enable;        // 06h
  logic        held_write_disable;       // 04h
  logic        held_set_cont;            // 1Fh to feature B0h
  logic        held_read;                // 13h
  logic        held_program;             // 10h
  logic        held_erase;               // D8h
  logic [16:0] held_row;
  logic        held_cont;
  logic        load_held;
  logic [1:0]  held_load_kind;
  logic [12:0] held_load_value;
  logic        cmd_take;
  logic        load_take;                // start of a 02h or 84h
  logic        byte_take;                // data byte

  assign cmd_ready = ~cmd_held | cmd_take;
  assign load_ready = ~load_held | load_take | byte_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_held <= 1'b0;
      held_reset <= 1'b0;
      held_notice <= 1'b0;
      held_write_enable <= 1'b0;
      held_write_disable <= 1'b0;
      held_set_cont <= 1'b0;
      held_read <= 1'b0;
      held_program <= 1'b0;
      held_erase <= 1'b0;
      held_row <= '0;
      held_cont <= 1'b0;
      load_held <= 1'b0;
      held_load_kind <= '0;
      held_load_value <= '0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_held <= 1'b1;
        held_reset <= (cmd_opcode == 8'hFF);
        held_notice <= (cmd_opcode == 8'h0B) | (cmd_opcode == 8'h03);
        held_write_enable <= (cmd_opcode == 8'h06);
        held_write_disable <= (cmd_opcode == 8'h04);
        held_set_cont <= (cmd_opcode == 8'h1F) & (cmd_addr[7:0] == 8'hB0);
        held_read <= (cmd_opcode == 8'h13);
        held_program <= (cmd_opcode == 8'h10);
        held_erase <= (cmd_opcode == 8'hD8);
        held_row <= cmd_addr[16:0];
        held_cont <= cmd_data[0];
      end else if (cmd_take) begin
        cmd_held <= 1'b0;
      end
      if (load_valid && load_ready) begin
        load_held <= 1'b1;
        held_load_kind <= load_kind;
        held_load_value <= load_value;
      end else if (load_take || byte_take) begin
        load_held <= 1'b0;
      end
    end
  end

  // BUFFER CHOICE
  // A page read takes a FREE buffer that is not clean where it can, so that a
  // clean one stays for the next Program Load.
  logic       free_found;
  logic [1:0] free_pick;
  logic       clean_found;
  logic [1:0] clean_pick;

  always_comb begin
    free_found = 1'b0;
    free_pick = 2'd0;
    clean_found = 1'b0;
    clean_pick = 2'd0;
    for (int buffer = 2; buffer >= 0; buffer--) begin
      if (role[buffer] == ROLE_FREE) begin
        if (clean[buffer]) begin
          clean_found = 1'b1;
          clean_pick = 2'(buffer);
        end else begin
          free_found = 1'b1;
          free_pick = 2'(buffer);
        end
      end
    end
    if (!free_found) begin
      free_found = clean_found;
      free_pick = clean_pick;
    end
  end

  // PAGE RECORD
  // Counts of the LOADING page, one byte a codeword; an uncorrectable
  // codeword counts 0 because nothing was written to it.
  logic [3:0][4:0] sector_count;
  logic [3:0]      sector_fail;
  logic [2:0]      sectors_done;
  logic            fill_seen;
  logic [2:0]      sectors_arriving;
  logic [4:0]      largest;
  logic            any_fail;
  logic [31:0]     sector_word;
  logic [31:0]     record_word;

  always_comb begin
    sectors_arriving = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_done_valid[lane] && lane_done_buffer[lane] == reader_buffer) begin
        sectors_arriving = sectors_arriving + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_count <= '0;
      sector_fail <= '0;
      sectors_done <= '0;
      fill_seen <= 1'b0;
    end else if (fill_start) begin
      sector_count <= '0;
      sector_fail <= '0;
      sectors_done <= '0;
      fill_seen <= 1'b0;
    end else begin
      sectors_done <= sectors_done + sectors_arriving;
      if (fill_done) begin
        fill_seen <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_done_valid[lane] && lane_done_buffer[lane] == reader_buffer) begin
          sector_count[lane_done_codeword[lane]] <= lane_done_fail[lane] ? 5'd0 : lane_done_count[lane];
          sector_fail[lane_done_codeword[lane]] <= lane_done_fail[lane];
        end
      end
    end
  end

  logic [4:0]      count_largest;
  logic [1:0]      page_eccs;

  logic [4:0]      pair_low;
  logic [4:0]      pair_high;

  assign pair_low = (sector_count[1] > sector_count[0]) ? sector_count[1] : sector_count[0];
  assign pair_high = (sector_count[3] > sector_count[2]) ? sector_count[3] : sector_count[2];
  assign count_largest = (pair_high > pair_low) ? pair_high : pair_low;

  // The largest count and the page's ECCS are registered. The reader takes
  // them at least two cycles after the last lane result, when both are settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest <= '0;
      any_fail <= 1'b0;
      page_eccs <= ECCS_CLEAN;
    end else begin
      largest <= count_largest;
      any_fail <= |sector_fail;
      page_eccs <= eccs_of(largest, any_fail, ecc_threshold);
    end
  end

  always_comb begin
    for (int codeword = 0; codeword < 4; codeword++) begin
      sector_word[8 * codeword +: 8] = {sector_fail[codeword], 2'b00, sector_count[codeword]};
    end
  end

  assign record_word = {24'd0, any_fail, 2'b00, largest};

  // LANE CYCLES
  // A codeword without corrections, or uncorrectable, has its final time in
  // its result. One with corrections goes on counting until fix_arbiter
  // reports its last correction written. The lane's next codeword can hand
  // over its own corrections before that, so it waits in a second counter.
  logic [LANES-1:0]       result_final;
  logic [LANES-1:0]       result_settle;
  logic [LANES-1:0]       settle_active;
  logic [LANES-1:0][10:0] settle_cycles;
  logic [LANES-1:0]       behind_active;
  logic [LANES-1:0][10:0] behind_cycles;
  logic [10:0]            cycles_seen;

  function automatic logic [10:0] cycles_step(input logic [10:0] cycles);
    return (cycles == 11'h7FF) ? cycles : cycles + 11'd1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_final[lane] = lane_done_valid[lane] & (lane_done_fail[lane] | (lane_done_count[lane] == 5'd0));
      result_settle[lane] = lane_done_valid[lane] & ~result_final[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_active <= '0;
      settle_cycles <= '0;
      behind_active <= '0;
      behind_cycles <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!settle_active[lane] || lane_written[lane]) begin
          settle_active[lane] <= behind_active[lane] | result_settle[lane];
          settle_cycles[lane] <= behind_active[lane] ? cycles_step(behind_cycles[lane]) : lane_done_cycles[lane];
        end else begin
          settle_cycles[lane] <= cycles_step(settle_cycles[lane]);
        end
        if (behind_active[lane] && !lane_written[lane]) begin
          behind_cycles[lane] <= cycles_step(behind_cycles[lane]);
        end else begin
          behind_active[lane] <= result_settle[lane] & (behind_active[lane] | (settle_active[lane] & ~lane_written[lane]));
          behind_cycles[lane] <= lane_done_cycles[lane];
        end
      end
    end
  end

  // Each lane's finished figures are registered, then the largest of them,
  // then the running maximum, so that no step holds more than two comparisons.
  logic [LANES-1:0][10:0] cycles_done;
  logic [LANES-1:0][10:0] settle_done;
  logic [LANES-1:0][10:0] result_done;
  logic [10:0]            cycles_new;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      settle_done[lane] = (settle_active[lane] && lane_written[lane]) ? settle_cycles[lane] : 11'd0;
      result_done[lane] = result_final[lane] ? lane_done_cycles[lane] : 11'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_done <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        cycles_done[lane] <= (settle_done[lane] > result_done[lane]) ? settle_done[lane] : result_done[lane];
      end
    end
  end

  always_comb begin
    cycles_seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cycles_done[lane] > cycles_seen) begin
        cycles_seen = cycles_done[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_new <= '0;
      lane_cycles <= '0;
    end else begin
      cycles_new <= cycles_seen;
      if (lane_cycles_clear) begin
        lane_cycles <= '0;
      end else if (cycles_new > lane_cycles) begin
        lane_cycles <= cycles_new;
      end
    end
  end

  // ARRAY ACCESS
  // A new array command waits while CONTROL.READY is 0, while the fabric reset
  // holds the remap, and while a page is still loading. A busy-making command
  // taken meanwhile keeps OIP at 1 until its operation has started and ended.
  logic array_free;

  assign array_free = control_ready & ~remap_block & (reader_state == READER_IDLE) & ~req_valid;

  // BUSY
  // The core is also busy while it clears the buffers after reset and while
  // CONTROL.READY is 0, and it then ignores commands as in any busy time.
  logic busy;
  logic initializing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
    end else if (clearing == 3'b000) begin
      initializing <= 1'b0;
    end
  end

  // EVENTS
  // Events that change roles take turns. In even cycles the core takes a page
  // switch, the end of a page, a response or a stream stop, in this order,
  // or starts new array work. In odd cycles it takes a load start or a
  // command. Every event holds its flag, state or queue entry until its turn,
  // so each decision starts from flops. A start never meets a switch, a page
  // end or a response, since a switch needs a READY page and the other two an
  // operation in progress, while a start needs neither.
  logic phase;
  logic switch_pending;
  logic record_write;
  logic response_due;
  logic stop_due;
  logic page_switch;
  logic reader_finish;
  logic op_response;
  logic stream_stop;
  logic load_allowed;
  logic start_allowed;
  logic read_start;
  logic prefetch_start;
  logic start;
  logic op_request;

  // A page switch waits at most two cycles, far inside the page that the
  // host streams next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      phase <= ~phase;
      if (page_done) begin
        switch_pending <= 1'b1;
      end else if (!phase) begin
        switch_pending <= 1'b0;
      end
    end
  end

  assign record_write = (reader_state == READER_SECTORS) | (reader_state == READER_RECORD);
  assign response_due = response_pending & ((op_state == OPS_PROGRAM_RESPONSE) | (op_state == OPS_ERASE_RESPONSE));
  assign stop_due = stream_started & cs_high;

  assign page_switch = ~phase & switch_pending & next_ready;
  assign reader_finish = ~phase & (reader_state == READER_FINISH) & ~page_switch;
  assign op_response = ~phase & response_due & ~page_switch & (reader_state != READER_FINISH);
  assign stream_stop = ~phase & stop_due & ~page_switch & (reader_state != READER_FINISH) & ~response_due;

  // A 02h start waits for a clean FREE buffer. A byte changes no role and
  // goes its own way, waiting only while the ECC record of a loaded page
  // uses the control port.
  assign load_allowed = (held_load_kind != KIND_PROGRAM_LOAD) | busy | clean_found;
  assign load_take = phase & load_held & (held_load_kind != KIND_LOAD_BYTE) & load_allowed;
  assign byte_take = load_held & (held_load_kind == KIND_LOAD_BYTE) & ~record_write;
  assign cmd_take = phase & cmd_held & ~load_held;

  assign start_allowed = ~phase & ~stop_due;
  assign read_start = start_allowed & (op_state == OPS_READ_WAIT) & array_free & free_found;
  assign prefetch_start = start_allowed & (op_state == OPS_IDLE) & cont_active & fetch_needed & ~next_ready
    & array_free & free_found;
  assign start = read_start | prefetch_start;
  assign op_request = start_allowed & ((op_state == OPS_PROGRAM_WAIT) | (op_state == OPS_ERASE_WAIT)) & array_free;

  // What the events do
  logic load_accept;
  logic program_load;
  logic finish_drop;
  logic finish_host;
  logic finish_ready;
  logic accept_read;
  logic accept_program;
  logic accept_erase;
  logic ignored;
  logic cancel;

  assign load_accept = load_take & ~busy;
  assign program_load = load_accept & (held_load_kind == KIND_PROGRAM_LOAD);
  assign finish_drop = reader_finish & reader_drop;
  assign finish_host = reader_finish & ~reader_drop & reader_foreground;
  assign finish_ready = reader_finish & ~reader_drop & ~reader_foreground;
  assign accept_read = cmd_take & held_read & ~busy;
  assign accept_program = cmd_take & held_program & ~busy & st_wel;
  assign accept_erase = cmd_take & held_erase & ~busy & st_wel;
  assign ignored = cmd_take & ((held_read & busy) | ((held_program | held_erase) & (busy | ~st_wel)));

  // Continuous read cancelled: the READY page is dropped and a page still
  // loading ahead is dropped once it completes.
  assign cancel = stream_stop | load_accept | (cmd_take & held_reset) | accept_read | accept_program | accept_erase;

  // ROLES
  logic [2:0] to_loading;
  logic [2:0] to_host;
  logic [2:0] to_ready;
  logic [2:0] to_free;

  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      to_loading[buffer] = start & (free_pick == 2'(buffer));
      to_host[buffer] = (page_switch & (next_buffer == 2'(buffer)))
        | (finish_host & (reader_buffer == 2'(buffer)))
        | (program_load & (clean_pick == 2'(buffer)));
      to_ready[buffer] = finish_ready & (reader_buffer == 2'(buffer));
      to_free[buffer] = ((page_switch | finish_host | program_load) & (host_buffer == 2'(buffer)))
        | (finish_drop & (reader_buffer == 2'(buffer)))
        | (cancel & next_ready & (next_buffer == 2'(buffer)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role <= {ROLE_FREE, ROLE_FREE, ROLE_HOST};
    end else begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        if (to_loading[buffer]) begin
          role[buffer] <= ROLE_LOADING;
        end else if (to_host[buffer]) begin
          role[buffer] <= ROLE_HOST;
        end else if (to_ready[buffer]) begin
          role[buffer] <= ROLE_READY;
        end else if (to_free[buffer]) begin
          role[buffer] <= ROLE_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_buffer <= 2'd0;
      next_buffer <= 2'd0;
      next_ready <= 1'b0;
      ready_record <= '0;
    end else begin
      if (page_switch) begin
        host_buffer <= next_buffer;
      end else if (finish_host) begin
        host_buffer <= reader_buffer;
      end else if (program_load) begin
        host_buffer <= clean_pick;
      end
      if (finish_ready) begin
        next_buffer <= reader_buffer;
        next_ready <= 1'b1;
        ready_record <= {any_fail, largest};
      end else if (page_switch || cancel) begin
        next_ready <= 1'b0;
      end
    end
  end

  // OPERATION
  // busy follows the operation from its acceptance, so a command taken in
  // one cycle already makes the next one see the core busy.
  logic op_end;

  assign op_end = finish_host | op_response;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_state <= OPS_IDLE;
      op_row <= '0;
      busy <= 1'b1;
      program_start <= 1'b0;
    end else begin
      busy <= ((op_state != OPS_IDLE) & ~op_end) | accept_read | accept_program | accept_erase
        | (initializing & (clearing != 3'b000)) | ~control_ready;
      program_start <= (op_state == OPS_PROGRAM_COMMAND) & cmd_sent;
      if (accept_read || accept_program || accept_erase) begin
        op_row <= held_row;
      end
      if (accept_read) begin
        op_state <= OPS_READ_WAIT;
      end else if (accept_program) begin
        op_state <= OPS_PROGRAM_WAIT;
      end else if (accept_erase) begin
        op_state <= OPS_ERASE_WAIT;
      end else if (read_start) begin
        op_state <= OPS_READ;
      end else if (op_request) begin
        op_state <= (op_state == OPS_PROGRAM_WAIT) ? OPS_PROGRAM_REQUEST : OPS_ERASE_REQUEST;
      end else if (op_end) begin
        op_state <= OPS_IDLE;
      end else begin
        case (op_state)
          OPS_PROGRAM_REQUEST: begin
            if (req_ready) begin
              op_state <= OPS_PROGRAM_COMMAND;
            end
          end
          OPS_PROGRAM_COMMAND: begin
            if (cmd_sent) begin
              op_state <= OPS_PROGRAM_STREAM;
            end
          end
          OPS_PROGRAM_STREAM: begin
            if (program_done) begin
              op_state <= OPS_PROGRAM_RESPONSE;
            end
          end
          OPS_ERASE_REQUEST: begin
            if (req_ready) begin
              op_state <= OPS_ERASE_RESPONSE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ARRAY REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_op <= '0;
      req_row <= '0;
    end else if (start) begin
      req_valid <= 1'b1;
      req_op <= OP_READ;
      req_row <= read_start ? op_row : fetch_row;
    end else if (op_request) begin
      req_valid <= 1'b1;
      req_op <= (op_state == OPS_PROGRAM_WAIT) ? OP_PROGRAM : OP_ERASE;
      req_row <= op_row;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // PAGE READER
  logic reader_fixed;

  always_comb begin
    case (reader_buffer)
      2'd0:    reader_fixed = fix_idle[0];
      2'd1:    reader_fixed = fix_idle[1];
      default: reader_fixed = fix_idle[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_state <= READER_IDLE;
      reader_buffer <= '0;
      reader_row <= '0;
      reader_drop <= 1'b0;
      reader_foreground <= 1'b0;
      fill_start <= 1'b0;
    end else begin
      fill_start <= start;
      if (start) begin
        reader_state <= READER_REQUEST;
        reader_buffer <= free_pick;
        reader_row <= read_start ? op_row : fetch_row;
        reader_drop <= 1'b0;
        reader_foreground <= read_start;
      end else begin
        if (cancel && reader_state != READER_IDLE && !reader_foreground) begin
          reader_drop <= 1'b1;
        end
        case (reader_state)
          READER_REQUEST: begin
            if (req_ready) begin
              reader_state <= READER_LOAD;
            end
          end
          READER_LOAD: begin
            if (fill_seen && sectors_done == 3'd4 && reader_fixed) begin
              reader_state <= READER_SECTORS;
            end
          end
          READER_SECTORS: begin
            reader_state <= READER_RECORD;
          end
          READER_RECORD: begin
            reader_state <= READER_FINISH;
          end
          READER_FINISH: begin
            if (reader_finish) begin
              reader_state <= READER_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CONTINUOUS READ
  // The row after the loading page is kept ready, since the page row stays
  // put for thousands of cycles before the page ends.
  logic [16:0] following_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following_row <= '0;
    end else begin
      following_row <= reader_row + 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_continue <= 1'b0;
      cont_active <= 1'b0;
      fetch_needed <= 1'b0;
      fetch_row <= '0;
      stream_started <= 1'b0;
    end else begin
      if (accept_read) begin
        reader_continue <= st_cont;
      end else if (cmd_take && held_reset) begin
        reader_continue <= 1'b0;
      end
      if (reader_finish) begin
        fetch_row <= following_row;
      end
      if (cancel) begin
        cont_active <= 1'b0;
        fetch_needed <= 1'b0;
        stream_started <= 1'b0;
      end else begin
        if (finish_host && reader_continue) begin
          cont_active <= 1'b1;
          fetch_needed <= 1'b1;
        end else if (page_switch) begin
          fetch_needed <= cont_active;
        end else if (prefetch_start) begin
          fetch_needed <= 1'b0;
        end
        if (cmd_take && held_notice) begin
          stream_started <= cont_active;
        end
      end
    end
  end

  // LOAD MODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_mode <= LOAD_NONE;
    end else if (load_take) begin
      load_mode <= busy ? LOAD_DISCARD : LOAD_ACTIVE;
    end
  end

  // DEVICE STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wel <= 1'b0;
      st_efail <= 1'b0;
      st_pfail <= 1'b0;
      st_eccs <= ECCS_CLEAN;
      st_cont <= 1'b0;
      done_count <= '0;
    end else begin
      if (cmd_take && held_write_enable && !busy) begin
        st_wel <= 1'b1;
      end else if ((cmd_take && (held_reset || (held_write_disable && !busy))) || op_response) begin
        st_wel <= 1'b0;
      end
      if (accept_program) begin
        st_pfail <= 1'b0;
      end else if (op_response && op_state == OPS_PROGRAM_RESPONSE) begin
        st_pfail <= response_failed;
      end
      if (accept_erase) begin
        st_efail <= 1'b0;
      end else if (op_response && op_state == OPS_ERASE_RESPONSE) begin
        st_efail <= response_failed;
      end
      if (accept_read) begin
        st_eccs <= ECCS_CLEAN;
      end else if (page_switch) begin
        st_eccs <= eccs_worst(st_eccs, eccs_of(ready_record[4:0], ready_record[5], ecc_threshold));
      end else if (finish_host) begin
        st_eccs <= eccs_worst(st_eccs, page_eccs);
      end
      // CONT comes from the trims until CONTROL.READY and through the reset clear
      if (!control_ready || initializing) begin
        st_cont <= trim_cont;
      end else if (cmd_take && held_set_cont && !busy) begin
        st_cont <= held_cont;
      end
      if (finish_host || op_response || ignored) begin
        done_count <= done_count + 4'd1;
      end
    end
  end

  assign st_oip = busy;
  assign fill_buffer = reader_buffer;
  assign program_buffer = host_buffer;

  // CONTROL PORT AND LOAD COLUMN
  // The ECC record words go to the LOADING buffer, load bytes to the HOST
  // buffer with a byte mask. The load column follows the host's column
  // counter: it wraps after 4,351, 4,359 and 8,191, and bytes for columns
  // from 4,352 up are dropped. It takes a start entry's column for as long as
  // the entry is held, which is harmless because no byte moves meanwhile.
  logic byte_write;

  assign byte_write = byte_take & (load_mode == LOAD_ACTIVE) & (load_column < PAGE_COLUMNS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_column <= '0;
    end else if (load_held && held_load_kind != KIND_LOAD_BYTE) begin
      load_column <= held_load_value;
    end else if (byte_take) begin
      if (load_column == PAGE_COLUMNS - 13'd1 || load_column == RECORD_END || load_column == 13'h1FFF) begin
        load_column <= '0;
      end else begin
        load_column <= load_column + 13'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      control_buffer <= '0;
      control_addr <= '0;
      control_mask <= '0;
      control_data <= '0;
    end else begin
      control_valid <= record_write | byte_write;
      if (record_write) begin
        control_buffer <= reader_buffer;
        control_addr <= (reader_state == READER_SECTORS) ? SECTOR_WORD : RECORD_WORD;
        control_mask <= 4'hF;
        control_data <= (reader_state == READER_SECTORS) ? sector_word : record_word;
      end else if (byte_write) begin
        control_buffer <= host_buffer;
        control_addr <= load_column[12:2];
        control_mask <= 4'b0001 << load_column[1:0];
        control_data <= {4{held_load_value[7:0]}};
      end
    end
  end

  // ARRAY RESPONSE HELD UNTIL USED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_failed <= 1'b0;
    end else if (op_request) begin
      response_pending <= 1'b0;
    end else if (response_valid) begin
      response_pending <= 1'b1;
      response_failed <= response_fail;
    end else if (op_response) begin
      response_pending <= 1'b0;
    end
  end

  // SECTOR COUNTS OF THE PAGE THAT LAST BECAME READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_sectors <= '0;
    end else if (reader_finish && !reader_drop) begin
      ecc_sectors <= sector_word;
    end
  end

endmodule
