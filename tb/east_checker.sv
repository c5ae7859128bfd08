// East port checker

`timescale 1ns/1ps

module east_checker
  import eq_tb_pkg::*;
(
  input  logic        core_clk_n,
  input  logic        core_clk_h,
  input  logic        core_tick,
  input  logic        core_mode_h,
  input  logic        core_rst_n,
  input  logic        armed,
  input  logic [63:0] sb_data,
  input  logic        sb_valid,
  output logic        sb_ready
);

  // sb_ready pattern, set by the test
  int ready_percent = 100;
  bit ready_hold = 1'b0;

  // values before each edge
  logic [63:0] data_n = '0;
  logic [63:0] data_h = '0;
  logic valid_n = 1'b0;
  logic valid_h = 1'b0;
  realtime time_h = -1.0;
  real lag_limit = 0.0;

  // burst in progress
  int current = -1;
  int words_left = 0;
  int word_index = 0;
  logic [63:0] header = '0;

  // handshake of the previous cycle
  bit last_stalled = 1'b0;
  logic [63:0] last_data = '0;

  // partition of each burst
  int partition_order [MAX_BURSTS];
  int words_taken = 0;

  initial begin
    sb_ready = 1'b0;
    void'($value$plusargs("clock_lag_ns=%f", lag_limit));
  end

  always @(posedge core_clk_n) begin
    data_n = sb_data;
    valid_n = sb_valid;
  end

  always @(posedge core_clk_h) begin
    data_h = sb_data;
    valid_h = sb_valid;
    time_h = $realtime;
  end

  always @(core_tick) begin
    logic [63:0] data;
    logic valid;

    // With cfg_clk_o behind its source, take the source that the clock monitor found
    if (lag_limit > 0.0 ? core_mode_h : time_h == $realtime) begin
      data = data_h;
      valid = valid_h;
    end else begin
      data = data_n;
      valid = valid_n;
    end

    if (!armed) begin
      last_stalled = 1'b0;
    end else if (!core_rst_n) begin
      if (valid) fail("sb_valid is high while core_rst_n is asserted");
      drop_burst();
    end else begin
      if (last_stalled && !valid) fail("sb_valid fell before sb_ready took the word");
      if (last_stalled && data !== last_data)
        fail($sformatf("sb_data changed from %016h to %016h before sb_ready took it", last_data, data));
      if (valid && sb_ready) take(data);
      last_stalled = valid && !sb_ready;
      last_data = data;
    end

    // choose the next sb_ready
    sb_ready <= #1 !ready_hold && ($urandom_range(99) < ready_percent);
  end

  // drop a burst cut by reset
  function automatic void drop_burst();
    if (current >= 0) begin
      note($sformatf("east: %s cut off by core reset after %0d of %0d soft words",
                     burst_name(current), word_index, word_index + words_left));
      burst_state[current] = ABSENT;
    end
    current = -1;
    words_left = 0;
    last_stalled = 1'b0;
  endfunction

  function automatic void take(logic [63:0] data);
    words_taken++;
    if (current < 0) start_burst(data);
    else take_soft(data);
  endfunction

  function automatic int find_burst(logic [63:0] word);
    for (int b = 0; b < burst_count; b++) begin
      int slot = burst_slot[b];
      if (slot_frame[slot][15:0] == word[15:0] && slot_timeslot[slot][2:0] == word[18:16]
          && burst_carrier[b][4:0] == word[23:19] && burst_state[b] != DONE)
        return b;
    end
    return -1;
  endfunction

  function automatic void start_burst(logic [63:0] word);
    int b;
    int burst_class;
    int slot;
    logic [63:0] expected;

    b = find_burst(word);
    if (b < 0)
      fail($sformatf("unexpected header %016h: no burst of frame %0d timeslot %0d carrier %0d is due",
                     word, word[15:0], word[18:16], word[23:19]));
    if (burst_state[b] == ABSENT)
      fail($sformatf("header %016h for %s, which must not leave (abandoned or never queued)", word, burst_name(b)));
    if (burst_queue_cycle(b) < 0)
      fail($sformatf("header for %s left before both streams had marked the next slot start", burst_name(b)));

    // check fixed header fields
    slot = burst_slot[b];
    burst_class = int'(word[26:24]);
    if (burst_class > 4) fail($sformatf("header %016h of %s has class %0d", word, burst_name(b), burst_class));
    if (word[30] !== slot_mode_h[slot])
      fail($sformatf("header %016h of %s has mode bit %0b in a mode %s slot", word, burst_name(b), word[30],
                     slot_mode_h[slot] ? "H" : "N"));
    if (word[31] !== 1'b0) fail($sformatf("header %016h of %s has bit 31 set", word, burst_name(b)));
    if (int'(word[39:32]) != class_words(burst_class, slot_mode_h[slot]))
      fail($sformatf("header %016h of %s: class %0d in mode %s needs %0d soft words, the header gives %0d", word,
                     burst_name(b), burst_class, slot_mode_h[slot] ? "H" : "N",
                     class_words(burst_class, slot_mode_h[slot]), word[39:32]));

    // compare the whole header
    if (burst_exact[b]) begin
      expected = expected_header(b);
      if (word !== expected)
        fail($sformatf("header mismatch for %s: got %016h, expected %016h", burst_name(b), word, expected));
    end

    current = b;
    header = word;
    word_index = 0;
    words_left = int'(word[39:32]);
    burst_state[b] = RECEIVING;
    partition_order[received_count] = burst_carrier[b] / 8;
    if (words_left == 0) finish_burst();
  endfunction

  function automatic void take_soft(logic [63:0] word);
    logic [63:0] expected;
    if (burst_exact[current]) begin
      expected = record_soft(burst_record[current], word_index);
      if (word !== expected)
        fail($sformatf("soft word %0d mismatch for %s: got %016h, expected %016h", word_index,
                       burst_name(current), word, expected));
    end
    word_index++;
    words_left--;
    if (words_left == 0) finish_burst();
  endfunction

  function automatic void finish_burst();
    longint queued = burst_queue_cycle(current);
    longint latency = core_cycles - queued;
    longint allowed = slot_cycles[burst_slot[current] + 1] - SYMBOL_CYCLES;

    if (burst_timed[current] && latency > allowed)
      fail($sformatf("%s: last word left %0d cycles after its slot start, more than %0d", burst_name(current),
                     latency, allowed));
    burst_state[current] = DONE;
    burst_done_cycle[current] = core_cycles;
    received_count++;
    note($sformatf("east: %s class %0d, %0d soft words %s, %0d cycles after its slot start",
                   burst_name(current), header[26:24], word_index, burst_exact[current] ? "match" : "taken", latency));
    current = -1;
  endfunction

  // watch burst deadlines
  always @(core_tick) begin
    if (armed && core_cycles % 64 == 0) begin
      for (int b = 0; b < burst_count; b++) begin
        if (burst_timed[b] && !burst_optional[b] && (burst_state[b] == PENDING || burst_state[b] == RECEIVING)
            && burst_deadline(b) >= 0 && core_cycles > burst_deadline(b))
          fail($sformatf("%s has not left %0d cycles after its slot start", burst_name(b),
                         slot_cycles[burst_slot[b] + 1] - SYMBOL_CYCLES));
      end
    end
  end

endmodule
