diff -ruN a/tb/apb_tasks.svh b/tb/apb_tasks.svh
--- a/tb/apb_tasks.svh
+++ b/tb/apb_tasks.svh
@@ -5,7 +5,7 @@
   localparam logic [11:0] CONFIG = 12'h004;
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] ID = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h5653_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h5653_4D03;
 
   // Present a setup phase
   task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
diff -ruN a/tb/vicuna_sma_tb.sv b/tb/vicuna_sma_tb.sv
--- a/tb/vicuna_sma_tb.sv
+++ b/tb/vicuna_sma_tb.sv
@@ -12,8 +12,8 @@
   localparam int POINTS = 256;
   localparam int RECORD_WORDS = 91;
   localparam int MATRIX_WORDS = 75;
-  localparam int MAX_SNAPSHOTS = 48;
-  localparam int MAX_RECORDS = 12;
+  localparam int MAX_SNAPSHOTS = 96;
+  localparam int MAX_RECORDS = 32;
   localparam int LATENCY_LIMIT = 12000;
   localparam int RECORD_SPAN_LIMIT = 20000;
   localparam int READY_FALL_EDGES = 5;
@@ -23,6 +23,8 @@
   localparam logic [31:0] CONFIG_FIELDS = 32'h0000_FF1F;
   localparam int WINDOW_BIT = 4;
   localparam int HEADER_WINDOW_BIT = 19;
+  localparam int HEADER_LARGE_BIT = 18;
+  localparam string LARGE_FOLDER = "tests/cases/eco2/";
 
   // The window select must add no cycle, so the window run holds the figures measured on release 1.0
   localparam int RELEASE_SNAPSHOT_CYCLES = 11259;
@@ -116,6 +118,8 @@
   logic [15:0] plan [3] = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
   logic [79:0] samples [MAX_SNAPSHOTS * POINTS];
   logic [63:0] expected [MAX_RECORDS * RECORD_WORDS];
+  logic [3:0] large_flags [MAX_RECORDS];
+  logic [31:0] model_id [1] = '{32'hFFFF_FFFF};
   int snapshot_count = 0;
   int record_count = 0;
   int compared_words = 0;
@@ -149,6 +153,7 @@
   bit interval_end [MAX_SNAPSHOTS * POINTS];
   int last_sample_cycles [$];
   bit interval_windows [$];
+  string interval_cases [$];
   int snapshot_starts [$];
   int snapshot_start = -1;
   bit sustained = 1'b0;
@@ -180,8 +185,11 @@
     $finish;
   endtask
 
-  // Report a timing deviation and go on, so that one run shows every fault; the run fails at its end
+  // Report a timing deviation or a wrong LARGE and go on, so that one run shows every fault; the run fails at
+  // its end
   int deviations = 0;
+  string case_name = "";
+  int case_deviations = 0;
 
   task automatic flag(input string message);
     $display("%12.1f ns  ERROR: %s", $realtime, message);
@@ -255,6 +263,7 @@
     if (interval_end[stream_next]) begin
       last_sample_cycles.push_back(cycle + 1);
       interval_windows.push_back(config_model[WINDOW_BIT]);
+      interval_cases.push_back(case_name);
     end
     stream_next++;
   endtask
@@ -269,6 +278,7 @@
       in_record = 1'b0;
       last_sample_cycles.delete();
       interval_windows.delete();
+      interval_cases.delete();
     end else if (r_valid) begin
       if ($isunknown(r_data))
         fail("r_data is unknown while r_valid is high");
@@ -284,6 +294,7 @@
     int latency;
     int offset;
     bit window;
+    string source;
     logic [63:0] want;
 
     // Check the header
@@ -294,11 +305,16 @@
         fail($sformatf("record header %s beyond the %0d expected records", hex64(r_data), record_count));
       latency = cycle - last_sample_cycles.pop_front();
 
-      // Hold the header's WINDOW to the CONFIG under which its interval ended
+      // Hold the header's WINDOW to the CONFIG under which its interval ended, and its LARGE to the model
       window = interval_windows.pop_front();
