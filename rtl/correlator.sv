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

  output logic              mul_claim,
  output logic              mul_add_all,
  output logic [3:0][11:0]  mul_a,
  output logic [3:0][9:0]   mul_b,
  input  logic [18:0]       mul_sum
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

  logic              energy_valid;
  logic [3:0]        energy_index;

  logic              best_valid;
  logic [21:0]       best_energy;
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
  assign pattern_bits = eq_rom_pkg::TRAINING[entry_pattern];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      signs[j] = pattern_bits[5 + 4 * int'(group) + j];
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (stepping) begin
      accumulator <= accumulator_next;
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      filled <= '0;
      energy_run <= '0;
    end else if (power_valid) begin
      history <= hold_first ? {76'd0, power} : {history[3:0], power};
      filled <= filled_next;
      energy_run <= energy_next;
    end
  end

  // Keep the largest energy, then the lowest hypothesis, then the lowest offset
  assign energy_valid = power_valid && filled_next == 3'd5;
  assign energy_index = 4'(hold_descend ? hold_index : hold_index - 5'd4);
  assign candidate_key = {energy_next, ~hold_hypothesis, ~energy_index};
  assign best_key = {best_energy, ~best_hypothesis, ~best_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_energy <= '0;
      best_hypothesis <= '0;
      best_index <= '0;
    end else if (start) begin
      best_valid <= 1'b0;
    end else if (energy_valid && (!best_valid || candidate_key > best_key)) begin
      best_valid <= 1'b1;
      best_energy <= energy_next;
      best_hypothesis <= hold_hypothesis;
      best_index <= energy_index;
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
