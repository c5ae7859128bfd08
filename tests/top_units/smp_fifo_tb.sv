// Sample FIFO unit testbench

`timescale 1ns/1ps

module smp_fifo_tb;

  localparam int MAX_SEQ = 4096;
  localparam int DEPTH = 8;
  localparam int POINTER = $clog2(DEPTH) + 1;
  localparam int HOLD_EDGE = 3;
  localparam int PHASES = 32;
  localparam int WRITE_PHASES = 6;

  realtime smp_period;
  realtime core_period;

  logic smp_clk = 1'b0;
  logic core_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_sync_n;
  logic core_rst_sync_n;

  logic        smp_valid = 1'b0;
  logic [27:0] smp_data = '0;
  logic        write_open;
  logic        open_want = 1'b0;
  logic        out_valid;
  logic [27:0] out_data;
  logic        out_ready = 1'b0;
  logic        drop;

  int unsigned seed = 1;
  int errors = 0;
  int cases = 0;

  // Source and sink records of the current case
  int      next_seq;
  int      to_send;
  bit      streaming;
  int      gap = 1;
  int      gap_count;
  realtime captured[MAX_SEQ];
  int      outputs[$];
  realtime output_time[$];
  int      drops_after;
  realtime reset_time;
  realtime release_time;
  realtime open_time;

  // Edge records for the checks of the output register and the pointers
  realtime core_edges[$];
  realtime smp_edges[$];
  realtime last_core_edge;
  realtime last_smp_edge;
  bit      watch_output;
  bit      shown_valid;
  logic [27:0] shown_data;
  int      moved;
  int      torn;
  int      unclocked;

  reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (1'b0),
    .rst_out_n (smp_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  smp_fifo u_dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (1'b0),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .write_open (write_open),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .drop       (drop)
  );

  // Open the write side on a core register, as mode_ctrl does
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= open_want;
    end
  end

  // Clocks
  initial begin
    smp_period = 12.8206ns;
    core_period = 9.6154ns;
    #3.3ns;
    forever begin
      smp_clk = !smp_clk;
      #(smp_period / 2.0);
    end
  end

  initial begin
    forever begin
      core_clk = !core_clk;
      #(core_period / 2.0);
    end
  end

  // Send numbered samples and note the edge that captures each one
  function automatic logic [27:0] pack(int seq);
    logic [13:0] tag;
    tag = 14'(seq);
    return {tag, ~tag};
  endfunction

  always @(posedge smp_clk) begin
    if (smp_valid) begin
      captured[int'(smp_data[27:14])] = $realtime;
    end
    gap_count = streaming ? (gap_count + 1) % gap : 0;
    if ((streaming && gap_count == 0) || to_send > 0) begin
      smp_valid <= 1'b1;
      smp_data <= pack(next_seq);
      next_seq++;
      if (to_send > 0) begin
        to_send--;
      end
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // Take every output and every drop
  always @(posedge core_clk) begin
    if (out_valid && out_ready) begin
      if (out_data[13:0] != ~out_data[27:14]) begin
        errors++;
        $display("ERROR at %0.3f ns: corrupt sample %h", $realtime / 1ns, out_data);
      end
      outputs.push_back(int'(out_data[27:14]));
      output_time.push_back($realtime);
    end
    if (drop && $realtime > reset_time) begin
      drops_after++;
    end
  end

  // Note every core_clk edge and check that it takes the word shown after the
  // edge before, whole
  always @(posedge core_clk) begin
    if (watch_output && (out_valid != shown_valid || (shown_valid && out_data != shown_data))) begin
      torn++;
      if (torn <= 4) begin
        $display("ERROR at %0.3f ns: edge takes out_valid %b, out_data %h after showing %b, %h",
                 $realtime / 1ns, out_valid, out_data, shown_valid, shown_data);
      end
    end
    last_core_edge = $realtime;
    core_edges.push_back($realtime);
    #1ps;
    shown_valid = out_valid;
    shown_data = out_data;
  end

  // The output register may change only at a core_clk edge
  always @(out_valid or out_data) begin
    if (watch_output && $realtime != last_core_edge) begin
      moved++;
      if (moved <= 4) begin
        $display("ERROR at %0.3f ns: out_valid %b, out_data %h changed %0.3f ns after a core_clk edge",
                 $realtime / 1ns, out_valid, out_data, ($realtime - last_core_edge) / 1ns);
      end
    end
  end

  always @(posedge smp_clk) begin
    last_smp_edge = $realtime;
    smp_edges.push_back($realtime);
  end

  // A pointer that the other side samples may change only at its own clock's
  // edges, so a sample reset must clear neither of them between edges
  always @(u_dut.write_gray) begin
    if (watch_output && $realtime != last_smp_edge) begin
      unclocked++;
      if (unclocked <= 4) begin
        $display("ERROR at %0.3f ns: write_gray %b changed %0.3f ns after an smp_clk edge",
                 $realtime / 1ns, u_dut.write_gray, ($realtime - last_smp_edge) / 1ns);
      end
    end
  end

  always @(u_dut.read_gray) begin
    if (watch_output && $realtime != last_core_edge) begin
      unclocked++;
      if (unclocked <= 4) begin
        $display("ERROR at %0.3f ns: read_gray %b changed %0.3f ns after a core_clk edge",
                 $realtime / 1ns, u_dut.read_gray, ($realtime - last_core_edge) / 1ns);
      end
    end
  end

  // Give the nth edge of a record after a time
  function automatic realtime edge_after(ref realtime edges[$], input realtime when, input int n);
    int count;
    count = 0;
    foreach (edges[k]) begin
      if (edges[k] > when) begin
        count++;
        if (count == n) begin
          return edges[k];
        end
      end
    end
    return 1.0e12;
  endfunction

  task automatic smp_cycles(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Bring the FIFO up from a clean reset, as after the first MODE write
  task automatic start_case();
    watch_output = 1'b0;
    streaming = 1'b0;
    gap = 1;
    to_send = 0;
    out_ready = 1'b0;
    open_want = 1'b0;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #100ns;
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #100ns;
    open_want = 1'b1;
    #100ns;
    next_seq = 1;
    for (int s = 0; s < MAX_SEQ; s++) begin
      captured[s] = 0;
    end
    outputs.delete();
    output_time.delete();
    drops_after = 0;
    reset_time = 1.0e12;
    release_time = 1.0e12;
    open_time = 0;
    core_edges.delete();
    smp_edges.delete();
    moved = 0;
    torn = 0;
    unclocked = 0;
  endtask

  // Count the checks of the output register and the pointers into the errors
  task automatic end_watch();
    watch_output = 1'b0;
    errors += moved + torn + unclocked;
  endtask

  // Judge the words around a sample reset
  // Words written before it, whose samples were captured before the last
  // smp_clk edge at the port, may leave only until the synchronizer shows the
  // reset: the edge after its second stage takes the last of them. They leave
  // in order with none skipped. Samples captured from that smp_clk edge up to
  // the third one after the release are dropped and never leave.
  task automatic judge_smp_reset(input string name, input realtime held_edge, input realtime third,
                                 output int early);
    realtime emptied;
    int late;
    int skipped;
    int in_reset;

    emptied = edge_after(core_edges, reset_time, HOLD_EDGE);
    early = 0;
    late = 0;
    skipped = 0;
    in_reset = 0;
    for (int k = 0; k < outputs.size(); k++) begin
      if (captured[outputs[k]] < held_edge) begin
        if (output_time[k] > reset_time) begin
          early++;
        end
        if (output_time[k] > emptied) begin
          late++;
        end
        if (k > 0 && outputs[k] != outputs[k - 1] + 1) begin
          skipped++;
        end
      end
      if (captured[outputs[k]] >= held_edge && captured[outputs[k]] < third) begin
        in_reset++;
      end
      if (k > 0 && outputs[k] <= outputs[k - 1]) begin
        errors++;
        $display("ERROR %s: output %0d after %0d", name, outputs[k], outputs[k - 1]);
      end
    end
    if (late > 0) begin
      errors++;
      $display("ERROR %s: %0d words from before the reset left after the read side was emptied", name, late);
    end
    if (skipped > 0) begin
      errors++;
      $display("ERROR %s: %0d words from before the reset left after a skipped one", name, skipped);
    end
    if (in_reset > 0) begin
      errors++;
      $display("ERROR %s: %0d samples captured before the third smp_clk edge after release were stored",
               name, in_reset);
    end
  endtask

  // Run one reset in mid-traffic
  task automatic run_case(input bit core_kind, input int fill, input int lap);
    realtime hold;
    int first_after;
    int missing;
    int stale;
    int sent_after;
    int expected_extra;
    int early;
    realtime held_edge;
    string name;

    name = $sformatf("%s reset, fill %0d, lap %0d", core_kind ? "core" : "smp", fill, lap);
    start_case();
    watch_output = !core_kind;

    // Move the pointers onto the second lap
    if (lap == 1) begin
      out_ready = 1'b1;
      to_send = DEPTH + DEPTH / 4;
      smp_cycles(DEPTH + DEPTH / 4 + 4);
      #200ns;
    end

    // Fill the FIFO with reads stalled, one more for the output register
    out_ready = 1'b0;
    to_send = fill > 0 ? fill + 1 : 0;
    smp_cycles(fill + 2);
    #150ns;

    // Keep samples coming through the reset; a full FIFO gets them only after it
    expected_extra = 0;
    if (fill < DEPTH) begin
      streaming = 1'b1;
      smp_cycles(2);
      expected_extra = 1;
    end
    #(($urandom() % 10000) * smp_period / 10000.0);

    // Check the fill level and the lap of the read pointer
    if (POINTER'(u_dut.write_bin - u_dut.read_bin) < POINTER'(fill)
        || POINTER'(u_dut.write_bin - u_dut.read_bin) > POINTER'(fill + 2)
        || u_dut.read_bin[POINTER-1] != 1'(lap)) begin
      errors++;
      $display("ERROR %s: FIFO holds %0d on lap %0d before the reset", name,
               POINTER'(u_dut.write_bin - u_dut.read_bin), u_dut.read_bin[POINTER-1]);
    end
    reset_time = $realtime;
    held_edge = last_smp_edge;
    if (core_kind) begin
      core_rst_n = 1'b0;
      open_want = 1'b0;
    end else begin
      smp_rst_n = 1'b0;
    end
    streaming = 1'b1;
    hold = (20 + $urandom() % 130) * 1ns;
    #hold;

    // Release the port away from smp_clk edges, so that the third edge after it is known
    if ($realtime - last_smp_edge < 5ps || last_smp_edge + smp_period - $realtime < 5ps) begin
      #1ns;
    end
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_time = $realtime;

    // Note the sample taken in the first cycle after release
    @(posedge smp_clk);
    first_after = int'(smp_data[27:14]);

    // Resume reads, and reopen the write side after a core reset
    #(($urandom() % 50) * 1ns);
    out_ready = 1'b1;
    if (core_kind) begin
      #100ns;
      open_want = 1'b1;
      open_time = $realtime;
    end
    smp_cycles(60);
    streaming = 1'b0;
    #400ns;

    // No output may come from before a core reset, and none may repeat
    end_watch();
    early = 0;
    if (core_kind) begin
      stale = 0;
      for (int k = 0; k < outputs.size(); k++) begin
        if (output_time[k] > reset_time && captured[outputs[k]] < reset_time) begin
          stale++;
        end
        if (k > 0 && outputs[k] <= outputs[k - 1]) begin
          errors++;
          $display("ERROR %s: output %0d after %0d", name, outputs[k], outputs[k - 1]);
        end
      end
      if (stale > 0) begin
        errors++;
        $display("ERROR %s: %0d outputs written before the reset", name, stale);
      end
    end else begin
      judge_smp_reset(name, held_edge, edge_after(smp_edges, release_time, 3), early);
    end

    // Account for every sample captured after the reset
    sent_after = 0;
    missing = 0;
    for (int s = 1; s < next_seq; s++) begin
      bit seen_out;
      if (captured[s] > reset_time) begin
        sent_after++;
      end
      seen_out = 1'b0;
      foreach (outputs[k]) begin
        if (outputs[k] == s) begin
          seen_out = 1'b1;
        end
      end
      if (core_kind && captured[s] > open_time + 4 * smp_period && captured[s] > 0 && !seen_out) begin
        missing++;
      end
      if (core_kind && captured[s] > reset_time && captured[s] < open_time && seen_out) begin
        errors++;
        $display("ERROR %s: sample %0d taken while the write side was closed", name, s);
      end
    end

    if (core_kind) begin
      if (missing > 0) begin
        errors++;
        $display("ERROR %s: %0d samples lost after the write side reopened", name, missing);
      end
      if (drops_after != 0) begin
        errors++;
        $display("ERROR %s: %0d drops counted while closed", name, drops_after);
      end
    end else begin
      int after_out;
      after_out = 0;
      foreach (outputs[k]) begin
        if (captured[outputs[k]] > reset_time) begin
          after_out++;
        end
      end
      if (after_out + drops_after != sent_after + expected_extra) begin
        errors++;
        $display("ERROR %s: %0d sent after the reset, %0d out and %0d dropped", name,
                 sent_after, after_out, drops_after);
      end
    end

    cases++;
    $display("%s: %0d outputs, %0d earlier words taken after it, %0d drops counted, first sample after release %s, %0d errors so far",
             name, outputs.size(), early, drops_after,
             first_after inside {outputs} ? "stored" : (core_kind ? "ignored" : "dropped"), errors);
  endtask

  // Assert the sample reset at one phase of core_clk, with samples flowing and
  // reads always on, as at the top
  // The phase is a share of the core_clk period after an edge at which out_valid
  // rises, and the shift moves the assertion by a few ps, at least 1 ps clear of
  // either edge. Or the port falls the shift after an smp_clk edge that writes,
  // at least 5 ps clear of core_clk edges, so that the last word before the
  // reset lands while the read side learns of it. The port is held for 1 ns
  // where no smp_clk edge falls in it, past one or two smp_clk edges, or past
  // five to nine. Samples come in every smp_clk cycle, or in every fifth, near
  // the top's rate, which leaves the FIFO mostly empty.
  task automatic run_phase(input bit after_write, input real phase, input int shift_ps, input int pulse,
                           input int every);
    int period_ps;
    int offset_ps;
    realtime chosen;
    realtime target;
    realtime next_smp;
    realtime next_core;
    realtime held_edge;
    realtime third;
    int early;
    int missing;
    int expected_drops;
    int first_stored;
    string length;
    string first;
    string name;

    start_case();
    watch_output = 1'b1;
    out_ready = 1'b1;
    gap = every;
    streaming = 1'b1;
    smp_cycles(20);

    // Take an edge at which out_valid rises, keeping clear of smp_clk edges,
    // or an smp_clk edge, keeping clear of core_clk edges
    forever begin
      if (after_write) begin
        @(posedge smp_clk);
        chosen = $realtime;
        period_ps = int'(smp_period / 1ps);
        offset_ps = shift_ps;
        target = chosen + offset_ps * 1ps;
        next_core = last_core_edge + core_period;
        while (next_core < target) begin
          next_core += core_period;
        end
        if (target - (next_core - core_period) > 5ps && next_core - target > 5ps) begin
          break;
        end
      end else begin
        @(posedge out_valid);
        chosen = $realtime;
        period_ps = int'((core_edges[$] - core_edges[$ - 1]) / 1ps);
        offset_ps = int'(phase * period_ps) + shift_ps;
        offset_ps = offset_ps < 1 ? 1 : (offset_ps > period_ps - 1 ? period_ps - 1 : offset_ps);
        target = chosen + offset_ps * 1ps;
        next_smp = last_smp_edge + smp_period;
        if (target - last_smp_edge > 5ps && (target < next_smp - 5ps || target > next_smp + 5ps)) begin
          break;
        end
      end
    end
    length = pulse == 0 ? "short" : (pulse == 1 ? "medium" : "long");
    if (after_write) begin
      name = $sformatf("smp reset %0d ps after an smp_clk edge that writes (%0d ps before the next core_clk edge), %s pulse, samples every %0d cycles",
                       offset_ps, int'((next_core - target) / 1ps), length, every);
    end else begin
      name = $sformatf("smp reset %0d ps after a core_clk edge with out_valid high (%0d ps before the next), %s pulse, samples every %0d cycles",
                       offset_ps, period_ps - offset_ps, length, every);
    end
    #(offset_ps * 1ps);
    reset_time = $realtime;
    held_edge = last_smp_edge;
    smp_rst_n = 1'b0;

    // Release the port away from smp_clk edges
    next_smp = last_smp_edge + smp_period;
    if (pulse == 0 && next_smp - $realtime > 1.5ns) begin
      #1ns;
    end else begin
      repeat (pulse == 2 ? 5 + $urandom() % 5 : 1 + $urandom() % 2) @(posedge smp_clk);
      #((10 + $urandom() % 80) * smp_period / 100.0);
    end
    smp_rst_n = 1'b1;
    release_time = $realtime;

    // Note the third smp_clk edge after the port, whose sample is the first kept
    repeat (3) @(posedge smp_clk);
    third = $realtime;
    smp_cycles(40);
    streaming = 1'b0;
    #400ns;
    end_watch();

    // Judge the words around the reset and find the first one after it
    judge_smp_reset(name, held_edge, third, early);
    first_stored = 0;
    foreach (outputs[k]) begin
      if (first_stored == 0 && captured[outputs[k]] >= held_edge) begin
        first_stored = outputs[k];
      end
    end

    // Require a drop for every sample from the one in the input register to the
    // third edge
    expected_drops = 0;
    missing = 0;
    for (int seq = 1; seq < next_seq; seq++) begin
      if (captured[seq] >= held_edge && captured[seq] < third) begin
        expected_drops++;
      end
      if (captured[seq] >= third && !(seq inside {outputs})) begin
        missing++;
      end
    end
    if (drops_after != expected_drops) begin
      errors++;
      $display("ERROR %s: %0d drops counted for %0d samples captured in the reset", name, drops_after,
               expected_drops);
    end
    if (missing > 0 || first_stored == 0) begin
      errors++;
      $display("ERROR %s: %0d samples lost after the third smp_clk edge, first stored sample %0d captured at %0.3f ns, third edge at %0.3f ns",
               name, missing, first_stored, captured[first_stored] / 1ns, third / 1ns);
    end

    cases++;
    first = captured[first_stored] == third ? "at" : "after";
    $display("%s: %0d earlier words taken after it, %0d drops counted, first stored sample captured %s the third smp_clk edge, %0d errors so far",
             name, early, drops_after, first, errors);
  endtask

  // Stream at full rate with reads always on, as at the top
  // The depth rests on this: an entry waits only for the pointer
  // synchronizer, so the FIFO never holds more than half its depth.
  task automatic run_steady(input realtime smp_step, input realtime core_step, input string name);
    int most;
    int held;

    smp_period = smp_step;
    core_period = core_step;
    start_case();
    out_ready = 1'b1;
    reset_time = 0;
    drops_after = 0;
    streaming = 1'b1;
    most = 0;
    repeat (400) begin
      @(posedge core_clk);
      held = int'(POINTER'(u_dut.write_bin - u_dut.read_bin)) + int'(out_valid);
      if (held > most) begin
        most = held;
      end
    end
    streaming = 1'b0;
    #400ns;

    if (most > DEPTH / 2) begin
      errors++;
      $display("ERROR steady %s: FIFO held %0d", name, most);
    end
    if (drops_after != 0 || outputs.size() != next_seq - 1) begin
      errors++;
      $display("ERROR steady %s: %0d of %0d samples out, %0d drops", name, outputs.size(), next_seq - 1, drops_after);
    end
    for (int k = 0; k < outputs.size(); k++) begin
      if (outputs[k] != k + 1) begin
        errors++;
        $display("ERROR steady %s: output %0d is sample %0d", name, k, outputs[k]);
        break;
      end
    end
    cases++;
    $display("steady %s: %0d outputs, at most %0d held, %0d errors so far", name, outputs.size(), most, errors);
  endtask

  // Stop a bench that hangs
  initial begin
    #2ms;
    $display("FAIL smp_fifo bench: no end after 2 ms, %0d errors in %0d cases", errors, cases);
    $finish;
  end

  initial begin
    int fills[3] = '{0, DEPTH / 2 + 1, DEPTH};
    int near[6] = '{1, 10, 100, -100, -10, -1};
    int after[WRITE_PHASES] = '{1, 10, 100, 1000, 3000, 6000};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Modes N and H, then the mode H sample clock against the mode N core
    // clock, the nearest pair, as before a switch to H
    for (int mode = 0; mode < 3; mode++) begin
      if (mode == 1) begin
        smp_period = 10.6838ns;
        core_period = 8.0128ns;
      end else if (mode == 2) begin
        smp_period = 10.6838ns;
        core_period = 9.6154ns;
      end
      $display("%s", mode == 0 ? "mode N" : (mode == 1 ? "mode H" : "sample H, core N"));
      if (mode < 2) begin
        for (int kind = 0; kind < 2; kind++) begin
          foreach (fills[f]) begin
            for (int lap = 0; lap < 2; lap++) begin
              run_case(kind == 1, fills[f], lap);
            end
          end
        end
      end

      // Reset the sample side around core_clk edges and across the period
      foreach (near[n]) begin
        run_phase(1'b0, near[n] > 0 ? 0.0 : 1.0, near[n], n % 3, 1);
        run_phase(1'b0, near[n] > 0 ? 0.0 : 1.0, near[n], (n + 1) % 3, 5);
      end
      for (int p = 0; p < PHASES - 2 * $size(near); p++) begin
        run_phase(1'b0, (p + ($urandom() % 1000) / 1000.0) / (PHASES - 2 * $size(near)), 0, p % 3,
                  p % 2 == 0 ? 1 : 5);
      end

      // Reset it just after a write, with the shortest pulses first
      foreach (after[n]) begin
        run_phase(1'b1, 0.0, after[n], n < WRITE_PHASES / 2 ? 0 : n % 3, 1);
      end
    end

    // Sample clock of mode H against core_clk of mode N, as before a switch to H
    run_steady(12.8206ns, 9.6154ns, "mode N");
    run_steady(10.6838ns, 8.0128ns, "mode H");
    run_steady(10.6838ns, 9.6154ns, "sample H, core N");

    if (errors == 0 && cases == 27 + 3 * (PHASES + WRITE_PHASES)) begin
      $display("PASS smp_fifo bench: %0d cases", cases);
    end else begin
      $display("FAIL smp_fifo bench: %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
