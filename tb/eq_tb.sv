// Tugtupite-EQ top-level testbench

`timescale 1ns/1ps

module eq_tb;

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

  // Half periods are whole picoseconds, so each clock keeps its period
  // within 0.01% and the 124.8 MHz high phase stays at 4.006 ns.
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

  int period_n_ps = 9615;
  int period_h_ps = 8013;

  task automatic start_clocks();
    real stated;
    if ($value$plusargs("period_ns=%f", stated)) period_h_ps = int'(stated * 1000.0 + 0.5);
    core_period_ns[0] = period_n_ps / 1000.0;
    core_period_ns[1] = period_h_ps / 1000.0;
    fork
      run_clock(core_clk_n, period_n_ps, $urandom_range(period_n_ps - 1));
      run_clock(core_clk_h, period_h_ps, $urandom_range(period_h_ps - 1));
      run_clock(smp_clk_n, 12821, $urandom_range(12820));
      run_clock(smp_clk_h, 10684, $urandom_range(10683));
      run_clock(scan_clk, 40000, $urandom_range(39999));
    join_none
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime) #(at_ns - $realtime);
  endtask

  task automatic wait_slot(int slot, int cycles);
    wait_until(slot_start_ns[slot] + cycles * slot_period(slot));
  endtask

  // register access

  task automatic access(bit is_write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit raw,
                        logic [31:0] mask, logic [31:0] expected, string what);
    u_axi.request_write = is_write;
    u_axi.request_address = address;
    u_axi.request_data = data;
    u_axi.request_strobe = strobe;
    u_axi.request_raw = raw;
    u_axi.request_mask = mask;
    u_axi.request_expected = expected;
    u_axi.request_what = what;
    u_axi.busy = 1'b1;
    wait (!u_axi.busy);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    access(1'b1, address, data, 4'hF, 1'b0, '0, '0, "");
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, 4'h0, 1'b0, '0, '0, "");
    data = u_axi.reply_data;
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    access(1'b0, address, '0, 4'h0, 1'b0, mask, expected, what);
  endtask

  // issue a command, check busy after 16 cycles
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

  task automatic check_context(int address, logic [63:0] value);
    write_reg(REG_CTX_ADDR, 32'(address));
    command(REG_CTX_CMD, 32'd2);
    check_reg(REG_CTX_RDATA_LO, '1, value[31:0], $sformatf("context %0d bits 31:0", address));
    check_reg(REG_CTX_RDATA_HI, '1, value[63:32], $sformatf("context %0d bits 63:32", address));
  endtask

  task automatic check_log(int address, logic [31:0] value, bit check);
    write_reg(REG_LOG_ADDR, 32'(address));
    command(REG_LOG_CMD, 32'd2);
    check_reg(REG_LOG_RDATA, check ? '1 : '0, value, $sformatf("log word %0d", address));
  endtask

  function automatic logic [31:0] mode_word(int frame, bit mode_h);
    return {frame[15:0], 15'd0, mode_h};
  endfunction

  task automatic check_mode(bit target, bit current, bit pending, bit rejected, string what);
    check_reg(REG_MODE, 32'h0000_0F01, {20'd0, 1'b0, rejected, pending, current, 7'd0, target}, what);
  endtask

  // check a read-clear counter
  task automatic check_counter(logic [11:0] address, int expected, string name);
    logic [31:0] data;
    read_reg(address, data);
    if (expected >= 0 && int'(data[15:0]) != expected) fail($sformatf("%s reads %0d, expected %0d", name, data[15:0], expected));
    note($sformatf("%s %0d", name, data[15:0]));
    check_reg(address, 32'hFFFF, '0, $sformatf("%s straight after a read", name));
  endtask

  // case sets

  function automatic void load_set(string name);
    logic [31:0] size [1];
    string folder = {"tests/cases/", name};
    int handle;

    handle = $fopen({folder, "/bursts.hex"}, "r");
    if (handle == 0) fail($sformatf("case set %s is missing (%s/bursts.hex)", name, folder));
    $fclose(handle);
    size[0] = '0;
    $readmemh({folder, "/size.hex"}, size);
    record_count = int'(size[0]);
    if (record_count < 1 || record_count > MAX_RECORDS) fail($sformatf("case set %s holds %0d bursts", name, record_count));
    $readmemh({folder, "/bursts.hex"}, case_words, 0, record_count * RECORD_LINES - 1);
    case_set = name;

    // check record word counts
    for (int r = 0; r < record_count; r++) begin
      if (record_soft_count(r) != int'(record_header(r)[39:32]) || record_soft_count(r) > 60)
        fail($sformatf("case set %s record %0d: %0d soft words against header %016h", name, r, record_soft_count(r),
                       record_header(r)));
    end
    note($sformatf("case set %s: %0d bursts", name, record_count));
  endfunction

  // find a record of a class
  function automatic int record_of_class(int burst_class, int from);
    for (int i = 0; i < record_count; i++) begin
      int r = (from + i) % record_count;
      if (record_class(r) == burst_class) return r;
    end
    fail($sformatf("case set %s has no burst of class %0d", case_set, burst_class));
    return 0;
  endfunction

  // slot plans

  // A group holds one carrier per engine, group g starting at carrier g and
  // stepping through the partitions. Carrier 31 stays out of the groups and
  // streams noise into every slot as the reference, so that each frame start
  // reaches the timer.
  localparam int QUIET_CARRIER = 31;
  localparam int GROUP_SIZE = ENGINES;

  function automatic int group_carrier(int group, int index);
    return group + (8 / PART_ENGINES) * index;
  endfunction

  function automatic void set_group(int slot, int group, int content);
    for (int i = 0; i < GROUP_SIZE; i++)
      if (group_carrier(group, i) != QUIET_CARRIER) slot_content[slot][group_carrier(group, i)] = content;
  endfunction

  function automatic void plan_reference(int slots);
    for (int k = 0; k < slots; k++) slot_content[k][QUIET_CARRIER] = NOISE;
    reference = 2 * QUIET_CARRIER;
  endfunction

  // plan group g in slot g
  function automatic void plan_groups(bit mode_h, int cycles, int frames, int first_frame);
    int timeslot = 0;
    int frame = first_frame;
    for (int k = 0; k < 5; k++) begin
      void'(add_slot(mode_h, cycles, timeslot, frame));
      timeslot++;
      if (timeslot == frames) begin
        timeslot = 0;
        frame++;
      end
    end
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < GROUP_SIZE; i++) slot_content[g][group_carrier(g, i)] = (8 * g + i) % record_count;
      set_group(g + 1, g, START_ONLY);
    end
    plan_reference(5);
  endfunction

  logic [63:0] context_table [256];
  bit context_used [256];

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
        logic [63:0] value;
        if (content == SILENT || content == START_ONLY) begin
          if (content == START_ONLY && k + 1 < slot_count && slot_content[k + 1][c] != SILENT)
            fail($sformatf("plan: carrier %0d resumes after a start-only slot", c));
          continue;
        end
        value = (content >= 0) ? record_context(content) : ({$urandom, $urandom} & ~64'd1);
        if (context_used[address] && context_table[address] !== value && (context_table[address][0] || value[0]))
          fail($sformatf("plan: timeslot %0d carrier %0d needs two contexts", slot_timeslot[k], c));
        if (!context_used[address] || value[0]) context_table[address] = value;
        context_used[address] = 1'b1;

        if (content >= 0) begin
          if (record_mode_h(content) != slot_mode_h[k] || record_switch(content) != slot_switch[k])
            fail($sformatf("plan: record %0d (mode %0b, switching %0b) does not fit slot %0d", content,
                           record_mode_h(content), record_switch(content), k));
          if (k + 1 < slot_count && slot_content[k + 1][c] != SILENT && value[0]) void'(add_burst(k, c, content));
        end
      end
    end
  endfunction

  // test set-up

  string test_name = "workload";
  bit start_h = 1'b0;
  int reference = 0;
  int frames = 8;
  int cycles_n = 60000;
  int cycles_h = 72000;
  bit run_first = 1'b1;
  int ready_percent = 100;
  int start_cycle_count = 0;
  int random_reset_rounds = 0;
  int expect_drops = 0;
  int expect_slips = 0;
  int expect_lates = 0;
  bit expect_saturated = 1'b0;
  string figure = "";

  localparam int FIRST_FRAME = 16'h0100;
  localparam int BACKPRESSURE_CLASSES [8] = '{2, 1, 3, 4, 2, 0, 1, 2};

  // A burst of header alone leaves its engine while the east port is held,
  // so the held group takes only classes with soft words.
  localparam int HELD_CLASSES [8] = '{2, 1, 3, 2, 1, 3, 2, 1};

  // Long enough past the slot start for every engine's cycle count to saturate
  localparam int SATURATING_HOLD = 66500;

  // A loaded slot holds eight bursts per partition at the limit and the 384
  // cycles of the deadline rule, with some margin.
  localparam int LOAD_CYCLES_H = 8 / PART_ENGINES * 7800 + 800;
  localparam int LOAD_CYCLES_N = 8 / PART_ENGINES * 6500 + 1000;

  function automatic void plan_test();
    clear_plan();
    case (test_name)

      // sustained mode H load
      "workload": begin
        load_set("h_load");
        for (int k = 0; k < 3; k++) void'(add_slot(1'b1, LOAD_CYCLES_H, k, FIRST_FRAME));
        for (int c = 0; c < CARRIERS; c++) begin
          slot_content[0][c] = c % record_count;
          slot_content[1][c] = (c + 5) % record_count;
          slot_content[2][c] = NOISE;
        end
        start_h = 1'b1;
        reference = 14;
        frames = 4;
        cycles_h = LOAD_CYCLES_H;
        figure = "burst_cycles_h";
      end

      // mode N load
      "load_n": begin
        load_set("n_load");
        for (int k = 0; k < 2; k++) void'(add_slot(1'b0, LOAD_CYCLES_N, k, FIRST_FRAME));
        for (int c = 0; c < CARRIERS; c++) begin
          slot_content[0][c] = (c * 3) % record_count;
          slot_content[1][c] = NOISE;
        end
        reference = 5;
        cycles_n = LOAD_CYCLES_N;
        figure = "burst_cycles_n";
      end

      // every class, streams off the reference
      "n_mixed", "h_mixed": begin
        start_h = test_name == "h_mixed";
        load_set(test_name);
        for (int k = 0; k < 2; k++) void'(add_slot(start_h, start_h ? LOAD_CYCLES_H : LOAD_CYCLES_N, k, FIRST_FRAME + 7));
        for (int c = 0; c < CARRIERS; c++) begin
          slot_content[0][c] = (c * 7 + 3) % record_count;
          slot_content[1][c] = NOISE;
        end
        slot_offset[1][2 * 3] = -300;
        slot_offset[1][2 * 3 + 1] = -300;
        slot_offset[1][2 * 12] = -200;
        slot_offset[1][2 * 25] = 300;
        slot_offset[1][2 * 25 + 1] = 300;
        slot_offset[1][2 * 30 + 1] = 250;
        reference = 37;
        frames = 2;
        cycles_n = LOAD_CYCLES_N;
        cycles_h = LOAD_CYCLES_H;
        ready_percent = 70;
        start_cycle_count = start_h ? 40000 : 30000;
      end

      // switch N, H, H, N
      "switch": begin
        load_set("switch");
        void'(add_slot(1'b0, 8000, 0, 16'hFFFE));
        void'(add_slot(1'b1, 8000, 0, 16'hFFFF));
        void'(add_slot(1'b1, 8000, 0, 16'h0000));
        void'(add_slot(1'b0, 8000, 0, 16'h0001));
        void'(add_slot(1'b0, 8000, 0, 16'h0002));
        slot_switch[1] = 1'b1;
        slot_switch[3] = 1'b1;
        for (int i = 0; i < GROUP_SIZE; i++) begin
          for (int k = 0; k < 4; k++) slot_content[k][group_carrier(0, i)] = 8 * k + i;
          slot_content[4][group_carrier(0, i)] = START_ONLY;
        end
        reference = 16;
        frames = 1;
        cycles_n = 8000;
        cycles_h = 8000;
        ready_percent = 80;
        expect_slips = -1;
      end

      // one reset in slot 2
      "reset_core", "reset_smp", "reset_cfg": begin
        start_h = test_name != "reset_smp";
        load_set(start_h ? "h_mixed" : "n_mixed");
        plan_groups(start_h, 9000, 1, FIRST_FRAME);
        frames = 1;
        cycles_n = 9000;
        cycles_h = 9000;
        random_reset_rounds = (test_name == "reset_core") ? 6 : 2;
        ready_percent = (test_name == "reset_cfg") ? 85 : 100;
        expect_drops = (test_name == "reset_smp") ? -1 : 0;
      end

      // hold the east port
      "backpressure": begin
        load_set("n_mixed");
        for (int k = 0; k < 3; k++) void'(add_slot(1'b0, 12000, 0, FIRST_FRAME + k));
        for (int i = 0; i < GROUP_SIZE; i++) begin
          slot_content[0][group_carrier(0, i)] = record_of_class(BACKPRESSURE_CLASSES[i], 3 * i);
          slot_content[1][group_carrier(0, i)] = START_ONLY;
          slot_content[1][group_carrier(1, i)] = record_of_class(HELD_CLASSES[i], 5 * i + 1);
          slot_content[2][group_carrier(1, i)] = START_ONLY;
        end
        plan_reference(3);
        frames = 1;
        cycles_n = 12000;
        ready_percent = 70;
        expect_saturated = 1'b1;
      end

      // registers and counters
      "registers": begin
        load_set("n_mixed");
        plan_groups(1'b0, 9000, 2, FIRST_FRAME);
        set_group(1, 2, NOISE);
        for (int k = 2; k < 5; k++) slot_frame[k] = 16'h4321 + (k - 2) / 2;
        slot_extra[2][2 * group_carrier(2, 2)] = 44;
        slot_offset[2][2 * group_carrier(1, 3)] = 600;
        slot_offset[2][2 * group_carrier(1, 3) + 1] = 600;
        frames = 2;
        cycles_n = 9000;
        run_first = 1'b0;
        expect_slips = 2;
      end

      // test mode, then four groups of the noise-level set
      "scan": begin
        load_set("n_clean");
        for (int k = 0; k < 5; k++) void'(add_slot(1'b0, 9000, 0, FIRST_FRAME + k));
        for (int i = 0; i < GROUP_SIZE; i++) begin
          for (int k = 0; k < 4; k++) slot_content[k][group_carrier(2, i)] = 8 * k + i;
          slot_content[4][group_carrier(2, i)] = START_ONLY;
        end
        plan_reference(5);
        frames = 1;
        cycles_n = 9000;
        random_reset_rounds = 1;
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase
    plan_finish();

    // flag disturbed bursts
    case (test_name)
      "reset_core": set_slot_flags(2, 1'b1, 1'b1, 1'b0, 1'b0);
      "reset_smp": set_slot_flags(2, 1'b0, 1'b0, 1'b1, 1'b0);
      "backpressure": set_slot_flags(1, 1'b0, 1'b1, 1'b0, 1'b1);
      "registers": set_slot_flags(0, 1'b1, 1'b1, 1'b0, 1'b0);
      default: ;
    endcase
  endfunction

  // bring-up

  task automatic release_cfg();
    @(posedge cfg_clk_o);
    #1;
    cfg_rst_n = 1'b1;
    u_axi.ready_at = $realtime;
  endtask

  task automatic release_core();
    @(posedge cfg_clk_o);
    #1;
    core_rst_n = 1'b1;
    u_axi.ready_at = $realtime;
  endtask

  // write the first MODE
  task automatic start_mode(bit mode_h);
    write_reg(REG_MODE, mode_word(0, mode_h));
    wait_cycles(8);
    check_mode(mode_h, mode_h, 1'b0, 1'b0, "first MODE write");
    if (core_mode_h !== mode_h) fail($sformatf("core_clk runs from core_clk_%s after the first MODE write", core_mode_h ? "h" : "n"));
  endtask

  // check the core reset state
  task automatic check_core_reset_values();
    check_reg(REG_MODE, 32'h0000_0F01, 32'h0000_0800, "MODE after core reset");
    if (core_mode_h !== 1'b0) fail("core_clk does not run from core_clk_n after a core reset");
  endtask

  task automatic configure(int first_frame, bit run);
    write_reg(REG_REF_STREAM, 32'(reference));
    write_reg(REG_SLOT_CYCLES_N, 32'(cycles_n));
    write_reg(REG_SLOT_CYCLES_H, 32'(cycles_h));
    write_reg(REG_FRAME_SLOTS, 32'(frames));
    write_reg(REG_FRAME, 32'(first_frame));
    u_chan.reference = reference;
    for (int a = 0; a < 256; a++) if (context_used[a]) write_context(a, context_table[a]);
    write_reg(REG_CTRL, 32'(run));
    note($sformatf("configured: reference stream %0d, %0d slots per frame, slot %0d/%0d cycles, first frame %0d, RUN %0b",
                   reference, frames, cycles_n, cycles_h, first_frame, run));
  endtask

  // Resets at random phases, with an access straight after each. The two
  // core resets of a round are asserted in opposite modes, and the round
  // ends in the test's own mode. The second core reset of each round comes
  // with a read (even rounds) or a write (odd rounds), offered just before
  // the assertion in rounds 2 and 3 and just after it in the others, and its
  // response is held off until the core is back. A transfer that the port
  // takes while core_rst_n is asserted must end with SLVERR (interface,
  // Resets), and such a write is never applied; one taken after the release
  // is an ordinary transfer.

  task automatic reset_under_transfer(bit is_write, bit offered_after);
    logic [31:0] data = $urandom;
    bit taken;
    logic [1:0] response;
    if (offered_after) core_rst_n = 1'b0;
    fork
      begin
        u_axi.hold_response = 60;
        access(is_write, is_write ? REG_CTX_WDATA_LO : REG_ID, data, 4'hF, 1'b1, '0, '0, "");
        u_axi.hold_response = 0;
      end
      begin
        if (!offered_after) begin
          wait (u_axi.arvalid || u_axi.awvalid || u_axi.wvalid);
          #(0.5 + 10.0 * $urandom_range(1000) / 1000.0);
          core_rst_n = 1'b0;
        end
        wait_cycles(4 + $urandom_range(40));
        release_core();
      end
    join
    taken = u_axi.taken_in_core_reset;
    response = u_axi.reply_response;
    if (u_axi.aborted || response !== (taken ? 2'b10 : 2'b00))
      fail($sformatf("%s offered as core_rst_n was asserted (taken in the reset: %0b), response held off: response %0d",
                     is_write ? "write" : "read", taken, response));
    if (is_write)
      check_reg(REG_CTX_WDATA_LO, '1, taken ? '0 : data, "CTX_WDATA_LO after a write offered as core_rst_n was asserted");
    note($sformatf("%s offered %s core_rst_n was asserted: taken in the reset %0b, response %0d after 60 held cycles",
                   is_write ? "write" : "read", offered_after ? "after" : "before", taken, response));
  endtask

  // Core and cfg resets together while the core_clk mux hands over to mode H
  // after the first MODE write that follows a core reset, asserted at offsets
  // swept across the handover from the write's handshake: no pulse at either
  // mux output or on cfg_clk_o may be shorter than the bound (interface,
  // Clocks and modes), which the clock monitor checks. The write may be cut
  // by the cfg reset. cfg_clk_o stops while both resets are asserted, so the
  // core is released first and cfg eight cfg_clk_o cycles later, as at
  // power-up.

  task automatic joint_resets_at_handover(int count, real first_ns, real step_ns);
    real handshake;
    for (int k = 0; k < count; k++) begin
      core_rst_n = 1'b0;
      wait_cycles(8);
      release_core();
      check_core_reset_values();
      fork
        access(1'b1, REG_MODE, mode_word(0, 1'b1), 4'hF, 1'b1, '0, '0, "");
        begin
          wait (u_axi.writes_open > 0);
          handshake = $realtime - 1.0;
          wait_until(handshake + first_ns + step_ns * (k + $urandom_range(1000) / 1000.0));
          core_rst_n = 1'b0;
          #(1.0 * $urandom_range(1000) / 1000.0);
          cfg_rst_n = 1'b0;
          #(150.0 + $urandom_range(100));
          core_rst_n = 1'b1;
          repeat (8) @(posedge cfg_clk_o);
          release_cfg();
        end
      join
      check_core_reset_values();
    end
    note($sformatf("%0d core and cfg resets together in the handover after a first MODE write, shortest cfg_clk_o pulse %0.3f ns",
                   count, u_clocks.shortest));
  endtask

  task automatic random_resets(int rounds);
    for (int i = 0; i < 4 * rounds; i++) begin
      @(core_tick);
      #(0.2 + 7.0 * $urandom_range(1000) / 1000.0);
      case (i % 4)
        0, 1: begin
          if (i % 8 == 1 || i % 8 == 5) begin
            reset_under_transfer(i % 8 == 5, i / 8 != 1);
          end else begin
            core_rst_n = 1'b0;
            wait_cycles(4 + $urandom_range(40));
            release_core();
          end
          check_core_reset_values();
          start_mode((i % 4 == 0) ? !start_h : start_h);
        end
        2: begin
          cfg_rst_n = 1'b0;
          wait_cycles(4 + $urandom_range(20));
          release_cfg();
          check_reg(REG_ID, '1, BLOCK_ID, "first read after a cfg reset");
        end
        default: begin
          smp_rst_n = 1'b0;
          wait_cycles(4 + $urandom_range(20));
          smp_rst_n = 1'b1;
        end
      endcase
    end
    note($sformatf("%0d resets at random phases, shortest cfg_clk_o pulse %0.3f ns", 4 * rounds, u_clocks.shortest));
    joint_resets_at_handover(60, 50.0, 0.5);
    start_mode(start_h);
  endtask

  
  localparam logic [11:0] UNMAPPED [10] = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h060, 12'h07C, 12'h098, 12'h0AC, 12'h400, 12'hFFC};
  localparam logic [11:0] READ_ONLY [8] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_SLIP_COUNT, REG_LATE_COUNT,
                                             REG_BURST_CYCLES + 12'h1C, REG_CTX_RDATA_LO, REG_LOG_RDATA};

  // reset values
  localparam logic [11:0] RESET_ADDRESS [14] = '{REG_ID, REG_CTRL, REG_REF_STREAM, REG_SLOT_CYCLES_N, REG_SLOT_CYCLES_H,
                                                 REG_FRAME_SLOTS, REG_STATUS, REG_FRAME, REG_DROP_COUNT, REG_CTX_ADDR,
                                                 REG_CTX_WDATA_LO, REG_CTX_CMD, REG_CTX_RDATA_HI, REG_LOG_RDATA};
  localparam logic [31:0] RESET_MASK [14] = '{'1, 32'h1, 32'h3F, 32'h1FFFF, 32'h1FFFF, 32'hF, 32'h701, 32'hFFFF, 32'hFFFF,
                                              32'hFF, '1, 32'h8000_0000, '1, '1};
  localparam logic [31:0] RESET_VALUE [14] = '{BLOCK_ID, 0, 0, 60000, 72000, 8, 0, 0, 0, 0, 0, 0, 0, 0};

  // read-write fields
  localparam logic [11:0] FIELD_ADDRESS [7] = '{REG_REF_STREAM, REG_SLOT_CYCLES_N, REG_SLOT_CYCLES_H, REG_CTX_ADDR,
                                                REG_LOG_ADDR, REG_CTX_WDATA_HI, REG_CTX_WDATA_LO};
  localparam logic [31:0] FIELD_MASK [7] = '{32'h3F, 32'h1FFFF, 32'h1FFFF, 32'hFF, 32'hFF, '1, '1};

  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] expected;

    u_axi.shuffle = 1'b1;
    for (int i = 0; i < 14; i++) check_reg(RESET_ADDRESS[i], RESET_MASK[i], RESET_VALUE[i], "reset value");
    for (int e = 0; e < ENGINE_REGISTERS; e++) check_reg(REG_BURST_CYCLES + 12'(4 * e), 32'hFFFF, '0, "BURST_CYCLES at reset");
    note("reset values match");

    // check unmapped addresses
    for (int i = 0; i < 10; i++) begin
      access(1'b0, UNMAPPED[i], '0, 4'h0, 1'b1, '0, '0, "");
      if (u_axi.reply_response !== 2'b10 || u_axi.reply_data !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h: response %0d data %08h, expected SLVERR and 0", UNMAPPED[i],
                       u_axi.reply_response, u_axi.reply_data));
      access(1'b1, UNMAPPED[i], $urandom, 4'hF, 1'b1, '0, '0, "");
      if (u_axi.reply_response !== 2'b10)
        fail($sformatf("write to unmapped 0x%03h: response %0d, expected SLVERR", UNMAPPED[i], u_axi.reply_response));
    end
    note("unmapped addresses give SLVERR");

    // write read-only registers
    for (int i = 0; i < 8; i++) write_reg(READ_ONLY[i], '1);
    for (int i = 0; i < 14; i++) check_reg(RESET_ADDRESS[i], RESET_MASK[i], RESET_VALUE[i], "after writes to read-only registers");

    // check read-back and strobes
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 7; i++) begin
        data = $urandom;
        write_reg(FIELD_ADDRESS[i], data);
        check_reg(FIELD_ADDRESS[i], FIELD_MASK[i], data, "read-back");
      end
      write_reg(REG_FRAME_SLOTS, 32'(1 + 3 * round));
      check_reg(REG_FRAME_SLOTS, 32'hF, 32'(1 + 3 * round), "FRAME_SLOTS read-back");
    end
    for (int strobe = 1; strobe < 16; strobe++) begin
      read_reg(REG_CTX_WDATA_LO, expected);
      data = $urandom;
      access(1'b1, REG_CTX_WDATA_LO, data, 4'(strobe), 1'b0, '0, '0, "");
      for (int lane = 0; lane < 4; lane++) if (strobe[lane]) expected[8 * lane +: 8] = data[8 * lane +: 8];
      check_reg(REG_CTX_WDATA_LO, '1, expected, $sformatf("CTX_WDATA_LO after strobe %04b", strobe));
    end
    write_reg(REG_SLOT_CYCLES_N, 32'h0001_2345);
    access(1'b1, REG_SLOT_CYCLES_N, 32'h0000_0000, 4'b0100, 1'b0, '0, '0, "");
    check_reg(REG_SLOT_CYCLES_N, 32'h1FFFF, 32'h0000_2345, "SLOT_CYCLES_N after a write of byte 2 alone");
    note("read-back and byte strobes match");
  endtask

  // check shift-mode clocks
  task automatic check_shift_clocks();
    realtime last;
    realtime width;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(posedge scan_clk);
    @(cfg_clk_o);
    last = $realtime;
    for (int i = 0; i < 16; i++) begin
      scan_in = 8'($urandom);
      @(cfg_clk_o);
      width = $realtime - last;
      last = $realtime;
      if (width < 19.9 || width > 20.1) fail($sformatf("cfg_clk_o pulse of %0.3f ns in shift mode, expected scan_clk's 20 ns", width));
    end
    note("cfg_clk_o follows scan_clk in shift mode");

    // Leave test mode as a tester does, with every reset asserted first
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    u_clocks.restart();
  endtask

  // reset and start the block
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
    check_core_reset_values();
    if (test_name == "registers") check_register_map();
    start_mode(start_h);
    note($sformatf("block out of reset in mode %s", start_h ? "H" : "N"));
  endtask

  // Count the samples that an smp reset drops. Every sample taken while
  // smp_rst_n is low is lost. The one taken just before it falls, and those
  // of the first cycles after the release while the core side is still held,
  // may be lost too, so they widen the upper bound alone.
  localparam int RELEASE_CYCLES = 4;
  int reset_drops_least = 0;
  int reset_drops_most = 0;
  int since_release = RELEASE_CYCLES;
  bit reset_seen = 1'b0;
  bit last_sample = 1'b0;

  always @(posedge u_chan.launch_clk) begin
    if (!smp_rst_n) begin
      if (!reset_seen && last_sample) reset_drops_most++;
      if (smp_valid) begin
        reset_drops_least++;
        reset_drops_most++;
      end
      reset_seen = 1'b1;
      since_release = 0;
    end else begin
      if (since_release < RELEASE_CYCLES && smp_valid) reset_drops_most++;
      if (since_release < RELEASE_CYCLES) since_release++;
      reset_seen = 1'b0;
    end
    last_sample = smp_valid;
  end

  // steps during the plan

  int late_sum = 0;
  int drop_sum = 0;
  longint run_cycle = 0;
  logic [63:0] spare [256];
  bit spare_used [256];
  int spare_writes = 0;

  task automatic during_plan();
    string grant_order = "";
    logic [31:0] data;
    logic [31:0] old_value;
    logic [63:0] value;

    case (test_name)

      "switch": begin
        // write the current mode
        wait_slot(0, 800);
        check_reg(REG_STATUS, 32'h1, 32'h1, "timer loaded in slot 0");
        write_reg(REG_MODE, mode_word(slot_frame[4], 1'b0));
        check_mode(1'b0, 1'b0, 1'b0, 1'b0, "MODE write naming the current mode");

        // request H, then again while pending
        write_reg(REG_MODE, mode_word(slot_frame[1], 1'b1));
        check_mode(1'b1, 1'b0, 1'b1, 1'b0, "switch to H requested");
        write_reg(REG_MODE, mode_word(slot_frame[3], 1'b0));
        check_mode(1'b1, 1'b0, 1'b1, 1'b1, "second MODE write while a switch is pending");
        check_reg(REG_MODE, 32'hFFFF_0000, mode_word(slot_frame[1], 1'b0), "switching frame kept");

        // write too late, then request N
        wait_slot(1, 1500);
        check_mode(1'b1, 1'b1, 1'b0, 1'b1, "after the switch to H");
        if (core_mode_h !== 1'b1) fail("core_clk does not run from core_clk_h after the switch");
        write_reg(REG_MODE, mode_word(slot_frame[1], 1'b0));
        check_mode(1'b1, 1'b1, 1'b0, 1'b1, "MODE write naming a frame already begun");
        write_reg(REG_MODE, mode_word(slot_frame[3], 1'b0));
        check_mode(1'b0, 1'b1, 1'b1, 1'b0, "switch back to N requested");

        wait_slot(3, 1500);
        check_mode(1'b0, 1'b0, 1'b0, 1'b0, "after the switch back to N");
        if (core_mode_h !== 1'b0) fail("core_clk does not run from core_clk_n after the switch back");
      end

      // hold slot 1 bursts, reset the core
      "reset_core": begin
        wait_slot(2, 0);
        u_east.ready_hold = 1'b1;
        wait_slot(2, 4000);
        @(core_tick);
        #(2.0);
        core_rst_n = 1'b0;
        for (int k = 0; k < 3; k++) set_slot_absent(k);
        note("core reset asserted with the bursts of slot 1 in flight");
        wait_cycles(30);
        u_east.ready_hold = 1'b0;
        release_core();

        // check registers and SRAMs
        check_core_reset_values();
        check_reg(REG_CTRL, 32'h1, '0, "CTRL after core reset");
        check_reg(REG_SLOT_CYCLES_H, 32'h1FFFF, 72000, "SLOT_CYCLES_H after core reset");
        check_reg(REG_FRAME_SLOTS, 32'hF, 8, "FRAME_SLOTS after core reset");
        check_reg(REG_REF_STREAM, 32'h3F, '0, "REF_STREAM after core reset");
        check_reg(REG_STATUS, 32'h1, '0, "STATUS after core reset");
        check_context(group_carrier(3, 1), context_table[group_carrier(3, 1)]);
        for (int b = 0; b < burst_count; b++)
          if (burst_slot[b] == 0 && burst_carrier[b] == group_carrier(0, 2))
            check_log(group_carrier(0, 2), expected_log(b), 1'b1);

        // restart before slot 3
        start_mode(1'b1);
        configure(slot_frame[3], 1'b1);
        if ($realtime > slot_start_ns[3] - 500.0) fail("the set-up after the core reset ran into slot 3");
      end

      // reset smp in slot 2
      "reset_smp": begin
        wait_slot(2, 3500);
        @(posedge smp_clk_n);
        #(3.0);
        smp_rst_n = 1'b0;
        note("smp reset asserted");
        wait_cycles(40);
        @(posedge smp_clk_n);
        #1;
        smp_rst_n = 1'b1;
        u_chan.send_early = 1'b1;
        check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after an smp reset");
      end

      // cut writes with cfg resets
      "reset_cfg": begin
        wait_slot(1, 2000);
        for (int i = 0; i < 4; i++) begin
          old_value = $urandom;
          write_reg(REG_CTX_WDATA_LO, old_value);
          fork
            access(1'b1, REG_CTX_WDATA_LO, ~old_value, 4'hF, 1'b1, '0, '0, "");
            begin
              repeat (i) @(posedge cfg_clk_o);
              #(2.0 + 10.0 * $urandom_range(100) / 100.0);
              cfg_rst_n = 1'b0;
            end
          join
          wait_cycles(10);
          release_cfg();

          // check the first transfer
          read_reg(REG_CTX_WDATA_LO, data);
          if (data !== old_value && data !== ~old_value)
            fail($sformatf("CTX_WDATA_LO reads %08h after a write cut by cfg reset, expected %08h or %08h", data,
                           old_value, ~old_value));
          note($sformatf("cfg reset %0d cycles into a write: the write was %s", i, data === old_value ? "dropped" : "applied"));
        end

        // cut a read
        fork
          access(1'b0, REG_ID, '0, 4'h0, 1'b1, '0, '0, "");
          begin
            #(3.0);
            cfg_rst_n = 1'b0;
          end
        join
        wait_cycles(12);
        release_cfg();
        write_reg(REG_CTX_WDATA_HI, 32'h5A5A_1234);
        check_reg(REG_CTX_WDATA_HI, '1, 32'h5A5A_1234, "write in the first cycle after a cfg reset");

        // check core registers kept
        check_mode(1'b1, 1'b1, 1'b0, 1'b0, "MODE after cfg resets");
        check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after cfg resets");
        check_reg(REG_SLOT_CYCLES_H, 32'h1FFFF, cycles_h, "SLOT_CYCLES_H after cfg resets");
        check_reg(REG_FRAME_SLOTS, 32'hF, frames, "FRAME_SLOTS after cfg resets");
        check_reg(REG_REF_STREAM, 32'h3F, reference, "REF_STREAM after cfg resets");
        check_reg(REG_STATUS, 32'h1, 32'h1, "STATUS after cfg resets");

        // reset cfg in slot 2
        wait_slot(2, 3000);
        @(core_tick);
        #(1.7);
        cfg_rst_n = 1'b0;
        wait_cycles(20);
        release_cfg();
        check_reg(REG_ID, '1, BLOCK_ID, "first read after a cfg reset");
      end

      "backpressure": begin
        // hold every engine's burst
        wait_slot(1, 0);
        u_east.ready_hold = 1'b1;
        wait_slot(1, 7000);
        u_east.ready_hold = 1'b0;
        wait_cycles(1500);
        if (received_count < ENGINES)
          fail($sformatf("only %0d of %0d held bursts left after sb_ready rose", received_count, ENGINES));
        // check round-robin grants
        for (int i = 0; i < ENGINES; i++) grant_order = {grant_order, $sformatf(" %0d", u_east.partition_order[i])};
        note($sformatf("partitions granted in order%s", grant_order));
        for (int i = 0; i < PARTITIONS; i++) begin
          for (int j = 0; j < i; j++)
            if (u_east.partition_order[i] == u_east.partition_order[j])
              fail($sformatf("partition %0d sent a second burst while others waited (order%s)", u_east.partition_order[i],
                             grant_order));
          if (PART_ENGINES > 1 && u_east.partition_order[i + PARTITIONS] != u_east.partition_order[i])
            fail($sformatf("partitions were not granted in round-robin order (order%s)", grant_order));
        end

        // hold slot 1 until the cycle counts saturate
        wait_slot(2, 0);
        u_east.ready_hold = 1'b1;
        wait_slot(2, SATURATING_HOLD);
        u_east.ready_hold = 1'b0;
        u_east.ready_percent = 60;
        while (received_count < 2 * ENGINES) begin
          read_reg(REG_LATE_COUNT, data);
          late_sum += int'(data[15:0]);
        end
      end

      "registers": begin
        wait_slot(1, 600);
        check_reg(REG_STATUS, 32'h701, 32'h101, "STATUS in slot 1");
        check_reg(REG_FRAME, 32'hFFFF, FIRST_FRAME, "FRAME in slot 1");
        wait_slot(1, 1500);
        if (received_count != 0) fail("a burst left while RUN was low");
        write_reg(REG_CTRL, 32'h1);
        run_cycle = core_cycles;
        write_reg(REG_FRAME, 32'h4321);

        // race commands against the scheduler
        for (int a = 0; a < 256; a++) spare_used[a] = 1'b0;
        for (int k = 2; k < 5; k++) begin
          wait_slot(k - 1, cycles_n - 150);
          while ($realtime < slot_start_ns[k] + 700.0 * slot_period(k)) begin
            int address = $urandom_range(255);
            case ($urandom_range(3))
              0: begin
                if (!context_used[address]) address = slot_timeslot[k - 1] * 32 + group_carrier(k - 1, 0);
                check_context(address, context_table[address]);
              end
              1: begin
                address = 6 * 32 + $urandom_range(63);
                value = {$urandom, $urandom};
                write_context(address, value);
                spare[address] = value;
                spare_used[address] = 1'b1;
                spare_writes++;
              end
              2: check_log(address, '0, 1'b0);
              default: begin
                read_reg(REG_DROP_COUNT, data);
                drop_sum += int'(data[15:0]);
              end
            endcase
          end
          if (k == 2) begin
            check_reg(REG_STATUS, 32'h701, 32'h001, "STATUS in slot 2");
            check_reg(REG_FRAME, 32'hFFFF, 32'h4321, "FRAME after the written value was loaded");
          end
        end
      end

      default: ;
    endcase
  endtask

  // checks after the plan

  task automatic after_plan();
    logic [31:0] data;
    string engine_cycles = "";
    int largest = 0;
    longint latency = 0;

    case (test_name)
      "switch": begin
        for (int k = 0; k < 4; k++) begin
          int count = 0;
          for (int b = 0; b < burst_count; b++) if (burst_slot[b] == k && burst_state[b] == DONE) count++;
          if (count != ENGINES) fail($sformatf("slot %0d gave %0d results, expected %0d", k, count, ENGINES));
        end
        note($sformatf("%0d results in each slot, shortest cfg_clk_o pulse %0.3f ns at %0.3f ns over %0d pulses", ENGINES,
                       u_clocks.shortest, u_clocks.shortest_at, u_clocks.edges_checked));
        if (u_clocks.lag_limit > 0.0)
          note($sformatf("cfg_clk_o follows core_clk_n by %0.3f to %0.3f ns and core_clk_h by %0.3f to %0.3f ns",
                         u_clocks.lag_least[0], u_clocks.lag_most[0], u_clocks.lag_least[1], u_clocks.lag_most[1]));
      end

      "reset_smp": begin
        read_reg(REG_DROP_COUNT, data);
        if (data[15:0] == 0) fail("DROP_COUNT is 0 after samples arrived during an smp reset");
        if (int'(data[15:0]) < reset_drops_least || int'(data[15:0]) > reset_drops_most)
          fail($sformatf("DROP_COUNT %0d after the smp reset, expected %0d to %0d from the samples sent around it",
                         data[15:0], reset_drops_least, reset_drops_most));
        note($sformatf("DROP_COUNT %0d after the smp reset, %0d to %0d samples sent around it", data[15:0],
                       reset_drops_least, reset_drops_most));
      end

      "backpressure": begin
        read_reg(REG_LATE_COUNT, data);
        late_sum += int'(data[15:0]);
        if (late_sum != ENGINES) fail($sformatf("LATE_COUNT reads add up to %0d, expected %0d late bursts", late_sum, ENGINES));
        note($sformatf("LATE_COUNT reads add up to %0d", late_sum));
      end

      "registers": begin
        read_reg(REG_DROP_COUNT, data);
        drop_sum += int'(data[15:0]);
        if (drop_sum != 8) fail($sformatf("DROP_COUNT reads add up to %0d, expected 8", drop_sum));
        note("DROP_COUNT reads add up to 8");
        for (int b = 0; b < burst_count; b++)
          if (burst_slot[b] == 0 && burst_state[b] == DONE && burst_done_cycle[b] < run_cycle)
            fail($sformatf("%s left before RUN was set", burst_name(b)));
        for (int a = 0; a < 256; a++) if (spare_used[a]) check_context(a, spare[a]);
        note($sformatf("%0d context writes during traffic read back", spare_writes));
      end

      default: ;
    endcase

    check_counter(REG_DROP_COUNT, expect_drops, "DROP_COUNT");
    check_counter(REG_SLIP_COUNT, expect_slips, "SLIP_COUNT");
    check_counter(REG_LATE_COUNT, expect_lates, "LATE_COUNT");

    // check BURST_CYCLES
    for (int e = 0; e < ENGINE_REGISTERS; e++) begin
      bit present = e % 2 < PART_ENGINES;
      read_reg(REG_BURST_CYCLES + 12'(4 * e), data);
      engine_cycles = {engine_cycles, $sformatf(" %0d", data[15:0])};
      if (!present && data[15:0] != 0) fail($sformatf("BURST_CYCLES %0d of an engine that the block does not have reads %0d", e, data[15:0]));
      if (present && figure != "" && data[15:0] == 0)
        fail($sformatf("engine %0d reports no burst in BURST_CYCLES (engines:%s)", e, engine_cycles));
      if (present && expect_saturated && data[15:0] != 16'hFFFF)
        fail($sformatf("engine %0d reports %0d in BURST_CYCLES after a burst held past 65,535 cycles", e, data[15:0]));
      if (int'(data[15:0]) > largest) largest = int'(data[15:0]);
      check_reg(REG_BURST_CYCLES + 12'(4 * e), 32'hFFFF, '0, "BURST_CYCLES straight after a read");
    end
    note($sformatf("BURST_CYCLES of engines 0 to 7:%s", engine_cycles));
    for (int b = 0; b < burst_count; b++)
      if (burst_state[b] == DONE && burst_done_cycle[b] - burst_queue_cycle(b) > latency)
        latency = burst_done_cycle[b] - burst_queue_cycle(b);
    if (largest > latency)
      fail($sformatf("BURST_CYCLES reports %0d, but no burst took more than %0d cycles from its slot start", largest, latency));
    note($sformatf("largest BURST_CYCLES %0d, longest slot start to last word %0d cycles", largest, latency));
    if (figure != "") $display("FIGURE %s %0d", figure, largest);

    // check log words
    for (int b = 0; b < burst_count; b++) begin
      bit newest = burst_state[b] == DONE && burst_exact[b];
      for (int o = 0; o < burst_count; o++)
        if (burst_state[o] == DONE && burst_carrier[o] == burst_carrier[b] && burst_slot[o] > burst_slot[b]
            && slot_timeslot[burst_slot[o]] == slot_timeslot[burst_slot[b]])
          newest = 1'b0;
      if (newest) check_log(slot_timeslot[burst_slot[b]] * 32 + burst_carrier[b], expected_log(b), 1'b1);
    end
    note("log words match");
  endtask

  // wait for all bursts
  task automatic wait_bursts(int quiet_cycles);
    bit open = 1'b1;
    while (open) begin
      wait_cycles(64);
      open = 1'b0;
      for (int b = 0; b < burst_count; b++)
        if (!burst_optional[b] && (burst_state[b] == PENDING || burst_state[b] == RECEIVING)) open = 1'b1;
    end
    wait_cycles(quiet_cycles);
    u_chan.running = 1'b0;
    note($sformatf("all bursts in: %0d received, %0d words taken", received_count, u_east.words_taken));
  endtask

  int seed = 1;
  real start_ns;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));

    // Assert every reset as power comes up, before the first clock edge
    #0.5;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.5;
    start_clocks();
    note($sformatf("test %s, core_clk_n %0.3f ns, core_clk_h %0.3f ns", test_name, core_period_ns[0], core_period_ns[1]));
    plan_test();

    fork
      begin
        #(3_000_000.0);
        fail($sformatf("watchdog: test %s still running after 3 ms", test_name));
      end
    join_none

    if (test_name == "scan") check_shift_clocks();
    boot();
    if (random_reset_rounds > 0) random_resets(random_reset_rounds);
    u_east.ready_percent = ready_percent;
    u_chan.close_start = test_name == "workload" || test_name == "n_mixed" || test_name == "h_mixed";
    configure(slot_frame[0], run_first);

    // start the first slot
    start_ns = start_cycle_count * core_period_ns[start_h];
    if (start_ns < $realtime + 2000.0) start_ns = $realtime + 2000.0;
    u_chan.start(start_ns);
    note($sformatf("plan: %0d slots, %0d bursts due, first slot start at %0.1f us", slot_count, burst_count,
                   start_ns / 1000.0));

    during_plan();
    wait_bursts(200);
    after_plan();

    note($sformatf("test %s done: %0d bursts checked, %0d AXI transfers, %0d samples sent", test_name, received_count,
                   u_axi.transfers, u_chan.samples_sent));
    u_clocks.judge();
    $display("BENCH PASS");
    $finish;
  end

endmodule
