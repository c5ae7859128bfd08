// Table and stream scaling

module stream_scale (
  input  logic signed [24:0] value,
  input  logic [3:0]         shift,
  output logic signed [13:0] scaled
);

  logic signed [25:0] rounded;
  logic signed [25:0] shifted;

  // Round half up at the shift point
  always_comb begin
    rounded = 26'(value);
    if (shift != '0) begin
      rounded = rounded + (26'sd1 <<< (shift - 4'd1));
    end
  end

  assign shifted = rounded >>> shift;

  // Saturate to the stream range
  always_comb begin
    if (shifted > 26'sd8191) begin
      scaled = 14'sd8191;
    end else if (shifted < -26'sd8191) begin
      scaled = -14'sd8191;
    end else begin
      scaled = 14'(shifted);
    end
  end

endmodule
