// Sequencer under the record-end rule

// The SVD engine's done never comes without the formatter's record_done, so
// the wrapper raises record_done with every svd_done. This covers exactly the
// inputs that the rule allows.
module sequencer_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable_async,
  input  logic [3:0]   config_average,
  input  logic [7:0]   config_first_bin,
  output logic         capture_open,
  input  logic         capture_active,
  input  logic         capture_done,
  output logic         fft_gate_en,
  output logic         fft_start,
  output logic [2:0]   fft_component,
  input  logic         fft_done,
  output logic [4:0]   sample_a_gate_en,
  output logic [4:0]   sample_b_gate_en,
  output logic         accumulate_gate_en,
  output logic         pass1_start,
  output logic         pass2_start,
  output logic         first_snapshot,
  output logic [7:0]   first_bin,
  input  logic         pass1_done,
  input  logic         pass2_done,
  output logic         accum_gate_en,
  output logic         average_gate_en,
  output logic         average_start,
  output logic [3:0]   record_average,
  input  logic         average_done,
  output logic         svd_gate_en,
  output logic         svd_start,
  input  logic         svd_done,
  output logic         format_gate_en,
  output logic         header_valid,
  output logic [63:0]  header,
  input  logic         record_done,
  output logic         record_toggle,
  output logic [15:0]  record_sequence
);

  sma_sequencer u_sequencer (
    .record_done (record_done || svd_done),
    .*
  );

endmodule
