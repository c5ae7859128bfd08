// Table and stream scaling

module stream_scale (
  input  logic signed [24:0] value,
  input  logic [3:0]         shift,
  output logic signed [13:0] scaled
);

  logic signed [24:0] shifted;

  // Shift the sum, which already holds half an LSB of the result for rounding
  assign shifted = value >>> shift;

  // Saturate to the stream range
  always_comb begin
    if (shifted > 25'sd8191) begin
      scaled = 14'sd8191;
    end else if (shifted < -25'sd8191) begin
      scaled = -14'sd8191;
    end else begin
      scaled = 14'(shifted);
    end
  end

endmodule
