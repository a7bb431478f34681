// Accumulator memory wrapper

module sma_accum_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        gate_en,
    input  logic        acc_req,
    input  logic        acc_we,
    input  logic [8:0]  acc_addr,
    input  logic [63:0] acc_wdata,
    input  logic        avg_req,
    input  logic        avg_we,
    input  logic [8:0]  avg_addr,
    input  logic [63:0] avg_wdata,
    input  logic        svd_req,
    input  logic [8:0]  svd_addr,
    output logic [63:0] rd_data
);

    logic        gate_enable;
    logic        ram_clk;
    logic        request;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;
    logic [63:0] din_q;
    logic [63:0] dout;

    // Clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable <= 1'b0;
        end else begin
            gate_enable <= gate_en;
        end
    end

    sma_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (ram_clk)
    );

    // Client requests, masked and merged
    assign request    = acc_req || avg_req || svd_req;
    assign write      = (acc_req && acc_we) || (avg_req && avg_we);
    assign address    = ({9{acc_req}} & acc_addr) | ({9{avg_req}} & avg_addr) | ({9{svd_req}} & svd_addr);
    assign write_data = ({64{acc_req}} & acc_wdata) | ({64{avg_req}} & avg_wdata);

    // Interface registers at the macro pins
    always_ff @(posedge ram_clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= request;
            wen_q <= write;
            ren_q <= request && !write;
        end
    end

    always_ff @(posedge ram_clk) begin
        if (request) begin
            addr_q <= address;
        end
        if (write) begin
            din_q <= write_data;
        end
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (ram_clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data register beside DOUT
    always_ff @(posedge ram_clk) begin
        rd_data <= dout;
    end

    one_client: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({acc_req, avg_req, svd_req}));
    clock_open: assert property (@(posedge clk) disable iff (!rst_n) (request || $past(request) || $past(request, 2)) |-> gate_enable);

endmodule
