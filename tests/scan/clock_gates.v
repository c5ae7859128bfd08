// Clock gate cell models

// Read from Liberty, the cell library has no model for its clock gates.
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK;
  input  GATE;
  reg    enable;

  // Hold the enable while the clock is high
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;
  reg    enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
