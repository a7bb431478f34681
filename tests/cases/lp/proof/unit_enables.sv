// Unit gate enable registers

// Each register stands for the one beside a unit's own clock gate, with the
// unit itself cut away. The gate cells give the unit clocks, so that a
// comparison sees every edge that reaches a unit.
module unit_enables (
  input  logic       unit_clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // enables from the sequencer
  input  logic       fft_gate_en,
  input  logic [4:0] sample_a_gate_en,
  input  logic [4:0] sample_b_gate_en,
  input  logic       accumulate_gate_en,
  input  logic       accum_gate_en,
  input  logic       average_gate_en,
  input  logic       svd_gate_en,
  input  logic       format_gate_en,

  // registered enables
  output logic       fft_gate,
  output logic [4:0] sample_gate_a,
  output logic [4:0] sample_gate_b,
  output logic       accumulate_gate,
  output logic [2:0] accum_gate,
  output logic       average_gate,
  output logic       svd_gate,
  output logic       format_gate,

  // unit clocks
  output logic       fft_clock,
  output logic [4:0] sample_clock_a,
  output logic [4:0] sample_clock_b,
  output logic       accumulate_clock,
  output logic [2:0] accum_clock,
  output logic       average_clock,
  output logic       svd_clock,
  output logic       format_clock
);

  // register the enables
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_gate        <= 1'b0;
      sample_gate_a   <= '0;
      sample_gate_b   <= '0;
      accumulate_gate <= 1'b0;
      accum_gate      <= '0;
      average_gate    <= 1'b0;
      svd_gate        <= 1'b0;
      format_gate     <= 1'b0;
    end else begin
      fft_gate        <= fft_gate_en;
      sample_gate_a   <= sample_a_gate_en;
      sample_gate_b   <= sample_b_gate_en;
      accumulate_gate <= accumulate_gate_en;
      accum_gate      <= {3{accum_gate_en}};
      average_gate    <= average_gate_en;
      svd_gate        <= svd_gate_en;
      format_gate     <= format_gate_en;
    end
  end

  // gate the unit clocks
  sma_clock_gate u_fft_gate (
    .clk       (unit_clk),
    .enable    (fft_gate),
    .scan_en   (scan_en),
    .gated_clk (fft_clock)
  );

  for (genvar k = 0; k < 5; k++) begin : g_sample
    sma_clock_gate u_gate_a (
      .clk       (unit_clk),
      .enable    (sample_gate_a[k]),
      .scan_en   (scan_en),
      .gated_clk (sample_clock_a[k])
    );

    sma_clock_gate u_gate_b (
      .clk       (unit_clk),
      .enable    (sample_gate_b[k]),
      .scan_en   (scan_en),
      .gated_clk (sample_clock_b[k])
    );
  end

  sma_clock_gate u_accumulate_gate (
    .clk       (unit_clk),
    .enable    (accumulate_gate),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clock)
  );

  for (genvar m = 0; m < 3; m++) begin : g_accum
    sma_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (accum_gate[m]),
      .scan_en   (scan_en),
      .gated_clk (accum_clock[m])
    );
  end

  sma_clock_gate u_average_gate (
    .clk       (unit_clk),
    .enable    (average_gate),
    .scan_en   (scan_en),
    .gated_clk (average_clock)
  );

  sma_clock_gate u_svd_gate (
    .clk       (unit_clk),
    .enable    (svd_gate),
    .scan_en   (scan_en),
    .gated_clk (svd_clock)
  );

  sma_clock_gate u_format_gate (
    .clk       (unit_clk),
    .enable    (format_gate),
    .scan_en   (scan_en),
    .gated_clk (format_clock)
  );

endmodule
