// SVD vectoring CORDIC unit

module sma_svd_vectoring #(
    parameter int WIDTH = 27
) (
    input  logic                    clk,
    input  logic                    scan_en,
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

    // Gate x over the whole rotation and y over the iterations
    logic x_clock;
    logic y_clock;

    sma_clock_gate u_x_gate (
        .clk       (clk),
        .enable    (load || iterate || compensate),
        .scan_en   (scan_en),
        .gated_clk (x_clock)
    );

    sma_clock_gate u_y_gate (
        .clk       (clk),
        .enable    (load || iterate),
        .scan_en   (scan_en),
        .gated_clk (y_clock)
    );

    always_ff @(posedge x_clock) begin
        x_q <= load ? difference : x_next;
    end

    always_ff @(posedge y_clock) begin
        if (load) begin
            y_q <= off_diagonal <<< 1;
            negative_q <= difference[WIDTH-1];
        end else begin
            y_q <= y_next;
            plus_q <= plus;
        end
    end

    assign radius = x_q;

endmodule
