// Two-port sample memory wrapper
module sma_sample_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // clock windows
  input  logic        gate_a_en,
  input  logic        gate_b_en,

  // port A, reads
  input  logic        fft_rd_req,
  input  logic [7:0]  fft_rd_addr,
  input  logic        lane_rd_req,
  input  logic [7:0]  lane_rd_addr,
  output logic [31:0] rd_data,

  // port B, writes
  input  logic        cap_wr_req,
  input  logic [7:0]  cap_wr_addr,
  input  logic [31:0] cap_wr_data,
  input  logic        fft_wr_req,
  input  logic [7:0]  fft_wr_addr,
  input  logic [31:0] fft_wr_data
);

  logic        gate_a;
  logic        gate_b;
  logic        clk_a;
  logic        clk_b;
  logic        a_req;
  logic [7:0]  a_addr;
  logic        b_req;
  logic [7:0]  b_addr;
  logic [31:0] b_data;
  logic        a_men;
  logic [7:0]  a_addr_q;
  logic [31:0] a_dout;
  logic        b_men;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din;

  // gate each port's clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_a <= 1'b0;
      gate_b <= 1'b0;
    end else begin
      gate_a <= gate_a_en;
      gate_b <= gate_b_en;
    end
  end

  sma_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (gate_a),
    .scan_en   (scan_en),
    .gated_clk (clk_a)
  );

  sma_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (gate_b),
    .scan_en   (scan_en),
    .gated_clk (clk_b)
  );

  // merge the clients of each port
  assign a_req  = fft_rd_req || lane_rd_req;
  assign a_addr = ({8{fft_rd_req}} & fft_rd_addr) | ({8{lane_rd_req}} & lane_rd_addr);
  assign b_req  = cap_wr_req || fft_wr_req;
  assign b_addr = ({8{cap_wr_req}} & cap_wr_addr) | ({8{fft_wr_req}} & fft_wr_addr);
  assign b_data = ({32{cap_wr_req}} & cap_wr_data) | ({32{fft_wr_req}} & fft_wr_data);

  // register port A pins and read data
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      a_men    <= 1'b0;
      a_addr_q <= '0;
      rd_data  <= '0;
    end else begin
      a_men    <= a_req;
      a_addr_q <= a_addr;
      rd_data  <= a_dout;
    end
  end

  // register port B pins
  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      b_men    <= 1'b0;
      b_addr_q <= '0;
      b_din    <= '0;
    end else begin
      b_men    <= b_req;
      b_addr_q <= b_addr;
      b_din    <= b_data;
    end
  end

  // tie off byte masks and BIST
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_men),
    .A_ADDR      (a_addr_q),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk_b),
    .B_MEN       (b_men),
    .B_WEN       (b_men),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // allow one client per port and cycle
  port_a_single : assert property (@(posedge clk) disable iff (!rst_n) !(fft_rd_req && lane_rd_req));
  port_b_single : assert property (@(posedge clk) disable iff (!rst_n) !(cap_wr_req && fft_wr_req));

  // keep requests inside the clock window
  port_a_window : assert property (@(posedge clk) disable iff (!rst_n) a_req |-> gate_a);
  port_b_window : assert property (@(posedge clk) disable iff (!rst_n) b_req |-> gate_b);

  // The macro must never read and write one address at the same edge.
  same_address : assert property (@(posedge clk) disable iff (!rst_n)
    !(gate_a && gate_b && a_men && b_men && a_addr_q == b_addr_q));

endmodule
