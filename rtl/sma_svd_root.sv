// SVD division and square root unit

module sma_svd_root (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [24:0] largest,
    input  logic [24:0] middle,
    input  logic [24:0] smallest,
    output logic [15:0] ellipticity,
    output logic [15:0] planarity
);

    typedef enum logic [2:0] {
        IDLE,
        DIVIDE_MIDDLE,
        ROOT_ELLIPTICITY,
        DIVIDE_SMALLEST,
        ROOT_SQUARE,
        ROOT_FOURTH
    } phase_t;

    phase_t      phase_q;
    logic [4:0]  count_q;
    logic [29:0] remainder_q;
    logic [31:0] radicand_q;
    logic [28:0] root_q;
    logic        dividing;
    logic        last;
    logic [31:0] minuend;
    logic [31:0] subtrahend;
    logic [32:0] difference;
    logic        bit_one;
    logic [29:0] remainder_step;
    logic [31:0] quotient_step;
    logic [28:0] root_step;

    assign dividing = phase_q == DIVIDE_MIDDLE || phase_q == DIVIDE_SMALLEST;

    // Last step of each phase
    always_comb begin
        case (phase_q)
            DIVIDE_MIDDLE:    last = count_q == 5'd30;
            ROOT_ELLIPTICITY: last = count_q == 5'd15;
            DIVIDE_SMALLEST:  last = count_q == 5'd30;
            ROOT_SQUARE:      last = count_q == 5'd28;
            ROOT_FOURTH:      last = count_q == 5'd15;
            default:          last = 1'b0;
        endcase
    end

    // Restoring step, shared by division and square root
    assign minuend = dividing ? {6'd0, remainder_q[25:0]} : {remainder_q, radicand_q[31:30]};
    assign subtrahend = dividing ? {7'd0, largest} : {1'b0, root_q, 2'b01};
    assign difference = {1'b0, minuend} - {1'b0, subtrahend};
    assign bit_one = !difference[32];

    always_comb begin
        if (dividing) begin
            remainder_step = bit_one ? {difference[28:0], 1'b0} : {minuend[28:0], 1'b0};
        end else begin
            remainder_step = bit_one ? difference[29:0] : minuend[29:0];
        end
    end

    assign quotient_step = {radicand_q[30:0], bit_one};
    assign root_step = {root_q[27:0], bit_one};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= IDLE;
            count_q <= '0;
        end else if (start) begin
            phase_q <= DIVIDE_MIDDLE;
            count_q <= '0;
        end else if (phase_q != IDLE) begin
            count_q <= last ? 5'd0 : count_q + 5'd1;
            if (last) begin
                case (phase_q)
                    DIVIDE_MIDDLE:    phase_q <= ROOT_ELLIPTICITY;
                    ROOT_ELLIPTICITY: phase_q <= DIVIDE_SMALLEST;
                    DIVIDE_SMALLEST:  phase_q <= ROOT_SQUARE;
                    ROOT_SQUARE:      phase_q <= ROOT_FOURTH;
                    default:          phase_q <= IDLE;
                endcase
            end
        end
    end

    // Clock the working registers only while a phase runs
    logic work_clock;
    logic result_clock;

    sma_clock_gate u_work_gate (
        .clk       (clk),
        .enable    (start || phase_q != IDLE),
        .scan_en   (scan_en),
        .gated_clk (work_clock)
    );

    sma_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (last && (phase_q == ROOT_ELLIPTICITY || phase_q == ROOT_FOURTH)),
        .scan_en   (scan_en),
        .gated_clk (result_clock)
    );

    always_ff @(posedge work_clock) begin
        if (start) begin
            remainder_q <= {5'd0, middle};
            radicand_q <= '0;
        end else if (dividing) begin
            remainder_q <= last ? '0 : remainder_step;
            radicand_q <= quotient_step;
            root_q <= '0;
        end else begin
            root_q <= last ? '0 : root_step;
            if (!last) begin
                remainder_q <= remainder_step;
                radicand_q <= {radicand_q[29:0], 2'b00};
            end else if (phase_q == ROOT_ELLIPTICITY) begin
                remainder_q <= {5'd0, smallest};
                radicand_q <= '0;
            end else begin
                remainder_q <= '0;
                radicand_q <= {1'b0, root_step, 2'b00};
            end
        end
    end

    // Results, saturated to Q1.15
    always_ff @(posedge result_clock) begin
        if (phase_q == ROOT_ELLIPTICITY) begin
            ellipticity <= root_step[15] ? 16'h7FFF : {1'b0, root_step[14:0]};
        end else begin
            planarity <= root_step[15:0] == 16'd0 ? 16'h7FFF : 16'h8000 - root_step[15:0];
        end
    end

endmodule
