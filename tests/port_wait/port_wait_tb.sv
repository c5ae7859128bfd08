// East port wait with every engine finishing at once

`timescale 1ns/1ps

module port_wait_tb;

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

  localparam string CASE_SET = "port_wait";
  localparam int RECORDS = 4;
  localparam int FIRST_FRAME = 16'h0300;
  localparam int FRAME_SLOTS = 8;
  localparam int CYCLES_N = 60000;
  localparam int CYCLES_H = 72000;
  localparam int LIMIT_N = 6500;
  localparam int LIMIT_H = 7349;
  localparam int REFERENCE = 0;
  localparam int TRIALS = 11;

  // Each partition's burst runs on its local carrier 0, whose slot start is
  // the mark of its second antenna. The first antennas mark theirs ahead of
  // these, and the other carriers carry noise and mark theirs after them, so
  // that only the four marks that queue the jobs compete for the west port.
  localparam int BURST_LOCAL = 0;
  localparam int FIRST_ANTENNA_OFFSET = 1;
  localparam int BASE_OFFSET = 8;
  localparam real MARK_LEAD_NS = 0.5;

  // The other partitions aim their first offers at the latest of theirs in
  // the trial before, and the partition under test this many cycles after
  // it. Trial 0 only measures where the offers fall.
  localparam int LAGS [TRIALS] = '{0, 0, -1, -2, -3, 1, 2, 3, 0, -1, -2};

  string mode_name = "n";
  bit mode_h;
  int slot_length;
  int limit;
  int tested = 3;

  // The four marks that queue a trial's jobs cross the west port one per
  // smp_clk cycle, so the jobs start at least three smp_clk cycles (four
  // core_clk cycles) apart. A trial counts when every offer falls within this.
  int spread_limit = 4;

  // Move the noise carriers' marks toward the end of the 384-cycle window to
  // have their last samples of the slot before written while the engines read.
  int noise_offset = 64;
  int first_record;
  int offset_of [PARTITIONS];
  logic [63:0] context_table [256];
  bit context_used [256];

  function automatic bit burst_stream(int stream);
    return (stream / 2) % 8 == BURST_LOCAL;
  endfunction

  function automatic void load_set(string name);
    logic [31:0] size [1];
    string folder = {"tests/cases/", name};
    int handle = $fopen({folder, "/bursts.hex"}, "r");
    if (handle == 0) fail($sformatf("case set %s is missing (%s/bursts.hex)", name, folder));
    $fclose(handle);
    size[0] = '0;
    $readmemh({folder, "/size.hex"}, size);
    record_count = int'(size[0]);
    if (record_count != 2 * RECORDS) fail($sformatf("case set %s holds %0d bursts, expected %0d", name, record_count, 2 * RECORDS));
    $readmemh({folder, "/bursts.hex"}, case_words, 0, record_count * RECORD_LINES - 1);
    case_set = name;
    for (int r = 0; r < record_count; r++) begin
      bit expect_h = r >= RECORDS;
      if (record_class(r) != 2 || record_mode_h(r) != expect_h || record_switch(r))
        fail($sformatf("case set %s record %0d is not a mode %s 8PSK burst", name, r, expect_h ? "H" : "N"));
      if (record_soft_count(r) != class_words(2, expect_h))
        fail($sformatf("case set %s record %0d holds %0d soft words, a full 8PSK burst %0d", name, r,
                       record_soft_count(r), class_words(2, expect_h)));
    end
    note($sformatf("case set %s: %0d bursts", name, record_count));
  endfunction

  // one burst per partition in every slot, the same record in all four
  function automatic void plan_slots();
    clear_plan();
    load_set(CASE_SET);
    for (int k = 0; k <= TRIALS; k++) begin
      void'(add_slot(mode_h, slot_length, k % FRAME_SLOTS, FIRST_FRAME + k / FRAME_SLOTS));
      for (int c = 0; c < CARRIERS; c++)
        slot_content[k][c] = (c % 8 == BURST_LOCAL) ? first_record + k % RECORDS : NOISE;
      for (int s = 0; s < STREAMS; s++)
        slot_offset[k][s] = !burst_stream(s) ? noise_offset + 10 * ((s / 2) % 8 - 1) + 4 * (s % 2)
                            : (s % 2 == 0) ? FIRST_ANTENNA_OFFSET : BASE_OFFSET;
      slot_offset[k][REFERENCE] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) offset_of[p] = BASE_OFFSET;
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
    write_reg(REG_MODE, mode_word(0, mode_h));
    wait_cycles(8);
    check_mode(mode_h, mode_h, 1'b0, "first MODE write");
    if (core_mode_h !== mode_h) fail($sformatf("core_clk does not run from core_clk_%s after the first MODE write", mode_name));
    note($sformatf("block out of reset in mode %s", mode_h ? "H" : "N"));
  endtask

  task automatic configure();
    write_reg(REG_REF_STREAM, 32'(REFERENCE));
    write_reg(REG_SLOT_CYCLES_N, 32'(CYCLES_N));
    write_reg(REG_SLOT_CYCLES_H, 32'(CYCLES_H));
    write_reg(REG_FRAME_SLOTS, 32'(FRAME_SLOTS));
    write_reg(REG_FRAME, 32'(FIRST_FRAME));
    u_chan.reference = REFERENCE;
    for (int a = 0; a < 256; a++) if (context_used[a]) write_context(a, context_table[a]);
    write_reg(REG_CTRL, 32'd1);
    note($sformatf("configured: reference stream %0d, %0d slots per frame, slot %0d cycles, first frame %0d",
                   REFERENCE, FRAME_SLOTS, slot_length, FIRST_FRAME));
  endtask

  // Give the burst streams' slot start marks a fixed lead, so that a change
  // of one cycle in their offset moves the mark by one cycle. The channelizer
  // draws a new lead of up to 20 ns when it loads a stream's next slot, about
  // one symbol period before the slot starts.
  task automatic fix_leads();
    for (int k = 1; k < slot_count; k++) begin
      real at_ns = slot_start_ns[k] - 40 * slot_period(k);
      if (at_ns > $realtime) #(at_ns - $realtime);
      for (int s = 0; s < STREAMS; s++) begin
        if (!burst_stream(s) || s == REFERENCE) continue;
        if (!u_chan.active[s] || u_chan.stream_slot[s] != k)
          fail($sformatf("stream %0d is not loaded for slot %0d 40 cycles before its start", s, k));
        u_chan.lead[s] = MARK_LEAD_NS;
      end
    end
  endtask

  // engine and east port events

  // Events are taken at the core_clk edge and stamped at the following
  // core_tick, as the east checker stamps the words that it takes.
  logic [3:0] job_edge;
  logic [3:0] offer_edge;
  logic [3:0] done_edge;
  logic [3:0][15:0] cycles_edge;
  logic granted_edge;
  logic [1:0] grant_edge;

  always @(posedge dut.core_clk) begin
    job_edge = {dut.u_part3.u_engine0.job_start, dut.u_part2.u_engine0.job_start,
                dut.u_part1.u_engine0.job_start, dut.u_part0.u_engine0.job_start};
    offer_edge = dut.u_out_arb.part_valid;
    done_edge = {dut.u_part3.u_engine0.done, dut.u_part2.u_engine0.done, dut.u_part1.u_engine0.done,
                 dut.u_part0.u_engine0.done};
    cycles_edge = {dut.u_part3.u_engine0.done_cycles, dut.u_part2.u_engine0.done_cycles,
                   dut.u_part1.u_engine0.done_cycles, dut.u_part0.u_engine0.done_cycles};
    granted_edge = dut.u_out_arb.granted;
    grant_edge = dut.u_out_arb.grant;
  end

  int jobs [PARTITIONS];
  int dones [PARTITIONS];
  longint job_at [PARTITIONS][TRIALS];
  longint offer_at [PARTITIONS][TRIALS];
  longint grant_at [PARTITIONS][TRIALS];
  longint done_at [PARTITIONS][TRIALS];
  int count_of [PARTITIONS][TRIALS];
  int rank_of [PARTITIONS][TRIALS];
  int grants [TRIALS];

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      jobs[p] = 0;
      dones[p] = 0;
      for (int t = 0; t < TRIALS; t++) begin
        job_at[p][t] = -1;
        offer_at[p][t] = -1;
        grant_at[p][t] = -1;
        done_at[p][t] = -1;
        count_of[p][t] = -1;
        rank_of[p][t] = -1;
      end
    end
    for (int t = 0; t < TRIALS; t++) grants[t] = 0;
  end

  always @(core_tick) begin
    if (armed) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        int t;
        if (job_edge[p] === 1'b1) begin
          if (jobs[p] >= TRIALS) fail($sformatf("engine of partition %0d took more jobs than the plan has trials", p));
          job_at[p][jobs[p]] = core_cycles;
          jobs[p]++;
        end
        t = jobs[p] - 1;
        if (t < 0) continue;
        if (offer_edge[p] === 1'b1 && offer_at[p][t] < 0) offer_at[p][t] = core_cycles;
        if (granted_edge === 1'b1 && grant_edge == 2'(p) && offer_at[p][t] >= 0 && grant_at[p][t] < 0) begin
          grant_at[p][t] = core_cycles;
          rank_of[p][t] = grants[t];
          grants[t]++;
        end
        if (done_edge[p] === 1'b1) begin
          if (done_at[p][t] >= 0) fail($sformatf("engine of partition %0d finished trial %0d twice", p, t));
          done_at[p][t] = core_cycles;
          count_of[p][t] = int'(cycles_edge[p]);
          dones[p]++;
        end
      end
    end
  end

  // trials

  function automatic string grouped(longint value);
    string text = $sformatf("%0d", value < 0 ? -value : value);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (i > 0 && (text.len() - i) % 3 == 0) result = {result, ","};
      result = {result, text.substr(i, i)};
    end
    return value < 0 ? {"-", result} : result;
  endfunction

  function automatic longint first_offer(int t);
    longint first = -1;
    for (int p = 0; p < PARTITIONS; p++) if (first < 0 || offer_at[p][t] < first) first = offer_at[p][t];
    return first;
  endfunction

  function automatic longint last_offer(int t);
    longint last = -1;
    for (int p = 0; p < PARTITIONS; p++) if (offer_at[p][t] > last) last = offer_at[p][t];
    return last;
  endfunction

  function automatic longint first_grant(int t);
    longint first = -1;
    for (int p = 0; p < PARTITIONS; p++) if (first < 0 || grant_at[p][t] < first) first = grant_at[p][t];
    return first;
  endfunction

  function automatic longint waited(int t);
    return grant_at[tested][t] - offer_at[tested][t];
  endfunction

  function automatic bit trial_reached(int t);
    return rank_of[tested][t] == PARTITIONS - 1 && last_offer(t) - first_offer(t) <= spread_limit;
  endfunction

  task automatic wait_trial(int t);
    bit complete = 1'b0;
    while (!complete) begin
      wait_cycles(64);
      complete = 1'b1;
      for (int p = 0; p < PARTITIONS; p++) if (dones[p] <= t) complete = 1'b0;
    end
  endtask

  // report one trial
  function automatic void report_trial(int t);
    string offers = "";
    string order = "";
    string counts = "";
    string jobs_seen = "";
    longint first = first_offer(t);
    longint first_job = -1;
    for (int p = 0; p < PARTITIONS; p++) if (first_job < 0 || job_at[p][t] < first_job) first_job = job_at[p][t];
    for (int p = 0; p < PARTITIONS; p++) begin
      jobs_seen = {jobs_seen, $sformatf(" %0d", job_at[p][t] - first_job)};
      if (done_at[p][t] - job_at[p][t] != count_of[p][t])
        fail($sformatf("trial %0d partition %0d: BURST_CYCLES counted %0d, the bench %0d from the job to the last word",
                       t, p, count_of[p][t], done_at[p][t] - job_at[p][t]));
      if (grant_at[p][t] < 0) fail($sformatf("trial %0d partition %0d: no grant seen", t, p));
      offers = {offers, $sformatf(" %0d", offer_at[p][t] - first)};
      counts = {counts, $sformatf(" %s", grouped(count_of[p][t]))};
    end
    for (int r = 0; r < PARTITIONS; r++)
      for (int p = 0; p < PARTITIONS; p++) if (rank_of[p][t] == r) order = {order, $sformatf(" %0d", p)};
    note($sformatf("trial %0d: record %0d, offsets %0d %0d %0d %0d, jobs at +%s, offers at +%s cycles, grants in order%s, counts%s",
                   t, first_record + t % RECORDS, slot_offset[t + 1][1], slot_offset[t + 1][17], slot_offset[t + 1][33],
                   slot_offset[t + 1][49], jobs_seen.substr(1, jobs_seen.len() - 1), offers.substr(1, offers.len() - 1),
                   order, counts));
    $display("TRIAL %0d partition %0d: first offer %s cycles after the job, %0d after the first offer of the trial and %0d after its first grant, granted %0d of 4, waited %0d cycles, count %s%s",
             t, tested, grouped(offer_at[tested][t] - job_at[tested][t]), offer_at[tested][t] - first,
             offer_at[tested][t] - first_grant(t), rank_of[tested][t] + 1, waited(t), grouped(count_of[tested][t]),
             trial_reached(t) ? ", case reached" : "");
  endfunction

  // Move every burst carrier's slot start for the next trial by the distance
  // of its offer from its aim.
  function automatic void aim(int t);
    longint latest = -1;
    int least = 1 << 30;
    for (int p = 0; p < PARTITIONS; p++) if (p != tested && offer_at[p][t] > latest) latest = offer_at[p][t];
    for (int p = 0; p < PARTITIONS; p++) begin
      offset_of[p] += int'(latest + (p == tested ? LAGS[t + 1] : 0) - offer_at[p][t]);
      if (offset_of[p] < least) least = offset_of[p];
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      offset_of[p] += BASE_OFFSET - least;
      if (offset_of[p] >= noise_offset)
        fail($sformatf("trial %0d: partition %0d needs an offset of %0d cycles, past the noise carriers' %0d", t + 1, p,
                       offset_of[p], noise_offset));
    end
    for (int s = 0; s < STREAMS; s++)
      if (burst_stream(s) && s % 2 == 1) slot_offset[t + 2][s] = offset_of[s / 16];
  endfunction

  // judge the run
  task automatic after_plan();
    logic [31:0] data;
    int worst = -1;
    int reached = 0;
    int largest = 0;
    int largest_partition = 0;

    for (int t = 0; t < TRIALS; t++) begin
      if (trial_reached(t)) begin
        reached++;
        if (worst < 0 || count_of[tested][t] > count_of[tested][worst]
            || (count_of[tested][t] == count_of[tested][worst] && waited(t) > waited(worst)))
          worst = t;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (count_of[p][t] > largest) begin
          largest = count_of[p][t];
          largest_partition = p;
        end
      end
    end

    // compare the registered counts
    for (int p = 0; p < PARTITIONS; p++) begin
      int most = 0;
      for (int t = 0; t < TRIALS; t++) if (count_of[p][t] > most) most = count_of[p][t];
      read_reg(REG_BURST_CYCLES + 12'(8 * p), data);
      if (int'(data[15:0]) != most)
        fail($sformatf("BURST_CYCLES of partition %0d reads %0d, its engine reported up to %0d", p, data[15:0], most));
    end
    note("BURST_CYCLES reads the largest count of every partition");
    check_counter(REG_DROP_COUNT, 0, "DROP_COUNT");
    check_counter(REG_SLIP_COUNT, -1, "SLIP_COUNT");
    check_counter(REG_LATE_COUNT, 0, "LATE_COUNT");
    for (int b = 0; b < burst_count; b++) check_log(slot_timeslot[burst_slot[b]] * 32 + burst_carrier[b], expected_log(b));
    note("log words match");

    if (worst < 0)
      fail($sformatf("no trial had partition %0d granted last with every offer within %0d cycles", tested, spread_limit));
    $display("FIGURE port_wait_burst_cycles_%s %0d", mode_name, count_of[tested][worst]);
    $display("FIGURE port_wait_wait_%s %0d", mode_name, waited(worst));
    $display("FIGURE port_wait_spread_%s %0d", mode_name, last_offer(worst) - first_offer(worst));
    $display("FIGURE port_wait_largest_%s %0d", mode_name, largest);
    $display("FIGURE port_wait_limit_%s %0d", mode_name, limit);
    $display("FIGURE port_wait_margin_%s %0d", mode_name, limit - count_of[tested][worst]);
    note($sformatf("%0d of %0d trials reached the case, the worst is trial %0d", reached, TRIALS, worst));
    if (count_of[tested][worst] > limit)
      fail($sformatf("partition %0d took %s cycles for a burst granted last behind three 8PSK bursts, more than the limit of %s",
                     tested, grouped(count_of[tested][worst]), grouped(limit)));
    if (largest > limit)
      fail($sformatf("partition %0d took %s cycles for a burst, more than the limit of %s", largest_partition,
                     grouped(largest), grouped(limit)));
  endtask

  // run

  int seed = 1;
  real start_ns;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("mode=%s", mode_name));
    void'($value$plusargs("tested=%d", tested));
    void'($value$plusargs("spread_limit=%d", spread_limit));
    void'($value$plusargs("noise_offset=%d", noise_offset));
    case (mode_name)
      "n": begin
        mode_h = 1'b0;
        slot_length = CYCLES_N;
        limit = LIMIT_N;
        first_record = 0;
      end
      "h": begin
        mode_h = 1'b1;
        slot_length = CYCLES_H;
        limit = LIMIT_H;
        first_record = RECORDS;
      end
      default: fail($sformatf("unknown mode %s", mode_name));
    endcase
    void'($value$plusargs("limit=%d", limit));
    if (tested < 0 || tested >= PARTITIONS) fail($sformatf("no partition %0d", tested));
    if (noise_offset <= BASE_OFFSET || noise_offset + 64 >= SYMBOL_CYCLES)
      fail($sformatf("noise offset %0d puts the noise carriers' marks outside %0d to %0d cycles", noise_offset,
                     BASE_OFFSET + 1, SYMBOL_CYCLES - 65));

    #0.5;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.5;
    start_clocks();
    note($sformatf("port_wait mode %s, partition %0d under test, limit %0d cycles, core_clk_n %0.3f ns, core_clk_h %0.3f ns",
                   mode_h ? "H" : "N", tested, limit, core_period_ns[0], core_period_ns[1]));
    plan_slots();
    plan_finish();

    fork
      begin
        #(8_000_000.0);
        fail("watchdog: still running after 8 ms");
      end
    join_none

    boot();
    u_east.ready_percent = 100;
    configure();
    start_ns = $realtime + 2000.0;
    u_chan.start(start_ns);
    note($sformatf("plan: %0d slots, %0d bursts due, first slot start at %0.1f us", slot_count, burst_count,
                   start_ns / 1000.0));
    fork fix_leads(); join_none
    wait_slot(0, 800);
    check_reg(REG_STATUS, 32'h1, 32'h1, "timer loaded in slot 0");

    // run each trial and aim the next
    for (int t = 0; t < TRIALS; t++) begin
      wait_trial(t);
      report_trial(t);
      if (t + 1 < TRIALS) aim(t);
    end

    // wait for every burst
    while (received_count < burst_count) wait_cycles(64);
    wait_cycles(200);
    u_chan.running = 1'b0;
    note($sformatf("all bursts in: %0d received, %0d words taken", received_count, u_east.words_taken));

    after_plan();
    u_clocks.judge();
    note($sformatf("port_wait mode %s done: %0d bursts checked, %0d samples sent", mode_h ? "H" : "N", received_count,
                   u_chan.samples_sent));
    $display("BENCH PASS");
    $finish;
  end

endmodule
