// Root gate rule from reset

module root_rule_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_valid,
  input  logic [79:0] s_data,
  input  logic        enable_async,
  input  logic [3:0]  config_average,
  input  logic        config_window,
  input  logic [7:0]  config_first_bin,
  input  logic        fft_done,
  input  logic        pass1_done,
  input  logic        pass2_done,
  input  logic        average_done,
  input  logic        svd_done,
  input  logic        record_done
);

  // Unit order in the vectors below: fft, sample memories A (5) and B (5),
  // accumulate, accumulator memories (3), band average, SVD, formatter.
  localparam int UNITS = 18;

  logic scan_en;
  logic test_mode;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;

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
  logic         root_enable;
  logic         clk_root;
  logic [UNITS-1:0] unit_set;
  logic [UNITS-1:0] root_gate;
  logic [UNITS-1:0] root_clock;
  logic [UNITS-1:0] free_gate;
  logic [UNITS-1:0] free_clock;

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
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable_async       (enable_async),
    .config_average     (config_average),
    .config_window      (config_window),
    .config_first_bin   (config_first_bin),
    .capture_open       (capture_open),
    .window_flat        (window_flat),
    .capture_active     (capture_active),
    .capture_done       (capture_done),
    .capture_complete   (capture_complete),
    .word_large         (word_large),
    .fft_gate_en        (fft_gate_en),
    .fft_start          (),
    .fft_component      (),
    .fft_done           (fft_done),
    .sample_a_gate_en   (sample_a_gate_en),
    .sample_b_gate_en   (sample_b_gate_en),
    .accumulate_gate_en (accumulate_gate_en),
    .pass1_start        (),
    .pass2_start        (),
    .first_snapshot     (),
    .first_bin          (),
    .pass1_done         (pass1_done),
    .pass2_done         (pass2_done),
    .accum_gate_en      (accum_gate_en),
    .average_gate_en    (average_gate_en),
    .average_start      (),
    .record_average     (),
    .average_done       (average_done),
    .svd_gate_en        (svd_gate_en),
    .svd_start          (),
    .svd_done           (svd_done),
    .format_gate_en     (format_gate_en),
    .header_valid       (),
    .header             (),
    .record_done        (record_done),
    .record_toggle      (),
    .record_sequence    (),
    .root_enable        (root_enable)
  );

  // capture on the free clock
  sma_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .s_valid      (s_valid),
    .s_ready      (),
    .s_data       (s_data),
    .capture_open (capture_open),
    .window_flat  (window_flat),
    .wr_req       (),
    .wr_addr      (),
    .wr_data      (),
    .write_active (capture_active),
    .done         (capture_done),
    .complete     (capture_complete),
    .word_large   (word_large)
  );

  // gate the root clock
  sma_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_root)
  );

  // register the enables behind the root gate
  unit_enables u_units (
    .unit_clk           (clk_root),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .fft_gate_en        (fft_gate_en),
    .sample_a_gate_en   (sample_a_gate_en),
    .sample_b_gate_en   (sample_b_gate_en),
    .accumulate_gate_en (accumulate_gate_en),
    .accum_gate_en      (accum_gate_en),
    .average_gate_en    (average_gate_en),
    .svd_gate_en        (svd_gate_en),
    .format_gate_en     (format_gate_en),
    .fft_gate           (root_gate[0]),
    .sample_gate_a      (root_gate[5:1]),
    .sample_gate_b      (root_gate[10:6]),
    .accumulate_gate    (root_gate[11]),
    .accum_gate         (root_gate[14:12]),
    .average_gate       (root_gate[15]),
    .svd_gate           (root_gate[16]),
    .format_gate        (root_gate[17]),
    .fft_clock          (root_clock[0]),
    .sample_clock_a     (root_clock[5:1]),
    .sample_clock_b     (root_clock[10:6]),
    .accumulate_clock   (root_clock[11]),
    .accum_clock        (root_clock[14:12]),
    .average_clock      (root_clock[15]),
    .svd_clock          (root_clock[16]),
    .format_clock       (root_clock[17])
  );

  // register the same enables on clk, as release 1.4 does
  unit_enables u_free_units (
    .unit_clk           (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .fft_gate_en        (fft_gate_en),
    .sample_a_gate_en   (sample_a_gate_en),
    .sample_b_gate_en   (sample_b_gate_en),
    .accumulate_gate_en (accumulate_gate_en),
    .accum_gate_en      (accum_gate_en),
    .average_gate_en    (average_gate_en),
    .svd_gate_en        (svd_gate_en),
    .format_gate_en     (format_gate_en),
    .fft_gate           (free_gate[0]),
    .sample_gate_a      (free_gate[5:1]),
    .sample_gate_b      (free_gate[10:6]),
    .accumulate_gate    (free_gate[11]),
    .accum_gate         (free_gate[14:12]),
    .average_gate       (free_gate[15]),
    .svd_gate           (free_gate[16]),
    .format_gate        (free_gate[17]),
    .fft_clock          (free_clock[0]),
    .sample_clock_a     (free_clock[5:1]),
    .sample_clock_b     (free_clock[10:6]),
    .accumulate_clock   (free_clock[11]),
    .accum_clock        (free_clock[14:12]),
    .average_clock      (free_clock[15]),
    .svd_clock          (free_clock[16]),
    .format_clock       (free_clock[17])
  );

  // collect the D input of each enable register
  assign unit_set = {format_gate_en, svd_gate_en, average_gate_en, {3{accum_gate_en}},
                     accumulate_gate_en, sample_b_gate_en, sample_a_gate_en, fft_gate_en};

  // Keep the previous step of clk, reset and every input
  (* gclk *) logic formal_step;
  logic         started;
  logic         clk_q;
  logic         rst_n_q;
  logic [100:0] inputs;
  logic [100:0] inputs_q;

  assign inputs = {s_valid, s_data, enable_async, config_average, config_window, config_first_bin,
                   fft_done, pass1_done, pass2_done, average_done, svd_done, record_done};

  initial started = 1'b0;

  always_ff @(posedge formal_step) begin
    started  <= 1'b1;
    clk_q    <= clk;
    rst_n_q  <= rst_n;
    inputs_q <= inputs;
  end

  wire clk_rose = clk && !clk_q;

  // Start in reset with clk low, then toggle clk on every step
  always_comb begin
    if (!started) begin
      assume (!clk && !rst_n);
    end else begin
      assume (clk != clk_q);
    end
  end

  // Change the inputs only at a rising clk, as flip-flops on clk would. The
  // reset may assert at any step and is released at a rising clk.
  always_comb begin
    if (started && !clk_rose) begin
      assume (inputs == inputs_q);
      assume (rst_n <= rst_n_q);
    end
  end

  // Check the rule: while the root gate is closed every enable register holds 0 and its D is 0
  always_comb begin
    if (!root_enable) begin
      closed_hold : assert (root_gate == unit_set);
      closed_low  : assert (root_gate == '0);
    end
  end

  // Check that the root gate changes no enable register and no unit clock
  always_comb begin
    same_gate  : assert (root_gate == free_gate);
    same_clock : assert (root_clock == free_clock);
  end

  // Reach an open root gate that closes again after a unit enable
  logic gate_seen;

  initial gate_seen = 1'b0;

  always_ff @(posedge formal_step) begin
    gate_seen <= core_rst_n && (gate_seen || |root_gate);
  end

  always_comb begin
    if (started) begin
      reach_open  : cover (root_enable && |root_gate);
      reach_close : cover (gate_seen && !root_enable && core_rst_n);
    end
  end

endmodule
