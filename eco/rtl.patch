diff -ruN a/rtl/sma_apb_regs.sv b/rtl/sma_apb_regs.sv
--- a/rtl/sma_apb_regs.sv
+++ b/rtl/sma_apb_regs.sv
@@ -16,6 +16,7 @@
 
     output logic        enable,
     output logic [3:0]  average,
+    output logic        window,
     output logic [7:0]  first_bin,
 
     input  logic        record_toggle,
@@ -26,7 +27,7 @@
     localparam logic [9:0]  CONFIG_INDEX  = 10'd1;
     localparam logic [9:0]  STATUS_INDEX  = 10'd2;
     localparam logic [9:0]  ID_INDEX      = 10'd3;
-    localparam logic [31:0] ID_VALUE      = 32'h5653_4D01;
+    localparam logic [31:0] ID_VALUE      = 32'h5653_4D02;
     localparam logic [7:0]  FIRST_BIN_MAX = 8'd160;
 
     logic [15:0] records;
@@ -60,7 +61,7 @@
     always_comb begin
         case (word_index)
             CTRL_INDEX:   read_value = {31'd0, enable};
-            CONFIG_INDEX: read_value = {16'd0, first_bin, 4'd0, average};
+            CONFIG_INDEX: read_value = {16'd0, first_bin, 3'd0, window, average};
             STATUS_INDEX: read_value = {last_sequence, records};
             ID_INDEX:     read_value = ID_VALUE;
             default:      read_value = 32'd0;
@@ -100,6 +101,7 @@
         if (!presetn_sync) begin
             enable    <= 1'b0;
             average   <= 4'd0;
+            window    <= 1'b0;
             first_bin <= 8'd0;
         end else if (write_commit) begin
             if (ctrl_hit) begin
@@ -107,6 +109,7 @@
             end
             if (config_hit) begin
                 average   <= apb_pwdata[3:0];
+                window    <= apb_pwdata[4];
                 first_bin <= apb_pwdata[15:8];
             end
         end
diff -ruN a/rtl/sma_capture.sv b/rtl/sma_capture.sv
--- a/rtl/sma_capture.sv
+++ b/rtl/sma_capture.sv
@@ -11,6 +11,7 @@
 
   // from the sequencer
   input  logic         capture_open,
+  input  logic         window_flat,
 
   // to the five sample memories
   output logic         wr_req,
@@ -102,7 +103,7 @@
       word_addr <= '0;
     end else begin
       word      <= s_data;
-      window    <= hann;
+      window    <= window_flat ? 16'h8000 : hann;
       word_addr <= count_reversed;
     end
   end
diff -ruN a/rtl/sma_sequencer.sv b/rtl/sma_sequencer.sv
--- a/rtl/sma_sequencer.sv
+++ b/rtl/sma_sequencer.sv
@@ -7,10 +7,12 @@
   // configuration from the APB domain
   input  logic         enable_async,
   input  logic [3:0]   config_average,
+  input  logic         config_window,
   input  logic [7:0]   config_first_bin,
 
   // capture
   output logic         capture_open,
+  output logic         window_flat,
   input  logic         capture_active,
   input  logic         capture_done,
 
@@ -86,6 +88,7 @@
   logic [1:0]  rec_lead;
   logic [3:0]  snapshot_index;
   logic [3:0]  interval_average;
+  logic        interval_window;
   logic [7:0]  interval_first_bin;
   logic        interval_dropped;
   logic        pass1_active;
@@ -93,6 +96,7 @@
   logic        pass2_active;
   logic        record_launch;
   logic [7:0]  record_first_bin;
+  logic        record_window;
   logic [15:0] sequence_count;
   logic        record_sent;
   logic        record_clock;
@@ -114,6 +118,7 @@
       snap_lead          <= '0;
       snapshot_index     <= '0;
       interval_average   <= '0;
+      interval_window    <= 1'b0;
       interval_first_bin <= '0;
       interval_dropped   <= 1'b0;
       capture_open       <= 1'b0;
@@ -151,6 +156,7 @@
           end else begin
             if (snapshot_index == 4'd0) begin
               interval_average   <= config_average;
+              interval_window    <= config_window;
               interval_first_bin <= config_first_bin;
               interval_dropped   <= 1'b0;
             end
@@ -234,6 +240,7 @@
   // drive the passes and the sample memory clocks
   assign first_snapshot     = (snapshot_index == 4'd0);
   assign first_bin          = interval_first_bin;
+  assign window_flat        = interval_window;
   assign accumulate_gate_en = pass1_active || pass2_active;
 
   always_comb begin
@@ -258,6 +265,7 @@
       rec_state        <= REC_IDLE;
       rec_lead         <= '0;
       record_average   <= '0;
+      record_window    <= 1'b0;
       record_first_bin <= '0;
       average_gate_en  <= 1'b0;
       average_start    <= 1'b0;
@@ -278,6 +286,7 @@
         REC_IDLE: begin
           if (record_launch) begin
             record_average   <= interval_average;
+            record_window    <= interval_window;
             record_first_bin <= interval_first_bin;
             average_gate_en  <= 1'b1;
             format_gate_en   <= 1'b1;
@@ -348,6 +357,7 @@
     header[47:32] = sequence_count;
     header[31:28] = record_average;
     header[27:20] = record_first_bin;
+    header[19]    = record_window;
   end
 
   // a new record never starts before the last one has left
diff -ruN a/rtl/vicuna_sma.sv b/rtl/vicuna_sma.sv
--- a/rtl/vicuna_sma.sv
+++ b/rtl/vicuna_sma.sv
@@ -65,6 +65,7 @@
   // registers
   logic        ctrl_enable;
   logic [3:0]  config_average;
+  logic        config_window;
   logic [7:0]  config_first_bin;
   logic        record_toggle;
   logic [15:0] record_sequence;
@@ -83,6 +84,7 @@
     .apb_pslverr     (apb_pslverr),
     .enable          (ctrl_enable),
     .average         (config_average),
+    .window          (config_window),
     .first_bin       (config_first_bin),
     .record_toggle   (record_toggle),
     .record_sequence (record_sequence)
@@ -90,6 +92,7 @@
 
   // sequencer
   logic         capture_open;
+  logic         window_flat;
   logic         capture_active;
   logic         capture_done;
   logic         fft_gate_en;
@@ -124,8 +127,10 @@
     .scan_en            (scan_en),
     .enable_async       (ctrl_enable),
     .config_average     (config_average),
+    .config_window      (config_window),
     .config_first_bin   (config_first_bin),
     .capture_open       (capture_open),
+    .window_flat        (window_flat),
     .capture_active     (capture_active),
     .capture_done       (capture_done),
     .fft_gate_en        (fft_gate_en),
@@ -170,6 +175,7 @@
     .s_ready      (s_ready),
     .s_data       (s_data),
     .capture_open (capture_open),
+    .window_flat  (window_flat),
     .wr_req       (capture_wr_req),
     .wr_addr      (capture_wr_addr),
     .wr_data      (capture_wr_data),