-      if (r_data[HEADER_WINDOW_BIT] !== window || r_data[HEADER_WINDOW_BIT - 1:0] !== '0)
+      source = interval_cases.pop_front();
+      if (r_data[HEADER_WINDOW_BIT] !== window || r_data[HEADER_LARGE_BIT - 1:0] !== '0)
         fail($sformatf("record %0d header %s, its interval ran with WINDOW %0d", records_started, hex64(r_data),
                        window));
+      want = expected[records_started * RECORD_WORDS];
+      if (r_data[HEADER_LARGE_BIT] !== want[HEADER_LARGE_BIT])
+        flag($sformatf("case %s: record %0d header %s has LARGE %0d, the model gives %0d", source, records_started,
+                       hex64(r_data), r_data[HEADER_LARGE_BIT], want[HEADER_LARGE_BIT]));
       $display("%12.1f ns  record %0d header %s, latency %0d cycles", $realtime, records_started,
                hex64(r_data), latency);
       if (latency > LATENCY_LIMIT)
@@ -326,8 +342,10 @@
                        offset, word_offsets[word_index]));
     end
 
-    // Compare the value
+    // Compare the value, leaving the header's LARGE to the check above
     want = expected[record_base + word_index];
+    if (word_index == 0)
+      want[HEADER_LARGE_BIT] = r_data[HEADER_LARGE_BIT];
     if (word_index < compared_words && r_data !== want) begin
       $display("%12.1f ns  record %0d word %0d: expected %s, got %s", $realtime, records_started - 1,
                word_index, hex64(want), hex64(r_data));
@@ -982,6 +1000,147 @@
     $display("FIGURE snapshot_cycles %0d", snapshot_period);
   endtask
 
