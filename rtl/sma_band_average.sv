// Band averager

module sma_band_average (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         gate_en,
    input  logic         start,
    input  logic [3:0]   average,
    output logic [2:0]   mem_req,
    output logic [2:0]   mem_we,
    output logic [26:0]  mem_addr,
    output logic [191:0] mem_wdata,
    input  logic [191:0] mem_rdata,
    output logic         value_valid,
    output logic [15:0]  value,
    output logic         done
);

    localparam int LAST_BAND = 11;
    localparam int LAST_WORD = 12;
    localparam logic [8:0] SVD_BASE = 9'd416;

    // Divide by three, exact below 768
    function automatic logic [7:0] divide_by_three(input logic [9:0] index);
        logic [19:0] product;
        product = 20'(index) * 20'd683;
        return product[18:11];
    endfunction

    // Take one restoring division step
    function automatic logic [5:0] divide_step(input logic [4:0] remainder, input logic dividend_bit, input logic [4:0] divisor);
        logic [5:0] shifted;
        shifted = {remainder, dividend_bit};
        if (shifted >= {1'b0, divisor}) begin
            return {1'b1, 5'(shifted - {1'b0, divisor})};
        end
        return {1'b0, shifted[4:0]};
    endfunction

    logic gate_en_q;
    logic gclk;

    logic [4:0] divisor;
    logic [2:0] divisor_shift;
    logic [4:0] divisor_norm_q;
    logic [2:0] divisor_shift_q;

    logic       issue_active_q;
    logic [3:0] issue_band_q;
    logic [3:0] issue_word_q;
    logic [2:0] issue_bin_q;
    logic [9:0] issue_index;

    logic       index_valid_q;
    logic       index_pass2_q;
    logic [9:0] index_q;
    logic [7:0] index_address;
    logic [1:0] index_memory;
    logic [2:0] read_select;
    logic [8:0] read_addr;

    logic [2:0] read_select_d1_q;
    logic [2:0] read_select_d2_q;
    logic [2:0] read_select_d3_q;
    logic [2:0] mem_req_q;
    logic [2:0] mem_we_q;
    logic [8:0] mem_addr_q [3];

    logic        data_valid;
    logic [63:0] data_word;
    logic [3:0]  acc_band_q;
    logic [3:0]  acc_word_q;
    logic [2:0]  acc_bin_q;
    logic        acc_first;
    logic        acc_last;
    logic signed [34:0] acc_high_q;
    logic signed [34:0] acc_low_q;
    logic signed [34:0] acc_high_next;
    logic signed [34:0] acc_low_next;

    logic        sum_valid_q;
    logic [3:0]  sum_band_q;
    logic [3:0]  sum_word_q;
    logic signed [34:0] sum_high_q;
    logic signed [34:0] sum_low_q;
    logic        low_pending_q;

    logic        svd_source;
    logic [2:0]  svd_k;
    logic [9:0]  svd_index;
    logic [7:0]  svd_address;
    logic [1:0]  svd_memory;
    logic [2:0]  svd_target;
    logic        svd_pending_q;
    logic        svd_wanted;
    logic        svd_issue;
    logic [2:0]  write_select;
    logic [63:0] svd_word;

    logic        abs_valid;
    logic signed [34:0] abs_input;
    logic        abs_valid_q;
    logic        abs_last_q;
    logic        abs_sign_q;
    logic [34:0] abs_magnitude_q;

    logic [34:0] norm_shifted;
    logic [5:0]  norm_count;
    logic        norm_valid_q;
    logic        norm_last_q;
    logic        norm_sign_q;
    logic [34:18] norm_dividend_q;
    logic        norm_rest_q;
    logic signed [6:0] norm_exponent_q;

    logic [5:0]  upper_step;
    logic [4:0]  upper_remainder;
    logic [4:0]  upper_quotient;
    logic        upper_valid_q;
    logic        upper_last_q;
    logic        upper_sign_q;
    logic [4:0]  upper_remainder_q;
    logic [4:0]  upper_quotient_q;
    logic [25:18] upper_dividend_q;
    logic        upper_rest_q;
    logic signed [6:0] upper_exponent_q;

    logic [5:0]  middle_step;
    logic [4:0]  middle_remainder;
    logic [8:0]  middle_quotient;
    logic        middle_valid_q;
    logic        middle_last_q;
    logic        middle_sign_q;
    logic [4:0]  middle_remainder_q;
    logic [8:0]  middle_quotient_q;
    logic [21:18] middle_dividend_q;
    logic        middle_rest_q;
    logic signed [6:0] middle_exponent_q;

    logic [5:0]  lower_step;
    logic [4:0]  lower_remainder;
    logic [12:0] lower_quotient;
    logic        lower_valid_q;
    logic        lower_last_q;
    logic        lower_sign_q;
    logic [12:0] lower_quotient_q;
    logic        lower_sticky_q;
    logic signed [6:0] lower_exponent_q;

    logic        round_last_q;
    logic        out_last_q;
    logic        done_q;

    // Gate the clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_en_q <= 1'b0;
        end else begin
            gate_en_q <= gate_en;
        end
    end

    sma_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_en_q),
        .scan_en   (scan_en),
        .gated_clk (gclk)
    );

    // Normalize the divisor to bit 4
    assign divisor = 5'(average) + 5'd1;

    always_comb begin
        if (divisor[4]) begin
            divisor_shift = 3'd0;
        end else if (divisor[3]) begin
            divisor_shift = 3'd1;
        end else if (divisor[2]) begin
            divisor_shift = 3'd2;
        end else if (divisor[1]) begin
            divisor_shift = 3'd3;
        end else begin
            divisor_shift = 3'd4;
        end
    end

    always_ff @(posedge gclk) begin
        if (start) begin
            divisor_norm_q <= divisor << divisor_shift;
            divisor_shift_q <= divisor_shift;
        end
    end

    // Step through bands, words and bins
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active_q <= 1'b0;
            issue_band_q <= 4'd0;
            issue_word_q <= 4'd0;
            issue_bin_q <= 3'd0;
        end else if (start) begin
            issue_active_q <= 1'b1;
            issue_band_q <= 4'd0;
            issue_word_q <= 4'd0;
            issue_bin_q <= 3'd0;
        end else if (issue_active_q) begin
            issue_bin_q <= issue_bin_q + 3'd1;
            if (issue_bin_q == 3'd7) begin
                if (issue_word_q == 4'(LAST_WORD)) begin
                    issue_word_q <= 4'd0;
                    issue_band_q <= issue_band_q + 4'd1;
                    if (issue_band_q == 4'(LAST_BAND)) begin
                        issue_active_q <= 1'b0;
                    end
                end else begin
                    issue_word_q <= issue_word_q + 4'd1;
                end
            end
        end
    end

    // Form the stream index
    always_comb begin
        if (issue_word_q[3]) begin
            issue_index = 10'(issue_band_q) * 10'd40 + 10'(issue_bin_q) * 10'd5 + 10'(issue_word_q[2:0]);
        end else begin
            issue_index = {issue_band_q, issue_bin_q, issue_word_q[2:0]};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid_q <= 1'b0;
        end else begin
            index_valid_q <= issue_active_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (issue_active_q) begin
            index_q <= issue_index;
            index_pass2_q <= issue_word_q[3];
        end
    end

    // Split into memory and address
    assign index_address = divide_by_three(index_q);
    assign index_memory = 2'(index_q - 10'(index_address) * 10'd3);
    assign read_select = index_valid_q ? 3'(1) << index_memory : 3'd0;
    assign read_addr = {index_pass2_q, index_address};

    // Map words to SVD inputs
    always_comb begin
        svd_source = 1'b1;
        case (sum_word_q)
            4'd6: svd_k = 3'd0;
            4'd7: svd_k = 3'd1;
            4'd0: svd_k = 3'd2;
            4'd1: svd_k = 3'd3;
            4'd3: svd_k = 3'd4;
            default: begin
                svd_k = 3'd0;
                svd_source = 1'b0;
            end
        endcase
    end

    assign svd_index = 10'(sum_band_q) * 10'd5 + 10'(svd_k);
    assign svd_address = divide_by_three(svd_index);
    assign svd_memory = 2'(svd_index - 10'(svd_address) * 10'd3);

    // Write SVD words between reads
    assign svd_target = 3'(1) << svd_memory;
    assign svd_wanted = svd_pending_q | (sum_valid_q & svd_source);
    assign svd_issue = svd_wanted & ((read_select & svd_target) == 3'd0);
    assign write_select = svd_issue ? svd_target : 3'd0;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            svd_pending_q <= 1'b0;
        end else begin
            svd_pending_q <= svd_wanted & !svd_issue;
        end
    end

    // Request the memories
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mem_req_q <= 3'd0;
            mem_we_q <= 3'd0;
            for (int m = 0; m < 3; m++) begin
                mem_addr_q[m] <= 9'd0;
            end
        end else begin
            mem_req_q <= read_select | write_select;
            mem_we_q <= write_select;
            for (int m = 0; m < 3; m++) begin
                if (read_select[m]) begin
                    mem_addr_q[m] <= read_addr;
                end else if (write_select[m]) begin
                    mem_addr_q[m] <= SVD_BASE + 9'(svd_address);
                end else begin
                    mem_addr_q[m] <= 9'd0;
                end
            end
        end
    end

    assign mem_req = mem_req_q;
    assign mem_we = mem_we_q;
    assign mem_addr = {mem_addr_q[2], mem_addr_q[1], mem_addr_q[0]};

    // The write data come straight from the sums, which stay put for eight cycles
    // while a write waits at most two
    assign svd_word = {sum_high_q[34:3], (sum_word_q == 4'd7) ? 32'd0 : sum_low_q[34:3]};
    assign mem_wdata = {3{svd_word & {64{|mem_we_q}}}};

    // Track the read data
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_d1_q <= 3'd0;
            read_select_d2_q <= 3'd0;
            read_select_d3_q <= 3'd0;
        end else begin
            read_select_d1_q <= mem_req_q & ~mem_we_q;
            read_select_d2_q <= read_select_d1_q;
            read_select_d3_q <= read_select_d2_q;
        end
    end

    assign data_valid = |read_select_d3_q;

    always_comb begin
        data_word = 64'd0;
        for (int m = 0; m < 3; m++) begin
            data_word = data_word | (mem_rdata[64*m +: 64] & {64{read_select_d3_q[m]}});
        end
    end

    // Sum over the band's bins
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            acc_band_q <= 4'd0;
            acc_word_q <= 4'd0;
            acc_bin_q <= 3'd0;
        end else if (start) begin
            acc_band_q <= 4'd0;
            acc_word_q <= 4'd0;
            acc_bin_q <= 3'd0;
        end else if (data_valid) begin
            acc_bin_q <= acc_bin_q + 3'd1;
            if (acc_bin_q == 3'd7) begin
                if (acc_word_q == 4'(LAST_WORD)) begin
                    acc_word_q <= 4'd0;
                    acc_band_q <= (acc_band_q == 4'(LAST_BAND)) ? 4'd0 : acc_band_q + 4'd1;
                end else begin
                    acc_word_q <= acc_word_q + 4'd1;
                end
            end
        end
    end

    assign acc_first = acc_bin_q == 3'd0;
    assign acc_last = acc_bin_q == 3'd7;
    assign acc_high_next = (acc_first ? 35'sd0 : acc_high_q) + 35'(signed'(data_word[63:32]));
    assign acc_low_next = (acc_first ? 35'sd0 : acc_low_q) + 35'(signed'(data_word[31:0]));

    always_ff @(posedge gclk) begin
        if (data_valid) begin
            acc_high_q <= acc_high_next;
            acc_low_q <= acc_low_next;
        end
        if (data_valid && acc_last) begin
            sum_high_q <= acc_high_next;
            sum_low_q <= acc_low_next;
            sum_band_q <= acc_band_q;
            sum_word_q <= acc_word_q;
        end
    end

    // Send high, then low halves
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid_q <= 1'b0;
            low_pending_q <= 1'b0;
        end else begin
            sum_valid_q <= data_valid & acc_last;
            low_pending_q <= sum_valid_q & (sum_word_q != 4'(LAST_WORD));
        end
    end

    // Take sign and magnitude
    assign abs_valid = sum_valid_q | low_pending_q;
    assign abs_input = sum_valid_q ? sum_high_q : sum_low_q;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            abs_valid_q <= 1'b0;
            abs_last_q <= 1'b0;
        end else begin
            abs_valid_q <= abs_valid;
            abs_last_q <= sum_valid_q & (sum_word_q == 4'(LAST_WORD)) & (sum_band_q == 4'(LAST_BAND));
        end
    end

    always_ff @(posedge gclk) begin
        if (abs_valid) begin
            abs_sign_q <= abs_input[34];
            abs_magnitude_q <= abs_input[34] ? 35'(-abs_input) : 35'(abs_input);
        end
    end

    // Normalize the dividend to bit 34
    always_comb begin
        norm_shifted = abs_magnitude_q;
        norm_count = 6'd0;
        for (int level = 5; level >= 0; level--) begin
            if ((norm_shifted >> (35 - (1 << level))) == 35'd0) begin
                norm_shifted = norm_shifted << (1 << level);
                norm_count = norm_count | 6'(1 << level);
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            norm_valid_q <= 1'b0;
            norm_last_q <= 1'b0;
        end else begin
            norm_valid_q <= abs_valid_q;
            norm_last_q <= abs_last_q;
        end
    end

    // Both operands are normalized, so the quotient has its leading one in bit 30 or 29
    always_ff @(posedge gclk) begin
        if (abs_valid_q) begin
            norm_sign_q <= abs_sign_q;
            norm_dividend_q <= norm_shifted[34:18];
            norm_rest_q <= |norm_shifted[17:0];
            norm_exponent_q <= 7'sd29 + 7'(divisor_shift_q) - 7'(norm_count);
        end
    end

    // Divide for quotient bits 30 to 26
    always_comb begin
        upper_remainder = {1'b0, norm_dividend_q[34:31]};
        for (int n = 0; n < 5; n++) begin
            upper_step = divide_step(upper_remainder, norm_dividend_q[30 - n], divisor_norm_q);
            upper_quotient[4 - n] = upper_step[5];
            upper_remainder = upper_step[4:0];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            upper_valid_q <= 1'b0;
            upper_last_q <= 1'b0;
        end else begin
            upper_valid_q <= norm_valid_q;
            upper_last_q <= norm_last_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (norm_valid_q) begin
            upper_sign_q <= norm_sign_q;
            upper_remainder_q <= upper_remainder;
            upper_quotient_q <= upper_quotient;
            upper_dividend_q <= norm_dividend_q[25:18];
            upper_rest_q <= norm_rest_q;
            upper_exponent_q <= norm_exponent_q;
        end
    end

    // Divide for quotient bits 25 to 22
    always_comb begin
        middle_remainder = upper_remainder_q;
        middle_quotient = {upper_quotient_q, 4'd0};
        for (int n = 0; n < 4; n++) begin
            middle_step = divide_step(middle_remainder, upper_dividend_q[25 - n], divisor_norm_q);
            middle_quotient[3 - n] = middle_step[5];
            middle_remainder = middle_step[4:0];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid_q <= 1'b0;
            middle_last_q <= 1'b0;
        end else begin
            middle_valid_q <= upper_valid_q;
            middle_last_q <= upper_last_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (upper_valid_q) begin
            middle_sign_q <= upper_sign_q;
            middle_remainder_q <= middle_remainder;
            middle_quotient_q <= middle_quotient;
            middle_dividend_q <= upper_dividend_q[21:18];
            middle_rest_q <= upper_rest_q;
            middle_exponent_q <= upper_exponent_q;
        end
    end

    // Divide for quotient bits 21 to 18
    always_comb begin
        lower_remainder = middle_remainder_q;
        lower_quotient = {middle_quotient_q, 4'd0};
        for (int n = 0; n < 4; n++) begin
            lower_step = divide_step(lower_remainder, middle_dividend_q[21 - n], divisor_norm_q);
            lower_quotient[3 - n] = lower_step[5];
            lower_remainder = lower_step[4:0];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lower_valid_q <= 1'b0;
            lower_last_q <= 1'b0;
        end else begin
            lower_valid_q <= middle_valid_q;
            lower_last_q <= middle_last_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (middle_valid_q) begin
            lower_sign_q <= middle_sign_q;
            lower_quotient_q <= lower_quotient;
            lower_sticky_q <= middle_rest_q | (lower_remainder != 5'd0);
            lower_exponent_q <= middle_exponent_q;
        end
    end

    // Round to binary16
    sma_fp16 u_fp16 (
        .clk         (gclk),
        .rst_n       (rst_n),
        .in_valid    (lower_valid_q),
        .in_sign     (lower_sign_q),
        .in_quotient (lower_quotient_q),
        .in_sticky   (lower_sticky_q),
        .in_exponent (lower_exponent_q),
        .out_valid   (value_valid),
        .out_value   (value)
    );

    // Pulse done after the last value
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            round_last_q <= 1'b0;
            out_last_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            round_last_q <= lower_last_q;
            out_last_q <= round_last_q;
            done_q <= out_last_q;
        end
    end

    assign done = done_q;

    // Check the SVD write deadline
    property svd_written_in_time;
        @(posedge gclk) disable iff (!rst_n) sum_valid_q |-> !svd_pending_q;
    endproperty

    assert property (svd_written_in_time);

endmodule
