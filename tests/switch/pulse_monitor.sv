// Clock mux pulse monitor

`timescale 1ns/1ps

module pulse_monitor #(
  parameter string NAME = "",
  parameter real MIN_PULSE_NS = 4.006,
  parameter int MIN_PULSES = 1000,
  parameter real SWITCH_WINDOW_NS = 80.0
) (
  input logic pin,
  input logic select,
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

  // Pulses at each select change, against the steady pulses of either branch
  // A pulse that ends within SWITCH_WINDOW_NS of a select change belongs to
  // that switch. The figures are reported and never judged.
  localparam int SWITCH_LIMIT = 16;
  logic last_select = 1'bx;
  int switches = 0;
  realtime switch_at [SWITCH_LIMIT];
  bit switch_to [SWITCH_LIMIT];
  realtime switch_high [SWITCH_LIMIT];
  realtime switch_low [SWITCH_LIMIT];
  realtime switch_longest [SWITCH_LIMIT];
  int switch_pulses [SWITCH_LIMIT];
  realtime steady_high_least [2] = '{1.0e9, 1.0e9};
  realtime steady_high_most [2] = '{0.0, 0.0};
  realtime steady_low_least [2] = '{1.0e9, 1.0e9};
  realtime steady_low_most [2] = '{0.0, 0.0};
  longint steady_pulses [2] = '{0, 0};

  // Start at the power-on reset
  always @(negedge rst_n) reset_seen = 1'b1;

  always @(select) begin
    if (reset_seen && !$isunknown(select) && !$isunknown(last_select) && select != last_select) begin
      if (switches < SWITCH_LIMIT) begin
        switch_at[switches] = $realtime;
        switch_to[switches] = select;
        switch_high[switches] = 1.0e9;
        switch_low[switches] = 1.0e9;
        switch_longest[switches] = 0.0;
        switch_pulses[switches] = 0;
      end
      switches++;
    end
    last_select = select;
  end

  function automatic void sort_pulse(bit high, realtime width, realtime ended);
    int last = switches - 1;
    bit branch;
    if (last >= 0 && last < SWITCH_LIMIT && ended - switch_at[last] <= SWITCH_WINDOW_NS) begin
      switch_pulses[last]++;
      if (high && width < switch_high[last]) switch_high[last] = width;
      if (!high && width < switch_low[last]) switch_low[last] = width;
      if (width > switch_longest[last]) switch_longest[last] = width;
    end else if (!$isunknown(last_select)) begin
      branch = last_select;
      steady_pulses[branch]++;
      if (high) begin
        if (width < steady_high_least[branch]) steady_high_least[branch] = width;
        if (width > steady_high_most[branch]) steady_high_most[branch] = width;
      end else begin
        if (width < steady_low_least[branch]) steady_low_least[branch] = width;
        if (width > steady_low_most[branch]) steady_low_most[branch] = width;
      end
    end
  endfunction

  function automatic string figure(realtime width);
    return width < 1.0e9 ? $sformatf("%0.3f ns", width) : "none";
  endfunction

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
        sort_pulse(level, width, now);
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
    for (int i = 0; i < switches && i < SWITCH_LIMIT; i++)
      $display("switch %s %0d: select to %0b at %0.3f ns, %0d pulses within %0.1f ns, shortest high %s, shortest low %s, longest %s",
               NAME, i + 1, switch_to[i], switch_at[i], switch_pulses[i], SWITCH_WINDOW_NS, figure(switch_high[i]),
               figure(switch_low[i]), figure(switch_longest[i] > 0.0 ? switch_longest[i] : 1.0e9));
    if (switches > SWITCH_LIMIT) $display("switch %s: %0d more switches not reported", NAME, switches - SWITCH_LIMIT);
    for (int branch = 0; branch < 2; branch++)
      $display("steady %s select %0d: %0d pulses, high %s to %s, low %s to %s", NAME, branch, steady_pulses[branch],
               figure(steady_high_least[branch]), figure(steady_high_most[branch] > 0.0 ? steady_high_most[branch] : 1.0e9),
               figure(steady_low_least[branch]), figure(steady_low_most[branch] > 0.0 ? steady_low_most[branch] : 1.0e9));
    $display("%s pulse %s", faults == 0 ? "PASS" : "FAIL", NAME);
  end

endmodule
