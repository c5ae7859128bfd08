// Channelizer model

`timescale 1ns/1ps

module channelizer
  import eq_tb_pkg::*;
(
  input  logic        smp_clk_n,
  input  logic        smp_clk_h,
  output logic [27:0] smp_data,
  output logic        smp_valid
);

  localparam real DRIVE_NS = 1.5;
  localparam real LAG_LIMIT_NS = 2500.0;

  // launch clock mux
  logic enable_n = 1'b1;
  logic enable_h = 1'b0;
  logic launch_clk;

  assign launch_clk = (smp_clk_n & enable_n) | (smp_clk_h & enable_h);

  // set by the test
  int reference = 0;
  bit running = 1'b0;
  bit send_early = 1'b0;

  // Other streams mark each slot start straight after the reference's, or
  // 300 ns later when this is clear.
  bit close_start = 1'b1;
  bit follower_seen = 1'b0;

  // per-stream schedule
  int order [STREAMS];
  bit active [STREAMS];
  int stream_slot [STREAMS];
  int symbol [STREAMS];
  int first [STREAMS];
  int last [STREAMS];
  real start_ns [STREAMS];
  real spacing [STREAMS];
  real jitter [STREAMS];
  real lead [STREAMS];
  longint samples_sent = 0;

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    for (int s = 0; s < STREAMS; s++) begin
      order[s] = s;
      active[s] = 1'b0;
      stream_slot[s] = 0;
      symbol[s] = 0;
      first[s] = 0;
      last[s] = 0;
      start_ns[s] = 0.0;
      spacing[s] = 0.0;
      jitter[s] = 0.0;
      lead[s] = 0.0;
    end
  end

  function automatic real fraction();
    return real'($urandom_range(9999)) / 10000.0;
  endfunction

  // load a stream's next slot
  function automatic void load(int stream, int from);
    int carrier = stream / 2;
    int slot = from;
    real finish;

    while (slot < slot_count && slot_content[slot][carrier] == SILENT) slot++;
    if (slot >= slot_count) begin
      active[stream] = 1'b0;
      return;
    end

    active[stream] = 1'b1;
    stream_slot[stream] = slot;
    first[stream] = slot_switch[slot] ? 2 : 0;
    symbol[stream] = first[stream];
    start_ns[stream] = slot_start_ns[slot] + slot_offset[slot][stream] * slot_period(slot);
    if (slot_switch[slot]) start_ns[stream] += QUIET_CYCLES * slot_period(slot);
    if (slot_content[slot][carrier] == START_ONLY) last[stream] = first[stream];
    else last[stream] = (slot_mode_h[slot] ? 186 : 155) + slot_extra[slot][stream];

    // leave room before the next start
    finish = slot_start_ns[slot + 1];
    if (slot + 1 < slot_count) begin
      if (slot_switch[slot + 1]) finish -= QUIET_CYCLES * slot_period(slot);
      else if (slot_offset[slot + 1][stream] < 0) finish += slot_offset[slot + 1][stream] * slot_period(slot + 1);
    end
    spacing[stream] = (finish - start_ns[stream]) / real'(last[stream] - first[stream] + 1);
    if (spacing[stream] < 20.0) fail($sformatf("slot %0d leaves stream %0d too little room", slot, stream));
    jitter[stream] = 0.5 * spacing[stream] * fraction();
    lead[stream] = 0.5 + 20.0 * fraction();
    if (!close_start) lead[stream] += 300.0;
    if (stream == reference) lead[stream] = 0.0;
  endfunction

  function automatic real due(int stream);
    int step = symbol[stream] - first[stream];
    return start_ns[stream] + step * spacing[stream] + ((step == 0) ? lead[stream] : jitter[stream]);
  endfunction

  function automatic bit quiet(real now);
    for (int k = 1; k < slot_count; k++) begin
      if (slot_switch[k] && now >= slot_start_ns[k] - QUIET_CYCLES * slot_period(k - 1)
          && now < slot_start_ns[k] + QUIET_CYCLES * slot_period(k))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // build a stream's next sample
  function automatic logic [27:0] sample_word(int stream);
    int slot = stream_slot[stream];
    int carrier = stream / 2;
    int antenna = stream % 2;
    int content = slot_content[slot][carrier];
    bit slot_start = symbol[stream] == first[stream];
    bit frame_start = slot_start && slot_timeslot[slot] == 0;
    logic [19:0] value = 20'($urandom);

    if (content >= 0 && symbol[stream] < SAMPLE_SYMBOLS) value = record_sample(content, antenna, symbol[stream]);
    return {frame_start, slot_start, antenna[0], carrier[4:0], value};
  endfunction

  always @(posedge launch_clk) begin
    int stream;
    int best;
    real best_due;
    real now;
    real next_due;
    logic [27:0] word;

    best = -1;
    best_due = 0.0;
    now = $realtime;
    if (running) begin
      for (int i = 0; i < STREAMS; i++) begin
        stream = order[i];
        if (active[stream]) begin
          next_due = due(stream);
          if ((next_due <= now || send_early) && (best < 0 || next_due < best_due)) begin
            best = stream;
            best_due = next_due;
          end
        end
      end
    end
    if (best >= 0 && send_early) begin
      note($sformatf("channelizer: stream %0d sends early, in the first cycle after a reset", best));
      send_early = 1'b0;
      best_due = now;
    end

    if (best < 0) begin
      smp_valid <= #(DRIVE_NS) 1'b0;
      smp_data <= #(DRIVE_NS) 28'($urandom);
    end else begin
      if (quiet(now)) fail($sformatf("stream %0d would send inside a switching window; the plan overloads the channel", best));
      if (now - best_due > LAG_LIMIT_NS)
        fail($sformatf("stream %0d sample is %0.1f ns late; the plan overloads the channel", best, now - best_due));
      word = sample_word(best);
      smp_valid <= #(DRIVE_NS) 1'b1;
      smp_data <= #(DRIVE_NS) word;
      samples_sent++;
      if (word[26]) start_cycle[stream_slot[best]][best] = core_cycles;
      if (word[26] && stream_slot[best] == 0 && best != reference && !follower_seen) begin
        note($sformatf("channelizer: stream %0d marks the first slot start after the reference's, %0.1f ns later",
                       best, now - slot_start_ns[0]));
        follower_seen = 1'b1;
      end
      symbol[best]++;
      if (symbol[best] > last[best]) load(best, stream_slot[best] + 1);
    end
  end

  // hand the launch clock over
  task automatic handover(bit to_h, int gap);
    if (enable_h == to_h && enable_n == !to_h) return;
    if (to_h) begin
      @(negedge smp_clk_n);
      enable_n = 1'b0;
      repeat (gap) @(negedge smp_clk_h);
      @(negedge smp_clk_h);
      enable_h = 1'b1;
    end else begin
      @(negedge smp_clk_h);
      enable_h = 1'b0;
      repeat (gap) @(negedge smp_clk_n);
      @(negedge smp_clk_n);
      enable_n = 1'b1;
    end
  endtask

  // switch inside each quiet window
  task automatic switch_clocks();
    for (int k = 1; k < slot_count; k++) begin
      if (slot_switch[k]) begin
        real early = slot_start_ns[k] - (QUIET_CYCLES - 64) * slot_period(k - 1);
        real late = slot_start_ns[k] + (QUIET_CYCLES - 96) * slot_period(k);
        real when = early + (late - early) * fraction();
        int gap = $urandom_range(3);
        #(when - $realtime);
        handover(slot_mode_h[k], gap);
        note($sformatf("channelizer: launch clock now smp_clk_%s, handover gap %0d cycles", slot_mode_h[k] ? "h" : "n", gap));
      end
    end
  endtask

  task automatic announce();
    string extra;
    for (int k = 0; k < slot_count; k++) begin
      #(slot_start_ns[k] - $realtime);
      extra = "";
      if (slot_switch[k]) extra = ", switching";
      note($sformatf("channelizer: slot %0d starts, timeslot %0d frame %0d mode %s%s", k, slot_timeslot[k],
                     slot_frame[k], slot_mode_h[k] ? "H" : "N", extra));
    end
  endtask

  // start the plan
  task automatic start(real at_ns);
    int swap;
    int pick;

    slot_start_ns[0] = at_ns;
    for (int k = 0; k < slot_count; k++) slot_start_ns[k + 1] = slot_start_ns[k] + slot_cycles[k] * slot_period(k);

    // shuffle streams, reference first
    for (int i = STREAMS - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < STREAMS; i++) begin
      if (order[i] == reference) begin
        order[i] = order[0];
        order[0] = reference;
      end
    end

    handover(slot_mode_h[0], $urandom_range(3));
    for (int s = 0; s < STREAMS; s++) load(s, 0);
    running = 1'b1;
    fork
      switch_clocks();
      announce();
    join_none
  endtask

endmodule
