// SVD engine testbench

`timescale 1ns / 1ps

module sma_svd_tb;

    localparam int SETS = 4;
    localparam int BANDS = 12;
    localparam int VALUES = 5 * BANDS;
    localparam int READS = 5 * BANDS;
    localparam int MEMORY_WORDS = 512;
    localparam int SVD_BASE = 416;
    localparam int SVD_DEPTH = 20;
    localparam int SLOT = 640;
    localparam int VALUE_OFFSET = 629;
    localparam int DONE_CYCLE = 1 + SLOT * (BANDS - 1) + VALUE_OFFSET + 5;
    localparam int TIMEOUT = DONE_CYCLE + 100;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         gate_en = 1'b0;
    logic         start = 1'b0;
    logic [2:0]   mem_req;
    logic [26:0]  mem_addr;
    logic [191:0] mem_rdata;
    logic         value_valid;
    logic [15:0]  value;
    logic         done;

    string vectors = "tests/cases/unit/svd";

    logic [63:0] images [SETS * 3 * SVD_DEPTH];
    logic [15:0] expected [SETS * VALUES];
    logic [63:0] memory [3][MEMORY_WORDS];

    logic        pin_req [3];
    logic [8:0]  pin_addr [3];
    logic        dout_valid [3];
    logic [63:0] dout [3];
    logic [63:0] read_data [3];

    int cycle = 0;
    int start_cycle = 0;
    int done_count = 0;
    int done_cycle = -1;
    int value_count = 0;
    int read_count = 0;
    int protocol_errors = 0;
    logic [15:0] got_values [VALUES];
    int value_cycles [VALUES];
    int read_cycles [READS];
    int read_memories [READS];
    int read_addresses [READS];

    int passed = 0;
    int failed = 0;

    always #4.1665 clk = ~clk;

    sma_svd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .gate_en     (gate_en),
        .start       (start),
        .mem_req     (mem_req),
        .mem_addr    (mem_addr),
        .mem_rdata   (mem_rdata),
        .value_valid (value_valid),
        .value       (value),
        .done        (done)
    );

    // Model the accumulator memories behind their wrappers
    always @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            pin_req[m] <= mem_req[m];
            pin_addr[m] <= mem_addr[9*m +: 9];
            dout_valid[m] <= pin_req[m];
            if (pin_req[m]) begin
                dout[m] <= memory[m][pin_addr[m]];
            end

            // Return junk where no read is due, so that a misplaced sample shows
            read_data[m] <= dout_valid[m] ? dout[m] : {$urandom, $urandom};
        end
    end

    assign mem_rdata = {read_data[2], read_data[1], read_data[0]};

    // Watch the ports
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (start) begin
            start_cycle <= cycle;
        end
        for (int m = 0; m < 3; m++) begin
            if (!mem_req[m] && mem_addr[9*m +: 9] != 9'd0) begin
                $display("ERROR cycle %0d: address on idle memory %0d", cycle, m);
                protocol_errors++;
            end
            if (mem_req[m]) begin
                if (read_count < READS) begin
                    read_cycles[read_count] = cycle - start_cycle;
                    read_memories[read_count] = m;
                    read_addresses[read_count] = int'(mem_addr[9*m +: 9]);
                end
                read_count++;
            end
        end
        if (!value_valid && value != 16'd0) begin
            $display("ERROR cycle %0d: value without value_valid", cycle);
            protocol_errors++;
        end
        if (value_valid) begin
            if (value_count < VALUES) begin
                got_values[value_count] = value;
                value_cycles[value_count] = cycle - start_cycle;
            end
            value_count++;
        end
        if (done) begin
            done_cycle = cycle - start_cycle;
            done_count++;
        end
    end

    // Stop on a missing vector file
    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "missing vector file %s", path);
        end
        $fclose(handle);
    endtask

    // Fill words 416 to 435 of the memories with one set, and junk elsewhere
    task automatic load_set(input int set);
        for (int m = 0; m < 3; m++) begin
            for (int a = 0; a < MEMORY_WORDS; a++) begin
                memory[m][a] = {$urandom, $urandom};
            end
            for (int a = 0; a < SVD_DEPTH; a++) begin
                memory[m][SVD_BASE + a] = images[(3 * set + m) * SVD_DEPTH + a];
            end
        end
    endtask

    // Run the engine once, over twelve bands
    task automatic run_set();
        value_count = 0;
        read_count = 0;
        done_count = 0;
        done_cycle = -1;
        @(posedge clk);
        gate_en <= 1'b1;
        repeat (2) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        for (int n = 0; n < TIMEOUT && !done; n++) begin
            @(posedge clk);
        end
        @(posedge clk);
        gate_en <= 1'b0;
        repeat (8) @(posedge clk);
    endtask

    // Compare the reads, values and timing of one set
    task automatic check_set(input int set);
        int errors;
        int band_errors;
        int bad_bands;
        int read_offsets [5] = '{0, 1, 2, 4, 6};
        errors = 0;
        bad_bands = 0;
        if (read_count != READS) begin
            $display("ERROR set %0d: %0d reads, expected %0d", set, read_count, READS);
            errors++;
        end
        for (int n = 0; n < READS && n < read_count; n++) begin
            int word;
            int want_cycle;
            word = n;
            want_cycle = 1 + SLOT * (n / 5) + read_offsets[n % 5];
            if (read_cycles[n] != want_cycle || read_memories[n] != word % 3 || read_addresses[n] != SVD_BASE + word / 3) begin
                $display("ERROR set %0d: read %0d of memory %0d address %0d at cycle %0d, expected memory %0d address %0d at %0d",
                         set, n, read_memories[n], read_addresses[n], read_cycles[n], word % 3, SVD_BASE + word / 3, want_cycle);
                errors++;
            end
        end
        if (value_count != VALUES) begin
            $display("ERROR set %0d: %0d values, expected %0d", set, value_count, VALUES);
            errors++;
        end
        if (done_count != 1 || done_cycle != DONE_CYCLE) begin
            $display("ERROR set %0d: done pulsed %0d times, last at cycle %0d, expected once at %0d",
                     set, done_count, done_cycle, DONE_CYCLE);
            errors++;
        end
        for (int band = 0; band < BANDS; band++) begin
            band_errors = 0;
            for (int k = 0; k < 5; k++) begin
                int n;
                int want_cycle;
                n = 5 * band + k;
                want_cycle = 1 + SLOT * band + VALUE_OFFSET + k;
                if (n >= value_count) begin
                    band_errors++;
                end else begin
                    if (got_values[n] !== expected[set * VALUES + n]) begin
                        $display("ERROR set %0d band %0d: value %0d is %04h, expected %04h",
                                 set, band, k, got_values[n], expected[set * VALUES + n]);
                        band_errors++;
                    end
                    if (value_cycles[n] != want_cycle) begin
                        $display("ERROR set %0d band %0d: value %0d at cycle %0d, expected %0d",
                                 set, band, k, value_cycles[n], want_cycle);
                        band_errors++;
                    end
                end
            end
            if (band_errors == 0 && errors == 0) begin
                passed++;
            end else begin
                failed++;
                bad_bands++;
            end
        end
        $display("set %0d: %0d reads, %0d values, done at cycle %0d, %0d of %0d bands wrong",
                 set, read_count, value_count, done_cycle, bad_bands, BANDS);
    endtask

    // Cut a run with the core reset, then check that the engine stays silent
    task automatic run_cut_by_reset();
        int errors;
        errors = 0;
        @(posedge clk);
        gate_en <= 1'b1;
        repeat (2) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat (3 * SLOT + 100) @(posedge clk);
        rst_n <= 1'b0;
        gate_en <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        gate_en <= 1'b1;
        for (int n = 0; n < SLOT + 10; n++) begin
            @(posedge clk);
            if (value_valid || done || mem_req != 3'd0) begin
                errors++;
            end
        end
        gate_en <= 1'b0;
        repeat (8) @(posedge clk);
        $display("reset in band 3: %0d cycles with activity after the reset", errors);
        if (errors == 0) begin
            passed++;
        end else begin
            failed++;
        end
    endtask

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        require_file($sformatf("%s/svd_memory.hex", vectors));
        require_file($sformatf("%s/svd_expected.hex", vectors));
        $readmemh($sformatf("%s/svd_memory.hex", vectors), images);
        $readmemh($sformatf("%s/svd_expected.hex", vectors), expected);
        for (int n = 0; n < SETS * VALUES; n++) begin
            if ($isunknown(expected[n])) begin
                $fatal(1, "short vector file %s/svd_expected.hex", vectors);
            end
        end

        #1 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (int set = 0; set < SETS; set++) begin
            $display("set %0d: running twelve bands", set);
            load_set(set);
            run_set();
            check_set(set);
            if (set == 0) begin
                run_cut_by_reset();
            end
        end

        if (protocol_errors != 0) begin
            $display("ERROR %0d protocol errors", protocol_errors);
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "SVD engine test failed");
        end else begin
            $finish;
        end
    end

endmodule
