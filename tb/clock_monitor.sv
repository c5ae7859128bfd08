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
  realtime shortest_at = 0.0;
  longint edges_checked = 0;

  initial begin
    core_tick = 1'b0;
    core_mode_h = 1'b0;
  end

  always @(posedge core_clk_n) rise_n = $realtime;
  always @(posedge core_clk_h) rise_h = $realtime;

  // A timed netlist moves each edge of cfg_clk_o up to clock_lag_ns behind the
  // source edge that caused it. Where both sources rose within that time, the
  // source whose delay is nearer the delay last seen from it is taken.
  real lag_limit = 0.0;
  realtime lag_seen [2] = '{-1.0, -1.0};
  realtime lag_least [2] = '{1.0e9, 1.0e9};
  realtime lag_most [2] = '{-1.0, -1.0};

  initial void'($value$plusargs("clock_lag_ns=%f", lag_limit));

  function automatic realtime lag_error(bit source_h, realtime lag);
    realtime expected = lag_seen[source_h] >= 0.0 ? lag_seen[source_h] : lag_seen[!source_h];
    if (expected < 0.0) return -1.0;
    return lag > expected ? lag - expected : expected - lag;
  endfunction

  function automatic void find_lagged_source(realtime now);
    realtime lag_n = now - rise_n;
    realtime lag_h = now - rise_h;
    bit near_n = rise_n >= 0.0 && lag_n <= lag_limit;
    bit near_h = rise_h >= 0.0 && lag_h <= lag_limit;
    realtime error_n;
    realtime error_h;

    if (near_n && near_h) begin
      error_n = lag_error(1'b0, lag_n);
      error_h = lag_error(1'b1, lag_h);
      if (error_n >= 0.0 && error_h + 0.05 < error_n) core_mode_h = 1'b1;
      else if (error_h >= 0.0 && error_n + 0.05 < error_h) core_mode_h = 1'b0;
      else return;
    end else if (near_h) begin
      core_mode_h = 1'b1;
    end else if (near_n) begin
      core_mode_h = 1'b0;
    end else begin
      if (armed) fail($sformatf("cfg_clk_o changed with no rising edge of core_clk_n or core_clk_h in the %0.3f ns before",
                                lag_limit));
      return;
    end

    // keep the delays of clear decisions only
    lag_seen[core_mode_h] = core_mode_h ? lag_h : lag_n;
    if (armed && lag_seen[core_mode_h] < lag_least[core_mode_h]) lag_least[core_mode_h] = lag_seen[core_mode_h];
    if (armed && lag_seen[core_mode_h] > lag_most[core_mode_h]) lag_most[core_mode_h] = lag_seen[core_mode_h];
  endfunction

  // cfg_clk_o toggles once for every rising edge of the muxed core_clk, so
  // each of its edges stands for one core_clk cycle of the block.
  always @(cfg_clk_o) begin
    realtime now;
    realtime width;

    now = $realtime;

    // find the source clock, keeping the last one when both rise together
    if (lag_limit > 0.0) find_lagged_source(now);
    else if (rise_h == now && rise_n == now) core_mode_h = core_mode_h;
    else if (rise_h == now) core_mode_h = 1'b1;
    else if (rise_n == now) core_mode_h = 1'b0;
    else if (armed) fail($sformatf("cfg_clk_o changed with no rising edge of core_clk_n or core_clk_h at the same time"));

    // check the last pulse
    if (armed && last_edge >= 0.0) begin
      width = now - last_edge;
      if (width < shortest) begin
        shortest = width;
        shortest_at = last_edge;
      end
      edges_checked++;
      if (width < MIN_PULSE_NS - 0.0005)
        pulse_fault($sformatf("cfg_clk_o pulse of %0.3f ns at %0.3f ns, shorter than %0.3f ns", width, last_edge,
                              MIN_PULSE_NS));
      else if (width < 2.0 * MIN_PULSE_NS - 0.0005)
        pulse_fault($sformatf("core_clk period of %0.3f ns seen on cfg_clk_o at %0.3f ns, so a mux output pulse was shorter than %0.3f ns",
                              width, last_edge, MIN_PULSE_NS));
    end

    last_edge = now;
    core_cycles++;
    core_tick = ~core_tick;
  end

  // Count short pulses of a timed run and judge them at its end, so that the
  // run goes on through every mode switch. Untimed runs stop at the first.
  int pulse_faults = 0;
  string first_pulse_fault = "";

  function automatic void pulse_fault(string text);
    if (lag_limit == 0.0) begin
      fail(text);
      return;
    end
    if (pulse_faults == 0) first_pulse_fault = text;
    if (pulse_faults < 10) $display("ERROR at %0.3f ns (judged at the end): %s", $realtime, text);
    pulse_faults++;
  endfunction

  function automatic void judge();
    if (pulse_faults > 0) fail($sformatf("%0d short pulses on cfg_clk_o, the first: %s", pulse_faults, first_pulse_fault));
  endfunction

  // restart after test mode
  function automatic void restart();
    last_edge = -1.0;
  endfunction

endmodule
