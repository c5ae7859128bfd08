// Behavioral models of the kit cells used by the clock muxes

`timescale 1ns/1ps

module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE
);

  logic enable;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_or2_2 (
  output logic X,
  input  logic A,
  input  logic B
);

  assign X = A | B;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
