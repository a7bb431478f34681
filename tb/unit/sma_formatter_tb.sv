// Record formatter testbench

`timescale 1ns / 1ps

module sma_formatter_tb;

    localparam int VALUES = 360;
    localparam int WORDS = 91;
    localparam int RECORDS = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        gate_en = 1'b0;
    logic        header_valid = 1'b0;
    logic [63:0] header = 64'd0;
    logic        value_valid = 1'b0;
    logic [15:0] value = 16'd0;
    logic        r_valid;
    logic [63:0] r_data;
    logic        record_done;

    string vectors = "tests/cases/unit";

    logic [63:0] inputs [RECORDS][VALUES + 1];
    logic [63:0] expected [RECORDS][WORDS];
    logic [63:0] load_inputs [VALUES + 1];
    logic [63:0] load_words [WORDS];

    // Expect outputs one cycle behind the driver
    logic        due_valid = 1'b0;
    logic [63:0] due_data = 64'd0;
    logic        due_done = 1'b0;
    int          errors = 0;
    int          words_seen = 0;
    int          done_seen = 0;

    always #4.1665 clk = ~clk;

    sma_formatter dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .gate_en      (gate_en),
        .header_valid (header_valid),
        .header       (header),
        .value_valid  (value_valid),
        .value        (value),
        .r_valid      (r_valid),
        .r_data       (r_data),
        .record_done  (record_done)
    );

    // Compare the outputs
    logic        want_valid = 1'b0;
    logic [63:0] want_data = 64'd0;
    logic        want_done = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (r_valid !== want_valid || r_data !== (want_valid ? want_data : 64'd0) || record_done !== want_done) begin
                if (errors < 20) begin
                    $display("ERROR %0t: r_valid %0b r_data %016h record_done %0b, expected %0b %016h %0b",
                             $time, r_valid, r_data, record_done, want_valid, want_data, want_done);
                end
                errors++;
            end
            if (r_valid) begin
                words_seen++;
            end
            if (record_done) begin
                done_seen++;
            end
        end
        want_valid <= due_valid;
        want_data <= due_data;
        want_done <= due_done;
    end

    // Drive one record
    task automatic send_record(input int index, input int values);
        @(negedge clk);
        header_valid = 1'b1;
        header = inputs[index][0];
        due_valid = 1'b1;
        due_data = inputs[index][0];
        due_done = 1'b0;
        for (int n = 0; n < values; n++) begin
            int gap;
            gap = int'(inputs[index][n + 1][23:16]);
            for (int g = 0; g < gap; g++) begin
                @(negedge clk);
                header_valid = 1'b0;
                value_valid = 1'b0;
                value = 16'hx;
                due_valid = 1'b0;
                due_done = 1'b0;
            end
            @(negedge clk);
            header_valid = 1'b0;
            value_valid = 1'b1;
            value = inputs[index][n + 1][15:0];
            due_valid = (n % 4 == 3);
            due_data = expected[index][n / 4 + 1];
            due_done = (n == VALUES - 1);
        end
        @(negedge clk);
        header_valid = 1'b0;
        value_valid = 1'b0;
        value = 16'hx;
        due_valid = 1'b0;
        due_done = 1'b0;
    endtask

    // Stop on a missing vector file
    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "missing vector file %s", path);
        end
        $fclose(handle);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        for (int index = 0; index < RECORDS; index++) begin
            require_file($sformatf("%s/formatter_%0d_in.hex", vectors, index));
            require_file($sformatf("%s/formatter_%0d_words.hex", vectors, index));
            $readmemh($sformatf("%s/formatter_%0d_in.hex", vectors, index), load_inputs);
            $readmemh($sformatf("%s/formatter_%0d_words.hex", vectors, index), load_words);
            inputs[index] = load_inputs;
            expected[index] = load_words;
        end

        #1 rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
        idle(2);
        gate_en = 1'b1;
        idle(2);

        // Send two records back to back, then one after a pause
        send_record(0, VALUES);
        send_record(1, VALUES);
        idle(20);
        send_record(2, VALUES);
        idle(5);
        $display("records 0 to 2: %0d words, %0d record_done, %0d errors", words_seen, done_seen, errors);
        if (words_seen != RECORDS * WORDS || done_seen != RECORDS) begin
            $display("ERROR expected %0d words and %0d record_done", RECORDS * WORDS, RECORDS);
            errors++;
        end

        // Cut a record with the core reset while a word is out, then send a whole one
        send_record(1, 100);
        if (r_valid !== 1'b1) begin
            $display("ERROR no word out when the reset falls");
            errors++;
        end
        #2 rst_n = 1'b0;
        @(negedge clk);
        if (r_valid !== 1'b0 || r_data !== 64'd0) begin
            $display("ERROR reset left r_valid %0b r_data %016h", r_valid, r_data);
            errors++;
        end
        idle(3);
        rst_n = 1'b1;
        idle(3);
        words_seen = 0;
        done_seen = 0;
        send_record(2, VALUES);
        idle(5);
        $display("record 2 after a reset: %0d words, %0d record_done, %0d errors", words_seen, done_seen, errors);
        if (words_seen != WORDS || done_seen != 1) begin
            $display("ERROR expected %0d words and one record_done after the reset", WORDS);
            errors++;
        end

        gate_en = 1'b0;
        idle(5);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
            $finish;
        end else begin
            $display("0 passed, 1 failed");
            $fatal(1, "formatter test failed with %0d errors", errors);
        end
    end

endmodule
