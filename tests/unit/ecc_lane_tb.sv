// Unit testbench of the decoder lane against codewords and verdicts from the reference model.
module ecc_lane_tb;

  // SETTINGS
  localparam int BEATS = 528;
  localparam int SLOTS = 18;
  localparam int MAX_CASES = 64;
  localparam int PAGE_CYCLES = 2176;
  localparam int SECOND_SLOT = 1056;       // lane 0 of two takes codewords 0 and 2 of a page
  localparam int LANE_LIMIT = 1150;
  localparam int PASSES = 3;               // paced, paced with fix_ready every other cycle, stress
  localparam int QUEUE_DEPTH = 32;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    #23 rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        syn_valid;
  logic        syn_ready;
  logic [15:0] syn_data;
  logic        syn_first;
  logic        syn_last;
  logic [1:0]  syn_buffer;
  logic [1:0]  syn_codeword;
  logic        fix_valid;
  logic        fix_ready;
  logic [1:0]  fix_buffer;
  logic [1:0]  fix_codeword;
  logic [13:0] fix_bit;
  logic [10:0] fix_age;
  logic        fix_last;
  logic        done_valid;
  logic [1:0]  done_buffer;
  logic [1:0]  done_codeword;
  logic [4:0]  done_count;
  logic        done_fail;
  logic [10:0] done_cycles;

  ecc_lane u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready),
    .syn_data      (syn_data),
    .syn_first     (syn_first),
    .syn_last      (syn_last),
    .syn_buffer    (syn_buffer),
    .syn_codeword  (syn_codeword),
    .fix_valid     (fix_valid),
    .fix_ready     (fix_ready),
    .fix_buffer    (fix_buffer),
    .fix_codeword  (fix_codeword),
    .fix_bit       (fix_bit),
    .fix_age       (fix_age),
    .fix_last      (fix_last),
    .done_valid    (done_valid),
    .done_buffer   (done_buffer),
    .done_codeword (done_codeword),
    .done_count    (done_count),
    .done_fail     (done_fail),
    .done_cycles   (done_cycles)
  );

  // VECTORS
  logic [15:0] beat_memory [MAX_CASES * BEATS];
  logic [15:0] expected_memory [1 + MAX_CASES * SLOTS];
  int          cases;
  string       folder;
  int          errors;

  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "FAIL ecc_lane: no +vectors=FOLDER given");
    end
    $readmemh({folder, "/ecc_lane_beats.hex"}, beat_memory);
    $readmemh({folder, "/ecc_lane_expected.hex"}, expected_memory);
    cases = int'(expected_memory[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "FAIL ecc_lane: case count %0d read from %s", cases, folder);
    end
  end

  function automatic int expected_word(int index, int slot);
    return int'(expected_memory[1 + index * SLOTS + slot]);
  endfunction

  // FEEDER
  // Codewords are numbered over all passes and tagged {buffer, codeword} = number mod 12.
  // The paced passes follow lane 0 of two: codeword slots 1,056 and 1,120 cycles apart.
  int feed_pass;
  int feed_case;
  int feed_beat;
  int feed_sent;
  int idle_left;
  int slot_start;
  int stalls;
  int outstanding;
  int order [$];
  int take_cycles [$];

  function automatic logic [3:0] tag_of(int number);
    return 4'(((number / 4) % 3) * 4 + number % 4);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      feed_pass = 0;
      feed_case = 0;
      feed_beat = 0;
      feed_sent = 0;
      idle_left = 0;
      slot_start = 16;
      stalls = 0;
      syn_valid <= 1'b0;
    end else begin
      if (syn_valid && syn_ready) begin
        if (syn_last) begin
          slot_start = slot_start + ((feed_sent % 2 == 0) ? SECOND_SLOT : PAGE_CYCLES - SECOND_SLOT);
          feed_beat = 0;
          feed_sent = feed_sent + 1;
          feed_case = feed_case + 1;
          if (feed_case == cases) begin
            feed_case = 0;
            feed_pass = feed_pass + 1;
          end
          if (feed_pass == 2) begin
            idle_left = int'($urandom_range(0, 3));
          end
        end else begin
          feed_beat = feed_beat + 1;
          if (feed_pass == 2 && $urandom_range(0, 15) == 0) begin
            idle_left = int'($urandom_range(1, 4));
          end
        end
      end else if (syn_valid && feed_pass < 2) begin
        stalls = stalls + 1;
      end

      if (syn_valid && !syn_ready) begin
        syn_valid <= 1'b1;
      end else if (feed_pass >= PASSES) begin
        syn_valid <= 1'b0;
      end else if (feed_beat == 0 && feed_pass < 2 && cycle + 1 < slot_start) begin
        syn_valid <= 1'b0;
      end else if (feed_beat == 0 && feed_pass == 2 && feed_case == 0 && outstanding > 0) begin
        syn_valid <= 1'b0;
      end else if (idle_left > 0) begin
        idle_left = idle_left - 1;
        syn_valid <= 1'b0;
      end else begin
        syn_valid <= 1'b1;
        syn_data <= beat_memory[feed_case * BEATS + feed_beat];
        syn_first <= (feed_beat == 0);
        syn_last <= (feed_beat == BEATS - 1);
        syn_buffer <= tag_of(feed_sent) [3:2];
        syn_codeword <= tag_of(feed_sent) [1:0];
        if (feed_beat == 0) begin
          order.push_back(feed_case);
        end
      end
    end
  end

  // FIX BACKPRESSURE
  // Follows the pass of the oldest codeword: always ready, ready every other cycle, random.
  int ready_hold;
  int checked;
  int checked_pass;

  always @(posedge clk) begin
    if (!rst_n) begin
      fix_ready <= 1'b1;
      ready_hold <= 0;
    end else if (checked_pass == 0) begin
      fix_ready <= 1'b1;
    end else if (checked_pass == 1) begin
      fix_ready <= !fix_ready;
    end else if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else if ($urandom_range(0, 255) == 0) begin
      // Long enough for the next codeword's groups to queue behind the ones being drained.
      fix_ready <= 1'b0;
      ready_hold <= int'($urandom_range(600, 1500));
    end else begin
      fix_ready <= ($urandom_range(0, 2) != 0);
      ready_hold <= ($urandom_range(0, 31) == 0) ? int'($urandom_range(10, 60)) : 0;
    end
  end

  // CHECKER
  int fixes_seen;
  int max_cycles [PASSES];
  int max_queue;
  int current;
  int number;
  int expected_count;
  int expected_fail;
  int occupancy;
  int measured;

  assign outstanding = order.size();

  always @(posedge clk) begin
    if (!rst_n) begin
      checked <= 0;
      checked_pass <= 0;
      fixes_seen <= 0;
      max_queue <= 0;
      for (int p = 0; p < PASSES; p++) begin
        max_cycles[p] <= 0;
      end
    end else begin
      if ($isunknown({syn_ready, fix_valid, done_valid})) begin
        $display("FAIL ecc_lane: unknown handshake output at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (u_dut.set_take) begin
        take_cycles.push_back(cycle);
      end

      occupancy = int'(6'(u_dut.u_fix_queue.write_pointer - u_dut.u_fix_queue.read_pointer));
      if (occupancy > max_queue) begin
        max_queue <= occupancy;
      end
      if (occupancy > QUEUE_DEPTH) begin
        $display("FAIL ecc_lane: queue holds %0d entries at cycle %0d", occupancy, cycle);
        errors = errors + 1;
      end

      current = (order.size() > 0) ? order[0] : -1;
      number = checked;

      if (fix_valid && fix_ready) begin
        if (current < 0 || {fix_buffer, fix_codeword} != tag_of(number)) begin
          $display("FAIL ecc_lane: fix %0d with tag %0h while codeword %0d is oldest", fix_bit,
                   {fix_buffer, fix_codeword}, number);
          errors = errors + 1;
        end else if (fixes_seen >= SLOTS - 1 || int'(fix_bit) != expected_word(current, 1 + fixes_seen)) begin
          $display("FAIL ecc_lane: codeword %0d (case %0d) fix %0d at position %0d, expected %0d",
                   number, current, fixes_seen, fix_bit, expected_word(current, 1 + fixes_seen));
          errors = errors + 1;
        end
        // The age is counted like done_cycles below.
        expected_count = expected_word(current, 0) & 32'h1F;
        measured = (take_cycles.size() > 0) ? cycle - 1 - take_cycles[0] : -1;
        if (fix_last != (fixes_seen == expected_count - 1)) begin
          $display("FAIL ecc_lane: codeword %0d fix %0d of %0d marked last %0d", number, fixes_seen,
                   expected_count, fix_last);
          errors = errors + 1;
        end
        if (measured < 0 || int'(fix_age) != ((measured > 2047) ? 2047 : measured)) begin
          $display("FAIL ecc_lane: codeword %0d fix %0d at age %0d, measured %0d", number, fixes_seen,
                   fix_age, measured);
          errors = errors + 1;
        end
        fixes_seen <= fixes_seen + 1;
      end

      if (done_valid) begin
        expected_count = expected_word(current, 0) & 32'h1F;
        expected_fail = (expected_word(current, 0) >> 8) & 1;
        if (current < 0 || {done_buffer, done_codeword} != tag_of(number)) begin
          $display("FAIL ecc_lane: done with tag %0h while codeword %0d is oldest",
                   {done_buffer, done_codeword}, number);
          errors = errors + 1;
        end else if (int'(done_fail) != expected_fail || int'(done_count) != expected_count
                     || fixes_seen != expected_count) begin
          $display("FAIL ecc_lane: codeword %0d (case %0d) done fail %0d count %0d after %0d fixes, expected fail %0d count %0d",
                   number, current, done_fail, done_count, fixes_seen, expected_fail, expected_count);
          errors = errors + 1;
        end
        // Set at the edge before this one, so the count runs from the take edge to cycle - 1.
        // The lane's count saturates at 2,047.
        measured = (take_cycles.size() > 0) ? cycle - 1 - take_cycles[0] : -1;
        if (measured < 0 || int'(done_cycles) != ((measured > 2047) ? 2047 : measured)) begin
          $display("FAIL ecc_lane: codeword %0d reports %0d cycles, measured %0d", number, done_cycles,
                   measured);
          errors = errors + 1;
        end
        if (checked_pass < 2 && int'(done_cycles) > LANE_LIMIT) begin
          $display("FAIL ecc_lane: codeword %0d (case %0d) took %0d cycles, over %0d", number, current,
                   done_cycles, LANE_LIMIT);
          errors = errors + 1;
        end
        if (int'(done_cycles) > max_cycles[checked_pass]) begin
          max_cycles[checked_pass] <= int'(done_cycles);
        end
        if (take_cycles.size() > 0) begin
          void'(take_cycles.pop_front());
        end
        if (order.size() > 0) begin
          void'(order.pop_front());
        end
        fixes_seen <= 0;
        checked <= checked + 1;
        if ((checked + 1) % cases == 0) begin
          checked_pass <= checked_pass + 1;
        end
      end
    end
  end

  // END OF RUN
  always @(posedge clk) begin
    if (rst_n && checked == PASSES * cases) begin
      if (stalls != 0) begin
        $display("FAIL ecc_lane: syn_ready stalled %0d beats in the paced passes", stalls);
        errors = errors + 1;
      end
      $display("ecc_lane: largest done_cycles %0d (fix_ready high), %0d (every other cycle), %0d (stress)",
               max_cycles[0], max_cycles[1], max_cycles[2]);
      $display("ecc_lane: largest queue occupancy %0d entries", max_queue);
      if (errors == 0) begin
        $display("PASS ecc_lane: %0d codewords in %0d passes", checked, PASSES);
        $finish;
      end else begin
        $fatal(1, "FAIL ecc_lane: %0d errors", errors);
      end
    end
    if (cycle > 400000) begin
      $fatal(1, "FAIL ecc_lane: time-out after %0d codewords", checked);
    end
  end

endmodule
