// Behavioral models of the kit cells used by the clock muxes

`timescale 1ns/1ps

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  // Pass D while GATE_N is low, clear on RESET_B
  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule

module sg13g2_nand2_1 (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = !(A & B);

endmodule

module sg13g2_nand2_2 (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = !(A & B);

endmodule

module sg13g2_inv_1 (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule

module sg13g2_inv_2 (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule

module sg13g2_inv_4 (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule
