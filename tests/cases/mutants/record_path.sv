// Record path of the core

// The units that time a record, wired as in the top level. The accumulator
// memories are left out, and their read data come in as a free input.
module record_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable_async,
  input  logic [3:0]    config_average,
  input  logic [7:0]    config_first_bin,
  input  logic          capture_active,
  input  logic          capture_done,
  input  logic          fft_done,
  input  logic          pass1_done,
  input  logic          pass2_done,
  input  logic [191:0]  accum_rd_data,
  output logic          svd_done,
  output logic          record_done,
  output logic          record_end_fault
);

  logic         scan_en;
  logic         capture_open;
  logic         fft_gate_en;
  logic         fft_start;
  logic [2:0]   fft_component;
  logic [4:0]   sample_a_gate_en;
  logic [4:0]   sample_b_gate_en;
  logic         accumulate_gate_en;
  logic         pass1_start;
  logic         pass2_start;
  logic         first_snapshot;
  logic [7:0]   first_bin;
  logic         accum_gate_en;
  logic         average_gate_en;
  logic         average_start;
  logic [3:0]   record_average;
  logic         average_done;
  logic         svd_gate_en;
  logic         svd_start;
  logic         format_gate_en;
  logic         header_valid;
  logic [63:0]  header;
  logic         record_toggle;
  logic [15:0]  record_sequence;

  assign scan_en = 1'b0;

  sma_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable_async       (enable_async),
    .config_average     (config_average),
    .config_first_bin   (config_first_bin),
    .capture_open       (capture_open),
    .capture_active     (capture_active),
    .capture_done       (capture_done),
    .fft_gate_en        (fft_gate_en),
    .fft_start          (fft_start),
    .fft_component      (fft_component),
    .fft_done           (fft_done),
    .sample_a_gate_en   (sample_a_gate_en),
    .sample_b_gate_en   (sample_b_gate_en),
    .accumulate_gate_en (accumulate_gate_en),
    .pass1_start        (pass1_start),
    .pass2_start        (pass2_start),
    .first_snapshot     (first_snapshot),
    .first_bin          (first_bin),
    .pass1_done         (pass1_done),
    .pass2_done         (pass2_done),
    .accum_gate_en      (accum_gate_en),
    .average_gate_en    (average_gate_en),
    .average_start      (average_start),
    .record_average     (record_average),
    .average_done       (average_done),
    .svd_gate_en        (svd_gate_en),
    .svd_start          (svd_start),
    .svd_done           (svd_done),
    .format_gate_en     (format_gate_en),
    .header_valid       (header_valid),
    .header             (header),
    .record_done        (record_done),
    .record_toggle      (record_toggle),
    .record_sequence    (record_sequence)
  );

  logic [2:0]   avg_mem_req;
  logic [2:0]   avg_mem_we;
  logic [26:0]  avg_mem_addr;
  logic [191:0] avg_mem_wdata;
  logic         average_valid;
  logic [15:0]  average_value;

  sma_band_average u_band_average (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gate_en     (average_gate_en),
    .start       (average_start),
    .average     (record_average),
    .mem_req     (avg_mem_req),
    .mem_we      (avg_mem_we),
    .mem_addr    (avg_mem_addr),
    .mem_wdata   (avg_mem_wdata),
    .mem_rdata   (accum_rd_data),
    .value_valid (average_valid),
    .value       (average_value),
    .done        (average_done)
  );

  logic [2:0]   svd_mem_req;
  logic [26:0]  svd_mem_addr;
  logic         svd_valid;
  logic [15:0]  svd_value;

  sma_svd u_svd (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gate_en     (svd_gate_en),
    .start       (svd_start),
    .mem_req     (svd_mem_req),
    .mem_addr    (svd_mem_addr),
    .mem_rdata   (accum_rd_data),
    .value_valid (svd_valid),
    .value       (svd_value),
    .done        (svd_done)
  );

  logic        format_valid;
  logic [15:0] format_value;
  logic        r_valid;
  logic [63:0] r_data;

  assign format_valid = average_valid || svd_valid;
  assign format_value = average_valid ? average_value : svd_value;

  sma_formatter u_formatter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .gate_en      (format_gate_en),
    .header_valid (header_valid),
    .header       (header),
    .value_valid  (format_valid),
    .value        (format_value),
    .r_valid      (r_valid),
    .r_data       (r_data),
    .record_done  (record_done)
  );

  assign record_end_fault = svd_done && !record_done;

endmodule
