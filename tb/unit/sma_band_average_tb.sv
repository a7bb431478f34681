// Band averager testbench

`timescale 1ns / 1ps

module sma_band_average_tb;

    localparam int MEMORY_WORDS = 512;
    localparam int VALUES = 300;
    localparam int SVD_WORDS = 60;
    localparam int SVD_BASE = 416;
    localparam int READS = 1248;
    localparam int CASES_MAX = 15;
    localparam int TIMEOUT = 3000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         gate_en = 1'b0;
    logic         start = 1'b0;
    logic [3:0]   average = 4'd0;
    logic [2:0]   mem_req;
    logic [2:0]   mem_we;
    logic [26:0]  mem_addr;
    logic [191:0] mem_wdata;
    logic [191:0] mem_rdata;
    logic         value_valid;
    logic [15:0]  value;
    logic         done;

    string vectors = "tests/cases/unit";

    logic [63:0] memory [3][MEMORY_WORDS];
    logic [63:0] image [3][MEMORY_WORDS];
    logic [63:0] load_buffer [MEMORY_WORDS];
    logic [7:0]  case_list [CASES_MAX + 1];
    logic [15:0] expected_values [VALUES];
    logic [63:0] expected_svd [SVD_WORDS];

    logic        pin_req [3];
    logic        pin_we [3];
    logic [8:0]  pin_addr [3];
    logic [63:0] pin_wdata [3];
    logic        dout_valid [3];
    logic [63:0] dout [3];
    logic [63:0] read_data [3];

    int cycle = 0;
    int start_cycle = 0;
    int done_cycle = -1;
    int done_count = 0;
    int value_count = 0;
    int read_count = 0;
    int write_count = 0;
    int protocol_errors = 0;
    logic [15:0] got_values [VALUES];
    int value_cycles [VALUES];
    int reference_cycles [VALUES];

    int cases;
    int passed = 0;
    int failed = 0;

    always #4.1665 clk = ~clk;

    sma_band_average dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .gate_en     (gate_en),
        .start       (start),
        .average     (average),
        .mem_req     (mem_req),
        .mem_we      (mem_we),
        .mem_addr    (mem_addr),
        .mem_wdata   (mem_wdata),
        .mem_rdata   (mem_rdata),
        .value_valid (value_valid),
        .value       (value),
        .done        (done)
    );

    // Model the accumulator memories
    always @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            pin_req[m] <= mem_req[m];
            pin_we[m] <= mem_we[m];
            pin_addr[m] <= mem_addr[9*m +: 9];
            pin_wdata[m] <= mem_wdata[64*m +: 64];
            dout_valid[m] <= pin_req[m] && !pin_we[m];
            if (pin_req[m] && pin_we[m]) begin
                memory[m][pin_addr[m]] <= pin_wdata[m];
            end else if (pin_req[m]) begin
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
            if (mem_we[m] && !mem_req[m]) begin
                $display("ERROR cycle %0d: write without request on memory %0d", cycle, m);
                protocol_errors++;
            end
            if (mem_req[m] && !mem_we[m]) begin
                read_count++;
            end
            if (mem_req[m] && mem_we[m]) begin
                write_count++;
                if (int'(mem_addr[9*m +: 9]) < SVD_BASE || int'(mem_addr[9*m +: 9]) >= SVD_BASE + SVD_WORDS / 3) begin
                    $display("ERROR cycle %0d: write to address %0d of memory %0d", cycle, mem_addr[9*m +: 9], m);
                    protocol_errors++;
                end
            end
        end
        if (mem_we == 3'd0 && mem_wdata != 192'd0) begin
            $display("ERROR cycle %0d: write data without a write", cycle);
            protocol_errors++;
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

    // Load one case
    task automatic load_case(input int index);
        for (int m = 0; m < 3; m++) begin
            require_file($sformatf("%s/band_average_%0d_mem%0d.hex", vectors, index, m));
            $readmemh($sformatf("%s/band_average_%0d_mem%0d.hex", vectors, index, m), load_buffer);
            for (int a = 0; a < MEMORY_WORDS; a++) begin
                memory[m][a] = load_buffer[a];
                image[m][a] = load_buffer[a];
            end
        end
        require_file($sformatf("%s/band_average_%0d_values.hex", vectors, index));
        require_file($sformatf("%s/band_average_%0d_svd.hex", vectors, index));
        $readmemh($sformatf("%s/band_average_%0d_values.hex", vectors, index), expected_values);
        $readmemh($sformatf("%s/band_average_%0d_svd.hex", vectors, index), expected_svd);
    endtask

    // Run the averager once
    task automatic run_case();
        value_count = 0;
        read_count = 0;
        write_count = 0;
        done_count = 0;
        done_cycle = -1;
        @(negedge clk);
        gate_en = 1'b1;
        repeat (2) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        for (int n = 0; n < TIMEOUT && !done; n++) begin
            @(negedge clk);
        end
        @(negedge clk);
        gate_en = 1'b0;
        repeat (8) @(negedge clk);
    endtask

    // Compare values, timing and memories
    function automatic int check_case(input int index);
        int errors = 0;
        if (done_count != 1) begin
            $display("ERROR case %0d: done pulsed %0d times", index, done_count);
            errors++;
        end
        if (value_count != VALUES) begin
            $display("ERROR case %0d: %0d values, expected %0d", index, value_count, VALUES);
            errors++;
        end
        if (read_count != READS || write_count != SVD_WORDS) begin
            $display("ERROR case %0d: %0d reads and %0d writes, expected %0d and %0d",
                     index, read_count, write_count, READS, SVD_WORDS);
            errors++;
        end
        for (int n = 0; n < VALUES && n < value_count; n++) begin
            if (got_values[n] !== expected_values[n]) begin
                if (errors < 20) begin
                    $display("ERROR case %0d: value %0d (band %0d, index %0d) is %04h, expected %04h",
                             index, n, n / 25, n % 25, got_values[n], expected_values[n]);
                end
                errors++;
            end
            if (value_cycles[n] != value_cycles[0] + 104 * (n / 25) + 8 * ((n % 25) / 2) + (n % 25) % 2) begin
                if (errors < 20) begin
                    $display("ERROR case %0d: value %0d at cycle %0d, off the pattern", index, n, value_cycles[n]);
                end
                errors++;
            end
            if (index > 0 && value_cycles[n] != reference_cycles[n]) begin
                errors++;
            end
        end
        if (done_cycle != value_cycles[VALUES - 1] + 1) begin
            $display("ERROR case %0d: done at cycle %0d, last value at %0d", index, done_cycle, value_cycles[VALUES - 1]);
            errors++;
        end
        for (int m = 0; m < 3; m++) begin
            for (int a = 0; a < MEMORY_WORDS; a++) begin
                logic [63:0] want;
                want = image[m][a];
                if (a >= SVD_BASE && a < SVD_BASE + SVD_WORDS / 3) begin
                    want = expected_svd[3 * (a - SVD_BASE) + m];
                end
                if (memory[m][a] !== want) begin
                    if (errors < 20) begin
                        $display("ERROR case %0d: memory %0d address %0d is %016h, expected %016h",
                                 index, m, a, memory[m][a], want);
                    end
                    errors++;
                end
            end
        end
        return errors;
    endfunction

    initial begin
        int errors;
        void'($value$plusargs("vectors=%s", vectors));
        require_file($sformatf("%s/band_average_cases.hex", vectors));
        $readmemh($sformatf("%s/band_average_cases.hex", vectors), case_list);
        cases = int'(case_list[0]);
        if (cases < 1 || cases > CASES_MAX) begin
            $fatal(1, "no averager cases in %s", vectors);
        end

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int index = 0; index < cases; index++) begin
            average = case_list[index + 1][3:0];
            load_case(index);
            run_case();
            errors = check_case(index);
            if (index == 0) begin
                reference_cycles = value_cycles;
            end
            $display("case %0d: N = %0d, first value at cycle %0d, last at %0d, done at %0d, %0d errors",
                     index, average + 1, value_cycles[0], value_cycles[VALUES - 1], done_cycle, errors);
            if (errors == 0) begin
                passed++;
            end else begin
                failed++;
            end
        end

        if (protocol_errors != 0) begin
            $display("ERROR %0d protocol errors", protocol_errors);
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "band averager test failed");
        end else begin
            $finish;
        end
    end

endmodule
