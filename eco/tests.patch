diff -ruN a/tb/apb_tasks.svh b/tb/apb_tasks.svh
--- a/tb/apb_tasks.svh
+++ b/tb/apb_tasks.svh
@@ -5,7 +5,7 @@
   localparam logic [11:0] CONFIG = 12'h004;
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] ID = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h5653_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5653_4D02;
 
   // Present a setup phase
   task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
diff -ruN a/tb/cell_checks.svh b/tb/cell_checks.svh
--- a/tb/cell_checks.svh
+++ b/tb/cell_checks.svh
@@ -4,6 +4,7 @@
 
   localparam int GATES = 23;
   localparam int MEMORIES = 3;
+  localparam int SAMPLE_MEMORIES = 5;
 
   // Named clock gates, by instance path below the top level
   localparam string GATE_NAMES [GATES] = '{
@@ -38,14 +39,32 @@
     "u_accum_ram[2].u_ram.u_macro"
   };
 
+  localparam string SAMPLE_MEMORY_NAMES [SAMPLE_MEMORIES] = '{
+    "u_sample_ram[0].u_ram.u_macro",
+    "u_sample_ram[1].u_ram.u_macro",
+    "u_sample_ram[2].u_ram.u_macro",
+    "u_sample_ram[3].u_ram.u_macro",
+    "u_sample_ram[4].u_ram.u_macro"
+  };
+
   typedef struct packed {
     int memory;
     int address;
   } read_t;
 
+  // Enable pins of one macro port
+  typedef struct packed {
+    logic men;
+    logic wen;
+    logic ren;
+  } enables_t;
+
   logic open [GATES];
   int gates_found [GATES];
   int memories_found [MEMORIES];
+  int sample_memories_found [SAMPLE_MEMORIES];
+  enables_t memory_enables [MEMORIES];
+  enables_t sample_enables [SAMPLE_MEMORIES][2];
   read_t reads [$];
 
   function automatic bit contains(input string text, input string part);
@@ -81,7 +100,7 @@
 
 endmodule
 
-// Queue every read that an accumulator memory takes at its clock edge
+// Queue every read that an accumulator memory takes at its clock edge, and copy its enables into the package
 module accum_ram_probe (
   input logic A_CLK,
   input logic A_MEN,
@@ -98,8 +117,13 @@
     foreach (cell_checks::MEMORY_NAMES[i])
       if (cell_checks::contains(path, {".", cell_checks::MEMORY_NAMES[i], "."}))
         index = i;
-    if (index >= 0)
+    if (index >= 0) begin
       cell_checks::memories_found[index]++;
+      forever begin
+        cell_checks::memory_enables[index] = '{A_MEN, A_WEN, A_REN};
+        @(A_MEN or A_WEN or A_REN);
+      end
+    end
   end
 
   always @(posedge A_CLK)
@@ -108,11 +132,43 @@
 
 endmodule
 
+// Copy the enables of both ports of a sample memory into the package
+module sample_ram_probe (
+  input logic A_MEN,
+  input logic A_WEN,
+  input logic A_REN,
+  input logic B_MEN,
+  input logic B_WEN,
+  input logic B_REN
+);
+
+  string path;
+  int index = -1;
+
+  initial begin
+    path = $sformatf("%m");
+    foreach (cell_checks::SAMPLE_MEMORY_NAMES[i])
+      if (cell_checks::contains(path, {".", cell_checks::SAMPLE_MEMORY_NAMES[i], "."}))
+        index = i;
+    if (index >= 0) begin
+      cell_checks::sample_memories_found[index]++;
+      forever begin
+        cell_checks::sample_enables[index][0] = '{A_MEN, A_WEN, A_REN};
+        cell_checks::sample_enables[index][1] = '{B_MEN, B_WEN, B_REN};
+        @(A_MEN or A_WEN or A_REN or B_MEN or B_WEN or B_REN);
+      end
+    end
+  end
+
+endmodule
+
 // Gate cells and macros keep their instance names in the RTL and in every netlist, so the probes are bound
 // to them rather than to the units.
 bind sg13g2_slgcp_1 clock_gate_probe u_clock_gate_probe (.GATE(GATE));
 bind RM_IHPSG13_1P_512x64_c2_bm_bist accum_ram_probe u_accum_ram_probe (.A_CLK(A_CLK), .A_MEN(A_MEN),
   .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR));
