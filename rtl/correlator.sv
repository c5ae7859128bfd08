// Training sequence correlator bank

module correlator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              mode,
  input  logic signed [5:0] window_start,
  input  logic [3:0]        window_last,
  output logic              done,
  output logic [4:0]        best_hypothesis,
  output logic [3:0]        best_index,
  output logic [2:0][4:0]   rank_hypothesis,
  output logic [2:0][3:0]   rank_index,

  output logic              reader_start,
  output logic signed [8:0] reader_first,
  output logic [7:0]        reader_count,
  output logic              reader_descend,
  input  logic              reader_idle,
  output logic              modulation,
  input  logic              derotator_busy,

  input  logic              sample_valid,
  output logic              window_shift,
  output logic              window_descend,
  input  logic [15:0][43:0] window,
  input  logic [3:0]        window_head,

  output logic              mul_claim,
  output logic              mul_add_all,
  output logic [3:0][11:0]  mul_a,
  output logic [3:0][9:0]   mul_b,
  input  logic [18:0]       mul_sum,

  input  logic [300:0]      held,
  output logic [300:0]      held_next,
  output logic [5:0]        held_write
);

  localparam int STEPS = 18;

  // Order the hypotheses as GMSK and dummy, then 8PSK, then access
  function automatic logic is_psk(input logic [4:0] position);
    return position >= 5'd9 && position <= 5'd16;
  endfunction

  function automatic logic is_fill(input logic [4:0] position);
    return position == 5'd0 || position == 5'd9 || position == 5'd17;
  endfunction

  // Alternate the direction within each group, so that a hypothesis starts
  // where the previous one left the window
  function automatic logic is_descend(input logic [4:0] position);
    if (position <= 5'd8) begin
      return position[0];
    end
    return is_psk(position) && !position[0];
  endfunction

  function automatic logic [4:0] hypothesis_of(input logic [4:0] position);
    if (position <= 5'd7) begin
      return position;
    end
    if (position == 5'd8) begin
      return 5'd17;
    end
    return is_psk(position) ? position - 5'd1 : 5'd16;
  endfunction

  function automatic logic [3:0] pattern_of(input logic [4:0] position);
    if (position <= 5'd7) begin
      return 4'(position);
    end
    if (position == 5'd8) begin
      return 4'(eq_rom_pkg::PATTERN_DUMMY);
    end
    return is_psk(position) ? 4'(position - 5'd9) : 4'(eq_rom_pkg::PATTERN_ACCESS);
  endfunction

  logic              running;
  logic [4:0]        read_step;
  logic [4:0]        step;
  logic              read_psk;
  logic              read_access;
  logic              read_fill;
  logic              read_descend;
  logic [4:0]        entry_hypothesis;
  logic [3:0]        entry_pattern;
  logic              entry_descend;
  logic [4:0]        owed;
  logic [1:0]        group;
  logic [4:0]        index;
  logic [4:0]        last_index;
  logic              first_tau;
  logic              tau_done;
  logic              hypothesis_done;
  logic              stepping;
  logic [31:0]       pattern_bits;
  logic [31:0]       pattern_twice;
  logic [15:0]       aligned;
  logic [3:0]        signs;
  logic [3:0][43:0]  taken;

  logic signed [8:0] read_origin;

  logic [3:0][14:0]  accumulator;
  logic [3:0][14:0]  accumulator_next;
  logic [3:0][12:0]  group_sum;

  logic              hold_valid;
  logic [4:0]        hold_index;
  logic [4:0]        hold_hypothesis;
  logic              hold_first;
  logic              hold_descend;

  logic [1:0]        square_valid;

  logic              power_valid;
  logic [18:0]       power;

  logic [4:0][18:0]  history;
  logic [2:0]        filled;
  logic [21:0]       energy_run;
  logic [21:0]       energy_next;
  logic [2:0]        filled_next;

  logic [3:0][14:0]  accumulator_d;
  logic [4:0][18:0]  history_d;
  logic [21:0]       energy_run_d;

  logic              energy_valid;
  logic [3:0]        energy_index;

  logic              best_valid;
  logic              best_take;
  logic [21:0]       best_energy;
  logic [21:0]       best_energy_d;
  logic [4:0]        best_hypothesis_d;
  logic [3:0]        best_index_d;
  logic [2:0]        rank_valid;
  logic [2:0]        rank_valid_d;
  logic [2:0][21:0]  rank_energy;
  logic [2:0][21:0]  rank_energy_d;
  logic [2:0][4:0]   rank_hypothesis_d;
  logic [2:0][3:0]   rank_index_d;
  logic [2:0]        rank_above;
  logic              rank_offer;
  logic [30:0]       best_key;
  logic [30:0]       candidate_key;
  logic [3:0]        drain;

  // Describe the stream being read and the hypothesis in process
  assign read_psk = is_psk(read_step);
  assign read_access = read_step == 5'd17;
  assign read_fill = is_fill(read_step);
  assign read_descend = is_descend(read_step);
  assign entry_hypothesis = hypothesis_of(step);
  assign entry_pattern = pattern_of(step);
  assign entry_descend = is_descend(step);
  assign last_index = 5'(window_last) + 5'd4;

  // Start each hypothesis' sample stream as soon as the reader is free
  // A change of modulation waits until the derotator is empty, because
  // its two paths have different latencies.
  assign read_origin = (read_access ? 9'sd20 : (mode ? 9'sd73 : 9'sd61))
                       + 9'(window_start);

  always_comb begin
    reader_start = running && read_step < 5'(STEPS) && reader_idle
                   && read_step <= step + 5'd1
                   && (read_psk == modulation || !derotator_busy);
    reader_descend = read_descend;
    if (read_fill) begin
      reader_first = read_origin + 9'sd5;
      reader_count = 8'(window_last) + 8'd20;
    end else if (read_descend) begin
      reader_first = read_origin + 9'(window_last) + 9'sd8;
      reader_count = 8'(window_last) + 8'd4;
    end else begin
      reader_first = read_origin + 9'sd21;
      reader_count = 8'(window_last) + 8'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
      modulation <= 1'b0;
    end else if (start) begin
      read_step <= '0;
      modulation <= 1'b0;
    end else if (reader_start) begin
      read_step <= read_step + 5'd1;
      modulation <= read_psk;
    end
  end

  // Step through the hypotheses and their timing offsets
  assign stepping = running && step < 5'(STEPS) && owed == '0;
  assign tau_done = stepping && group == 2'd3;
  assign hypothesis_done = tau_done
                           && index == (entry_descend ? 5'd0 : last_index);
  assign window_shift = running && sample_valid
                        && (owed != '0 || (tau_done && !hypothesis_done));
  assign window_descend = entry_descend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      owed <= '0;
      group <= '0;
      index <= '0;
      first_tau <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      owed <= 5'd16;
      group <= '0;
      index <= '0;
      first_tau <= 1'b1;
    end else if (running) begin
      if (owed != '0) begin
        if (sample_valid) begin
          owed <= owed - 5'd1;
        end
      end else if (step < 5'(STEPS)) begin
        group <= group + 2'd1;
        if (tau_done) begin
          first_tau <= hypothesis_done;
          if (hypothesis_done) begin
            step <= step + 5'd1;
            owed <= is_fill(step + 5'd1) ? 5'd16 : 5'd0;
            index <= is_descend(step + 5'd1) ? last_index : 5'd0;
          end else begin
            index <= entry_descend ? index - 5'd1 : index + 5'd1;
            owed <= sample_valid ? 5'd0 : 5'd1;
          end
        end
      end else if (drain == 4'd8) begin
        running <= 1'b0;
      end
    end
  end

  // Add four window entries per cycle, signed by the pattern
  // Position p of the window sits in entry window_head + p, so the pattern's
  // symbols 5 to 20 turn with the head.
  assign pattern_bits = eq_rom_pkg::TRAINING[entry_pattern];
  assign pattern_twice = {pattern_bits[20:5], pattern_bits[20:5]};
  assign aligned = 16'(pattern_twice >> (5'd16 - 5'(window_head)));

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      signs[j] = aligned[4 * int'(group) + j];
      taken[j] = window[4 * int'(group) + j];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      group_sum[s] = '0;
      for (int j = 0; j < 4; j++) begin
        group_sum[s] = group_sum[s]
                       + 13'(signed'(taken[j][11 * s +: 11] ^ {11{signs[j]}}))
                       + 13'(signs[j]);
      end
      accumulator_next[s] = (group == 2'd0 ? 15'd0 : accumulator[s])
                            + 15'(signed'(group_sum[s]));
    end
  end

  // Keep the accumulators, the history, the running energy and the candidates in the filter
  // The matched filter's collect and output registers are idle until the
  // stream starts. The accumulators, the history and the running energy are
  // dead once correlation ends, and the candidates once the last fit is
  // classified, which is before the stream starts.
  assign {best_energy, best_hypothesis, best_index,
          rank_energy[2], rank_hypothesis[2], rank_index[2],
          rank_energy[1], rank_hypothesis[1], rank_index[1],
          rank_energy[0], rank_hypothesis[0], rank_index[0],
          energy_run, history, accumulator} = held;
  assign held_next = {best_energy_d, best_hypothesis_d, best_index_d,
                      rank_energy_d[2], rank_hypothesis_d[2], rank_index_d[2],
                      rank_energy_d[1], rank_hypothesis_d[1], rank_index_d[1],
                      rank_energy_d[0], rank_hypothesis_d[0], rank_index_d[0],
                      energy_run_d, history_d, accumulator_d};
  assign held_write = {best_take, {3{rank_offer}} & rank_above, power_valid, stepping};
  assign accumulator_d = accumulator_next;

  // Tag each finished offset
  // The accumulator keeps the finished sum for one cycle, in which its square
  // issues. The tags hold until the power returns, because offsets end at
  // least four cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_index <= '0;
      hold_hypothesis <= '0;
      hold_first <= 1'b0;
      hold_descend <= 1'b0;
    end else begin
      hold_valid <= tau_done;
      if (tau_done) begin
        hold_index <= index;
        hold_hypothesis <= entry_hypothesis;
        hold_first <= first_tau;
        hold_descend <= entry_descend;
      end
    end
  end

  // Square the four parts of C >> 5 on the shared multipliers
  assign mul_claim = hold_valid;
  assign mul_add_all = hold_valid;

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (hold_valid) begin
      for (int s = 0; s < 4; s++) begin
        mul_a[s] = 12'(signed'(accumulator[s][14:5]));
        mul_b[s] = accumulator[s][14:5];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= '0;
    end else begin
      square_valid <= {square_valid[0], hold_valid};
    end
  end

  // Take the power of both antennas, summed by the multiplier bank
  assign power_valid = square_valid[1];
  assign power = mul_sum;

  // Slide the five-offset energy window
  always_comb begin
    if (hold_first) begin
      energy_next = 22'(power);
      filled_next = 3'd1;
    end else begin
      energy_next = energy_run + 22'(power) - 22'(history[4]);
      filled_next = filled == 3'd5 ? 3'd5 : filled + 3'd1;
    end
  end

  assign history_d = hold_first ? {76'd0, power} : {history[3:0], power};
  assign energy_run_d = energy_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (power_valid) begin
      filled <= filled_next;
    end
  end

  // Keep the largest energy, then the lowest hypothesis, then the lowest offset
  assign energy_valid = power_valid && filled_next == 3'd5;
  assign energy_index = 4'(hold_descend ? hold_index : hold_index - 5'd4);
  assign candidate_key = {energy_next, ~hold_hypothesis, ~energy_index};
  assign best_key = {best_energy, ~best_hypothesis, ~best_index};

  assign best_take = energy_valid && (!best_valid || candidate_key > best_key);
  assign best_energy_d = energy_next;
  assign best_hypothesis_d = hold_hypothesis;
  assign best_index_d = energy_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (start) begin
      best_valid <= 1'b0;
    end else if (best_take) begin
      best_valid <= 1'b1;
    end
  end

  // Rank the three best hypotheses other than 8PSK in the same order
  assign rank_offer = energy_valid && !(hold_hypothesis >= 5'd8 && hold_hypothesis < 5'd16);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      rank_above[r] = !rank_valid[r]
                      || candidate_key > {rank_energy[r], ~rank_hypothesis[r], ~rank_index[r]};
    end
  end

  // Move a candidate down a place, or take the offer in its place
  // The offer is above a place exactly when it is above every place below,
  // so place r changes when the offer is above it, and each place has its
  // own enable in the filter's register.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      rank_valid_d[r] = 1'b1;
      rank_energy_d[r] = energy_next;
      rank_hypothesis_d[r] = hold_hypothesis;
      rank_index_d[r] = energy_index;
    end
    for (int r = 1; r < 3; r++) begin
      if (rank_above[r - 1]) begin
        rank_valid_d[r] = rank_valid[r - 1];
        rank_energy_d[r] = rank_energy[r - 1];
        rank_hypothesis_d[r] = rank_hypothesis[r - 1];
        rank_index_d[r] = rank_index[r - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= '0;
    end else if (start) begin
      rank_valid <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (rank_offer && rank_above[r]) begin
          rank_valid[r] <= rank_valid_d[r];
        end
      end
    end
  end

  // Let the last offsets leave the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (start || step < 5'(STEPS)) begin
      drain <= '0;
    end else if (running) begin
      drain <= drain + 4'd1;
    end
  end

  assign done = running && step == 5'(STEPS) && drain == 4'd8;

endmodule
