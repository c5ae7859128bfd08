// Output arbiter grant order

module out_arb_tb;

  localparam int ROUNDS = 24;
  localparam int BURSTS = 2;
  localparam int ENGINES = eq_pkg::ENGINES;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             sb_ready = 1'b0;
  logic             sb_valid;
  logic [63:0]      sb_data;
  logic             log_valid;
  logic [38:0]      log_entry;
  logic [3:0]       part_valid;
  logic [3:0]       part_ready;
  logic [3:0][63:0] part_data;
  logic [3:0]       part_last;
  int               cycle = 0;
  int               errors = 0;
  int               serial = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bursts waiting in each partition's engine, oldest first
  int pending_length[4][$];
  int pending_serial[4][$];
  int pending_ready[4][$];

  // Four partitions' output merges, each fed by one engine model
  // Word j of a burst carries the partition, the burst's serial number, j and
  // the burst length. The arbiter writes the partition into header bits 23:22.
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [ENGINES-1:0]       out_valid = '0;
    logic [ENGINES-1:0]       out_ready;
    logic [ENGINES-1:0][63:0] out_data = '0;
    logic [ENGINES-1:0]       out_last = '0;
    logic [ENGINES-1:0]       done;
    logic                     res_valid;
    logic                     res_engine;
    logic [15:0]              res_cycles;
    int                       word = 0;

    // Offer the head burst's next word once the burst is finished
    always @(posedge clk) begin
      int next;

      next = word;
      if (out_valid[0] && out_ready[0]) begin
        next = word + 1;
        if (out_last[0]) begin
          void'(pending_length[p].pop_front());
          void'(pending_serial[p].pop_front());
          void'(pending_ready[p].pop_front());
          next = 0;
        end
      end
      word <= next;

      out_valid <= '0;
      out_last <= '0;
      out_data <= '0;
      if (pending_length[p].size() > 0 && cycle + 1 >= pending_ready[p][0]) begin
        out_valid[0] <= 1'b1;
        out_last[0] <= next == pending_length[p][0] - 1;
        out_data[0] <= {8'(p), 16'(pending_serial[p][0]), 8'(next), 8'(pending_length[p][0]), 2'(p), 22'd0};
      end
    end

    assign done = out_valid & out_ready & out_last;

    part_out #(
      .ENGINES (ENGINES)
    ) u_part_out (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (1'b0),
      .out_valid   (out_valid),
      .out_ready   (out_ready),
      .out_data    (out_data),
      .out_last    (out_last),
      .done        (done),
      .done_cycles ('0),
      .sb_valid    (part_valid[p]),
      .sb_ready    (part_ready[p]),
      .sb_data     (part_data[p]),
      .sb_last     (part_last[p]),
      .res_valid   (res_valid),
      .res_engine  (res_engine),
      .res_cycles  (res_cycles)
    );
  end

  out_arb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .part_valid (part_valid),
    .part_ready (part_ready),
    .part_data  (part_data),
    .part_last  (part_last),
    .sb_valid   (sb_valid),
    .sb_ready   (sb_ready),
    .sb_data    (sb_data),
    .log_valid  (log_valid),
    .log_entry  (log_entry)
  );

  // Take the east port's words and check that each burst arrives whole
  int order[$];
  int arrived[$];
  int words_out = 0;
  bit in_burst = 1'b0;
  int burst_partition;
  int burst_serial;
  int burst_length;
  int next_word;

  always @(posedge clk) begin
    if (rst_n && sb_valid && sb_ready) begin
      words_out <= words_out + 1;
      if (!in_burst) begin
        if (sb_data[39:32] != 8'd0) begin
          $display("ERROR cycle %0d: word %0d of burst %0d arrived without its header",
                   cycle, sb_data[39:32], sb_data[55:40]);
          errors++;
        end else if (sb_data[23:22] != sb_data[63:56]) begin
          $display("ERROR cycle %0d: header of partition %0d marked as partition %0d",
                   cycle, sb_data[63:56], sb_data[23:22]);
          errors++;
        end
        burst_partition = int'(sb_data[63:56]);
        burst_serial = int'(sb_data[55:40]);
        burst_length = int'(sb_data[31:24]);
        order.push_back(burst_partition);
        arrived.push_back(burst_serial);
        in_burst = burst_length > 1;
        next_word = 1;
      end else begin
        if (int'(sb_data[63:56]) != burst_partition || int'(sb_data[55:40]) != burst_serial
            || int'(sb_data[39:32]) != next_word) begin
          $display("ERROR cycle %0d: word %0d of burst %0d (partition %0d) where word %0d of burst %0d was due",
                   cycle, sb_data[39:32], sb_data[55:40], sb_data[63:56], next_word, burst_serial);
          errors++;
        end
        next_word++;
        in_burst = next_word < burst_length;
      end
    end
  end

  // Pick a burst length in words: dummy, access, GMSK and 8PSK in both modes
  // A burst that must hold the grant through the stall has more words than
  // the arbiter's three slots, so it is never a dummy.
  function automatic int pick_length(input bit holds);
    int lengths[6] = '{1, 6, 16, 19, 45, 53};
    return lengths[$urandom_range(5, holds ? 1 : 0)];
  endfunction

  // Stall the east port until every partition holds finished bursts
  // Partition `first` finishes first and is granted during the stall, and the
  // others follow at random offsets, so that each waits in either phase of
  // its withheld cycle when the grant comes free. Then the port runs, and the
  // bursts must follow in turn from the one after `first`.
  task automatic run_round(input int round, input int first);
    int expected[$];
    int given[$];
    int words_in;
    int words_before;
    int waited;
    int count;
    bit in_turn;
    bit whole;

    #1 sb_ready = 1'b0;
    order.delete();
    arrived.delete();
    words_before = words_out;
    words_in = 0;
    for (int k = 0; k < 4; k++) begin
      int p;
      int ready;

      p = (first + k) % 4;
      ready = cycle + (k == 0 ? 1 : 4 + 3 * k + $urandom_range(5));
      for (int b = 0; b < BURSTS; b++) begin
        pending_length[p].push_back(pick_length(k == 0 && b == 0));
        pending_serial[p].push_back(serial);
        pending_ready[p].push_back(ready);
        given.push_back(serial);
        words_in += pending_length[p][$];
        serial++;
      end
    end
    for (int i = 0; i < 4 * BURSTS; i++) begin
      expected.push_back((first + i) % 4);
    end

    repeat (40 + $urandom_range(7)) @(posedge clk);
    #1 sb_ready = 1'b1;
    waited = 0;
    while (order.size() < 4 * BURSTS || in_burst) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        break;
      end
    end
    repeat (4) @(posedge clk);

    given.sort();
    arrived.sort();
    count = order.size();
    in_turn = count == expected.size();
    foreach (order[i]) begin
      in_turn = in_turn && order[i] == expected[i];
    end
    whole = arrived.size() == given.size() && words_out - words_before == words_in;
    foreach (arrived[i]) begin
      whole = whole && arrived[i] == given[i];
    end
    if (!in_turn) begin
      $write("ERROR round %0d: grants", round);
      foreach (order[i]) $write(" %0d", order[i]);
      $write(", expected");
      foreach (expected[i]) $write(" %0d", expected[i]);
      $display("");
      errors++;
    end else begin
      $write("round %0d: grants", round);
      foreach (order[i]) $write(" %0d", order[i]);
      $display(" in turn after partition %0d", first);
    end
    if (!whole) begin
      $display("ERROR round %0d: %0d of %0d bursts and %0d of %0d words left the east port",
               round, count, given.size(), words_out - words_before, words_in);
      errors++;
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int round = 0; round < ROUNDS; round++) begin
      run_round(round, $urandom_range(3));
    end

    if (errors == 0) begin
      $display("PASS out_arb bench: %0d rounds of %0d bursts granted in turn, every word in order", ROUNDS, 4 * BURSTS);
    end else begin
      $display("FAIL out_arb bench: %0d errors in %0d rounds", errors, ROUNDS);
    end
    $finish;
  end

endmodule
