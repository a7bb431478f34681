// Snapshot and record sequencer
module sma_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration from the APB domain
  input  logic         enable_async,
  input  logic [3:0]   config_average,
  input  logic [7:0]   config_first_bin,

  // capture
  output logic         capture_open,
  input  logic         capture_active,
  input  logic         capture_done,

  // transform
  output logic         fft_gate_en,
  output logic         fft_start,
  output logic [2:0]   fft_component,
  input  logic         fft_done,

  // sample memory clocks
  output logic [4:0]   sample_a_gate_en,
  output logic [4:0]   sample_b_gate_en,

  // accumulation
  output logic         accumulate_gate_en,
  output logic         pass1_start,
  output logic         pass2_start,
  output logic         first_snapshot,
  output logic [7:0]   first_bin,
  input  logic         pass1_done,
  input  logic         pass2_done,

  // accumulator memory clocks
  output logic         accum_gate_en,

  // band averager
  output logic         average_gate_en,
  output logic         average_start,
  output logic [3:0]   record_average,
  input  logic         average_done,

  // wave parameters
  output logic         svd_gate_en,
  output logic         svd_start,
  input  logic         svd_done,

  // formatter
  output logic         format_gate_en,
  output logic         header_valid,
  output logic [63:0]  header,
  input  logic         record_done,

  // status toward the APB domain
  output logic         record_toggle,
  output logic [15:0]  record_sequence
);

  localparam int LEAD = 2;

  typedef enum logic [2:0] {
    SNAP_IDLE,
    SNAP_CAPTURE,
    SNAP_FFT_LEAD,
    SNAP_FFT,
    SNAP_PASS2_LEAD,
    SNAP_PASS2
  } snap_state_t;

  typedef enum logic [2:0] {
    REC_IDLE,
    REC_AVERAGE_LEAD,
    REC_AVERAGE,
    REC_SVD_LEAD,
    REC_SVD,
    REC_DRAIN
  } rec_state_t;

  snap_state_t snap_state;
  rec_state_t  rec_state;

  logic        enable;
  logic [1:0]  snap_lead;
  logic [1:0]  rec_lead;
  logic [3:0]  snapshot_index;
  logic [3:0]  interval_average;
  logic [7:0]  interval_first_bin;
  logic        interval_dropped;
  logic        pass1_active;
  logic [1:0]  pass1_lead;
  logic        pass2_active;
  logic        record_launch;
  logic [7:0]  record_first_bin;
  logic [15:0] sequence_count;
  logic        record_sent;
  logic        record_clock;

  // synchronize ENABLE
  sma_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_async),
    .q     (enable)
  );

  wire last_snapshot = (snapshot_index == interval_average);

  // snapshot schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_state         <= SNAP_IDLE;
      snap_lead          <= '0;
      snapshot_index     <= '0;
      interval_average   <= '0;
      interval_first_bin <= '0;
      interval_dropped   <= 1'b0;
      capture_open       <= 1'b0;
      fft_gate_en        <= 1'b0;
      fft_start          <= 1'b0;
      fft_component      <= '0;
      pass1_active       <= 1'b0;
      pass1_lead         <= '0;
      pass1_start        <= 1'b0;
      pass2_active       <= 1'b0;
      pass2_start        <= 1'b0;
      record_launch      <= 1'b0;
    end else begin
      fft_start     <= 1'b0;
      pass1_start   <= 1'b0;
      pass2_start   <= 1'b0;
      record_launch <= 1'b0;

      // pass 1 runs beside the transform of component 4
      pass1_lead  <= {pass1_lead[0], 1'b0};
      pass1_start <= pass1_lead[1];
      if (pass1_done) begin
        pass1_active <= 1'b0;
      end

      // drop an unfinished interval on disable
      if (!enable && snap_state != SNAP_IDLE && snap_state != SNAP_CAPTURE && !last_snapshot) begin
        interval_dropped <= 1'b1;
      end

      case (snap_state)
        SNAP_IDLE: begin
          if (!enable) begin
            snapshot_index <= '0;
          end else begin
            if (snapshot_index == 4'd0) begin
              interval_average   <= config_average;
              interval_first_bin <= config_first_bin;
              interval_dropped   <= 1'b0;
            end
            capture_open <= 1'b1;
            snap_state   <= SNAP_CAPTURE;
          end
        end

        SNAP_CAPTURE: begin
          if (capture_done) begin
            capture_open  <= 1'b0;
            fft_gate_en   <= 1'b1;
            fft_component <= 3'd0;
            snap_lead     <= LEAD[1:0];
            snap_state    <= SNAP_FFT_LEAD;
          end else if (!enable) begin
            capture_open     <= 1'b0;
            snapshot_index   <= '0;
            interval_dropped <= 1'b0;
            snap_state       <= SNAP_IDLE;
          end
        end

        SNAP_FFT_LEAD: begin
          snap_lead <= snap_lead - 2'd1;
          if (snap_lead == 2'd1) begin
            fft_start  <= 1'b1;
            snap_state <= SNAP_FFT;
          end
        end

        SNAP_FFT: begin
          if (fft_done) begin
            if (fft_component == 3'd4) begin
              fft_gate_en  <= 1'b0;
              pass2_active <= 1'b1;
              snap_lead    <= LEAD[1:0];
              snap_state   <= SNAP_PASS2_LEAD;
            end else begin
              fft_component <= fft_component + 3'd1;
              snap_lead     <= LEAD[1:0];
              snap_state    <= SNAP_FFT_LEAD;
              if (fft_component == 3'd3) begin
                pass1_active <= 1'b1;
                pass1_lead   <= 2'b01;
              end
            end
          end
        end

        SNAP_PASS2_LEAD: begin
          if (snap_lead != 2'd0) begin
            snap_lead <= snap_lead - 2'd1;
          end
          if (snap_lead <= 2'd1 && !pass1_active) begin
            pass2_start <= 1'b1;
            snap_state  <= SNAP_PASS2;
          end
        end

        SNAP_PASS2: begin
          if (pass2_done) begin
            pass2_active <= 1'b0;
            if (last_snapshot || interval_dropped) begin
              snapshot_index <= '0;
              record_launch  <= last_snapshot && !interval_dropped;
            end else begin
              snapshot_index <= snapshot_index + 4'd1;
            end
            snap_state <= SNAP_IDLE;
          end
        end

        default: begin
          snap_state <= SNAP_IDLE;
        end
      endcase
    end
  end

  // drive the passes and the sample memory clocks
  assign first_snapshot     = (snapshot_index == 4'd0);
  assign first_bin          = interval_first_bin;
  assign accumulate_gate_en = pass1_active || pass2_active;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      sample_b_gate_en[k] = capture_active || (fft_gate_en && fft_component == k[2:0]);
      sample_a_gate_en[k] = (fft_gate_en && fft_component == k[2:0]) || pass2_active || (pass1_active && k < 4);
    end
  end

  // Run the record schedule only while a record is launched or in progress,
  // because the block waits for samples most of the time.
  sma_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_launch || rec_state != REC_IDLE),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  // record schedule
  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      rec_state        <= REC_IDLE;
      rec_lead         <= '0;
      record_average   <= '0;
      record_first_bin <= '0;
      average_gate_en  <= 1'b0;
      average_start    <= 1'b0;
      svd_gate_en      <= 1'b0;
      svd_start        <= 1'b0;
      format_gate_en   <= 1'b0;
      header_valid     <= 1'b0;
      sequence_count   <= '0;
      record_sent      <= 1'b0;
      record_toggle    <= 1'b0;
      record_sequence  <= '0;
    end else begin
      average_start <= 1'b0;
      svd_start     <= 1'b0;
      header_valid  <= 1'b0;

      case (rec_state)
        REC_IDLE: begin
          if (record_launch) begin
            record_average   <= interval_average;
            record_first_bin <= interval_first_bin;
            average_gate_en  <= 1'b1;
            format_gate_en   <= 1'b1;
            rec_lead         <= LEAD[1:0];
            rec_state        <= REC_AVERAGE_LEAD;
          end
        end

        REC_AVERAGE_LEAD: begin
          rec_lead <= rec_lead - 2'd1;
          if (rec_lead == 2'd1) begin
            average_start <= 1'b1;
            header_valid  <= 1'b1;
            rec_state     <= REC_AVERAGE;
          end
        end

        REC_AVERAGE: begin
          if (average_done) begin
            average_gate_en <= 1'b0;
            svd_gate_en     <= 1'b1;
            rec_lead        <= LEAD[1:0];
            rec_state       <= REC_SVD_LEAD;
          end
        end

        REC_SVD_LEAD: begin
          rec_lead <= rec_lead - 2'd1;
          if (rec_lead == 2'd1) begin
            svd_start <= 1'b1;
            rec_state <= REC_SVD;
          end
        end

        REC_SVD: begin
          if (record_done) begin
            record_sent <= 1'b1;
          end
          if (svd_done) begin
            svd_gate_en <= 1'b0;
            rec_state   <= REC_DRAIN;
          end
        end

        REC_DRAIN: begin
          if (record_done || record_sent) begin
            record_sent     <= 1'b0;
            format_gate_en  <= 1'b0;
            record_toggle   <= !record_toggle;
            record_sequence <= sequence_count;
            sequence_count  <= sequence_count + 16'd1;
            rec_state       <= REC_IDLE;
          end
        end

        default: begin
          rec_state <= REC_IDLE;
        end
      endcase
    end
  end

  assign accum_gate_en = accumulate_gate_en || average_gate_en || svd_gate_en;

  always_comb begin
    header        = '0;
    header[63:48] = 16'hA55A;
    header[47:32] = sequence_count;
    header[31:28] = record_average;
    header[27:20] = record_first_bin;
  end

  // a new record never starts before the last one has left
  record_overlap : assert property (@(posedge clk) disable iff (!rst_n) record_launch |-> rec_state == REC_IDLE)
    else $error("record launched while the previous record is in progress");

endmodule
