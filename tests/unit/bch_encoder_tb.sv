// Unit testbench of the BCH encoder against parity from the reference model.
module bch_encoder_tb;

  // SETTINGS
  localparam int BEATS = 514;
  localparam int MAX_MESSAGES = 32;
  localparam int PASSES = 2;               // back to back, then with gaps and early starts

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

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

  // DEVICE UNDER TEST
  logic         start;
  logic         in_valid;
  logic [15:0]  in_data;
  logic [223:0] parity;

  bch_encoder u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .in_valid (in_valid),
    .in_data  (in_data),
    .parity   (parity)
  );

  // VECTORS
  logic [15:0]  beat_memory [MAX_MESSAGES * BEATS];
  logic [223:0] parity_memory [1 + MAX_MESSAGES];
  int           messages;
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "FAIL bch_encoder: no +vectors=FOLDER given");
    end
    $readmemh({folder, "/bch_encoder_beats.hex"}, beat_memory);
    $readmemh({folder, "/bch_encoder_parity.hex"}, parity_memory);
    messages = int'(parity_memory[0]);
    if (messages < 1 || messages > MAX_MESSAGES) begin
      $fatal(1, "FAIL bch_encoder: message count %0d read from %s", messages, folder);
    end
  end

  // STIMULUS AND CHECK
  // In the first pass each message's start comes with its first beat, straight after the last
  // beat of the one before. In the second, start comes alone some cycles ahead and beats have gaps.
  int pass;
  int message;
  int beat;
  int errors;
  int checked;
  logic check_next;
  logic started;
  int check_message;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass = 0;
      message = 0;
      beat = 0;
      errors = 0;
      checked = 0;
      check_next = 1'b0;
      started = 1'b0;
      start <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      if (check_next) begin
        if (parity !== parity_memory[1 + check_message]) begin
          $display("FAIL bch_encoder: message %0d parity %h, expected %h", check_message, parity,
                   parity_memory[1 + check_message]);
          errors = errors + 1;
        end
        checked = checked + 1;
        check_next = 1'b0;
      end

      if (in_valid) begin
        if (beat == BEATS - 1) begin
          check_next = 1'b1;
          check_message = message;
          beat = 0;
          started = 1'b0;
          message = message + 1;
          if (message == messages) begin
            message = 0;
            pass = pass + 1;
          end
        end else begin
          beat = beat + 1;
        end
      end

      start <= 1'b0;
      in_valid <= 1'b0;
      if (pass < PASSES) begin
        if (pass == 0) begin
          start <= (beat == 0);
          in_valid <= 1'b1;
          in_data <= beat_memory[message * BEATS + beat];
        end else if (!started) begin
          if ($urandom_range(0, 1) == 0) begin
            start <= 1'b1;
            started = 1'b1;
          end
        end else if ($urandom_range(0, 3) != 0) begin
          in_valid <= 1'b1;
          in_data <= beat_memory[message * BEATS + beat];
        end
      end
    end
  end

  // END OF RUN
  always @(posedge clk) begin
    if (rst_n && pass == PASSES && !check_next) begin
      if (errors == 0 && checked == PASSES * messages) begin
        $display("PASS bch_encoder: %0d messages in %0d passes", checked, PASSES);
        $finish;
      end else begin
        $fatal(1, "FAIL bch_encoder: %0d errors in %0d messages", errors, checked);
      end
    end
  end

endmodule
