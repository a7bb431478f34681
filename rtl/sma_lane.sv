// Conjugate product lane

module sma_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         issue_next,
    input  logic         issue,
    input  logic [2:0]   index_i,
    input  logic [2:0]   index_j,
    input  logic [159:0] bin,
    output logic [27:0]  product_real,
    output logic [27:0]  product_imag
);

    function automatic logic [31:0] component(input logic [159:0] word, input logic [2:0] index);
        case (index)
            3'd0:    component = word[31:0];
            3'd1:    component = word[63:32];
            3'd2:    component = word[95:64];
            3'd3:    component = word[127:96];
            default: component = word[159:128];
        endcase
    endfunction

    logic operand_valid;
    logic gate_enable;
    logic lane_clk;

    logic [31:0] select_i;
    logic [31:0] select_j;

    logic signed [15:0] real_i;
    logic signed [15:0] imag_i;
    logic signed [15:0] real_j;
    logic signed [15:0] imag_j;

    logic signed [31:0] real_real;
    logic signed [31:0] imag_imag;
    logic signed [31:0] imag_real;
    logic signed [31:0] real_imag;

    logic signed [32:0] sum_real;
    logic signed [32:0] sum_imag;

    // Lane clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            gate_enable   <= 1'b0;
        end else begin
            operand_valid <= issue;
            gate_enable   <= issue_next || issue || operand_valid;
        end
    end

    sma_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // Operand select
    assign select_i = component(bin, index_i);
    assign select_j = component(bin, index_j);

    // Hold the operands between issues so that the multipliers stay quiet
    always_ff @(posedge lane_clk) begin
        if (issue) begin
            real_i <= select_i[31:16];
            imag_i <= select_i[15:0];
            real_j <= select_j[31:16];
            imag_j <= select_j[15:0];
        end
    end

    // Products
    always_ff @(posedge lane_clk) begin
        real_real <= real_i * real_j;
        imag_imag <= imag_i * imag_j;
        imag_real <= imag_i * real_j;
        real_imag <= real_i * imag_j;
    end

    // Sums with rounding to 28 bits
    assign sum_real = real_real + imag_imag + 33'sd16;
    assign sum_imag = imag_real - real_imag + 33'sd16;

    always_ff @(posedge lane_clk) begin
        product_real <= sum_real[32:5];
        product_imag <= sum_imag[32:5];
    end

endmodule
