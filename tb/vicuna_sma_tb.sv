// Top-level testbench of vicuna_sma
`timescale 1ns / 1ps

// The cell checks bind to cells inside the design, which sign-off allows only in an extra bench, so they
// are compiled in with CELL_CHECKS alone.
`ifdef CELL_CHECKS
`include "tb/cell_checks.svh"
`endif

module vicuna_sma_tb;

  localparam int POINTS = 256;
  localparam int RECORD_WORDS = 91;
  localparam int MATRIX_WORDS = 75;
  localparam int MAX_SNAPSHOTS = 24;
  localparam int MAX_RECORDS = 8;
  localparam int LATENCY_LIMIT = 12000;
  localparam int RECORD_SPAN_LIMIT = 20000;
  localparam int READY_FALL_EDGES = 5;
  localparam real PCLK_PERIOD = 40.0;
  localparam real PCLK_PHASE = 13.7;
  localparam int FIRST_BIN_MAX = 160;

  // Declare the ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic s_valid = 1'b0;
  logic s_ready;
  logic [79:0] s_data = '0;
  logic r_valid;
  logic [63:0] r_data;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  `include "tb/apb_tasks.svh"

  vicuna_sma dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .s_valid     (s_valid),
    .s_ready     (s_ready),
    .s_data      (s_data),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The core reset as the ports and the core take it (below)
  logic core_taken_n;

`ifdef CELL_CHECKS
  // Check the clock gates and the accumulator reads at their cells
  cell_check u_cell_check (
    .clk     (clk),
    .rst_n   (core_taken_n),
    .s_valid (s_valid),
    .s_ready (s_ready),
    .r_valid (r_valid)
  );
