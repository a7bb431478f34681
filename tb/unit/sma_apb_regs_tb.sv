// APB register block testbench

module sma_apb_regs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Records must be at least four pclk cycles apart to be seen one by one.
    localparam int MIN_GAP      = 30;
    localparam int MAX_GAP      = 200;
    localparam int FAST_MIN_GAP = 20;
    localparam int FAST_MAX_GAP = 24;

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL at %0t: %s", $realtime, what);
        end
    endtask

    // Clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;
    realtime clk_half_period;
    int      clk_offset_ps;

    // Start clk at a random phase with a period within 0.2 ns of nominal
    initial begin
        clk_offset_ps   = $urandom_range(200, 0);
        clk_half_period = 4.1665 + 0.001 * (clk_offset_ps - 100);
        #(0.001 * $urandom_range(0, 9999));
        forever begin
            #(clk_half_period) clk = !clk;
        end
    end

    initial begin
        forever begin
            #20.0 pclk = !pclk;
        end
    end

    // Resets as the top level builds them
    logic rst_n = 1'b1;
    logic presetn = 1'b1;
    logic core_rst_n_sync;
    logic presetn_sync;
    logic core_reset_n;

    sma_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n_sync)
    );

    sma_reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (1'b0),
        .rst_n_sync (presetn_sync)
    );

    sma_reset_sync u_core_reset_pclk_sync (
        .clk        (pclk),
        .rst_n      (core_rst_n_sync),
        .test_mode  (1'b0),
        .rst_n_sync (core_reset_n)
    );

    // Record source in the clk domain
    logic        record_toggle;
    logic [15:0] record_sequence;
    logic [15:0] next_sequence;
    int          records_sent;
    int          record_gap;
    bit          stream_on = 1'b0;
    bit          fast_stream = 1'b0;

    always @(posedge clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            record_toggle   <= 1'b0;
            record_sequence <= 16'd0;
            next_sequence   <= 16'd0;
            records_sent    <= 0;
            record_gap      <= MIN_GAP;
        end else if (record_gap != 0) begin
            record_gap <= record_gap - 1;
        end else if (stream_on) begin
            record_toggle   <= !record_toggle;
            record_sequence <= next_sequence;
            next_sequence   <= next_sequence + 16'd1;
            records_sent    <= records_sent + 1;
            if (fast_stream) begin
                record_gap <= $urandom_range(FAST_MAX_GAP, FAST_MIN_GAP);
            end else begin
                record_gap <= $urandom_range(MAX_GAP, MIN_GAP);
            end
        end
    end

    // Device under test
    logic [11:0] apb_paddr = 12'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        enable;
    logic [3:0]  average;
    logic [7:0]  first_bin;

    `include "tb/apb_tasks.svh"

    sma_apb_regs dut (
        .pclk            (pclk),
        .presetn_sync    (presetn_sync),
        .core_reset_n    (core_reset_n),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .enable          (enable),
        .average         (average),
        .first_bin       (first_bin),
        .record_toggle   (record_toggle),
        .record_sequence (record_sequence)
    );

    // Reference model
    logic       model_enable = 1'b0;
    logic [3:0] model_average = 4'd0;
    logic [7:0] model_first_bin = 8'd0;
    int         record_base = 0;

    task automatic clear_model();
        model_enable    = 1'b0;
        model_average   = 4'd0;
        model_first_bin = 8'd0;
    endtask

    // Check the configuration outputs against the model
    always @(negedge pclk) begin
        check(enable === model_enable, "ENABLE output differs from the model");
        check(average === model_average, "AVERAGE output differs from the model");
        check(first_bin === model_first_bin, "FIRST_BIN output differs from the model");
    end

    // Check the response outputs at every edge
    logic presetn_sync_last = 1'b0;

    always @(posedge pclk) begin
        if (!presetn_sync || !presetn_sync_last) begin
            check(apb_pready === 1'b0, "pready high in reset or in the first cycle after it");
        end
        if (apb_pready) begin
            check(apb_psel && apb_penable, "pready high outside an access phase");
        end
        if (!apb_pready) begin
            check(apb_pslverr === 1'b0, "pslverr high without pready");
        end
        if (!(apb_pready && !apb_pwrite)) begin
            check(apb_prdata === 32'd0, "prdata not 0 outside a read access phase");
        end
        presetn_sync_last <= presetn_sync;
    end

    // Check STATUS against the records sent when the response was formed.
    // One record can still be in the synchronizer at that point.
    task automatic check_status(input logic [31:0] value, input int sent, input int base);
        int          counted;
        logic [15:0] expected_sequence;

        counted = -1;
        if (value[15:0] == 16'(sent)) begin
            counted = sent;
        end else if (sent > 0 && value[15:0] == 16'(sent - 1)) begin
            counted = sent - 1;
        end
        check(counted >= 0, $sformatf("RECORDS %0d with %0d records sent", value[15:0], sent));
        expected_sequence = 16'd0;
        if (counted > 0) begin
            expected_sequence = 16'(base + counted - 1);
        end
        check(value[31:16] == expected_sequence,
              $sformatf("LAST_SEQUENCE %0d, expected %0d", value[31:16], expected_sequence));
    endtask

    // Run one transfer from a pclk edge; give it up if the APB reset hits it
    // Inputs change 1 ns after the edge so that no simulator can see them
    // at the edge that ends the phase before.
    int  last_waits;
    bit  last_aborted;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output int sent,
                                output int base);
        #1;
        apb_setup(write, address, data);
        last_waits   = 0;
        last_aborted = 1'b0;
        @(posedge pclk);
        sent = records_sent - record_base;
        base = record_base;
        #1;
        apb_access();
        forever begin
            @(posedge pclk);
            if (!presetn_sync) begin
                last_aborted = 1'b1;
                break;
            end
            if (apb_pready) begin
                break;
            end
            last_waits++;
            sent = records_sent - record_base;
            base = record_base;
        end
        read_data = apb_prdata;
        error     = apb_pslverr;
        #1;
        apb_release();
    endtask

    // Run a transfer and check it against the model
    task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int expected_waits, output logic [31:0] read_data, output bit error);
        logic [9:0] index;
        bit         expected_error;
        int         sent;
        int         base;

        index = address[11:2];
        if (write) begin
            expected_error = !(index == 10'd0 || (index == 10'd1 && !model_enable && data[15:8] <= 8'd160));
        end else begin
            expected_error = index > 10'd3;
        end
        apb_transfer(write, address, data, read_data, error, sent, base);
        if (last_aborted) begin
            return;
        end
        if (expected_waits >= 0) begin
            check(last_waits == expected_waits,
                  $sformatf("%0d wait states at 0x%03h, expected %0d", last_waits, address, expected_waits));
        end
        check(error == expected_error,
              $sformatf("pslverr %0d at 0x%03h (write %0d), expected %0d", error, address, write, expected_error));
        if (write) begin
            if (!expected_error && index == 10'd0) begin
                model_enable = data[0];
            end
            if (!expected_error && index == 10'd1) begin
                model_average   = data[3:0];
                model_first_bin = data[15:8];
            end
            return;
        end
        case (index)
            10'd0: check(read_data == {31'd0, model_enable}, $sformatf("CTRL read 0x%08h", read_data));
            10'd1: check(read_data == {16'd0, model_first_bin, 4'd0, model_average},
                         $sformatf("CONFIG read 0x%08h", read_data));
            10'd2: check_status(read_data, sent, base);
            10'd3: check(read_data == ID_VALUE, $sformatf("ID read 0x%08h", read_data));
            default: check(read_data == 32'd0, $sformatf("unmapped read 0x%08h at 0x%03h", read_data, address));
        endcase
    endtask

    // Directed access helpers
    logic [31:0] read_data;
    bit          read_error;

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                                  input string what);
        logic [31:0] unused;
        bit          error;

        apb_checked(1'b1, address, data, 0, unused, error);
        check(error == expect_error, what);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        bit error;

        apb_checked(1'b0, address, 32'd0, 0, data, error);
        read_error = error;
    endtask

    // Draw a random transfer
    task automatic random_transfer(input int expected_waits);
        bit          write;
        int          pick;
        logic [9:0]  index;
        logic [31:0] data;
        logic [31:0] unused;
        bit          error;

        write = $urandom_range(1, 0) == 1;
        pick  = $urandom_range(11, 0);
        data  = $urandom();
        case (pick)
            0, 1:    index = 10'd0;
            2, 3, 4: index = 10'd1;
            5, 6, 7: index = 10'd2;
            8:       index = 10'd3;
            default: index = 10'($urandom_range(1023, 4));
        endcase
        if (index == 10'd0) begin
            data[0] = $urandom_range(3, 0) == 0;
        end
        if (index == 10'd1 && $urandom_range(1, 0) == 1) begin
            data[15:8] = 8'($urandom_range(170, 150));
        end
        apb_checked(write, {index, 2'($urandom_range(3, 0))}, data, expected_waits, unused, error);
    endtask

    // Background traffic
    // A reset in progress makes it wait for the release and start a transfer
    // in the first pclk cycle after it.
    bit traffic_stop = 1'b0;
    bit core_align_request = 1'b0;
    int aligned_transfers = 0;

    task automatic traffic();
        while (!traffic_stop) begin
            if (!presetn_sync) begin
                @(posedge presetn_sync);
                random_transfer(1);
                aligned_transfers++;
            end else if (core_align_request) begin
                @(posedge core_reset_n);
                apb_checked(1'b0, STATUS, 32'd0, 0, read_data, read_error);
                check(read_data == 32'd0, "STATUS not 0 in the first cycle after the core reset");
                core_align_request = 1'b0;
                aligned_transfers++;
            end else begin
                random_transfer(0);
                repeat ($urandom_range(2, 0)) @(posedge pclk);
            end
        end
    endtask

    task automatic wait_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    // Wait until the toggle has just risen, so that it is at 1 for a while
    task automatic wait_toggle_high();
        @(posedge record_toggle);
        #(1.0 * $urandom_range(200, 20));
        check(record_toggle == 1'b1, "toggle fell before the reset");
    endtask

    task automatic send_records(input int count);
        int target;

        target = records_sent + count;
        stream_on = 1'b1;
        wait (records_sent == target);
        stream_on = 1'b0;
        wait_pclk(6);
    endtask

    // Watchdog
    initial begin
        #50ms;
        $display("FAIL: watchdog expired");
        $fatal(1, "BENCH FAIL");
    end

    // Reset synchronizer bypass
    logic bypass_rst_n = 1'b0;
    logic bypass_test_mode = 1'b0;
    logic bypass_rst_n_sync;

    sma_reset_sync u_bypass_check (
        .clk        (pclk),
        .rst_n      (bypass_rst_n),
        .test_mode  (bypass_test_mode),
        .rst_n_sync (bypass_rst_n_sync)
    );

    task automatic test_reset_sync();
        $display("reset synchronizer: release and bypass");
        bypass_test_mode = 1'b0;
        bypass_rst_n = 1'b0;
        #1;
        check(bypass_rst_n_sync == 1'b0, "reset synchronizer not asserted");
        @(negedge pclk);
        bypass_rst_n = 1'b1;
        @(posedge pclk);
        #1;
        check(bypass_rst_n_sync == 1'b0, "reset synchronizer released after one edge");
        @(posedge pclk);
        #1;
        check(bypass_rst_n_sync == 1'b1, "reset synchronizer not released after two edges");
        #7;
        bypass_rst_n = 1'b0;
        #1;
        check(bypass_rst_n_sync == 1'b0, "reset synchronizer assertion not asynchronous");
        bypass_test_mode = 1'b1;
        @(negedge pclk);
        #3;
        bypass_rst_n = 1'b1;
        #1;
        check(bypass_rst_n_sync == 1'b1, "test mode does not pass the raw release");
        bypass_rst_n = 1'b0;
        #1;
        check(bypass_rst_n_sync == 1'b0, "test mode does not pass the raw assertion");
    endtask

    // Register access
    task automatic test_registers();
        $display("registers: reset values, fields and errors");
        read_register(CTRL, read_data);
        check(read_data == 32'd0 && !read_error, "CTRL reset value");
        read_register(CONFIG, read_data);
        check(read_data == 32'd0 && !read_error, "CONFIG reset value");
        read_register(STATUS, read_data);
        check(read_data == 32'd0 && !read_error, "STATUS reset value");
        read_register(ID, read_data);
        check(read_data == ID_VALUE && !read_error, "ID value");

        write_register(CONFIG, 32'hFFFF_A0FF, 1'b0, "CONFIG write with FIRST_BIN 160 refused");
        read_register(CONFIG, read_data);
        check(read_data == 32'h0000_A00F, "CONFIG other bits not read as 0");
        write_register(CONFIG, 32'h0000_A103, 1'b1, "CONFIG write with FIRST_BIN 161 accepted");
        write_register(CONFIG, 32'h0000_FF03, 1'b1, "CONFIG write with FIRST_BIN 255 accepted");
        write_register(CONFIG, 32'h0000_0000, 1'b0, "CONFIG write of 0 refused");
        write_register(CONFIG, 32'h0000_5A07, 1'b0, "CONFIG write refused");

        write_register(CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL write refused");
        read_register(CTRL, read_data);
        check(read_data == 32'h0000_0001, "CTRL other bits not read as 0");
        write_register(CONFIG, 32'h0000_1002, 1'b1, "CONFIG write while enabled accepted");
        read_register(CONFIG, read_data);
        check(read_data == 32'h0000_5A07, "CONFIG changed by a refused write");
        write_register(CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL clear refused");
        check(enable == 1'b0, "ENABLE not cleared");

        write_register(STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS accepted");
        write_register(ID, 32'hFFFF_FFFF, 1'b1, "write to ID accepted");
        write_register(12'h010, 32'hFFFF_FFFF, 1'b1, "write to 0x010 accepted");
        write_register(12'hFFC, 32'hFFFF_FFFF, 1'b1, "write to 0xFFC accepted");
        write_register(12'h800, 32'h0000_0001, 1'b1, "write to 0x800 accepted");
        read_register(CTRL, read_data);
        check(read_data == 32'd0, "CTRL changed by an unmapped write");
        read_register(CONFIG, read_data);
        check(read_data == 32'h0000_5A07, "CONFIG changed by an unmapped write");

        read_register(12'h010, read_data);
        check(read_error && read_data == 32'd0, "read of 0x010");
        read_register(12'h014, read_data);
        check(read_error && read_data == 32'd0, "read of 0x014");
        read_register(12'h404, read_data);
        check(read_error && read_data == 32'd0, "read of 0x404");
        read_register(12'hFFF, read_data);
        check(read_error && read_data == 32'd0, "read of 0xFFF");

        read_register(12'h00F, read_data);
        check(read_data == ID_VALUE, "address bits [1:0] not ignored on read");
        write_register(12'h003, 32'h0000_0001, 1'b0, "CTRL write at 0x003 refused");
        check(enable == 1'b1, "address bits [1:0] not ignored on write");
        write_register(CTRL, 32'd0, 1'b0, "CTRL clear refused");
    endtask

    // Core reset in mid-traffic with the toggle at 1
    task automatic test_core_reset();
        $display("core reset with the toggle at 1, in mid-traffic");
        traffic_stop = 1'b0;
        stream_on = 1'b1;
        fork
            traffic();
            begin
                wait_pclk($urandom_range(80, 30));
                wait_toggle_high();
                rst_n = 1'b0;
                record_base = 0;
                $display("  core reset asserted at %0t", $realtime);
                wait_pclk($urandom_range(30, 10));
                core_align_request = 1'b1;
                wait_pclk(8);
                #(1.0 * $urandom_range(39, 1));
                rst_n = 1'b1;
                wait (!core_align_request);
                $display("  core reset released; checking for a phantom record");
                wait_pclk($urandom_range(200, 100));
                traffic_stop = 1'b1;
            end
        join
        send_records(2);
        read_register(STATUS, read_data);
        check(read_data[15:0] == 16'(records_sent), "RECORDS after the core reset");
        check(read_data[31:16] == 16'(records_sent - 1), "LAST_SEQUENCE after the core reset");
    endtask

    // APB reset in mid-traffic with the toggle at 1
    task automatic test_apb_reset();
        $display("APB reset with the toggle at 1, in mid-traffic");
        traffic_stop = 1'b0;
        stream_on = 1'b1;
        fork
            traffic();
            begin
                wait_pclk($urandom_range(80, 30));
                wait_toggle_high();
                presetn = 1'b0;
                clear_model();
                $display("  APB reset asserted at %0t", $realtime);
                wait_pclk($urandom_range(40, 10));
                wait_toggle_high();
                stream_on = 1'b0;
                wait_pclk(8);
                record_base = records_sent;
                #(1.0 * $urandom_range(39, 1));
                presetn = 1'b1;
                @(posedge presetn_sync);
                $display("  APB reset released with %0d records sent; checking for a repeated record", records_sent);
                wait_pclk($urandom_range(60, 30));
                stream_on = 1'b1;
                wait_pclk($urandom_range(200, 100));
                traffic_stop = 1'b1;
            end
        join
        send_records(1);
        read_register(STATUS, read_data);
        check(read_data[15:0] == 16'(records_sent - record_base), "RECORDS after the APB reset");
        check(read_data[31:16] == 16'(records_sent - 1), "LAST_SEQUENCE after the APB reset");
    endtask

    // Both resets overlapping
    task automatic test_both_resets();
        $display("both resets, core released first");
        send_records(3);
        if (!record_toggle) begin
            send_records(1);
        end
        rst_n = 1'b0;
        record_base = 0;
        #13;
        presetn = 1'b0;
        clear_model();
        wait_pclk(5);
        #7;
        rst_n = 1'b1;
        wait_pclk(10);
        #11;
        presetn = 1'b1;
        @(posedge presetn_sync);
        random_transfer(1);
        wait_pclk(10);
        read_register(STATUS, read_data);
        check(read_data == 32'd0, "STATUS not 0 after both resets");
        send_records(1);
        read_register(STATUS, read_data);
        check(read_data == 32'h0000_0001, "first record after both resets");
    endtask

    // Count and sequence wrap
    task automatic test_wrap();
        $display("RECORDS and LAST_SEQUENCE wrap");
        rst_n = 1'b0;
        record_base = 0;
        wait_pclk(2);
        rst_n = 1'b1;
        wait_pclk(6);
        fast_stream = 1'b1;
        send_records(65535);
        read_register(STATUS, read_data);
        check(read_data == 32'hFFFE_FFFF, $sformatf("STATUS 0x%08h after 65535 records", read_data));
        send_records(1);
        read_register(STATUS, read_data);
        check(read_data == 32'hFFFF_0000, $sformatf("STATUS 0x%08h after 65536 records", read_data));
        send_records(1);
        read_register(STATUS, read_data);
        check(read_data == 32'h0000_0001, $sformatf("STATUS 0x%08h after 65537 records", read_data));
        fast_stream = 1'b0;
    endtask

    // Sequence
    initial begin
        $timeformat(-9, 3, " ns", 0);
        $display("sma_apb_regs_tb: start");
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        wait_pclk(3);
        #3;
        rst_n = 1'b1;
        #5;
        presetn = 1'b1;
        @(posedge presetn_sync);
        $display("transfer in the first cycle after the APB reset");
        apb_checked(1'b0, ID, 32'd0, 1, read_data, read_error);
        check(read_data == ID_VALUE, "ID after the APB reset");
        wait (core_reset_n);
        wait_pclk(2);

        test_reset_sync();
        test_registers();

        $display("random transfers with records streaming");
        stream_on = 1'b1;
        repeat (400) begin
            random_transfer(0);
            wait_pclk($urandom_range(2, 0));
        end
        stream_on = 1'b0;
        wait_pclk(8);
        read_register(STATUS, read_data);
        check(read_data[15:0] == 16'(records_sent), "RECORDS after streaming");
        check(records_sent > 10, "too few records streamed");
        $display("  %0d records sent", records_sent);

        repeat (3) begin
            test_core_reset();
            test_apb_reset();
        end
        check(aligned_transfers == 6, $sformatf("%0d transfers aligned to a reset release", aligned_transfers));
        test_both_resets();
        if (!$test$plusargs("short")) begin
            test_wrap();
        end

        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $fatal(1, "BENCH FAIL");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
