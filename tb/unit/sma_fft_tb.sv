// Transform unit testbench
`timescale 1ns/1ps

module sma_fft_tb;

  localparam int MAX_DEPTH = 12;
  localparam int TIMEOUT   = 40000;

  logic         clk;
  logic         rst_n;
  logic         gate_en;
  logic         start;
  logic [2:0]   component;
  logic         done;
  logic [4:0]   rd_req;
  logic [7:0]   rd_addr;
  logic [159:0] rd_data;
  logic [4:0]   wr_req;
  logic [7:0]   wr_addr;
  logic [31:0]  wr_data;
  logic [4:0]   gate_a_en;
  logic [4:0]   gate_b_en;
  logic         load_req;
  logic [7:0]   load_addr;
  logic [159:0] load_data;
  logic         lane_req;
  logic [7:0]   lane_addr;

  logic [31:0]  inputs [5 * 256];
  logic [31:0]  expected [5 * 8 * 256];
  string        cases;
  string        names [$];

  int           passed;
  int           failed;
  int           cycle;
  int           active;
  int           reads;
  int           writes;
  int           start_cycle;
  int           done_cycle;
  int           last_read_cycle [8];
  int           last_write_cycle;
  int           depth;
  logic [255:0] written;

  // clock and device
  initial begin
    clk = 1'b0;
    forever #4.1665 clk = !clk;
  end

  sma_fft u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .gate_en   (gate_en),
    .start     (start),
    .component (component),
    .done      (done),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  for (genvar k = 0; k < 5; k++) begin : g_ram
    sma_sample_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .gate_a_en    (gate_a_en[k]),
      .gate_b_en    (gate_b_en[k]),
      .fft_rd_req   (rd_req[k]),
      .fft_rd_addr  (rd_addr),
      .lane_rd_req  (lane_req),
      .lane_rd_addr (lane_addr),
      .rd_data      (rd_data[32*k +: 32]),
      .cap_wr_req   (load_req),
      .cap_wr_addr  (load_addr),
      .cap_wr_data  (load_data[32*k +: 32]),
      .fft_wr_req   (wr_req[k]),
      .fft_wr_addr  (wr_addr),
      .fft_wr_data  (wr_data)
    );
  end

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // follow the engine's reads and writes
  always @(posedge clk) begin
    int stage;
    int stage_depth;
    cycle++;
    if (rst_n) begin
      if (start) begin
        start_cycle = cycle;
        reads       = 0;
        writes      = 0;
      end

      if (rd_req != 5'b00000) begin
        stage = reads / 256;
        check(rd_req == 5'(1 << active), $sformatf("rd_req %05b for component %0d", rd_req, active));
        check(writes >= 256 * stage, $sformatf("stage %0d read before the previous stage ended", stage));
        last_read_cycle[stage % 8] = cycle;
        reads++;
      end

      if (wr_req != 5'b00000) begin
        stage = writes / 256;
        check(wr_req == 5'(1 << active), $sformatf("wr_req %05b for component %0d", wr_req, active));
        check(wr_data == expected[(active * 8 + stage % 8) * 256 + wr_addr],
              $sformatf("component %0d stage %0d address %0d: %08x, expected %08x", active, stage,
                        wr_addr, wr_data, expected[(active * 8 + stage % 8) * 256 + wr_addr]));
        if (writes % 256 == 0) begin
          written = '0;
        end
        check(!written[wr_addr], $sformatf("address %0d written twice in stage %0d", wr_addr, stage));
        written[wr_addr] = 1'b1;
        last_write_cycle = cycle;
        writes++;
        if (writes % 256 == 0) begin
          stage_depth = last_write_cycle - last_read_cycle[stage % 8] + 1;
          if (depth == 0) begin
            depth = stage_depth;
          end
          check(stage_depth == depth, $sformatf("stage %0d depth %0d, earlier %0d", stage, stage_depth, depth));
        end
      end

      if (done) begin
        done_cycle = cycle;
        check(writes == 2048 && reads == 2048, $sformatf("done after %0d reads and %0d writes", reads, writes));
        check(last_write_cycle == cycle - 1, "done not in the cycle after the last write");
        check(cycle - start_cycle == 8 * (255 + depth) + 2,
              $sformatf("%0d cycles from start to done", cycle - start_cycle));
      end
    end
  end

  // The stimulus moves at the falling edge, so that each rising edge
  // samples settled inputs, as from the sequencer's registers.
  task automatic load_memories(input string name);
    $readmemh({cases, "/fft_", name, "_in.hex"}, inputs);
    $readmemh({cases, "/fft_", name, "_stages.hex"}, expected);
    if (^inputs[5 * 256 - 1] === 1'bx || ^expected[5 * 8 * 256 - 1] === 1'bx) begin
      $fatal(1, "transform vectors %s missing under %s", name, cases);
    end
    gate_b_en = 5'b11111;
    repeat (2) @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      load_req  = 1'b1;
      load_addr = 8'(address);
      for (int k = 0; k < 5; k++) begin
        load_data[32*k +: 32] = inputs[k * 256 + address];
      end
      @(negedge clk);
    end
    load_req = 1'b0;
    repeat (2) @(negedge clk);
    gate_b_en = 5'b00000;
    @(negedge clk);
  endtask

  task automatic transform_all();
    int limit;
    gate_en = 1'b1;
    for (int k = 0; k < 5; k++) begin
      component = 3'(k);
      active    = k;
      gate_a_en = 5'(1 << k);
      gate_b_en = 5'(1 << k);
      repeat (2 + $urandom_range(2)) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      limit = 0;
      while (!done && limit < 3000) begin
        @(negedge clk);
        limit++;
      end
      check(done, $sformatf("no done for component %0d", k));
      @(negedge clk);
      $display("transform: component %0d took %0d cycles from start to done", k, done_cycle - start_cycle);
    end
    gate_en   = 1'b0;
    gate_a_en = 5'b00000;
    gate_b_en = 5'b00000;
    repeat (3) @(negedge clk);
  endtask

  // read the results back through the lane port
  task automatic check_results();
    logic [159:0] result;
    gate_a_en = 5'b11111;
    repeat (2) @(negedge clk);
    for (int address = 0; address < 256 + 3; address++) begin
      lane_req  = address < 256;
      lane_addr = 8'(address);
      if (address >= 3) begin
        for (int k = 0; k < 5; k++) begin
          result[32*k +: 32] = expected[(k * 8 + 7) * 256 + address - 3];
        end
        check(rd_data == result, $sformatf("result address %0d: %040x, expected %040x",
                                           address - 3, rd_data, result));
      end
      @(negedge clk);
    end
    lane_req  = 1'b0;
    gate_a_en = 5'b00000;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    if ($value$plusargs("case=%s", name)) begin
      names.push_back(name);
    end else begin
      names.push_back("random");
      names.push_back("sine");
    end

    passed    = 0;
    failed    = 0;
    cycle     = 0;
    active    = 0;
    reads     = 0;
    writes    = 0;
    depth     = 0;
    written   = '0;
    rst_n     = 1'b1;
    gate_en   = 1'b0;
    start     = 1'b0;
    component = '0;
    gate_a_en = '0;
    gate_b_en = '0;
    load_req  = 1'b0;
    load_addr = '0;
    load_data = '0;
    lane_req  = 1'b0;
    lane_addr = '0;

    // Assert the reset with an edge before the first clock, which a
    // two-state start needs to clear registers on gated clocks.
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    foreach (names[i]) begin
      $display("transform: case %s", names[i]);
      load_memories(names[i]);
      transform_all();
      check_results();
      $display("transform: case %s results checked", names[i]);
    end

    $display("transform: butterfly depth L = %0d", depth);
    check(depth >= 1 && depth <= MAX_DEPTH, $sformatf("depth %0d above %0d", depth, MAX_DEPTH));
    $display("sma_fft_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sma_fft_tb FAILED");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 8.333);
    $fatal(1, "sma_fft_tb timed out");
  end

endmodule
