// Sequence estimator with soft output

module seq_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [2:0]   st_class,
  input  logic         st_mode,
  input  logic [7:0]   st_steps,
  input  logic [63:0]  st_header,
  input  logic [63:0]  st_rho_re,
  input  logic [63:0]  st_rho_im,
  input  logic [71:0]  st_cross_re,
  input  logic [71:0]  st_cross_im,
  input  logic         z_valid,
  output logic         z_ready,
  input  logic [143:0] z_re,
  input  logic [143:0] z_im,
  output logic         z_restart,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         done
);

  import eq_pkg::*;

  localparam logic [7:0] ACCESS_HEAD_BITS = 8'b0101_1100;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP,
    S_RUN,
    S_END,
    S_TRACE,
    S_SOFT_SETUP,
    S_SOFT_END,
    S_FLUSH,
    S_OUTPUT
  } state_t;

  localparam logic [1:0] READER_TRACE = 2'd0;
  localparam logic [1:0] READER_FEED = 2'd1;
  localparam logic [1:0] READER_DRAIN = 2'd2;

  function automatic logic is_data(input logic [7:0] symbol, input logic access, input logic mode);
    if (access) begin
      return (symbol >= 8'd49) && (symbol <= 8'd84);
    end
    if (mode) begin
      return ((symbol >= 8'd4) && (symbol <= 8'd72)) || ((symbol >= 8'd99) && (symbol <= 8'd167));
    end
    return ((symbol >= 8'd3) && (symbol <= 8'd60)) || ((symbol >= 8'd87) && (symbol <= 8'd144));
  endfunction

  state_t state_q;
  logic   pass_q;
  logic   psk_q;
  logic   access_q;
  logic   mode_q;
  logic [7:0] steps_q;
  logic [7:0] last_step;
  logic [7:0] end_first;
  logic [1:0] count_q;
  logic [3:0] setup_q;

  logic run;
  logic gmsk_run;
  logic psk_run;
  logic [3:0] phase_q;
  logic stage_active;

  assign run = (state_q == S_RUN);
  assign gmsk_run = run & ~psk_q;
  assign psk_run = run & psk_q;

  // burst format and known symbols
  logic active_class;
  logic [3:0] head_count;
  logic [7:0] end_count;

  assign active_class = ((st_class == CLASS_GMSK) || (st_class == CLASS_8PSK) || (st_class == CLASS_ACCESS))
                      && (st_steps != 8'd0);
  assign head_count = access_q ? 4'd8 : (mode_q ? 4'd4 : 4'd3);
  assign end_count = (mode_q && !access_q) ? 8'd4 : 8'd3;

  // known steps of the burst held in steps_q
  assign last_step = steps_q - 8'd1;
  assign end_first = steps_q - end_count;

  // z input
  // A GMSK value goes straight into the partial sums. An 8PSK group stays on
  // the port through the predecessor reads of its step and is taken after them.
  logic [7:0]  taken_q;
  logic        z_take;
  logic        step_start;
  logic        feed_ready;
  logic        feed_plenty;

  always_comb begin
    z_ready = 1'b0;
    if (run && taken_q != steps_q) begin
      if (psk_q) begin
        z_ready = stage_active & (phase_q == 4'd7);
      end else begin
        z_ready = ~pass_q | feed_plenty;
      end
    end
  end

  assign z_take = z_valid & z_ready;

  // z_3 + rho_4 cancels the +1 assumed before the burst
  logic [16:0] sample_re;

  assign sample_re = 17'(signed'(z_re[15:0])) + ((taken_q == 8'd3) ? 17'(signed'(st_rho_re[63:48])) : 17'd0);

  // GMSK branch values and step
  logic         gmsk_step;
  logic [7:0]   gmsk_step_index;
  logic [303:0] gmsk_branch;
  logic [33:0]  gmsk_pair_next;
  logic [75:0]  gmsk_partial_next;
  logic [33:0]  gmsk_pair_held;
  logic [75:0]  gmsk_partial_held;

  // output drain storage, held in the 8PSK tables after the soft-output pass
  logic         drain_half_write;
  logic [1:0]   drain_half_index;
  logic [31:0]  drain_half_data;
  logic [127:0] drain_halves;
  logic         drain_word_write;
  logic [63:0]  drain_word_data;
  logic [63:0]  drain_word;
  logic [15:0]  gmsk_allowed;
  logic [15:0]  gmsk_decision;
  logic         gmsk_forced;
  logic         gmsk_known;

  branch_gmsk u_branch_gmsk (
    .clk          (clk),
    .rst_n        (rst_n),
    .rho_re       (st_rho_re),
    .sample_valid (z_take & ~psk_q),
    .sample       (sample_re),
    .sample_index (taken_q),
    .step         (gmsk_step),
    .step_index   (gmsk_step_index),
    .branch       (gmsk_branch),
    .pair_next    (gmsk_pair_next),
    .partial_next (gmsk_partial_next),
    .pair_held    (gmsk_pair_held),
    .partial_held (gmsk_partial_held)
  );

  assign gmsk_forced = (gmsk_step_index < {4'd0, head_count}) || (gmsk_step_index >= end_first);
  assign gmsk_known = access_q & (gmsk_step_index < 8'd8) & ACCESS_HEAD_BITS[gmsk_step_index[2:0]];
  assign gmsk_allowed = !gmsk_forced ? 16'hFFFF : (gmsk_known ? 16'hAAAA : 16'h5555);

  // 8PSK step sequence: eight predecessors, the even ones first
  // A step takes ten cycles. The next one may read state 0 once the even states
  // of this one have passed the summing register, which takes nine, and the
  // tenth lets the soft values read the last symbol's rivals before they change.
  logic [7:0]          step_k_q;
  logic [6:0]          step_tag_q;
  logic                psk_forced;
  logic [3:0]          psk_reach;
  logic [2:0]          feed_symbol;
  logic [2:0]          previous_symbol_q;

  logic [2:0] predecessor;

  assign step_start = psk_run & (phase_q >= 4'd9) & z_valid & (taken_q != steps_q) & (~pass_q | feed_ready);
  assign stage_active = psk_run & (phase_q < 4'd8);
  assign predecessor = {phase_q[1:0], phase_q[2]};
  assign psk_forced = (step_k_q < {4'd0, head_count}) || (step_k_q >= end_first);

  // drop the taps that reach back before the burst
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      psk_reach[l] = step_k_q > 8'(l);
    end
  end

  logic                even_active;
  logic                even_first;
  logic                even_last;
  logic                even_valid;
  logic [19:0]         even_metric;
  logic [8:0]          even_history;
  logic [18:0]         e_re;
  logic [18:0]         e_im;
  logic                odd_active;
  logic                odd_first;
  logic                odd_last;
  logic                odd_valid;
  logic [2:0]          odd_index;
  logic [19:0]         odd_metric;
  logic [8:0]          odd_history;
  logic [19:0]         r_re;
  logic [19:0]         r_im;

  logic [2:0]  tap_index;
  logic [19:0] tap_upper_metric;
  logic [19:0] tap_lower_metric;
  logic        tap_upper_valid;
  logic        tap_lower_valid;
  logic [8:0]  tap_history;

  branch_psk u_branch_psk (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .setup        (state_q == S_SETUP),
    .setup_index  (setup_q),
    .rho_re       (st_rho_re),
    .rho_im       (st_rho_im),
    .cross_re     (st_cross_re),
    .cross_im     (st_cross_im),
    .gmsk         (~psk_q),
    .gmsk_sample  (z_take & ~psk_q),
    .pair_next    (gmsk_pair_next),
    .partial_next (gmsk_partial_next),
    .pair_held    (gmsk_pair_held),
    .partial_held (gmsk_partial_held),
    .drain_half_write (drain_half_write),
    .drain_half_index (drain_half_index),
    .drain_half_data  (drain_half_data),
    .drain_word_write (drain_word_write),
    .drain_word_data  (drain_word_data),
    .drain_halves     (drain_halves),
    .drain_word       (drain_word),
    .sample_re    (z_re[15:0]),
    .sample_im    (z_im[15:0]),
    .outputs_re   (z_re[143:16]),
    .outputs_im   (z_im[143:16]),
    .active       (stage_active),
    .index        (predecessor),
    .first        (phase_q == 4'd0),
    .last         (phase_q == 4'd7),
    .reach        (psk_reach),
    .metric       (tap_upper_metric),
    .valid        (tap_upper_valid),
    .history      (tap_history),
    .even_active  (even_active),
    .even_first   (even_first),
    .even_last    (even_last),
    .even_valid   (even_valid),
    .even_metric  (even_metric),
    .even_history (even_history),
    .e_re         (e_re),
    .e_im         (e_im),
    .odd_active   (odd_active),
    .odd_first    (odd_first),
    .odd_last     (odd_last),
    .odd_valid    (odd_valid),
    .odd_index    (odd_index),
    .odd_metric   (odd_metric),
    .odd_history  (odd_history),
    .r_re         (r_re),
    .r_im         (r_im)
  );

  // even-state candidate a cycle on, in step with the odd states
  // The odd states of a step end in its tenth cycle, before the next step can
  // start, so step_k_q still names their step there.
  logic [19:0] even_candidate;
  logic [19:0] later_candidate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_candidate_q <= '0;
    end else begin
      later_candidate_q <= even_candidate;
    end
  end

  // trellis
  logic [23:0] psk_decision;
  logic [19:0] odd_candidate;
  logic [3:0]  history_q;

  always_comb begin
    if (psk_run) begin
      tap_index = predecessor;
    end else if (gmsk_run) begin
      tap_index = history_q[2:0];
    end else begin
      tap_index = 3'd0;
    end
  end

  trellis u_trellis (
    .clk              (clk),
    .rst_n            (rst_n),
    .init             ((state_q == S_SETUP) || (state_q == S_SOFT_SETUP)),
    .psk              (psk_q),
    .gmsk_step        (gmsk_step),
    .gmsk_branch      (gmsk_branch),
    .gmsk_allowed     (gmsk_allowed),
    .gmsk_decision    (gmsk_decision),
    .tap_index        (tap_index),
    .tap_upper_metric (tap_upper_metric),
    .tap_lower_metric (tap_lower_metric),
    .tap_upper_valid  (tap_upper_valid),
    .tap_lower_valid  (tap_lower_valid),
    .tap_history      (tap_history),
    .even_active      (even_active),
    .even_first       (even_first),
    .even_last        (even_last),
    .even_forced      (psk_forced),
    .even_valid       (even_valid),
    .even_metric      (even_metric),
    .even_history     (even_history),
    .e_re             (e_re),
    .e_im             (e_im),
    .odd_active       (odd_active),
    .odd_first        (odd_first),
    .odd_last         (odd_last),
    .odd_forced       (psk_forced),
    .odd_valid        (odd_valid),
    .odd_metric       (odd_metric),
    .odd_history      (odd_history),
    .r_re             (r_re),
    .r_im             (r_im),
    .psk_decision     (psk_decision),
    .even_pair        (step_tag_q[2:1]),
    .even_candidate   (even_candidate),
    .odd_pair         (step_tag_q[2:1]),
    .odd_candidate    (odd_candidate)
  );

  // end of a pass
  logic gmsk_pass_done;
  logic psk_pass_done;

  assign gmsk_pass_done = gmsk_run & gmsk_step & (gmsk_step_index == last_step);
  assign psk_pass_done = psk_run & odd_active & odd_last & (step_k_q == last_step);

  // soft values
  logic        capture;
  logic        capture_decided;
  logic        capture_emit;
  logic        difference_negative;
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic        soft_busy;

  always_comb begin
    capture = 1'b0;
    capture_decided = history_q[3];
    capture_emit = 1'b0;
    if (gmsk_run && pass_q && gmsk_step) begin
      capture = 1'b1;
      capture_emit = (gmsk_step_index >= 8'd4) && is_data(gmsk_step_index - 8'd4, access_q, mode_q);
    end else if (~psk_q && (state_q == S_END || state_q == S_SOFT_END) && count_q == 2'd0) begin
      capture = 1'b1;
      capture_emit = pass_q & (steps_q >= 8'd4) & is_data(steps_q - 8'd4, access_q, mode_q);
    end
  end

  soft_value u_soft_value (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .psk                 (psk_q),
    .rho4_re             (st_rho_re[63:48]),
    .capture             (capture),
    .with_rho            (run),
    .newest              (feed_symbol[0]),
    .decided             (capture_decided),
    .emit                (capture_emit),
    .upper_metric        (tap_upper_metric),
    .lower_metric        (tap_lower_metric),
    .difference_negative (difference_negative),
    .track               (psk_q & pass_q & odd_active),
    .track_first         (odd_first),
    .track_last          (odd_last),
    .track_valid         (odd_valid),
    .track_emit          (step_tag_q[6]),
    .track_index         (odd_index),
    .decided_from        (step_tag_q[5:3]),
    .track_candidate     (step_tag_q[0] ? odd_candidate : later_candidate_q),
    .byte_valid          (byte_valid),
    .byte_value          (byte_value),
    .busy                (soft_busy)
  );

  // survivor SRAM clients
  logic        trace_begin;
  logic [3:0]  end_state;
  logic        trace_read_request;
  logic [7:0]  trace_read_address;
  logic        trace_write_request;
  logic [7:0]  trace_write_address;
  logic [23:0] trace_write_data;
  logic        trace_finished;
  logic        feed_read_request;
  logic [7:0]  feed_read_address;
  logic        feed_advance;
  logic        feed_store_write;
  logic [23:0] feed_store_data;
  logic [23:0] feed_stored;
  logic        pack_write_request;
  logic [7:0]  pack_write_address;
  logic [31:0] pack_write_data;
  logic [7:0]  word_count;
  logic        pack_aligned;
  logic        drain_go;
  logic        drain_read_request;
  logic [7:0]  drain_read_address;
  logic        word_due_q;
  logic [7:0]  word_due_step_q;

  logic        reader_request;
  logic [1:0]  reader;
  logic [7:0]  reader_address;
  logic        any_write;
  logic        read_grant;
  logic [2:0]  read_tag1_q;
  logic [2:0]  read_tag2_q;

  logic        ram_enable_q;
  logic        ram_write_q;
  logic [7:0]  ram_address_q;
  logic [31:0] ram_wdata_q;
  logic [31:0] ram_rdata;

  // one reader per phase
  always_comb begin
    reader = READER_TRACE;
    reader_request = 1'b0;
    reader_address = trace_read_address;
    case (state_q)
      S_TRACE: begin
        reader_request = trace_read_request;
      end
      S_SOFT_END, S_FLUSH: begin
        reader = READER_FEED;
        reader_request = feed_read_request;
        reader_address = feed_read_address;
      end
      S_RUN: begin
        reader = READER_FEED;
        reader_request = pass_q & feed_read_request;
        reader_address = feed_read_address;
      end
      S_OUTPUT: begin
        reader = READER_DRAIN;
        reader_request = drain_read_request;
        reader_address = drain_read_address;
      end
      default: begin
      end
    endcase
  end

  // writes go first, a read takes a free cycle
  assign any_write = (gmsk_run & ~pass_q & gmsk_step) | word_due_q | trace_write_request | pack_write_request;
  assign read_grant = reader_request & ~any_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      ram_address_q <= '0;
      ram_wdata_q <= '0;
    end else begin
      ram_enable_q <= any_write | read_grant;
      ram_write_q <= any_write;
      if (gmsk_run && !pass_q && gmsk_step) begin
        ram_address_q <= gmsk_step_index;
        ram_wdata_q <= {16'd0, gmsk_decision};
      end else if (word_due_q) begin
        ram_address_q <= word_due_step_q;
        ram_wdata_q <= {8'd0, psk_decision};
      end else if (trace_write_request) begin
        ram_address_q <= trace_write_address;
        ram_wdata_q <= {8'd0, trace_write_data};
      end else if (pack_write_request) begin
        ram_address_q <= pack_write_address;
        ram_wdata_q <= pack_write_data;
      end else if (read_grant) begin
        ram_address_q <= reader_address;
      end
    end
  end

  sram_256x32 u_survivors (
    .clk    (clk),
    .enable (ram_enable_q),
    .write  (ram_write_q),
    .addr   (ram_address_q),
    .wdata  (ram_wdata_q),
    .wmask  (32'hFFFF_FFFF),
    .rdata  (ram_rdata)
  );

  // read data two cycles after the grant, tagged with its reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag1_q <= '0;
      read_tag2_q <= '0;
    end else begin
      read_tag1_q <= {read_grant, reader};
      read_tag2_q <= read_tag1_q;
    end
  end

  traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .psk           (psk_q),
    .begin_trace   (trace_begin),
    .end_state     (end_state),
    .last_step     (last_step),
    .read_request  (trace_read_request),
    .read_address  (trace_read_address),
    .read_grant    (read_grant & (reader == READER_TRACE)),
    .data_valid    (read_tag2_q[2] & (read_tag2_q[1:0] == READER_TRACE)),
    .data          (ram_rdata[23:0]),
    .write_request (trace_write_request),
    .write_address (trace_write_address),
    .write_data    (trace_write_data),
    .finished      (trace_finished),
    .store_write   (feed_store_write),
    .store_data    (feed_store_data),
    .stored        (feed_stored)
  );

  symbol_feed u_symbol_feed (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (state_q == S_SOFT_SETUP),
    .read_request (feed_read_request),
    .read_address (feed_read_address),
    .read_grant   (read_grant & (reader == READER_FEED)),
    .data_valid   (read_tag2_q[2] & (read_tag2_q[1:0] == READER_FEED)),
    .data         (ram_rdata[23:0]),
    .advance      (feed_advance),
    .symbol       (feed_symbol),
    .ready        (feed_ready),
    .plenty       (feed_plenty),
    .store_write  (feed_store_write),
    .store_data   (feed_store_data),
    .stored       (feed_stored)
  );

  assign feed_advance = pass_q & ((gmsk_run & gmsk_step) | step_start);

  soft_pack u_soft_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         ((state_q == S_IDLE) || (state_q == S_SOFT_SETUP)),
    .byte_valid    (byte_valid),
    .byte_value    (byte_value),
    .pad           (state_q == S_FLUSH),
    .write_request (pack_write_request),
    .write_address (pack_write_address),
    .write_data    (pack_write_data),
    .word_count    (word_count),
    .aligned       (pack_aligned)
  );

  output_drain u_output_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .go           (drain_go),
    .header       ({st_header[63:40], word_count, st_header[31:0]}),
    .word_count   (word_count),
    .read_request (drain_read_request),
    .read_address (drain_read_address),
    .read_grant   (read_grant & (reader == READER_DRAIN)),
    .data_valid   (read_tag2_q[2] & (read_tag2_q[1:0] == READER_DRAIN)),
    .data         (ram_rdata),
    .half_write   (drain_half_write),
    .half_index   (drain_half_index),
    .half_data    (drain_half_data),
    .halves       (drain_halves),
    .word_write   (drain_word_write),
    .word_data    (drain_word_data),
    .word_held    (drain_word),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .done         (done)
  );

  assign end_state = (~psk_q & tap_lower_valid & (~tap_upper_valid | difference_negative)) ? 4'd8 : 4'd0;
  assign trace_begin = (state_q == S_END) && (count_q == 2'd1);
  assign z_restart = (state_q == S_END) && (count_q == 2'd0);
  assign drain_go = (state_q == S_OUTPUT) && (count_q == 2'd0);

  // the word count goes into header bits 39:32, which must arrive as zero
  // The check holds in functional mode after reset: in test mode the chains
  // load any state, and the engine is clocked during reset.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && start && state_q == S_IDLE) begin
      assert (st_header[39:32] == 8'd0);
    end
  end

  // sequence the passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      pass_q <= 1'b0;
      psk_q <= 1'b0;
      access_q <= 1'b0;
      mode_q <= 1'b0;
      steps_q <= '0;
      count_q <= '0;
      setup_q <= '0;
      taken_q <= '0;
      phase_q <= 4'd9;
      step_k_q <= '0;
      step_tag_q <= '0;
      previous_symbol_q <= '0;
      history_q <= '0;
      word_due_q <= 1'b0;
      word_due_step_q <= '0;
    end else begin
      word_due_q <= psk_run & ~pass_q & odd_active & odd_last;
      if (odd_active && odd_last) begin
        word_due_step_q <= step_k_q;
      end

      // z input
      if (z_take) begin
        taken_q <= taken_q + 8'd1;
      end

      // 8PSK steps
      if (step_start) begin
        phase_q <= 4'd0;
        step_k_q <= taken_q;
        step_tag_q <= {pass_q & (taken_q >= 8'd1) & is_data(taken_q - 8'd1, access_q, mode_q),
                       previous_symbol_q, feed_symbol};
        previous_symbol_q <= feed_symbol;
      end else if (phase_q < 4'd9) begin
        phase_q <= phase_q + 4'd1;
      end

      // decided GMSK symbols of the soft-output pass
      if (pass_q && gmsk_run && gmsk_step) begin
        history_q <= {history_q[2:0], feed_symbol[0]};
      end

      count_q <= count_q + 2'd1;
      case (state_q)
        S_IDLE: begin
          count_q <= '0;
          setup_q <= '0;
          if (start) begin
            psk_q <= (st_class == CLASS_8PSK);
            access_q <= (st_class == CLASS_ACCESS);
            mode_q <= st_mode;
            steps_q <= st_steps;
            pass_q <= 1'b0;
            state_q <= active_class ? S_SETUP : S_OUTPUT;
          end
        end
        S_SETUP: begin
          setup_q <= setup_q + 4'd1;
          if (setup_q == (psk_q ? 4'd9 : 4'd3)) begin
            state_q <= S_RUN;
            taken_q <= '0;
            phase_q <= 4'd9;
          end
        end
        S_RUN: begin
          count_q <= '0;
          if (gmsk_pass_done || psk_pass_done) begin
            state_q <= pass_q ? S_SOFT_END : S_END;
          end
        end
        S_END: begin
          if (count_q == 2'd1) begin
            state_q <= S_TRACE;
          end
        end
        S_TRACE: begin
          count_q <= '0;
          if (trace_finished) begin
            state_q <= S_SOFT_SETUP;
          end
        end
        S_SOFT_SETUP: begin
          state_q <= S_RUN;
          pass_q <= 1'b1;
          taken_q <= '0;
          phase_q <= 4'd9;
          previous_symbol_q <= '0;
          history_q <= '0;
        end
        S_SOFT_END: begin
          if (count_q == 2'd3) begin
            count_q <= 2'd3;
            if (!soft_busy) begin
              state_q <= S_FLUSH;
            end
          end
        end
        S_FLUSH: begin
          count_q <= '0;
          if (pack_aligned) begin
            state_q <= S_OUTPUT;
          end
        end
        S_OUTPUT: begin
          count_q <= 2'd1;
          if (done) begin
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
