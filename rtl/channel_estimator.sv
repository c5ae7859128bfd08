// Least-squares channel and noise estimator

module channel_estimator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [3:0]        pattern,
  input  logic signed [8:0] first,
  output logic              done,
  output logic [24:0]       noise_sum,
  output logic [22:0]       energy_sum,

  input  logic              table_start,
  output logic              table_done,
  output logic [24:0]       table_real_raw,
  output logic [24:0]       table_imag_raw,
  input  logic [13:0]       table_real_scaled,
  input  logic [13:0]       table_imag_scaled,
  output logic [3:0][13:0]  rho_real,
  output logic [3:0][13:0]  rho_imag,

  output logic [3:0][4:0][9:0] taps,
  input  logic              taps_rotate,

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
  input  logic [3:0][21:0]  mul_product,
  input  logic [23:0]       mul_sum_first,
  input  logic [22:0]       mul_sum_second
);

  // Taps come out in sample units, because bq is b / 8 and the ROM holds G^-1 times 2^GRAM_SHIFT
  localparam int SOLVE_SHIFT = eq_rom_pkg::GRAM_SHIFT - 3;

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
  logic              antenna;
  logic              issuing;
  logic              issue_first;
  logic              issue_last;
  logic              issue_final;
  logic              observing;
  logic              sign;
  logic [31:0]       pattern_bits;
  logic [4:0]        gram_index;
  logic [3:0][9:0]   lagged;
  logic [4:0]        bit_index;

  logic [3:0][4:0][15:0] sums;
  logic [3:0][15:0]      sums_next;
  logic [3:0][12:0]      residual;
  logic [3:0][12:0]      residual_next;
  logic                  squares_valid;
  logic [3:0][9:0]       squares;
  logic [1:0]            square_tag;
  logic                  solve_end;

  logic signed [9:0]     gram_entry;
  logic [3:0][23:0]      solve_sum;
  logic [3:0][23:0]      solve_next;
  logic [3:0][9:0]       solved;

  logic [1:0]            product_valid;
  logic [1:0][2:0]       product_phase;
  logic [1:0]            product_first;
  logic [1:0]            product_last;
  logic [1:0]            product_final;
  logic                  solved_valid;
  logic                  solved_first;
  logic                  solved_last;
  logic                  solve_ready;
  logic                  arrived;
  logic                  arrived_first;
  logic                  arrived_last;
  logic                  arrived_final;
  phase_t                arrived_phase;
  logic [3:0][13:0]      rounded;

  logic [23:0]           table_real;
  logic [23:0]           table_imag;
  logic [24:0]           noise_next;
  logic [22:0]           energy_next;
  logic [23:0]           table_real_next;
  logic [23:0]           table_imag_next;
  logic [1:0]            table_lag;
  logic                  store_rho;
  logic                  store_final;
  logic [1:0]            store_lag;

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

  // Take the sign of pattern symbol n - l, with n = observation + 4
  assign pattern_bits = eq_rom_pkg::TRAINING[pattern];
  assign bit_index = observation + 5'd4 - 5'(tap);
  assign sign = pattern_bits[bit_index];

  // Work through each observation one tap per cycle
  assign observing = (phase == CORRELATE || phase == RESIDUAL) && sample_valid;
  assign sample_take = observing && tap == 3'd4;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sums_next[s] = sums[s][0] + 16'(signed'(sample[11 * s +: 11] ^ {11{sign}})) + 16'(sign);
      residual_next[s] = (tap == 3'd0 ? 13'(signed'(sample[11 * s +: 11])) : residual[s])
                         - 13'(signed'(taps[s][0] ^ {10{sign}})) - 13'(sign);
    end
  end

  // Rotate the tap sums and the taps so that entry 0 is the one in use
  // The tap sums are dead after the solve, so the ring then holds the noise
  // and energy sums in entry 4 and the tables in entries 0 and 1.
  assign solve_end = phase == SOLVE && solve_ready && group == 3'd5;
  assign noise_sum = {sums[1][4][8:0], sums[0][4]};
  assign energy_sum = {sums[3][4][6:0], sums[2][4]};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      rho_real[l] = sums[l][0][13:0];
      rho_imag[l] = sums[l][1][13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else if (start) begin
      sums <= '0;
    end else if (phase == CORRELATE && observing) begin
      for (int s = 0; s < 4; s++) begin
        sums[s] <= {sums_next[s], sums[s][4:1]};
      end
    end else if (phase == SOLVE && issuing) begin
      for (int s = 0; s < 4; s++) begin
        sums[s] <= {sums[s][0], sums[s][4:1]};
      end
    end else if (solve_end) begin
      sums <= '0;
      sums[0][4] <= 16'd44;
    end else if (square_tag[1]) begin
      {sums[1][4][8:0], sums[0][4]} <= noise_next;
    end else if (arrived && arrived_phase == ENERGY) begin
      {sums[3][4][6:0], sums[2][4]} <= energy_next;
    end else if (store_rho) begin
      sums[store_lag][0][13:0] <= table_real_scaled;
      sums[store_lag][1][13:0] <= table_imag_scaled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (phase == SOLVE && solve_ready) begin
      for (int s = 0; s < 4; s++) begin
        taps[s] <= {solved[s], taps[s][4:1]};
      end
    end else if ((phase == RESIDUAL && observing) || ((phase == ENERGY || phase == TABLES) && issuing)
                 || taps_rotate) begin
      for (int s = 0; s < 4; s++) begin
        taps[s] <= {taps[s][0], taps[s][4:1]};
      end
    end
  end

  // Clip each residual for its square, which issues while the next observation starts
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      residual[s] = solve_sum[s][12:0];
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
      antenna <= 1'b0;
    end else if (start) begin
      phase <= CORRELATE;
      observation <= '0;
      tap <= '0;
    end else if (table_start) begin
      phase <= TABLES;
      tap <= '0;
      group <= 3'd1;
      antenna <= 1'b0;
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
              if (phase != TABLES || antenna) begin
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
        issue_final = issue_last && group == 3'd4;
      end
      ENERGY: begin
        issuing = group == 3'd0 && !squares_valid;
        issue_final = issue_last;
      end
      TABLES: begin
        issuing = group <= 3'd4;
        issue_first = tap == 3'd0 && !antenna;
        issue_last = tap == 3'd4 && antenna;
        issue_final = issue_last && group == 3'd4;
      end
      default: begin
      end
    endcase
  end

  assign gram_index = 5'(6'(group) * 6'd5 + 6'(tap));
  assign gram_entry = eq_rom_pkg::INVERSE_GRAM[pattern][gram_index];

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
      for (int s = 0; s < 4; s++) begin
        mul_a[s] = 12'(signed'(sums[s][0][15:3]));
        mul_b[s] = gram_entry;
      end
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
      square_tag <= '0;
      solve_ready <= 1'b0;
    end else begin
      product_valid <= {product_valid[0], issuing};
      product_phase <= {product_phase[0], phase};
      product_first <= {product_first[0], issue_first};
      product_last <= {product_last[0], issue_last};
      product_final <= {product_final[0], issue_final};
      square_tag <= {square_tag[0], squares_valid};
      solve_ready <= solved_valid && solved_last;
    end
  end

  assign solved_valid = product_valid[0] && phase_t'(product_phase[0]) == SOLVE;
  assign solved_first = product_first[0];
  assign solved_last = product_last[0];
  assign arrived = product_valid[1];
  assign arrived_phase = phase_t'(product_phase[1]);
  assign arrived_first = product_first[1];
  assign arrived_last = product_last[1];
  assign arrived_final = product_final[1];

  // Accumulate the solve products of each part, then round the finished sum to a 10-bit tap
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      solve_next[s] = (solved_first ? 24'd0 : solve_sum[s]) + 24'(signed'(mul_product[s]));
      rounded[s] = solve_sum[s][23:SOLVE_SHIFT] + 14'(solve_sum[s][SOLVE_SHIFT - 1]);
      if (signed'(rounded[s]) > 14'sd511) begin
        solved[s] = 10'sd511;
      end else if (signed'(rounded[s]) < -14'sd511) begin
        solved[s] = -10'sd511;
      end else begin
        solved[s] = rounded[s][9:0];
      end
    end
  end

  // Share the solve sums with the residuals and the table sums
  assign table_real = solve_sum[0];
  assign table_imag = solve_sum[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_sum <= '0;
    end else if (solved_valid) begin
      solve_sum <= solve_next;
    end else if (phase == RESIDUAL && observing) begin
      for (int s = 0; s < 4; s++) begin
        solve_sum[s][12:0] <= residual_next[s];
      end
    end else if (arrived && arrived_phase == TABLES) begin
      solve_sum[0] <= table_real_next;
      solve_sum[1] <= table_imag_next;
    end
  end

  // Sum the residual powers and the tap energy
  assign noise_next = noise_sum + 25'(mul_sum_first);
  assign energy_next = energy_sum + 23'(mul_sum_first);

  // Form the Ungerboeck coefficients
  assign table_real_next = (arrived_first ? 24'd0 : table_real) + mul_sum_first;
  assign table_imag_next = (arrived_first ? 24'd0 : table_imag) + 24'(signed'(mul_sum_second));
  assign table_real_raw = 25'(signed'(table_real));
  assign table_imag_raw = 25'(signed'(table_imag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_lag <= '0;
    end else if (table_start) begin
      table_lag <= '0;
    end else if (arrived && arrived_phase == TABLES && arrived_last) begin
      table_lag <= table_lag + 2'd1;
    end
  end

  // Scale each coefficient from its finished sum a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_rho <= 1'b0;
      store_final <= 1'b0;
      store_lag <= '0;
    end else begin
      store_rho <= arrived && arrived_phase == TABLES && arrived_last;
      store_final <= arrived && arrived_phase == TABLES && arrived_final;
      store_lag <= table_lag;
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
