// Root gate rule, release 1.4 structure

module root_rule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // samples
  input  logic        s_valid,
  input  logic [79:0] s_data,

  // configuration from the APB domain
  input  logic        enable_async,
  input  logic [3:0]  config_average,
  input  logic        config_window,
  input  logic [7:0]  config_first_bin,

  // unit status
  input  logic        fft_done,
  input  logic        pass1_done,
  input  logic        pass2_done,
  input  logic        average_done,
  input  logic        svd_done,
  input  logic        record_done,

  // registered enables
  output logic        fft_gate,
  output logic [4:0]  sample_gate_a,
  output logic [4:0]  sample_gate_b,
  output logic        accumulate_gate,
  output logic [2:0]  accum_gate,
  output logic        average_gate,
  output logic        svd_gate,
  output logic        format_gate,

  // unit clocks
  output logic        fft_clock,
  output logic [4:0]  sample_clock_a,
  output logic [4:0]  sample_clock_b,
  output logic        accumulate_clock,
  output logic [2:0]  accum_clock,
  output logic        average_clock,
  output logic        svd_clock,
  output logic        format_clock
);

  logic         core_rst_n;
  logic         core_port_rst_n;
  logic         capture_open;
  logic         window_flat;
  logic         capture_active;
  logic         capture_done;
  logic         capture_complete;
  logic         word_large;
  logic         fft_gate_en;
  logic [4:0]   sample_a_gate_en;
  logic [4:0]   sample_b_gate_en;
  logic         accumulate_gate_en;
  logic         accum_gate_en;
  logic         average_gate_en;
  logic         svd_gate_en;
  logic         format_gate_en;

  // unobserved sequencer outputs
  logic         fft_start;
  logic [2:0]   fft_component;
  logic         pass1_start;
  logic         pass2_start;
  logic         first_snapshot;
  logic [7:0]   first_bin;
  logic         average_start;
  logic [3:0]   record_average;
  logic         svd_start;
  logic         header_valid;
  logic [63:0]  header;
  logic         record_toggle;
  logic [15:0]  record_sequence;

  // unobserved capture outputs
  logic         s_ready;
  logic         capture_wr_req;
  logic [7:0]   capture_wr_addr;
  logic [159:0] capture_wr_data;

  // synchronize the core reset
  // The chip reset takes rst_n too, so that the proof starts from reset at once
  sma_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .chip_rst_n  (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_port_rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // schedule the units
  sma_sequencer u_sequencer (
    .rst_n (core_rst_n),
    .*
  );

  // capture on the free clock
  sma_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_data       (s_data),
    .capture_open (capture_open),
    .window_flat  (window_flat),
    .wr_req       (capture_wr_req),
    .wr_addr      (capture_wr_addr),
    .wr_data      (capture_wr_data),
    .write_active (capture_active),
    .done         (capture_done),
    .complete     (capture_complete),
    .word_large   (word_large)
  );

  // register the enables on clk
  unit_enables u_units (
    .unit_clk (clk),
    .rst_n    (core_rst_n),
    .*
  );

endmodule
