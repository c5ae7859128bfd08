// Clock mux pulse monitor

`timescale 1ns/1ps

module pulse_monitor #(
  parameter string NAME = "",
  parameter real MIN_PULSE_NS = 4.006,
  parameter int MIN_PULSES = 1000
) (
  input logic pin,
  input logic rst_n
);

  localparam real TOLERANCE_NS = 0.0005;
  localparam int REPORT_LIMIT = 10;

  bit reset_seen = 1'b0;
  bit started = 1'b0;
  logic level = 1'bx;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_high_at = 0.0;
  realtime shortest_low_at = 0.0;
  longint highs = 0;
  longint lows = 0;
  int faults = 0;

  // Start at the power-on reset
  always @(negedge rst_n) reset_seen = 1'b1;

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) $error("ERROR pulse %s: %s", NAME, text);
  endfunction

  always @(pin) begin
    realtime now;
    realtime width;

    now = $realtime;

    if (!reset_seen) begin
      level = pin;
    end else if ($isunknown(pin)) begin
      if (started) fault($sformatf("unknown level at %0.3f ns", now));
      level = pin;
    end else if (!$isunknown(level) && pin != level) begin

      // judge the pulse that this edge ends
      if (started) begin
        width = now - last_edge;
        if (level) begin
          highs++;
          if (width < shortest_high) begin
            shortest_high = width;
            shortest_high_at = last_edge;
          end
        end else begin
          lows++;
          if (width < shortest_low) begin
            shortest_low = width;
            shortest_low_at = last_edge;
          end
        end
        if (width < MIN_PULSE_NS - TOLERANCE_NS)
          fault($sformatf("%s pulse of %0.3f ns from %0.3f ns, shorter than %0.3f ns", level ? "high" : "low", width,
                          last_edge, MIN_PULSE_NS));
      end
      started = 1'b1;
      last_edge = now;
      level = pin;
    end else begin
      level = pin;
    end
  end

  // Report the whole run
  final begin
    if (!started) fault("no edge after reset");
    else if (highs < MIN_PULSES || lows < MIN_PULSES)
      fault($sformatf("only %0d high and %0d low pulses, expected at least %0d each", highs, lows, MIN_PULSES));
    $display("pulse %s: %0d high, %0d low, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns, %0d faults",
             NAME, highs, lows, shortest_high, shortest_high_at, shortest_low, shortest_low_at, faults);
    $display("%s pulse %s", faults == 0 ? "PASS" : "FAIL", NAME);
  end

endmodule
