// Mode H to N switch with full-length slots

`timescale 1ns/1ps

module switch_long_tb;

  import eq_tb_pkg::*;

  // clocks and resets
  logic core_clk_n = 1'b0;
  logic core_clk_h = 1'b0;
  logic smp_clk_n = 1'b0;
  logic smp_clk_h = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  wire  cfg_clk_o;

  // test controls
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // AXI4-Lite
  wire [11:0] s_axi_awaddr;
  wire        s_axi_awvalid;
  wire        s_axi_awready;
  wire [31:0] s_axi_wdata;
  wire [3:0]  s_axi_wstrb;
  wire        s_axi_wvalid;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_bready;
  wire [11:0] s_axi_araddr;
  wire        s_axi_arvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire        s_axi_rready;

  // west and east ports
  wire [27:0] smp_data;
  wire        smp_valid;
  wire [63:0] sb_data;
  wire        sb_valid;
  wire        sb_ready;

  logic armed = 1'b0;
  wire  core_tick;
  wire  core_mode_h;

  eq_top dut (
    .core_clk_n    (core_clk_n),
    .core_clk_h    (core_clk_h),
    .smp_clk_n     (smp_clk_n),
    .smp_clk_h     (smp_clk_h),
    .scan_clk      (scan_clk),
    .cfg_clk_o     (cfg_clk_o),
    .core_rst_n    (core_rst_n),
    .smp_rst_n     (smp_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  clock_monitor u_clocks (
    .core_clk_n  (core_clk_n),
    .core_clk_h  (core_clk_h),
    .cfg_clk_o   (cfg_clk_o),
    .armed       (armed),
    .core_tick   (core_tick),
    .core_mode_h (core_mode_h)
  );

  east_checker u_east (
    .core_clk_n  (core_clk_n),
    .core_clk_h  (core_clk_h),
    .core_tick   (core_tick),
    .core_mode_h (core_mode_h),
    .core_rst_n  (core_rst_n),
    .armed       (armed),
    .sb_data     (sb_data),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready)
  );

  axi_master u_axi (
    .clk        (cfg_clk_o),
    .cfg_rst_n  (cfg_rst_n),
    .core_rst_n (core_rst_n),
    .armed      (armed),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  channelizer u_chan (
    .smp_clk_n (smp_clk_n),
    .smp_clk_h (smp_clk_h),
    .smp_data  (smp_data),
    .smp_valid (smp_valid)
  );

  // clock generators

  task automatic run_clock(ref logic clock, input int period_ps, input int phase_ps);
    int high_ps = period_ps / 2;
    int low_ps = period_ps - high_ps;
    #(phase_ps * 1ps);
    forever begin
      clock = 1'b1;
      #(high_ps * 1ps);
      clock = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  localparam int PERIOD_N_PS = 9615;
  localparam int PERIOD_H_PS = 8013;

  task automatic start_clocks();
    core_period_ns[0] = PERIOD_N_PS / 1000.0;
    core_period_ns[1] = PERIOD_H_PS / 1000.0;
    fork
      run_clock(core_clk_n, PERIOD_N_PS, $urandom_range(PERIOD_N_PS - 1));
      run_clock(core_clk_h, PERIOD_H_PS, $urandom_range(PERIOD_H_PS - 1));
      run_clock(smp_clk_n, 12821, $urandom_range(12820));
      run_clock(smp_clk_h, 10684, $urandom_range(10683));
      run_clock(scan_clk, 40000, $urandom_range(39999));
    join_none
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_slot(int slot, int cycles);
    real at_ns = slot_start_ns[slot] + cycles * slot_period(slot);
    if (at_ns > $realtime) #(at_ns - $realtime);
  endtask

  // register access

  task automatic access(bit is_write, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                        logic [31:0] expected, string what);
    u_axi.request_write = is_write;
    u_axi.request_address = address;
    u_axi.request_data = data;
    u_axi.request_strobe = is_write ? 4'hF : 4'h0;
    u_axi.request_raw = 1'b0;
    u_axi.request_mask = mask;
    u_axi.request_expected = expected;
    u_axi.request_what = what;
    u_axi.busy = 1'b1;
    wait (!u_axi.busy);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    access(1'b1, address, data, '0, '0, "");
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, '0, '0, "");
    data = u_axi.reply_data;
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    access(1'b0, address, '0, mask, expected, what);
  endtask

  task automatic command(logic [11:0] address, logic [31:0] code);
    write_reg(address, code);
    wait_cycles(16);
    check_reg(address, 32'h8000_0000, '0, "busy 16 core_clk cycles after the command");
  endtask

  task automatic write_context(int address, logic [63:0] value);
    write_reg(REG_CTX_ADDR, 32'(address));
    write_reg(REG_CTX_WDATA_LO, value[31:0]);
    write_reg(REG_CTX_WDATA_HI, value[63:32]);
    command(REG_CTX_CMD, 32'd1);
  endtask

  task automatic check_log(int address, logic [31:0] value);
    write_reg(REG_LOG_ADDR, 32'(address));
    command(REG_LOG_CMD, 32'd2);
    check_reg(REG_LOG_RDATA, '1, value, $sformatf("log word %0d", address));
  endtask

  function automatic logic [31:0] mode_word(int frame, bit mode_h);
    return {frame[15:0], 15'd0, mode_h};
  endfunction

  task automatic check_mode(bit target, bit current, bit pending, string what);
    check_reg(REG_MODE, 32'h0000_0F01, {20'd0, 1'b0, 1'b0, pending, current, 7'd0, target}, what);
  endtask

  task automatic check_counter(logic [11:0] address, int expected, string name);
    logic [31:0] data;
    read_reg(address, data);
    if (expected >= 0 && int'(data[15:0]) != expected) fail($sformatf("%s reads %0d, expected %0d", name, data[15:0], expected));
    note($sformatf("%s %0d", name, data[15:0]));
  endtask

  // plan

  localparam string CASE_SET = "h_last_slot";
  localparam int FIRST_FRAME = 16'h0200;
  localparam int CYCLES_H = 72000;
  localparam int CYCLES_N = 60000;
  localparam int LAST_H = 1;
  localparam int FIRST_N = 2;
  localparam int REFERENCE = 0;

  // Slot starts in the first mode N slot, in cycles behind the reference,
  // per partition and per local carrier. Carrier 0 starts first and carrier 7
  // third, so that carrier 7 is the last of its partition to be dispatched
  // while its slot start lies only a few cycles after the first.
  localparam int LOCKSTEP_OFFSETS [4] = '{0, 0, 0, 0};
  localparam int SPREAD_OFFSETS [4] = '{0, 110, 220, 330};
  localparam int CARRIER_OFFSETS [8] = '{0, 4, 12, 12, 12, 12, 12, 8};

  string arrangement = "lockstep";
  // The switching slot's streams mark their start on symbol 2, two symbol
  // periods after the slot begins, so the slot ends 768 cycles sooner after
  // the mark than a normal one.
  int deadline_cycles = CYCLES_N - SYMBOL_CYCLES - 2 * SYMBOL_CYCLES;
  int hold_cycles = 0;
  logic [63:0] context_table [256];
  bit context_used [256];

  function automatic void load_set(string name);
    logic [31:0] size [1];
    string folder = {"tests/cases/", name};
    int handle = $fopen({folder, "/bursts.hex"}, "r");
    if (handle == 0) fail($sformatf("case set %s is missing (%s/bursts.hex)", name, folder));
    $fclose(handle);
    size[0] = '0;
    $readmemh({folder, "/size.hex"}, size);
    record_count = int'(size[0]);
    if (record_count != CARRIERS) fail($sformatf("case set %s holds %0d bursts, expected %0d", name, record_count, CARRIERS));
    $readmemh({folder, "/bursts.hex"}, case_words, 0, record_count * RECORD_LINES - 1);
    case_set = name;
    for (int r = 0; r < record_count; r++) begin
      if (record_class(r) != 2 || !record_mode_h(r) || record_switch(r))
        fail($sformatf("case set %s record %0d is not a mode H 8PSK burst", name, r));
      if (record_soft_count(r) != int'(record_header(r)[39:32]))
        fail($sformatf("case set %s record %0d: %0d soft words against header %016h", name, r,
                       record_soft_count(r), record_header(r)));
    end
    note($sformatf("case set %s: %0d bursts", name, record_count));
  endfunction

  // noise, the last H slot's bursts, then the switch to N with noise
  function automatic void plan_slots();
    int partition_offsets [4];
    clear_plan();
    load_set(CASE_SET);
    void'(add_slot(1'b1, CYCLES_H, 0, FIRST_FRAME));
    void'(add_slot(1'b1, CYCLES_H, 1, FIRST_FRAME));
    void'(add_slot(1'b0, CYCLES_N, 0, FIRST_FRAME + 1));
    slot_switch[FIRST_N] = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      slot_content[0][c] = NOISE;
      slot_content[LAST_H][c] = c;
      slot_content[FIRST_N][c] = NOISE;
    end

    case (arrangement)
      "lockstep": partition_offsets = LOCKSTEP_OFFSETS;
      "spread": partition_offsets = SPREAD_OFFSETS;
      default: fail($sformatf("unknown arrangement %s", arrangement));
    endcase
    for (int s = 0; s < STREAMS; s++)
      slot_offset[FIRST_N][s] = partition_offsets[s / 16] + CARRIER_OFFSETS[(s / 2) % 8];
    if (slot_offset[FIRST_N][REFERENCE] != 0) fail("the reference stream must mark its slot start first");
  endfunction

  // derive contexts and expected bursts
  function automatic void plan_finish();
    for (int a = 0; a < 256; a++) begin
      context_table[a] = '0;
      context_used[a] = 1'b0;
    end
    burst_count = 0;
    received_count = 0;
    for (int k = 0; k < slot_count; k++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        int content = slot_content[k][c];
        int address = slot_timeslot[k] * 32 + c;
        logic [63:0] value = (content >= 0) ? record_context(content) : ({$urandom, $urandom} & ~64'd1);
        if (context_used[address] && context_table[address] !== value && (context_table[address][0] || value[0]))
          fail($sformatf("plan: timeslot %0d carrier %0d needs two contexts", slot_timeslot[k], c));
        if (!context_used[address] || value[0]) context_table[address] = value;
        context_used[address] = 1'b1;
        if (content >= 0 && k + 1 < slot_count && value[0]) void'(add_burst(k, c, content));
      end
    end
  endfunction

  // bring-up

  task automatic release_cfg();
    @(posedge cfg_clk_o);
    #1;
    cfg_rst_n = 1'b1;
    u_axi.ready_at = $realtime;
  endtask

  task automatic boot();
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(200 + $urandom_range(100));
    smp_rst_n = 1'b1;
    #($urandom_range(20));
    core_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk_o);
    armed = 1'b1;
    release_cfg();
    write_reg(REG_MODE, mode_word(0, 1'b1));
    wait_cycles(8);
    check_mode(1'b1, 1'b1, 1'b0, "first MODE write");
    if (core_mode_h !== 1'b1) fail("core_clk does not run from core_clk_h after the first MODE write");
    note("block out of reset in mode H");
  endtask

  task automatic configure();
    write_reg(REG_REF_STREAM, 32'(REFERENCE));
    write_reg(REG_SLOT_CYCLES_N, 32'(CYCLES_N));
    write_reg(REG_SLOT_CYCLES_H, 32'(CYCLES_H));
    write_reg(REG_FRAME_SLOTS, 32'd2);
    write_reg(REG_FRAME, 32'(FIRST_FRAME));
    u_chan.reference = REFERENCE;
    for (int a = 0; a < 256; a++) if (context_used[a]) write_context(a, context_table[a]);
    write_reg(REG_CTRL, 32'd1);
    note($sformatf("configured: reference stream %0d, 2 slots per frame, slot %0d/%0d cycles, first frame %0d",
                   REFERENCE, CYCLES_N, CYCLES_H, FIRST_FRAME));
  endtask

  // engine handshakes

  // Each engine's last-word handshake and its burst count are taken at the
  // core_clk edge and stamped at the following core_tick, as the east checker
  // stamps the words that it takes.
  logic [3:0] done_edge;
  logic [3:0][15:0] cycles_edge;

  always @(posedge dut.core_clk) begin
    done_edge = {dut.u_part3.u_engine0.done, dut.u_part2.u_engine0.done, dut.u_part1.u_engine0.done,
                 dut.u_part0.u_engine0.done};
    cycles_edge = {dut.u_part3.u_engine0.done_cycles, dut.u_part2.u_engine0.done_cycles,
                   dut.u_part1.u_engine0.done_cycles, dut.u_part0.u_engine0.done_cycles};
  end

  localparam int PART_BURSTS = CARRIERS / PARTITIONS;

  int done_count [PARTITIONS];
  longint done_cycle [PARTITIONS][PART_BURSTS];
  int burst_length [PARTITIONS][PART_BURSTS];

  initial for (int p = 0; p < PARTITIONS; p++) done_count[p] = 0;

  always @(core_tick) begin
    if (armed) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (done_edge[p] === 1'b1) begin
          if (done_count[p] >= PART_BURSTS) fail($sformatf("engine of partition %0d finished a ninth burst", p));
          done_cycle[p][done_count[p]] = core_cycles;
          burst_length[p][done_count[p]] = int'(cycles_edge[p]);
          done_count[p]++;
        end
      end
    end
  end

  // hold the east port in the first N slot
  task automatic hold_east();
    wait_slot(FIRST_N, 20000);
    u_east.ready_hold = 1'b1;
    note($sformatf("east port held for %0d cycles", hold_cycles));
    wait_cycles(hold_cycles);
    u_east.ready_hold = 1'b0;
  endtask

  // report

  function automatic string grouped(longint value);
    string text = $sformatf("%0d", value < 0 ? -value : value);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (i > 0 && (text.len() - i) % 3 == 0) result = {result, ","};
      result = {result, text.substr(i, i)};
    end
    return value < 0 ? {"-", result} : result;
  endfunction

  int worst_margin = 1 << 30;
  int least_bound = 1 << 30;
  int longest_burst = 0;
  int misses = 0;

  // Judge one partition. Its bursts leave the east port in the order its
  // engine ran them, and the engine starts on the first carrier queued.
  task automatic judge_partition(int p);
    int order [PART_BURSTS];
    longint taken [PART_BURSTS];
    longint first_start = -1;
    longint own_start;
    longint job_start;
    longint lead;
    longint gaps = 0;
    int shortest_gap = 1 << 30;
    int longest_gap = 0;
    longint egress;
    longint own_latency;
    longint first_latency;
    longint sum = 0;
    int longest = 0;
    int bound;
    string carriers = "";

    // dispatch order from the east port
    for (int k = 0; k < PART_BURSTS; k++) begin
      order[k] = -1;
      for (int b = 0; b < burst_count; b++) begin
        if (burst_slot[b] != LAST_H || burst_carrier[b] / PART_BURSTS != p || burst_state[b] != DONE) continue;
        if (k > 0 && burst_done_cycle[b] <= taken[k - 1]) continue;
        if (order[k] < 0 || burst_done_cycle[b] < taken[k]) begin
          order[k] = b;
          taken[k] = burst_done_cycle[b];
        end
      end
      if (order[k] < 0) fail($sformatf("partition %0d: burst %0d of the last H slot never left", p, k + 1));
      carriers = {carriers, $sformatf(" %0d", burst_carrier[order[k]])};
    end
    if (done_count[p] != PART_BURSTS)
      fail($sformatf("partition %0d: the engine reported %0d bursts, expected %0d", p, done_count[p], PART_BURSTS));

    for (int c = p * PART_BURSTS; c < (p + 1) * PART_BURSTS; c++)
      if (first_start < 0 || carrier_start_cycle(FIRST_N, c) < first_start) first_start = carrier_start_cycle(FIRST_N, c);
    own_start = burst_queue_cycle(order[PART_BURSTS - 1]);

    // overheads outside the burst counts
    job_start = done_cycle[p][0] - burst_length[p][0];
    lead = job_start - first_start;
    for (int k = 0; k < PART_BURSTS; k++) begin
      sum += burst_length[p][k];
      if (burst_length[p][k] > longest) longest = burst_length[p][k];
      if (k > 0) begin
        int gap = int'(done_cycle[p][k] - burst_length[p][k] - done_cycle[p][k - 1]);
        gaps += gap;
        if (gap < shortest_gap) shortest_gap = gap;
        if (gap > longest_gap) longest_gap = gap;
      end
    end
    egress = taken[PART_BURSTS - 1] - done_cycle[p][PART_BURSTS - 1];
    own_latency = taken[PART_BURSTS - 1] - own_start;
    first_latency = taken[PART_BURSTS - 1] - first_start;
    bound = int'((deadline_cycles - lead - gaps - egress) / PART_BURSTS);

    // check that nothing but these parts takes time
    if (lead + sum + gaps + egress != first_latency)
      fail($sformatf("partition %0d: first job %0d, bursts %0d, gaps %0d and last word %0d do not add up to %0d", p, lead,
                     sum, gaps, egress, first_latency));

    note($sformatf("partition %0d: carriers in dispatch order%s", p, carriers));
    note($sformatf("partition %0d: first job %0d cycles after the first slot start, gaps %0d to %0d, last word %0d cycles after the last handshake",
                   p, lead, shortest_gap, longest_gap, egress));
    note($sformatf("partition %0d: bursts of up to %s cycles, %s in all, bound from these overheads %s",
                   p, grouped(longest), grouped(sum), grouped(bound)));
    $display("DEADLINE partition %0d: last word at cycle %0d, %s cycles after carrier %0d's slot start and %s after the partition's first, deadline %s, margins %s and %s",
             p, taken[PART_BURSTS - 1], grouped(own_latency), burst_carrier[order[PART_BURSTS - 1]], grouped(first_latency),
             grouped(deadline_cycles), grouped(deadline_cycles - own_latency), grouped(deadline_cycles - first_latency));

    if (own_latency > deadline_cycles || first_latency > deadline_cycles) misses++;
    if (deadline_cycles - first_latency < worst_margin) worst_margin = int'(deadline_cycles - first_latency);
    if (bound < least_bound) least_bound = bound;
    if (longest > longest_burst) longest_burst = longest;
  endtask

  task automatic after_plan();
    logic [31:0] data;
    int largest = 0;

    for (int p = 0; p < PARTITIONS; p++) judge_partition(p);

    // compare the registered counts
    for (int p = 0; p < PARTITIONS; p++) begin
      read_reg(REG_BURST_CYCLES + 12'(8 * p), data);
      if (int'(data[15:0]) > largest) largest = int'(data[15:0]);
    end
    if (largest != longest_burst)
      fail($sformatf("BURST_CYCLES reads up to %0d, the engines reported up to %0d", largest, longest_burst));
    check_counter(REG_DROP_COUNT, 0, "DROP_COUNT");
    check_counter(REG_SLIP_COUNT, -1, "SLIP_COUNT");
    check_counter(REG_LATE_COUNT, hold_cycles > 0 ? -1 : 0, "LATE_COUNT");
    for (int b = 0; b < burst_count; b++) check_log(slot_timeslot[burst_slot[b]] * 32 + burst_carrier[b], expected_log(b));
    note("log words match");

    $display("FIGURE switch_long_burst_cycles_h %0d", longest_burst);
    $display("FIGURE switch_long_bound %0d", least_bound);
    $display("FIGURE switch_long_margin %0d", worst_margin);
    if (misses > 0)
      fail($sformatf("%0d partitions sent their last word after the deadline of %0d cycles", misses, deadline_cycles));
    if (longest_burst > least_bound)
      fail($sformatf("a burst took %0d cycles, so eight such bursts would miss the deadline (bound %0d)", longest_burst,
                     least_bound));
  endtask

  // run

  int seed = 1;
  real start_ns;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("arrangement=%s", arrangement));
    void'($value$plusargs("deadline_cycles=%d", deadline_cycles));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));

    #0.5;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.5;
    start_clocks();
    note($sformatf("switch_long %s, deadline %0d cycles, core_clk_n %0.3f ns, core_clk_h %0.3f ns", arrangement,
                   deadline_cycles, core_period_ns[0], core_period_ns[1]));
    plan_slots();
    plan_finish();

    fork
      begin
        #(2_500_000.0);
        fail("watchdog: still running after 2.5 ms");
      end
    join_none

    boot();
    u_east.ready_percent = 100;
    configure();
    start_ns = $realtime + 2000.0;
    u_chan.start(start_ns);
    note($sformatf("plan: %0d slots, %0d bursts due, first slot start at %0.1f us", slot_count, burst_count,
                   start_ns / 1000.0));

    // request the switch to N at the next frame
    wait_slot(0, 800);
    check_reg(REG_STATUS, 32'h1, 32'h1, "timer loaded in slot 0");
    write_reg(REG_MODE, mode_word(slot_frame[FIRST_N], 1'b0));
    check_mode(1'b0, 1'b1, 1'b1, "switch to N requested");
    if (hold_cycles > 0) fork hold_east(); join_none
    wait_slot(FIRST_N, 1500);
    check_mode(1'b0, 1'b0, 1'b0, "after the switch to N");
    if (core_mode_h !== 1'b0) fail("core_clk does not run from core_clk_n after the switch");

    // wait for every burst
    while (received_count < burst_count) wait_cycles(64);
    wait_cycles(200);
    u_chan.running = 1'b0;
    note($sformatf("all bursts in: %0d received, %0d words taken", received_count, u_east.words_taken));

    after_plan();
    u_clocks.judge();
    note($sformatf("switch_long %s done: %0d bursts checked, %0d samples sent", arrangement, received_count,
                   u_chan.samples_sent));
    $display("BENCH PASS");
    $finish;
  end

endmodule
