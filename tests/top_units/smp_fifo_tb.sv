// Sample FIFO unit testbench

`timescale 1ns/1ps

module smp_fifo_tb;

  localparam int MAX_SEQ = 4096;
  localparam int DEPTH = 8;
  localparam int POINTER = $clog2(DEPTH) + 1;
  localparam int HOLD_EDGE = 3;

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
  realtime captured[MAX_SEQ];
  int      outputs[$];
  realtime output_time[$];
  int      drops_after;
  realtime reset_time;
  realtime release_time;
  realtime open_time;
  realtime core_edges[$];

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
    if (streaming || to_send > 0) begin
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

  // Note every core_clk edge
  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
  end

  // Give the nth core_clk edge after a time
  function automatic realtime core_edge_after(realtime when, int n);
    int count;
    count = 0;
    foreach (core_edges[k]) begin
      if (core_edges[k] > when) begin
        count++;
        if (count == n) begin
          return core_edges[k];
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
    streaming = 1'b0;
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
  endtask

  // Run one reset in mid-traffic
  task automatic run_case(input bit core_kind, input int fill, input int lap);
    realtime hold;
    int first_after;
    int missing;
    int stale;
    int sent_after;
    int expected_extra;
    realtime emptied;
    string name;

    name = $sformatf("%s reset, fill %0d, lap %0d", core_kind ? "core" : "smp", fill, lap);
    start_case();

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
    if (core_kind) begin
      core_rst_n = 1'b0;
      open_want = 1'b0;
    end else begin
      smp_rst_n = 1'b0;
    end
    streaming = 1'b1;
    hold = (20 + $urandom() % 130) * 1ns;
    #hold;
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

    // No output may come from before the reset once the read side is emptied,
    // at once for a core reset and at the third core_clk edge for a sample
    // reset, and none may repeat
    emptied = core_kind ? reset_time : core_edge_after(reset_time, HOLD_EDGE);
    stale = 0;
    for (int k = 0; k < outputs.size(); k++) begin
      if (output_time[k] > emptied && captured[outputs[k]] < reset_time) begin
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
    $display("%s: %0d outputs, %0d drops counted, first sample after release %s, %0d errors so far",
             name, outputs.size(), drops_after,
             first_after inside {outputs} ? "stored" : (core_kind ? "ignored" : "dropped"), errors);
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

  initial begin
    int fills[3] = '{0, DEPTH / 2 + 1, DEPTH};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1) begin
        smp_period = 10.6838ns;
        core_period = 8.0128ns;
      end
      $display("mode %s", mode == 1 ? "H" : "N");
      for (int kind = 0; kind < 2; kind++) begin
        foreach (fills[f]) begin
          for (int lap = 0; lap < 2; lap++) begin
            run_case(kind == 1, fills[f], lap);
          end
        end
      end
    end

    // Sample clock of mode H against core_clk of mode N, as before a switch to H
    run_steady(12.8206ns, 9.6154ns, "mode N");
    run_steady(10.6838ns, 8.0128ns, "mode H");
    run_steady(10.6838ns, 9.6154ns, "sample H, core N");

    if (errors == 0 && cases == 27) begin
      $display("PASS smp_fifo bench: %0d cases", cases);
    end else begin
      $display("FAIL smp_fifo bench: %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
