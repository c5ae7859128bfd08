// 8PSK per-survivor branch values

module branch_psk (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                setup,
  input  logic [3:0]          setup_index,
  input  logic [63:0]         rho_re,
  input  logic [63:0]         rho_im,
  input  logic [71:0]         cross_re,
  input  logic [71:0]         cross_im,

  input  logic                gmsk,
  input  logic                gmsk_sample,
  input  logic [33:0]         pair_next,
  input  logic [75:0]         partial_next,
  output logic [33:0]         pair_held,
  output logic [75:0]         partial_held,
  input  logic                drain_half_write,
  input  logic [1:0]          drain_half_index,
  input  logic [31:0]         drain_half_data,
  input  logic                drain_word_write,
  input  logic [63:0]         drain_word_data,
  output logic [127:0]        drain_halves,
  output logic [63:0]         drain_word,

  input  logic [15:0]         sample_re,
  input  logic [15:0]         sample_im,
  input  logic [127:0]        outputs_re,
  input  logic [127:0]        outputs_im,

  input  logic                active,
  input  logic [2:0]          index,
  input  logic                first,
  input  logic                last,
  input  logic [3:0]          reach,
  input  logic [19:0]         metric,
  input  logic                valid,
  input  logic [8:0]          history,

  output logic                even_active,
  output logic                even_first,
  output logic                even_last,
  output logic                even_valid,
  output logic [19:0]         even_metric,
  output logic [8:0]          even_history,
  output logic [18:0]         e_re,
  output logic [18:0]         e_im,

  output logic                odd_active,
  output logic                odd_first,
  output logic                odd_last,
  output logic                odd_valid,
  output logic [2:0]          odd_index,
  output logic [19:0]         odd_metric,
  output logic [8:0]          odd_history,
  output logic [19:0]         r_re,
  output logic [19:0]         r_im
);

  // cross pairs (l, m) in the order of the cross ports
  localparam int PAIR_FIRST [6] = '{1, 2, 3, 1, 2, 1};
  localparam int PAIR_SECOND [6] = '{2, 3, 4, 3, 4, 4};

  // Re(exp(-j pi turn / 4) v) from v and v turned by an eighth, as inverted value plus carry
  function automatic logic [20:0] turn_term(input logic [19:0] value_re, input logic [19:0] value_im,
                                            input logic [19:0] turned_re, input logic [19:0] turned_im,
                                            input logic [2:0] turn, input logic enable,
                                            input logic negate);
    logic [19:0] base_re;
    logic [19:0] base_im;
    logic [19:0] picked;
    logic        minus;

    base_re = turn[0] ? turned_re : value_re;
    base_im = turn[0] ? turned_im : value_im;
    picked = (turn[0] ^ turn[1]) ? base_im : base_re;
    minus = turn[2] ^ (turn[1] & turn[0]) ^ negate;
    if (!enable) begin
      return '0;
    end
    return minus ? {1'b1, ~picked} : {1'b0, picked};
  endfunction

  logic signed [16:0] rotated_re_q [4];
  logic signed [16:0] rotated_im_q [4];
  logic [5:0][12:0]   cross_turned_re_q;
  logic [5:0][12:0]   cross_turned_im_q;

  logic                read_active_q;
  logic                read_first_q;
  logic                read_last_q;
  logic                read_valid_q;
  logic [2:0]          read_index_q;
  logic [19:0]         read_metric_q;
  logic [8:0]          read_history_q;
  logic [18:0]         read_re_q;
  logic [18:0]         read_im_q;

  logic [18:0] rotate_in_re;
  logic [18:0] rotate_in_im;
  logic [19:0] rotate_out_re;
  logic [19:0] rotate_out_im;

  logic [2:0]  cross_pair;
  logic [95:0] cross_padded_re;
  logic [95:0] cross_padded_im;

  // pad the cross terms to the eight codes of cross_pair
  // Setup steps 4 to 9 read pairs 0 to 5. The two codes above them read zero
  // rather than past the end of the ports, and the check holds the step range.
  assign cross_pair = 3'(setup_index - 4'd4);
  assign cross_padded_re = {24'd0, cross_re};
  assign cross_padded_im = {24'd0, cross_im};

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (setup && setup_index > 4'd9) !== 1'b1);

  // R_0l and the cross terms times exp(j pi/4) during setup, e times exp(j pi/4) afterwards
  always_comb begin
    rotate_in_re = read_re_q;
    rotate_in_im = read_im_q;
    if (setup && setup_index < 4'd4) begin
      rotate_in_re = 19'(signed'(rho_re[16 * setup_index[1:0] +: 16]));
      rotate_in_im = 19'(signed'(rho_im[16 * setup_index[1:0] +: 16]));
    end else if (setup) begin
      rotate_in_re = 19'(signed'(cross_padded_re[12 * cross_pair +: 12]));
      rotate_in_im = 19'(signed'(cross_padded_im[12 * cross_pair +: 12]));
    end
  end

  rotate_eighth u_rotate (
    .in_re  (rotate_in_re),
    .in_im  (rotate_in_im),
    .out_re (rotate_out_re),
    .out_im (rotate_out_im)
  );

  // the output drain keeps its four halves in the cross terms and its output word in the rotated taps
  // The burst's tables are dead once the soft-output pass has ended, and the next burst loads them anew.
  logic [155:0] cross_flat;
  logic [155:0] cross_drained;

  always_comb begin
    cross_flat = {cross_turned_im_q, cross_turned_re_q};
    cross_drained = cross_flat;
    for (int h = 0; h < 4; h++) begin
      if (drain_half_index == 2'(h)) begin
        cross_drained[32 * h +: 32] = drain_half_data;
      end
    end
  end

  assign drain_halves = cross_flat[127:0];

  // Check that the drain writes only while no burst uses the tables
  // Setup takes the registers first, so a drain word would be lost, and a
  // step in flight would read a drain word as a table entry.
  drain_while_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    ((drain_half_write || drain_word_write) && (setup || active || read_active_q || odd_active)) !== 1'b1);
  assign drain_word = {rotated_im_q[3][15:0], rotated_im_q[2][15:0], rotated_im_q[1][15:0], rotated_im_q[0][15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        rotated_re_q[l] <= '0;
        rotated_im_q[l] <= '0;
      end
      cross_turned_re_q <= '0;
      cross_turned_im_q <= '0;
    end else if (setup && gmsk) begin
      rotated_re_q[0] <= pair_next[16:0];
      rotated_re_q[1] <= pair_next[33:17];
    end else if (setup && setup_index < 4'd4) begin
      rotated_re_q[setup_index[1:0]] <= rotate_out_re[16:0];
      rotated_im_q[setup_index[1:0]] <= rotate_out_im[16:0];
    end else if (setup) begin
      cross_turned_re_q[3'(setup_index - 4'd4)] <= rotate_out_re[12:0];
      cross_turned_im_q[3'(setup_index - 4'd4)] <= rotate_out_im[12:0];
    end else begin
      if (drain_word_write) begin
        for (int l = 0; l < 4; l++) begin
          rotated_im_q[l] <= 17'(drain_word_data[16 * l +: 16]);
        end
      end
      if (drain_half_write) begin
        {cross_turned_im_q, cross_turned_re_q} <= cross_drained;
      end
    end
  end

  // R_0l times the survivor's symbol s_k-l, negated, as inverted value plus carry
  logic [2:0]  symbol [4];
  logic [18:0] term_re [4];
  logic [18:0] term_im [4];
  logic [3:0]  carry_re;
  logic [3:0]  carry_im;

  assign symbol[0] = index;
  assign symbol[1] = history[2:0];
  assign symbol[2] = history[5:3];
  assign symbol[3] = history[8:6];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [16:0] base_re;
      logic signed [16:0] base_im;
      logic signed [16:0] pick_re;
      logic signed [16:0] pick_im;
      logic               add_re;
      logic               add_im;

      base_re = symbol[l][0] ? rotated_re_q[l] : 17'(signed'(rho_re[16 * l +: 16]));
      base_im = symbol[l][0] ? rotated_im_q[l] : 17'(signed'(rho_im[16 * l +: 16]));
      pick_re = symbol[l][1] ? base_im : base_re;
      pick_im = symbol[l][1] ? base_re : base_im;
      add_re = symbol[l][1] ^ symbol[l][2];
      add_im = symbol[l][2];
      term_re[l] = add_re ? 19'(pick_re) : ~19'(pick_re);
      term_im[l] = add_im ? 19'(pick_im) : ~19'(pick_im);
      carry_re[l] = ~add_re;
      carry_im[l] = ~add_im;
      if (!reach[l]) begin
        term_re[l] = '0;
        term_im[l] = '0;
        carry_re[l] = 1'b0;
        carry_im[l] = 1'b0;
      end
    end
  end

  // e = w_0 - sum of R_0l s_k-l
  logic [18:0] sum_re;
  logic [18:0] sum_im;

  assign sum_re = 19'(signed'(sample_re)) + term_re[0] + term_re[1] + term_re[2] + term_re[3]
                + 19'(carry_re[0]) + 19'(carry_re[1]) + 19'(carry_re[2]) + 19'(carry_re[3]);
  assign sum_im = 19'(signed'(sample_im)) + term_im[0] + term_im[1] + term_im[2] + term_im[3]
                + 19'(carry_im[0]) + 19'(carry_im[1]) + 19'(carry_im[2]) + 19'(carry_im[3]);

  // add the survivor's own terms to its metric: w_l against s_k-l, R_lm against both symbols
  logic [20:0] survivor_terms [10];
  logic [19:0] survivor_metric;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      survivor_terms[l] = turn_term(20'(signed'(outputs_re[16 * l +: 16])),
                                    20'(signed'(outputs_im[16 * l +: 16])),
                                    20'(signed'(outputs_re[16 * (l + 4) +: 16])),
                                    20'(signed'(outputs_im[16 * (l + 4) +: 16])),
                                    symbol[l], reach[l], 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      survivor_terms[4 + i] = turn_term(20'(signed'(cross_re[12 * i +: 12])),
                                        20'(signed'(cross_im[12 * i +: 12])),
                                        20'(signed'(cross_turned_re_q[i])),
                                        20'(signed'(cross_turned_im_q[i])),
                                        symbol[PAIR_FIRST[i] - 1] - symbol[PAIR_SECOND[i] - 1],
                                        reach[PAIR_SECOND[i] - 1], 1'b1);
    end
    survivor_metric = metric;
    for (int t = 0; t < 10; t++) begin
      survivor_metric = survivor_metric + survivor_terms[t][19:0] + 20'(survivor_terms[t][20]);
    end
  end

  // register the read with its metric and e

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_index_q <= '0;
      read_metric_q <= '0;
      read_history_q <= '0;
      read_re_q <= '0;
      read_im_q <= '0;
    end else begin
      read_active_q <= active;
      if (active) begin
        read_first_q <= first;
        read_last_q <= last;
        read_valid_q <= valid;
        read_index_q <= index;
        read_metric_q <= survivor_metric;
        read_history_q <= {history[5:0], index};
        read_re_q <= sum_re;
        read_im_q <= sum_im;
      end else if (gmsk_sample) begin
        read_re_q <= partial_next[18:0];
        read_im_q <= partial_next[37:19];
      end
    end
  end

  // the even states use e a cycle after the predecessor read
  assign even_active = read_active_q;
  assign even_first = read_first_q;
  assign even_last = read_last_q;
  assign even_valid = read_valid_q;
  assign even_metric = read_metric_q;
  assign even_history = read_history_q;
  assign e_re = read_re_q;
  assign e_im = read_im_q;

  // the odd states use e turned by an eighth a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_active <= 1'b0;
      odd_first <= 1'b0;
      odd_last <= 1'b0;
      odd_valid <= 1'b0;
      odd_index <= '0;
      odd_metric <= '0;
      odd_history <= '0;
      r_re <= '0;
      r_im <= '0;
    end else begin
      odd_active <= read_active_q;
      if (read_active_q) begin
        odd_first <= read_first_q;
        odd_last <= read_last_q;
        odd_valid <= read_valid_q;
        odd_index <= read_index_q;
        odd_metric <= read_metric_q;
        odd_history <= read_history_q;
        r_re <= rotate_out_re;
        r_im <= rotate_out_im;
      end else if (gmsk_sample) begin
        r_re <= 20'(signed'(partial_next[56:38]));
        r_im <= 20'(signed'(partial_next[75:57]));
      end
    end
  end

  // a GMSK burst keeps its pair in the first two rotated taps and its partial sums in e and R
  assign pair_held = {rotated_re_q[1], rotated_re_q[0]};
  assign partial_held = {r_im[18:0], r_re[18:0], read_im_q, read_re_q};

endmodule
