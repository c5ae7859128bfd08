// Matched filter and z stream

module matched_filter (
  input  logic              clk,
  input  logic              rst_n,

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

  output logic              mul_claim,
  output logic              mul_add_all,
  output logic [3:0][11:0]  mul_a,
  output logic [3:0][9:0]   mul_b,
  input  logic [23:0]       mul_sum_first,
  input  logic [22:0]       mul_sum_second,

  output logic [24:0]       result_re,
  output logic [24:0]       result_im,
  input  logic [13:0]       scaled_re,
  input  logic [13:0]       scaled_im,

  output logic              z_valid,
  input  logic              z_ready,
  output logic [15:0]       z_re,
  output logic [15:0]       z_im
);

  logic              streaming;
  logic [2:0]        owed;
  logic [7:0]        step;
  logic [3:0]        cycle;
  logic              busy_step;
  logic [3:0]        last_cycle;
  logic [3:0]        first_mac;
  logic              issuing;
  logic              step_start;
  logic              step_end;
  logic [1:0]        inflight;
  logic              antenna;
  logic [2:0]        lag;
  logic [43:0]       sample_now;

  logic [1:0]        product_valid;
  logic [1:0]        product_first;
  logic [1:0]        product_last;
  logic [24:0]       sum_re;
  logic [24:0]       sum_im;
  logic [24:0]       sum_re_next;
  logic [24:0]       sum_im_next;
  logic              result_valid;
  logic              load;

  // Stream x(d) to x(d + steps + 3) for each pass
  assign reader_start = start || restart;
  assign reader_first = 9'(delay);
  assign reader_count = steps + 8'd4;

  // Leave two idle cycles per 8PSK step for the derotator
  assign first_mac = psk ? 4'd2 : 4'd0;
  assign last_cycle = psk ? 4'd11 : 4'd4;
  assign step_start = streaming && !busy_step && owed == '0 && step != steps
                      && !result_valid && (inflight == '0 || !z_valid);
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
      if (step_start) begin
        busy_step <= 1'b1;
        cycle <= '0;
      end else if (busy_step) begin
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
    end
  end

  // Pick the tap: both antennas per cycle for GMSK, one for 8PSK
  // The taps rotate once per product cycle, so entry 0 of each ring is tap l.
  always_comb begin
    antenna = 1'b0;
    lag = 3'(cycle - first_mac);
    if (psk && cycle >= 4'd7) begin
      antenna = 1'b1;
      lag = 3'(cycle - 4'd7);
    end
  end

  always_comb begin
    case (lag)
      3'd0: sample_now = window[0];
      3'd1: sample_now = window[1];
      3'd2: sample_now = window[2];
      3'd3: sample_now = window[3];
      default: sample_now = window[4];
    endcase
  end
  assign taps_rotate = issuing;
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

  // Accumulate the product sums over the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
    end else begin
      product_valid <= {product_valid[0], issuing};
      product_first <= {product_first[0], issuing && cycle == first_mac};
      product_last <= {product_last[0], step_end};
    end
  end

  assign sum_re_next = (product_first[1] ? 25'd0 : sum_re) + 25'(signed'(mul_sum_first));
  assign sum_im_next = (product_first[1] ? 25'd0 : sum_im) + 25'(signed'(mul_sum_second));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      inflight <= '0;
    end else begin
      if (product_valid[1]) begin
        sum_re <= sum_re_next;
        sum_im <= psk ? sum_im_next : 25'd0;
      end
      inflight <= inflight + 2'(step_start) - 2'(product_valid[1] && product_last[1]);
    end
  end

  // Hold each finished sum until the output register is free
  assign load = result_valid && (!z_valid || z_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_re <= '0;
      result_im <= '0;
    end else if (product_valid[1] && product_last[1]) begin
      result_valid <= 1'b1;
      result_re <= sum_re_next;
      result_im <= psk ? sum_im_next : 25'd0;
    end else if (load) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_re <= '0;
      z_im <= '0;
    end else if (load) begin
      z_valid <= 1'b1;
      z_re <= 16'(signed'(scaled_re));
      z_im <= 16'(signed'(scaled_im));
    end else if (z_ready) begin
      z_valid <= 1'b0;
    end
  end

endmodule
