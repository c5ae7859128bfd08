// Core clock and pulse-width monitor

`timescale 1ns/1ps

module clock_monitor
  import eq_tb_pkg::*;
(
  input  logic core_clk_n,
  input  logic core_clk_h,
  input  logic cfg_clk_o,
  input  logic armed,
  output logic core_tick,
  output logic core_mode_h
);

  realtime rise_n = -1.0;
  realtime rise_h = -1.0;
  realtime last_edge = -1.0;
  realtime shortest = 1.0e9;
  longint edges_checked = 0;

  initial begin
    core_tick = 1'b0;
    core_mode_h = 1'b0;
  end

  always @(posedge core_clk_n) rise_n = $realtime;
  always @(posedge core_clk_h) rise_h = $realtime;

  // cfg_clk_o toggles once for every rising edge of the muxed core_clk, so
  // each of its edges stands for one core_clk cycle of the block.
  always @(cfg_clk_o) begin
    realtime now;
    realtime width;

    now = $realtime;

    // find the source clock, keeping the last one when both rise together
    if (rise_h == now && rise_n == now) core_mode_h = core_mode_h;
    else if (rise_h == now) core_mode_h = 1'b1;
    else if (rise_n == now) core_mode_h = 1'b0;
    else if (armed) fail($sformatf("cfg_clk_o changed with no rising edge of core_clk_n or core_clk_h at the same time"));

    // check the last pulse
    if (armed && last_edge >= 0.0) begin
      width = now - last_edge;
      if (width < shortest) shortest = width;
      edges_checked++;
      if (width < MIN_PULSE_NS - 0.0005)
        fail($sformatf("cfg_clk_o pulse of %0.3f ns, shorter than %0.3f ns", width, MIN_PULSE_NS));
      if (width < 2.0 * MIN_PULSE_NS - 0.0005)
        fail($sformatf("core_clk period of %0.3f ns seen on cfg_clk_o, so a mux output pulse was shorter than %0.3f ns",
                       width, MIN_PULSE_NS));
    end

    last_edge = now;
    core_cycles++;
    core_tick = ~core_tick;
  end

  // restart after test mode
  function automatic void restart();
    last_edge = -1.0;
  endfunction

endmodule
