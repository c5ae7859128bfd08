// Mode switch harness

`timescale 1ns/1ps

module switch_tb;

  eq_tb bench ();

  // The run script writes the mux output pins and select sources of the design under test.
  `include "mux_pins.svh"

  // A pulse counts at a switch for eight periods of the slower generator.
  pulse_monitor #(.NAME("core_clk"), .SWITCH_WINDOW_NS(77.0)) u_core_pulses (
    .pin    (`CORE_MUX_PIN),
    .select (`CORE_MUX_SELECT),
    .rst_n  (bench.core_rst_n)
  );

  pulse_monitor #(.NAME("smp_clk"), .SWITCH_WINDOW_NS(103.0)) u_smp_pulses (
    .pin    (`SMP_MUX_PIN),
    .select (`SMP_MUX_SELECT),
    .rst_n  (bench.core_rst_n)
  );

endmodule
