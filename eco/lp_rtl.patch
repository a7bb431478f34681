diff -ruN a/rtl/sma_accum_ram.sv b/rtl/sma_accum_ram.sv
--- a/rtl/sma_accum_ram.sv
+++ b/rtl/sma_accum_ram.sv
@@ -101,6 +101,10 @@
     end
 
     one_client: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({acc_req, avg_req, svd_req}));
-    clock_open: assert property (@(posedge clk) disable iff (!rst_n) (request || $past(request) || $past(request, 2)) |-> gate_enable);
+    // A request keeps the gate open in its cycle and the next two. The clock here stops behind the root
+    // gate, also through the core reset, so that $past would read a request from before the reset: the
+    // request and its registered copy are checked here, and the bench checks the third cycle on clk.
+    clock_open: assert property (@(posedge clk) disable iff (!rst_n) request |-> gate_enable);
+    clock_open_next: assert property (@(posedge clk) disable iff (!rst_n) men_q |-> gate_enable);
 
 endmodule
diff -ruN a/rtl/sma_accumulate.sv b/rtl/sma_accumulate.sv
--- a/rtl/sma_accumulate.sv
+++ b/rtl/sma_accumulate.sv
@@ -252,10 +252,11 @@
     assign issue_ahead = decode(delay_valid[2], delay_step[2], second_pass);
     assign bin_load    = delay_valid[2] && delay_step[2] == 4'd0;
 
-    // Accumulation pipeline clock gate
+    // Accumulation pipeline clock gate, inside the control gate: its enable and
+    // the lanes' are high only while the control gate is open.
     assign pipe_next = (delay_valid[1] && delay_step[1] == 4'd0) || tag_pipe[1] != '0;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge control_clk or negedge rst_n) begin
         if (!rst_n) begin
             pipe_enable <= 1'b0;
         end else begin
