// Binary16 normalization and rounding

module sma_fp16 (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              in_valid,
    input  logic              in_sign,
    input  logic [12:0]       in_quotient,
    input  logic              in_sticky,
    input  logic signed [6:0] in_exponent,
    output logic              out_valid,
    output logic [15:0]       out_value
);

    logic              align_top;
    logic              align_zero;
    logic [11:0]       align_significand;
    logic              align_sticky;
    logic signed [6:0] align_exponent;
    logic [3:0]        align_shift;
    logic [11:0]       align_lost;

    logic              norm_valid_q;
    logic              norm_sign_q;
    logic              norm_zero_q;
    logic              norm_overflow_q;
    logic [10:0]       norm_significand_q;
    logic              norm_sticky_q;
    logic [4:0]        norm_exponent_q;

    logic              round_up;
    logic [14:0]       rounded;

    // A non-zero quotient has its leading one in bit 12 or 11, and in_exponent
    // is the biased exponent for bit 11
    assign align_top = in_quotient[12];
    assign align_zero = !(in_quotient[12] | in_quotient[11]);
    assign align_significand = align_top ? in_quotient[12:1] : in_quotient[11:0];
    assign align_exponent = in_exponent + 7'(align_top);

    // Denormalize small values
    always_comb begin
        align_shift = 4'd0;
        if (align_exponent <= 0) begin
            if (align_exponent < -7'sd11) begin
                align_shift = 4'd13;
            end else begin
                align_shift = 4'(7'sd1 - align_exponent);
            end
        end
    end

    assign align_lost = align_significand & ~(12'hfff << align_shift);
    assign align_sticky = in_sticky | (align_top & in_quotient[0]) | (|align_lost);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_valid_q <= 1'b0;
        end else begin
            norm_valid_q <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            norm_sign_q <= in_sign;
            norm_zero_q <= align_zero;
            norm_overflow_q <= align_exponent > 7'sd30;
            norm_significand_q <= 11'(align_significand >> align_shift);
            norm_sticky_q <= align_sticky;
            norm_exponent_q <= (align_exponent <= 0) ? 5'd0 : align_exponent[4:0];
        end
    end

    // Round to nearest even
    assign round_up = norm_significand_q[0] & (norm_sticky_q | norm_significand_q[1]);
    assign rounded = {norm_exponent_q, norm_significand_q[10:1]} + 15'(round_up);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_value <= 16'h0000;
        end else begin
            out_valid <= norm_valid_q;
            if (!norm_valid_q || norm_zero_q) begin
                out_value <= 16'h0000;
            end else if (norm_overflow_q) begin
                out_value <= {norm_sign_q, 15'h7c00};
            end else begin
                out_value <= {norm_sign_q, rounded};
            end
        end
    end

endmodule
