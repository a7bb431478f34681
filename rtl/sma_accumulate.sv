// Lane schedule and accumulation

module sma_accumulate #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         gate_en,
    input  logic         pass1_start,
    input  logic         pass2_start,
    input  logic         first_snapshot,
    input  logic [7:0]   first_bin,
    output logic [4:0]   bin_req,
    output logic [7:0]   bin_addr,
    input  logic [159:0] bin_data,
    output logic [2:0]   mem_req,
    output logic [2:0]   mem_we,
    output logic [26:0]  mem_addr,
    output logic [191:0] mem_wdata,
    input  logic [191:0] mem_rdata,
    output logic         pass1_done,
    output logic         pass2_done
);

    // A third lane would save no cycle, because both passes are bound by the three memories
    if (LANES != 1 && LANES != 2) begin : g_lanes_check
        $error("sma_accumulate: LANES must be 1 or 2");
    end

    localparam int PASS1_STEPS = (LANES == 2) ? 5 : 10;
    localparam int PASS2_STEPS = (LANES == 2) ? 3 : 5;
    localparam int LAST_BIN = 95;
    localparam logic [8:0] PASS2_BASE = 9'd256;

    // Lane work of one schedule step
    typedef struct packed {
        logic [1:0] lane;
        logic [2:0] index_i0;
        logic [2:0] index_j0;
        logic [2:0] index_i1;
        logic [2:0] index_j1;
        logic [1:0] words;
        logic       pair;
        logic       hold;
    } issue_t;

    typedef struct packed {
        logic [1:0] words;
        logic       pair;
        logic       hold;
    } tag_t;

    // Columns: lanes, lane 0 i and j, lane 1 i and j, words, pair, hold
    function automatic issue_t decode(input logic valid, input logic [3:0] step, input logic second);
        issue_t entry;
        entry = '0;
        if (valid && LANES == 2 && !second) begin
            case (step)
                4'd0:    entry = '{2'b11, 3'd0, 3'd1, 3'd0, 3'd2, 2'd2, 1'b0, 1'b0};
                4'd1:    entry = '{2'b11, 3'd0, 3'd3, 3'd1, 3'd2, 2'd2, 1'b0, 1'b0};
                4'd2:    entry = '{2'b11, 3'd1, 3'd3, 3'd2, 3'd3, 2'd2, 1'b0, 1'b0};
                4'd3:    entry = '{2'b11, 3'd0, 3'd0, 3'd1, 3'd1, 2'd1, 1'b1, 1'b0};
                default: entry = '{2'b11, 3'd2, 3'd2, 3'd3, 3'd3, 2'd1, 1'b1, 1'b0};
            endcase
        end else if (valid && LANES == 2) begin
            case (step)
                4'd0:    entry = '{2'b11, 3'd0, 3'd4, 3'd1, 3'd4, 2'd2, 1'b0, 1'b0};
                4'd1:    entry = '{2'b11, 3'd2, 3'd4, 3'd3, 3'd4, 2'd2, 1'b0, 1'b0};
                default: entry = '{2'b01, 3'd4, 3'd4, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
            endcase
        end else if (valid && !second) begin
            case (step)
                4'd0:    entry = '{2'b01, 3'd0, 3'd1, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd1:    entry = '{2'b01, 3'd0, 3'd2, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd2:    entry = '{2'b01, 3'd0, 3'd3, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd3:    entry = '{2'b01, 3'd1, 3'd2, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd4:    entry = '{2'b01, 3'd1, 3'd3, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd5:    entry = '{2'b01, 3'd2, 3'd3, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd6:    entry = '{2'b01, 3'd0, 3'd0, 3'd0, 3'd0, 2'd0, 1'b0, 1'b1};
                4'd7:    entry = '{2'b01, 3'd1, 3'd1, 3'd0, 3'd0, 2'd1, 1'b1, 1'b0};
                4'd8:    entry = '{2'b01, 3'd2, 3'd2, 3'd0, 3'd0, 2'd0, 1'b0, 1'b1};
                default: entry = '{2'b01, 3'd3, 3'd3, 3'd0, 3'd0, 2'd1, 1'b1, 1'b0};
            endcase
        end else if (valid) begin
            case (step)
                4'd0:    entry = '{2'b01, 3'd0, 3'd4, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd1:    entry = '{2'b01, 3'd1, 3'd4, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd2:    entry = '{2'b01, 3'd2, 3'd4, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                4'd3:    entry = '{2'b01, 3'd3, 3'd4, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
                default: entry = '{2'b01, 3'd4, 3'd4, 3'd0, 3'd0, 2'd1, 1'b0, 1'b0};
            endcase
        end
        decode = entry;
    endfunction

    function automatic logic [1:0] next_memory(input logic [1:0] memory);
        next_memory = (memory == 2'd2) ? 2'd0 : memory + 2'd1;
    endfunction

    function automatic logic [63:0] memory_word(input logic [191:0] words, input logic [1:0] memory);
        case (memory)
            2'd0:    memory_word = words[63:0];
            2'd1:    memory_word = words[127:64];
            default: memory_word = words[191:128];
        endcase
    endfunction

    function automatic logic [31:0] add_saturate(input logic [31:0] old, input logic [27:0] product);
        logic [32:0] sum;
        sum = {old[31], old} + {{5{product[27]}}, product};
        if (sum[32] != sum[31]) begin
            add_saturate = sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
        end else begin
            add_saturate = sum[31:0];
        end
    endfunction

    logic       pass_start;
    logic       pass_busy;
    logic       pass_done;
    logic       second_pass;
    logic       overwrite;
    logic       lead_active;
    logic       lead_gap;
    logic       lead_valid;
    logic [3:0] lead_step;
    logic [3:0] last_step;
    logic [1:0] lead_group;
    logic [6:0] lead_bin;

    logic [3:0]      delay_valid;
    logic [3:0][3:0] delay_step;

    issue_t issue_now;
    issue_t issue_ahead;
    tag_t   issue_tag;
    tag_t   tag_pipe [3];
    tag_t   sum_tag;

    logic [1:0] read_memory;
    logic [1:0] read_memory_b;
    logic [8:0] read_address;
    logic [8:0] read_address_b;
    logic [2:0] read_slot;
    logic [8:0] read_slot_address [3];

    logic [1:0] sum_memory;
    logic [1:0] sum_memory_b;
    logic [8:0] sum_address;
    logic [8:0] sum_address_b;

    logic         pipe_next;
    logic         pipe_enable;
    logic         pipe_clk;
    logic         bin_load;
    logic [159:0] bin_q;

    logic [27:0] lane_real [2];
    logic [27:0] lane_imag [2];
    logic [27:0] held_real;

    logic [27:0] word_a_high;
    logic [27:0] word_a_low;
    logic [63:0] old_a;
    logic [63:0] old_b;
    logic [63:0] sum_a;
    logic [63:0] sum_b;

    logic [2:0] buffer_empty;

    // Run the pass control only inside the sequencer's window, so that it
    // stands still between passes and while the block awaits samples.
    logic control_enable;
    logic control_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_enable <= 1'b0;
        end else begin
            control_enable <= gate_en;
        end
    end

    sma_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    // Pass control and the lead schedule, four cycles ahead of the lanes
    assign pass_start = pass1_start || pass2_start;
    assign lead_valid = lead_active && !lead_gap;
    assign last_step  = second_pass ? 4'(PASS2_STEPS - 1) : 4'(PASS1_STEPS - 1);

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_busy   <= 1'b0;
            second_pass <= 1'b0;
            overwrite   <= 1'b0;
            lead_active <= 1'b0;
            lead_gap    <= 1'b0;
            lead_step   <= '0;
            lead_group  <= '0;
            lead_bin    <= '0;
            bin_addr    <= '0;
        end else if (pass_start) begin
            pass_busy   <= 1'b1;
            second_pass <= pass2_start;
            overwrite   <= first_snapshot;
            lead_active <= 1'b1;
            lead_gap    <= 1'b0;
            lead_step   <= '0;
            lead_group  <= '0;
            lead_bin    <= '0;
            bin_addr    <= first_bin;
        end else begin
            if (pass_done) begin
                pass_busy <= 1'b0;
            end
            if (lead_gap) begin
                lead_gap <= 1'b0;
            end else if (lead_active && lead_step != last_step) begin
                lead_step <= lead_step + 4'd1;
            end else if (lead_active) begin
                lead_step   <= '0;
                lead_bin    <= lead_bin + 7'd1;
                bin_addr    <= bin_addr + 8'd1;
                lead_group  <= (lead_group == 2'd2) ? 2'd0 : lead_group + 2'd1;
                lead_gap    <= (LANES == 2) && (lead_group == 2'd2) && (lead_bin != 7'(LAST_BIN));
                lead_active <= (lead_bin != 7'(LAST_BIN));
            end
        end
    end

    // Bin reads, port A of memories 0 to 3 in pass 1 and all five in pass 2
    assign bin_req = (lead_valid && lead_step == 4'd0) ? {second_pass, 4'b1111} : 5'b00000;

    // Schedule delay to the lanes
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
            delay_step  <= '0;
        end else begin
            delay_valid <= {delay_valid[2:0], lead_valid};
            delay_step  <= {delay_step[2:0], lead_step};
        end
    end

    assign issue_now   = decode(delay_valid[3], delay_step[3], second_pass);
    assign issue_ahead = decode(delay_valid[2], delay_step[2], second_pass);
    assign bin_load    = delay_valid[2] && delay_step[2] == 4'd0;

    // Accumulation pipeline clock gate
    assign pipe_next = (delay_valid[1] && delay_step[1] == 4'd0) || tag_pipe[1] != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_enable <= 1'b0;
        end else begin
            pipe_enable <= gate_en && pipe_next;
        end
    end

    sma_clock_gate u_gate (
        .clk       (clk),
        .enable    (pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // Bin register, behind the wire from the sample memories
    always_ff @(posedge pipe_clk) begin
        if (bin_load) begin
            bin_q[127:0] <= bin_data[127:0];
        end
        if (bin_load && second_pass) begin
            bin_q[159:128] <= bin_data[159:128];
        end
    end

    // Lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        if (lane < LANES) begin : g_used
            sma_lane u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .issue_next   (issue_ahead.lane[lane]),
                .issue        (issue_now.lane[lane]),
                .index_i      (lane == 0 ? issue_now.index_i0 : issue_now.index_i1),
                .index_j      (lane == 0 ? issue_now.index_j0 : issue_now.index_j1),
                .bin          (bin_q),
                .product_real (lane_real[lane]),
                .product_imag (lane_imag[lane])
            );
        end else begin : g_unused
            assign lane_real[lane] = '0;
            assign lane_imag[lane] = '0;
        end
    end

    // Word tags, along the lane latency to the sum stage
    assign issue_tag = '{issue_now.words, issue_now.pair, issue_now.hold};

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_pipe[0] <= '0;
            tag_pipe[1] <= '0;
            tag_pipe[2] <= '0;
        end else begin
            tag_pipe[0] <= issue_tag;
            tag_pipe[1] <= tag_pipe[0];
            tag_pipe[2] <= tag_pipe[1];
        end
    end

    assign sum_tag = tag_pipe[2];

    // Read slots, one per word at its issue
    assign read_memory_b  = next_memory(read_memory);
    assign read_address_b = read_address + {8'd0, read_memory == 2'd2};

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            read_slot[m]         = (issue_tag.words != 2'd0 && read_memory == 2'(m)) || (issue_tag.words == 2'd2 && read_memory_b == 2'(m));
            read_slot_address[m] = (read_memory == 2'(m)) ? read_address : read_address_b;
        end
    end

    // Stream word counters of the read and sum stages
    assign sum_memory_b  = next_memory(sum_memory);
    assign sum_address_b = sum_address + {8'd0, sum_memory == 2'd2};

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_memory  <= '0;
            read_address <= '0;
            sum_memory   <= '0;
            sum_address  <= '0;
        end else if (pass_start) begin
            read_memory  <= '0;
            read_address <= pass2_start ? PASS2_BASE : 9'd0;
            sum_memory   <= '0;
            sum_address  <= pass2_start ? PASS2_BASE : 9'd0;
        end else begin
            if (issue_tag.words == 2'd1) begin
                read_memory  <= read_memory_b;
                read_address <= read_address_b;
            end
            if (issue_tag.words == 2'd2) begin
                read_memory  <= next_memory(read_memory_b);
                read_address <= read_address + {8'd0, read_memory != 2'd0};
            end
            if (sum_tag.words == 2'd1) begin
                sum_memory  <= sum_memory_b;
                sum_address <= sum_address_b;
            end
            if (sum_tag.words == 2'd2) begin
                sum_memory  <= next_memory(sum_memory_b);
                sum_address <= sum_address + {8'd0, sum_memory != 2'd0};
            end
        end
    end

    // Word assembly, with the first auto of a pair held when there is one lane
    if (LANES == 1) begin : g_hold
        always_ff @(posedge pipe_clk) begin
            if (sum_tag.hold) begin
                held_real <= lane_real[0];
            end
        end
    end else begin : g_no_hold
        assign held_real = '0;
    end

    assign word_a_high = (LANES == 1 && sum_tag.pair) ? held_real : lane_real[0];
    assign word_a_low  = sum_tag.pair ? lane_real[LANES - 1] : lane_imag[0];

    // Saturating sums, from zero in the first snapshot
    assign old_a = overwrite ? 64'd0 : memory_word(mem_rdata, sum_memory);
    assign old_b = overwrite ? 64'd0 : memory_word(mem_rdata, sum_memory_b);

    assign sum_a = {add_saturate(old_a[63:32], word_a_high), add_saturate(old_a[31:0], word_a_low)};
    assign sum_b = {add_saturate(old_b[63:32], lane_real[1]), add_saturate(old_b[31:0], lane_imag[1])};

    // Write buffers, two words a memory, drained in cycles without a read
    for (genvar m = 0; m < 3; m++) begin : g_buffer
        logic        push;
        logic        push_a;
        logic        write;
        logic [1:0]  count;
        logic        head;
        logic        tail;
        logic [8:0]  entry_address [2];
        logic [63:0] entry_data [2];

        assign push_a = sum_tag.words != 2'd0 && sum_memory == 2'(m);
        assign push   = push_a || (sum_tag.words == 2'd2 && sum_memory_b == 2'(m));
        assign write  = count != 2'd0 && !read_slot[m];

        always_ff @(posedge control_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
                head  <= 1'b0;
                tail  <= 1'b0;
            end else begin
                count <= count + {1'b0, push} - {1'b0, write};
                if (push) begin
                    tail <= !tail;
                end
                if (write) begin
                    head <= !head;
                end
            end
        end

        always_ff @(posedge pipe_clk) begin
            if (push) begin
                entry_address[tail] <= push_a ? sum_address : sum_address_b;
                entry_data[tail]    <= push_a ? sum_a : sum_b;
            end
        end

        assign buffer_empty[m]       = count == 2'd0;
        assign mem_req[m]            = (read_slot[m] && !overwrite) || write;
        assign mem_we[m]             = write;
        assign mem_addr[9*m +: 9]    = read_slot[m] ? read_slot_address[m] : entry_address[head];
        assign mem_wdata[64*m +: 64] = entry_data[head];

        buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 2'd2 && !write));
    end

    // Pass done after the last write
    assign pass_done  = pass_busy && !lead_active && delay_valid == '0 && tag_pipe[0] == '0 && tag_pipe[1] == '0 && tag_pipe[2] == '0 && buffer_empty == 3'b111;
    assign pass1_done = pass_done && !second_pass;
    assign pass2_done = pass_done && second_pass;

    start_while_busy: assert property (@(posedge clk) disable iff (!rst_n) pass_start |-> !pass_busy);
    gate_window: assert property (@(posedge clk) disable iff (!rst_n) pipe_next |-> gate_en);

endmodule
