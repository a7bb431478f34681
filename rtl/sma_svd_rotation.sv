// SVD rotation CORDIC step

module sma_svd_rotation #(
    parameter int WIDTH = 27
) (
    input  logic signed [WIDTH-1:0] u,
    input  logic signed [WIDTH-1:0] w,
    input  logic                    compensate,
    input  logic [4:0]              shift,
    input  logic                    plus,
    output logic signed [WIDTH-1:0] u_next,
    output logic signed [WIDTH-1:0] w_next
);

    logic signed [WIDTH-1:0] u_term;
    logic signed [WIDTH-1:0] w_term;
    logic                    w_plus;

    // Take the other coordinate while iterating and the own one while compensating
    always_comb begin
        if (compensate) begin
            u_term = u >>> shift;
            w_term = w >>> shift;
            w_plus = plus;
        end else begin
            u_term = w >>> shift;
            w_term = u >>> shift;
            w_plus = !plus;
        end
    end

    assign u_next = plus ? u + u_term : u - u_term;
    assign w_next = w_plus ? w + w_term : w - w_term;

endmodule
