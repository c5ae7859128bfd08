// Least-squares channel and noise estimator

module channel_estimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              start,
  input  logic [3:0]        pattern,
  input  logic signed [8:0] first,
  output logic              done,
  output logic [24:0]       noise_sum,
  output logic [22:0]       energy_sum,

  input  logic              table_start,
  input  logic              table_psk,
  output logic              table_done,
  output logic [24:0]       table_real_raw,
  output logic [24:0]       table_imag_raw,
  input  logic              stream_add,
  input  logic              stream_first,
  input  logic [3:0]        table_shift,
  input  logic [13:0]       table_real_scaled,
  input  logic [13:0]       table_imag_scaled,
  output logic [3:0][13:0]  rho_real,
  output logic [3:0][13:0]  rho_imag,
  output logic [5:0][11:0]  cross_real,
  output logic [5:0][11:0]  cross_imag,

  output logic [3:0][4:0][9:0] taps,
  input  logic              taps_rotate,

  input  logic [527:0]      held,
  output logic [527:0]      held_next,
  output logic              held_write_sums,
  output logic              held_write_taps,
  output logic              held_write_last,

  output logic              reader_start,
  output logic signed [8:0] reader_first,
  output logic [7:0]        reader_count,
  input  logic              reader_idle,

  input  logic              sample_valid,
  input  logic [43:0]       sample,
  output logic              sample_take,

  output logic              mul_claim,
  output logic              mul_add_all,
  output logic [3:0][11:0]  mul_a,
  output logic [3:0][9:0]   mul_b,
  input  logic [23:0]       mul_sum_first,
  input  logic [22:0]       mul_sum_second
);

  // Taps come out in sample units, because bq is b / 8 and the ROM holds G^-1 times 2^GRAM_SHIFT
  localparam int SOLVE_SHIFT = eq_rom_pkg::GRAM_SHIFT - 3;
  localparam logic [23:0] SOLVE_HALF = 24'd1 << (SOLVE_SHIFT - 1);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    SOLVE,
    RESIDUAL,
    ENERGY,
    TABLES
  } phase_t;

  phase_t            phase;
  logic              started;
  logic [4:0]        observation;
  logic [2:0]        tap;
  logic [2:0]        group;
  logic              pair;
  logic              antenna;
  logic              issuing;
  logic              issue_first;
  logic              issue_last;
  logic              issue_final;
  logic              observing;
  logic              sign;
  logic [3:0]        fit_pattern;
  logic [31:0]       pattern_bits;
  logic [4:0]        gram_index;
  logic [3:0][9:0]   lagged;
  logic [4:0]        bit_index;

  logic [4:0][3:0][15:0] sums;
  logic [4:0][3:0][15:0] sums_d;
  logic [3:0][4:0][9:0]  taps_d;
  logic [3:0][1:0][13:0] rho_table;
  logic [3:0][1:0][13:0] rho_table_d;
  logic [5:0][1:0][11:0] cross_table;
  logic [5:0][1:0][11:0] cross_table_d;
  logic                  sums_write;
  logic [7:0]            held_spare;
  logic                  taps_write;
  logic [3:0][15:0]      sums_next;
  logic [3:0][12:0]      residual;
  logic [3:0][12:0]      residual_next;
  logic                  squares_valid;
  logic [3:0][9:0]       squares;
  logic [1:0]            square_tag;
  logic                  solve_end;

  logic signed [9:0]     gram_entry;
  logic [1:0][23:0]      solve_sum;
  logic [3:2][12:0]      residual_high;
  logic [1:0][9:0]       solved;
  logic [1:0][13:0]      rounded;

  logic [1:0]            product_valid;
  logic [1:0][2:0]       product_phase;
  logic [1:0]            product_first;
  logic [1:0]            product_last;
  logic [1:0]            product_final;
  logic [1:0]            product_pair;
  logic                  solve_ready;
  logic                  ready_pair;
  logic                  arrived;
  logic                  arrived_first;
  logic                  arrived_last;
  logic                  arrived_final;
  phase_t                arrived_phase;
  logic                  arrived_sum;

  logic [23:0]           table_real;
  logic [23:0]           table_imag;
  logic [24:0]           noise_next;
  logic [22:0]           energy_next;
  logic [23:0]           table_real_next;
  logic [23:0]           table_imag_next;
  logic                  table_first;
  logic [23:0]           round_half;
  logic [23:0]           sum_start;
  logic                  psk;
  logic [3:0]            table_slot;
  logic [1:0][3:0]       product_slot;
  logic                  store_rho;
  logic                  store_final;
  logic [3:0]            store_slot;

  // Read the 22 training observations in order
  assign reader_first = first;
  assign reader_count = 8'd22;
  // Start the first pass a cycle late, once the reader is handed over
  assign reader_start = (started || (phase == SOLVE && issue_final)) && reader_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  // Hold the pattern of the fit
  // The pattern comes from the candidate ranking, and registering it keeps
  // the ranking's mux off the path through the tap sums into the window. It
  // is taken a cycle after start, because the next candidate is chosen in
  // the cycle of start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_pattern <= '0;
    end else if (started) begin
      fit_pattern <= pattern;
    end
  end

  // Take the sign of pattern symbol n - l, with n = observation + 4
  assign pattern_bits = eq_rom_pkg::TRAINING[fit_pattern];
  assign bit_index = observation + 5'd4 - 5'(tap);
  assign sign = pattern_bits[bit_index];

  // Work through each observation one tap per cycle
  assign observing = (phase == CORRELATE || phase == RESIDUAL) && sample_valid;
  assign sample_take = observing && tap == 3'd4;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sums_next[s] = sums[0][s] + 16'(signed'(sample[11 * s +: 11] ^ {11{sign}})) + 16'(sign);
      residual_next[s] = (tap == 3'd0 ? 13'(signed'(sample[11 * s +: 11])) : residual[s])
                         - 13'(signed'(taps[s][0] ^ {10{sign}})) - 13'(sign);
    end
  end

  // Keep the tap sums, the tables and the taps in the sample window
  // The window is idle from the end of correlation to the next burst, apart
  // from its last five entries, which carry the stream. The tap sums of taps
  // 0 to 3 and the taps sit in the entries that the stream leaves alone, so
  // that the tables and the taps hold through both passes. The fifth tap sum,
  // and later the noise and energy sums, sit in the stream's entries, which
  // are dead by the time the stream starts.
  assign {sums[4], taps, held_spare, sums[3:0]} = held;
  assign held_next = {sums_d[4], taps_d, held_spare, sums_d[3:0]};
  assign held_write_sums = sums_write;
  assign held_write_taps = taps_write;

  // Rotate the tap sums and the taps so that entry 0 is the one in use
  // The tap sums are dead after the solve. Their first four entries then hold
  // the tables, rho_l or R_0l in slots 0 to 3 and the cross terms after them,
  // and the fifth holds the noise and energy sums.
  assign solve_end = phase == SOLVE && solve_ready && group == 3'd5;
  assign {cross_table, rho_table} = sums[3:0];
  assign noise_sum = {sums[4][1][8:0], sums[4][0]};
  assign energy_sum = {sums[4][3][6:0], sums[4][2]};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      rho_real[l] = rho_table[l][0];
      rho_imag[l] = rho_table[l][1];
    end
    for (int c = 0; c < 6; c++) begin
      cross_real[c] = cross_table[c][0];
      cross_imag[c] = cross_table[c][1];
    end
  end

  always_comb begin
    sums_d = sums;
    sums_write = 1'b1;
    held_write_last = 1'b1;
    rho_table_d = rho_table;
    cross_table_d = cross_table;
    if (start) begin
      sums_d = '0;
    end else if (phase == CORRELATE && observing) begin
      sums_d = {sums_next, sums[4:1]};
    end else if (phase == SOLVE && issuing) begin
      sums_d = {sums[0], sums[4:1]};
    end else if (solve_end) begin
      sums_d = '0;
      sums_d[4][0] = 16'd44;
    end else if (square_tag[1]) begin
      sums_write = 1'b0;
      {sums_d[4][1][8:0], sums_d[4][0]} = noise_next;
    end else if (arrived && arrived_phase == ENERGY) begin
      sums_write = 1'b0;
      {sums_d[4][3][6:0], sums_d[4][2]} = energy_next;
    end else if (store_rho) begin
      held_write_last = 1'b0;
      if (store_slot < 4'd4) begin
        rho_table_d[store_slot[1:0]] = {table_imag_scaled, table_real_scaled};
      end
      for (int c = 0; c < 6; c++) begin
        if (store_slot == 4'(c + 4)) begin
          cross_table_d[c] = {table_imag_scaled[11:0], table_real_scaled[11:0]};
        end
      end
      sums_d[3:0] = {cross_table_d, rho_table_d};
    end else begin
      sums_write = 1'b0;
      held_write_last = 1'b0;
    end
  end

  // Shift the solved taps in, or rotate the ring
  assign taps_write = (phase == SOLVE && solve_ready)
                      || (phase == RESIDUAL && observing) || (phase == ENERGY && issuing)
                      || (phase == TABLES && issuing && (!psk || antenna)) || taps_rotate;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      taps_d[s] = {taps[s][0], taps[s][4:1]};
      if (phase == SOLVE) begin
        taps_d[s] = ready_pair == 1'(s / 2) ? {solved[s % 2], taps[s][4:1]} : taps[s];
      end
    end
  end

  // Keep the first two residuals in the table sums
  assign residual[0] = solve_sum[0][12:0];
  assign residual[1] = solve_sum[1][12:0];
  assign residual[2] = residual_high[2];
  assign residual[3] = residual_high[3];

  // Clip each residual for its square, which issues while the next observation starts
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (signed'(residual[s]) > 13'sd511) begin
        squares[s] = 10'sd511;
      end else if (signed'(residual[s]) < -13'sd511) begin
        squares[s] = -10'sd511;
      end else begin
        squares[s] = residual[s][9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_valid <= 1'b0;
    end else begin
      squares_valid <= phase == RESIDUAL && observing && tap == 3'd4;
    end
  end

  // Sequence the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      observation <= '0;
      tap <= '0;
      group <= '0;
      pair <= 1'b0;
      antenna <= 1'b0;
    end else if (start) begin
      phase <= CORRELATE;
      observation <= '0;
      tap <= '0;
      pair <= 1'b0;
    end else if (table_start) begin
      phase <= TABLES;
      tap <= '0;
      group <= 3'd1;
      antenna <= 1'b0;
    end else if (phase == TABLES && psk) begin
      if (issuing) begin
        antenna <= !antenna;
        if (antenna) begin
          tap <= tap == 3'd4 ? 3'd0 : tap + 3'd1;
          if (tap == 3'd4) begin
            group <= group + 3'd1;
          end
        end
      end
      if (arrived && arrived_final) begin
        phase <= IDLE;
        tap <= '0;
      end
    end else begin
      case (phase)
        CORRELATE, RESIDUAL: begin
          if (observing) begin
            tap <= tap == 3'd4 ? 3'd0 : tap + 3'd1;
            if (tap == 3'd4) begin
              observation <= observation + 5'd1;
              if (observation == 5'd21) begin
                phase <= phase == CORRELATE ? SOLVE : ENERGY;
                observation <= '0;
                group <= '0;
              end
            end
          end
        end
        SOLVE, ENERGY, TABLES: begin
          if (issuing) begin
            tap <= tap == 3'd4 ? 3'd0 : tap + 3'd1;
            if (tap == 3'd4) begin
              antenna <= phase == TABLES && !antenna;
              if (phase == SOLVE && group == 3'd4 && !pair) begin
                group <= '0;
                pair <= 1'b1;
              end else if (phase != TABLES || antenna) begin
                group <= group + 3'd1;
              end
            end
          end
          if (phase == SOLVE ? solve_end : arrived && arrived_final) begin
            phase <= phase == SOLVE ? RESIDUAL : IDLE;
            tap <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Issue five products per tap group; the table phase runs both antennas per lag
  always_comb begin
    issuing = 1'b0;
    issue_first = tap == 3'd0;
    issue_last = tap == 3'd4;
    issue_final = 1'b0;
    case (phase)
      SOLVE: begin
        issuing = group <= 3'd4;
        issue_final = issue_last && group == 3'd4 && pair;
      end
      ENERGY: begin
        issuing = group == 3'd0 && !squares_valid;
        issue_final = issue_last;
      end
      TABLES: begin
        issuing = group <= 3'd4;
        if (psk) begin
          issue_first = !antenna;
          issue_last = antenna && tap <= 3'd4 - group;
          issue_final = antenna && tap == 3'd4 && group == 3'd4;
        end else begin
          issue_first = tap == 3'd0 && !antenna;
          issue_last = tap == 3'd4 && antenna;
          issue_final = issue_last && group == 3'd4;
        end
      end
      default: begin
      end
    endcase
  end

  assign gram_index = 5'(6'(group) * 6'd5 + 6'(tap));

  // Number the table entries: rho_l or R_0l in slots 0 to 3, the 8PSK cross terms from slot 4
  // on in the order (1, 2), (2, 3), (3, 4), (1, 3), (2, 4), (1, 4).
  // A cross term is at most half the tap energy, below 1,024 after scaling, so 12 bits hold it.
  always_comb begin
    table_slot = 4'(group - 3'd1);
    if (psk && tap != 3'd0) begin
      case (group)
        3'd1: table_slot = 4'(tap) + 4'd3;
        3'd2: table_slot = 4'(tap) + 4'd6;
        default: table_slot = 4'(tap) + 4'd8;
      endcase
    end
  end
  assign gram_entry = eq_rom_pkg::INVERSE_GRAM[fit_pattern][gram_index];

  // Pick tap m + l of each ring for the table phase
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (group)
        3'd1: lagged[s] = taps[s][1];
        3'd2: lagged[s] = taps[s][2];
        3'd3: lagged[s] = taps[s][3];
        3'd4: lagged[s] = taps[s][4];
        default: lagged[s] = '0;
      endcase
    end
  end
  assign mul_claim = issuing || squares_valid;
  assign mul_add_all = squares_valid || (phase == ENERGY && issuing);

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (squares_valid) begin
      for (int s = 0; s < 4; s++) begin
        mul_a[s] = 12'(signed'(squares[s]));
        mul_b[s] = squares[s];
      end
    end else if (phase == SOLVE && issuing) begin
      // Form G bq of one pair of parts, summed alone by the bank
      mul_a[0] = 12'(signed'(sums[0][{pair, 1'b0}][15:3]));
      mul_b[0] = gram_entry;
      mul_a[2] = 12'(signed'(sums[0][{pair, 1'b1}][15:3]));
      mul_b[2] = gram_entry;
    end else if (phase == ENERGY && issuing) begin
      for (int s = 0; s < 4; s++) begin
        mul_a[s] = 12'(signed'(taps[s][0]));
        mul_b[s] = taps[s][0];
      end
    end else if (phase == TABLES && issuing && tap <= 3'd4 - group) begin
      // Form conj(h_m) h_m+l of one antenna, the real part from 0 and 1
      mul_a[0] = 12'(signed'(taps[{antenna, 1'b0}][0]));
      mul_b[0] = lagged[{antenna, 1'b0}];
      mul_a[1] = 12'(signed'(taps[{antenna, 1'b1}][0]));
      mul_b[1] = lagged[{antenna, 1'b1}];
      mul_a[2] = 12'(signed'(taps[{antenna, 1'b0}][0]));
      mul_b[2] = lagged[{antenna, 1'b1}];
      mul_a[3] = 12'(signed'(taps[{antenna, 1'b1}][0]));
      mul_b[3] = lagged[{antenna, 1'b0}];
    end
  end

  // Track the products one cycle and their sums two cycles behind the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_phase <= '0;
      product_first <= '0;
      product_last <= '0;
      product_final <= '0;
      product_pair <= '0;
      product_slot <= '0;
      square_tag <= '0;
      solve_ready <= 1'b0;
      ready_pair <= 1'b0;
    end else begin
      product_valid <= {product_valid[0], issuing};
      product_phase <= {product_phase[0], phase};
      product_first <= {product_first[0], issue_first};
      product_last <= {product_last[0], issue_last};
      product_final <= {product_final[0], issue_final};
      product_pair <= {product_pair[0], pair};
      product_slot <= {product_slot[0], table_slot};
      square_tag <= {square_tag[0], squares_valid};
      solve_ready <= arrived && arrived_phase == SOLVE && arrived_last;
      ready_pair <= product_pair[1];
    end
  end

  assign arrived = product_valid[1];
  assign arrived_phase = phase_t'(product_phase[1]);
  assign arrived_first = product_first[1];
  assign arrived_last = product_last[1];
  assign arrived_final = product_final[1];

  // Round each finished solve sum to a 10-bit tap
  // The sum starts at half an LSB of the tap, so the shift rounds it.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rounded[k] = solve_sum[k][23:SOLVE_SHIFT];
      if (signed'(rounded[k]) > 14'sd511) begin
        solved[k] = 10'sd511;
      end else if (signed'(rounded[k]) < -14'sd511) begin
        solved[k] = -10'sd511;
      end else begin
        solved[k] = rounded[k][9:0];
      end
    end
  end

  // Share the table sums with the solve, the residuals and the stream sums
  // The solve takes two parts at a time, one in each sum, and the matched
  // filter's product sums accumulate here while the estimator is idle. Every
  // sum fits 24 bits: a z value is at most 20 products of 511 by 512, and a
  // tap output 4 of 511 by 725.
  assign table_real = solve_sum[0];
  assign table_imag = solve_sum[1];
  assign arrived_sum = arrived && (arrived_phase == TABLES || arrived_phase == SOLVE);

  // Check that the filter adds into the sums only while the estimator is idle
  // Its products would mix with a solve, residual or table sum, or with a
  // coefficient not yet scaled and stored.
  stream_while_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (stream_add && (phase != IDLE || product_valid != '0 || store_rho || store_final)) !== 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_sum <= '0;
      residual_high <= '0;
    end else if (phase == RESIDUAL && observing) begin
      for (int s = 0; s < 2; s++) begin
        solve_sum[s][12:0] <= residual_next[s];
      end
      residual_high <= residual_next[3:2];
    end else if (arrived_sum || stream_add) begin
      solve_sum[0] <= table_real_next;
      solve_sum[1] <= stream_add && !psk ? 24'd0 : table_imag_next;
    end
  end

  // Sum the residual powers and the tap energy
  assign noise_next = noise_sum + 25'(mul_sum_first);
  assign energy_next = energy_sum + 23'(mul_sum_first);

  // Form the Ungerboeck coefficients and the stream sums
  // Each sum starts at half an LSB of its scaled value, so the scalers only
  // shift and saturate, which keeps the rounding off the path through the
  // scaler and the turn. A sum with the half added still fits 24 bits.
  assign round_half = table_shift == '0 ? 24'd0 : 24'd1 << (table_shift - 4'd1);
  assign sum_start = !stream_add && arrived_phase == SOLVE ? SOLVE_HALF : round_half;
  assign table_first = stream_add ? stream_first : arrived_first;
  assign table_real_next = (table_first ? sum_start : table_real) + mul_sum_first;
  assign table_imag_next = (table_first ? sum_start : table_imag) + 24'(signed'(mul_sum_second));
  assign table_real_raw = 25'(signed'(table_real));
  assign table_imag_raw = 25'(signed'(table_imag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psk <= 1'b0;
    end else if (table_start) begin
      psk <= table_psk;
    end
  end

  // Scale each coefficient from its finished sum a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_rho <= 1'b0;
      store_final <= 1'b0;
      store_slot <= '0;
    end else begin
      store_rho <= arrived && arrived_phase == TABLES && arrived_last;
      store_final <= arrived && arrived_phase == TABLES && arrived_final;
      store_slot <= product_slot[1];
    end
  end

  // Signal each result a cycle after its last product is summed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      table_done <= 1'b0;
    end else begin
      done <= arrived && arrived_phase == ENERGY && arrived_final;
      table_done <= store_final;
    end
  end

endmodule
