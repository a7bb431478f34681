// Unknown-value check of the RTL after reset

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CLK_PERIOD = 8.333;
    localparam real PCLK_PERIOD = 40.0;
    localparam real PCLK_PHASE = 13.7;
    localparam int RESET_PCLK_CYCLES = 8;
    localparam int RUN_PCLK_CYCLES = 300;
    localparam int WAIT_LIMIT = 16;
    localparam int REPORT_LIMIT = 10;
    localparam string WATCHED [6] = '{"s_ready", "r_valid", "r_data", "apb_pready", "apb_pslverr", "apb_prdata"};

    // Idle inputs, resets unknown until the bench asserts them
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n;
    logic        presetn;
    logic        s_valid = 1'b0;
    logic        s_ready;
    logic [79:0] s_data = '0;
    logic        r_valid;
    logic [63:0] r_data;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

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

    // Clocks
    initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // Checks start at the first edge of each clock after both resets are released
    bit released = 1'b0;
    bit clk_armed = 1'b0;
    bit pclk_armed = 1'b0;
    int checks = 0;
    int failures = 0;
    int samples [string];

    always @(posedge clk) if (released) clk_armed <= 1'b1;
    always @(posedge pclk) if (released) pclk_armed <= 1'b1;

    function automatic void expect_known(string name, bit unknown, string value);
        checks++;
        samples[name]++;
        if (unknown) begin
            failures++;
            if (failures <= REPORT_LIMIT) $display("  %0.1f ns: %s is unknown (%s)", $realtime, name, value);
        end
    endfunction

    // Sample the clk outputs in the middle of each cycle
    always @(negedge clk) begin
        if (clk_armed) begin
            expect_known("s_ready", $isunknown(s_ready), $sformatf("%b", s_ready));
            expect_known("r_valid", $isunknown(r_valid), $sformatf("%b", r_valid));
            if (r_valid === 1'b1) expect_known("r_data", $isunknown(r_data), $sformatf("%h", r_data));
        end
    end

    // Sample the APB outputs in the middle of each pclk cycle
    always @(negedge pclk) begin
        if (pclk_armed) begin
            expect_known("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
            expect_known("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
            if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite)
                expect_known("apb_prdata", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
        end
    end

    // Read one register, waiting for apb_pready
    task automatic apb_read(input logic [11:0] address);
        int waits;
        @(posedge pclk);
        #1;
        apb_setup(1'b0, address, '0);
        @(posedge pclk);
        #1;
        apb_access();
        waits = 0;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
            waits++;
            @(posedge pclk);
        end
        checks++;
        if (apb_pready !== 1'b1) begin
            failures++;
            $display("  %0.1f ns: read of 0x%03h got no apb_pready in %0d cycles", $realtime, address, WAIT_LIMIT);
        end else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
            failures++;
            $display("  %0.1f ns: read of 0x%03h returned %h with apb_pslverr %b", $realtime, address, apb_prdata, apb_pslverr);
        end else begin
            $display("  %0.1f ns: read of 0x%03h returned %h after %0d wait states", $realtime, address, apb_prdata, waits);
        end
        #1;
        apb_release();
    endtask

    initial begin
        // Assert both resets before the first clock edge
        // The design's assertions are disabled by the resets, so an unknown
        // reset at a clock edge would fail them rather than this check.
        $display("starting from unknown state");
        foreach (WATCHED[index]) samples[WATCHED[index]] = 0;
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        $display("  %0.1f ns: both resets asserted", $realtime);

        // Release the core reset first and presetn three clk cycles later
        #(RESET_PCLK_CYCLES * PCLK_PERIOD);
        rst_n = 1'b1;
        $display("  %0.1f ns: rst_n released", $realtime);
        #(3.1 * CLK_PERIOD);
        presetn = 1'b1;
        released = 1'b1;
        $display("  %0.1f ns: presetn released", $realtime);

        // Read ID at once, inside the wait states, and again once settled
        apb_read(ID);
        repeat (20) @(posedge pclk);
        apb_read(ID);

        repeat (RUN_PCLK_CYCLES) @(posedge pclk);
        foreach (samples[name]) $display("  %s sampled %0d times", name, samples[name]);
        $display("%0d checks, %0d unknown values or faults", checks, failures);
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("%0d of %0d checks failed", failures, checks);
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
