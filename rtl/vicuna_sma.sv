// Vicuna-SMA top level
module vicuna_sma #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // samples from the filter bank
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [79:0]  s_data,

  // records to the telemetry buffer
  output logic         r_valid,
  output logic [63:0]  r_data,

  // control
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_pclk_n;

  sma_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  sma_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  sma_reset_sync u_core_reset_pclk_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_pclk_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // registers
  logic        ctrl_enable;
  logic [3:0]  config_average;
  logic [7:0]  config_first_bin;
  logic        record_toggle;
  logic [15:0] record_sequence;

  sma_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn_sync    (apb_rst_n),
    .core_reset_n    (core_reset_pclk_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .enable          (ctrl_enable),
    .average         (config_average),
    .first_bin       (config_first_bin),
    .record_toggle   (record_toggle),
    .record_sequence (record_sequence)
  );

  // sequencer
  logic         capture_open;
  logic         capture_active;
  logic         capture_done;
  logic         fft_gate_en;
  logic         fft_start;
  logic [2:0]   fft_component;
  logic         fft_done;
  logic [4:0]   sample_a_gate_en;
  logic [4:0]   sample_b_gate_en;
  logic         accumulate_gate_en;
  logic         pass1_start;
  logic         pass2_start;
  logic         first_snapshot;
  logic [7:0]   first_bin;
  logic         pass1_done;
  logic         pass2_done;
  logic         accum_gate_en;
  logic         average_gate_en;
  logic         average_start;
  logic [3:0]   record_average;
  logic         average_done;
  logic         svd_gate_en;
  logic         svd_start;
  logic         svd_done;
  logic         format_gate_en;
  logic         header_valid;
  logic [63:0]  header;
  logic         record_done;

  sma_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable_async       (ctrl_enable),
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

  // capture
  logic         capture_wr_req;
  logic [7:0]   capture_wr_addr;
  logic [159:0] capture_wr_data;

  sma_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_data       (s_data),
    .capture_open (capture_open),
    .wr_req       (capture_wr_req),
    .wr_addr      (capture_wr_addr),
    .wr_data      (capture_wr_data),
    .write_active (capture_active),
    .done         (capture_done)
  );

  // transform
  logic [4:0]   fft_rd_req;
  logic [7:0]   fft_rd_addr;
  logic [4:0]   fft_wr_req;
  logic [7:0]   fft_wr_addr;
  logic [31:0]  fft_wr_data;
  logic [159:0] sample_rd_data;

  sma_fft u_fft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .gate_en   (fft_gate_en),
    .start     (fft_start),
    .component (fft_component),
    .rd_req    (fft_rd_req),
    .rd_addr   (fft_rd_addr),
    .rd_data   (sample_rd_data),
    .wr_req    (fft_wr_req),
    .wr_addr   (fft_wr_addr),
    .wr_data   (fft_wr_data),
    .done      (fft_done)
  );

  // sample memories
  logic [4:0]   bin_req;
  logic [7:0]   bin_addr;

  for (genvar k = 0; k < 5; k++) begin : u_sample_ram
    sma_sample_ram u_ram (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .gate_a_en    (sample_a_gate_en[k]),
      .gate_b_en    (sample_b_gate_en[k]),
      .fft_rd_req   (fft_rd_req[k]),
      .fft_rd_addr  (fft_rd_addr),
      .lane_rd_req  (bin_req[k]),
      .lane_rd_addr (bin_addr),
      .rd_data      (sample_rd_data[32*k +: 32]),
      .cap_wr_req   (capture_wr_req),
      .cap_wr_addr  (capture_wr_addr),
      .cap_wr_data  (capture_wr_data[32*k +: 32]),
      .fft_wr_req   (fft_wr_req[k]),
      .fft_wr_addr  (fft_wr_addr),
      .fft_wr_data  (fft_wr_data)
    );
  end

  // lanes and accumulation
  logic [2:0]   acc_mem_req;
  logic [2:0]   acc_mem_we;
  logic [26:0]  acc_mem_addr;
  logic [191:0] acc_mem_wdata;
  logic [191:0] accum_rd_data;

  sma_accumulate #(
    .LANES (LANES)
  ) u_accumulate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gate_en        (accumulate_gate_en),
    .pass1_start    (pass1_start),
    .pass2_start    (pass2_start),
    .first_snapshot (first_snapshot),
    .first_bin      (first_bin),
    .bin_req        (bin_req),
    .bin_addr       (bin_addr),
    .bin_data       (sample_rd_data),
    .mem_req        (acc_mem_req),
    .mem_we         (acc_mem_we),
    .mem_addr       (acc_mem_addr),
    .mem_wdata      (acc_mem_wdata),
    .mem_rdata      (accum_rd_data),
    .pass1_done     (pass1_done),
    .pass2_done     (pass2_done)
  );

  // band averager
  logic [2:0]   avg_mem_req;
  logic [2:0]   avg_mem_we;
  logic [26:0]  avg_mem_addr;
  logic [191:0] avg_mem_wdata;
  logic         average_valid;
  logic [15:0]  average_value;

  sma_band_average u_band_average (
    .clk         (clk),
    .rst_n       (core_rst_n),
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

  // wave parameters
  logic [2:0]   svd_mem_req;
  logic [26:0]  svd_mem_addr;
  logic         svd_valid;
  logic [15:0]  svd_value;

  sma_svd u_svd (
    .clk         (clk),
    .rst_n       (core_rst_n),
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

  // accumulator memories
  for (genvar m = 0; m < 3; m++) begin : u_accum_ram
    sma_accum_ram u_ram (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .gate_en   (accum_gate_en),
      .acc_req   (acc_mem_req[m]),
      .acc_we    (acc_mem_we[m]),
      .acc_addr  (acc_mem_addr[9*m +: 9]),
      .acc_wdata (acc_mem_wdata[64*m +: 64]),
      .avg_req   (avg_mem_req[m]),
      .avg_we    (avg_mem_we[m]),
      .avg_addr  (avg_mem_addr[9*m +: 9]),
      .avg_wdata (avg_mem_wdata[64*m +: 64]),
      .svd_req   (svd_mem_req[m]),
      .svd_addr  (svd_mem_addr[9*m +: 9]),
      .rd_data   (accum_rd_data[64*m +: 64])
    );
  end

  // record output
  logic        format_valid;
  logic [15:0] format_value;

  assign format_valid = average_valid || svd_valid;
  assign format_value = average_valid ? average_value : svd_value;

  sma_formatter u_formatter (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

endmodule
