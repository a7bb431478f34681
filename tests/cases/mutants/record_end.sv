// Record-end rule on the record path

module record_end (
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
  input  logic [191:0]  accum_rd_data
);

  logic        svd_done;
  logic        record_done;
  logic        record_end_fault;
  logic [24:0] holds;
  logic        averaging;
  logic [8:0]  values_taken;

  record_state u_state (.*);

  // Keep the previous step of every input
  (* gclk *) logic formal_step;
  logic         started;
  logic         clk_q;
  logic         rst_n_q;
  logic [208:0] inputs;
  logic [208:0] inputs_q;

  assign inputs = {enable_async, config_average, config_first_bin, capture_active, capture_done,
                   fft_done, pass1_done, pass2_done, accum_rd_data};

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

  // Change inputs only as flip-flops on clk would, at a rising clk. Reset
  // may assert at any time and is released by its synchronizer at a rising clk.
  always_comb begin
    if (started && !clk_rose) begin
      assume (inputs == inputs_q);
      assume (rst_n <= rst_n_q);
    end
  end

  // Check the rule: svd_done never comes without record_done
  always_comb begin
    if (started) begin
      rule : assert (!record_end_fault);
    end
  end

  // Check the invariants that make the rule inductive
  for (genvar k = 0; k < 25; k++) begin : g_holds
    always_comb begin
      if (started) begin
        invariant : assert (holds[k]);
      end
    end
  end

  // Reach the formatter's first value of a record, so that the assumptions are
  // seen to allow a record to run
  always_comb begin
    if (started) begin
      first_value : cover (averaging && values_taken != 9'd0);
    end
  end

endmodule
