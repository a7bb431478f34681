// Accumulation unit testbench

`timescale 1ns / 1ps

module sma_accumulate_tb;

    parameter int LANES = 2;

    localparam int PASS1_CYCLES = (LANES == 2) ? 520 : 969;
    localparam int PASS2_CYCLES = (LANES == 2) ? 328 : 489;
    localparam int PASS1_WORDS = 768;
    localparam int PASS2_WORDS = 480;
    localparam int BINS = 96;
    localparam int MEMORY_WORDS = 512;
    localparam int PLAN_MAX = 64;
    localparam int SETS_MAX = 8;
    localparam int INTERVALS_MAX = 8;
    localparam int TIMEOUT = 2000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    logic         gate_en = 1'b0;
    logic         ram_gate_en = 1'b0;
    logic         pass1_start = 1'b0;
    logic         pass2_start = 1'b0;
    logic         first_snapshot = 1'b0;
    logic [7:0]   first_bin = 8'd0;
    logic [4:0]   bin_req;
    logic [7:0]   bin_addr;
    logic [159:0] bin_data;
    logic [2:0]   mem_req;
    logic [2:0]   mem_we;
    logic [26:0]  mem_addr;
    logic [191:0] mem_wdata;
    logic [191:0] mem_rdata;
    logic         pass1_done;
    logic         pass2_done;

    logic [2:0]   avg_req = 3'b000;
    logic [2:0]   avg_we = 3'b000;
    logic [8:0]   avg_addr = 9'd0;
    logic [63:0]  avg_wdata [3];

    logic [15:0] plan [PLAN_MAX];
    logic [31:0] sample_sets [SETS_MAX * 5 * 256];
    logic [63:0] preload [3 * MEMORY_WORDS];
    logic [63:0] expected [INTERVALS_MAX * 3 * MEMORY_WORDS];
    logic [31:0] sample_memory [5][256];

    string cases;
    int cycle = 0;
    int checks = 0;
    int failures = 0;
    int pass_start_cycle;
    int bin_count;
    int read_count;
    int write_count;
    bit second_pass;

    always #4.1665 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Unit under test and its memories
    sma_accumulate #(
        .LANES (LANES)
    ) u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .gate_en        (gate_en),
        .pass1_start    (pass1_start),
        .pass2_start    (pass2_start),
        .first_snapshot (first_snapshot),
        .first_bin      (first_bin),
        .bin_req        (bin_req),
        .bin_addr       (bin_addr),
        .bin_data       (bin_data),
        .mem_req        (mem_req),
        .mem_we         (mem_we),
        .mem_addr       (mem_addr),
        .mem_wdata      (mem_wdata),
        .mem_rdata      (mem_rdata),
        .pass1_done     (pass1_done),
        .pass2_done     (pass2_done)
    );

    for (genvar m = 0; m < 3; m++) begin : g_ram
        sma_accum_ram u_ram (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .gate_en   (ram_gate_en),
            .acc_req   (mem_req[m]),
            .acc_we    (mem_we[m]),
            .acc_addr  (mem_addr[9*m +: 9]),
            .acc_wdata (mem_wdata[64*m +: 64]),
            .avg_req   (avg_req[m]),
            .avg_we    (avg_we[m]),
            .avg_addr  (avg_addr),
            .avg_wdata (avg_wdata[m]),
            .svd_req   (1'b0),
            .svd_addr  (9'd0),
            .rd_data   (mem_rdata[64*m +: 64])
        );
    end

    // Sample memories' port A, data three cycles after the request
    logic [4:0] sample_req_d1;
    logic [4:0] sample_req_d2;
    logic [7:0] sample_addr_d1;
    logic [7:0] sample_addr_d2;

    always @(posedge clk) begin
        sample_req_d1  <= bin_req;
        sample_addr_d1 <= bin_addr;
        sample_req_d2  <= sample_req_d1;
        sample_addr_d2 <= sample_addr_d1;
        for (int k = 0; k < 5; k++) begin
            bin_data[32*k +: 32] <= sample_req_d2[k] ? sample_memory[k][sample_addr_d2] : $urandom;
        end
    end

    // Check the bin reads and count the memory accesses of a pass
    always @(posedge clk) begin
        if (bin_req != 5'b00000) begin
            if (bin_req != {second_pass, 4'b1111} || bin_addr != 8'(first_bin + bin_count)) begin
                $display("FAIL bin read %0d: req %b addr %0d", bin_count, bin_req, bin_addr);
                failures++;
            end
            bin_count++;
        end
        for (int m = 0; m < 3; m++) begin
            if (mem_req[m] && mem_we[m]) begin
                write_count++;
            end else if (mem_req[m]) begin
                read_count++;
            end
        end
    end

    function automatic void expect_equal(input string what, input int actual, input int wanted);
        checks++;
        if (actual != wanted) begin
            $display("FAIL %s: %0d, expected %0d", what, actual, wanted);
            failures++;
        end
    endfunction

    // Run one pass as the sequencer does: gate two cycles ahead, closed after done
    task automatic run_pass(input bit second, input bit first, output int length);
        int words;
        second_pass = second;
        bin_count   = 0;
        read_count  = 0;
        write_count = 0;
        @(negedge clk);
        gate_en     = 1'b1;
        ram_gate_en = 1'b1;
        repeat (2) @(negedge clk);
        pass1_start      = !second;
        pass2_start      = second;
        pass_start_cycle = cycle;
        @(negedge clk);
        pass1_start = 1'b0;
        pass2_start = 1'b0;
        while (!(second ? pass2_done : pass1_done)) begin
            @(negedge clk);
            if (cycle - pass_start_cycle > TIMEOUT) begin
                $fatal(1, "pass %0d did not finish", second + 1);
            end
        end
        length = cycle - pass_start_cycle;
        @(negedge clk);
        gate_en     = 1'b0;
        ram_gate_en = 1'b0;
        words = second ? PASS2_WORDS : PASS1_WORDS;
        expect_equal($sformatf("pass %0d cycles", second + 1), length, second ? PASS2_CYCLES : PASS1_CYCLES);
        expect_equal($sformatf("pass %0d bin reads", second + 1), bin_count, BINS);
        expect_equal($sformatf("pass %0d writes", second + 1), write_count, words);
        expect_equal($sformatf("pass %0d reads", second + 1), read_count, first ? 0 : words);
    endtask

    // Write or read every word of the three memories through the averager port
    task automatic preload_memories();
        @(negedge clk);
        ram_gate_en = 1'b1;
        repeat (2) @(negedge clk);
        for (int a = 0; a < MEMORY_WORDS; a++) begin
            avg_req  = 3'b111;
            avg_we   = 3'b111;
            avg_addr = 9'(a);
            for (int m = 0; m < 3; m++) begin
                avg_wdata[m] = preload[m * MEMORY_WORDS + a];
            end
            @(negedge clk);
        end
        avg_req = 3'b000;
        avg_we  = 3'b000;
        repeat (3) @(negedge clk);
        ram_gate_en = 1'b0;
    endtask

    task automatic check_memories(input int interval);
        logic [63:0] wanted;
        logic [63:0] actual;
        int mismatches;
        mismatches = 0;
        @(negedge clk);
        ram_gate_en = 1'b1;
        repeat (2) @(negedge clk);
        for (int a = 0; a < MEMORY_WORDS; a++) begin
            avg_req  = 3'b111;
            avg_addr = 9'(a);
            @(negedge clk);
            avg_req = 3'b000;
            repeat (2) @(negedge clk);
            for (int m = 0; m < 3; m++) begin
                wanted = expected[(interval * 3 + m) * MEMORY_WORDS + a];
                actual = mem_rdata[64*m +: 64];
                checks++;
                if (actual !== wanted) begin
                    failures++;
                    mismatches++;
                    if (mismatches <= 8) begin
                        $display("FAIL interval %0d memory %0d address %0d: %016h, expected %016h", interval, m, a, actual, wanted);
                    end
                end
            end
        end
        repeat (2) @(negedge clk);
        ram_gate_en = 1'b0;
        $display("interval %0d: %0d words compared, %0d mismatches", interval, 3 * MEMORY_WORDS, mismatches);
    endtask

    initial begin
        int snapshots;
        int interval;
        int set;
        bit first;
        bit last;
        int pass1_cycles;
        int pass2_cycles;

        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/unit";
        end
        $readmemh({cases, "/accumulate_plan.hex"}, plan);
        $readmemh({cases, "/accumulate_bins.hex"}, sample_sets);
        $readmemh({cases, "/accumulate_preload.hex"}, preload);
        $readmemh({cases, "/accumulate_expected.hex"}, expected);
        snapshots = int'(plan[0]);
        if (snapshots == 0 || snapshots >= PLAN_MAX) begin
            $fatal(1, "no plan in %s", cases);
        end
        $display("sma_accumulate_tb: LANES %0d, %0d snapshots from %s", LANES, snapshots, cases);

        // Reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        preload_memories();

        // Snapshots, a read-back after each interval
        interval = 0;
        for (int s = 1; s <= snapshots; s++) begin
            first = plan[s][15];
            last  = plan[s][14];
            set   = int'(plan[s][13:8]);
            for (int k = 0; k < 5; k++) begin
                for (int a = 0; a < 256; a++) begin
                    sample_memory[k][a] = sample_sets[(set * 5 + k) * 256 + a];
                end
            end
            @(negedge clk);
            first_snapshot = first;
            first_bin      = plan[s][7:0];
            run_pass(1'b0, first, pass1_cycles);
            repeat ($urandom_range(0, 40)) @(negedge clk);
            run_pass(1'b1, first, pass2_cycles);
            $display("snapshot %0d: first_bin %0d, set %0d, first %0d, pass 1 %0d cycles, pass 2 %0d cycles", s, plan[s][7:0], set, first, pass1_cycles, pass2_cycles);
            repeat ($urandom_range(1, 20)) @(negedge clk);
            if (last) begin
                check_memories(interval);
                interval++;
            end
        end

        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures != 0) begin
            $fatal(1, "sma_accumulate_tb failed");
        end
        $finish;
    end

endmodule
