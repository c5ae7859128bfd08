// Clock control unit testbench

`timescale 1ns/1ps

module clk_ctrl_tb;

  localparam realtime MIN_PULSE = 4.006ns;
  localparam realtime PERIOD_CORE_N = 9.6154ns;
  localparam realtime PERIOD_CORE_H = 8.0128ns;
  localparam realtime PERIOD_SMP_N = 12.8206ns;
  localparam realtime PERIOD_SMP_H = 10.6838ns;
  localparam int RESET_TRIALS = 50;

  logic core_clk_n = 1'b0;
  logic core_clk_h = 1'b0;
  logic smp_clk_n = 1'b0;
  logic smp_clk_h = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic core_clk;
  logic smp_clk;
  logic cfg_clk;
  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  logic cfg_rst_sync_n;
  logic smp_on_n;
  logic smp_on_h;

  // Mode wanted by the bench, taken by the select registers as mode_ctrl does
  logic want_core_h = 1'b0;
  logic want_smp_h = 1'b0;
  logic core_select_h;
  logic smp_select_h;

  int unsigned seed = 1;
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  clk_ctrl u_dut (
    .core_clk_n      (core_clk_n),
    .core_clk_h      (core_clk_h),
    .smp_clk_n       (smp_clk_n),
    .smp_clk_h       (smp_clk_h),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_select_h   (core_select_h),
    .smp_select_h    (smp_select_h),
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .smp_rst_sync_n  (smp_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .smp_on_n        (smp_on_n),
    .smp_on_h        (smp_on_h)
  );

  // Select registers on the core reset, as in mode_ctrl
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_select_h <= 1'b0;
      smp_select_h <= 1'b0;
    end else begin
      core_select_h <= want_core_h;
      smp_select_h <= want_smp_h;
    end
  end

  // Run the four sources from random phases
  realtime phase[4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase[0] = ($urandom(seed) % 10000) * PERIOD_CORE_N / 10000.0;
    phase[1] = ($urandom() % 10000) * PERIOD_CORE_H / 10000.0;
    phase[2] = ($urandom() % 10000) * PERIOD_SMP_N / 10000.0;
    phase[3] = ($urandom() % 10000) * PERIOD_SMP_H / 10000.0;
  end

  initial begin
    #1ps;
    #(phase[0]);
    forever begin
      core_clk_n = !core_clk_n;
      #(PERIOD_CORE_N / 2.0);
    end
  end

  initial begin
    #1ps;
    #(phase[1]);
    forever begin
      core_clk_h = !core_clk_h;
      #(PERIOD_CORE_H / 2.0);
    end
  end

  initial begin
    #1ps;
    #(phase[2]);
    forever begin
      smp_clk_n = !smp_clk_n;
      #(PERIOD_SMP_N / 2.0);
    end
  end

  initial begin
    #1ps;
    #(phase[3]);
    forever begin
      smp_clk_h = !smp_clk_h;
      #(PERIOD_SMP_H / 2.0);
    end
  end

  // Check every pulse at the three outputs
  realtime last_edge[3];
  realtime rises[3][9];

  function automatic void check_pulse(int index, logic level);
    string names[3] = '{"core_clk", "smp_clk", "cfg_clk"};
    if (checking) begin
      checked++;
      if ($realtime - last_edge[index] < MIN_PULSE - 0.001ns) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR at %0.3f ns: %s %s pulse of %0.3f ns", $realtime / 1ns, names[index],
                   level ? "low" : "high", ($realtime - last_edge[index]) / 1ns);
        end
      end
    end
    last_edge[index] = $realtime;
    if (level) begin
      for (int k = 0; k < 8; k++) begin
        rises[index][k] = rises[index][k + 1];
      end
      rises[index][8] = $realtime;
    end
  endfunction

  always @(core_clk) check_pulse(0, core_clk);
  always @(smp_clk) check_pulse(1, smp_clk);
  always @(cfg_clk) check_pulse(2, cfg_clk);

  // Compare the recent periods of the outputs with the wanted modes
  function automatic realtime period_of(int index);
    return (rises[index][8] - rises[index][0]) / 8.0;
  endfunction

  task automatic expect_modes(input bit core_h, input bit smp_h, input string step);
    realtime core_want;
    realtime smp_want;
    realtime core_period;
    realtime smp_period;
    realtime cfg_period;
    core_want = core_h ? PERIOD_CORE_H : PERIOD_CORE_N;
    smp_want = smp_h ? PERIOD_SMP_H : PERIOD_SMP_N;
    #250ns;
    core_period = period_of(0);
    smp_period = period_of(1);
    cfg_period = period_of(2);
    if (core_period < core_want - 0.01ns || core_period > core_want + 0.01ns
        || smp_period < smp_want - 0.01ns || smp_period > smp_want + 0.01ns
        || cfg_period < 2 * core_want - 0.02ns || cfg_period > 2 * core_want + 0.02ns) begin
      errors++;
      $display("ERROR at %0.3f ns: %s: periods core %0.3f smp %0.3f cfg %0.3f ns", $realtime / 1ns, step,
               core_period / 1ns, smp_period / 1ns, cfg_period / 1ns);
    end
  endtask

  // Switch as mode_ctrl does: the sample clock first, the core clock later
  task automatic switch_to(input bit mode_h);
    want_smp_h = mode_h;
    #400ns;
    want_core_h = mode_h;
    #400ns;
    expect_modes(mode_h, mode_h, mode_h ? "switch to H" : "switch to N");
  endtask

  // Count cfg_clk edges to see it run through a reset
  int cfg_edges = 0;

  always @(posedge cfg_clk) cfg_edges++;

  // Assert one reset at a random phase, for a random time
  task automatic pulse_reset(input int which, input bit mode_h);
    realtime hold;
    int edges_before;
    #(($urandom() % 40000) * 1ps);
    hold = (1 + $urandom() % 200) * 1ns;
    case (which)
      0: core_rst_n = 1'b0;
      1: smp_rst_n = 1'b0;
      default: cfg_rst_n = 1'b0;
    endcase
    edges_before = cfg_edges;
    #hold;

    // The core mux must be back in mode N before the reset ends
    if (which == 0 && hold >= 150ns
        && (period_of(0) < PERIOD_CORE_N - 0.01ns || period_of(0) > PERIOD_CORE_N + 0.01ns)) begin
      errors++;
      $display("ERROR at %0.3f ns: core_clk period %0.3f ns at the end of a core reset", $realtime / 1ns,
               period_of(0) / 1ns);
    end
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (hold > 60ns && cfg_edges - edges_before < 2) begin
      errors++;
      $display("ERROR at %0.3f ns: cfg_clk stopped during a reset of %0.1f ns", $realtime / 1ns, hold / 1ns);
    end
    #300ns;

    // A core reset hands both muxes back to mode N
    if (which == 0) begin
      want_core_h = 1'b0;
      want_smp_h = 1'b0;
      expect_modes(1'b0, 1'b0, "after core reset");
      if (mode_h) begin
        switch_to(1'b1);
      end
    end else begin
      expect_modes(mode_h, mode_h, "after reset");
    end
  endtask

  initial begin
    string names[3] = '{"core_rst_n", "smp_rst_n", "cfg_rst_n"};

    // Start from power-up with every reset asserted
    #200ns;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #300ns;
    checking = 1'b1;
    expect_modes(1'b0, 1'b0, "power-up");
    $display("power-up: both muxes in mode N");

    // Switch N, H, N and back to H
    switch_to(1'b1);
    switch_to(1'b0);
    switch_to(1'b1);
    switch_to(1'b0);
    $display("switches N-H-N-H-N done, %0d edges checked", checked);

    // Each reset at random phases in each mode
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1) begin
        switch_to(1'b1);
      end
      for (int which = 0; which < 3; which++) begin
        for (int trial = 0; trial < RESET_TRIALS; trial++) begin
          pulse_reset(which, mode == 1);
        end
        $display("mode %s: %0d x %s done, %0d edges checked, %0d errors",
                 mode == 1 ? "H" : "N", RESET_TRIALS, names[which], checked, errors);
      end
    end

    // Hand all three outputs to scan_clk in test mode
    checking = 1'b0;
    test_mode = 1'b1;
    #100ns;
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      scan_clk = !scan_clk;
      #1ns;
      if (core_clk !== scan_clk || smp_clk !== scan_clk || cfg_clk !== scan_clk) begin
        errors++;
        $display("ERROR at %0.3f ns: test mode gives core %b smp %b cfg %b for scan_clk %b", $realtime / 1ns,
                 core_clk, smp_clk, cfg_clk, scan_clk);
      end
      #19ns;
    end
    $display("test mode: 40 scan_clk edges at every output, %0d errors", errors);

    if (errors == 0 && checked > 10000) begin
      $display("PASS clk_ctrl bench: %0d edges checked", checked);
    end else begin
      $display("FAIL clk_ctrl bench: %0d errors in %0d edges", errors, checked);
    end
    $finish;
  end

endmodule
