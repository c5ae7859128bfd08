// Clock control unit testbench

`timescale 1ns/1ps

module clk_ctrl_tb;

  localparam realtime MIN_PULSE = 4.006ns;
  localparam realtime MIN_CFG_PHASE = 8.0115ns;
  localparam realtime PERIOD_CORE_N = 9.6154ns;
  localparam realtime PERIOD_CORE_H = 8.0128ns;
  localparam realtime PERIOD_SMP_N = 12.8206ns;
  localparam realtime PERIOD_SMP_H = 10.6838ns;
  localparam int RESET_TRIALS = 50;
  localparam int SLOT = 3000;
  localparam int CORE_OFFSETS = 120;
  localparam realtime CORE_STEP = 0.5ns;
  localparam int SMP_OFFSETS = 80;
  localparam realtime SMP_STEP = 1.0ns;
  localparam int NEAR_OFFSETS = 51;
  localparam realtime NEAR_FIRST = 4.5ns;
  localparam realtime NEAR_STEP = 0.1ns;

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
  logic select_rst_n;
  logic core_on_n;
  logic core_on_h;
  logic smp_on_n;
  logic smp_on_h;
  logic core_select_h;
  logic smp_select_h;

  // Slot timer and mode control, driven as the register file and steering do
  logic [16:0] slot_cycles_n = 17'(SLOT);
  logic [16:0] slot_cycles_h = 17'(SLOT);
  logic [3:0]  frame_slots = 4'd1;
  logic        ref_write = 1'b0;
  logic        mode_write = 1'b0;
  logic        mode_target = 1'b0;
  logic [15:0] mode_frame = '0;
  logic        frame_write = 1'b0;
  logic [15:0] frame_value = '0;
  logic        ref_frame_start = 1'b0;
  logic        write_open;
  logic        timer_loaded;
  logic        parity_near;
  logic        in_window;
  logic        after_switch;
  logic [2:0]  near_slot;
  logic [15:0] near_frame;
  logic        near_mode;
  logic [16:0] slot_length;
  logic [31:0] mode_status;
  logic [2:0]  timeslot;
  logic [15:0] frame;

  int unsigned seed = 1;
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  // Both units are connected by name, so that the bench also builds against
  // units without the select reset and the core enable copies.
  clk_ctrl u_dut (.*);

  mode_ctrl u_mode (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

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
  // A cfg_clk phase is one core_clk period, so it must last two shortest
  // pulses.
  realtime last_edge[3];
  realtime rises[3][9];
  realtime shortest[3];

  function automatic void check_pulse(int index, logic level);
    string names[3] = '{"core_clk", "smp_clk", "cfg_clk"};
    realtime bound;
    bound = index == 2 ? MIN_CFG_PHASE : MIN_PULSE;
    if (checking) begin
      checked++;
      if ($realtime - last_edge[index] < shortest[index]) begin
        shortest[index] = $realtime - last_edge[index];
      end
      if ($realtime - last_edge[index] < bound - 0.001ns) begin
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

  // Check that no mux runs both branches at once
  function automatic void check_branches(string name, logic enable_n, logic enable_h);
    if (checking && enable_n === 1'b1 && enable_h === 1'b1) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0.3f ns: both branches of the %s mux enabled", $realtime / 1ns, name);
      end
    end
  endfunction

  always @(u_dut.core_enable_n or u_dut.core_enable_h) begin
    check_branches("core_clk", u_dut.core_enable_n, u_dut.core_enable_h);
  end

  always @(u_dut.smp_enable_n or u_dut.smp_enable_h) begin
    check_branches("smp_clk", u_dut.smp_enable_n, u_dut.smp_enable_h);
  end

  // Release the selects only with a synchronized reset
  // While core_rst_sync_n and cfg_rst_sync_n are both low, select_rst_n is the
  // inverted select_clear alone, so a rise of select_rst_n there is a fall of
  // select_clear, which the constraints take to release nothing. The check is
  // made at the port because units from before select_clear lack the
  // register, and the bench must build against them too. The first value at
  // time 0 is no release.
  int select_releases = 0;

  always @(posedge select_rst_n) begin
    if ($realtime > 0) begin
      if (core_rst_sync_n === 1'b0 && cfg_rst_sync_n === 1'b0) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR at %0.3f ns: select_rst_n released while core_rst_sync_n and cfg_rst_sync_n are both low",
                   $realtime / 1ns);
        end
      end else begin
        select_releases++;
      end
    end
  end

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

  // Pulse a strobe of mode_ctrl for one core_clk cycle
  task automatic write_mode(input bit mode_h, input logic [15:0] switch_frame);
    @(posedge core_clk);
    #0.1ns;
    mode_target = mode_h;
    mode_frame = switch_frame;
    mode_write = 1'b1;
    @(posedge core_clk);
    #0.1ns;
    mode_write = 1'b0;
  endtask

  task automatic load_timer();
    @(posedge core_clk);
    #0.1ns;
    ref_frame_start = 1'b1;
    @(posedge core_clk);
    #0.1ns;
    ref_frame_start = 1'b0;
  endtask

  // Start the mode after a core reset with the first MODE write
  task automatic start_mode(input bit mode_h);
    write_mode(mode_h, 16'd0);
    #400ns;
    expect_modes(mode_h, mode_h, "first MODE write");
  endtask

  // Ask for a switch at the next frame, early in a slot
  task automatic request_switch(input bit mode_h);
    if (!timer_loaded) begin
      load_timer();
    end else begin
      @(frame);
    end
    write_mode(mode_h, frame + 16'd1);
    @(posedge core_clk);
    if (mode_status[10:9] != 2'b01) begin
      errors++;
      $display("ERROR at %0.3f ns: MODE write for a switch to %s not taken, MODE reads %08h", $realtime / 1ns,
               mode_h ? "H" : "N", mode_status);
    end
  endtask

  // Switch as mode_ctrl does: the sample clock first, the core clock at the boundary
  task automatic switch_to(input bit mode_h);
    request_switch(mode_h);
    @(frame);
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
      expect_modes(1'b0, 1'b0, "after core reset");
      start_mode(mode_h);
    end else begin
      expect_modes(mode_h, mode_h, "after reset");
    end
  endtask

  // Assert core_rst_n at an offset after a select rises in a switch from N to H
  // The core select rises at the switching boundary and the sample select 384
  // cycles before it. The reset comes within the handover that follows and is
  // held 100 to 200 ns, or else 20 to 60 ns with the first MODE write naming H
  // straight after its release, while the muxes may still be handing back.
  int faulty_trials = 0;

  task automatic handover_reset(input bit at_smp, input bit quick, input realtime offset);
    realtime hold;
    int errors_before;
    string mux;
    mux = at_smp ? "smp_clk" : "core_clk";
    errors_before = errors;
    request_switch(1'b1);
    if (at_smp) begin
      @(posedge smp_select_h);
    end else begin
      @(posedge core_select_h);
    end
    #offset;
    core_rst_n = 1'b0;
    hold = quick ? (20 + $urandom() % 41) * 1ns : (100 + $urandom() % 101) * 1ns;
    #hold;
    core_rst_n = 1'b1;
    if (quick) begin
      @(posedge core_rst_sync_n);
      write_mode(1'b1, 16'd0);
      #400ns;
      expect_modes(1'b1, 1'b1, $sformatf("after a core reset %0.2f ns into the %s handover and a MODE write",
                                         offset / 1ns, mux));
      core_rst_n = 1'b0;
      #200ns;
      core_rst_n = 1'b1;
    end
    #300ns;
    expect_modes(1'b0, 1'b0, $sformatf("after a core reset %0.2f ns into the %s handover", offset / 1ns, mux));
    if (errors != errors_before) begin
      faulty_trials++;
      $display("%s handover: core reset %0.2f ns after the select, held %0.0f ns: %0d errors", mux, offset / 1ns,
               hold / 1ns, errors - errors_before);
    end
    start_mode(1'b0);
  endtask

  task automatic handover_sweep(input bit at_smp, input bit quick, input int count, input realtime step);
    string mux;
    string kind;
    mux = at_smp ? "smp_clk" : "core_clk";
    kind = quick ? ", short, then MODE H" : "";
    faulty_trials = 0;
    for (int k = 0; k < count; k++) begin
      handover_reset(at_smp, quick, k * step);
    end
    $display("%s handover: %0d core resets from 0 to %0.1f ns after the select%s, %0d with a fault", mux, count,
             (count - 1) * step / 1ns, kind, faulty_trials);
  endtask

  // Assert core_rst_n and cfg_rst_n together at an offset after a select changes
  // The two resets come within 1 ns of each other, in either order, and are
  // held 200 to 300 ns. core_rst_n is released first and cfg_rst_n 300 ns
  // later. The selects are cleared during the hold, and the muxes must hand
  // back to mode N without a short pulse, as under a core reset alone.
  task automatic joint_reset(input bit mode_h, input bit at_smp, input realtime offset);
    realtime skew;
    realtime hold;
    int errors_before;
    string step;
    step = $sformatf("core and cfg reset %0.2f ns into the %s handover to %s", offset / 1ns,
                     at_smp ? "smp_clk" : "core_clk", mode_h ? "H" : "N");
    errors_before = errors;
    request_switch(mode_h);
    if (at_smp) begin
      wait (smp_select_h == mode_h);
    end else begin
      wait (core_select_h == mode_h);
    end
    #offset;

    // Assert both resets, either one first
    skew = ($urandom() % 1001) * 1ps;
    if ($urandom() % 2 == 0) begin
      core_rst_n = 1'b0;
      #skew;
      cfg_rst_n = 1'b0;
    end else begin
      cfg_rst_n = 1'b0;
      #skew;
      core_rst_n = 1'b0;
    end
    hold = (200 + $urandom() % 101) * 1ns;
    #(hold - skew);

    // Require the selects cleared and the core mux in mode N by the release
    if (select_rst_n !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f ns: %s: selects not cleared after %0.0f ns", $realtime / 1ns, step, hold / 1ns);
    end
    if (period_of(0) < PERIOD_CORE_N - 0.01ns || period_of(0) > PERIOD_CORE_N + 0.01ns) begin
      errors++;
      $display("ERROR at %0.3f ns: %s: core_clk period %0.3f ns at the end of the reset", $realtime / 1ns, step,
               period_of(0) / 1ns);
    end

    // Release core_rst_n, then cfg_rst_n
    core_rst_n = 1'b1;
    #300ns;
    cfg_rst_n = 1'b1;
    #300ns;
    expect_modes(1'b0, 1'b0, $sformatf("after a %s", step));
    if (errors != errors_before) begin
      faulty_trials++;
      $display("%s, held %0.0f ns: %0d errors", step, hold / 1ns, errors - errors_before);
    end

    // Write MODE again for the next switch
    start_mode(!mode_h);
  endtask

  task automatic joint_sweep(input bit mode_h, input bit at_smp, input int count, input realtime first,
                             input realtime step);
    faulty_trials = 0;
    shortest = '{1us, 1us, 1us};
    for (int k = 0; k < count; k++) begin
      joint_reset(mode_h, at_smp, first + k * step);
    end
    $display("%s handover to %s: %0d core and cfg resets from %0.1f to %0.1f ns after the select, %0d with a fault",
             at_smp ? "smp_clk" : "core_clk", mode_h ? "H" : "N", count, first / 1ns, (first + (count - 1) * step) / 1ns,
             faulty_trials);
    $display("  shortest pulses: core_clk %0.3f ns, smp_clk %0.3f ns, cfg_clk %0.3f ns", shortest[0] / 1ns,
             shortest[1] / 1ns, shortest[2] / 1ns);
  endtask

  // Stop a bench that waits for a select or a boundary that never comes
  initial begin
    #50ms;
    $display("FAIL clk_ctrl bench: still running after 50 ms, %0d errors", errors);
    $finish;
  end

  initial begin
    string names[3] = '{"core_rst_n", "smp_rst_n", "cfg_rst_n"};

    // Start from power-up with every reset asserted
    // The selects must be cleared before the resets end.
    #200ns;
    if (select_rst_n !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f ns: selects not cleared by the power-up reset", $realtime / 1ns);
    end
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #300ns;
    checking = 1'b1;
    expect_modes(1'b0, 1'b0, "power-up");
    $display("power-up: both muxes in mode N");

    // Switch N, H, N and back to H
    start_mode(1'b0);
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

    // Core resets in the handovers of a switch from N to H
    core_rst_n = 1'b0;
    #200ns;
    core_rst_n = 1'b1;
    #300ns;
    start_mode(1'b0);
    handover_sweep(1'b0, 1'b0, CORE_OFFSETS, CORE_STEP);
    handover_sweep(1'b1, 1'b0, SMP_OFFSETS, SMP_STEP);
    handover_sweep(1'b0, 1'b1, CORE_OFFSETS / 2, 2 * CORE_STEP);
    handover_sweep(1'b1, 1'b1, SMP_OFFSETS / 2, 2 * SMP_STEP);

    // Core and cfg resets together in the handovers of both switches
    joint_sweep(1'b1, 1'b0, NEAR_OFFSETS, NEAR_FIRST, NEAR_STEP);
    joint_sweep(1'b1, 1'b0, 121, 0ns, 0.5ns);
    joint_sweep(1'b1, 1'b1, 161, 0ns, 0.5ns);
    switch_to(1'b1);
    joint_sweep(1'b0, 1'b0, 31, 0ns, 2ns);
    joint_sweep(1'b0, 1'b1, 41, 0ns, 2ns);

    // Require releases of the selects, or the release check did not run
    if (select_releases == 0) begin
      errors++;
      $display("ERROR: select_rst_n never released, so its release was not checked");
    end
    $display("select_rst_n: %0d releases, %0d errors", select_releases, errors);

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
