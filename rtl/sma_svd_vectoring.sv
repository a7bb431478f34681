// SVD vectoring CORDIC unit

module sma_svd_vectoring #(
    parameter int WIDTH = 27
) (
    input  logic                    clk,
    input  logic                    load,
    input  logic                    iterate,
    input  logic                    compensate,
    input  logic [4:0]              own_shift,
    input  logic [4:0]              cross_shift,
    input  logic signed [WIDTH-1:0] diagonal_p,
    input  logic signed [WIDTH-1:0] diagonal_q,
    input  logic signed [WIDTH-1:0] off_diagonal,
    output logic                    plus,
    output logic signed [WIDTH-1:0] radius
);

    logic signed [WIDTH-1:0] x_q;
    logic signed [WIDTH-1:0] y_q;
    logic                    negative_q;
    logic signed [WIDTH-1:0] difference;
    logic signed [WIDTH-1:0] x_own;
    logic signed [WIDTH-1:0] y_own;
    logic signed [WIDTH-1:0] x_cross;
    logic signed [WIDTH-1:0] y_cross;
    logic signed [WIDTH-1:0] x_term;
    logic signed [WIDTH-1:0] y_term;

    assign difference = diagonal_p - diagonal_q;

    // Turn towards the axis on the side where x started
    assign plus = y_q[WIDTH-1] == negative_q;

    assign x_own = x_q >>> own_shift;
    assign y_own = y_q >>> own_shift;
    assign x_cross = x_q >>> cross_shift;
    assign y_cross = y_q >>> cross_shift;

    // Drop the cross term of x while compensating
    assign x_term = compensate ? '0 : (plus ? y_cross : -y_cross);
    assign y_term = plus ? -x_cross : x_cross;

    always_ff @(posedge clk) begin
        if (load) begin
            x_q <= difference;
            y_q <= off_diagonal <<< 1;
            negative_q <= difference[WIDTH-1];
        end else if (iterate) begin
            x_q <= x_q - x_own + x_term;
            y_q <= y_q - y_own + y_term;
        end else if (compensate) begin
            x_q <= x_q - x_own + x_term;
        end
    end

    assign radius = x_q;

endmodule
