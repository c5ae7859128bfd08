// Partition unit testbench

`timescale 1ns/1ps

module partition_tb;

  parameter int ENGINES = 2;

  localparam int BURSTS = 40;
  localparam int READS = 8000;
  localparam int FILL_SAMPLES = 4 * 8 * 192;
  localparam int STEADY_CYCLES = 8000;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int MAX_REPORTED = 20;

  // Per-engine tables always have two entries. Verilator returns zero from
  // pop_front on a one-element array of queues indexed by a variable.
  localparam int TABLES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Writer pins
  logic        sw_valid;
  logic [2:0]  sw_carrier;
  logic        sw_antenna;
  logic        sw_parity;
  logic [7:0]  sw_symbol;
  logic        sw_clear;
  logic [19:0] sw_iq;

  // Writer to arbiter
  logic        wr_valid;
  logic        wr_parity;
  logic        wr_antenna;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;

  // Engine reads
  logic [ENGINES-1:0]       rd_req;
  logic [ENGINES-1:0]       rd_parity;
  logic [ENGINES-1:0][8:0]  rd_addr;
  logic [ENGINES-1:0]       rd_gnt;
  logic [ENGINES-1:0]       rd_valid;
  logic [ENGINES-1:0][63:0] rd_data0;
  logic [ENGINES-1:0][63:0] rd_data1;

  // Buffer SRAMs
  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][8:0]  sram_addr;
  logic [3:0][63:0] sram_rdata;

  // Engine bursts
  logic [ENGINES-1:0]       out_valid;
  logic [ENGINES-1:0]       out_ready;
  logic [ENGINES-1:0][63:0] out_data;
  logic [ENGINES-1:0]       out_last;
  logic [ENGINES-1:0]       done;
  logic [ENGINES-1:0][15:0] done_cycles;

  // Partition output pins
  logic        sb_valid;
  logic        sb_ready;
  logic [63:0] sb_data;
  logic        sb_last;
  logic        res_valid;
  logic        res_engine;
  logic [15:0] res_cycles;

  sample_wr u_sample_wr (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sw_valid   (sw_valid),
    .sw_carrier (sw_carrier),
    .sw_antenna (sw_antenna),
    .sw_parity  (sw_parity),
    .sw_symbol  (sw_symbol),
    .sw_clear   (sw_clear),
    .sw_iq      (sw_iq),
    .wr_valid   (wr_valid),
    .wr_parity  (wr_parity),
    .wr_antenna (wr_antenna),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask)
  );

  buf_arb #(
    .ENGINES (ENGINES)
  ) u_buf_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .wr_valid    (wr_valid),
    .wr_parity   (wr_parity),
    .wr_antenna  (wr_antenna),
    .wr_addr     (wr_addr),
    .rd_req      (rd_req),
    .rd_parity   (rd_parity),
    .rd_addr     (rd_addr),
    .rd_gnt      (rd_gnt),
    .rd_valid    (rd_valid),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .sram_enable (sram_enable),
    .sram_write  (sram_write),
    .sram_addr   (sram_addr),
    .sram_rdata  (sram_rdata)
  );

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    sram_512x64 u_buffer (
      .clk    (clk),
      .enable (sram_enable[s]),
      .write  (sram_write[s]),
      .addr   (sram_addr[s]),
      .wdata  (wr_data),
      .wmask  (wr_mask),
      .rdata  (sram_rdata[s])
    );
  end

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
    .done_cycles (done_cycles),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_last     (sb_last),
    .res_valid   (res_valid),
    .res_engine  (res_engine),
    .res_cycles  (res_cycles)
  );

  // An engine is done with the handshake of its last word
  assign done = out_valid & out_ready & out_last;

  // Random numbers (xorshift, the same in every simulator)
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // Error reporting
  int errors;
  int cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Buffer contents as written at the pins
  logic [63:0] shadow [4][512];
  logic [63:0] known [4][512];
  int          last_write [4][512];

  int phase;
  int fill_count;
  int steady_start;
  int writes;

  // Read bookkeeping
  int          reads_granted [TABLES];
  int          reads_checked;
  int          reads_in_flight;
  int          longest_wait;
  int          wait_cycles [TABLES];
  logic [1:0]  grant_history [TABLES];
  logic [63:0] expect_word0 [TABLES][$];
  logic [63:0] expect_word1 [TABLES][$];
  logic [63:0] expect_known0 [TABLES][$];
  logic [63:0] expect_known1 [TABLES][$];
  bit          expect_checked [TABLES][$];
  int          contests;
  int          last_winner;

  // Burst bookkeeping
  int          bursts_started [TABLES];
  int          word_index [TABLES];
  int          word_count [TABLES];
  int          burst_gap [TABLES];
  logic [15:0] burst_cycles [TABLES];
  logic [63:0] handed_word [TABLES][$];
  bit          handed_last [TABLES][$];
  bit          output_open;
  int          output_engine;
  int          bursts_delivered;
  int          words_delivered;
  int          burst_first_cycle;
  int          burst_words;
  real         best_rate;
  bit          turn_pending;
  bit          turn_required;
  int          turn_previous;
  bit          result_due;
  int          result_engine;
  logic [15:0] result_cycles;
  int          results;
  int          ready_hold;

  // Build one engine output word
  function automatic logic [63:0] burst_word(int engine, int burst, int index, int count);
    return {8'(engine), 8'(burst), 8'(index), 8'(count), 32'(next_random())};
  endfunction

  // Send one sample to the writer and note it in the shadow
  task automatic send_sample(int parity, int antenna, int carrier, int symbol, bit clear);
    int buffer;
    int address;
    int lane;
    logic [19:0] iq;
    buffer = 2 * parity + antenna;
    address = carrier * 64 + symbol / 3;
    lane = symbol % 3;
    iq = 20'(next_random());
    sw_valid <= 1'b1;
    sw_parity <= 1'(parity);
    sw_antenna <= 1'(antenna);
    sw_carrier <= 3'(carrier);
    sw_symbol <= 8'(symbol);
    sw_clear <= clear;
    sw_iq <= iq;
    shadow[buffer][address][20*lane +: 20] = iq;
    known[buffer][address][20*lane +: 20] = '1;
    shadow[buffer][address][63:60] = 4'h0;
    known[buffer][address][63:60] = 4'hf;
    if (clear) begin
      shadow[buffer][address][39:0] = 40'd0;
      known[buffer][address][39:0] = '1;
    end
    last_write[buffer][address] = cycle;
    writes++;
  endtask

  // Drive the writer
  task automatic drive_writer();
    int stream;
    int symbol;
    int rate;
    int parity;
    int antenna;
    int carrier;
    bit clear;
    sw_valid <= 1'b0;
    if (phase == 1) begin
      stream = fill_count % 32;
      symbol = fill_count / 32;
      clear = below(4) == 0;
      send_sample(stream / 16, (stream / 8) % 2, stream % 8, symbol, symbol == 2 && clear);
      fill_count++;
      if (fill_count == FILL_SAMPLES) begin
        phase = 2;
        steady_start = cycle;
        $display("cycle %0d: buffers filled with %0d samples, %0d bursts delivered, steady traffic",
                 cycle, FILL_SAMPLES, bursts_delivered);
      end
    end else if (phase >= 2) begin
      rate = phase == 2 ? 6 : 1;
      if (below(rate) == 0) begin
        parity = int'(below(2));
        antenna = int'(below(2));
        carrier = int'(below(8));
        symbol = int'(below(192));
        clear = below(2) == 0;
        send_sample(parity, antenna, carrier, symbol, symbol == 2 && clear);
      end
      if (phase == 2 && cycle - steady_start == STEADY_CYCLES) begin
        phase = 3;
        $display("cycle %0d: %0d bursts delivered, writer now at one sample per cycle with long back-pressure",
                 cycle, bursts_delivered);
      end
    end
  endtask

  // Check the arbiter's grants
  task automatic check_grants();
    bit blocked;
    bit lost;
    int other;
    int buffer;
    int address;
    for (int e = 0; e < ENGINES; e++) begin
      grant_history[e] = {grant_history[e][0], rd_gnt[e] && rd_req[e]};
      if (rd_gnt[e] && !rd_req[e]) begin
        fail($sformatf("engine %0d granted without a request", e));
      end
      if (!rd_req[e]) begin
        continue;
      end
      blocked = wr_valid && wr_parity == rd_parity[e];
      lost = 1'b0;
      for (int o = 0; o < ENGINES; o++) begin
        if (o != e && rd_req[o] && rd_gnt[o] && rd_parity[o] == rd_parity[e]) begin
          lost = 1'b1;
        end
      end
      if (rd_gnt[e]) begin
        if (blocked) begin
          fail($sformatf("engine %0d read granted while the writer holds its pair", e));
        end
        if (lost) begin
          fail($sformatf("engine %0d granted together with the other engine on one pair", e));
        end
        buffer = 2 * int'(rd_parity[e]);
        address = int'(rd_addr[e]);
        expect_word0[e].push_back(shadow[buffer][address]);
        expect_word1[e].push_back(shadow[buffer + 1][address]);
        expect_known0[e].push_back(known[buffer][address]);
        expect_known1[e].push_back(known[buffer + 1][address]);
        expect_checked[e].push_back(last_write[buffer][address] < cycle - 3 && last_write[buffer + 1][address] < cycle - 3);
        reads_granted[e]++;
        if (wait_cycles[e] > longest_wait) begin
          longest_wait = wait_cycles[e];
        end
        wait_cycles[e] = 0;
      end else begin
        wait_cycles[e]++;
        if (!blocked && !lost) begin
          fail($sformatf("engine %0d read refused with its pair free", e));
        end
      end
    end

    // Contested pairs go to the engines in turn
    if (ENGINES == 2 && rd_req[0] && rd_req[ENGINES-1] && rd_parity[0] == rd_parity[ENGINES-1]
        && !(wr_valid && wr_parity == rd_parity[0])) begin
      other = rd_gnt[0] ? 0 : ENGINES - 1;
      if (contests > 0 && other == last_winner) begin
        fail($sformatf("engine %0d won two contests in a row", other));
      end
      last_winner = other;
      contests++;
    end
  endtask

  // Check the read data two cycles after each grant
  task automatic check_read_data();
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] known0;
    logic [63:0] known1;
    bit checked;
    for (int e = 0; e < ENGINES; e++) begin
      if (rd_valid[e] !== grant_history[e][1]) begin
        fail($sformatf("engine %0d rd_valid %b, expected %b", e, rd_valid[e], grant_history[e][1]));
      end
      if (rd_valid[e] && expect_word0[e].size() > 0) begin
        word0 = expect_word0[e].pop_front();
        word1 = expect_word1[e].pop_front();
        known0 = expect_known0[e].pop_front();
        known1 = expect_known1[e].pop_front();
        checked = expect_checked[e].pop_front();
        if (!checked) begin
          reads_in_flight++;
        end else begin
          reads_checked++;
          if (((rd_data0[e] ^ word0) & known0) !== 64'd0) begin
            fail($sformatf("engine %0d antenna 0 read %h, expected %h under mask %h", e, rd_data0[e], word0, known0));
          end
          if (((rd_data1[e] ^ word1) & known1) !== 64'd0) begin
            fail($sformatf("engine %0d antenna 1 read %h, expected %h under mask %h", e, rd_data1[e], word1, known1));
          end
        end
      end
    end
  endtask

  // Drive the engine read requests
  task automatic drive_reads();
    for (int e = 0; e < ENGINES; e++) begin
      if (rd_req[e] && !rd_gnt[e]) begin
        continue;
      end
      rd_req[e] <= 1'b0;
      if (phase >= 1 && reads_granted[e] < READS && below(2) == 0) begin
        rd_req[e] <= 1'b1;
        if (e > 0 && below(2) == 0) begin
          rd_parity[e] <= rd_parity[0];
        end else begin
          rd_parity[e] <= 1'(below(2));
        end
        rd_addr[e] <= 9'(below(512));
      end
    end
  endtask

  // Drive the engine bursts and note what part_out takes
  task automatic drive_bursts();
    for (int e = 0; e < ENGINES; e++) begin
      if (out_valid[e] && out_ready[e]) begin
        handed_word[e].push_back(out_data[e]);
        handed_last[e].push_back(out_last[e]);
        if (word_index[e] == 0 && turn_required && e == turn_previous) begin
          fail($sformatf("engine %0d granted twice while the other engine waited", e));
        end
        if (word_index[e] == 0) begin
          turn_required = 1'b0;
        end
        if (out_last[e]) begin
          result_due = 1'b1;
          result_engine = e;
          result_cycles = burst_cycles[e];
          turn_pending = 1'b1;
          turn_previous = e;
          out_valid[e] <= 1'b0;
          out_last[e] <= 1'b0;
          burst_gap[e] = int'(below(900));
        end else begin
          word_index[e]++;
          out_data[e] <= burst_word(e, bursts_started[e], word_index[e], word_count[e]);
          out_last[e] <= word_index[e] == word_count[e] - 1;
        end
      end else if (!out_valid[e] && phase >= 1 && bursts_started[e] < BURSTS) begin
        if (burst_gap[e] > 0) begin
          burst_gap[e]--;
        end else begin
          bursts_started[e]++;
          word_index[e] = 0;
          word_count[e] = 1 + int'(below(53));
          burst_cycles[e] = 16'(next_random());
          out_valid[e] <= 1'b1;
          out_data[e] <= burst_word(e, bursts_started[e], 0, word_count[e]);
          out_last[e] <= word_count[e] == 1;
          done_cycles[e] <= burst_cycles[e];
        end
      end
    end
  endtask

  // Check the partition output pins
  task automatic check_output();
    logic [63:0] expected;
    bit expected_last;
    int engine;
    if (sb_valid && sb_ready) begin
      if (!output_open) begin
        engine = int'(sb_data[63:56]);
        if (engine >= ENGINES || handed_word[engine].size() == 0 || sb_data[47:40] != 8'd0) begin
          fail($sformatf("sb word %h does not start a burst", sb_data));
          return;
        end
        output_open = 1'b1;
        output_engine = engine;
      end
      if (handed_word[output_engine].size() == 0) begin
        fail($sformatf("sb word %h was never handed over by engine %0d", sb_data, output_engine));
        return;
      end
      expected = handed_word[output_engine].pop_front();
      expected_last = handed_last[output_engine].pop_front();
      if (sb_data !== expected || sb_last !== expected_last) begin
        fail($sformatf("sb word %h last %b, expected %h last %b", sb_data, sb_last, expected, expected_last));
      end
      if (burst_words == 0) begin
        burst_first_cycle = cycle;
      end
      burst_words++;
      words_delivered++;
      if (sb_last) begin
        output_open = 1'b0;
        bursts_delivered++;
        if (burst_words > 1 && real'(burst_words) / real'(cycle - burst_first_cycle + 1) > best_rate) begin
          best_rate = real'(burst_words) / real'(cycle - burst_first_cycle + 1);
        end
        burst_words = 0;
      end
    end
  endtask

  // Check the result pulse one cycle after each burst
  task automatic check_results();
    if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
      fail("res_valid unknown");
    end
    if (result_due) begin
      results++;
      if (res_valid !== 1'b1 || res_engine !== 1'(result_engine) || res_cycles !== result_cycles) begin
        fail($sformatf("result %b engine %0d cycles %0d, expected engine %0d cycles %0d",
                       res_valid, res_engine, res_cycles, result_engine, result_cycles));
      end
    end else if (res_valid) begin
      fail("result without a finished burst");
    end
    result_due = 1'b0;
  endtask

  // Drive the consumer's ready
  task automatic drive_ready();
    if (ready_hold > 0) begin
      ready_hold--;
      return;
    end
    if (phase == 3 && below(200) == 0) begin
      sb_ready <= 1'b0;
      ready_hold = 50 + int'(below(200));
    end else if (phase == 3) begin
      sb_ready <= below(10) == 0;
    end else if (phase == 2) begin
      sb_ready <= below(2) == 0;
    end else begin
      sb_ready <= 1'b1;
    end
  endtask

  // Note whether the other engine waits at the next grant
  task automatic note_turn();
    if (turn_pending) begin
      turn_required = ENGINES == 2 && out_valid[ENGINES - 1 - turn_previous];
      turn_pending = 1'b0;
    end
  endtask

  function automatic bit finished();
    for (int e = 0; e < ENGINES; e++) begin
      if (reads_granted[e] < READS || bursts_started[e] < BURSTS || expect_word0[e].size() > 0) begin
        return 1'b0;
      end
    end
    return phase == 3 && bursts_delivered == ENGINES * BURSTS && !out_valid;
  endfunction

  // Clocked bench
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      check_results();
      check_read_data();
      check_grants();
      check_output();
      note_turn();
      drive_bursts();
      drive_reads();
      drive_writer();
      drive_ready();
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d samples written, %0d reads checked, %0d bursts delivered",
                 cycle, writes, reads_checked, bursts_delivered);
      end
      if (finished() || cycle == TIMEOUT_CYCLES || errors > MAX_REPORTED) begin
        report();
      end
    end
  end

  // Summarize and stop
  task automatic report();
    if (cycle == TIMEOUT_CYCLES) begin
      fail("timeout");
    end
    $display("reads: %0d checked, %0d too close to a write to check, longest wait %0d cycles, %0d contests",
             reads_checked, reads_in_flight, longest_wait, contests);
    $display("writes: %0d samples", writes);
    $display("bursts: %0d delivered, %0d words, %0d results, best %0.2f words per cycle within a burst",
             bursts_delivered, words_delivered, results, best_rate);
    if (errors == 0 && reads_checked > 0 && bursts_delivered == ENGINES * BURSTS) begin
      $display("PASS partition bench, ENGINES=%0d", ENGINES);
      $finish;
    end else begin
      $display("FAIL partition bench, ENGINES=%0d, %0d errors", ENGINES, errors);
      $fatal(1);
    end
  endtask

  // Reset and start
  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'd2654435761 + 32'd1;
    $display("partition bench, ENGINES=%0d, seed state %0d", ENGINES, random_state);
    sw_valid = 1'b0;
    sw_carrier = '0;
    sw_antenna = 1'b0;
    sw_parity = 1'b0;
    sw_symbol = '0;
    sw_clear = 1'b0;
    sw_iq = '0;
    rd_req = '0;
    rd_parity = '0;
    rd_addr = '0;
    out_valid = '0;
    out_data = '0;
    out_last = '0;
    done_cycles = '0;
    sb_ready = 1'b0;
    for (int e = 0; e < TABLES; e++) begin
      grant_history[e] = 2'b00;
    end
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 512; a++) begin
        shadow[s][a] = '0;
        known[s][a] = '0;
        last_write[s][a] = -100;
      end
    end
    phase = 1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("reset released, filling the buffers");
  end

endmodule
