// Mode switch harness

`timescale 1ns/1ps

module switch_tb;

  eq_tb bench ();

  // The run script writes the mux output pins of the level under test.
  `include "mux_pins.svh"

  pulse_monitor #(.NAME("core_clk")) u_core_pulses (
    .pin   (`CORE_MUX_PIN),
    .rst_n (bench.core_rst_n)
  );

  pulse_monitor #(.NAME("smp_clk")) u_smp_pulses (
    .pin   (`SMP_MUX_PIN),
    .rst_n (bench.core_rst_n)
  );

endmodule
