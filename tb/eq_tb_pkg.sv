// Testbench shared state

`timescale 1ns/1ps

package eq_tb_pkg;

  // block sizes
  localparam int CARRIERS = 32;
  localparam int STREAMS = 64;
  localparam int PARTITIONS = 4;
  localparam int ENGINE_REGISTERS = 8;

  // The block's engines per partition set the slot lengths and bursts per slot.
  localparam int PART_ENGINES = eq_pkg::ENGINES;
  localparam int ENGINES = PARTITIONS * PART_ENGINES;
  localparam int SYMBOL_CYCLES = 384;
  localparam int QUIET_CYCLES = 768;
  localparam real MIN_PULSE_NS = 4.006;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_REF_STREAM = 12'h008;
  localparam logic [11:0] REG_SLOT_CYCLES_N = 12'h00C;
  localparam logic [11:0] REG_SLOT_CYCLES_H = 12'h010;
  localparam logic [11:0] REG_FRAME_SLOTS = 12'h014;
  localparam logic [11:0] REG_MODE = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_FRAME = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT = 12'h030;
  localparam logic [11:0] REG_SLIP_COUNT = 12'h034;
  localparam logic [11:0] REG_LATE_COUNT = 12'h038;
  localparam logic [11:0] REG_BURST_CYCLES = 12'h040;
  localparam logic [11:0] REG_CTX_ADDR = 12'h080;
  localparam logic [11:0] REG_CTX_WDATA_LO = 12'h084;
  localparam logic [11:0] REG_CTX_WDATA_HI = 12'h088;
  localparam logic [11:0] REG_CTX_CMD = 12'h08C;
  localparam logic [11:0] REG_CTX_RDATA_LO = 12'h090;
  localparam logic [11:0] REG_CTX_RDATA_HI = 12'h094;
  localparam logic [11:0] REG_LOG_ADDR = 12'h0A0;
  localparam logic [11:0] REG_LOG_CMD = 12'h0A4;
  localparam logic [11:0] REG_LOG_RDATA = 12'h0A8;
  localparam logic [31:0] BLOCK_ID = 32'h5445_5131;

  // soft words per class
  function automatic int class_words(int burst_class, bit mode_h);
    case (burst_class)
      1: return mode_h ? 18 : 15;
      2: return mode_h ? 52 : 44;
      3: return 5;
      default: return 0;
    endcase
  endfunction

  // core clock periods, by mode
  real core_period_ns [2] = '{9.615, 8.013};

  // core_clk cycles seen so far
  longint core_cycles = 0;

  // stop at the first failure
  bit failed = 1'b0;

  function automatic void fail(string text);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycles, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f us] %s", $realtime / 1000.0, text);
  endfunction

  // case records
  localparam int RECORD_LINES = 512;
  localparam int MAX_RECORDS = 64;
  localparam int SAMPLE_LINE = 64;
  localparam int SAMPLE_SYMBOLS = 192;

  logic [63:0] case_words [MAX_RECORDS * RECORD_LINES];
  int record_count = 0;
  string case_set = "";

  function automatic logic [63:0] record_word(int record, int line);
    return case_words[record * RECORD_LINES + line];
  endfunction

  function automatic logic [63:0] record_context(int record);
    return record_word(record, 0);
  endfunction

  function automatic bit record_mode_h(int record);
    return record_word(record, 1)[0];
  endfunction

  function automatic bit record_switch(int record);
    return record_word(record, 1)[1];
  endfunction

  function automatic logic [63:0] record_header(int record);
    return record_word(record, 2);
  endfunction

  function automatic int record_soft_count(int record);
    return int'(record_word(record, 3));
  endfunction

  function automatic logic [63:0] record_soft(int record, int index);
    return record_word(record, 4 + index);
  endfunction

  function automatic logic [19:0] record_sample(int record, int antenna, int symbol);
    return record_word(record, SAMPLE_LINE + antenna * SAMPLE_SYMBOLS + symbol)[19:0];
  endfunction

  function automatic int record_class(int record);
    return int'(record_header(record)[26:24]);
  endfunction

  // slot plan
  localparam int MAX_SLOTS = 12;
  localparam int SILENT = -1;
  localparam int NOISE = -2;
  localparam int START_ONLY = -3;

  int slot_count = 0;
  bit slot_mode_h [MAX_SLOTS];
  int slot_cycles [MAX_SLOTS];
  int slot_timeslot [MAX_SLOTS];
  int slot_frame [MAX_SLOTS];
  bit slot_switch [MAX_SLOTS];
  int slot_content [MAX_SLOTS][CARRIERS];
  int slot_offset [MAX_SLOTS][STREAMS];
  int slot_extra [MAX_SLOTS][STREAMS];
  real slot_start_ns [MAX_SLOTS + 1];
  longint start_cycle [MAX_SLOTS][STREAMS];

  function automatic real slot_period(int slot);
    return core_period_ns[slot_mode_h[slot]];
  endfunction

  function automatic void clear_plan();
    slot_count = 0;
    for (int k = 0; k < MAX_SLOTS; k++) begin
      slot_mode_h[k] = 1'b0;
      slot_cycles[k] = 0;
      slot_timeslot[k] = 0;
      slot_frame[k] = 0;
      slot_switch[k] = 1'b0;
      slot_start_ns[k] = 0.0;
      for (int c = 0; c < CARRIERS; c++) slot_content[k][c] = SILENT;
      for (int s = 0; s < STREAMS; s++) begin
        slot_offset[k][s] = 0;
        slot_extra[k][s] = 0;
        start_cycle[k][s] = -1;
      end
    end
    slot_start_ns[MAX_SLOTS] = 0.0;
  endfunction

  function automatic int add_slot(bit mode_h, int cycles, int timeslot, int frame);
    if (slot_count >= MAX_SLOTS) fail("slot plan is full");
    slot_mode_h[slot_count] = mode_h;
    slot_cycles[slot_count] = cycles;
    slot_timeslot[slot_count] = timeslot;
    slot_frame[slot_count] = frame & 16'hFFFF;
    slot_count++;
    return slot_count - 1;
  endfunction

  // find a carrier's slot start cycle
  function automatic longint carrier_start_cycle(int slot, int carrier);
    longint first = start_cycle[slot][2 * carrier];
    longint second = start_cycle[slot][2 * carrier + 1];
    if (first < 0 || second < 0) return -1;
    return (first > second) ? first : second;
  endfunction

  // expected bursts
  localparam int MAX_BURSTS = 160;
  localparam int PENDING = 0;
  localparam int RECEIVING = 1;
  localparam int DONE = 2;
  localparam int ABSENT = 3;

  int burst_count = 0;
  int burst_slot [MAX_BURSTS];
  int burst_carrier [MAX_BURSTS];
  int burst_record [MAX_BURSTS];
  int burst_state [MAX_BURSTS];
  bit burst_optional [MAX_BURSTS];
  bit burst_exact [MAX_BURSTS];
  bit burst_timed [MAX_BURSTS];
  bit burst_late [MAX_BURSTS];
  longint burst_done_cycle [MAX_BURSTS];
  int received_count = 0;

  function automatic int add_burst(int slot, int carrier, int record);
    if (burst_count >= MAX_BURSTS) fail("expected burst table is full");
    burst_slot[burst_count] = slot;
    burst_carrier[burst_count] = carrier;
    burst_record[burst_count] = record;
    burst_state[burst_count] = PENDING;
    burst_optional[burst_count] = 1'b0;
    burst_exact[burst_count] = 1'b1;
    burst_timed[burst_count] = 1'b1;
    burst_late[burst_count] = 1'b0;
    burst_done_cycle[burst_count] = -1;
    burst_count++;
    return burst_count - 1;
  endfunction

  function automatic string burst_name(int burst);
    int slot = burst_slot[burst];
    return $sformatf("frame %0d timeslot %0d carrier %0d", slot_frame[slot], slot_timeslot[slot], burst_carrier[burst]);
  endfunction

  function automatic logic [63:0] expected_header(int burst);
    int slot = burst_slot[burst];
    logic [63:0] header = record_header(burst_record[burst]);
    header[15:0] = slot_frame[slot][15:0];
    header[18:16] = slot_timeslot[slot][2:0];
    header[23:19] = burst_carrier[burst][4:0];
    return header;
  endfunction

  function automatic logic [31:0] expected_log(int burst);
    logic [63:0] header = expected_header(burst);
    return {header[63:40], burst_late[burst], header[30:24]};
  endfunction

  function automatic longint burst_queue_cycle(int burst);
    int next = burst_slot[burst] + 1;
    if (next >= slot_count) return -1;
    return carrier_start_cycle(next, burst_carrier[burst]);
  endfunction

  function automatic longint burst_deadline(int burst);
    longint queued = burst_queue_cycle(burst);
    if (queued < 0) return -1;
    return queued + slot_cycles[burst_slot[burst] + 1] - SYMBOL_CYCLES;
  endfunction

  // flag the bursts of one slot
  function automatic void set_slot_flags(int slot, bit optional, bit exact, bit timed, bit late);
    for (int b = 0; b < burst_count; b++) begin
      if (burst_slot[b] == slot) begin
        burst_optional[b] = optional;
        burst_exact[b] = exact;
        burst_timed[b] = timed;
        burst_late[b] = late;
      end
    end
  endfunction

  function automatic void set_slot_absent(int slot);
    for (int b = 0; b < burst_count; b++) begin
      if (burst_slot[b] == slot && burst_state[b] != DONE) burst_state[b] = ABSENT;
    end
  endfunction

endpackage
