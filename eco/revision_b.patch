--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -24,6 +24,8 @@
   input  logic [31:0]       ecc_sectors,
   input  logic [10:0]       lane_cycles,
   output logic              lane_cycles_clear,
+  input  logic              refresh,            // from the clk domain
+  output logic              status_read,        // address phase of a STATUS read
 
   // CONFIGURATION
   output logic              control_ready,
@@ -190,6 +192,7 @@
       WORD_STATUS: begin
         read_value[5:0] = status_core;
         read_value[8] = control_ready;
+        read_value[16] = refresh;
       end
       WORD_ECC_THRESHOLD: begin
         read_value[4:0] = ecc_threshold;
@@ -236,6 +239,8 @@
     end
   end
 
+  assign status_read = transfer & ~ahb_hwrite & (address_word == WORD_STATUS);
+
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
       ahb_hrdata <= '0;
--- a/rtl/host_cmd_decoder.sv
+++ b/rtl/host_cmd_decoder.sv
@@ -64,8 +64,10 @@
   localparam logic [1:0] LOAD_RANDOM_START = 2'b10;
   localparam logic [1:0] LOAD_BYTE         = 2'b11;
 
-  // Dummy count at the edge that addresses the first cache byte, two edges before its launch at A + 8.
-  localparam logic [3:0] READ_FETCH_EDGE = 4'd5;
+  // Dummy count at the edge that addresses the first cache byte, two edges before its launch at A + 8,
+  // or at A + 10 in x8.
+  localparam logic [3:0] READ_FETCH_EDGE    = 4'd5;
+  localparam logic [3:0] READ_FETCH_EDGE_X8 = 4'd7;
 
   typedef enum logic [2:0] {
     PH_OPCODE,
@@ -326,9 +328,11 @@
 
   // READ STARTS
   logic [3:0] register_launch_edge;
+  logic [3:0] read_fetch_edge;
 
   assign register_launch_edge = (is_get_feature && (io_mode == MODE_X8)) ? 4'd1 : 4'd0;
-  assign sram_start = (phase == PH_DUMMY) && is_read && (dummy_count == READ_FETCH_EDGE);
+  assign read_fetch_edge = (io_mode == MODE_X8) ? READ_FETCH_EDGE_X8 : READ_FETCH_EDGE;
+  assign sram_start = (phase == PH_DUMMY) && is_read && (dummy_count == read_fetch_edge);
   assign reg_start = (phase == PH_DUMMY) && (is_get_feature || is_read_id) && (dummy_count == register_launch_edge);
   assign start_column = address[12:0];
 
--- a/rtl/page_ctrl.sv
+++ b/rtl/page_ctrl.sv
@@ -38,6 +38,7 @@
   input  logic                   lane_cycles_clear,
   output logic [31:0]            ecc_sectors,
   output logic [10:0]            lane_cycles,
+  output logic                   page_refresh,       // a page became READY with a count of 14 or more
 
   // BUFFERS
   output logic [2:0][1:0]        role,
@@ -924,6 +925,10 @@
     end
   end
 
+  // REFRESH
+  // Decoded from the record's count alone, never from ECC_THRESHOLD. The count is at most 16.
+  assign page_refresh = reader_finish & ~reader_drop & (largest[4] | (largest[3] & largest[2] & largest[1]));
+
   // SECTOR COUNTS OF THE PAGE THAT LAST BECAME READY
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/sambre_snc.sv
+++ b/rtl/sambre_snc.sv
@@ -110,6 +110,10 @@
   logic [63:0][10:0]      entry_spare_block;
   logic                   remap_block;
   logic                   fabric_clear;
+  logic                   page_refresh;
+  logic                   status_read;
+  logic                   hclk_phase;
+  logic                   refresh;
   logic                   req_valid;
   logic                   req_ready;
   logic [1:0]             req_op;
@@ -262,6 +266,7 @@
     .lane_cycles_clear  (lane_cycles_clear),
     .ecc_sectors        (ecc_sectors),
     .lane_cycles        (lane_cycles),
+    .page_refresh       (page_refresh),
     .role               (role),
     .clean              (clean),
     .clearing           (clearing),
@@ -468,6 +473,8 @@
     .ecc_sectors       (ecc_sectors),
     .lane_cycles       (lane_cycles),
     .lane_cycles_clear (lane_cycles_clear),
+    .refresh           (refresh),
+    .status_read       (status_read),
     .control_ready     (control_ready),
     .ecc_threshold     (ecc_threshold),
     .trim_id           (trim_id),
@@ -482,6 +489,36 @@
     .fabric_clear      (fabric_clear)
   );
 
+  // REFRESH
+  // A STATUS read is seen on two clk edges, and only the one that is also an hclk edge loads the
+  // read data. hclk_running is the fabric reset taken on hclk, so it changes only just after hclk
+  // edges, and hclk_phase, held low while it is low, is high in exactly the clk cycles that end on
+  // an hclk edge. The read clears REFRESH there. The read decode is an hclk path of 20 ns on that
+  // edge. Neither register takes the fabric reset asynchronously. The phase is kept inverted, which
+  // takes one spare gate.
+  logic hclk_running;
+  logic hclk_phase_n;
+
+  always_ff @(posedge hclk) begin
+    hclk_running <= fabric_rst_n;
+  end
+
+  always_ff @(posedge clk) begin
+    hclk_phase_n <= ~(hclk_running & hclk_phase_n);
+  end
+
+  assign hclk_phase = ~hclk_phase_n;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      refresh <= 1'b0;
+    end else if (page_refresh) begin
+      refresh <= 1'b1;
+    end else if (status_read && hclk_phase) begin
+      refresh <= 1'b0;
+    end
+  end
+
   bad_block_table u_table (
     .hclk              (hclk),
     .test_mode         (test_mode),