+bind RM_IHPSG13_2P_256x32_c2_bm_bist sample_ram_probe u_sample_ram_probe (.A_MEN(A_MEN), .A_WEN(A_WEN),
+  .A_REN(A_REN), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN));
 
 // Judge the gates and the accumulator reads in the middle of each clk cycle
 module cell_check (
@@ -156,6 +212,7 @@
   int gate_checks = 0;
   int pass_reads = 0;
   int other_reads = 0;
+  int enable_checks = 0;
   int words = 0;
   int last_word = NONE;
   logic [3:0] taken = '0;
@@ -190,6 +247,10 @@
     return value == NONE ? "none" : $sformatf("%0d", value);
   endfunction
 
+  function automatic string level(input logic value);
+    return value === 1'b1 ? "high" : value === 1'b0 ? "low" : "unknown";
+  endfunction
+
   function automatic string events();
     return {"last 256th word at ", at(last_word), ", header at ", at(header), ", word 75 at ", at(matrix_end),
             ", word 90 at ", at(record_end)};
@@ -211,8 +272,33 @@
         words = 0;
       end
     end
+    if (rst_n)
+      judge_all_enables();
   end
 
+  // A macro port must not see its write or read enable without its memory enable. The wrappers load all three
+  // on one gated edge and clear them together in a reset, so such a state means a lost reset.
+  task automatic judge_enables(input string memory, input string port, input enables_t pins);
+    enable_checks++;
+    if (pins.men === 1'b1)
+      return;
+    if (pins.wen !== 1'b0)
+      fail($sformatf("memory %s has %s_WEN %s while %s_MEN is %s at clk edge %0d", memory, port, level(pins.wen),
+                     port, level(pins.men), cycle));
+    if (pins.ren !== 1'b0)
+      fail($sformatf("memory %s has %s_REN %s while %s_MEN is %s at clk edge %0d", memory, port, level(pins.ren),
+                     port, level(pins.men), cycle));
+  endtask
+
+  task automatic judge_all_enables();
+    foreach (memory_enables[m])
+      judge_enables(MEMORY_NAMES[m], "A", memory_enables[m]);
+    foreach (sample_enables[s]) begin
+      judge_enables(SAMPLE_MEMORY_NAMES[s], "A", sample_enables[s][0]);
+      judge_enables(SAMPLE_MEMORY_NAMES[s], "B", sample_enables[s][1]);
+    end
+  endtask
+
   // Follow the record words
   task automatic follow_records();
     if (!rst_n) begin
@@ -343,6 +429,10 @@
       foreach (memories_found[m])
         if (memories_found[m] != 1)
           fail($sformatf("memory %s found %0d times in the design", MEMORY_NAMES[m], memories_found[m]));
+      foreach (sample_memories_found[s])
+        if (sample_memories_found[s] != 1)
+          fail($sformatf("memory %s found %0d times in the design", SAMPLE_MEMORY_NAMES[s],
+                         sample_memories_found[s]));
     end
     if (cycle > 0) begin
       follow_records();
@@ -352,8 +442,8 @@
   end
 
   task automatic report();
-    $display("%12.1f ns  cell checks: %0d gate checks, %0d pass reads, %0d other reads", $realtime, gate_checks,
-             pass_reads, other_reads);
+    $display("%12.1f ns  cell checks: %0d gate checks, %0d pass reads, %0d other reads, %0d enable checks",
+             $realtime, gate_checks, pass_reads, other_reads, enable_checks);
   endtask
 
 endmodule
diff -ruN a/tb/unit/sma_apb_regs_tb.sv b/tb/unit/sma_apb_regs_tb.sv
--- a/tb/unit/sma_apb_regs_tb.sv
+++ b/tb/unit/sma_apb_regs_tb.sv
@@ -115,6 +115,7 @@
     logic        enable;
     logic [3:0]  average;
     logic [7:0]  first_bin;
+    logic        window;
 
     `include "tb/apb_tasks.svh"
 
@@ -133,6 +134,7 @@
         .enable          (enable),
         .average         (average),
         .first_bin       (first_bin),
+        .window          (window),
         .record_toggle   (record_toggle),
         .record_sequence (record_sequence)
     );
@@ -141,12 +143,14 @@
     logic       model_enable = 1'b0;
     logic [3:0] model_average = 4'd0;
     logic [7:0] model_first_bin = 8'd0;
+    logic       model_window = 1'b0;
     int         record_base = 0;
 
     task automatic clear_model();
         model_enable    = 1'b0;
         model_average   = 4'd0;
         model_first_bin = 8'd0;
+        model_window    = 1'b0;
     endtask
 
     // Check the configuration outputs against the model
@@ -154,6 +158,7 @@
         check(enable === model_enable, "ENABLE output differs from the model");
         check(average === model_average, "AVERAGE output differs from the model");
         check(first_bin === model_first_bin, "FIRST_BIN output differs from the model");
+        check(window === model_window, "WINDOW output differs from the model");
     end
 
     // Check the response outputs at every edge
@@ -264,12 +269,13 @@
             if (!expected_error && index == 10'd1) begin
                 model_average   = data[3:0];
                 model_first_bin = data[15:8];
+                model_window    = data[4];
             end
             return;
         end
         case (index)
             10'd0: check(read_data == {31'd0, model_enable}, $sformatf("CTRL read 0x%08h", read_data));
-            10'd1: check(read_data == {16'd0, model_first_bin, 4'd0, model_average},
+            10'd1: check(read_data == {16'd0, model_first_bin, 3'd0, model_window, model_average},
                          $sformatf("CONFIG read 0x%08h", read_data));
             10'd2: check_status(read_data, sent, base);
             10'd3: check(read_data == ID_VALUE, $sformatf("ID read 0x%08h", read_data));
@@ -426,7 +432,7 @@
         read_register(CTRL, read_data);
         check(read_data == 32'd0 && !read_error, "CTRL reset value");
         read_register(CONFIG, read_data);
-        check(read_data == 32'd0 && !read_error, "CONFIG reset value");
+        check(read_data == 32'd0 && !read_error && window == 1'b0, "CONFIG reset value");
         read_register(STATUS, read_data);
         check(read_data == 32'd0 && !read_error, "STATUS reset value");
         read_register(ID, read_data);
@@ -434,12 +440,30 @@
 
         write_register(CONFIG, 32'hFFFF_A0FF, 1'b0, "CONFIG write with FIRST_BIN 160 refused");
         read_register(CONFIG, read_data);
-        check(read_data == 32'h0000_A00F, "CONFIG other bits not read as 0");
+        check(read_data == 32'h0000_A01F, "CONFIG other bits not read as 0");
         write_register(CONFIG, 32'h0000_A103, 1'b1, "CONFIG write with FIRST_BIN 161 accepted");
         write_register(CONFIG, 32'h0000_FF03, 1'b1, "CONFIG write with FIRST_BIN 255 accepted");
         write_register(CONFIG, 32'h0000_0000, 1'b0, "CONFIG write of 0 refused");
         write_register(CONFIG, 32'h0000_5A07, 1'b0, "CONFIG write refused");
 
+        // Set and clear WINDOW, and try each while enabled
+        write_register(CTRL, 32'h0000_0001, 1'b0, "CTRL write refused");
+        write_register(CONFIG, 32'h0000_5A17, 1'b1, "CONFIG write setting WINDOW while enabled accepted");
+        read_register(CONFIG, read_data);
+        check(read_data == 32'h0000_5A07 && window == 1'b0, "WINDOW set by a refused write");
+        write_register(CTRL, 32'h0000_0000, 1'b0, "CTRL clear refused");
+        write_register(CONFIG, 32'h0000_5A17, 1'b0, "CONFIG write setting WINDOW refused");
+        read_register(CONFIG, read_data);
+        check(read_data == 32'h0000_5A17 && window == 1'b1, "WINDOW not set or not read back");
+        write_register(CTRL, 32'h0000_0001, 1'b0, "CTRL write refused");
+        write_register(CONFIG, 32'h0000_5A07, 1'b1, "CONFIG write clearing WINDOW while enabled accepted");
+        read_register(CONFIG, read_data);
+        check(read_data == 32'h0000_5A17 && window == 1'b1, "WINDOW cleared by a refused write");
+        write_register(CTRL, 32'h0000_0000, 1'b0, "CTRL clear refused");
+        write_register(CONFIG, 32'h0000_5A07, 1'b0, "CONFIG write clearing WINDOW refused");
+        read_register(CONFIG, read_data);
+        check(read_data == 32'h0000_5A07 && window == 1'b0, "WINDOW not cleared");
+
         write_register(CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL write refused");
         read_register(CTRL, read_data);
         check(read_data == 32'h0000_0001, "CTRL other bits not read as 0");
diff -ruN a/tb/unit/sma_capture_tb.sv b/tb/unit/sma_capture_tb.sv
--- a/tb/unit/sma_capture_tb.sv
+++ b/tb/unit/sma_capture_tb.sv
@@ -5,6 +5,7 @@
 
   localparam int PARTIAL   = 40;
   localparam int SNAPSHOTS = 2;
+  localparam int IMAGES    = SNAPSHOTS + 1;
   localparam int WORDS     = PARTIAL + 256 * SNAPSHOTS;
   localparam int TIMEOUT   = 20000;
 
@@ -14,6 +15,7 @@
   logic         s_ready;
   logic [79:0]  s_data;
   logic         capture_open;
+  logic         window_flat;
   logic         wr_req;
   logic [7:0]   wr_addr;
   logic [159:0] wr_data;
@@ -24,7 +26,7 @@
   logic [159:0] rd_data;
 
   logic [79:0]  words [WORDS];
-  logic [31:0]  expect_memory [SNAPSHOTS * 5 * 256];
+  logic [31:0]  expect_memory [IMAGES * 5 * 256];
   string        cases;
 
   int           passed;
@@ -56,6 +58,7 @@
     .s_ready      (s_ready),
     .s_data       (s_data),
     .capture_open (capture_open),
+    .window_flat  (window_flat),
     .wr_req       (wr_req),
     .wr_addr      (wr_addr),
     .wr_data      (wr_data),
@@ -128,7 +131,7 @@
       if (wr_req && expect_write) begin
         index = index_queue.pop_front();
         check(wr_addr == reverse(index), $sformatf("wr_addr %02x for word %0d", wr_addr, index));
-        if (snapshot < SNAPSHOTS && capture_open) begin
+        if (snapshot < IMAGES && capture_open) begin
           for (int k = 0; k < 5; k++) begin
             check(wr_data[32*k +: 32] == expect_memory[(snapshot * 5 + k) * 256 + wr_addr],
                   $sformatf("word %0d memory %0d: %08x, expected %08x", index, k,
@@ -239,7 +242,7 @@
     failed       = 0;
     cycle        = 0;
     next_word    = 0;
-    snapshot     = SNAPSHOTS;
+    snapshot     = IMAGES;
     accepted     = 0;
     full         = 1'b0;
     done_count   = 0;
@@ -247,6 +250,7 @@
     s_valid      = 1'b0;
     s_data       = '0;
     capture_open = 1'b0;
+    window_flat  = 1'b0;
     read_window  = 1'b0;
     lane_req     = 1'b0;
     lane_addr    = '0;
@@ -302,12 +306,37 @@
       @(negedge clk);
       s_valid = 1'b0;
       repeat (3) @(negedge clk);
-      snapshot = SNAPSHOTS;
+      snapshot = IMAGES;
       check_memories(image);
       $display("capture: snapshot %0d memories checked", image);
     end
 
-    check(done_count == SNAPSHOTS, $sformatf("%0d done pulses", done_count));
+    // Capture the first snapshot again through the flat window, whose coefficient 32768 gives (x + 1) >> 1
+    for (int n = 0; n < 256; n++) begin
+      for (int k = 0; k < 5; k++) begin
+        logic signed [16:0] sample;
+        sample = 17'(signed'(words[PARTIAL + n][16*k +: 16]));
+        expect_memory[(SNAPSHOTS * 5 + k) * 256 + reverse(8'(n))] = {16'((sample + 17'sd1) >>> 1), 16'h0000};
+      end
+    end
+    next_word    = PARTIAL;
+    snapshot     = SNAPSHOTS;
+    window_flat  = 1'b1;
+    capture_open = 1'b1;
+    @(negedge clk);
+    feed(256, 20);
+    @(negedge clk);
+    s_valid = 1'b0;
+    wait_done();
+    @(negedge clk);
+    capture_open = 1'b0;
+    repeat (3) @(negedge clk);
+    snapshot = IMAGES;
+    check_memories(SNAPSHOTS);
+    window_flat = 1'b0;
+    $display("capture: flat window snapshot memories checked");
+
+    check(done_count == IMAGES, $sformatf("%0d done pulses", done_count));
     check(index_queue.size() == 0, "accepted words never written");
     $display("sma_capture_tb: %0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
diff -ruN a/tb/vicuna_sma_tb.sv b/tb/vicuna_sma_tb.sv
--- a/tb/vicuna_sma_tb.sv
+++ b/tb/vicuna_sma_tb.sv
@@ -4,7 +4,7 @@
 // The cell checks bind to cells inside the design, which sign-off allows only in an extra bench, so they
 // are compiled in with CELL_CHECKS alone.
 `ifdef CELL_CHECKS
-`include "tb/cell_checks.svh"
+`include "cell_checks.svh"
 `endif
 
 module vicuna_sma_tb;
@@ -12,14 +12,21 @@
   localparam int POINTS = 256;
   localparam int RECORD_WORDS = 91;
   localparam int MATRIX_WORDS = 75;
-  localparam int MAX_SNAPSHOTS = 24;
-  localparam int MAX_RECORDS = 8;
+  localparam int MAX_SNAPSHOTS = 48;
+  localparam int MAX_RECORDS = 12;
   localparam int LATENCY_LIMIT = 12000;
   localparam int RECORD_SPAN_LIMIT = 20000;
   localparam int READY_FALL_EDGES = 5;
   localparam real PCLK_PERIOD = 40.0;
   localparam real PCLK_PHASE = 13.7;
   localparam int FIRST_BIN_MAX = 160;
+  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_FF1F;
+  localparam int WINDOW_BIT = 4;
+  localparam int HEADER_WINDOW_BIT = 19;
+
+  // The window select must add no cycle, so the window run holds the figures measured on release 1.0
+  localparam int RELEASE_SNAPSHOT_CYCLES = 11259;
+  localparam int RELEASE_LATENCY_CYCLES = 11005;
 
   // Declare the ports
   logic clk = 1'b0;
@@ -44,7 +51,7 @@
   logic [8:0] scan_in = '0;
   logic [8:0] scan_out;
 
-  `include "tb/apb_tasks.svh"
+  `include "apb_tasks.svh"
 
   vicuna_sma dut (
     .clk         (clk),
@@ -103,6 +110,7 @@
   // Hold the vectors
   string test = "workload";
   string vectors = "";
+  string folder = "tests/cases/bench/";
   int average = 0;
   int seed = 1;
   logic [15:0] plan [3] = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
@@ -140,6 +148,7 @@
   int gap_percent = 0;
   bit interval_end [MAX_SNAPSHOTS * POINTS];
   int last_sample_cycles [$];
+  bit interval_windows [$];
   int snapshot_starts [$];
   int snapshot_start = -1;
   bit sustained = 1'b0;
@@ -243,8 +252,10 @@
     end
     if (position == POINTS - 1)
       expect_ready_low = 1'b1;
-    if (interval_end[stream_next])
+    if (interval_end[stream_next]) begin
       last_sample_cycles.push_back(cycle + 1);
+      interval_windows.push_back(config_model[WINDOW_BIT]);
+    end
     stream_next++;
   endtask
 
@@ -257,6 +268,7 @@
                  records_started - 1, word_index);
       in_record = 1'b0;
       last_sample_cycles.delete();
+      interval_windows.delete();
     end else if (r_valid) begin
       if ($isunknown(r_data))
         fail("r_data is unknown while r_valid is high");
@@ -271,6 +283,7 @@
   task automatic take_word();
     int latency;
     int offset;
+    bit window;
     logic [63:0] want;
 
     // Check the header
@@ -280,6 +293,12 @@
       if (records_started >= record_count)
         fail($sformatf("record header %s beyond the %0d expected records", hex64(r_data), record_count));
       latency = cycle - last_sample_cycles.pop_front();
+
+      // Hold the header's WINDOW to the CONFIG under which its interval ended
+      window = interval_windows.pop_front();
+      if (r_data[HEADER_WINDOW_BIT] !== window || r_data[HEADER_WINDOW_BIT - 1:0] !== '0)
+        fail($sformatf("record %0d header %s, its interval ran with WINDOW %0d", records_started, hex64(r_data),
+                       window));
       $display("%12.1f ns  record %0d header %s, latency %0d cycles", $realtime, records_started,
                hex64(r_data), latency);
       if (latency > LATENCY_LIMIT)
@@ -494,14 +513,14 @@
   // Program the registers
   function automatic logic [31:0] config_of(input int record);
     logic [63:0] header = expected[record * RECORD_WORDS];
-    return {16'h0, header[27:20], 4'h0, header[31:28]};
+    return {16'h0, header[27:20], 3'h0, header[HEADER_WINDOW_BIT], header[31:28]};
   endfunction
 
   task automatic write_config(input logic [31:0] value);
     bit refused = ctrl_model[0] || int'(value[15:8]) > FIRST_BIN_MAX;
     apb_write(CONFIG, value, refused);
     if (!refused)
-      config_model = value & 32'h0000_FF0F;
+      config_model = value & CONFIG_FIELDS;
     apb_expect(CONFIG, config_model);
   endtask
 
@@ -547,15 +566,19 @@
     $display("%12.1f ns  core reset asserted", $realtime);
   endtask
 
-  // Release inside a pclk cycle and read STATUS at once, in that cycle
-  task automatic core_reset_release();
+  function automatic string register_name(input logic [11:0] address);
+    return address == CONFIG ? "CONFIG" : address == STATUS ? "STATUS" : $sformatf("%03h", address);
+  endfunction
+
+  // Release inside a pclk cycle and read STATUS (or the given register) at once, in that cycle
+  task automatic core_reset_release(input logic [11:0] address = STATUS, input logic [31:0] value = 32'h0);
     tick();
     while ($realtime - pclk_rise < 1.0 || $realtime - pclk_rise > PCLK_PERIOD - 3.0)
       tick();
     rst_n = 1'b1;
-    $display("%12.1f ns  core reset released, STATUS read in the same pclk cycle", $realtime);
+    $display("%12.1f ns  core reset released, %s read in the same pclk cycle", $realtime, register_name(address));
     apb_immediate = 1'b1;
-    apb_expect(STATUS, 32'h0);
+    apb_expect(address, value);
   endtask
 
   task automatic apb_reset_assert();
@@ -575,17 +598,17 @@
 
   // Expect apb_pready from the fourth pclk edge after the release: three wait states for a
   // setup phase in the release cycle, two for one in the next cycle
-  task automatic apb_reset_release(input bit same_cycle);
+  task automatic apb_reset_release(input bit same_cycle, input logic [11:0] address = STATUS);
     @(posedge pclk);
     #2 presetn = 1'b1;
     if (same_cycle) begin
       #1;
-      $display("%12.1f ns  APB reset released, STATUS read in the same pclk cycle", $realtime);
+      $display("%12.1f ns  APB reset released, %s read in the same pclk cycle", $realtime, register_name(address));
       apb_immediate = 1'b1;
-      apb_expect(STATUS, 32'h0, 1'b0, 3);
+      apb_expect(address, 32'h0, 1'b0, 3);
     end else begin
-      $display("%12.1f ns  APB reset released, STATUS read in the next pclk cycle", $realtime);
-      apb_expect(STATUS, 32'h0, 1'b0, 2);
+      $display("%12.1f ns  APB reset released, %s read in the next pclk cycle", $realtime, register_name(address));
+      apb_expect(address, 32'h0, 1'b0, 2);
     end
   endtask
 
@@ -879,17 +902,99 @@
     check_status();
   endtask
 
+  // Reconfigure about 45 cycles after an interval's last sample, while its record is pending
+  task automatic reconfigure_after(input int words, input int record, input int limit);
+    wait_accepted(words, limit);
+    wait_cycles(45);
+    $display("%12.1f ns  disable, CONFIG %08h, enable", $realtime, config_of(record));
+    reconfigure(config_of(record));
+  endtask
+
+  task automatic run_window();
+    logic [31:0] settings;
+
+    // Run the flat window at N = 1, first bins 160 and 37, then at N = 16, first bins 0 and 88
+    enable(config_of(0));
+    send_interval(0, 1);
+    reconfigure_after(POINTS, 1, 1000);
+    send_interval(1, 1);
+    reconfigure_after(2 * POINTS, 2, 20000);
+    send_interval(2, 16);
+    reconfigure_after(18 * POINTS, 3, 200000);
+    send_interval(18, 16);
+
+    // Run Hann, flat, Hann on the same samples, each enabled while the record before it is pending. A CONFIG
+    // write with the next window is tried while enabled, and must be refused.
+    reconfigure_after(34 * POINTS, 4, 200000);
+    write_config(config_of(5));
+    send_interval(34, 1);
+    reconfigure_after(35 * POINTS, 5, 20000);
+    write_config(config_of(6));
+    send_interval(35, 1);
+    reconfigure_after(36 * POINTS, 6, 20000);
+    send_interval(36, 1);
+    wait_records(7, 40000);
+    check_status();
+    if (snapshot_period != RELEASE_SNAPSHOT_CYCLES || record_latency != RELEASE_LATENCY_CYCLES)
+      fail($sformatf("snapshot period %0d and record latency %0d cycles, release 1.0 has %0d and %0d",
+                     snapshot_period, record_latency, RELEASE_SNAPSHOT_CYCLES, RELEASE_LATENCY_CYCLES));
+
+    // Reset the core with the flat window during a record's matrix words and the next snapshot's transform
+    settings = config_of(7);
+    reconfigure(settings);
+    send_interval(37, 1);
+    send_words(38, POINTS, 1'b0);
+    wait_record_word(7, 30, 30000);
+    if (stream_next != 39 * POINTS)
+      fail("the snapshot after the cut record was not taken before the core reset");
+    core_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_expect(STATUS, 32'h0);
+    apb_expect(CTRL, 32'h1);
+    apb_expect(CONFIG, settings);
+    core_reset_release(CONFIG, settings);
+    apb_expect(STATUS, 32'h0);
+    send_interval(39, 1);
+    wait_records(8, 40000);
+    check_status();
+
+    // Reset the APB side with the flat window while the last snapshot of an interval is processed
+    reconfigure(config_of(9));
+    send_interval(40, 2);
+    send_interval(42, 1);
+    wait_accepted(42 * POINTS, 30000);
+    wait_cycles(100);
+    apb_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_reset_release(1'b1, CONFIG);
+    apb_expect(CTRL, 32'h0);
+    apb_expect(STATUS, 32'h0);
+    wait_records(9, 30000);
+    check_status();
+
+    // Enable without writing CONFIG, so the last interval runs on its reset value
+    if (config_of(10) != 32'h0)
+      fail("the vectors' last interval is not for CONFIG at its reset value");
+    apb_write(CTRL, 32'h1);
+    apb_expect(CTRL, 32'h1);
+    wait_records(10, 40000);
+    check_status();
+    $display("FIGURE snapshot_cycles %0d", snapshot_period);
+  endtask
+
   // Load the vectors and run
   initial begin : main
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("average=%d", average));
     void'($value$plusargs("seed=%d", seed));
     vectors = average == 0 ? test : $sformatf("%s_n%0d", test, average);
+    if (test == "window")
+      folder = "tests/cases/eco1/";
     void'($urandom(seed));
     foreach (interval_end[i])
       interval_end[i] = 1'b0;
 
-    $readmemh({"tests/cases/bench/", vectors, ".plan.hex"}, plan);
+    $readmemh({folder, vectors, ".plan.hex"}, plan);
     if (plan[0] === 16'hFFFF || $isunknown(plan[0]))
       fail($sformatf("no vectors %s for run %s", vectors, test));
     snapshot_count = int'(plan[0]);
@@ -898,9 +1003,9 @@
     if (snapshot_count > MAX_SNAPSHOTS || record_count > MAX_RECORDS || compared_words > RECORD_WORDS)
       fail($sformatf("vectors of run %s do not fit the bench", test));
     if (snapshot_count > 0)
-      $readmemh({"tests/cases/bench/", vectors, ".samples.hex"}, samples);
+      $readmemh({folder, vectors, ".samples.hex"}, samples);
     if (record_count > 0)
-      $readmemh({"tests/cases/bench/", vectors, ".records.hex"}, expected);
+      $readmemh({folder, vectors, ".records.hex"}, expected);
     $display("run %s: %0d snapshots, %0d records, %0d of %0d words compared, clk period %0.3f ns", vectors,
              snapshot_count, record_count, compared_words, RECORD_WORDS, period_ns);
     if (average != 0 && record_count > 0 && int'(config_of(0) & 32'hF) != average - 1)
@@ -918,6 +1023,7 @@
       "full_scale": watchdog_cycles = 120000;
       "idle": watchdog_cycles = 40000;
       "quarter_rate": watchdog_cycles = average == 0 ? 200000 : 800000;
+      "window": watchdog_cycles = 700000;
       default: fail($sformatf("unknown run %s", test));
     endcase
 
@@ -933,6 +1039,7 @@
       "full_scale": run_full_scale();
       "idle": run_idle();
       "quarter_rate": if (average == 0) run_quarter_rate(); else run_quarter_interval();
+      "window": run_window();
       default: ;
     endcase
 
