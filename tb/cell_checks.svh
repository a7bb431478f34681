// Checks at the design's cells

package cell_checks;

  localparam int GATES = 23;
  localparam int MEMORIES = 3;

  // Named clock gates, by instance path below the top level
  localparam string GATE_NAMES [GATES] = '{
    "u_fft.u_gate_control",
    "u_sample_ram[0].u_ram.u_gate_a",
    "u_sample_ram[1].u_ram.u_gate_a",
    "u_sample_ram[2].u_ram.u_gate_a",
    "u_sample_ram[3].u_ram.u_gate_a",
    "u_sample_ram[4].u_ram.u_gate_a",
    "u_sample_ram[0].u_ram.u_gate_b",
    "u_sample_ram[1].u_ram.u_gate_b",
    "u_sample_ram[2].u_ram.u_gate_b",
    "u_sample_ram[3].u_ram.u_gate_b",
    "u_sample_ram[4].u_ram.u_gate_b",
    "u_accumulate.u_control_gate",
    "u_accumulate.u_gate",
    "u_accum_ram[0].u_ram.u_gate",
    "u_accum_ram[1].u_ram.u_gate",
    "u_accum_ram[2].u_ram.u_gate",
    "u_band_average.u_clock_gate",
    "u_svd.u_clock_gate",
    "u_formatter.u_clock_gate",
    "u_sequencer.u_record_gate",
    "u_capture.u_gate_word",
    "u_capture.u_gate_product",
    "u_capture.u_gate_round"
  };

  localparam string MEMORY_NAMES [MEMORIES] = '{
    "u_accum_ram[0].u_ram.u_macro",
    "u_accum_ram[1].u_ram.u_macro",
    "u_accum_ram[2].u_ram.u_macro"
  };

  typedef struct packed {
    int memory;
    int address;
  } read_t;

  logic open [GATES];
  int gates_found [GATES];
  int memories_found [MEMORIES];
  read_t reads [$];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Copy the enable of a named gate cell into the package
module clock_gate_probe (
  input logic GATE
);

  string path;
  int index = -1;

  initial begin
    path = $sformatf("%m");
    foreach (cell_checks::GATE_NAMES[i])
      if (cell_checks::contains(path, {".", cell_checks::GATE_NAMES[i], ".u_cell."}))
        index = i;
    if (index >= 0) begin
      cell_checks::gates_found[index]++;
      forever begin
        cell_checks::open[index] = GATE;
        @(GATE);
      end
    end
  end

endmodule

// Queue every read that an accumulator memory takes at its clock edge
module accum_ram_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [8:0] A_ADDR
);

  string path;
  int index = -1;

  initial begin
    path = $sformatf("%m");
    foreach (cell_checks::MEMORY_NAMES[i])
      if (cell_checks::contains(path, {".", cell_checks::MEMORY_NAMES[i], "."}))
        index = i;
    if (index >= 0)
      cell_checks::memories_found[index]++;
  end

  always @(posedge A_CLK)
    if (index >= 0 && A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN === 1'b0)
      cell_checks::reads.push_back('{index, int'(A_ADDR)});

endmodule

// Gate cells and macros keep their instance names in the RTL and in every netlist, so the probes are bound
// to them rather than to the units.
bind sg13g2_slgcp_1 clock_gate_probe u_clock_gate_probe (.GATE(GATE));
bind RM_IHPSG13_1P_512x64_c2_bm_bist accum_ram_probe u_accum_ram_probe (.A_CLK(A_CLK), .A_MEN(A_MEN),
  .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR));

