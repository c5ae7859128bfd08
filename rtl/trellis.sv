// Path metrics and add-compare-select array

module trellis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic         psk,

  input  logic         gmsk_step,
  input  logic [303:0] gmsk_branch,
  input  logic [15:0]  gmsk_allowed,
  output logic [15:0]  gmsk_decision,

  input  logic [2:0]   tap_index,
  output logic [19:0]  tap_upper_metric,
  output logic [19:0]  tap_lower_metric,
  output logic         tap_upper_valid,
  output logic         tap_lower_valid,
  output logic [8:0]   tap_history,

  input  logic         even_active,
  input  logic         even_first,
  input  logic         even_last,
  input  logic         even_forced,
  input  logic         even_valid,
  input  logic [19:0]  even_metric,
  input  logic [8:0]   even_history,
  input  logic [18:0]  e_re,
  input  logic [18:0]  e_im,

  input  logic         odd_active,
  input  logic         odd_first,
  input  logic         odd_last,
  input  logic         odd_forced,
  input  logic         odd_valid,
  input  logic [19:0]  odd_metric,
  input  logic [8:0]   odd_history,
  input  logic [19:0]  r_re,
  input  logic [19:0]  r_im,

  output logic [23:0]  psk_decision,
  input  logic [1:0]   even_pair,
  output logic [19:0]  even_candidate,
  input  logic [1:0]   odd_pair,
  output logic [19:0]  odd_candidate
);

  // 8PSK state n runs on unit PSK_UNIT[n]; the unit's sign fits the state's branch
  localparam logic [3:0] PSK_UNIT [8] = '{4'd8, 4'd10, 4'd12, 4'd9, 4'd11, 4'd13, 4'd15, 4'd14};
  localparam logic [2:0] UNIT_STATE [8] = '{3'd0, 3'd3, 3'd1, 3'd4, 3'd2, 3'd5, 3'd7, 3'd6};

  logic [19:0] metric_q [16];
  logic [15:0] valid_q;
  logic [8:0]  history_q [8];
  logic [8:0]  newest_q [8];

  logic [19:0] upper_candidate [16];
  logic [19:0] survivor [16];
  logic [15:0] survivor_valid;
  logic [15:0] take_upper;
  logic [15:0] unit_enable;
  logic [8:0]  unit_history [16];

  for (genvar u = 0; u < 16; u++) begin : g_unit
    localparam int UPPER = u >> 1;
    localparam int LOWER = UPPER + 8;

    logic [19:0] upper_metric;
    logic [19:0] upper_branch;
    logic        upper_valid;
    logic [19:0] lower_metric;
    logic [19:0] lower_branch;
    logic        lower_valid;
    logic        force_upper;

    logic [19:0] gmsk_upper_branch;
    logic [19:0] gmsk_lower_branch;
    logic        gmsk_upper_valid;
    logic        gmsk_lower_valid;

    // GMSK operands: predecessors differ in s_k-4
    assign gmsk_upper_branch = {gmsk_branch[19 * UPPER + 18], gmsk_branch[19 * UPPER +: 19]};
    assign gmsk_lower_branch = {gmsk_branch[19 * LOWER + 18], gmsk_branch[19 * LOWER +: 19]};
    assign gmsk_upper_valid = valid_q[UPPER] & gmsk_allowed[u];
    assign gmsk_lower_valid = valid_q[LOWER] & gmsk_allowed[u];

    if (u < 8) begin : g_gmsk_only
      assign upper_metric = metric_q[UPPER];
      assign upper_branch = gmsk_upper_branch;
      assign upper_valid = gmsk_upper_valid;
      assign lower_metric = metric_q[LOWER];
      assign lower_branch = gmsk_lower_branch;
      assign lower_valid = gmsk_lower_valid;
      assign force_upper = ~gmsk_upper_valid & ~gmsk_lower_valid;
      assign unit_enable[u] = gmsk_step;
      assign unit_history[u] = '0;
    end else begin : g_shared
      localparam logic [2:0] STATE = UNIT_STATE[u - 8];
      localparam bit EVEN = (STATE[0] == 1'b0);

      logic        class_active;
      logic        class_first;
      logic        class_forced;
      logic        class_valid;
      logic [19:0] class_metric;
      logic [8:0]  class_history;
      logic [19:0] psk_branch;

      // pick the predecessor stream of this state's class
      assign class_active = EVEN ? even_active : odd_active;
      assign class_first = EVEN ? even_first : odd_first;
      assign class_forced = EVEN ? even_forced : odd_forced;
      assign class_valid = EVEN ? even_valid : odd_valid;
      assign class_metric = EVEN ? even_metric : odd_metric;
      assign class_history = EVEN ? even_history : odd_history;

      // Re(conj(s_n) e) as one of four values, the sign set by the unit
      if (STATE == 3'd0 || STATE == 3'd4) begin : g_e_re
        assign psk_branch = {e_re[18], e_re};
      end else if (STATE == 3'd2 || STATE == 3'd6) begin : g_e_im
        assign psk_branch = {e_im[18], e_im};
      end else if (STATE == 3'd1 || STATE == 3'd5) begin : g_r_im
        assign psk_branch = r_im;
      end else begin : g_r_re
        assign psk_branch = r_re;
      end

      assign upper_metric = psk ? class_metric : metric_q[UPPER];
      assign upper_branch = psk ? psk_branch : gmsk_upper_branch;
      assign upper_valid = psk ? class_valid & (~class_forced | (STATE == 3'd0)) : gmsk_upper_valid;
      assign lower_metric = psk ? metric_q[u] : metric_q[LOWER];
      assign lower_branch = psk ? 20'd0 : gmsk_lower_branch;
      assign lower_valid = psk ? valid_q[u] : gmsk_lower_valid;
      assign force_upper = psk ? class_first : ~gmsk_upper_valid & ~gmsk_lower_valid;
      assign unit_enable[u] = psk ? class_active : gmsk_step;
      assign unit_history[u] = class_history;
    end

    acs_unit #(
      .NEGATE (u[0])
    ) u_acs (
      .upper_metric    (upper_metric),
      .upper_branch    (upper_branch),
      .upper_valid     (upper_valid),
      .lower_metric    (lower_metric),
      .lower_branch    (lower_branch),
      .lower_valid     (lower_valid),
      .force_upper     (force_upper),
      .upper_candidate (upper_candidate[u]),
      .survivor        (survivor[u]),
      .survivor_valid  (survivor_valid[u]),
      .take_upper      (take_upper[u])
    );

    assign gmsk_decision[u] = ~take_upper[u];
  end

  // end of an 8PSK step per state, on the last predecessor of its class
  logic [7:0] final_step;
  logic [7:0] final_take;
  logic [19:0] final_metric [8];
  logic [7:0] final_valid;
  logic [8:0] final_history [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      final_step[n] = (n % 2 == 0) ? even_active & even_last : odd_active & odd_last;
      final_take[n] = take_upper[PSK_UNIT[n]];
      final_metric[n] = survivor[PSK_UNIT[n]];
      final_valid[n] = survivor_valid[PSK_UNIT[n]];
      final_history[n] = final_take[n] ? unit_history[PSK_UNIT[n]] : newest_q[n];
    end
  end

  // update metrics, valid flags and survivor histories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        metric_q[s] <= '0;
      end
      valid_q <= 16'h0001;
      for (int n = 0; n < 8; n++) begin
        history_q[n] <= '0;
        newest_q[n] <= '0;
      end
    end else if (init) begin
      for (int s = 0; s < 16; s++) begin
        metric_q[s] <= '0;
      end
      valid_q <= 16'h0001;
      for (int n = 0; n < 8; n++) begin
        history_q[n] <= '0;
      end
    end else begin
      for (int s = 8; s < 16; s++) begin
        if (unit_enable[s]) begin
          metric_q[s] <= survivor[s];
          valid_q[s] <= survivor_valid[s];
        end
      end
      for (int n = 0; n < 8; n++) begin
        if (psk) begin
          if (final_step[n]) begin
            metric_q[n] <= final_metric[n];
            valid_q[n] <= final_valid[n];
            history_q[n] <= final_history[n];
          end
          if (unit_enable[PSK_UNIT[n]] && final_take[n]) begin
            newest_q[n] <= unit_history[PSK_UNIT[n]];
          end
        end else if (unit_enable[n]) begin
          metric_q[n] <= survivor[n];
          valid_q[n] <= survivor_valid[n];
        end
      end
    end
  end

  // taps for the 8PSK predecessor stream, soft values and the end state
  assign tap_upper_metric = metric_q[{1'b0, tap_index}];
  assign tap_lower_metric = metric_q[{1'b1, tap_index}];
  assign tap_upper_valid = valid_q[{1'b0, tap_index}];
  assign tap_lower_valid = valid_q[{1'b1, tap_index}];
  assign tap_history = history_q[tap_index];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      psk_decision[3 * n +: 3] = history_q[n][2:0];
    end
  end

  // candidate of the current predecessor into even state 2m and odd state 2m+1
  assign even_candidate = upper_candidate[PSK_UNIT[{even_pair, 1'b0}]];
  assign odd_candidate = upper_candidate[PSK_UNIT[{odd_pair, 1'b1}]];

endmodule