@@ -264,7 +265,7 @@
     end
 
     sma_clock_gate u_gate (
-        .clk       (clk),
+        .clk       (control_clk),
         .enable    (pipe_enable),
         .scan_en   (scan_en),
         .gated_clk (pipe_clk)
@@ -284,7 +285,7 @@
     for (genvar lane = 0; lane < 2; lane++) begin : g_lane
         if (lane < LANES) begin : g_used
             sma_lane u_lane (
-                .clk          (clk),
+                .clk          (control_clk),
                 .rst_n        (rst_n),
                 .scan_en      (scan_en),
                 .issue_next   (issue_ahead.lane[lane]),
diff -ruN a/rtl/sma_fft.sv b/rtl/sma_fft.sv
--- a/rtl/sma_fft.sv
+++ b/rtl/sma_fft.sv
@@ -99,6 +99,9 @@
     .gated_clk (clk_control)
   );
 
+  // The stage gates take clk_control, since the read and write delays that
+  // enable them are high only while the control gate is open.
+
   // Read b before a, so that the products are ready when a arrives.
   always_ff @(posedge clk_control or negedge rst_n) begin
     if (!rst_n) begin
@@ -179,7 +182,7 @@
   // Register the operand in the centre, since the data come over the long
   // wire from the sample column and the adder or multiplier follows.
   sma_clock_gate u_gate_operand (
-    .clk       (clk),
+    .clk       (clk_control),
     .enable    (a_delay[2] || b_delay[2]),
     .scan_en   (scan_en),
     .gated_clk (clk_operand)
@@ -207,7 +210,7 @@
   );
 
   sma_clock_gate u_gate_twiddle (
-    .clk       (clk),
+    .clk       (clk_control),
     .enable    (b_delay[0]),
     .scan_en   (scan_en),
     .gated_clk (clk_twiddle)
@@ -225,7 +228,7 @@
 
   // hold the twiddle beside the operand register
   sma_clock_gate u_gate_twiddle_hold (
-    .clk       (clk),
+    .clk       (clk_control),
     .enable    (b_delay[2]),
     .scan_en   (scan_en),
     .gated_clk (clk_twiddle_hold)
@@ -243,7 +246,7 @@
 
   // multiply b by the twiddle
   sma_clock_gate u_gate_product (
-    .clk       (clk),
+    .clk       (clk_control),
     .enable    (b_delay[3]),
     .scan_en   (scan_en),
     .gated_clk (clk_product)
@@ -272,7 +275,7 @@
   assign bottom    = {halve(a_re_term - t_re), halve(a_im_term - t_im)};
 
   sma_clock_gate u_gate_hold (
-    .clk       (clk),
+    .clk       (clk_control),
     .enable    (a_delay[3]),
     .scan_en   (scan_en),
     .gated_clk (clk_hold)
@@ -288,7 +291,7 @@
 
   // write a' then b'
   sma_clock_gate u_gate_out (
-    .clk       (clk),
+    .clk       (clk_control),
     .enable    (write_next),
     .scan_en   (scan_en),
     .gated_clk (clk_out)
diff -ruN a/rtl/sma_sequencer.sv b/rtl/sma_sequencer.sv
--- a/rtl/sma_sequencer.sv
+++ b/rtl/sma_sequencer.sv
@@ -58,7 +58,10 @@
 
   // status toward the APB domain
   output logic         record_toggle,
-  output logic [15:0]  record_sequence
+  output logic [15:0]  record_sequence,
+
+  // root clock gate of every unit
+  output logic         root_enable
 );
 
   localparam int LEAD = 2;
@@ -103,6 +106,8 @@
   logic [15:0] sequence_count;
   logic        record_sent;
   logic        record_clock;
+  logic        unit_enable;
+  logic        unit_enable_q;
 
   // synchronize ENABLE
   sma_sync u_enable_sync (
@@ -363,6 +368,29 @@
 
   assign accum_gate_en = accumulate_gate_en || average_gate_en || svd_gate_en;
 
+  // Root gate: it passes edge n+1 when a unit gate enable S is high in cycle n
+  // (its register beside the gate takes a new value) or in cycle n-1 (that
+  // register is high, so its gate passes the edge), so its enable in cycle n
+  // is S(n) or S(n-1), ORed over every unit gate enable.
+  assign unit_enable = fft_gate_en
+                    || (|sample_a_gate_en)
+                    || (|sample_b_gate_en)
+                    || accumulate_gate_en
+                    || accum_gate_en
+                    || average_gate_en
+                    || svd_gate_en
+                    || format_gate_en;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unit_enable_q <= 1'b0;
+    end else begin
+      unit_enable_q <= unit_enable;
+    end
+  end
+
+  assign root_enable = unit_enable || unit_enable_q;
+
   always_comb begin
     header        = '0;
     header[63:48] = 16'hA55A;
diff -ruN a/rtl/vicuna_sma.sv b/rtl/vicuna_sma.sv
--- a/rtl/vicuna_sma.sv
+++ b/rtl/vicuna_sma.sv
@@ -94,6 +94,8 @@
   logic         capture_open;
   logic         window_flat;
   logic         capture_active;
+  logic         root_enable;
+  logic         clk_root;
   logic         capture_done;
   logic         word_large;
   logic         fft_gate_en;
@@ -161,7 +163,17 @@
     .header             (header),
     .record_done        (record_done),
     .record_toggle      (record_toggle),
-    .record_sequence    (record_sequence)
+    .record_sequence    (record_sequence),
+    .root_enable        (root_enable)
+  );
+
+  // Root clock gate: every unit behind it stops while no unit gate enable is
+  // high or changing; the sequencer and the capture stay on clk.
+  sma_clock_gate u_root_gate (
+    .clk       (clk),
+    .enable    (root_enable),
+    .scan_en   (scan_en),
+    .gated_clk (clk_root)
   );
 
   // capture
@@ -195,7 +207,7 @@
   logic [159:0] sample_rd_data;
 
   sma_fft u_fft (
-    .clk       (clk),
+    .clk       (clk_root),
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .gate_en   (fft_gate_en),
@@ -216,7 +228,7 @@
 
   for (genvar k = 0; k < 5; k++) begin : u_sample_ram
     sma_sample_ram u_ram (
-      .clk          (clk),
+      .clk          (clk_root),
       .rst_n        (core_rst_n),
       .scan_en      (scan_en),
       .gate_a_en    (sample_a_gate_en[k]),
@@ -245,7 +257,7 @@
   sma_accumulate #(
     .LANES (LANES)
   ) u_accumulate (
-    .clk            (clk),
+    .clk            (clk_root),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
     .gate_en        (accumulate_gate_en),
@@ -274,7 +286,7 @@
   logic [15:0]  average_value;
 
   sma_band_average u_band_average (
-    .clk         (clk),
+    .clk         (clk_root),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
     .gate_en     (average_gate_en),
@@ -297,7 +309,7 @@
   logic [15:0]  svd_value;
 
   sma_svd u_svd (
-    .clk         (clk),
+    .clk         (clk_root),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
     .gate_en     (svd_gate_en),
@@ -313,7 +325,7 @@
   // accumulator memories
   for (genvar m = 0; m < 3; m++) begin : u_accum_ram
     sma_accum_ram u_ram (
-      .clk       (clk),
+      .clk       (clk_root),
       .rst_n     (core_rst_n),
       .scan_en   (scan_en),
       .gate_en   (accum_gate_en),
@@ -339,7 +351,7 @@
   assign format_value = average_valid ? average_value : svd_value;
 
   sma_formatter u_formatter (
-    .clk          (clk),
+    .clk          (clk_root),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
     .gate_en      (format_gate_en),
