// Table and stream scaling

module stream_scale (
  input  logic signed [24:0] value,
  input  logic [3:0]         shift,
  output logic signed [13:0] scaled
);

  logic signed [24:0] shifted;
  logic               round_up;

  // Round half up at the shift point
  // Adding half an LSB before the shift carries into the result exactly when
  // the bit below the shift point is set, so the increment is taken after the
  // shift, where the value is narrow.
  assign shifted = value >>> shift;
  assign round_up = shift != '0 && value[shift - 4'd1];

  // Saturate to the stream range
  always_comb begin
    if (shifted >= 25'sd8191) begin
      scaled = 14'sd8191;
    end else if (shifted < -25'sd8191) begin
      scaled = -14'sd8191;
    end else begin
      scaled = shifted[13:0] + 14'(round_up);
    end
  end

endmodule
