// Burst engine front end

module engine_front (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              job_start,
  input  logic [2:0]        job_carrier,
  input  logic              job_parity,
  input  logic              job_mode,
  input  logic [2:0]        job_slot,
  input  logic [15:0]       job_frame,
  input  logic [17:0]       job_context,

  output logic              rd_req,
  output logic              rd_parity,
  output logic [8:0]        rd_addr,
  input  logic              rd_gnt,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data0,
  input  logic [63:0]       rd_data1,

  output logic              start,
  output logic [2:0]        st_class,
  output logic              st_mode,
  output logic [7:0]        st_steps,
  output logic [63:0]       st_header,
  output logic [3:0][15:0]  st_rho_re,
  output logic [3:0][15:0]  st_rho_im,
  output logic [5:0][11:0]  st_cross_re,
  output logic [5:0][11:0]  st_cross_im,
  output logic              z_valid,
  input  logic              z_ready,
  output logic [8:0][15:0]  z_re,
  output logic [8:0][15:0]  z_im,
  input  logic              z_restart
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    ESTIMATE,
    CLASSIFY,
    TABLES
  } phase_t;

  phase_t            phase;
  logic              job_start_q;
  logic [2:0]        carrier;
  logic              parity;
  logic              mode;
  logic [2:0]        slot;
  logic [15:0]       frame;
  logic signed [5:0] window_start;
  logic [3:0]        window_last;
  logic [7:0]        threshold;

  logic              reader_start;
  logic signed [8:0] reader_first;
  logic [7:0]        reader_count;
  logic              reader_descend;
  logic              reader_idle;
  logic              symbol_valid;
  logic [3:0]        symbol_phase;
  logic [39:0]       symbol_data;
  logic              symbol_take;

  logic              modulation;
  logic              sample_valid;
  logic [43:0]       sample;
  logic              sample_take;
  logic              derotator_busy;
  logic              window_shift;
  logic              window_descend;
  logic              window_tail_shift;
  logic [15:0][43:0] window;
  logic [3:0]        window_head;
  logic [2:0]        tail_head;
  logic [571:0]      window_held;
  logic [571:0]      window_store;

  logic              mul_claim;
  logic [23:0]       mul_sum_first;
  logic [22:0]       mul_sum_second;

  logic              correlator_start;
  logic              correlator_done;
  logic [4:0]        best_hypothesis;
  logic [3:0]        best_index;
  logic [2:0][4:0]   rank_hypothesis;
  logic [2:0][3:0]   rank_index;
  logic [3:0][4:0]   ranked_hypothesis;
  logic [3:0][3:0]   ranked_index;
  logic              checking;
  logic [1:0]        trial;
  logic              rerun;
  logic [1:0]        chosen;
  logic [7:0]        chosen_quality;
  logic [1:0]        chosen_next;
  logic              more;
  logic [4:0]        trial_hypothesis;
  logic [3:0]        trial_index;
  logic              correlator_reader_start;
  logic signed [8:0] correlator_reader_first;
  logic [7:0]        correlator_reader_count;
  logic              correlator_reader_descend;
  logic              correlator_modulation;
  logic              correlator_shift;
  logic              correlator_descend;
  logic              correlator_claim;
  logic              correlator_add_all;
  logic [3:0][11:0]  correlator_a;
  logic [3:0][9:0]   correlator_b;
  logic [300:0]      correlator_held;
  logic [300:0]      correlator_held_next;
  logic [5:0]        correlator_held_write;

  logic              estimator_start;
  logic              estimator_done;
  logic [3:0]        trial_pattern;
  logic              trial_psk;
  logic signed [8:0] training_first;
  logic [24:0]       noise_sum;
  logic [22:0]       energy_sum;
  logic              table_start;
  logic              table_done;
  logic [3:0][13:0]  rho_real;
  logic [3:0][13:0]  rho_imag;
  logic [3:0][4:0][9:0] taps;
  logic [527:0]      estimator_held;
  logic [527:0]      estimator_held_next;
  logic              estimator_held_write_sums;
  logic              estimator_held_write_taps;
  logic              estimator_held_write_last;
  logic              estimator_reader_start;
  logic signed [8:0] estimator_reader_first;
  logic [7:0]        estimator_reader_count;
  logic              estimator_take;
  logic              estimator_claim;
  logic              estimator_add_all;
  logic [24:0]       table_real_raw;
  logic [24:0]       table_imag_raw;
  logic [3:0][11:0]  estimator_a;
  logic [3:0][9:0]   estimator_b;

  logic              classifier_done;
  logic [2:0]        burst_class;
  logic [2:0]        training_sequence;
  logic [7:0]        quality;
  logic [7:0]        noise_level;
  logic signed [7:0] timing;
  logic [7:0]        steps;
  logic [3:0]        shift;

  logic              filter_start;
  logic              filter_reader_start;
  logic signed [8:0] filter_reader_first;
  logic [7:0]        filter_reader_count;
  logic              filter_shift;
  logic              filter_claim;
  logic              filter_add_all;
  logic              taps_rotate;
  logic              filter_sum_add;
  logic              filter_sum_first;
  logic [13:0]       scaled_real;
  logic [13:0]       scaled_imag;
  logic [3:0][9:0]   tap_heads;
  logic [3:0][11:0]  filter_a;
  logic [3:0][9:0]   filter_b;

  logic [3:0][11:0]  derotator_a;
  logic [3:0][9:0]   derotator_b;

  // Take the job fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
      parity <= 1'b0;
      mode <= 1'b0;
      slot <= '0;
      frame <= '0;
      window_start <= '0;
      window_last <= '0;
      threshold <= '0;
    end else if (job_start) begin
      carrier <= job_carrier;
      parity <= job_parity;
      mode <= job_mode;
      slot <= job_slot;
      frame <= job_frame;
      window_start <= job_context[5:0];
      window_last <= job_context[9:6];
      threshold <= job_context[17:10];
    end
  end

  // Run the phases of one burst
  assign correlator_start = phase == IDLE && job_start_q;
  assign estimator_start = (phase == CORRELATE && correlator_done)
                           || (phase == CLASSIFY && classifier_done && more);
  assign table_start = phase == CLASSIFY && classifier_done && !more && steps != '0;
  assign start = (phase == CLASSIFY && classifier_done && !more && steps == '0)
                 || (phase == TABLES && table_done);

  // Repeat the last rank for trial code 3
  // trial stays below 3, but a read past the end of the ranking would be
  // unknown, so the ranking covers every code of trial and the check holds the range.
  assign ranked_hypothesis = {rank_hypothesis[2], rank_hypothesis};
  assign ranked_index = {rank_index[2], rank_index};

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (trial == 2'd3) !== 1'b1);

  // Fit the best three candidates other than 8PSK, keep the first of highest quality
  // The winner is fitted once more unless it was the last, so that the taps and the header are its own.
  assign checking = !(best_hypothesis >= 5'd8 && best_hypothesis < 5'd16);
  assign chosen_next = (trial == 2'd0 || quality > chosen_quality) ? trial : chosen;
  assign more = checking && !rerun && (trial != 2'd2 || chosen_next != 2'd2);
  assign trial_hypothesis = checking ? ranked_hypothesis[trial] : best_hypothesis;
  assign trial_index = checking ? ranked_index[trial] : best_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial <= '0;
      rerun <= 1'b0;
      chosen <= '0;
      chosen_quality <= '0;
    end else if (correlator_start) begin
      trial <= '0;
      rerun <= 1'b0;
    end else if (phase == CLASSIFY && classifier_done && !rerun) begin
      chosen <= chosen_next;
      chosen_quality <= (trial == 2'd0 || quality > chosen_quality) ? quality : chosen_quality;
      if (more) begin
        trial <= trial == 2'd2 ? chosen_next : trial + 2'd1;
        rerun <= trial == 2'd2;
      end
    end
  end

  assign filter_start = start && steps != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start_q <= 1'b0;
    end else begin
      job_start_q <= job_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (correlator_start) begin
            phase <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (correlator_done) begin
            phase <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (estimator_done) begin
            phase <= CLASSIFY;
          end
        end
        CLASSIFY: begin
          if (classifier_done) begin
            phase <= more ? ESTIMATE : (steps != '0 ? TABLES : IDLE);
          end
        end
        default: begin
          if (table_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Hand the reader to the unit of the current phase
  always_comb begin
    case (phase)
      CORRELATE: begin
        reader_start = correlator_reader_start;
        reader_first = correlator_reader_first;
        reader_count = correlator_reader_count;
        reader_descend = correlator_reader_descend;
        modulation = correlator_modulation;
        sample_take = correlator_shift;
        window_shift = correlator_shift;
        window_descend = correlator_descend;
        window_tail_shift = 1'b0;
      end
      ESTIMATE: begin
        reader_start = estimator_reader_start;
        reader_first = estimator_reader_first;
        reader_count = estimator_reader_count;
        reader_descend = 1'b0;
        modulation = trial_psk;
        sample_take = estimator_take;
        window_shift = 1'b0;
        window_descend = 1'b0;
        window_tail_shift = 1'b0;
      end
      default: begin
        reader_start = filter_reader_start;
        reader_first = filter_reader_first;
        reader_count = filter_reader_count;
        reader_descend = 1'b0;
        modulation = burst_class == eq_pkg::CLASS_8PSK;
        sample_take = filter_shift;
        window_shift = 1'b0;
        window_descend = 1'b0;
        window_tail_shift = filter_shift;
      end
    endcase
  end

  sample_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (job_start),
    .mode         (mode),
    .parity       (parity),
    .carrier      (carrier),
    .start        (reader_start),
    .first        (reader_first),
    .count        (reader_count),
    .descend      (reader_descend),
    .idle         (reader_idle),
    .rd_req       (rd_req),
    .rd_parity    (rd_parity),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_valid     (rd_valid),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .symbol_valid (symbol_valid),
    .symbol_phase (symbol_phase),
    .symbol_data  (symbol_data),
    .symbol_take  (symbol_take)
  );

  derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .modulation   (modulation),
    .symbol_valid (symbol_valid),
    .symbol_phase (symbol_phase),
    .symbol_data  (symbol_data),
    .symbol_take  (symbol_take),
    .mul_claim    (mul_claim),
    .mul_a        (derotator_a),
    .mul_b        (derotator_b),
    .mul_sum_first  (mul_sum_first[18:7]),
    .mul_sum_second (mul_sum_second[18:7]),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_take  (sample_take),
    .busy         (derotator_busy)
  );

  // Keep the estimator's tap sums, tables and taps in the window outside correlation
  // The tap sums fill entries 0 to 5 up to bit 255, the taps entries 6 to 10
  // up to bit 463, and the fifth tap sum entries 11 and 12 from bit 484 to
  // 547. The other bits of entries 0 to 12 hold.
  assign window_held = window[12:0];
  assign estimator_held = {window_held[547:484], window_held[463:0]};
  assign window_store = {window_held[571:548], estimator_held_next[527:464],
                         window_held[483:464], estimator_held_next[463:0]};

  sample_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .shift       (window_shift),
    .descend     (window_descend),
    .tail_shift  (window_tail_shift),
    .sample      (sample),
    .store_sums  (estimator_held_write_sums),
    .store_taps  (estimator_held_write_taps),
    .store_tail  (estimator_held_write_last),
    .store_value (window_store),
    .window      (window),
    .head        (window_head),
    .tail_head   (tail_head)
  );

  correlator u_correlator (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (correlator_start),
    .mode            (mode),
    .window_start    (window_start),
    .window_last     (window_last),
    .done            (correlator_done),
    .best_hypothesis (best_hypothesis),
    .best_index      (best_index),
    .rank_hypothesis (rank_hypothesis),
    .rank_index      (rank_index),
    .reader_start    (correlator_reader_start),
    .reader_first    (correlator_reader_first),
    .reader_count    (correlator_reader_count),
    .reader_descend  (correlator_reader_descend),
    .reader_idle     (reader_idle),
    .modulation      (correlator_modulation),
    .derotator_busy  (derotator_busy),
    .sample_valid    (sample_valid),
    .window_shift    (correlator_shift),
    .window_descend  (correlator_descend),
    .window          (window),
    .window_head     (window_head),
    .mul_claim       (correlator_claim),
    .mul_add_all     (correlator_add_all),
    .mul_a           (correlator_a),
    .mul_b           (correlator_b),
    .mul_sum         (mul_sum_first[18:0]),
    .held            (correlator_held),
    .held_next       (correlator_held_next),
    .held_write      (correlator_held_write)
  );

  // Locate the training sequence of the hypothesis on trial
  always_comb begin
    trial_psk = trial_hypothesis >= 5'd8 && trial_hypothesis < 5'd16;
    if (trial_hypothesis == 5'd16) begin
      trial_pattern = 4'(eq_rom_pkg::PATTERN_ACCESS);
      training_first = 9'sd20;
    end else begin
      trial_pattern = trial_hypothesis == 5'd17 ? 4'(eq_rom_pkg::PATTERN_DUMMY)
                                               : {1'b0, trial_hypothesis[2:0]};
      training_first = mode ? 9'sd73 : 9'sd61;
    end
  end

  channel_estimator u_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (estimator_start),
    .pattern      (trial_pattern),
    .first        (training_first + 9'(window_start) + 9'(trial_index) + 9'sd4),
    .done         (estimator_done),
    .noise_sum    (noise_sum),
    .energy_sum   (energy_sum),
    .table_start  (table_start),
    .table_psk    (burst_class == eq_pkg::CLASS_8PSK),
    .table_done   (table_done),
    .table_real_raw    (table_real_raw),
    .table_imag_raw    (table_imag_raw),
    .stream_add   (filter_sum_add),
    .stream_first (filter_sum_first),
    .table_shift  (shift),
    .table_real_scaled (scaled_real),
    .table_imag_scaled (scaled_imag),
    .rho_real     (rho_real),
    .rho_imag     (rho_imag),
    .cross_real   (st_cross_re),
    .cross_imag   (st_cross_im),
    .taps         (taps),
    .taps_rotate  (taps_rotate),
    .held         (estimator_held),
    .held_next    (estimator_held_next),
    .held_write_sums (estimator_held_write_sums),
    .held_write_taps (estimator_held_write_taps),
    .held_write_last (estimator_held_write_last),
    .reader_start (estimator_reader_start),
    .reader_first (estimator_reader_first),
    .reader_count (estimator_reader_count),
    .reader_idle  (reader_idle),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_take  (estimator_take),
    .mul_claim    (estimator_claim),
    .mul_add_all  (estimator_add_all),
    .mul_a        (estimator_a),
    .mul_b        (estimator_b),
    .mul_sum_first  (mul_sum_first),
    .mul_sum_second (mul_sum_second)
  );

  classifier u_classifier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (estimator_done),
    .energy_sum   (energy_sum),
    .noise_sum    (noise_sum),
    .hypothesis   (trial_hypothesis),
    .index        (trial_index),
    .window_start (window_start),
    .threshold    (threshold),
    .mode         (mode),
    .done         (classifier_done),
    .burst_class  (burst_class),
    .training_sequence (training_sequence),
    .quality      (quality),
    .noise_level  (noise_level),
    .timing       (timing),
    .steps        (steps),
    .shift        (shift)
  );

  matched_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (filter_start),
    .restart       (z_restart),
    .psk           (burst_class == eq_pkg::CLASS_8PSK),
    .steps         (steps),
    .delay         (timing),
    .taps          (tap_heads),
    .taps_rotate   (taps_rotate),
    .reader_start  (filter_reader_start),
    .reader_first  (filter_reader_first),
    .reader_count  (filter_reader_count),
    .sample_valid  (sample_valid),
    .window_shift  (filter_shift),
    .window        (window[15:11]),
    .window_head   (tail_head),
    .mul_claim     (filter_claim),
    .mul_add_all   (filter_add_all),
    .mul_a         (filter_a),
    .mul_b         (filter_b),
    .sum_add       (filter_sum_add),
    .sum_first     (filter_sum_first),
    .scaled_re     (scaled_real),
    .scaled_im     (scaled_imag),
    .z_valid       (z_valid),
    .z_ready       (z_ready),
    .z_re          (z_re),
    .z_im          (z_im),
    .lent          (correlator_held),
    .lent_next     (correlator_held_next),
    .lent_write    (correlator_held_write)
  );

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tap_heads[s] = taps[s][0];
    end
  end

  // Share four multipliers; every unit drives zero while it does not issue
  assign mul_claim = correlator_claim || estimator_claim || filter_claim;

  multiplier_bank u_multipliers (
    .clk        (clk),
    .rst_n      (rst_n),
    .a          (correlator_a | estimator_a | filter_a | derotator_a),
    .b          (correlator_b | estimator_b | filter_b | derotator_b),
    .add_all    (correlator_add_all || estimator_add_all || filter_add_all),
    .sum_first  (mul_sum_first),
    .sum_second (mul_sum_second)
  );

  // Scale the tables while they are built and the z stream after that
  stream_scale u_scale_real (
    .value  (table_real_raw),
    .shift  (shift),
    .scaled (scaled_real)
  );

  stream_scale u_scale_imag (
    .value  (table_imag_raw),
    .shift  (shift),
    .scaled (scaled_imag)
  );

  // Present the tables and the header to the sequence estimator
  assign st_class = burst_class;
  assign st_mode = mode;
  assign st_steps = steps;
  assign st_header = {noise_level, timing, quality, 8'd0, 1'b0, mode, training_sequence, burst_class,
                      2'b00, carrier, slot, frame};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      st_rho_re[l] = 16'(signed'(rho_real[l]));
      st_rho_im[l] = 16'(signed'(rho_imag[l]));
    end
  end

endmodule