`endif

  // Generate both clocks
  real period_ns = 8.333;
  realtime pclk_rise = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      if (pclk)
        pclk_rise = $realtime;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Hold the vectors
  string test = "workload";
  string vectors = "";
  int average = 0;
  int seed = 1;
  logic [15:0] plan [3] = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
  logic [79:0] samples [MAX_SNAPSHOTS * POINTS];
  logic [63:0] expected [MAX_RECORDS * RECORD_WORDS];
  int snapshot_count = 0;
  int record_count = 0;
  int compared_words = 0;
  int watchdog_cycles = 100000;

  // Count edges since the core reset. The ports and the core take rst_n at once in releases 1.0 to 1.5, and
  // at the rising edge of clk that +reset_edge gives after it falls in release 1.6 (3). Test mode and the
  // chip reset, with presetn also low, act at once in every release.
  int cycle = 0;
  int since_release = 0;
  int since_fall = 0;
  int reset_edge = 0;
  bit taken_at_once = 1'b1;

  initial
    void'($value$plusargs("reset_edge=%d", reset_edge));

  always @(rst_n or presetn or test_mode)
    if (rst_n)
      taken_at_once = 1'b0;
    else if (reset_edge == 0 || test_mode || !presetn)
      taken_at_once = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n)
      since_fall <= 0;
    else if (since_fall < 7)
      since_fall <= since_fall + 1;
    if (!rst_n && (taken_at_once || since_fall + 1 >= reset_edge))
      since_release <= 0;
    else if (rst_n && since_release < 2)
      since_release <= since_release + 1;
  end

  // The core's reset as the ports take it
  assign core_taken_n = rst_n || !(taken_at_once || since_fall >= reset_edge);

  // Model the registers
  logic [31:0] ctrl_model = '0;
  logic [31:0] config_model = '0;
  int disable_cycle = 0;
  bit late_ready_flagged = 1'b0;
  int status_records = 0;
  int status_sequence = 0;
  realtime last_completion = -1.0e9;

  // Track the sample stream
  int stream_next = 0;
  int stream_limit = 0;
  int gap_percent = 0;
  bit interval_end [MAX_SNAPSHOTS * POINTS];
  int last_sample_cycles [$];
  int snapshot_starts [$];
  int snapshot_start = -1;
  bit sustained = 1'b0;
  int snapshot_period = -1;
  bit expect_ready_low = 1'b0;
  bit hold_ready = 1'b0;

  // Track the record stream
  bit in_record = 1'b0;
  int records_started = 0;
  int records_done = 0;
  int record_base = 0;
  int word_index = 0;
  int header_cycle = 0;
  int record_errors = 0;
  int record_latency = -1;
  int word_offsets [RECORD_WORDS];
  bit offsets_known = 1'b0;
  logic [15:0] header_sequence = '0;

  // Track the APB driver
  bit apb_immediate = 1'b0;
  realtime apb_free_at = -1.0;
  int apb_done_cycle = 0;

  task automatic fail(input string message);
    $display("%12.1f ns  BENCH FAIL: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // Report a timing deviation and go on, so that one run shows every fault; the run fails at its end
  int deviations = 0;

  task automatic flag(input string message);
    $display("%12.1f ns  ERROR: %s", $realtime, message);
    deviations++;
  endtask

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // Sample the ports mid-cycle, where every registered output is stable
  always @(negedge clk) begin
    if (cycle > 0) begin
      check_controls();
      drive_stream();
      watch_records();
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test, watchdog_cycles));
    end
  end

  task automatic check_controls();
    if ($isunknown(s_ready) || $isunknown(r_valid))
      fail("s_ready or r_valid is unknown");
    if (expect_ready_low && s_ready)
      fail("s_ready still high in the cycle after the 256th word of a snapshot");
    if (since_release <= 1 && s_ready)
      fail("s_ready high during the core reset or in the first cycle after it");
    if (!ctrl_model[0] && cycle >= disable_cycle + READY_FALL_EDGES && s_ready) begin
      if (cycle >= disable_cycle + 4 * READY_FALL_EDGES)
        fail($sformatf("s_ready still high %0d cycles after ENABLE was cleared", cycle - disable_cycle));
      if (!late_ready_flagged)
        flag($sformatf("s_ready high %0d cycles after ENABLE was cleared", cycle - disable_cycle));
      late_ready_flagged = 1'b1;
    end
    if (hold_ready && !s_ready)
      fail("s_ready fell while the block was enabled and waiting for samples");
    expect_ready_low = 1'b0;
  endtask

  // Present the next word. It is taken at the next edge, so acceptance is known here.
  task automatic drive_stream();
    bit present;
    int position;

    present = stream_next < stream_limit && ($urandom_range(99) >= gap_percent);
    if (present)
      s_data = samples[stream_next];
    else if (gap_percent != 0)
      s_data = 80'({$urandom(), $urandom(), $urandom()});
    s_valid = present;
    if (!present)
      sustained = 1'b0;
    if (!(present && s_ready && core_taken_n))
      return;

    position = stream_next % POINTS;
    if (position == 0) begin
      if (sustained && snapshot_start >= 0) begin
        if (snapshot_period < 0)
          snapshot_period = cycle + 1 - snapshot_start;
        else if (cycle + 1 - snapshot_start != snapshot_period)
          fail($sformatf("snapshot period %0d cycles, earlier %0d", cycle + 1 - snapshot_start, snapshot_period));
      end
      snapshot_start = cycle + 1;
      snapshot_starts.push_back(cycle + 1);
      sustained = 1'b1;
    end
    if (position == POINTS - 1)
      expect_ready_low = 1'b1;
    if (interval_end[stream_next])
      last_sample_cycles.push_back(cycle + 1);
    stream_next++;
  endtask

  task automatic watch_records();
    if (since_release == 0) begin
      if (r_valid)
        fail("r_valid high while the core is in reset");
      if (in_record)
        $display("%12.1f ns  record %0d cut by the core reset after %0d words", $realtime,
                 records_started - 1, word_index);
      in_record = 1'b0;
      last_sample_cycles.delete();
    end else if (r_valid) begin
      if ($isunknown(r_data))
        fail("r_data is unknown while r_valid is high");
      take_word();
    end else if (r_data !== '0) begin
      fail($sformatf("r_data is %s while r_valid is low", hex64(r_data)));
    end
    if (in_record && cycle - header_cycle > RECORD_SPAN_LIMIT)
      fail($sformatf("record %0d stopped after %0d words", records_started - 1, word_index));
  endtask

  task automatic take_word();
    int latency;
    int offset;
    logic [63:0] want;

    // Check the header
    if (!in_record) begin
      if (last_sample_cycles.size() == 0)
        fail($sformatf("record header %s with no completed interval", hex64(r_data)));
      if (records_started >= record_count)
        fail($sformatf("record header %s beyond the %0d expected records", hex64(r_data), record_count));
      latency = cycle - last_sample_cycles.pop_front();
      $display("%12.1f ns  record %0d header %s, latency %0d cycles", $realtime, records_started,
               hex64(r_data), latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      if (record_latency < 0)
        record_latency = latency;
      else if (latency != record_latency)
        fail($sformatf("record latency %0d cycles, earlier %0d", latency, record_latency));
      record_base = records_started * RECORD_WORDS;
      records_started++;
      in_record = 1'b1;
      word_index = 0;
      header_cycle = cycle;
      record_errors = 0;
      header_sequence = r_data[47:32];
    end

    // Check the word offset
    offset = cycle - header_cycle;
    if (word_index > 0) begin
      if (!offsets_known)
        word_offsets[word_index] = offset;
      else if (offset != word_offsets[word_index])
        fail($sformatf("record %0d word %0d at offset %0d, earlier %0d", records_started - 1, word_index,
                       offset, word_offsets[word_index]));
    end

    // Compare the value
    want = expected[record_base + word_index];
    if (word_index < compared_words && r_data !== want) begin
      $display("%12.1f ns  record %0d word %0d: expected %s, got %s", $realtime, records_started - 1,
               word_index, hex64(want), hex64(r_data));
      record_errors++;
    end
    if (word_index >= 1 && word_index <= MATRIX_WORDS)
      for (int k = 0; k < 4; k++)
        if (r_data[16 * k + 10 +: 5] == 5'h1F) begin
          $display("%12.1f ns  record %0d word %0d: value %0d is infinity or NaN (%04h)", $realtime,
                   records_started - 1, word_index, k, r_data[16 * k +: 16]);
          record_errors++;
        end
    word_index++;

    // Close the record
    if (word_index == RECORD_WORDS) begin
      in_record = 1'b0;
      offsets_known = 1'b1;
      records_done++;
      // A record that completes after rst_n falls is never counted once RECORDS clears
      if (rst_n) begin
        status_records++;
        status_sequence = int'(header_sequence);
      end
      last_completion = $realtime;
      if (record_errors != 0)
        fail($sformatf("record %0d has %0d wrong values", records_started - 1, record_errors));
      $display("%12.1f ns  record %0d complete, %0d words compared, last word at offset %0d",
               $realtime, records_started - 1, compared_words, offset);
    end
  endtask

  // Step just after a clk edge, away from the monitor
  task automatic tick();
    @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_accepted(input int words, input int limit);
    int deadline = cycle + limit;
    while (stream_next < words) begin
      if (cycle > deadline)
        fail($sformatf("word %0d not accepted within %0d cycles (s_ready stuck low)", words, limit));
      tick();
    end
  endtask

  task automatic wait_records(input int count, input int limit);
    int deadline = cycle + limit;
    while (records_done < count) begin
      if (cycle > deadline)
        fail($sformatf("record %0d not complete within %0d cycles", count - 1, limit));
      tick();
    end
  endtask

  task automatic wait_record_word(input int record, input int words, input int limit);
    int deadline = cycle + limit;
    while (!(records_started == record + 1 && in_record && word_index >= words)) begin
      if (cycle > deadline)
        fail($sformatf("word %0d of record %0d not seen within %0d cycles", words, record, limit));
      tick();
    end
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target)
      tick();
  endtask

  task automatic wait_ready(input int limit, input string reason);
    int deadline = cycle + limit;
    while (!s_ready) begin
      if (cycle > deadline)
        fail($sformatf("s_ready not raised within %0d cycles %s", limit, reason));
      tick();
    end
  endtask

  // Measure from the last snapshot start to the edge at which s_ready would take the next word
  task automatic ready_period(output int period);
    wait_ready(20000, "after a snapshot");
    period = cycle + 1 - snapshot_starts[snapshot_starts.size() - 1];
  endtask

  // Queue sample words
  task automatic send_words(input int snapshot, input int words, input bit ends_interval);
    int first = snapshot * POINTS;
    int last = first + words - 1;

    if (last >= snapshot_count * POINTS)
      fail($sformatf("run %s needs snapshot %0d, the vectors have %0d", test, last / POINTS, snapshot_count));
    tick();
    if (ends_interval)
      interval_end[last] = 1'b1;
    if (stream_limit != first)
      stream_next = first;
    stream_limit = last + 1;
  endtask

  task automatic send_interval(input int snapshot, input int snapshots);
    send_words(snapshot, snapshots * POINTS, 1'b1);
  endtask

  task automatic stop_stream();
    tick();
    stream_limit = stream_next;
  endtask

  // Run one APB transfer, its setup phase now or after the next pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data, output logic error, output int waits);
    if (!apb_immediate && $realtime != apb_free_at) begin
      @(posedge pclk);
      #1;
    end
    apb_immediate = 1'b0;

    apb_setup(write, address, write ? value : '0);
    @(posedge pclk);
    #1;
    apb_access();

    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in the access to %03h", address));
      waits++;
      if (waits > 8)
        fail($sformatf("APB access to %03h not ready after %0d pclk cycles", address, waits));
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("unknown APB response from %03h", address));

    @(posedge pclk);
    apb_done_cycle = cycle;
    #1;
    apb_release();
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit refused = 1'b0,
                           input int waits_expected = 0);
    logic [31:0] unused;
    logic error;
    int waits;

    apb_transfer(1'b1, address, value, unused, error, waits);
    if (error !== refused)
      fail($sformatf("write of %08h to %03h: pslverr %b, expected %b", value, address, error, refused));
    if (waits != waits_expected)
      flag($sformatf("write to %03h took %0d wait states, expected %0d", address, waits, waits_expected));
    if (!refused && address[11:2] == CTRL[11:2]) begin
      if (ctrl_model[0] && !value[0]) begin
        disable_cycle = apb_done_cycle;
        late_ready_flagged = 1'b0;
        sustained = 1'b0;
      end
      ctrl_model = {31'b0, value[0]};
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input bit refused = 1'b0,
                            input int waits_expected = 0);
    logic [31:0] data;
    logic error;
    int waits;

    apb_transfer(1'b0, address, '0, data, error, waits);
    if (error !== refused)
      fail($sformatf("read of %03h: pslverr %b, expected %b", address, error, refused));
    if (waits != waits_expected)
      flag($sformatf("read of %03h took %0d wait states, expected %0d", address, waits, waits_expected));
    if (data !== value)
      fail($sformatf("read of %03h returned %08h, expected %08h", address, data, value));
  endtask

  // Program the registers
  function automatic logic [31:0] config_of(input int record);
    logic [63:0] header = expected[record * RECORD_WORDS];
    return {16'h0, header[27:20], 4'h0, header[31:28]};
  endfunction

  task automatic write_config(input logic [31:0] value);
    bit refused = ctrl_model[0] || int'(value[15:8]) > FIRST_BIN_MAX;
    apb_write(CONFIG, value, refused);
    if (!refused)
      config_model = value & 32'h0000_FF0F;
    apb_expect(CONFIG, config_model);
  endtask

  task automatic enable(input logic [31:0] value);
    write_config(value);
    apb_write(CTRL, 32'h1);
    apb_expect(CTRL, 32'h1);
  endtask

  task automatic reconfigure(input logic [31:0] value);
    apb_write(CTRL, 32'h0);
    write_config(value);
    apb_write(CTRL, 32'h1);
  endtask

  // Read STATUS once the record event has crossed into pclk
  task automatic check_status();
    while ($realtime < last_completion + 8 * PCLK_PERIOD)
      @(posedge pclk);
    apb_expect(STATUS, {status_sequence[15:0], status_records[15:0]});
    $display("%12.1f ns  STATUS: %0d records, last sequence %0d", $realtime, status_records % 65536,
             status_sequence);
  endtask

  // Release both resets
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #5 presetn = 1'b1;
    repeat (7) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // Assert just after a clk edge so that the handshake seen by the bench stays exact
  task automatic core_reset_assert();
    tick();
    rst_n = 1'b0;
    sustained = 1'b0;
    status_records = 0;
    status_sequence = 0;
    $display("%12.1f ns  core reset asserted", $realtime);
  endtask

  // Release inside a pclk cycle and read STATUS at once, in that cycle
  task automatic core_reset_release();
    tick();
    while ($realtime - pclk_rise < 1.0 || $realtime - pclk_rise > PCLK_PERIOD - 3.0)
      tick();
    rst_n = 1'b1;
    $display("%12.1f ns  core reset released, STATUS read in the same pclk cycle", $realtime);
    apb_immediate = 1'b1;
    apb_expect(STATUS, 32'h0);
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #7 presetn = 1'b0;
    if (ctrl_model[0]) begin
      disable_cycle = cycle;
      late_ready_flagged = 1'b0;
    end
    ctrl_model = '0;
    config_model = '0;
    sustained = 1'b0;
    status_records = 0;
    status_sequence = 0;
    $display("%12.1f ns  APB reset asserted", $realtime);
  endtask

  // Expect apb_pready from the fourth pclk edge after the release: three wait states for a
  // setup phase in the release cycle, two for one in the next cycle
  task automatic apb_reset_release(input bit same_cycle);
    @(posedge pclk);
    #2 presetn = 1'b1;
    if (same_cycle) begin
      #1;
      $display("%12.1f ns  APB reset released, STATUS read in the same pclk cycle", $realtime);
      apb_immediate = 1'b1;
      apb_expect(STATUS, 32'h0, 1'b0, 3);
    end else begin
      $display("%12.1f ns  APB reset released, STATUS read in the next pclk cycle", $realtime);
      apb_expect(STATUS, 32'h0, 1'b0, 2);
    end
  endtask

  // Run the scenarios
  task automatic run_workload();
    int snapshots = snapshot_count / record_count;

    enable(config_of(0));
    for (int i = 0; i < record_count; i++)
      send_interval(i * snapshots, snapshots);
    wait_records(record_count, (snapshot_count + 4) * 12000);
    check_status();
    if (snapshot_period < 0)
      fail("no sustained snapshot period was measured");
    $display("FIGURE snapshot_cycles %0d", snapshot_period);
  endtask

  // Reconfigure about 45 cycles after each interval's last sample
  task automatic run_reconfigure();
    enable(config_of(0));
    send_interval(0, 1);
    send_interval(1, 4);
    wait_accepted(POINTS, 1000);
    wait_cycles(45);
    $display("%12.1f ns  disable, CONFIG %08h, enable", $realtime, config_of(1));
    reconfigure(config_of(1));
    send_interval(5, 16);
    wait_accepted(5 * POINTS, 80000);
    wait_cycles(45);
    $display("%12.1f ns  disable, CONFIG %08h, enable", $realtime, config_of(2));
    reconfigure(config_of(2));
    wait_records(3, 250000);
    check_status();
  endtask

  task automatic run_edge_bins();
    gap_percent = 40;
    enable(config_of(0));
    send_interval(0, 2);
    wait_records(1, 60000);
    check_status();
    reconfigure(config_of(1));
    send_interval(2, 1);
    wait_records(2, 60000);
    check_status();
  endtask

  task automatic run_core_reset();
    logic [31:0] settings = config_of(0);
    int cut_words [2] = '{20, 80};

    enable(settings);
    send_interval(0, 1);
    wait_records(1, 40000);
    check_status();

    // Reset the core during a capture
    send_words(1, 100, 1'b0);
    wait_accepted(POINTS + 100, 20000);
    core_reset_assert();
    repeat (4) @(posedge pclk);
    apb_expect(STATUS, 32'h0);
    apb_expect(CTRL, 32'h1);
    apb_expect(CONFIG, settings);
    send_interval(1, 1);
    core_reset_release();
    wait_records(2, 40000);
    check_status();

    // Reset the core during a record's matrix words, then during its wave parameters
    foreach (cut_words[i]) begin
      send_interval(2 + i, 1);
      wait_record_word(2 + i, cut_words[i], 30000);
      core_reset_assert();
      repeat (4) @(posedge pclk);
      apb_expect(STATUS, 32'h0);
      core_reset_release();
      repeat (40) @(posedge pclk);
      apb_expect(STATUS, 32'h0);
    end
    send_interval(4, 1);
    wait_records(3, 40000);
    check_status();

    // Reset the core in test mode, with the record toggle left at 1
    if (status_records % 2 != 1)
      fail("an even number of records since the last core reset, the toggle would be at 0");
    test_mode = 1'b1;
    $display("%12.1f ns  test_mode set, scan_en low", $realtime);
    core_reset_assert();
    repeat (4) @(posedge pclk);
    apb_expect(STATUS, 32'h0);
    apb_expect(CTRL, 32'h1);
    apb_expect(CONFIG, settings);
    core_reset_release();

    // Keep the bypass until both synchronizers hold ones, or clearing test_mode would reset the core again
    repeat (40) @(posedge pclk);
    apb_expect(STATUS, 32'h0);
    test_mode = 1'b0;
    $display("%12.1f ns  test_mode cleared", $realtime);
    send_interval(5, 1);
    wait_records(4, 40000);
    check_status();
  endtask

  task automatic run_apb_reset();
    logic [31:0] settings = config_of(0);

    enable(settings);
    send_interval(0, 2);
    send_interval(2, 2);
    send_interval(4, 2);
    wait_records(1, 60000);
    check_status();

    // Reset the APB side while the last snapshot is processed
    wait_accepted(4 * POINTS, 30000);
    wait_cycles(100);
    apb_reset_assert();
    repeat (4) @(posedge pclk);
    apb_reset_release(1'b1);
    apb_expect(CTRL, 32'h0);
    apb_expect(CONFIG, 32'h0);
    wait_records(2, 30000);
    check_status();

    // Restart with the third interval
    enable(settings);
    wait_records(3, 60000);
    check_status();

    // Reset the APB side while idle
    apb_reset_assert();
    repeat (3) @(posedge pclk);
    apb_reset_release(1'b0);
    apb_expect(CTRL, 32'h0);
    repeat (20) @(posedge pclk);
    apb_expect(STATUS, 32'h0);
  endtask

  task automatic run_control();
    logic [31:0] settings = config_of(0);
    logic [11:0] unmapped [5] = '{12'h010, 12'h014, 12'h104, 12'h800, 12'hFFC};

    // Read the reset values and the ID
    apb_expect(ID, ID_VALUE);
    apb_expect(12'h00F, ID_VALUE);
    apb_expect(CTRL, 32'h0);
    apb_expect(CONFIG, 32'h0);
    apb_expect(STATUS, 32'h0);

    // Write CONFIG fields and limits
    write_config(32'hFFFF_A0FF);
    write_config(32'h0000_A10F);
    write_config(32'h0000_FF00);
    apb_write(12'h007, 32'h0000_3205);
    config_model = 32'h0000_3205;
    apb_expect(CONFIG, config_model);

    // Set the unused CTRL bits
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 32'h0);

    // Access read-only and unmapped addresses
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(STATUS, 32'h0);
    apb_write(ID, 32'h0, 1'b1);
    apb_expect(ID, ID_VALUE);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_expect(unmapped[i], 32'h0, 1'b1);
    end
    apb_expect(CTRL, 32'h0);
    apb_expect(CONFIG, config_model);

    // Write CONFIG while enabled
    enable(settings);
    write_config(32'h0000_1400);

    // Disable during the second snapshot
    send_words(0, 2 * POINTS, 1'b0);
    wait_accepted(POINTS + 100, 20000);
    $display("%12.1f ns  disable during a capture", $realtime);
    apb_write(CTRL, 32'h0);
    wait_cycles(20);
    stop_stream();
    $display("%12.1f ns  %0d words of the partial snapshot accepted", $realtime, stream_next - POINTS);
    wait_cycles(LATENCY_LIMIT + 4000);

    // Start the next interval afresh
    enable(settings);
    send_interval(2, 2);
    wait_accepted(2 * POINTS + 10, 20000);
    write_config(32'h0000_2803);
    wait_records(1, 60000);
    check_status();
    apb_expect(CONFIG, settings);

    // Disable during the transform of the second snapshot of an N = 4 interval
    reconfigure({settings[31:4], 4'd3});
    send_words(4, 2 * POINTS, 1'b0);
    wait_accepted(6 * POINTS, 30000);
    wait_cycles(2000);
    $display("%12.1f ns  disable during the transform of the second snapshot", $realtime);

    // Enable again before that snapshot is accumulated, so only the sequencer's drop can end the interval
    reconfigure(config_of(1));
    send_interval(6, 12);
    wait_records(2, 13 * 12000 + 20000);
    check_status();
  endtask

  task automatic run_full_scale();
    enable(config_of(0));
    send_interval(0, 3);
    send_interval(3, 3);
    wait_records(2, 100000);
    check_status();
  endtask

  task automatic run_idle();
    enable(average == 0 ? 32'h0 : 32'(average - 1));
    wait_ready(1000, "after the enable");
    hold_ready = 1'b1;
    $display("FIGURE idle_from_ns %0d", int'($realtime));
    wait_cycles(20000);
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    hold_ready = 1'b0;
    apb_expect(STATUS, 32'h0);
  endtask

  // Start the last two snapshots four periods apart
  task automatic run_quarter_rate();
    int period;
    int ready;

    enable(config_of(0));
    send_interval(0, 1);
    send_interval(1, 1);
    wait_accepted(POINTS + 1, 20000);
    if (snapshot_starts.size() != 2)
      fail("snapshot starts not seen");
    period = snapshot_starts[1] - snapshot_starts[0];
    $display("%12.1f ns  snapshot period %0d cycles, next snapshots every %0d", $realtime, period, 4 * period);
    wait_until_cycle(snapshot_starts[1] + 4 * period - 2);
    $display("FIGURE quarter_from_ns %0d", int'($realtime));
    send_interval(2, 1);
    wait_accepted(3 * POINTS, 1000);
    ready_period(ready);
    if (ready != period)
      fail($sformatf("s_ready rose %0d cycles after the snapshot start, the sustained period is %0d", ready,
                     period));
    wait_until_cycle(snapshot_starts[2] + 4 * period - 2);
    $display("FIGURE quarter_to_ns %0d", int'($realtime));
    send_interval(3, 1);
    wait_records(4, 60000);
    check_status();
  endtask

  // Start the snapshots of one interval four periods apart, the period taken from s_ready after the first
  task automatic run_quarter_interval();
    int from_cycle;
    int period;

    enable(config_of(0));
    wait_ready(1000, "after the enable");
    wait_cycles(10);
    from_cycle = cycle;
    $display("FIGURE quarter_from_ns %0d", int'($realtime));
    send_words(0, POINTS, 1'b0);
    wait_accepted(POINTS, 1000);
    ready_period(period);
    $display("%12.1f ns  snapshot period %0d cycles, snapshots every %0d", $realtime, period, 4 * period);

    for (int i = 1; i < snapshot_count; i++) begin
      wait_until_cycle(from_cycle + 4 * i * period);
      send_words(i, POINTS, i == snapshot_count - 1);
    end
    wait_until_cycle(from_cycle + 4 * snapshot_count * period);
    $display("FIGURE quarter_to_ns %0d", int'($realtime));

    // Check the schedule and the record
    foreach (snapshot_starts[i])
      if (snapshot_starts[i] != snapshot_starts[0] + 4 * i * period)
        fail($sformatf("snapshot %0d started at cycle %0d, %0d cycles late", i, snapshot_starts[i],
                       snapshot_starts[i] - snapshot_starts[0] - 4 * i * period));
    if (snapshot_starts.size() != snapshot_count)
      fail($sformatf("%0d snapshots started, %0d sent", snapshot_starts.size(), snapshot_count));
    wait_records(record_count, 1000);
    check_status();
  endtask

  // Load the vectors and run
  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("average=%d", average));
    void'($value$plusargs("seed=%d", seed));
    vectors = average == 0 ? test : $sformatf("%s_n%0d", test, average);
    void'($urandom(seed));
    foreach (interval_end[i])
      interval_end[i] = 1'b0;

    $readmemh({"tests/cases/bench/", vectors, ".plan.hex"}, plan);
    if (plan[0] === 16'hFFFF || $isunknown(plan[0]))
      fail($sformatf("no vectors %s for run %s", vectors, test));
    snapshot_count = int'(plan[0]);
    record_count = int'(plan[1]);
    compared_words = int'(plan[2]);
    if (snapshot_count > MAX_SNAPSHOTS || record_count > MAX_RECORDS || compared_words > RECORD_WORDS)
      fail($sformatf("vectors of run %s do not fit the bench", test));
    if (snapshot_count > 0)
      $readmemh({"tests/cases/bench/", vectors, ".samples.hex"}, samples);
    if (record_count > 0)
      $readmemh({"tests/cases/bench/", vectors, ".records.hex"}, expected);
    $display("run %s: %0d snapshots, %0d records, %0d of %0d words compared, clk period %0.3f ns", vectors,
             snapshot_count, record_count, compared_words, RECORD_WORDS, period_ns);
    if (average != 0 && record_count > 0 && int'(config_of(0) & 32'hF) != average - 1)
      fail($sformatf("vectors %s are not for N = %0d", vectors, average));
    if (compared_words < RECORD_WORDS)
      $display("note: the wave parameter words are not compared, their model is missing");

    case (test)
      "workload": watchdog_cycles = average == 0 ? 100000 : 260000;
      "reconfigure": watchdog_cycles = 320000;
      "edge_bins": watchdog_cycles = 120000;
      "core_reset": watchdog_cycles = 200000;
      "apb_reset": watchdog_cycles = 160000;
      "control": watchdog_cycles = 320000;
      "full_scale": watchdog_cycles = 120000;
      "idle": watchdog_cycles = 40000;
      "quarter_rate": watchdog_cycles = average == 0 ? 200000 : 800000;
      default: fail($sformatf("unknown run %s", test));
    endcase

    start_up();
    $display("%12.1f ns  resets released", $realtime);
    case (test)
      "workload": run_workload();
      "reconfigure": run_reconfigure();
      "edge_bins": run_edge_bins();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "control": run_control();
      "full_scale": run_full_scale();
      "idle": run_idle();
      "quarter_rate": if (average == 0) run_quarter_rate(); else run_quarter_interval();
      default: ;
    endcase

    // Check that every record arrived
    while (in_record)
      tick();
    if (records_started != record_count)
      fail($sformatf("%0d records seen, %0d expected", records_started, record_count));
    if (last_sample_cycles.size() != 0)
      fail("an interval ended without its record");
    if (record_latency >= 0)
      $display("FIGURE record_latency_cycles %0d", record_latency);
    if (deviations != 0)
      fail($sformatf("%0d deviations reported above", deviations));
`ifdef CELL_CHECKS
    u_cell_check.report();
`endif
    $display("%12.1f ns  run %s done after %0d cycles", $realtime, vectors, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