+  // Give each case of the large run a verdict of its own
+  task automatic begin_case(input string name);
+    case_name = name;
+    case_deviations = deviations;
+    $display("%12.1f ns  case %s", $realtime, name);
+  endtask
+
+  task automatic end_case();
+    int count = deviations - case_deviations;
+    $display("CASE %s %s", case_name,
+             count == 0 ? "pass" : $sformatf("FAIL, %0d error%s", count, count == 1 ? "" : "s"));
+  endtask
+
+  task automatic run_large();
+    logic [31:0] data;
+    logic [31:0] settings;
+    logic error;
+    int waits;
+
+    // Read ID against the model
+    begin_case("id");
+    apb_transfer(1'b0, ID, '0, data, error, waits);
+    if (error !== 1'b0 || data !== model_id[0])
+      flag($sformatf("case id: ID reads %08h (pslverr %b), the model gives %08h", data, error, model_id[0]));
+    end_case();
+
+    // Each component at 16384 and at -16385, then at the bounds 16383 and -16384, on one enable
+    begin_case("components");
+    enable(config_of(0));
+    for (int i = 0; i < 12; i++)
+      send_interval(i, 1);
+    wait_records(12, 13 * 12000 + 20000);
+    check_status();
+    end_case();
+
+    // A large first word, a large last word, then a clean interval, at N = 2 with the flat window
+    begin_case("first_last");
+    reconfigure(config_of(12));
+    send_interval(12, 2);
+    send_interval(14, 2);
+    send_interval(16, 2);
+    wait_records(15, 7 * 12000 + 20000);
+    check_status();
+    end_case();
+
+    // A large word in the first of three intervals on one enable, at N = 1, then at N = 16
+    begin_case("enable_once_n1");
+    reconfigure(config_of(15));
+    for (int i = 18; i < 21; i++)
+      send_interval(i, 1);
+    wait_records(18, 4 * 12000 + 20000);
+    check_status();
+    end_case();
+
+    begin_case("enable_once_n16");
+    reconfigure(config_of(18));
+    for (int i = 21; i < 69; i += 16)
+      send_interval(i, 16);
+    wait_accepted(69 * POINTS, 49 * 12000);
+
+    // The block waits for samples while the last record leaves, and s_ready must stay high
+    wait_cycles(2);
+    wait_ready(20000, "after the last snapshot");
+    hold_ready = 1'b1;
+    wait_records(21, 30000);
+    hold_ready = 1'b0;
+    check_status();
+    end_case();
+
+    // A large interval, then a clean one under a new CONFIG, enabled while the first record is pending
+    begin_case("pending");
+    reconfigure(config_of(21));
+    send_interval(69, 1);
+    reconfigure_after(70 * POINTS, 22, 20000);
+    send_interval(70, 1);
+    wait_records(23, 3 * 12000 + 20000);
+    check_status();
+    end_case();
+
+    // Drop a large interval in its second capture, and one in its second transform, each before a clean one
+    begin_case("dropped");
+    settings = config_of(23);
+    reconfigure(settings);
+    send_words(71, 2 * POINTS, 1'b0);
+    wait_accepted(72 * POINTS + 100, 20000);
+    $display("%12.1f ns  disable during a capture", $realtime);
+    apb_write(CTRL, 32'h0);
+    wait_cycles(20);
+    stop_stream();
+    enable(settings);
+    send_interval(73, 2);
+    wait_records(24, 3 * 12000 + 20000);
+    reconfigure({settings[31:4], 4'd3});
+    send_words(75, 2 * POINTS, 1'b0);
+    wait_accepted(77 * POINTS, 30000);
+    wait_cycles(2000);
+    $display("%12.1f ns  disable during the transform of the second snapshot", $realtime);
+    reconfigure(config_of(24));
+    send_interval(77, 1);
+    send_interval(78, 1);
+    wait_records(26, 4 * 12000 + 20000);
+    check_status();
+    end_case();
+
+    // Reset the core in the second capture of a large interval, and read STATUS in the cycle after the reset
+    begin_case("core_reset");
+    reconfigure(config_of(26));
+    send_words(79, POINTS + 100, 1'b0);
+    wait_accepted(80 * POINTS + 100, 20000);
+    core_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_expect(STATUS, 32'h0);
+    send_interval(81, 2);
+    core_reset_release();
+    send_interval(83, 2);
+    wait_records(28, 5 * 12000 + 20000);
+    check_status();
+    end_case();
+
+    // Reset the APB side in the second capture of a large interval, and read STATUS in the cycle after the
+    // reset, then enable on CONFIG's reset value
+    begin_case("apb_reset");
+    send_words(85, POINTS + 100, 1'b0);
+    wait_accepted(86 * POINTS + 100, 20000);
+    apb_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_reset_release(1'b1);
+    apb_expect(CTRL, 32'h0);
+    apb_expect(CONFIG, 32'h0);
+    if (config_of(28) != 32'h0 || config_of(29) != 32'h0)
+      fail("the vectors' last intervals are not for CONFIG at its reset value");
+    send_interval(87, 1);
+    send_interval(88, 1);
+    apb_write(CTRL, 32'h1);
+    apb_expect(CTRL, 32'h1);
+    wait_records(30, 3 * 12000 + 20000);
+    check_status();
+    end_case();
+    $display("FIGURE snapshot_cycles %0d", snapshot_period);
+  endtask
+
   // Load the vectors and run
   initial begin : main
     void'($value$plusargs("test=%s", test));
@@ -990,6 +1149,9 @@
     vectors = average == 0 ? test : $sformatf("%s_n%0d", test, average);
     if (test == "window")
       folder = "tests/cases/eco1/";
+    if (test == "large")
+      folder = LARGE_FOLDER;
+    case_name = vectors;
     void'($urandom(seed));
     foreach (interval_end[i])
       interval_end[i] = 1'b0;
@@ -1006,6 +1168,23 @@
       $readmemh({folder, vectors, ".samples.hex"}, samples);
     if (record_count > 0)
       $readmemh({folder, vectors, ".records.hex"}, expected);
+
+    // Give the headers of the earlier runs the LARGE that the model finds in their samples
+    if (record_count > 0 && folder != LARGE_FOLDER) begin
+      foreach (large_flags[r])
+        large_flags[r] = 4'hF;
+      $readmemh({LARGE_FOLDER, vectors, ".large.hex"}, large_flags);
+      for (int r = 0; r < record_count; r++) begin
+        if ($isunknown(large_flags[r]) || large_flags[r] > 4'd1)
+          fail($sformatf("no LARGE of record %0d in %s%s.large.hex", r, LARGE_FOLDER, vectors));
+        expected[r * RECORD_WORDS][HEADER_LARGE_BIT] = large_flags[r][0];
+      end
+    end
+    if (test == "large") begin
+      $readmemh({folder, vectors, ".id.hex"}, model_id);
+      if ($isunknown(model_id[0]) || model_id[0] == 32'hFFFF_FFFF)
+        fail($sformatf("no ID in %s%s.id.hex", folder, vectors));
+    end
     $display("run %s: %0d snapshots, %0d records, %0d of %0d words compared, clk period %0.3f ns", vectors,
              snapshot_count, record_count, compared_words, RECORD_WORDS, period_ns);
     if (average != 0 && record_count > 0 && int'(config_of(0) & 32'hF) != average - 1)
@@ -1024,6 +1203,7 @@
       "idle": watchdog_cycles = 40000;
       "quarter_rate": watchdog_cycles = average == 0 ? 200000 : 800000;
       "window": watchdog_cycles = 700000;
+      "large": watchdog_cycles = 1600000;
       default: fail($sformatf("unknown run %s", test));
     endcase
 
@@ -1040,6 +1220,7 @@
       "idle": run_idle();
       "quarter_rate": if (average == 0) run_quarter_rate(); else run_quarter_interval();
       "window": run_window();
+      "large": run_large();
       default: ;
     endcase
 
