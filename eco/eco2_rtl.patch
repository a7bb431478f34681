diff -ruN a/rtl/sma_apb_regs.sv b/rtl/sma_apb_regs.sv
--- a/rtl/sma_apb_regs.sv
+++ b/rtl/sma_apb_regs.sv
@@ -27,7 +27,7 @@
     localparam logic [9:0]  CONFIG_INDEX  = 10'd1;
     localparam logic [9:0]  STATUS_INDEX  = 10'd2;
     localparam logic [9:0]  ID_INDEX      = 10'd3;
-    localparam logic [31:0] ID_VALUE      = 32'h5653_4D02;
+    localparam logic [31:0] ID_VALUE      = 32'h5653_4D03;
     localparam logic [7:0]  FIRST_BIN_MAX = 8'd160;
 
     logic [15:0] records;
diff -ruN a/rtl/sma_capture.sv b/rtl/sma_capture.sv
--- a/rtl/sma_capture.sv
+++ b/rtl/sma_capture.sv
@@ -18,7 +18,10 @@
   output logic [7:0]   wr_addr,
   output logic [159:0] wr_data,
   output logic         write_active,
-  output logic         done
+  output logic         done,
+
+  // to the sequencer
+  output logic         word_large
 );
 
   logic               accept;
@@ -42,6 +45,7 @@
   logic               clk_round;
   logic [15:0]        windowed [5];
   logic               write_last;
+  logic [4:0]         component_large;
 
   // count accepted words
   assign accept      = s_valid && s_ready && capture_open;
@@ -87,6 +91,13 @@
     end
   end
 
+  // flag a registered word with a component outside -16384 to 16383
+  for (genvar k = 0; k < 5; k++) begin : g_large
+    assign component_large[k] = word[16*k + 15] ^ word[16*k + 14];
+  end
+
+  assign word_large = word_valid && |component_large;
+
   // Clock the input word only on an accepted word, so that the block does
   // not clock 100 flops in every cycle while it awaits samples.
   sma_clock_gate u_gate_word (
diff -ruN a/rtl/sma_sequencer.sv b/rtl/sma_sequencer.sv
--- a/rtl/sma_sequencer.sv
+++ b/rtl/sma_sequencer.sv
@@ -15,6 +15,7 @@
   output logic         window_flat,
   input  logic         capture_active,
   input  logic         capture_done,
+  input  logic         word_large,
 
   // transform
   output logic         fft_gate_en,
@@ -91,12 +92,14 @@
   logic        interval_window;
   logic [7:0]  interval_first_bin;
   logic        interval_dropped;
+  logic        interval_large;
   logic        pass1_active;
   logic [1:0]  pass1_lead;
   logic        pass2_active;
   logic        record_launch;
   logic [7:0]  record_first_bin;
   logic        record_window;
+  logic        record_large;
   logic [15:0] sequence_count;
   logic        record_sent;
   logic        record_clock;
@@ -121,6 +124,7 @@
       interval_window    <= 1'b0;
       interval_first_bin <= '0;
       interval_dropped   <= 1'b0;
+      interval_large     <= 1'b0;
       capture_open       <= 1'b0;
       fft_gate_en        <= 1'b0;
       fft_start          <= 1'b0;
@@ -144,6 +148,11 @@
         pass1_active <= 1'b0;
       end
 
+      // flag the interval's large words
+      if (word_large) begin
+        interval_large <= 1'b1;
+      end
+
       // drop an unfinished interval on disable
       if (!enable && snap_state != SNAP_IDLE && snap_state != SNAP_CAPTURE && !last_snapshot) begin
         interval_dropped <= 1'b1;
@@ -159,6 +168,7 @@
               interval_window    <= config_window;
               interval_first_bin <= config_first_bin;
               interval_dropped   <= 1'b0;
+              interval_large     <= 1'b0;
             end
             capture_open <= 1'b1;
             snap_state   <= SNAP_CAPTURE;
@@ -266,6 +276,7 @@
       rec_lead         <= '0;
       record_average   <= '0;
       record_window    <= 1'b0;
+      record_large     <= 1'b0;
       record_first_bin <= '0;
       average_gate_en  <= 1'b0;
       average_start    <= 1'b0;
@@ -287,6 +298,7 @@
           if (record_launch) begin
             record_average   <= interval_average;
             record_window    <= interval_window;
+            record_large     <= interval_large;
             record_first_bin <= interval_first_bin;
             average_gate_en  <= 1'b1;
             format_gate_en   <= 1'b1;
@@ -358,6 +370,7 @@
     header[31:28] = record_average;
     header[27:20] = record_first_bin;
     header[19]    = record_window;
+    header[18]    = record_large;
   end
 
   // a new record never starts before the last one has left
diff -ruN a/rtl/vicuna_sma.sv b/rtl/vicuna_sma.sv
--- a/rtl/vicuna_sma.sv
+++ b/rtl/vicuna_sma.sv
@@ -95,6 +95,7 @@
   logic         window_flat;
   logic         capture_active;
   logic         capture_done;
+  logic         word_large;
   logic         fft_gate_en;
   logic         fft_start;
   logic [2:0]   fft_component;
@@ -133,6 +134,7 @@
     .window_flat        (window_flat),
     .capture_active     (capture_active),
     .capture_done       (capture_done),
+    .word_large         (word_large),
     .fft_gate_en        (fft_gate_en),
     .fft_start          (fft_start),
     .fft_component      (fft_component),
@@ -180,7 +182,8 @@
     .wr_addr      (capture_wr_addr),
     .wr_data      (capture_wr_data),
     .write_active (capture_active),
-    .done         (capture_done)
+    .done         (capture_done),
+    .word_large   (word_large)
   );
 
   // transform
