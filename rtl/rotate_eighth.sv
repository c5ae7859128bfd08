// Rotation by an eighth of a turn

module rotate_eighth (
  input  logic [18:0] in_re,
  input  logic [18:0] in_im,
  output logic [19:0] out_re,
  output logic [19:0] out_im
);

  logic signed [19:0] difference;
  logic signed [19:0] sum;
  logic signed [27:0] scaled_difference;
  logic signed [27:0] scaled_sum;

  assign difference = 20'(signed'(in_re)) - 20'(signed'(in_im));
  assign sum = 20'(signed'(in_re)) + 20'(signed'(in_im));

  // 0.7071 as 181/256, rounded half up
  assign scaled_difference = 28'(difference) * 28'sd181 + 28'sd128;
  assign scaled_sum = 28'(sum) * 28'sd181 + 28'sd128;

  assign out_re = 20'(scaled_difference >>> 8);
  assign out_im = 20'(scaled_sum >>> 8);

endmodule
