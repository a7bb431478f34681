// Capture unit testbench
`timescale 1ns/1ps

module sma_capture_tb;

  localparam int PARTIAL   = 40;
  localparam int SNAPSHOTS = 2;
  localparam int WORDS     = PARTIAL + 256 * SNAPSHOTS;
  localparam int TIMEOUT   = 20000;

  logic         clk;
  logic         rst_n;
  logic         s_valid;
  logic         s_ready;
  logic [79:0]  s_data;
  logic         capture_open;
  logic         wr_req;
  logic [7:0]   wr_addr;
  logic [159:0] wr_data;
  logic         done;
  logic         read_window;
  logic         lane_req;
  logic [7:0]   lane_addr;
  logic [159:0] rd_data;

  logic [79:0]  words [WORDS];
  logic [31:0]  expect_memory [SNAPSHOTS * 5 * 256];
  string        cases;

  int           passed;
  int           failed;
  int           cycle;
  int           next_word;
  int           snapshot;
  int           accepted;
  logic         full;
  int           first_accept_cycle;
  int           last_accept_cycle;
  int           done_count;
  logic [7:0]   index_queue [$];
  logic         open_history [4];
  logic         accept_history [4];
  logic         last_history [4];

  // clock and device
  initial begin
    clk = 1'b0;
    forever #4.1665 clk = !clk;
  end

  sma_capture u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_data       (s_data),
    .capture_open (capture_open),
    .wr_req       (wr_req),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .done         (done)
  );

  for (genvar k = 0; k < 5; k++) begin : g_ram
    sma_sample_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .gate_a_en    (read_window),
      .gate_b_en    (capture_open),
      .fft_rd_req   (1'b0),
      .fft_rd_addr  (8'h00),
      .lane_rd_req  (lane_req),
      .lane_rd_addr (lane_addr),
      .rd_data      (rd_data[32*k +: 32]),
      .cap_wr_req   (wr_req),
      .cap_wr_addr  (wr_addr),
      .cap_wr_data  (wr_data[32*k +: 32]),
      .fft_wr_req   (1'b0),
      .fft_wr_addr  (8'h00),
      .fft_wr_data  (32'h0000_0000)
    );
  end

  function automatic logic [7:0] reverse(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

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

  // check every cycle against the contract
  always @(posedge clk) begin
    logic accept_port;
    logic accept_unit;
    logic expect_write;
    logic expect_done;
    logic [7:0] index;
    cycle++;
    if (rst_n) begin
      accept_port = s_valid && s_ready;
      accept_unit = accept_port && capture_open;

      // s_ready follows capture_open and the word count
      check(!s_ready || open_history[0], "s_ready high while capture was closed");
      check(!(s_ready && full), "s_ready high after the 256th word");
      check(s_ready || !open_history[0] || full, "s_ready low while a word could be taken");

      // each accepted word is written three cycles later unless capture closed
      expect_write = accept_history[2] && open_history[2] && open_history[1] && open_history[0];
      check(wr_req == expect_write, $sformatf("wr_req %0b, expected %0b", wr_req, expect_write));
      if (accept_history[2] && !expect_write) begin
        void'(index_queue.pop_front());
      end
      if (wr_req && expect_write) begin
        index = index_queue.pop_front();
        check(wr_addr == reverse(index), $sformatf("wr_addr %02x for word %0d", wr_addr, index));
        if (snapshot < SNAPSHOTS && capture_open) begin
          for (int k = 0; k < 5; k++) begin
            check(wr_data[32*k +: 32] == expect_memory[(snapshot * 5 + k) * 256 + wr_addr],
                  $sformatf("word %0d memory %0d: %08x, expected %08x", index, k,
                            wr_data[32*k +: 32], expect_memory[(snapshot * 5 + k) * 256 + wr_addr]));
          end
        end
      end

      // done follows the 256th word's write request
      expect_done = last_history[3] && open_history[2] && open_history[1] && open_history[0];
      check(done == expect_done, $sformatf("done %0b, expected %0b", done, expect_done));
      if (done) begin
        done_count++;
      end

      // count accepted words
      if (accept_unit) begin
        index_queue.push_back(8'(accepted));
        if (accepted == 0) begin
          first_accept_cycle = cycle;
        end
        if (accepted == 255) begin
          full = 1'b1;
          last_accept_cycle = cycle;
        end
        accepted++;
      end
      if (!capture_open) begin
        accepted = 0;
        full = 1'b0;
      end
      for (int i = 3; i > 0; i--) begin
        open_history[i]   = open_history[i - 1];
        accept_history[i] = accept_history[i - 1];
        last_history[i]   = last_history[i - 1];
      end
      open_history[0]   = capture_open;
      accept_history[0] = accept_unit;
      last_history[0]   = accept_unit && full && last_accept_cycle == cycle;
    end
  end

  // Drive the device at the falling edge, so that the rising edge always
  // samples settled inputs and the handshake is read mid-cycle.
  task automatic feed(input int count, input int gap_percent);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge clk);
      if ($urandom_range(99) >= gap_percent) begin
        s_valid = 1'b1;
        s_data  = words[next_word];
        if (s_ready) begin
          taken++;
          next_word++;
        end
      end else begin
        s_valid = 1'b0;
        s_data  = {$urandom, $urandom, $urandom};
      end
    end
  endtask

  task automatic wait_done();
    int limit;
    limit = 0;
    while (!done && limit < 100) begin
      @(negedge clk);
      limit++;
    end
    check(done, "no done after the snapshot");
  endtask

  // read the five memories through port A
  task automatic check_memories(input int image);
    logic [159:0] expected;
    @(negedge clk);
    read_window = 1'b1;
    repeat (2) @(negedge clk);
    for (int address = 0; address < 256 + 3; address++) begin
      lane_req  = address < 256;
      lane_addr = 8'(address);
      if (address >= 3) begin
        for (int k = 0; k < 5; k++) begin
          expected[32*k +: 32] = expect_memory[(image * 5 + k) * 256 + address - 3];
        end
        check(rd_data == expected, $sformatf("memory address %0d: %040x, expected %040x",
                                             address - 3, rd_data, expected));
      end
      @(negedge clk);
    end
    lane_req    = 1'b0;
    read_window = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    $readmemh({cases, "/capture_words.hex"}, words);
    $readmemh({cases, "/capture_expect.hex"}, expect_memory);
    if (^words[WORDS - 1] === 1'bx || ^expect_memory[SNAPSHOTS * 5 * 256 - 1] === 1'bx) begin
      $fatal(1, "capture vectors missing under %s", cases);
    end

    passed       = 0;
    failed       = 0;
    cycle        = 0;
    next_word    = 0;
    snapshot     = SNAPSHOTS;
    accepted     = 0;
    full         = 1'b0;
    done_count   = 0;
    rst_n        = 1'b1;
    s_valid      = 1'b0;
    s_data       = '0;
    capture_open = 1'b0;
    read_window  = 1'b0;
    lane_req     = 1'b0;
    lane_addr    = '0;
    for (int i = 0; i < 4; i++) begin
      open_history[i]   = 1'b0;
      accept_history[i] = 1'b0;
      last_history[i]   = 1'b0;
    end

    // reset, with s_ready low up to the first cycle after it
    // Assert the reset with an edge before the first clock, which a
    // two-state start needs to clear registers on gated clocks.
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!s_ready, "s_ready high in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(!s_ready, "s_ready high in the first cycle after reset");
    repeat (3) @(negedge clk);

    // drop a partial snapshot with three words in flight
    $display("capture: partial snapshot of %0d words, closed for one cycle", PARTIAL);
    capture_open = 1'b1;
    feed(PARTIAL - 5, 30);
    feed(3, 0);
    @(negedge clk);
    capture_open = 1'b0;
    s_valid      = 1'b1;
    s_data       = words[next_word];
    @(negedge clk);
    s_valid = 1'b0;
    check(done_count == 0, "done after a partial snapshot");
    next_word = PARTIAL;

    // full snapshots, with gaps and then back to back
    for (int image = 0; image < SNAPSHOTS; image++) begin
      snapshot     = image;
      capture_open = 1'b1;
      @(negedge clk);
      feed(256, image == 0 ? 35 : 0);
      @(negedge clk);
      s_valid = 1'b1;
      s_data  = '1;
      wait_done();
      @(negedge clk);
      capture_open = 1'b0;
      $display("capture: snapshot %0d accepted in %0d cycles", image,
               last_accept_cycle - first_accept_cycle + 1);
      if (image == 1) begin
        check(last_accept_cycle - first_accept_cycle == 255, "back-to-back words were not taken every cycle");
      end
      @(negedge clk);
      s_valid = 1'b0;
      repeat (3) @(negedge clk);
      snapshot = SNAPSHOTS;
      check_memories(image);
      $display("capture: snapshot %0d memories checked", image);
    end

    check(done_count == SNAPSHOTS, $sformatf("%0d done pulses", done_count));
    check(index_queue.size() == 0, "accepted words never written");
    $display("sma_capture_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sma_capture_tb FAILED");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 8.333);
    $fatal(1, "sma_capture_tb timed out");
  end

endmodule