// Judge the gates and the accumulator reads in the middle of each clk cycle
module cell_check (
  input logic clk,
  input logic rst_n,
  input logic s_valid,
  input logic s_ready,
  input logic r_valid
);

  import cell_checks::*;

  // Gate numbers in the package's list
  localparam int TRANSFORM = 0;
  localparam int PORT_A = 1;
  localparam int PORT_B = 6;
  localparam int PASSES = 11;
  localparam int ACCUMULATOR = 13;
  localparam int AVERAGE = 16;
  localparam int SVD = 17;
  localparam int FORMAT = 18;
  localparam int RECORD = 19;
  localparam int WORD = 20;
  localparam int PRODUCT = 21;

  // Schedule figures
  localparam int POINTS = 256;
  localparam int SNAPSHOT_WORK = 11003;
  localparam int TRANSFORM_OPEN = 5;
  localparam int TRANSFORM_CYCLES = 10490;
  localparam int SVD_OPEN = 2;
  localparam int MATRIX_LAST = 75;
  localparam int RECORD_LAST = 90;
  localparam int PASS_ADDRESSES = 416;
  localparam int NONE = -1000000;

  typedef enum {CLOSED, FREE, OPEN} need_t;

  // Port events and the state of each check
  int cycle = 0;
  int gate_checks = 0;
  int pass_reads = 0;
  int other_reads = 0;
  int words = 0;
  int last_word = NONE;
  logic [3:0] taken = '0;
  int record_word = -1;
  int header = NONE;
  int matrix_end = NONE;
  int record_end = NONE;
  int early [GATES];
  read_t next_read = '{0, 0};

  initial
    foreach (early[g])
      early[g] = 0;

  // Stop the run as the bench does
  task automatic fail(input string message);
    $display("%12.1f ns  BENCH FAIL: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // Cycles a gate may open ahead of the record header
  function automatic int lead_of(input int gate);
    case (gate)
      ACCUMULATOR, ACCUMULATOR + 1, ACCUMULATOR + 2, AVERAGE, FORMAT: return 2;
      RECORD: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic string at(input int value);
    return value == NONE ? "none" : $sformatf("%0d", value);
  endfunction

  function automatic string events();
    return {"last 256th word at ", at(last_word), ", header at ", at(header), ", word 75 at ", at(matrix_end),
            ", word 90 at ", at(record_end)};
  endfunction

  // Count accepted words at the edge that takes them
  always @(posedge clk) begin
    cycle++;
    taken = {taken[2:0], rst_n && s_valid && s_ready};
    if (!rst_n) begin
      words = 0;
      last_word = NONE;
    end else if (!s_ready) begin
      words = 0;
    end else if (s_valid) begin
      words++;
      if (words == POINTS) begin
        last_word = cycle;
        words = 0;
      end
    end
  end

  // Follow the record words
  task automatic follow_records();
    if (!rst_n) begin
      record_word = -1;
      header = NONE;
      matrix_end = NONE;
      record_end = NONE;
      return;
    end
    if (!r_valid)
      return;
    if (record_word < 0) begin
      record_word = 0;
      header = cycle;
      matrix_end = NONE;
      record_end = NONE;
    end else begin
      record_word++;
    end
    if (record_word == MATRIX_LAST)
      matrix_end = cycle;
    if (record_word == RECORD_LAST) begin
      record_end = cycle;
      record_word = -1;
    end
  endtask

  // What the rule asks of a gate in this cycle
  function automatic need_t need(input int gate);
    bit snapshot = last_word != NONE && cycle > last_word && cycle < last_word + SNAPSHOT_WORK;
    bit transform = last_word != NONE && cycle >= last_word + TRANSFORM_OPEN
                    && cycle < last_word + TRANSFORM_OPEN + TRANSFORM_CYCLES;
    bit record = header != NONE && (record_end == NONE || cycle <= record_end);
    bit tail = record_end != NONE && cycle > record_end;

    if (!rst_n)
      return CLOSED;
    if (gate == TRANSFORM)
      return s_ready ? CLOSED : transform ? OPEN : snapshot ? FREE : CLOSED;
    if (gate >= PORT_A && gate < PORT_B || gate >= PASSES && gate < ACCUMULATOR)
      return s_ready ? CLOSED : snapshot ? FREE : CLOSED;
    if (gate >= PORT_B && gate < PASSES)
      return snapshot || taken[2] || taken[3] ? FREE : CLOSED;
    if (gate >= ACCUMULATOR && gate < AVERAGE)
      return record ? OPEN : tail && cycle <= record_end + 1 || snapshot ? FREE : CLOSED;
    if (gate == AVERAGE) begin
      if (!record || matrix_end != NONE && cycle > matrix_end + 1)
        return CLOSED;
      return matrix_end != NONE && cycle > matrix_end ? FREE : OPEN;
    end
    if (gate == SVD) begin
      if (record)
        return matrix_end != NONE && cycle >= matrix_end + SVD_OPEN ? OPEN : CLOSED;
      return tail && cycle <= record_end + 1 ? FREE : CLOSED;
    end
    if (gate == FORMAT)
      return record ? OPEN : tail && cycle <= record_end + 2 ? FREE : CLOSED;
    if (gate == RECORD)
      return record ? OPEN : tail && cycle <= record_end + 1 ? FREE : CLOSED;
    if (gate == WORD)
      return s_ready ? FREE : CLOSED;
    if (gate == PRODUCT)
      return taken[0] ? FREE : CLOSED;
    return taken[1] ? FREE : CLOSED;
  endfunction

  // Judge each gate against its need
  task automatic judge_gates();
    need_t wanted;
    bit no_record = header == NONE || record_end != NONE;

    foreach (GATE_NAMES[g]) begin
      wanted = need(g);
      gate_checks++;
      if (wanted == OPEN && open[g] !== 1'b1)
        fail($sformatf("clock gate %s is not open in cycle %0d (%s)", GATE_NAMES[g], cycle, events()));
      if (cycle == header && (g == AVERAGE || g == FORMAT || g == RECORD) && early[g] != lead_of(g))
        fail($sformatf("clock gate %s opened %0d cycles before the header, not %0d", GATE_NAMES[g], early[g],
                       lead_of(g)));
      if (wanted != CLOSED || open[g] === 1'b0) begin
        early[g] = 0;
      end else if (rst_n && no_record && early[g] < lead_of(g)) begin
        early[g]++;
      end else if (open[g] === 1'b1) begin
        fail($sformatf("clock gate %s is open in cycle %0d where it must be closed (%s)", GATE_NAMES[g], cycle,
                       events()));
      end else begin
        fail($sformatf("clock gate %s is unknown in cycle %0d where it must be closed (%s)", GATE_NAMES[g], cycle,
                       events()));
      end
    end
  endtask

  // With one lane, a pass reads one stream word a cycle at most, in stream order. The averager and the SVD
  // engine never read while the pass control is clocked, so that gate tells their reads apart.
  task automatic judge_reads();
    bit pass = open[PASSES] === 1'b1;

    if (cycle == last_word + 1)
      next_read = '{0, 0};
    if (reads.size() > 1)
      fail($sformatf("%0d accumulator memories read in cycle %0d, the first %0d at %0d and the second %0d at %0d",
                     reads.size(), cycle, reads[0].memory, reads[0].address, reads[1].memory, reads[1].address));
    foreach (reads[i]) begin
      if (!pass) begin
        other_reads++;
      end else if (reads[i].memory != next_read.memory || reads[i].address != next_read.address) begin
        fail($sformatf("pass read of memory %0d at %0d in cycle %0d, expected memory %0d at %0d", reads[i].memory,
                       reads[i].address, cycle, next_read.memory, next_read.address));
      end else begin
        pass_reads++;
        next_read.address += next_read.memory == 2;
        next_read.memory = (next_read.memory + 1) % MEMORIES;
      end
    end
    reads.delete();
    if (cycle == last_word + SNAPSHOT_WORK && next_read.memory != 0
        || cycle == last_word + SNAPSHOT_WORK && next_read.address != 0 && next_read.address != PASS_ADDRESSES)
      fail($sformatf("the passes stopped before memory %0d at %0d", next_read.memory, next_read.address));
  endtask

  // Find every probe, then judge each cycle
  always @(negedge clk) begin
    if (cycle == 1) begin
      foreach (gates_found[g])
        if (gates_found[g] != 1)
          fail($sformatf("clock gate %s found %0d times in the design", GATE_NAMES[g], gates_found[g]));
      foreach (memories_found[m])
        if (memories_found[m] != 1)
          fail($sformatf("memory %s found %0d times in the design", MEMORY_NAMES[m], memories_found[m]));
    end
    if (cycle > 0) begin
      follow_records();
      judge_gates();
      judge_reads();
    end
  end

  task automatic report();
    $display("%12.1f ns  cell checks: %0d gate checks, %0d pass reads, %0d other reads", $realtime, gate_checks,
             pass_reads, other_reads);
  endtask

endmodule
