diff -ruN a/tb/root_binds.svh b/tb/root_binds.svh
--- a/tb/root_binds.svh
+++ b/tb/root_binds.svh
@@ -0,0 +1,22 @@
+// Bindings of the root clock gate probes
+
+// Gate cells keep their instance names in the RTL and in a flat netlist, so their probes serve both
+bind sg13g2_slgcp_1 root_gate_probe u_root_gate_probe (.CLK(CLK), .GATE(GATE));
+
+// The units are gone from a flat netlist, so these probes exist only in the RTL, and the checks that need them
+// are left out on a netlist
+bind sma_fft root_enable_probe #(.NAME("gate")) u_root_enable_probe (.d(gate_en), .q(gate));
+bind sma_sample_ram root_enable_probe #(.PROBE("u_root_enable_probe_a"), .NAME("gate_a")) u_root_enable_probe_a (
+  .d(gate_a_en), .q(gate_a));
+bind sma_sample_ram root_enable_probe #(.PROBE("u_root_enable_probe_b"), .NAME("gate_b")) u_root_enable_probe_b (
+  .d(gate_b_en), .q(gate_b));
+bind sma_accumulate root_enable_probe #(.NAME("control_enable")) u_root_enable_probe (.d(gate_en), .q(control_enable));
+bind sma_accum_ram root_enable_probe #(.NAME("gate_enable")) u_root_enable_probe (.d(gate_en), .q(gate_enable));
+bind sma_band_average root_enable_probe #(.NAME("gate_en_q")) u_root_enable_probe (.d(gate_en), .q(gate_en_q));
+bind sma_svd root_enable_probe #(.NAME("gate_en_q")) u_root_enable_probe (.d(gate_en), .q(gate_en_q));
+bind sma_formatter root_enable_probe #(.NAME("gate_en_q")) u_root_enable_probe (.d(gate_en), .q(gate_en_q));
+bind sma_accum_ram root_memory_probe u_root_memory_probe (.request(request));
+bind sma_fft root_fft_probe u_root_fft_probe (.start(start), .rd_req(rd_req));
+bind sma_accumulate root_accumulate_probe u_root_accumulate_probe (.bin_req(bin_req));
+bind sma_lane root_lane_probe u_root_lane_probe (.issue(issue));
+bind sma_svd root_svd_probe u_root_svd_probe (.start(start), .skip(skip_q), .turn(turn));
diff -ruN a/tb/root_checks.svh b/tb/root_checks.svh
--- a/tb/root_checks.svh
+++ b/tb/root_checks.svh
@@ -0,0 +1,432 @@
+// Root clock gate checks
+
+  import root_probes::*;
+
+  typedef enum int {
+    ROOT_WINDOW, ROOT_HOLD, NESTED_ENABLE, INNER_WINDOW, MEMORY_WINDOW, FREE_CLOCK, ROOT_CHECKS
+  } root_check_t;
+  typedef logic [MOST_GATES-1:0] gates_t;
+
+  localparam string ROOT_CHECK_NAMES [ROOT_CHECKS] = '{"root window", "root hold", "nested enable", "inner window",
+                                                       "memory window", "free clock"};
+  localparam int ROOT_REPORTS = 3;
+  localparam int ENABLE_REGISTERS = 18;
+  localparam int ACCUMULATOR_MEMORIES = 3;
+
+  // SVD slot offsets of the specification's schedule
+  localparam int SVD_SLOT = 640;
+  localparam int SVD_BANDS = 12;
+  localparam int SVD_LAST = 633;
+  localparam int SVD_TERMS = 9;
+  localparam int JACOBI_FIRST = 45;
+  localparam int JACOBI_CYCLES = 51;
+  localparam int JACOBI_ROTATIONS = 9;
+  localparam int MATRIX_OFFSETS [6] = '{22, 27, 32, 36, 40, 44};
+
+  // Gates by kind and parent
+  int root_gate = -1;
+  int free_gates [$];
+  gates_t unit_mask = '0;
+  gates_t inner_mask = '0;
+  gates_t svd_mask = '0;
+  gates_t children [MOST_GATES];
+  int parent_gates [$];
+  int memory_gates [$];
+
+  // Inner gates by rule
+  int fft_operand;
+  int fft_twiddle;
+  int fft_twiddle_hold;
+  int fft_product;
+  int fft_hold;
+  int fft_out;
+  int pipeline;
+  int lane;
+  int svd_diagonal;
+  int svd_shift;
+  int svd_low;
+  int svd_terms [SVD_TERMS];
+  int svd_factor;
+  int svd_product;
+  int svd_sum;
+  int svd_load;
+  int svd_x;
+  int svd_y;
+  int svd_matrix [6];
+  int svd_vector [3][3];
+  int svd_select;
+  int svd_normal;
+  int svd_work;
+  int svd_result;
+
+  // State of the checks
+  bit root_rtl = 1'b0;
+  bit root_ready = 1'b0;
+  bit root_cells = 1'b1;
+  int root_cycles = 0;
+  int root_open_cycles = 0;
+  int root_last_open = -1;
+  int inner_openings = 0;
+  string root_case = "";
+  int root_errors [ROOT_CHECKS];
+  bit units_before = 1'b0;
+
+  // Unit events, bit k for k cycles ago
+  bit [5:0] b_reads = '0;
+  bit [5:0] a_reads = '0;
+  bit [3:0] bin_reads = '0;
+  bit [3:0] issues = '0;
+  int fft_reads = 0;
+  logic [MOST_MEMORIES-1:0] requests_before = '0;
+  logic [MOST_MEMORIES-1:0] requests_earlier = '0;
+  bit svd_start_before = 1'b0;
+  bit svd_running = 1'b0;
+  int svd_offset = 0;
+  int svd_band = 0;
+
+  // Report a fault of one check, the first few of each case in full
+  task automatic root_error(input root_check_t check, input string message);
+    if (case_name != root_case) begin
+      root_case = case_name;
+      foreach (root_errors[c])
+        root_errors[c] = 0;
+    end
+    root_errors[check]++;
+    if (root_errors[check] <= ROOT_REPORTS)
+      flag($sformatf("root check %s in cycle %0d, case %s: %s", ROOT_CHECK_NAMES[check], cycle, case_name, message));
+    else
+      deviations++;
+    if (root_errors[check] == ROOT_REPORTS)
+      $display("%12.1f ns  further faults of the %s check in case %s are counted but not shown", $realtime,
+               ROOT_CHECK_NAMES[check], case_name);
+  endtask
+
+  function automatic string state_of(input logic value);
+    return value === 1'b1 ? "open" : value === 1'b0 ? "closed" : "unknown";
+  endfunction
+
+  // Take an inner gate for a rule
+  task automatic inner_gate(input string name, output int index);
+    index = index_of(name);
+    if (index < 0 || kinds[index] != INNER)
+      fail($sformatf("no inner clock gate %s for a window rule", name));
+    inner_mask[index] = 1'b0;
+  endtask
+
+  // Give each inner gate its rule by name, and fail on an inner gate without one
+  task automatic take_rules();
+    gates_t listed = inner_mask;
+
+    inner_gate("u_fft.u_gate_operand", fft_operand);
+    inner_gate("u_fft.u_gate_twiddle", fft_twiddle);
+    inner_gate("u_fft.u_gate_twiddle_hold", fft_twiddle_hold);
+    inner_gate("u_fft.u_gate_product", fft_product);
+    inner_gate("u_fft.u_gate_hold", fft_hold);
+    inner_gate("u_fft.u_gate_out", fft_out);
+    inner_gate("u_accumulate.u_gate", pipeline);
+    inner_gate("u_accumulate.g_lane[0].g_used.u_lane.u_gate", lane);
+    inner_gate("u_svd.u_diagonal_gate", svd_diagonal);
+    inner_gate("u_svd.u_shift_gate", svd_shift);
+    inner_gate("u_svd.u_low_gate", svd_low);
+    for (int t = 0; t < SVD_TERMS; t++)
+      inner_gate($sformatf("u_svd.g_term[%0d].u_term_gate", t), svd_terms[t]);
+    inner_gate("u_svd.u_factor_gate", svd_factor);
+    inner_gate("u_svd.u_product_gate", svd_product);
+    inner_gate("u_svd.u_sum_gate", svd_sum);
+    inner_gate("u_svd.u_load_gate", svd_load);
+    inner_gate("u_svd.u_vectoring.u_x_gate", svd_x);
+    inner_gate("u_svd.u_vectoring.u_y_gate", svd_y);
+    for (int i = 0; i < 6; i++)
+      inner_gate($sformatf("u_svd.g_matrix[%0d].u_matrix_gate", i), svd_matrix[i]);
+    for (int row = 0; row < 3; row++)
+      for (int column = 0; column < 3; column++)
+        inner_gate($sformatf("u_svd.g_vector[%0d].g_column[%0d].u_vector_gate", row, column), svd_vector[row][column]);
+    inner_gate("u_svd.u_select_gate", svd_select);
+    inner_gate("u_svd.u_normal_gate", svd_normal);
+    inner_gate("u_svd.u_root.u_work_gate", svd_work);
+    inner_gate("u_svd.u_root.u_result_gate", svd_result);
+    foreach (names[g])
+      if (inner_mask[g])
+        fail($sformatf("inner clock gate %s has no window rule", names[g]));
+    inner_mask = listed;
+  endtask
+
+  // Find every probe before the first judgement
+  task automatic start_root_checks();
+    int probes = 0;
+
+    build();
+    if (names.size() > MOST_GATES)
+      fail($sformatf("%0d clock gates listed, the checks hold %0d", names.size(), MOST_GATES));
+    root_gate = index_of("u_root_gate");
+    foreach (children[g])
+      children[g] = '0;
+
+    // Sign-off's gate-level runs model the gate cells from their Liberty views, which take no probe, so
+    // there the checks stand down; wherever one gate cell has a probe, every listed gate must have one.
+    foreach (names[g])
+      probes += found[g];
+    if (probes == 0) begin
+      $display("note: no clock gate cell carries a probe, so the root checks are not judged in this run");
+      root_cells = 1'b0;
+      root_ready = 1'b1;
+      return;
+    end
+    foreach (names[g]) begin
+      if (found[g] != 1)
+        fail($sformatf("clock gate %s found %0d times in the design", names[g], found[g]));
+      case (kinds[g])
+        UNIT: unit_mask[g] = 1'b1;
+        INNER: begin
+          inner_mask[g] = 1'b1;
+          if (children[parents[g]] == '0)
+            parent_gates.push_back(parents[g]);
+          children[parents[g]][g] = 1'b1;
+          if (names[parents[g]] == "u_svd.u_clock_gate")
+            svd_mask[g] = 1'b1;
+        end
+        FREE: free_gates.push_back(g);
+        default: ;
+      endcase
+    end
+    root_rtl = registers.size() != 0;
+    if (root_rtl) begin
+      foreach (unlisted[i])
+        fail($sformatf("clock gate %s is missing from the root checks' list", unlisted[i]));
+      if (registers.size() != ENABLE_REGISTERS)
+        fail($sformatf("%0d enable registers found beside the unit gates, %0d expected", registers.size(),
+                       ENABLE_REGISTERS));
+      if (fft_found != 1 || accumulate_found != 1 || lane_found != 1 || svd_found != 1)
+        fail($sformatf("unit probes found: transform %0d, accumulation %0d, lanes %0d, SVD engine %0d, one each expected",
+                       fft_found, accumulate_found, lane_found, svd_found));
+      if (memories.size() != ACCUMULATOR_MEMORIES)
+        fail($sformatf("%0d accumulator memories found, %0d expected", memories.size(), ACCUMULATOR_MEMORIES));
+      foreach (memories[m]) begin
+        memory_gates.push_back(index_of({memories[m], ".u_gate"}));
+        if (memory_gates[m] < 0 || kinds[memory_gates[m]] != UNIT)
+          fail($sformatf("no clock gate %s.u_gate for an accumulator memory", memories[m]));
+      end
+    end else begin
+      foreach (unlisted[i])
+        $display("note: clock gate %s is not in the root checks' list", unlisted[i]);
+      $display("note: no unit of the RTL found, so the root window, the enable registers and the inner windows are not judged");
+    end
+    take_rules();
+    foreach (root_errors[c])
+      root_errors[c] = 0;
+    root_ready = 1'b1;
+  endtask
+
+  // Follow the unit events of this cycle
+  task automatic follow_units();
+    bit read_b;
+
+    b_reads = b_reads << 1;
+    a_reads = a_reads << 1;
+    bin_reads = {bin_reads[2:0], bin_read === 1'b1};
+    issues = {issues[2:0], lane_issue === 1'b1};
+    if (fft_start === 1'b1)
+      fft_reads = 0;
+    if (fft_read === 1'b1) begin
+      read_b = fft_reads % 2 == 0;
+      b_reads[0] = read_b;
+      a_reads[0] = !read_b;
+      fft_reads++;
+    end
+
+    // Step the SVD slot from a start in the cycle before
+    if (svd_start_before) begin
+      svd_running = 1'b1;
+      svd_offset = 0;
+      svd_band = 0;
+    end else if (svd_running) begin
+      if (svd_band == SVD_BANDS - 1 && svd_offset == SVD_LAST) begin
+        svd_running = 1'b0;
+      end else if (svd_offset == SVD_SLOT - 1) begin
+        svd_offset = 0;
+        svd_band++;
+      end else begin
+        svd_offset++;
+      end
+    end
+    svd_start_before = svd_start === 1'b1;
+
+    if (!rst_n) begin
+      b_reads = '0;
+      a_reads = '0;
+      bin_reads = '0;
+      issues = '0;
+      fft_reads = 0;
+      svd_start_before = 1'b0;
+      svd_running = 1'b0;
+    end
+  endtask
+
+  // The SVD engine's inner gates open at fixed offsets of each band's slot, and in the Jacobi rotations at
+  // fixed phases unless a rotation is skipped
+  function automatic gates_t svd_windows();
+    gates_t wanted = '0;
+    int o = svd_offset;
+    bit jacobi = o >= JACOBI_FIRST && o < JACOBI_FIRST + JACOBI_ROTATIONS * JACOBI_CYCLES;
+    int phase = jacobi ? (o - JACOBI_FIRST) % JACOBI_CYCLES : -1;
+    int pair = jacobi ? (o - JACOBI_FIRST) / JACOBI_CYCLES % 3 : -1;
+    bit update = jacobi && phase >= 1 && svd_skip !== 1'b1;
+    bit write_back = update && phase == JACOBI_CYCLES - 1;
+    bit first_half = phase % 2 == 1;
+
+    wanted[svd_diagonal] = o == 3;
+    wanted[svd_shift] = o == 4;
+    wanted[svd_low] = o == 5 || o == 7 || o == 9;
+    if (o >= 5 && o < 5 + SVD_TERMS)
+      wanted[svd_terms[o - 5]] = 1'b1;
+    wanted[svd_factor] = o >= 6 && o <= 41;
+    wanted[svd_product] = o >= 7 && o <= 42;
+    wanted[svd_sum] = o >= 8 && o <= 43;
+    wanted[svd_load] = phase == 0;
+    wanted[svd_x] = phase == 0 || update && (phase <= 34 || first_half && phase <= 47);
+    wanted[svd_y] = phase == 0 || update && phase <= 34;
+    for (int i = 0; i < 3; i++)
+      wanted[svd_matrix[i]] = o == MATRIX_OFFSETS[i] || write_back && pair != 2 - i;
+    for (int i = 3; i < 6; i++)
+      wanted[svd_matrix[i]] = o == MATRIX_OFFSETS[i] || write_back && pair == i - 3
+                              || update && first_half && pair != i - 3;
+    for (int row = 0; row < 3; row++)
+      for (int column = 0; column < 3; column++)
+        wanted[svd_vector[row][column]] = o == JACOBI_FIRST - 1
+                                          || update && (row == 1 ? first_half : !first_half) && pair != 2 - column;
+    wanted[svd_select] = o == 504;
+    wanted[svd_normal] = o == 505 || o == 506 && svd_turn === 1'b1;
+    wanted[svd_work] = o >= 505 && o <= 628;
+    wanted[svd_result] = o == 552 || o == 628;
+    return wanted;
+  endfunction
+
+  // Open each inner gate exactly in the cycles of its rule. The transform reads b, then a, and a read in
+  // cycle r opens the twiddle gate in r + 1 (b), the operand gate in r + 3, the twiddle hold in r + 3 (b), the
+  // product in r + 4 (b), the hold in r + 4 (a) and the output in r + 4 and r + 5 (a). The pipeline gate opens
+  // three cycles after a bin read or an issue, and the lane's gate in the cycle of an issue and the two after.
+  task automatic judge_inner_windows();
+    gates_t wanted = '0;
+    gates_t wrong;
+
+    wanted[fft_twiddle] = b_reads[1];
+    wanted[fft_operand] = b_reads[3] || a_reads[3];
+    wanted[fft_twiddle_hold] = b_reads[3];
+    wanted[fft_product] = b_reads[4];
+    wanted[fft_hold] = a_reads[4];
+    wanted[fft_out] = a_reads[4] || a_reads[5];
+    wanted[pipeline] = bin_reads[3] || issues[3];
+    wanted[lane] = issues[0] || issues[1] || issues[2];
+    if (svd_running)
+      wanted |= svd_windows();
+    inner_openings += $countones(wanted);
+    wrong = (open ^ wanted) & inner_mask;
+    if (wrong != '0 || $isunknown(open & inner_mask))
+      foreach (names[g])
+        if (inner_mask[g] && open[g] !== wanted[g])
+          root_error(INNER_WINDOW, $sformatf("clock gate %s is %s, its rule asks for %s%s", names[g], state_of(open[g]),
+                                             state_of(wanted[g]), !svd_mask[g] ? "" : svd_running
+                                             ? $sformatf(" (band %0d, offset %0d)", svd_band, svd_offset) : " (idle)"));
+  endtask
+
+  // A request keeps its accumulator memory's gate open in its cycle and the two after it, so that the
+  // macro takes it and its read data is registered. A core reset ends the window.
+  task automatic judge_memory_windows();
+    logic [MOST_MEMORIES-1:0] requests = rst_n ? memory_request : '0;
+    logic [MOST_MEMORIES-1:0] wanted = rst_n ? requests | requests_before | requests_earlier : '0;
+
+    foreach (memory_gates[m])
+      if (wanted[m] !== 1'b0 && open[memory_gates[m]] !== 1'b1)
+        root_error(MEMORY_WINDOW, $sformatf("clock gate %s is %s, %s requested in this cycle or the two before",
+                                            names[memory_gates[m]], state_of(open[memory_gates[m]]), memories[m]));
+    requests_earlier = requests_before;
+    requests_before = requests;
+  endtask
+
+  // Judge every gate in the middle of each clk cycle, where a gate's enable decides whether it passes the next
+  // edge
+  task automatic judge_root_gates();
+    bit root_open = open[root_gate] === 1'b1;
+    bit units = rst_n && |register_d;
+    gates_t allowed = '0;
+    gates_t wrong;
+
+    root_cycles++;
+    root_open_cycles += root_open;
+    if (root_open)
+      root_last_open = cycle;
+
+    // The gates on the free clock take every edge from the start, while the root gate is closed
+    if (cycle <= FREE_EDGES && open[root_gate] !== 1'b0)
+      fail($sformatf("the root gate is %s in cycle %0d, before the clocks of the gates on the free clock are counted",
+                     state_of(open[root_gate]), cycle));
+    if (cycle == FREE_EDGES)
+      foreach (free_gates[i])
+        if (clocks[free_gates[i]] != FREE_EDGES)
+          root_error(FREE_CLOCK, $sformatf("clock gate %s took %0d of the first %0d clock edges", names[free_gates[i]],
+                                           clocks[free_gates[i]], FREE_EDGES));
+
+    // The root passes the next edge if a unit gate enable is high in this cycle or was in the one before
+    if (root_rtl && root_open != (units || rst_n && units_before))
+      root_error(ROOT_WINDOW, $sformatf("the root gate is %s, unit gate enables %0d in this cycle and %0d in the one before",
+                                        state_of(open[root_gate]), units, units_before));
+    if ($isunknown(register_d))
+      foreach (registers[r])
+        if ($isunknown(register_d[r]))
+          root_error(ROOT_WINDOW, $sformatf("the gate enable into %s is unknown", registers[r]));
+
+    // Hold every unit gate and enable register behind the root while it is closed
+    if (!root_open) begin
+      if (open[root_gate] !== 1'b0)
+        root_error(ROOT_HOLD, "the root gate's enable is unknown");
+      if ((open & unit_mask) !== '0)
+        foreach (names[g])
+          if (unit_mask[g] && open[g] !== 1'b0)
+            root_error(ROOT_HOLD, $sformatf("clock gate %s is %s while the root gate is closed", names[g],
+                                            state_of(open[g])));
+      if (register_d !== register_q)
+        foreach (registers[r])
+          if (register_d[r] !== register_q[r])
+            root_error(ROOT_HOLD, $sformatf("%s takes %b over %b while the root gate is closed", registers[r],
+                                            register_d[r], register_q[r]));
+    end
+
+    // Open an inner gate only while its parent and the root pass the next edge
+    if (root_open)
+      foreach (parent_gates[i])
+        if (open[parent_gates[i]] === 1'b1)
+          allowed |= children[parent_gates[i]];
+    wrong = open & inner_mask & ~allowed;
+    if (wrong != '0)
+      foreach (names[g])
+        if (wrong[g] === 1'b1)
+          root_error(NESTED_ENABLE, $sformatf("clock gate %s is open while %s is %s and the root gate is %s", names[g],
+                                              names[parents[g]], state_of(open[parents[g]]),
+                                              state_of(open[root_gate])));
+
+    if (root_rtl) begin
+      follow_units();
+      judge_inner_windows();
+      judge_memory_windows();
+    end
+
+    // Keep the enables for the next cycle; a core reset clears the root's record of them
+    units_before = units;
+  endtask
+
+  always @(negedge clk)
+    if (cycle > 0) begin
+      if (!root_ready)
+        start_root_checks();
+      else if (root_cells)
+        judge_root_gates();
+    end
+
+  // Print the share of cycles in which the root gate passed the clock
+  task automatic root_report();
+    string mode = !root_cells ? "not judged, no gate cell probe" : root_rtl ? "RTL checks on" : "RTL checks off, no unit found";
+
+    $display("ROOT open %0d of %0d cycles", root_open_cycles, root_cycles);
+    $display("%12.1f ns  root checks: %0d gates, %0d enable registers, %0d inner gate cycles open, %s", $realtime,
+             names.size(), registers.size(), inner_openings, mode);
+  endtask
diff -ruN a/tb/root_probes.svh b/tb/root_probes.svh
--- a/tb/root_probes.svh
+++ b/tb/root_probes.svh
@@ -0,0 +1,308 @@
+// Probes of the root clock gate checks
+
+package root_probes;
+
+  typedef enum int {ROOT, UNIT, INNER, FREE} kind_t;
+
+  localparam int MOST_GATES = 128;
+  localparam int MOST_REGISTERS = 32;
+  localparam int MOST_MEMORIES = 4;
+  localparam int FREE_EDGES = 16;
+
+  // Every clock gate of the design, by instance path below the top level
+  string names [$];
+  kind_t kinds [$];
+  int parents [$];
+  int by_name [string];
+
+  // State of each gate cell: its enable, and the clock edges of the gates on the free clock from the start
+  logic [MOST_GATES-1:0] open = '0;
+  int clocks [];
+  int found [];
+  string unlisted [$];
+
+  // Enable registers beside the unit gates, found only in the RTL
+  string registers [$];
+  logic [MOST_REGISTERS-1:0] register_d = '0;
+  logic [MOST_REGISTERS-1:0] register_q = '0;
+
+  // Requests of the accumulator memories, found only in the RTL
+  string memories [$];
+  logic [MOST_MEMORIES-1:0] memory_request = '0;
+
+  // Unit events behind the inner gates' rules, found only in the RTL
+  int fft_found = 0;
+  int accumulate_found = 0;
+  int lane_found = 0;
+  int svd_found = 0;
+  logic fft_start = 1'b0;
+  logic fft_read = 1'b0;
+  logic bin_read = 1'b0;
+  logic lane_issue = 1'b0;
+  logic svd_start = 1'b0;
+  logic svd_skip = 1'b0;
+  logic svd_turn = 1'b0;
+
+  function automatic int add(input string name, input kind_t kind, input int parent);
+    by_name[name] = names.size();
+    names.push_back(name);
+    kinds.push_back(kind);
+    parents.push_back(parent);
+    return names.size() - 1;
+  endfunction
+
+  function automatic int index_of(input string name);
+    return by_name.exists(name) ? by_name[name] : -1;
+  endfunction
+
+  // List the gates with the unit gate in front of each inner gate
+  function automatic void build();
+    int root;
+    int fft;
+    int accumulate;
+    int svd;
+
+    if (names.size() != 0)
+      return;
+    root = add("u_root_gate", ROOT, -1);
+
+    // Unit gates behind the root gate
+    fft = add("u_fft.u_gate_control", UNIT, root);
+    for (int k = 0; k < 5; k++) begin
+      void'(add($sformatf("u_sample_ram[%0d].u_ram.u_gate_a", k), UNIT, root));
+      void'(add($sformatf("u_sample_ram[%0d].u_ram.u_gate_b", k), UNIT, root));
+    end
+    accumulate = add("u_accumulate.u_control_gate", UNIT, root);
+    for (int m = 0; m < 3; m++)
+      void'(add($sformatf("u_accum_ram[%0d].u_ram.u_gate", m), UNIT, root));
+    void'(add("u_band_average.u_clock_gate", UNIT, root));
+    svd = add("u_svd.u_clock_gate", UNIT, root);
+    void'(add("u_formatter.u_clock_gate", UNIT, root));
+
+    // Gates on the free clock
+    void'(add("u_sequencer.u_record_gate", FREE, -1));
+    void'(add("u_capture.u_gate_word", FREE, -1));
+    void'(add("u_capture.u_gate_product", FREE, -1));
+    void'(add("u_capture.u_gate_round", FREE, -1));
+
+    // Inner gates of the transform
+    void'(add("u_fft.u_gate_operand", INNER, fft));
+    void'(add("u_fft.u_gate_twiddle", INNER, fft));
+    void'(add("u_fft.u_gate_twiddle_hold", INNER, fft));
+    void'(add("u_fft.u_gate_product", INNER, fft));
+    void'(add("u_fft.u_gate_hold", INNER, fft));
+    void'(add("u_fft.u_gate_out", INNER, fft));
+
+    // Inner gates of the accumulation
+    void'(add("u_accumulate.u_gate", INNER, accumulate));
+    void'(add("u_accumulate.g_lane[0].g_used.u_lane.u_gate", INNER, accumulate));
+
+    // Inner gates of the SVD engine
+    void'(add("u_svd.u_diagonal_gate", INNER, svd));
+    void'(add("u_svd.u_shift_gate", INNER, svd));
+    void'(add("u_svd.u_low_gate", INNER, svd));
+    for (int t = 0; t < 9; t++)
+      void'(add($sformatf("u_svd.g_term[%0d].u_term_gate", t), INNER, svd));
+    void'(add("u_svd.u_factor_gate", INNER, svd));
+    void'(add("u_svd.u_product_gate", INNER, svd));
+    void'(add("u_svd.u_sum_gate", INNER, svd));
+    void'(add("u_svd.u_load_gate", INNER, svd));
+    void'(add("u_svd.u_vectoring.u_x_gate", INNER, svd));
+    void'(add("u_svd.u_vectoring.u_y_gate", INNER, svd));
+    for (int i = 0; i < 6; i++)
+      void'(add($sformatf("u_svd.g_matrix[%0d].u_matrix_gate", i), INNER, svd));
+    for (int row = 0; row < 3; row++)
+      for (int column = 0; column < 3; column++)
+        void'(add($sformatf("u_svd.g_vector[%0d].g_column[%0d].u_vector_gate", row, column), INNER, svd));
+    void'(add("u_svd.u_select_gate", INNER, svd));
+    void'(add("u_svd.u_normal_gate", INNER, svd));
+    void'(add("u_svd.u_root.u_work_gate", INNER, svd));
+    void'(add("u_svd.u_root.u_result_gate", INNER, svd));
+
+    clocks = new[names.size()];
+    found = new[names.size()];
+    foreach (names[g]) begin
+      clocks[g] = 0;
+      found[g] = 0;
+    end
+  endfunction
+
+  // Name the instance that holds a probe, below the bench and the design. A netlist's escaped names lose
+  // their backslash and closing space.
+  function automatic string holder(input string path, input string probe);
+    string plain = "";
+    int dots = 0;
+    int first = 0;
+    int last;
+
+    for (int i = 0; i < path.len(); i++)
+      if (path[i] != "\\" && path[i] != " ")
+        plain = {plain, path.substr(i, i)};
+    for (int i = 0; i < plain.len() && dots < 2; i++)
+      if (plain[i] == ".") begin
+        dots++;
+        first = i + 1;
+      end
+    last = plain.len() - probe.len() - 1;
+    if (last <= first || plain.substr(last, plain.len() - 1) != {".", probe})
+      return "";
+    return plain.substr(first, last - 1);
+  endfunction
+
+  // Take a gate cell by the instance path of its probe, or keep the path of a gate that the list lacks
+  function automatic int find_gate(input string path, input string probe);
+    string name = holder(path, probe);
+    int index;
+
+    build();
+    index = name.len() > 7 && name.substr(name.len() - 7, name.len() - 1) == ".u_cell"
+            ? index_of(name.substr(0, name.len() - 8)) : -1;
+    if (index >= 0)
+      found[index]++;
+    else
+      unlisted.push_back(path);
+    return index;
+  endfunction
+
+  function automatic int add_register(input string path, input string probe, input string name);
+    registers.push_back({holder(path, probe), ".", name});
+    return registers.size() < MOST_REGISTERS ? registers.size() - 1 : MOST_REGISTERS - 1;
+  endfunction
+
+  function automatic int add_memory(input string path, input string probe);
+    memories.push_back(holder(path, probe));
+    return memories.size() < MOST_MEMORIES ? memories.size() - 1 : MOST_MEMORIES - 1;
+  endfunction
+
+endpackage
+
+// Copy a gate cell's enable into the package. A gate on the free clock counts its first clock edges, which
+// shows its clock net, because the root gate is closed from the start, and stops then, since an event at
+// every edge of a gate cell slows the simulator.
+module root_gate_probe (
+  input logic CLK,
+  input logic GATE
+);
+
+  int index = -1;
+
+  initial begin
+    index = root_probes::find_gate($sformatf("%m"), "u_root_gate_probe");
+    if (index >= 0) begin
+      root_probes::open[index] = GATE;
+      if (root_probes::kinds[index] == root_probes::FREE)
+        repeat (root_probes::FREE_EDGES) begin
+          @(posedge CLK);
+          root_probes::clocks[index]++;
+        end
+    end
+  end
+
+  always @(GATE)
+    if (index >= 0)
+      root_probes::open[index] = GATE;
+
+endmodule
+
+// Copy the D and Q of a unit's enable register
+module root_enable_probe #(
+  parameter string PROBE = "u_root_enable_probe",
+  parameter string NAME = ""
+) (
+  input logic d,
+  input logic q
+);
+
+  int index = -1;
+
+  initial begin
+    index = root_probes::add_register($sformatf("%m"), PROBE, NAME);
+    root_probes::register_d[index] = d;
+    root_probes::register_q[index] = q;
+  end
+
+  always @(d or q)
+    if (index >= 0) begin
+      root_probes::register_d[index] = d;
+      root_probes::register_q[index] = q;
+    end
+
+endmodule
+
+// Copy the requests of an accumulator memory
+module root_memory_probe (
+  input logic request
+);
+
+  int index = -1;
+
+  initial begin
+    index = root_probes::add_memory($sformatf("%m"), "u_root_memory_probe");
+    root_probes::memory_request[index] = request;
+  end
+
+  always @(request)
+    if (index >= 0)
+      root_probes::memory_request[index] = request;
+
+endmodule
+
+// Copy the transform's start and read requests
+module root_fft_probe (
+  input logic start,
+  input logic [4:0] rd_req
+);
+
+  initial
+    root_probes::fft_found++;
+
+  always @(start or rd_req) begin
+    root_probes::fft_start = start;
+    root_probes::fft_read = |rd_req;
+  end
+
+endmodule
+
+// Copy the bin reads of the accumulation passes
+module root_accumulate_probe (
+  input logic [4:0] bin_req
+);
+
+  initial
+    root_probes::accumulate_found++;
+
+  always @(bin_req)
+    root_probes::bin_read = |bin_req;
+
+endmodule
+
+// Copy the issues of a product lane
+module root_lane_probe (
+  input logic issue
+);
+
+  initial
+    root_probes::lane_found++;
+
+  always @(issue)
+    root_probes::lane_issue = issue;
+
+endmodule
+
+// Copy the SVD engine's start and the two data-dependent conditions of its gates
+module root_svd_probe (
+  input logic start,
+  input logic skip,
+  input logic turn
+);
+
+  initial
+    root_probes::svd_found++;
+
+  always @(start or skip or turn) begin
+    root_probes::svd_start = start;
+    root_probes::svd_skip = skip;
+    root_probes::svd_turn = turn;
+  end
+
+endmodule
diff -ruN a/tb/vicuna_sma_tb.sv b/tb/vicuna_sma_tb.sv
--- a/tb/vicuna_sma_tb.sv
+++ b/tb/vicuna_sma_tb.sv
@@ -7,6 +7,13 @@
 `include "cell_checks.svh"
 `endif
 
+// The root clock gate checks bind to cells and units inside the design, which sign-off allows only in an
+// extra bench, so their bindings come with CELL_CHECKS. Without them the checks print a note and stand down.
+`include "root_probes.svh"
+`ifdef CELL_CHECKS
+`include "root_binds.svh"
+`endif
+
 module vicuna_sma_tb;
 
   localparam int POINTS = 256;
@@ -25,6 +32,7 @@
   localparam int HEADER_WINDOW_BIT = 19;
   localparam int HEADER_LARGE_BIT = 18;
   localparam string LARGE_FOLDER = "tests/cases/eco2/";
+  localparam string ROOT_FOLDER = "tests/cases/lp/";
 
   // The window select must add no cycle, so the window run holds the figures measured on release 1.0
   localparam int RELEASE_SNAPSHOT_CYCLES = 11259;
@@ -150,6 +158,8 @@
   int stream_next = 0;
   int stream_limit = 0;
   int gap_percent = 0;
+  int word_gap = 0;
+  int gap_left = 0;
   bit interval_end [MAX_SNAPSHOTS * POINTS];
   int last_sample_cycles [$];
   bit interval_windows [$];
@@ -172,6 +182,7 @@
   int record_latency = -1;
   int word_offsets [RECORD_WORDS];
   bit offsets_known = 1'b0;
+  int last_word_cycle = -1;
   logic [15:0] header_sequence = '0;
 
   // Track the APB driver
@@ -200,6 +211,8 @@
     return $sformatf("%016h", value);
   endfunction
 
+  `include "root_checks.svh"
+
   // Sample the ports mid-cycle, where every registered output is stable
   always @(negedge clk) begin
     if (cycle > 0) begin
@@ -235,7 +248,9 @@
     bit present;
     int position;
 
-    present = stream_next < stream_limit && ($urandom_range(99) >= gap_percent);
+    present = stream_next < stream_limit && ($urandom_range(99) >= gap_percent) && gap_left == 0;
+    if (gap_left > 0)
+      gap_left--;
     if (present)
       s_data = samples[stream_next];
     else if (gap_percent != 0)
@@ -246,6 +261,7 @@
     if (!(present && s_ready && rst_n))
       return;
 
+    gap_left = word_gap;
     position = stream_next % POINTS;
     if (position == 0) begin
       if (sustained && snapshot_start >= 0) begin
@@ -368,6 +384,7 @@
       status_records++;
       status_sequence = int'(header_sequence);
       last_completion = $realtime;
+      last_word_cycle = cycle;
       if (record_errors != 0)
         fail($sformatf("record %0d has %0d wrong values", records_started - 1, record_errors));
       $display("%12.1f ns  record %0d complete, %0d words compared, last word at offset %0d",
@@ -1141,6 +1158,219 @@
     $display("FIGURE snapshot_cycles %0d", snapshot_period);
   endtask
 
+  // Root gate run: each case starts with the root gate closed and ends when it has closed again
+  localparam int ROOT_CLOSED_CYCLES = 4;
+  localparam int ROOT_CLOSE_LIMIT = 20000;
+  localparam int RECORD_LIMIT = 3 * 12000;
+  localparam int LAST_OPEN_AFTER_RECORD = 2;
+  localparam int TRANSFORM_DELAY = 2000;
+
+  int ready_rise = -1;
+  bit ready_before = 1'b0;
+  int case_open_from = 0;
+  int case_cycles_from = 0;
+
+  // Note the cycle in which s_ready rises
+  always @(negedge clk) begin
+    if (s_ready === 1'b1 && !ready_before)
+      ready_rise = cycle;
+    ready_before = s_ready === 1'b1;
+  end
+
+  task automatic wait_root_closed(input int limit, input string reason);
+    int deadline = cycle + limit;
+    int closed = 0;
+
+    // Without gate probes, wait as long as the root gate may take to close
+    if (!root_cells) begin
+      repeat (limit)
+        tick();
+      return;
+    end
+    while (closed < ROOT_CLOSED_CYCLES) begin
+      if (cycle > deadline) begin
+        flag($sformatf("case %s: the root gate did not close within %0d cycles %s", case_name, limit, reason));
+        return;
+      end
+      tick();
+      closed = open[root_gate] === 1'b0 ? closed + 1 : 0;
+    end
+  endtask
+
+  task automatic begin_root_case(input string name);
+    begin_case(name);
+    if (root_cells && open[root_gate] !== 1'b0)
+      flag($sformatf("case %s: the root gate is not closed at the start (%b)", name, open[root_gate]));
+    case_open_from = root_open_cycles;
+    case_cycles_from = root_cycles;
+  endtask
+
+  task automatic end_root_case();
+    wait_root_closed(ROOT_CLOSE_LIMIT, "after the case's last record");
+    $display("%12.1f ns  case %s: root gate open %0d of %0d cycles", $realtime, case_name,
+             root_open_cycles - case_open_from, root_cycles - case_cycles_from);
+    end_case();
+  endtask
+
+  // The first word of a snapshot must be taken at the edge after s_ready rises
+  task automatic check_first_word(input int snapshot, input string after);
+    wait_accepted(snapshot * POINTS + 1, 20000);
+    if (snapshot_starts[snapshot_starts.size() - 1] != ready_rise + 1)
+      flag($sformatf("case %s: the first word was taken at edge %0d, s_ready rose in cycle %0d %s", case_name,
+                     snapshot_starts[snapshot_starts.size() - 1], ready_rise, after));
+    $display("%12.1f ns  first word taken at edge %0d, in the first cycle of s_ready %s", $realtime,
+             snapshot_starts[snapshot_starts.size() - 1], after);
+  endtask
+
+  task automatic send_gapped(input int snapshot, input int gap);
+    $display("%12.1f ns  snapshot %0d with %0d idle cycles after each word", $realtime, snapshot, gap);
+    word_gap = gap;
+    send_interval(snapshot, 1);
+    wait_accepted((snapshot + 1) * POINTS, (gap + 1) * POINTS + 1000);
+    word_gap = 0;
+  endtask
+
+  task automatic disable_core();
+    apb_write(CTRL, 32'h0);
+    wait_cycles(2 * READY_FALL_EDGES);
+  endtask
+
+  task automatic run_root();
+    int opened;
+
+    // Single words 1, 2 and 3 cycles apart; a gap of 3 is the first that closes the root gate between words
+    enable(config_of(0));
+    for (int gap = 1; gap <= 3; gap++) begin
+      begin_root_case($sformatf("gap_%0d", gap));
+      send_gapped(gap - 1, gap);
+      wait_records(gap, RECORD_LIMIT);
+      check_status();
+      end_root_case();
+    end
+
+    // The first and last four words 1,000 cycles apart
+    begin_root_case("gap_1000");
+    word_gap = 1000;
+    send_interval(3, 1);
+    wait_accepted(3 * POINTS + 4, 6000);
+    word_gap = 0;
+    wait_accepted(4 * POINTS - 5, 2000);
+    word_gap = 1000;
+    wait_accepted(4 * POINTS, 6000);
+    word_gap = 0;
+    wait_records(4, RECORD_LIMIT);
+    check_status();
+    end_root_case();
+
+    // A word waiting when ENABLE is set
+    begin_root_case("first_after_enable");
+    disable_core();
+    write_config(config_of(4));
+    send_interval(4, 1);
+    apb_write(CTRL, 32'h1);
+    check_first_word(4, "after ENABLE was set");
+    wait_records(5, RECORD_LIMIT);
+    check_status();
+    end_root_case();
+
+    // A word waiting when the core reset ends
+    begin_root_case("first_after_core_reset");
+    if (config_of(5) != config_model)
+      fail("the vectors' core reset case is not for the CONFIG before it");
+    core_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_expect(STATUS, 32'h0);
+    send_interval(5, 1);
+    core_reset_release();
+    check_first_word(5, "after the core reset");
+    wait_records(6, RECORD_LIMIT);
+    check_status();
+    end_root_case();
+
+    // A word waiting when ENABLE is set after an APB reset
+    begin_root_case("first_after_apb_reset");
+    apb_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_reset_release(1'b0);
+    apb_expect(CTRL, 32'h0);
+    wait_cycles(2 * READY_FALL_EDGES);
+    send_interval(6, 1);
+    enable(config_of(6));
+    check_first_word(6, "after the APB reset");
+    wait_records(7, RECORD_LIMIT);
+    check_status();
+    end_root_case();
+
+    // The formatter's enable falls in the second cycle after a record's last word, so with nothing else
+    // running the root gate is open in that cycle and closed from the next
+    begin_root_case("last_word_alone");
+    disable_core();
+    write_config(config_of(7));
+    apb_write(CTRL, 32'h1);
+    send_interval(7, 2);
+    wait_records(8, 2 * RECORD_LIMIT);
+    wait_root_closed(ROOT_CLOSE_LIMIT, "after the record");
+    if (root_cells && root_last_open != last_word_cycle + LAST_OPEN_AFTER_RECORD)
+      flag($sformatf("case %s: the root gate was last open %0d cycles after the record's last word, not %0d",
+                     case_name, root_last_open - last_word_cycle, LAST_OPEN_AFTER_RECORD));
+    $display("%12.1f ns  root gate last open %0d cycles after the record's last word", $realtime,
+             root_last_open - last_word_cycle);
+    end_root_case();
+
+    // Drop an interval in its first transform by a disable, then start a fresh one
+    begin_root_case("disable_mid_transform");
+    disable_core();
+    write_config(config_of(8));
+    apb_write(CTRL, 32'h1);
+    send_words(9, POINTS, 1'b0);
+    wait_accepted(10 * POINTS, 2000);
+    wait_cycles(TRANSFORM_DELAY);
+    $display("%12.1f ns  disable in the transform", $realtime);
+    apb_write(CTRL, 32'h0);
+    wait_root_closed(ROOT_CLOSE_LIMIT, "after the disable");
+    send_interval(10, 2);
+    apb_write(CTRL, 32'h1);
+    wait_records(9, 2 * RECORD_LIMIT);
+    check_status();
+    end_root_case();
+
+    // Drop an interval in its first transform by an APB reset, then start a fresh one
+    begin_root_case("apb_reset_mid_transform");
+    disable_core();
+    write_config(config_of(9));
+    apb_write(CTRL, 32'h1);
+    send_words(12, POINTS, 1'b0);
+    wait_accepted(13 * POINTS, 2000);
+    wait_cycles(TRANSFORM_DELAY);
+    $display("%12.1f ns  APB reset in the transform", $realtime);
+    apb_reset_assert();
+    repeat (4) @(posedge pclk);
+    apb_reset_release(1'b0);
+    apb_expect(CTRL, 32'h0);
+    wait_root_closed(ROOT_CLOSE_LIMIT, "after the APB reset");
+    send_interval(13, 2);
+    enable(config_of(9));
+    wait_records(10, 2 * RECORD_LIMIT);
+    check_status();
+    end_root_case();
+
+    // Clear ENABLE and set it again while the block waits for samples, which must leave the root gate closed
+    begin_root_case("enable_toggle");
+    opened = root_open_cycles;
+    disable_core();
+    write_config(config_of(10));
+    apb_write(CTRL, 32'h1);
+    wait_ready(1000, "after the enable");
+    wait_cycles(20);
+    if (root_open_cycles != opened)
+      flag($sformatf("case %s: the root gate opened in %0d cycles while ENABLE was cleared and set again",
+                     case_name, root_open_cycles - opened));
+    send_interval(15, 1);
+    wait_records(11, RECORD_LIMIT);
+    check_status();
+    end_root_case();
+  endtask
+
   // Load the vectors and run
   initial begin : main
     void'($value$plusargs("test=%s", test));
@@ -1151,6 +1381,8 @@
       folder = "tests/cases/eco1/";
     if (test == "large")
       folder = LARGE_FOLDER;
+    if (test == "root")
+      folder = ROOT_FOLDER;
     case_name = vectors;
     void'($urandom(seed));
     foreach (interval_end[i])
@@ -1170,7 +1402,7 @@
       $readmemh({folder, vectors, ".records.hex"}, expected);
 
     // Give the headers of the earlier runs the LARGE that the model finds in their samples
-    if (record_count > 0 && folder != LARGE_FOLDER) begin
+    if (record_count > 0 && folder != LARGE_FOLDER && folder != ROOT_FOLDER) begin
       foreach (large_flags[r])
         large_flags[r] = 4'hF;
       $readmemh({LARGE_FOLDER, vectors, ".large.hex"}, large_flags);
@@ -1204,6 +1436,7 @@
       "quarter_rate": watchdog_cycles = average == 0 ? 200000 : 800000;
       "window": watchdog_cycles = 700000;
       "large": watchdog_cycles = 1600000;
+      "root": watchdog_cycles = 700000;
       default: fail($sformatf("unknown run %s", test));
     endcase
 
@@ -1221,6 +1454,7 @@
       "quarter_rate": if (average == 0) run_quarter_rate(); else run_quarter_interval();
       "window": run_window();
       "large": run_large();
+      "root": run_root();
       default: ;
     endcase
 
@@ -1233,6 +1467,7 @@
       fail("an interval ended without its record");
     if (record_latency >= 0)
       $display("FIGURE record_latency_cycles %0d", record_latency);
+    root_report();
     if (deviations != 0)
       fail($sformatf("%0d deviations reported above", deviations));
 `ifdef CELL_CHECKS
