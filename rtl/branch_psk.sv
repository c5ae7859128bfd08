// 8PSK per-survivor branch values

module branch_psk #(
  parameter int TAG_BITS = 15
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                setup,
  input  logic [1:0]          setup_index,
  input  logic [63:0]         rho_re,
  input  logic [63:0]         rho_im,

  input  logic                load,
  input  logic [16:0]         sample_re,
  input  logic [16:0]         sample_im,

  input  logic                active,
  input  logic [2:0]          index,
  input  logic                first,
  input  logic                last,
  input  logic                forced,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [19:0]         metric,
  input  logic                valid,
  input  logic [8:0]          history,

  output logic                even_active,
  output logic                even_first,
  output logic                even_last,
  output logic                even_forced,
  output logic                even_valid,
  output logic [19:0]         even_metric,
  output logic [8:0]          even_history,
  output logic [18:0]         e_re,
  output logic [18:0]         e_im,

  output logic                odd_active,
  output logic                odd_first,
  output logic                odd_last,
  output logic                odd_forced,
  output logic                odd_valid,
  output logic [2:0]          odd_index,
  output logic [TAG_BITS-1:0] odd_tag,
  output logic [19:0]         odd_metric,
  output logic [8:0]          odd_history,
  output logic [19:0]         r_re,
  output logic [19:0]         r_im
);

  logic signed [16:0] sample_re_q;
  logic signed [16:0] sample_im_q;
  logic signed [16:0] rotated_re_q [4];
  logic signed [16:0] rotated_im_q [4];

  logic [18:0] rotate_in_re;
  logic [18:0] rotate_in_im;
  logic [19:0] rotate_out_re;
  logic [19:0] rotate_out_im;

  logic [18:0] middle_re_q;
  logic [18:0] middle_im_q;

  // rho_l times exp(j pi/4) during setup, e times exp(j pi/4) afterwards
  assign rotate_in_re = setup ? 19'(signed'(rho_re[16 * setup_index +: 16])) : middle_re_q;
  assign rotate_in_im = setup ? 19'(signed'(rho_im[16 * setup_index +: 16])) : middle_im_q;

  rotate_eighth u_rotate (
    .in_re  (rotate_in_re),
    .in_im  (rotate_in_im),
    .out_re (rotate_out_re),
    .out_im (rotate_out_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        rotated_re_q[l] <= '0;
        rotated_im_q[l] <= '0;
      end
    end else if (setup) begin
      rotated_re_q[setup_index] <= rotate_out_re[16:0];
      rotated_im_q[setup_index] <= rotate_out_im[16:0];
    end
  end

  // hold z for the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_re_q <= '0;
      sample_im_q <= '0;
    end else if (load) begin
      sample_re_q <= sample_re;
      sample_im_q <= sample_im;
    end
  end

  // rho_l times the survivor's symbol s_k-l, negated, as inverted value plus carry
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
    end
  end

  // e = z - sum of rho_l s_k-l
  logic [18:0] sum_re;
  logic [18:0] sum_im;

  assign sum_re = 19'(sample_re_q) + term_re[0] + term_re[1] + term_re[2] + term_re[3]
                + 19'(carry_re[0]) + 19'(carry_re[1]) + 19'(carry_re[2]) + 19'(carry_re[3]);
  assign sum_im = 19'(sample_im_q) + term_im[0] + term_im[1] + term_im[2] + term_im[3]
                + 19'(carry_im[0]) + 19'(carry_im[1]) + 19'(carry_im[2]) + 19'(carry_im[3]);

  // the even states use e in the cycle of the predecessor read
  assign even_active = active;
  assign even_first = first;
  assign even_last = last;
  assign even_forced = forced;
  assign even_valid = valid;
  assign even_metric = metric;
  assign even_history = {history[5:0], index};
  assign e_re = sum_re;
  assign e_im = sum_im;

  // hold e for the rotation, then the odd states use e turned by an eighth
  logic                middle_active_q;
  logic                middle_first_q;
  logic                middle_last_q;
  logic                middle_forced_q;
  logic                middle_valid_q;
  logic [2:0]          middle_index_q;
  logic [TAG_BITS-1:0] middle_tag_q;
  logic [19:0]         middle_metric_q;
  logic [8:0]          middle_history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_active_q <= 1'b0;
      middle_first_q <= 1'b0;
      middle_last_q <= 1'b0;
      middle_forced_q <= 1'b0;
      middle_valid_q <= 1'b0;
      middle_index_q <= '0;
      middle_tag_q <= '0;
      middle_metric_q <= '0;
      middle_history_q <= '0;
      middle_re_q <= '0;
      middle_im_q <= '0;
    end else begin
      middle_active_q <= active;
      if (active) begin
        middle_first_q <= first;
        middle_last_q <= last;
        middle_forced_q <= forced;
        middle_valid_q <= valid;
        middle_index_q <= index;
        middle_tag_q <= tag;
        middle_metric_q <= metric;
        middle_history_q <= {history[5:0], index};
        middle_re_q <= sum_re;
        middle_im_q <= sum_im;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_active <= 1'b0;
      odd_first <= 1'b0;
      odd_last <= 1'b0;
      odd_forced <= 1'b0;
      odd_valid <= 1'b0;
      odd_index <= '0;
      odd_tag <= '0;
      odd_metric <= '0;
      odd_history <= '0;
      r_re <= '0;
      r_im <= '0;
    end else begin
      odd_active <= middle_active_q;
      if (middle_active_q) begin
        odd_first <= middle_first_q;
        odd_last <= middle_last_q;
        odd_forced <= middle_forced_q;
        odd_valid <= middle_valid_q;
        odd_index <= middle_index_q;
        odd_tag <= middle_tag_q;
        odd_metric <= middle_metric_q;
        odd_history <= middle_history_q;
        r_re <= rotate_out_re;
        r_im <= rotate_out_im;
      end
    end
  end

endmodule
