// Matched filter and z stream

module matched_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              start,
  input  logic              restart,
  input  logic              psk,
  input  logic [7:0]        steps,
  input  logic signed [7:0] delay,
  input  logic [3:0][9:0]   taps,
  output logic              taps_rotate,

  output logic              reader_start,
  output logic signed [8:0] reader_first,
  output logic [7:0]        reader_count,

  input  logic              sample_valid,
  output logic              window_shift,
  input  logic [4:0][43:0]  window,
  input  logic [2:0]        window_head,

  output logic              mul_claim,
  output logic              mul_add_all,
  output logic [3:0][11:0]  mul_a,
  output logic [3:0][9:0]   mul_b,
  output logic              sum_add,
  output logic              sum_first,
  input  logic [13:0]       scaled_re,
  input  logic [13:0]       scaled_im,

  output logic              z_valid,
  input  logic              z_ready,
  output logic [8:0][15:0]  z_re,
  output logic [8:0][15:0]  z_im,

  output logic [300:0]      lent,
  input  logic [300:0]      lent_next,
  input  logic [5:0]        lent_write
);

  logic              streaming;
  logic [2:0]        owed;
  logic [7:0]        step;
  logic [3:0]        cycle;
  logic              busy_step;
  logic              step_next;
  logic [3:0]        last_cycle;
  logic [3:0]        first_mac;
  logic              issuing;
  logic              step_start;
  logic              step_end;
  logic [1:0]        inflight;
  logic              antenna;
  logic [2:0]        lag;
  logic [3:0]        lag_sum;
  logic [2:0]        lag_entry;
  logic [43:0]       sample_now;

  logic [2:0]        tap;

  logic [1:0]        product_valid;
  logic [1:0]        product_first;
  logic [1:0]        product_last;
  logic [1:0][2:0]   product_tap;
  logic [2:0]        result_tap;
  logic              result_group;
  logic [3:0][13:0]  collect_re;
  logic [3:0][13:0]  collect_im;
  logic [3:1][14:0]  collect_turned_re;
  logic [3:1][14:0]  collect_turned_im;
  logic [201:0]      collect;
  logic signed [14:0] turn_difference;
  logic signed [14:0] turn_sum;
  logic signed [22:0] turned_difference;
  logic signed [22:0] turned_sum;
  logic [14:0]        turned_re;
  logic [14:0]        turned_im;
  logic [259:0]       stream;
  logic [4:0][13:0]   stream_re;
  logic [4:0][13:0]   stream_im;
  logic [3:0][14:0]   stream_turned_re;
  logic [3:0][14:0]   stream_turned_im;
  logic              result_valid;
  logic              load;

  // Stream x(d) to x(d + steps + 3) for each pass
  assign reader_start = start || restart;
  assign reader_first = 9'(delay);
  assign reader_count = steps + 8'd4;

  // Leave two idle cycles per 8PSK step for the derotator
  // An 8PSK step needs an empty output register, so that its five results
  // never stall. It may start in the cycle in which the sequence estimator
  // takes the register, and in the last cycle of the step before it once that
  // step's shift has its sample, so that steps follow every 12 cycles.
  assign first_mac = psk ? 4'd2 : 4'd0;
  assign last_cycle = psk ? 4'd11 : 4'd4;
  assign step_next = busy_step ? psk && step_end && sample_valid && step + 8'd1 != steps
                               : owed == '0 && step != steps;
  assign step_start = streaming && step_next
                      && (psk ? (!z_valid || z_ready) && !(result_valid && result_group)
                              : !result_valid && (inflight == '0 || !z_valid));
  assign issuing = busy_step && cycle >= first_mac;
  assign step_end = busy_step && cycle == last_cycle;
  assign window_shift = sample_valid
                        && (owed != '0 || (step_end && step + 8'd1 != steps));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      owed <= '0;
      step <= '0;
      cycle <= '0;
      busy_step <= 1'b0;
    end else if (start || restart) begin
      streaming <= 1'b1;
      owed <= 3'd5;
      step <= '0;
      cycle <= '0;
      busy_step <= 1'b0;
    end else if (streaming) begin
      if (owed != '0 && sample_valid) begin
        owed <= owed - 3'd1;
      end
      if (busy_step) begin
        cycle <= cycle + 4'd1;
        if (step_end) begin
          busy_step <= 1'b0;
          step <= step + 8'd1;
          if (step + 8'd1 == steps) begin
            streaming <= 1'b0;
          end else if (!sample_valid) begin
            owed <= 3'd1;
          end
        end
      end
      if (step_start) begin
        busy_step <= 1'b1;
        cycle <= '0;
      end
    end
  end

  // Pick the tap: both antennas per cycle for GMSK, one for 8PSK
  // The taps rotate after each tap's products, so entry 0 of each ring is tap l.
  // 8PSK multiplies the newest sample by every tap, antenna 0 then antenna 1.
  always_comb begin
    antenna = 1'b0;
    lag = 3'(cycle - first_mac);
    tap = lag;
    if (psk) begin
      antenna = cycle[0];
      lag = 3'd0;
      tap = 3'((cycle - first_mac) >> 1);
    end
  end

  // Find lag l of the delay line at entry window_head + l, modulo 5
  assign lag_sum = 4'(window_head) + 4'(lag);
  assign lag_entry = lag_sum >= 4'd5 ? 3'(lag_sum - 4'd5) : 3'(lag_sum);

  always_comb begin
    case (lag_entry)
      3'd0: sample_now = window[0];
      3'd1: sample_now = window[1];
      3'd2: sample_now = window[2];
      3'd3: sample_now = window[3];
      default: sample_now = window[4];
    endcase
  end
  assign taps_rotate = issuing && (!psk || antenna);
  assign mul_claim = issuing;
  assign mul_add_all = issuing && !psk;

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (issuing) begin
      if (psk) begin
        // Form conj(h) x, the real part from 0 and 1
        mul_a[0] = 12'(signed'(sample_now[22 * antenna +: 11]));
        mul_b[0] = taps[{antenna, 1'b0}];
        mul_a[1] = 12'(signed'(sample_now[22 * antenna + 11 +: 11]));
        mul_b[1] = taps[{antenna, 1'b1}];
        mul_a[2] = 12'(signed'(sample_now[22 * antenna + 11 +: 11]));
        mul_b[2] = taps[{antenna, 1'b0}];
        mul_a[3] = 12'(signed'(sample_now[22 * antenna +: 11]));
        mul_b[3] = taps[{antenna, 1'b1}];
      end else begin
        for (int s = 0; s < 4; s++) begin
          mul_a[s] = 12'(signed'(sample_now[11 * s +: 11]));
          mul_b[s] = taps[s];
        end
      end
    end
  end

  // Accumulate the product sums over the step, or over each tap for 8PSK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
      product_tap <= '0;
    end else begin
      product_valid <= {product_valid[0], issuing};
      product_first <= {product_first[0], issuing && (psk ? !antenna : cycle == first_mac)};
      product_last <= {product_last[0], psk ? issuing && antenna : step_end};
      product_tap <= {product_tap[0], psk ? tap : 3'd4};
    end
  end

  // Add the products up in the channel estimator's table sums, idle during the stream
  assign sum_add = product_valid[1];
  assign sum_first = product_first[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 2'(step_start)
                  - 2'(product_valid[1] && product_last[1] && product_tap[1] == 3'd4);
    end
  end

  // Hold each finished sum until the output register is free
  // The first four tap outputs of an 8PSK step wait in the collect registers.
  assign result_group = result_tap == 3'd4;
  assign load = result_valid && result_group && (!z_valid || z_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_tap <= '0;
    end else if (product_valid[1] && product_last[1]) begin
      result_valid <= 1'b1;
      result_tap <= product_tap[1];
    end else if (load || !result_group) begin
      result_valid <= 1'b0;
    end
  end

  // Scale the finished sum in place
  // No product reaches the sum while its result waits: an 8PSK tap output is
  // taken in the cycle in which the next tap's first product arrives, and a
  // step result either loads at once or holds off the next step until it does.

  // Turn each 8PSK tap output by an eighth for the sequence estimator
  // This is rotate_eighth at the width of the stream, whose parts lie within 8,191.
  assign turn_difference = 15'(signed'(scaled_re)) - 15'(signed'(scaled_im));
  assign turn_sum = 15'(signed'(scaled_re)) + 15'(signed'(scaled_im));
  assign turned_difference = 23'(turn_difference) * 23'sd181 + 23'sd128;
  assign turned_sum = 23'(turn_sum) * 23'sd181 + 23'sd128;
  assign turned_re = 15'(turned_difference >>> 8);
  assign turned_im = 15'(turned_sum >>> 8);

  // Lend the collect and output registers to the correlator until the stream starts
  // Its accumulators, history and running energy take the collect registers'
  // low 177 bits, and its three candidates and best pair the output
  // register's low 124 bits, each group with an enable of its own.
  assign {collect_turned_im, collect_turned_re, collect_im, collect_re} = collect;
  assign {stream_turned_im, stream_turned_re, stream_im, stream_re} = stream;
  assign lent = {stream[123:0], collect[176:0]};

  // Check that the correlator writes only while the filter holds nothing
  // From the stream's start to the last result taken, the collect and output
  // registers are the filter's, and a lent write would change a result.
  lent_while_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (lent_write != '0 && (streaming || product_valid != '0 || result_valid || z_valid)) !== 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect <= '0;
    end else if (result_valid && !result_group) begin
      for (int t = 0; t < 4; t++) begin
        if (result_tap[1:0] == 2'(t)) begin
          collect[14 * t +: 14] <= scaled_re;
          collect[56 + 14 * t +: 14] <= scaled_im;
        end
      end
      for (int t = 1; t < 4; t++) begin
        if (result_tap[1:0] == 2'(t)) begin
          collect[112 + 15 * (t - 1) +: 15] <= turned_re;
          collect[157 + 15 * (t - 1) +: 15] <= turned_im;
        end
      end
    end else begin
      if (lent_write[0]) begin
        collect[59:0] <= lent_next[59:0];
      end
      if (lent_write[1]) begin
        collect[176:60] <= lent_next[176:60];
      end
    end
  end

  // Hold the stream at its own width: 14 bits per part, 15 for the turned outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      stream <= '0;
    end else if (load) begin
      z_valid <= 1'b1;
      if (psk) begin
        stream <= {turned_im, collect_turned_im, turned_re, collect_turned_re,
                   scaled_im, collect_im, scaled_re, collect_re};
      end else begin
        stream <= {120'd0, 56'd0, scaled_im, 56'd0, scaled_re};
      end
    end else begin
      if (z_ready) begin
        z_valid <= 1'b0;
      end
      for (int g = 0; g < 3; g++) begin
        if (lent_write[2 + g]) begin
          stream[31 * g +: 31] <= lent_next[177 + 31 * g +: 31];
        end
      end
      if (lent_write[5]) begin
        stream[123:93] <= lent_next[300:270];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      z_re[l] = 16'(signed'(stream_re[l]));
      z_im[l] = 16'(signed'(stream_im[l]));
    end
    for (int l = 0; l < 4; l++) begin
      z_re[5 + l] = 16'(signed'(stream_turned_re[l]));
      z_im[5 + l] = 16'(signed'(stream_turned_im[l]));
    end
  end

endmodule
