// SVD vectoring CORDIC unit

module sma_svd_vectoring #(
    parameter int WIDTH = 27
) (
    input  logic                    clk,
    input  logic                    load,
    input  logic                    iterate,
    input  logic                    first_half,
    input  logic                    compensate,
    input  logic [4:0]              shift,
    input  logic signed [WIDTH-1:0] diagonal_p,
    input  logic signed [WIDTH-1:0] diagonal_q,
    input  logic signed [WIDTH-1:0] off_diagonal,
    output logic                    plus,
    output logic signed [WIDTH-1:0] radius
);

    logic signed [WIDTH-1:0] x_q;
    logic signed [WIDTH-1:0] y_q;
    logic                    negative_q;
    logic                    plus_q;
    logic signed [WIDTH-1:0] difference;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;

    assign difference = diagonal_p - diagonal_q;

    // Turn towards the axis on the side where x started, the same way in both halves
    assign plus = first_half ? y_q[WIDTH-1] == negative_q : plus_q;

    sma_svd_rotation #(
        .WIDTH (WIDTH)
    ) u_step (
        .u          (x_q),
        .w          (y_q),
        .compensate (compensate),
        .shift      (shift),
        .plus       (plus && !compensate),
        .u_next     (x_next),
        .w_next     (y_next)
    );

    always_ff @(posedge clk) begin
        if (load) begin
            x_q <= difference;
            y_q <= off_diagonal <<< 1;
            negative_q <= difference[WIDTH-1];
        end else if (iterate) begin
            x_q <= x_next;
            y_q <= y_next;
            plus_q <= plus;
        end else if (compensate) begin
            x_q <= x_next;
        end
    end

    assign radius = x_q;

endmodule
