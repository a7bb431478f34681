// Scan shift bench of the stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD_NS = 50.0;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;
    wire         s_ready;
    wire         r_valid;
    wire  [63:0] r_data;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    // Shift mode: scan_en, test_mode and both resets held high
    vicuna_sma dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .s_valid     (1'b0),
        .s_ready     (s_ready),
        .s_data      (80'd0),
        .r_valid     (r_valid),
        .r_data      (r_data),
        .apb_paddr   (12'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Sixteen alternating bits, then a one that walks through groups of sixteen
    function automatic logic pattern(int chain, int index);
        if (index < 16) return 1'((index + chain) % 2 == 0);
        return 1'((index - 16) % 16 == ((index - 16) / 16 + chain) % 16);
    endfunction

    int   length [CHAINS];
    int   inverted;
    int   cycles;
    int   margin;
    logic seen [CHAINS][MAX_CYCLES];

    // Compare a chain's output with its pattern delayed by a number of edges
    function automatic bit shows_pattern(int chain, int delay);
        logic expected;
        if (cycles - delay + 1 < margin) return 0;
        for (int cycle = delay - 1; cycle < cycles; cycle++) begin
            expected = pattern(chain, cycle + 1 - delay) ^ inverted[chain];
            if (seen[chain][cycle] !== expected) return 0;
        end
        return 1;
    endfunction

    initial begin
        int failures;
        int found;
        string traced;

        // Read the chain lengths from the runner
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) length[chain] = 0;
        end
        if (!$value$plusargs("inverted=%d", inverted)) inverted = 0;
        if (!$value$plusargs("margin=%d", margin)) margin = 64;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
        if (cycles > MAX_CYCLES) begin
            $error("cycles %0d above the bench's limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $display("shifting %0d cycles with a clock period of %0.1f ns", cycles, PERIOD_NS);

        // Shift, with scan_in set while the clocks are low and scan_out read after each edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
            #(PERIOD_NS / 2);
            clk = 1'b1;
            pclk = 1'b1;
            #(PERIOD_NS / 2);
            clk = 1'b0;
            pclk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
            if (cycle % 100 == 99) $display("  %0d cycles shifted", cycle + 1);
        end

        // Judge each chain by the delay at which its pattern appears
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            found = 0;
            for (int delay = 1; delay <= cycles && found == 0; delay++) begin
                if (shows_pattern(chain, delay)) found = delay;
            end
            traced = length[chain] > 0 ? $sformatf("%0d flops", length[chain]) : "no traced length";
            if (length[chain] > 0 && found == length[chain]) begin
                $display("chain %0d: %s, pattern after %0d edges, pass", chain, traced, found);
            end else begin
                failures++;
                if (found > 0)
                    $display("chain %0d: %s, pattern after %0d edges, FAIL", chain, traced, found);
                else
                    $display("chain %0d: %s, pattern never seen, FAIL", chain, traced);
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("%0d of %0d chains failed", failures, CHAINS);
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
