// SVD engine

module sma_svd (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         gate_en,
    input  logic         start,
    output logic [2:0]   mem_req,
    output logic [26:0]  mem_addr,
    input  logic [191:0] mem_rdata,
    output logic         value_valid,
    output logic [15:0]  value,
    output logic         done
);

    localparam int WIDTH = 27;
    localparam int VECTOR_WIDTH = 22;
    localparam int FRACTION = 20;
    localparam logic [9:0] SLOT_LAST = 10'd639;
    localparam logic [3:0] BAND_LAST = 4'd11;
    localparam logic [9:0] PRODUCT_FIRST = 10'd6;
    localparam logic [9:0] PRODUCT_LAST = 10'd41;
    localparam logic [9:0] TRACE_READY = 10'd17;
    localparam logic [9:0] JACOBI_LOAD = 10'd44;
    localparam logic [5:0] PHASE_LAST = 6'd50;
    localparam logic [3:0] ROTATION_LAST = 4'd8;
    localparam logic [9:0] SELECT = 10'd504;
    localparam logic [9:0] ROUND = 10'd505;
    localparam logic [9:0] ORIENT = 10'd506;
    localparam logic [9:0] OUTPUT_LOAD = 10'd628;
    localparam logic [9:0] DONE_LOAD = 10'd633;

    // Clock gate
    logic gate_en_q;
    logic gclk;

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

    // Band slots
    logic       running_q;
    logic [9:0] offset_q;
    logic [3:0] band_q;
    logic       finish;

    assign finish = band_q == BAND_LAST && offset_q == DONE_LOAD;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            offset_q <= '0;
            band_q <= '0;
        end else if (start) begin
            running_q <= 1'b1;
            offset_q <= '0;
            band_q <= '0;
        end else if (running_q) begin
            if (finish) begin
                running_q <= 1'b0;
            end
            if (offset_q == SLOT_LAST) begin
                offset_q <= '0;
                band_q <= band_q + 4'd1;
            end else begin
                offset_q <= offset_q + 10'd1;
            end
        end
    end

    // Reads of words 0 to 4, memory v mod 3 at 416 + v div 3
    logic        read_now;
    logic [1:0]  read_memory_q;
    logic [8:0]  read_address_q;
    logic [1:0]  data_memory_q [3];
    logic [63:0] data;

    always_comb begin
        case (offset_q)
            10'd0, 10'd1, 10'd2, 10'd4, 10'd6: read_now = running_q;
            default:                           read_now = 1'b0;
        endcase
    end

    assign mem_req = read_now ? (3'b001 << read_memory_q) : 3'b000;

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            mem_addr[9*m +: 9] = mem_req[m] ? read_address_q : 9'd0;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_memory_q <= '0;
            read_address_q <= 9'd416;
        end else if (start) begin
            read_memory_q <= '0;
            read_address_q <= 9'd416;
        end else if (read_now) begin
            read_memory_q <= read_memory_q == 2'd2 ? 2'd0 : read_memory_q + 2'd1;
            read_address_q <= read_address_q + {8'd0, read_memory_q == 2'd2};
        end
    end

    // Follow each read to its data, three cycles later
    always_ff @(posedge gclk) begin
        data_memory_q[0] <= read_memory_q;
        data_memory_q[1] <= data_memory_q[0];
        data_memory_q[2] <= data_memory_q[1];
    end

    always_comb begin
        case (data_memory_q[2])
            2'd0:    data = mem_rdata[63:0];
            2'd1:    data = mem_rdata[127:64];
            default: data = mem_rdata[191:128];
        endcase
    end

    // Shift from the largest diagonal term
    logic signed [31:0] raw00_q;
    logic signed [31:0] raw11_q;
    logic signed [31:0] raw22_q;
    logic signed [31:0] low_q;
    logic [31:0]        largest_bits;
    logic [5:0]         largest_length;
    logic [4:0]         input_shift_q;

    assign largest_bits = (raw00_q[31] ? 32'd0 : raw00_q)
                        | (raw11_q[31] ? 32'd0 : raw11_q)
                        | (data[63] ? 32'd0 : data[63:32]);

    always_comb begin
        largest_length = '0;
        for (int b = 0; b < 32; b++) begin
            if (largest_bits[b]) begin
                largest_length = 6'(b + 1);
            end
        end
    end

    // Buffers for the diagonal terms and the low halves
    logic diagonal_clock;
    logic shift_clock;
    logic low_clock;

    sma_clock_gate u_diagonal_gate (
        .clk       (gclk),
        .enable    (offset_q == 10'd3),
        .scan_en   (scan_en),
        .gated_clk (diagonal_clock)
    );

    sma_clock_gate u_shift_gate (
        .clk       (gclk),
        .enable    (offset_q == 10'd4),
        .scan_en   (scan_en),
        .gated_clk (shift_clock)
    );

    sma_clock_gate u_low_gate (
        .clk       (gclk),
        .enable    (offset_q == 10'd5 || offset_q == 10'd7 || offset_q == 10'd9),
        .scan_en   (scan_en),
        .gated_clk (low_clock)
    );

    always_ff @(posedge diagonal_clock) begin
        raw00_q <= data[63:32];
        raw11_q <= data[31:0];
    end

    always_ff @(posedge shift_clock) begin
        raw22_q <= data[63:32];
        input_shift_q <= largest_length > 6'd15 ? 5'(largest_length - 6'd15) : 5'd0;
    end

    always_ff @(posedge low_clock) begin
        low_q <= data[31:0];
    end

    // Input normalization, rounded half up and saturated
    logic signed [31:0] term_in;
    logic signed [32:0] term_shifted;
    logic signed [33:0] term_rounded;
    logic signed [15:0] term_out;
    // Packed, so that the terms stay plain registers under their own gates
    logic [8:0][15:0] term_q;

    always_comb begin
        case (offset_q)
            10'd5, 10'd7, 10'd9: term_in = data[63:32];
            10'd11:              term_in = raw00_q;
            10'd12:              term_in = raw11_q;
            10'd13:              term_in = raw22_q;
            default:             term_in = low_q;
        endcase
    end

    assign term_shifted = $signed({term_in, 1'b0}) >>> input_shift_q;
    assign term_rounded = (term_shifted + 34'sd1) >>> 1;

    always_comb begin
        if (term_rounded > 34'sd32767) begin
            term_out = 16'sh7FFF;
        end else if (term_rounded < -34'sd32768) begin
            term_out = -16'sh8000;
        end else begin
            term_out = term_rounded[15:0];
        end
    end

    // Terms in arrival order: S01, S02, S12 (real, imaginary), S00, S11, S22
    for (genvar t = 0; t < 9; t++) begin : g_term
        logic term_clock;

        sma_clock_gate u_term_gate (
            .clk       (gclk),
            .enable    (offset_q == 10'(5 + t)),
            .scan_en   (scan_en),
            .gated_clk (term_clock)
        );

        always_ff @(posedge term_clock) begin
            term_q[t] <= term_out;
        end
    end

    // Product program: trace of M, then M00, M11, M22, M01, M02, M12
    logic [5:0] product;
    logic       product_issue;
    logic [3:0] operand_a;
    logic [3:0] operand_b;
    logic       product_negate;
    logic       product_double;
    logic       product_first;

    assign product = 6'(offset_q - PRODUCT_FIRST);
    assign product_issue = offset_q >= PRODUCT_FIRST && offset_q <= PRODUCT_LAST;

    always_comb begin
        product_negate = 1'b0;
        product_double = 1'b0;
        product_first = 1'b0;
        case (product)
            6'd0:  {operand_a, operand_b, product_double, product_first} = {4'd0, 4'd0, 2'b11};
            6'd1:  {operand_a, operand_b, product_double} = {4'd1, 4'd1, 1'b1};
            6'd2:  {operand_a, operand_b, product_double} = {4'd2, 4'd2, 1'b1};
            6'd3:  {operand_a, operand_b, product_double} = {4'd3, 4'd3, 1'b1};
            6'd4:  {operand_a, operand_b, product_double} = {4'd4, 4'd4, 1'b1};
            6'd5:  {operand_a, operand_b, product_double} = {4'd5, 4'd5, 1'b1};
            6'd6:  {operand_a, operand_b} = {4'd6, 4'd6};
            6'd7:  {operand_a, operand_b} = {4'd7, 4'd7};
            6'd8:  {operand_a, operand_b} = {4'd8, 4'd8};
            6'd9:  {operand_a, operand_b, product_first} = {4'd6, 4'd6, 1'b1};
            6'd10: {operand_a, operand_b} = {4'd0, 4'd0};
            6'd11: {operand_a, operand_b} = {4'd1, 4'd1};
            6'd12: {operand_a, operand_b} = {4'd2, 4'd2};
            6'd13: {operand_a, operand_b} = {4'd3, 4'd3};
            6'd14: {operand_a, operand_b, product_first} = {4'd7, 4'd7, 1'b1};
            6'd15: {operand_a, operand_b} = {4'd0, 4'd0};
            6'd16: {operand_a, operand_b} = {4'd1, 4'd1};
            6'd17: {operand_a, operand_b} = {4'd4, 4'd4};
            6'd18: {operand_a, operand_b} = {4'd5, 4'd5};
            6'd19: {operand_a, operand_b, product_first} = {4'd8, 4'd8, 1'b1};
            6'd20: {operand_a, operand_b} = {4'd2, 4'd2};
            6'd21: {operand_a, operand_b} = {4'd3, 4'd3};
            6'd22: {operand_a, operand_b} = {4'd4, 4'd4};
            6'd23: {operand_a, operand_b} = {4'd5, 4'd5};
            6'd24: {operand_a, operand_b, product_first} = {4'd0, 4'd6, 1'b1};
            6'd25: {operand_a, operand_b} = {4'd0, 4'd7};
            6'd26: {operand_a, operand_b} = {4'd2, 4'd4};
            6'd27: {operand_a, operand_b} = {4'd3, 4'd5};
            6'd28: {operand_a, operand_b, product_first} = {4'd2, 4'd6, 1'b1};
            6'd29: {operand_a, operand_b} = {4'd2, 4'd8};
            6'd30: {operand_a, operand_b} = {4'd0, 4'd4};
            6'd31: {operand_a, operand_b, product_negate} = {4'd1, 4'd5, 1'b1};
            6'd32: {operand_a, operand_b, product_first} = {4'd4, 4'd7, 1'b1};
            6'd33: {operand_a, operand_b} = {4'd4, 4'd8};
            6'd34: {operand_a, operand_b} = {4'd0, 4'd2};
            default: {operand_a, operand_b} = {4'd1, 4'd3};
        endcase
    end

    // Multiply and accumulate, one stage each
    logic signed [15:0] factor_a;
    logic signed [15:0] factor_b;
    logic signed [15:0] factor_a_q;
    logic signed [15:0] factor_b_q;
    logic               factor_valid_q;
    logic               factor_negate_q;
    logic               factor_double_q;
    logic               factor_first_q;
    logic signed [31:0] product_q;
    logic               product_valid_q;
    logic               product_negate_q;
    logic               product_double_q;
    logic               product_first_q;
    logic signed [32:0] addend;
    logic signed [34:0] sum_q;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            factor_valid_q <= 1'b0;
            factor_negate_q <= 1'b0;
            factor_double_q <= 1'b0;
            factor_first_q <= 1'b0;
            product_valid_q <= 1'b0;
            product_negate_q <= 1'b0;
            product_double_q <= 1'b0;
            product_first_q <= 1'b0;
        end else begin
            factor_valid_q <= product_issue;
            factor_negate_q <= product_negate;
            factor_double_q <= product_double;
            factor_first_q <= product_first;
            product_valid_q <= factor_valid_q;
            product_negate_q <= factor_negate_q;
            product_double_q <= factor_double_q;
            product_first_q <= factor_first_q;
        end
    end

    logic factor_clock;
    logic product_clock;
    logic sum_clock;

    sma_clock_gate u_factor_gate (
        .clk       (gclk),
        .enable    (product_issue),
        .scan_en   (scan_en),
        .gated_clk (factor_clock)
    );

    sma_clock_gate u_product_gate (
        .clk       (gclk),
        .enable    (factor_valid_q),
        .scan_en   (scan_en),
        .gated_clk (product_clock)
    );

    sma_clock_gate u_sum_gate (
        .clk       (gclk),
        .enable    (product_valid_q),
        .scan_en   (scan_en),
        .gated_clk (sum_clock)
    );

    always_ff @(posedge factor_clock) begin
        factor_a_q <= factor_a;
        factor_b_q <= factor_b;
    end

    always_ff @(posedge product_clock) begin
        product_q <= factor_a_q * factor_b_q;
    end

    always_comb begin
        factor_a = term_q[8];
        factor_b = term_q[8];
        for (int t = 0; t < 8; t++) begin
            if (operand_a == 4'(t)) begin
                factor_a = term_q[t];
            end
            if (operand_b == 4'(t)) begin
                factor_b = term_q[t];
            end
        end
    end

    // Off-diagonal squares count twice in the trace
    assign addend = product_double_q ? {product_q, 1'b0} : {product_q[31], product_q};

    always_ff @(posedge sum_clock) begin
        sum_q <= (product_first_q ? 35'sd0 : sum_q) + (product_negate_q ? -35'(addend) : 35'(addend));
    end

    // Block normalization of M by the length of its trace
    logic [5:0]              trace_length;
    logic [5:0]              trace_length_q;
    logic signed [59:0]      sum_wide;
    logic signed [59:0]      sum_scaled;
    logic signed [WIDTH-1:0] normalized;

    always_comb begin
        trace_length = '0;
        for (int b = 0; b < 35; b++) begin
            if (sum_q[b]) begin
                trace_length = 6'(b + 1);
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (offset_q == TRACE_READY) begin
            trace_length_q <= trace_length;
        end
    end

    assign sum_wide = {sum_q, 25'd0};
    assign sum_scaled = sum_wide >>> trace_length_q;
    assign normalized = sum_scaled[WIDTH-1:0];

    // Jacobi rotation counters
    logic       jacobi_q;
    logic [5:0] phase_q;
    logic [1:0] pair_q;
    logic [3:0] rotation_q;
    logic       skip_q;
    logic       load;
    logic       iterate;
    logic       compensate;
    logic       first_half;
    logic       update;
    logic       write_back;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            jacobi_q <= 1'b0;
            phase_q <= '0;
            pair_q <= '0;
            rotation_q <= '0;
        end else if (running_q && offset_q == JACOBI_LOAD) begin
            jacobi_q <= 1'b1;
            phase_q <= '0;
            pair_q <= '0;
            rotation_q <= '0;
        end else if (jacobi_q) begin
            if (phase_q == PHASE_LAST) begin
                phase_q <= '0;
                pair_q <= pair_q == 2'd2 ? 2'd0 : pair_q + 2'd1;
                rotation_q <= rotation_q + 4'd1;
                if (rotation_q == ROTATION_LAST) begin
                    jacobi_q <= 1'b0;
                end
            end else begin
                phase_q <= phase_q + 6'd1;
            end
        end
    end

    // Each step takes two cycles: two vectoring half steps, and two targets on each rotation unit
    assign load = jacobi_q && phase_q == 6'd0;
    assign iterate = jacobi_q && phase_q >= 6'd1 && phase_q <= 6'd34;
    assign compensate = jacobi_q && phase_q >= 6'd35;
    assign first_half = phase_q[0];
    assign update = (iterate || compensate) && !skip_q;
    assign write_back = jacobi_q && phase_q == PHASE_LAST && !skip_q;

    // Shift amounts of iteration i and compensation step j
    logic [4:0] step;
    logic [4:0] vectoring_shift;
    logic [4:0] rotation_shift;
    logic       rotation_sign;
    logic       vectoring_plus;

    assign step = 5'((phase_q + 6'd1) >> 1);

    always_comb begin
        case (step)
            5'd18:   {rotation_sign, rotation_shift} = {1'b0, 5'd3};
            5'd19:   {rotation_sign, rotation_shift} = {1'b0, 5'd6};
            5'd20:   {rotation_sign, rotation_shift} = {1'b0, 5'd8};
            5'd21:   {rotation_sign, rotation_shift} = {1'b1, 5'd10};
            5'd22:   {rotation_sign, rotation_shift} = {1'b0, 5'd16};
            5'd23:   {rotation_sign, rotation_shift} = {1'b0, 5'd18};
            5'd24:   {rotation_sign, rotation_shift} = {1'b1, 5'd22};
            5'd25:   {rotation_sign, rotation_shift} = {1'b1, 5'd23};
            default: {rotation_sign, rotation_shift} = {vectoring_plus, step};
        endcase
    end

    // Vectoring compensation x - (x >> (4j - 2)), in the first half of steps 1 to 7
    assign vectoring_shift = compensate ? 5'({step - 5'd17, 2'b00} - 7'd2) : step;

    // Matrix and eigenvectors
    logic signed [WIDTH-1:0]        m00_q;
    logic signed [WIDTH-1:0]        m11_q;
    logic signed [WIDTH-1:0]        m22_q;
    logic signed [WIDTH-1:0]        m01_q;
    logic signed [WIDTH-1:0]        m02_q;
    logic signed [WIDTH-1:0]        m12_q;
    logic [2:0][2:0][VECTOR_WIDTH-1:0] vector_q;
    logic signed [WIDTH-1:0]        diagonal_p;
    logic signed [WIDTH-1:0]        diagonal_q;
    logic signed [WIDTH-1:0]        off_diagonal;
    logic signed [WIDTH-1:0]        radius;
    logic signed [WIDTH-1:0]        total_q;
    logic signed [WIDTH:0]          upper_sum;
    logic signed [WIDTH-1:0]        upper;
    logic signed [WIDTH-1:0]        lower;

    assign diagonal_p = pair_q == 2'd2 ? m11_q : m00_q;
    assign diagonal_q = pair_q == 2'd0 ? m11_q : m22_q;

    always_comb begin
        case (pair_q)
            2'd0:    off_diagonal = m01_q;
            2'd1:    off_diagonal = m02_q;
            default: off_diagonal = m12_q;
        endcase
    end

    sma_svd_vectoring #(
        .WIDTH (WIDTH)
    ) u_vectoring (
        .clk          (gclk),
        .scan_en      (scan_en),
        .load         (load),
        .iterate      (iterate && !skip_q),
        .first_half   (first_half),
        .compensate   (compensate && !skip_q && first_half && step <= 5'd24),
        .shift        (vectoring_shift),
        .diagonal_p   (diagonal_p),
        .diagonal_q   (diagonal_q),
        .off_diagonal (off_diagonal),
        .plus         (vectoring_plus),
        .radius       (radius)
    );

    logic load_clock;

    sma_clock_gate u_load_gate (
        .clk       (gclk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (load_clock)
    );

    always_ff @(posedge load_clock) begin
        total_q <= diagonal_p + diagonal_q;
        skip_q <= off_diagonal == '0;
    end

    // Diagonal update from the radius, keeping the pair's sum exact
    assign upper_sum = total_q + radius;
    assign upper = upper_sum[WIDTH:1];
    assign lower = total_q - upper;

    // Rotation unit A: the pair (m_pr, m_qr), then row 0 of V
    logic signed [WIDTH-1:0]        pair_u;
    logic signed [WIDTH-1:0]        pair_w;
    logic signed [VECTOR_WIDTH-1:0] row_u [3];
    logic signed [VECTOR_WIDTH-1:0] row_w [3];
    logic signed [WIDTH-1:0]        a_u;
    logic signed [WIDTH-1:0]        a_w;
    logic signed [VECTOR_WIDTH-1:0] b_u;
    logic signed [VECTOR_WIDTH-1:0] b_w;
    logic signed [WIDTH-1:0]        a_u_next;
    logic signed [WIDTH-1:0]        a_w_next;
    logic signed [VECTOR_WIDTH-1:0] b_u_next;
    logic signed [VECTOR_WIDTH-1:0] b_w_next;

    assign pair_u = pair_q == 2'd0 ? m02_q : m01_q;
    assign pair_w = pair_q == 2'd2 ? m02_q : m12_q;

    for (genvar row = 0; row < 3; row++) begin : g_row
        assign row_u[row] = pair_q == 2'd2 ? vector_q[row][1] : vector_q[row][0];
        assign row_w[row] = pair_q == 2'd0 ? vector_q[row][1] : vector_q[row][2];
    end

    assign a_u = first_half ? pair_u : WIDTH'(row_u[0]);
    assign a_w = first_half ? pair_w : WIDTH'(row_w[0]);
    assign b_u = first_half ? row_u[1] : row_u[2];
    assign b_w = first_half ? row_w[1] : row_w[2];

    sma_svd_rotation #(
        .WIDTH (WIDTH)
    ) u_rotation_a (
        .u          (a_u),
        .w          (a_w),
        .compensate (compensate),
        .shift      (rotation_shift),
        .plus       (rotation_sign),
        .u_next     (a_u_next),
        .w_next     (a_w_next)
    );

    // Rotation unit B: rows 1 and 2 of V
    sma_svd_rotation #(
        .WIDTH (VECTOR_WIDTH)
    ) u_rotation_b (
        .u          (b_u),
        .w          (b_w),
        .compensate (compensate),
        .shift      (rotation_shift),
        .plus       (rotation_sign),
        .u_next     (b_u_next),
        .w_next     (b_w_next)
    );

    logic                           update_matrix;
    logic                           update_row [3];
    logic signed [VECTOR_WIDTH-1:0] row_u_next [3];
    logic signed [VECTOR_WIDTH-1:0] row_w_next [3];

    assign update_matrix = update && first_half;
    assign update_row[0] = update && !first_half;
    assign update_row[1] = update && first_half;
    assign update_row[2] = update && !first_half;
    assign row_u_next[0] = a_u_next[VECTOR_WIDTH-1:0];
    assign row_w_next[0] = a_w_next[VECTOR_WIDTH-1:0];
    assign row_u_next[1] = b_u_next;
    assign row_w_next[1] = b_w_next;
    assign row_u_next[2] = b_u_next;
    assign row_w_next[2] = b_w_next;

    // Matrix registers, each behind its own gate
    logic                    matrix_enable [6];
    logic signed [WIDTH-1:0] matrix_next [6];
    logic                    matrix_clock [6];

    assign matrix_enable[0] = offset_q == 10'd22 || (write_back && pair_q != 2'd2);
    assign matrix_enable[1] = offset_q == 10'd27 || (write_back && pair_q != 2'd1);
    assign matrix_enable[2] = offset_q == 10'd32 || (write_back && pair_q != 2'd0);
    assign matrix_enable[3] = offset_q == 10'd36 || (write_back && pair_q == 2'd0) || (update_matrix && pair_q != 2'd0);
    assign matrix_enable[4] = offset_q == 10'd40 || (write_back && pair_q == 2'd1) || (update_matrix && pair_q != 2'd1);
    assign matrix_enable[5] = offset_q == 10'd44 || (write_back && pair_q == 2'd2) || (update_matrix && pair_q != 2'd2);

    assign matrix_next[0] = write_back ? upper : normalized;
    assign matrix_next[1] = !write_back ? normalized : (pair_q == 2'd0 ? lower : upper);
    assign matrix_next[2] = write_back ? lower : normalized;
    assign matrix_next[3] = !jacobi_q ? normalized : (write_back ? '0 : a_u_next);
    assign matrix_next[4] = !jacobi_q ? normalized : (write_back ? '0 : (pair_q == 2'd0 ? a_u_next : a_w_next));
    assign matrix_next[5] = !jacobi_q ? normalized : (write_back ? '0 : a_w_next);

    for (genvar index = 0; index < 6; index++) begin : g_matrix
        sma_clock_gate u_matrix_gate (
            .clk       (gclk),
            .enable    (matrix_enable[index]),
            .scan_en   (scan_en),
            .gated_clk (matrix_clock[index])
        );
    end

    always_ff @(posedge matrix_clock[0]) begin
        m00_q <= matrix_next[0];
    end

    always_ff @(posedge matrix_clock[1]) begin
        m11_q <= matrix_next[1];
    end

    always_ff @(posedge matrix_clock[2]) begin
        m22_q <= matrix_next[2];
    end

    always_ff @(posedge matrix_clock[3]) begin
        m01_q <= matrix_next[3];
    end

    always_ff @(posedge matrix_clock[4]) begin
        m02_q <= matrix_next[4];
    end

    always_ff @(posedge matrix_clock[5]) begin
        m12_q <= matrix_next[5];
    end

    // Eigenvector registers, one gate each; column 1 takes u only in pair (1, 2)
    for (genvar row = 0; row < 3; row++) begin : g_vector
        for (genvar column = 0; column < 3; column++) begin : g_column
            logic                           vector_clock;
            logic signed [VECTOR_WIDTH-1:0] vector_next;

            always_comb begin
                if (offset_q == JACOBI_LOAD) begin
                    vector_next = row == column ? VECTOR_WIDTH'(1 << FRACTION) : '0;
                end else if (column == 0 || (column == 1 && pair_q == 2'd2)) begin
                    vector_next = row_u_next[row];
                end else begin
                    vector_next = row_w_next[row];
                end
            end

            sma_clock_gate u_vector_gate (
                .clk       (gclk),
                .enable    (offset_q == JACOBI_LOAD || (update_row[row] && pair_q != 2'(2 - column))),
                .scan_en   (scan_en),
                .gated_clk (vector_clock)
            );

            always_ff @(posedge vector_clock) begin
                vector_q[row][column] <= vector_next;
            end
        end
    end

    // Eigenvalues in order and the column of the smallest
    logic [24:0] eigen0;
    logic [24:0] eigen1;
    logic [24:0] eigen2;
    logic [1:0]  column;
    logic [24:0] other_a;
    logic [24:0] other_b;
    logic [1:0]  column_q;
    logic [24:0] largest_q;
    logic [24:0] middle_q;
    logic [24:0] smallest_q;
    logic        empty_q;

    assign eigen0 = m00_q[WIDTH-1] ? 25'd0 : m00_q[24:0];
    assign eigen1 = m11_q[WIDTH-1] ? 25'd0 : m11_q[24:0];
    assign eigen2 = m22_q[WIDTH-1] ? 25'd0 : m22_q[24:0];

    always_comb begin
        if (eigen2 <= eigen0 && eigen2 <= eigen1) begin
            column = 2'd2;
            other_a = eigen0;
            other_b = eigen1;
        end else if (eigen1 <= eigen0) begin
            column = 2'd1;
            other_a = eigen0;
            other_b = eigen2;
        end else begin
            column = 2'd0;
            other_a = eigen1;
            other_b = eigen2;
        end
    end

    logic select_clock;

    sma_clock_gate u_select_gate (
        .clk       (gclk),
        .enable    (offset_q == SELECT),
        .scan_en   (scan_en),
        .gated_clk (select_clock)
    );

    always_ff @(posedge select_clock) begin
        column_q <= column;
        smallest_q <= column == 2'd2 ? eigen2 : (column == 2'd1 ? eigen1 : eigen0);
        largest_q <= other_a >= other_b ? other_a : other_b;
        middle_q <= other_a >= other_b ? other_b : other_a;
        empty_q <= other_a == '0 && other_b == '0;
    end

    // Wave normal, rounded half up, then turned to the positive side
    logic signed [VECTOR_WIDTH-1:0] normal_column [3];
    logic signed [VECTOR_WIDTH-1:0] normal_raw [3];
    logic signed [16:0]             normal_rounded [3];
    logic signed [15:0]             normal_q [3];
    logic                           turn;

    for (genvar row = 0; row < 3; row++) begin : g_normal
        always_comb begin
            case (column_q)
                2'd0:    normal_column[row] = vector_q[row][0];
                2'd1:    normal_column[row] = vector_q[row][1];
                default: normal_column[row] = vector_q[row][2];
            endcase
        end

        assign normal_raw[row] = normal_column[row] + VECTOR_WIDTH'(1 << (FRACTION - 16));
        assign normal_rounded[row] = normal_raw[row][VECTOR_WIDTH-1:FRACTION-15];
    end

    assign turn = normal_q[2] < 0 || (normal_q[2] == 0 && (normal_q[0] < 0 || (normal_q[0] == 0 && normal_q[1] < 0)));

    logic normal_clock;

    sma_clock_gate u_normal_gate (
        .clk       (gclk),
        .enable    (offset_q == ROUND || (offset_q == ORIENT && turn)),
        .scan_en   (scan_en),
        .gated_clk (normal_clock)
    );

    always_ff @(posedge normal_clock) begin
        for (int row = 0; row < 3; row++) begin
            if (offset_q == ORIENT) begin
                normal_q[row] <= -normal_q[row];
            end else if (normal_rounded[row] > 17'sd32767) begin
                normal_q[row] <= 16'sd32767;
            end else if (normal_rounded[row] < -17'sd32767) begin
                normal_q[row] <= -16'sd32767;
            end else begin
                normal_q[row] <= normal_rounded[row][15:0];
            end
        end
    end

    // Ellipticity and planarity
    logic [15:0] ellipticity;
    logic [15:0] planarity;

    sma_svd_root u_root (
        .clk         (gclk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (offset_q == ROUND),
        .largest     (largest_q),
        .middle      (middle_q),
        .smallest    (smallest_q),
        .ellipticity (ellipticity),
        .planarity   (planarity)
    );

    // Values kx, ky, kz, ellipticity, planarity
    logic [9:0]  output_index;
    logic        output_now;
    logic [15:0] output_value;

    assign output_index = offset_q - OUTPUT_LOAD;
    assign output_now = running_q && offset_q >= OUTPUT_LOAD && offset_q < OUTPUT_LOAD + 10'd5;

    always_comb begin
        case (output_index)
            10'd0:   output_value = normal_q[0];
            10'd1:   output_value = normal_q[1];
            10'd2:   output_value = normal_q[2];
            10'd3:   output_value = ellipticity;
            default: output_value = planarity;
        endcase
        if (empty_q) begin
            output_value = '0;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            value_valid <= 1'b0;
            value <= '0;
            done <= 1'b0;
        end else begin
            value_valid <= output_now;
            value <= output_now ? output_value : 16'd0;
            done <= running_q && finish;
        end
    end

endmodule
