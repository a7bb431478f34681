// Record path with its state invariants

// Each bit of holds is an invariant of the reachable states, read from the
// units' own registers through hierarchical names.
module record_state (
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
  output logic          record_end_fault,
  output logic [24:0]   holds,
  output logic          averaging,
  output logic [8:0]    values_taken
);

  record_path u_path (.*);

  typedef enum int {
    REC_IDLE,
    REC_AVERAGE_LEAD,
    REC_AVERAGE,
    REC_SVD_LEAD,
    REC_SVD,
    REC_DRAIN
  } rec_state_t;

  // Sequencer
  int   rec_state;
  int   rec_lead;
  logic average_gate_en;
  logic svd_gate_en;
  logic format_gate_en;
  logic average_start;
  logic svd_start;
  logic header_valid;

  assign rec_state       = int'(u_path.u_sequencer.rec_state);
  assign rec_lead        = int'(u_path.u_sequencer.rec_lead);
  assign average_gate_en = u_path.u_sequencer.average_gate_en;
  assign svd_gate_en     = u_path.u_sequencer.svd_gate_en;
  assign format_gate_en  = u_path.u_sequencer.format_gate_en;
  assign average_start   = u_path.u_sequencer.average_start;
  assign svd_start       = u_path.u_sequencer.svd_start;
  assign header_valid    = u_path.u_sequencer.header_valid;

  // Formatter: values taken since the header
  int   taken;
  logic format_open;

  assign taken       = 4 * int'(u_path.u_formatter.word_count_q) + int'(u_path.u_formatter.slot_q);
  assign format_open = u_path.u_formatter.gate_en_q;

  // Averager: issue and accumulate positions, and reads in flight
  logic issue_active;
  int   issue_band;
  int   issue_word;
  int   issue_position;
  int   acc_band;
  int   acc_word;
  int   acc_position;
  int   reads;
  logic all_read;

  assign issue_active   = u_path.u_band_average.issue_active_q;
  assign issue_band     = int'(u_path.u_band_average.issue_band_q);
  assign issue_word     = int'(u_path.u_band_average.issue_word_q);
  assign issue_position = (issue_band * 13 + issue_word) * 8 + int'(u_path.u_band_average.issue_bin_q);
  assign acc_band       = int'(u_path.u_band_average.acc_band_q);
  assign acc_word       = int'(u_path.u_band_average.acc_word_q);
  assign acc_position   = (acc_band * 13 + acc_word) * 8 + int'(u_path.u_band_average.acc_bin_q);
  assign reads          = int'(u_path.u_band_average.index_valid_q)
                        + int'(|(u_path.u_band_average.mem_req_q & ~u_path.u_band_average.mem_we_q))
                        + int'(|u_path.u_band_average.read_select_d1_q)
                        + int'(|u_path.u_band_average.read_select_d2_q)
                        + int'(|u_path.u_band_average.read_select_d3_q);
  assign all_read       = !issue_active && reads == 0;

  // Averager: words summed, values owed for them, and values in flight
  logic sum_valid;
  logic low_pending;
  int   sum_word;
  int   sum_index;
  int   words_summed;
  int   values_owed;
  logic [7:0] stage;
  int   in_flight;

  assign sum_valid    = u_path.u_band_average.sum_valid_q;
  assign low_pending  = u_path.u_band_average.low_pending_q;
  assign sum_word     = int'(u_path.u_band_average.sum_word_q);
  assign sum_index    = int'(u_path.u_band_average.sum_band_q) * 13 + sum_word;
  assign words_summed = all_read ? 156 : acc_band * 13 + acc_word;
  assign values_owed  = all_read ? 300 : acc_band * 25 + acc_word * 2;

  assign stage = {u_path.u_band_average.u_fp16.out_valid,
                  u_path.u_band_average.u_fp16.norm_valid_q,
                  u_path.u_band_average.lower_valid_q,
                  u_path.u_band_average.middle_valid_q,
                  u_path.u_band_average.upper_valid_q,
                  u_path.u_band_average.norm_valid_q,
                  u_path.u_band_average.abs_valid_q,
                  low_pending};

  assign in_flight = (sum_valid ? (sum_word == 12 ? 1 : 2) : 0) + int'($countones(stage));

  // Averager: the last value moves down the pipeline alone
  logic [7:0] last;

  assign last = {u_path.u_band_average.done_q,
                 u_path.u_band_average.out_last_q,
                 u_path.u_band_average.round_last_q,
                 u_path.u_band_average.lower_last_q,
                 u_path.u_band_average.middle_last_q,
                 u_path.u_band_average.upper_last_q,
                 u_path.u_band_average.norm_last_q,
                 u_path.u_band_average.abs_last_q};

  logic last_alone;

  always_comb begin
    last_alone = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (last[k]) begin
        // The last value sits in stage[k + 1], and every earlier stage is empty
        for (int j = 0; j <= k + 1 && j < 8; j++) begin
          if (stage[j] != (j == k + 1)) begin
            last_alone = 1'b0;
          end
        end
        if (!all_read || sum_valid) begin
          last_alone = 1'b0;
        end
      end
    end
  end

  logic average_quiet;
  logic index_in_range;

  assign average_quiet  = all_read && !sum_valid && stage == '0 && last == '0;
  assign index_in_range = !u_path.u_band_average.index_valid_q || u_path.u_band_average.index_q < 10'd768;

  // SVD engine
  logic svd_running;
  logic svd_value_valid;
  int   svd_band;
  int   svd_offset;
  int   svd_taken;
  logic svd_quiet;

  assign svd_running     = u_path.u_svd.running_q;
  assign svd_value_valid = u_path.u_svd.value_valid;
  assign svd_band        = int'(u_path.u_svd.band_q);
  assign svd_offset      = int'(u_path.u_svd.offset_q);
  assign svd_taken       = 5 * svd_band + (svd_offset < 628 ? 0 : (svd_offset > 633 ? 5 : svd_offset - 628))
                         - int'(svd_value_valid);
  assign svd_quiet       = !svd_running && !svd_done && !svd_value_valid;

  // Invariants
  assign averaging    = rec_state == REC_AVERAGE && !average_start;
  assign values_taken = 9'(taken);

  always_comb begin
    // sequencer states, gates and pulses
    holds[0]  = rec_state <= REC_DRAIN;
    holds[1]  = !(rec_state == REC_AVERAGE_LEAD || rec_state == REC_SVD_LEAD) || rec_lead == 1 || rec_lead == 2;
    holds[2]  = average_gate_en == (rec_state == REC_AVERAGE_LEAD || rec_state == REC_AVERAGE);
    holds[3]  = svd_gate_en == (rec_state == REC_SVD_LEAD || rec_state == REC_SVD);
    holds[4]  = format_gate_en == (rec_state != REC_IDLE);
    holds[5]  = average_start == header_valid && (!average_start || rec_state == REC_AVERAGE);
    holds[6]  = !svd_start || (rec_state == REC_SVD && svd_quiet && taken == 300);
    holds[7]  = !(rec_state == REC_AVERAGE || rec_state == REC_SVD_LEAD || rec_state == REC_SVD || rec_state == REC_DRAIN
                  || (rec_state == REC_AVERAGE_LEAD && rec_lead == 1)) || format_open;
    holds[8]  = rec_state != REC_AVERAGE || u_path.u_band_average.gate_en_q;
    holds[9]  = rec_state != REC_SVD || u_path.u_svd.gate_en_q;

    // averager at rest outside its run
    holds[10] = averaging || average_quiet;
    holds[11] = index_in_range;

    // averager during its run
    holds[12] = !averaging || (issue_active ? (issue_band <= 11 && issue_word <= 12)
                                          : (issue_band == 12 && issue_word == 0 && issue_position == 1248));
    holds[13] = !averaging || (acc_band <= 11 && acc_word <= 12 && (all_read ? acc_position == 0 : acc_position + reads == issue_position));
    holds[14] = !averaging || (!sum_valid || (int'(u_path.u_band_average.acc_bin_q) == 0 && sum_index + 1 == words_summed && sum_word <= 12));
    holds[15] = !averaging || (!low_pending || (!sum_valid && int'(u_path.u_band_average.acc_bin_q) <= 1
                                              && sum_index + 1 == words_summed && sum_word < 12));
    holds[16] = !averaging || taken + in_flight == values_owed;
    holds[17] = !averaging || last_alone;
    holds[18] = !averaging || !last[7] || (taken == 300 && in_flight == 0);

    // SVD engine outside its run, and during it
    holds[19] = rec_state == REC_SVD || svd_quiet;
    holds[20] = !(rec_state == REC_SVD_LEAD || rec_state == REC_SVD) || (average_quiet && taken == 300 + (svd_quiet ? 0 : svd_taken));
    holds[21] = rec_state != REC_SVD || svd_start
                || (svd_running && svd_band <= 11 && svd_offset <= 639 && (svd_band < 11 || svd_offset <= 633)
                    && svd_value_valid == (svd_offset >= 629 && svd_offset <= 633) && !svd_done)
                || (svd_done && !svd_running && !svd_value_valid && svd_band == 11 && svd_offset == 634);

    // the rule, then record_done exactly with svd_done and record_sent exactly in REC_DRAIN
    holds[22] = !svd_done || record_done;
    holds[23] = record_done == svd_done;
    holds[24] = u_path.u_sequencer.record_sent == (rec_state == REC_DRAIN);
  end

endmodule
