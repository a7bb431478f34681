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
diff -ruN a/rtl/sma_apb_regs.sv b/rtl/sma_apb_regs.sv
--- a/rtl/sma_apb_regs.sv
+++ b/rtl/sma_apb_regs.sv
@@ -3,6 +3,7 @@
 module sma_apb_regs (
     input  logic        pclk,
     input  logic        presetn_sync,
+    input  logic        port_rst_n,
     input  logic        core_reset_n,
 
     input  logic [11:0] apb_paddr,
@@ -70,12 +71,20 @@
 
     // Response, registered in the setup phase or in a waiting access phase
     // The first cycle after presetn_sync releases gives no response, so a
-    // transfer whose setup phase falls there gets one wait state.
+    // transfer whose setup phase falls there gets one wait state. The
+    // outputs take no response at the APB reset's port edge, so that they
+    // fall at a pclk edge, together with the registers behind them.
     logic apb_active_q;
     logic respond;
     logic complete;
 
-    assign respond  = apb_active_q & apb_psel & !(apb_penable & apb_pready);
+    always_comb begin
+        respond = apb_active_q & apb_psel & !(apb_penable & apb_pready);
+        if (!port_rst_n) begin
+            respond = 1'b0;
+        end
+    end
+
     assign complete = apb_psel & apb_penable & apb_pready;
 
     always_ff @(posedge pclk or negedge presetn_sync) begin
diff -ruN a/rtl/sma_capture.sv b/rtl/sma_capture.sv
--- a/rtl/sma_capture.sv
+++ b/rtl/sma_capture.sv
@@ -2,6 +2,7 @@
 module sma_capture (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         port_rst_n,
   input  logic         scan_en,
 
   // samples from the ports
@@ -21,6 +22,7 @@
   output logic         done,
 
   // to the sequencer
+  output logic         complete,
   output logic         word_large
 );
 
@@ -51,13 +53,18 @@
   assign accept      = s_valid && s_ready && capture_open;
   assign last_accept = accept && count == 8'd255;
 
+  // s_ready also falls at the core reset's port edge, so that it changes at a clock edge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       s_ready <= 1'b0;
       count   <= '0;
       full    <= 1'b0;
     end else begin
-      s_ready <= capture_open && !full && !last_accept;
+      if (!port_rst_n) begin
+        s_ready <= 1'b0;
+      end else begin
+        s_ready <= capture_open && !full && !last_accept;
+      end
       if (!capture_open) begin
         count <= '0;
         full  <= 1'b0;
@@ -70,6 +77,9 @@
     end
   end
 
+  // The snapshot is complete once its last word is taken, in this cycle or earlier
+  assign complete = full || last_accept;
+
   // look up the next word's coefficient and address
   sma_hann_rom u_hann_rom (
     .index       (count),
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
diff -ruN a/rtl/sma_formatter.sv b/rtl/sma_formatter.sv
--- a/rtl/sma_formatter.sv
+++ b/rtl/sma_formatter.sv
@@ -3,6 +3,7 @@
 module sma_formatter (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        port_rst_n,
     input  logic        scan_en,
     input  logic        gate_en,
     input  logic        header_valid,
@@ -69,17 +70,33 @@
     end
 
     // Send words
+    // No word starts at the core reset's port edge, so that the ports fall
+    // at a clock edge: r_data is 0 whenever r_valid is. This clock runs
+    // while a port is not 0, and the asynchronous clear sets them at
+    // power-on, when the clock is stopped.
+    logic header_send;
+    logic word_send;
+
+    always_comb begin
+        header_send = header_valid;
+        word_send   = word_ready;
+        if (!port_rst_n) begin
+            header_send = 1'b0;
+            word_send   = 1'b0;
+        end
+    end
+
     always_ff @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
             r_valid_q <= 1'b0;
             r_data_q <= 64'd0;
             record_done_q <= 1'b0;
         end else begin
-            r_valid_q <= header_valid | word_ready;
+            r_valid_q <= header_send | word_send;
             record_done_q <= word_ready && (word_count_q == LAST_VALUE_WORD);
-            if (header_valid) begin
+            if (header_send) begin
                 r_data_q <= header;
-            end else if (word_ready) begin
+            end else if (word_send) begin
                 r_data_q <= {value, pending_q};
             end else if (r_valid_q) begin
                 r_data_q <= 64'd0;
diff -ruN a/rtl/sma_reset_sync.sv b/rtl/sma_reset_sync.sv
--- a/rtl/sma_reset_sync.sv
+++ b/rtl/sma_reset_sync.sv
@@ -1,26 +1,60 @@
 // Reset synchronizer
 
-module sma_reset_sync (
+module sma_reset_sync #(
+    // 1 where the reset belongs to a faster clock, so that a pulse can fall
+    // and rise between two edges of this clock
+    parameter bit CATCH = 1'b0
+) (
     input  logic clk,
     input  logic rst_n,
+    input  logic chip_rst_n,
     input  logic test_mode,
+    output logic rst_n_early,
     output logic rst_n_sync
 );
 
+    logic catch_q;
+    logic sampled_rst_n;
     logic sync_stage1_q;
     logic sync_stage2_q;
+    logic sync_stage3_q;
 
+    // The catch register falls with the reset and rises at the first edge
+    // after it, so the stages see a reset however short it is. A pulse
+    // shorter than a cycle then holds only the early reset low, for one
+    // cycle. Where the reset is held for three cycles of this clock, the
+    // stages sample it directly and the catch register is left unused.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            catch_q <= 1'b0;
+        end else begin
+            catch_q <= 1'b1;
+        end
+    end
+
+    assign sampled_rst_n = CATCH ? catch_q : rst_n;
+
+    // Sample the reset like any asynchronous input, so that it takes effect
+    // at a clock edge. Only the chip reset, with both reset inputs low,
+    // clears the stages at once, since no clock need run at power-on.
+    always_ff @(posedge clk or negedge chip_rst_n) begin
+        if (!chip_rst_n) begin
             sync_stage1_q <= 1'b0;
             sync_stage2_q <= 1'b0;
+            sync_stage3_q <= 1'b0;
         end else begin
-            sync_stage1_q <= 1'b1;
+            sync_stage1_q <= sampled_rst_n;
             sync_stage2_q <= sync_stage1_q;
+            sync_stage3_q <= sync_stage2_q;
         end
     end
 
-    // Bypass the stages in test mode so that the reset pin is controllable
-    assign rst_n_sync = test_mode ? rst_n : sync_stage2_q;
+    // Port registers clear synchronously on the early reset, and the logic
+    // behind them is cleared at the same edge by the third stage. The logic
+    // leaves reset with the second stage. The OR cannot glitch while each
+    // reset is held low for at least three cycles of its clock. Test mode
+    // bypasses the stages so that the reset pin is controllable.
+    assign rst_n_early = test_mode ? rst_n : sync_stage2_q;
+    assign rst_n_sync  = test_mode ? rst_n : (sync_stage2_q | sync_stage3_q);
 
 endmodule
diff -ruN a/rtl/sma_sequencer.sv b/rtl/sma_sequencer.sv
--- a/rtl/sma_sequencer.sv
+++ b/rtl/sma_sequencer.sv
@@ -15,6 +15,7 @@
   output logic         window_flat,
   input  logic         capture_active,
   input  logic         capture_done,
+  input  logic         capture_complete,
   input  logic         word_large,
 
   // transform
@@ -58,7 +59,10 @@
 
   // status toward the APB domain
   output logic         record_toggle,
-  output logic [15:0]  record_sequence
+  output logic [15:0]  record_sequence,
+
+  // root clock gate of every unit
+  output logic         root_enable
 );
 
   localparam int LEAD = 2;
@@ -103,6 +107,8 @@
   logic [15:0] sequence_count;
   logic        record_sent;
   logic        record_clock;
+  logic        unit_enable;
+  logic        unit_enable_q;
 
   // synchronize ENABLE
   sma_sync u_enable_sync (
@@ -182,7 +188,8 @@
             fft_component <= 3'd0;
             snap_lead     <= LEAD[1:0];
             snap_state    <= SNAP_FFT_LEAD;
-          end else if (!enable) begin
+          end else if (!enable && !capture_complete) begin
+            // A complete snapshot is finished and sent whatever ENABLE does
             capture_open     <= 1'b0;
             snapshot_index   <= '0;
             interval_dropped <= 1'b0;
@@ -363,6 +370,29 @@
 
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
@@ -34,29 +34,45 @@
 );
 
   // resets
+  logic chip_rst_n;
   logic core_rst_n;
+  logic core_port_rst_n;
   logic apb_rst_n;
+  logic apb_port_rst_n;
   logic core_reset_pclk_n;
 
+  // Both reset inputs low at once is the chip reset, which acts without a clock
+  assign chip_rst_n = rst_n | presetn;
+
   sma_reset_sync u_core_reset_sync (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (core_rst_n)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .chip_rst_n  (chip_rst_n),
+    .test_mode   (test_mode),
+    .rst_n_early (core_port_rst_n),
+    .rst_n_sync  (core_rst_n)
   );
 
   sma_reset_sync u_apb_reset_sync (
-    .clk        (pclk),
-    .rst_n      (presetn),
-    .test_mode  (test_mode),
-    .rst_n_sync (apb_rst_n)
+    .clk         (pclk),
+    .rst_n       (presetn),
+    .chip_rst_n  (chip_rst_n),
+    .test_mode   (test_mode),
+    .rst_n_early (apb_port_rst_n),
+    .rst_n_sync  (apb_rst_n)
   );
 
-  sma_reset_sync u_core_reset_pclk_sync (
-    .clk        (pclk),
-    .rst_n      (rst_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (core_reset_pclk_n)
+  // The status receiver has no port, so it takes the core reset at the second
+  // stage. A core reset can be shorter than a pclk cycle, so it is caught.
+  sma_reset_sync #(
+    .CATCH       (1'b1)
+  ) u_core_reset_pclk_sync (
+    .clk         (pclk),
+    .rst_n       (rst_n),
+    .chip_rst_n  (chip_rst_n),
+    .test_mode   (test_mode),
+    .rst_n_early (core_reset_pclk_n),
+    .rst_n_sync  ()
   );
 
   // scan chains are stitched after placement
@@ -73,6 +89,7 @@
   sma_apb_regs u_apb_regs (
     .pclk            (pclk),
     .presetn_sync    (apb_rst_n),
+    .port_rst_n      (apb_port_rst_n),
     .core_reset_n    (core_reset_pclk_n),
     .apb_paddr       (apb_paddr),
     .apb_psel        (apb_psel),
@@ -90,11 +107,20 @@
     .record_sequence (record_sequence)
   );
 
+  // An APB reset disables the core as soon as presetn falls, through the
+  // ENABLE synchronizer, while the registers wait for their reset edge.
+  logic         enable_async;
+
+  assign enable_async = ctrl_enable & presetn;
+
   // sequencer
   logic         capture_open;
   logic         window_flat;
   logic         capture_active;
+  logic         root_enable;
+  logic         clk_root;
   logic         capture_done;
+  logic         capture_complete;
   logic         word_large;
   logic         fft_gate_en;
   logic         fft_start;
@@ -126,7 +152,7 @@
     .clk                (clk),
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
-    .enable_async       (ctrl_enable),
+    .enable_async       (enable_async),
     .config_average     (config_average),
     .config_window      (config_window),
     .config_first_bin   (config_first_bin),
@@ -134,6 +160,7 @@
     .window_flat        (window_flat),
     .capture_active     (capture_active),
     .capture_done       (capture_done),
+    .capture_complete   (capture_complete),
     .word_large         (word_large),
     .fft_gate_en        (fft_gate_en),
     .fft_start          (fft_start),
@@ -161,7 +188,17 @@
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
@@ -172,6 +209,7 @@
   sma_capture u_capture (
     .clk          (clk),
     .rst_n        (core_rst_n),
+    .port_rst_n   (core_port_rst_n),
     .scan_en      (scan_en),
     .s_valid      (s_valid),
     .s_ready      (s_ready),
@@ -183,6 +221,7 @@
     .wr_data      (capture_wr_data),
     .write_active (capture_active),
     .done         (capture_done),
+    .complete     (capture_complete),
     .word_large   (word_large)
   );
 
@@ -195,7 +234,7 @@
   logic [159:0] sample_rd_data;
 
   sma_fft u_fft (
-    .clk       (clk),
+    .clk       (clk_root),
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .gate_en   (fft_gate_en),
@@ -216,7 +255,7 @@
 
   for (genvar k = 0; k < 5; k++) begin : u_sample_ram
     sma_sample_ram u_ram (
-      .clk          (clk),
+      .clk          (clk_root),
       .rst_n        (core_rst_n),
       .scan_en      (scan_en),
       .gate_a_en    (sample_a_gate_en[k]),
@@ -245,7 +284,7 @@
   sma_accumulate #(
     .LANES (LANES)
   ) u_accumulate (
-    .clk            (clk),
+    .clk            (clk_root),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
     .gate_en        (accumulate_gate_en),
@@ -274,7 +313,7 @@
   logic [15:0]  average_value;
 
   sma_band_average u_band_average (
-    .clk         (clk),
+    .clk         (clk_root),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
     .gate_en     (average_gate_en),
@@ -297,7 +336,7 @@
   logic [15:0]  svd_value;
 
   sma_svd u_svd (
-    .clk         (clk),
+    .clk         (clk_root),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
     .gate_en     (svd_gate_en),
@@ -313,7 +352,7 @@
   // accumulator memories
   for (genvar m = 0; m < 3; m++) begin : u_accum_ram
     sma_accum_ram u_ram (
-      .clk       (clk),
+      .clk       (clk_root),
       .rst_n     (core_rst_n),
       .scan_en   (scan_en),
       .gate_en   (accum_gate_en),
@@ -339,8 +378,9 @@
   assign format_value = average_valid ? average_value : svd_value;
 
   sma_formatter u_formatter (
-    .clk          (clk),
+    .clk          (clk_root),
     .rst_n        (core_rst_n),
+    .port_rst_n   (core_port_rst_n),
     .scan_en      (scan_en),
     .gate_en      (format_gate_en),
     .header_valid (header_valid),
