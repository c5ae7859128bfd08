// Piecewise-linear logarithm

module log_scale (
  input  logic [24:0] value,
  output logic [7:0]  scaled
);

  logic [4:0]  exponent;
  logic [2:0]  fraction;

  // Find the leading one
  always_comb begin
    exponent = '0;
    for (int b = 0; b < 25; b++) begin
      if (value[b]) begin
        exponent = 5'(b);
      end
    end
  end

  // Take the three bits below it
  assign fraction = 3'({value, 3'b000} >> exponent);

  assign scaled = value == '0 ? 8'd0 : {exponent, fraction};

endmodule
