// AXI front end and register file through core resets

`timescale 1ns/1ps

module axi_front_tb;

  localparam realtime PERIOD_CORE_N = 9.6154ns;
  localparam realtime PERIOD_CORE_H = 8.0128ns;
  localparam realtime PERIOD_SMP_N = 12.8206ns;
  localparam realtime PERIOD_SMP_H = 10.6838ns;
  localparam int TIMEOUT_CYCLES = 200;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_REF_STREAM = 12'h008;
  localparam logic [11:0] REG_MODE = 12'h018;
  localparam logic [11:0] REG_FRAME = 12'h020;
  localparam logic [11:0] REG_LATE_COUNT = 12'h038;
  localparam logic [31:0] BLOCK_ID = 32'h5445_5131;
  localparam logic [31:0] MODE_AFTER_RESET = 32'h0000_0800;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Sources and resets
  logic core_clk_n = 1'b0;
  logic core_clk_h = 1'b0;
  logic smp_clk_n = 1'b0;
  logic smp_clk_h = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Clocks and resets as eq_top makes them
  logic core_clk;
  logic smp_clk;
  logic cfg_clk;
  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_select_h;
  logic smp_select_h;
  logic smp_on_n;
  logic smp_on_h;

  // AXI master
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  // Registers, timer and scheduler side
  logic        run;
  logic [5:0]  ref_stream;
  logic [16:0] slot_cycles_n;
  logic [16:0] slot_cycles_h;
  logic [3:0]  frame_slots;
  logic        ref_write;
  logic        mode_write;
  logic        mode_target;
  logic [15:0] mode_frame;
  logic        frame_write;
  logic [15:0] frame_value;
  logic [31:0] mode_status;
  logic        timer_loaded;
  logic [2:0]  timeslot;
  logic [15:0] frame;
  logic        write_open;
  logic        parity_near;
  logic        in_window;
  logic        after_switch;
  logic [2:0]  near_slot;
  logic [15:0] near_frame;
  logic        near_mode;
  logic [16:0] slot_length;
  logic        reg_read;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;

  int unsigned seed = 1;
  string test_case = "held";
  int errors = 0;
  int trials = 0;

  clk_ctrl u_clk_ctrl (
    .core_clk_n      (core_clk_n),
    .core_clk_h      (core_clk_h),
    .smp_clk_n       (smp_clk_n),
    .smp_clk_h       (smp_clk_h),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_select_h   (core_select_h),
    .smp_select_h    (smp_select_h),
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .smp_rst_sync_n  (smp_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .smp_on_n        (smp_on_n),
    .smp_on_h        (smp_on_h)
  );

  mode_ctrl u_mode_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .slot_cycles_n   (slot_cycles_n),
    .slot_cycles_h   (slot_cycles_h),
    .frame_slots     (frame_slots),
    .ref_write       (ref_write),
    .mode_write      (mode_write),
    .mode_target     (mode_target),
    .mode_frame      (mode_frame),
    .frame_write     (frame_write),
    .frame_value     (frame_value),
    .ref_frame_start (1'b0),
    .smp_on_n        (smp_on_n),
    .smp_on_h        (smp_on_h),
    .core_select_h   (core_select_h),
    .smp_select_h    (smp_select_h),
    .write_open      (write_open),
    .timer_loaded    (timer_loaded),
    .parity_near     (parity_near),
    .in_window       (in_window),
    .after_switch    (after_switch),
    .near_slot       (near_slot),
    .near_frame      (near_frame),
    .near_mode       (near_mode),
    .slot_length     (slot_length),
    .mode_status     (mode_status),
    .timeslot        (timeslot),
    .frame           (frame)
  );

  axi_regs u_axi_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_sync_n),
    .test_mode     (1'b0),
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
    .run           (run),
    .ref_stream    (ref_stream),
    .slot_cycles_n (slot_cycles_n),
    .slot_cycles_h (slot_cycles_h),
    .frame_slots   (frame_slots),
    .ref_write     (ref_write),
    .mode_write    (mode_write),
    .mode_target   (mode_target),
    .mode_frame    (mode_frame),
    .frame_write   (frame_write),
    .frame_value   (frame_value),
    .mode_status   (mode_status),
    .timer_loaded  (timer_loaded),
    .timeslot      (timeslot),
    .frame         (frame),
    .fifo_drop     (1'b0),
    .steer_drop    (1'b0),
    .slip          (1'b0),
    .reg_read      (reg_read),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_rdata     (reg_rdata)
  );

  // Load slot_sched's word on the read strobe only, as slot_sched does
  // Like slot_sched's, the word has no reset. Its source changes in every
  // core_clk cycle, as a live counter does, so a word taken from any edge but
  // the strobe's own shows in the data read.
  logic [7:0]  scheduler_cycle = '0;
  int          scheduler_reads = 0;
  int          scheduler_writes = 0;
  logic [31:0] scheduler_read_word = '0;
  logic [41:0] scheduler_write = '0;

  function automatic logic [31:0] scheduler_word(input logic [5:0] address, input logic [7:0] cycle);
    return {8'h5C, cycle, 10'd0, address};
  endfunction

  always @(posedge core_clk) begin
    if (reg_read) begin
      reg_rdata <= scheduler_word(reg_addr, scheduler_cycle);
      scheduler_read_word = scheduler_word(reg_addr, scheduler_cycle);
      scheduler_reads++;
    end
    if (reg_write) begin
      scheduler_write = {reg_addr, reg_wdata, reg_strb};
      scheduler_writes++;
    end
    scheduler_cycle <= scheduler_cycle + 8'd1;
  end

  // Run the four sources from random phases
  realtime phase[4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase[0] = ($urandom(seed) % 10000) * PERIOD_CORE_N / 10000.0;
    phase[1] = ($urandom() % 10000) * PERIOD_CORE_H / 10000.0;
    phase[2] = ($urandom() % 10000) * PERIOD_SMP_N / 10000.0;
    phase[3] = ($urandom() % 10000) * PERIOD_SMP_H / 10000.0;
  end

  initial begin
    #1ps;
    #(phase[0]);
    forever begin
      core_clk_n = !core_clk_n;
      #(PERIOD_CORE_N / 2.0);
    end
  end

  initial begin
    #1ps;
    #(phase[1]);
    forever begin
      core_clk_h = !core_clk_h;
      #(PERIOD_CORE_H / 2.0);
    end
  end

  initial begin
    #1ps;
    #(phase[2]);
    forever begin
      smp_clk_n = !smp_clk_n;
      #(PERIOD_SMP_N / 2.0);
    end
  end

  initial begin
    #1ps;
    #(phase[3]);
    forever begin
      smp_clk_h = !smp_clk_h;
      #(PERIOD_SMP_H / 2.0);
    end
  end

  // Note the last edge of each clock and the front end seeing the core down
  realtime cfg_period = 2 * PERIOD_CORE_N;
  realtime last_cfg_edge = 0;
  realtime down_time = 0;
  realtime reset_time = 0;
  realtime release_time = 0;

  always @(posedge cfg_clk) begin
    cfg_period = $realtime - last_cfg_edge;
    last_cfg_edge = $realtime;
  end

  always @(negedge u_axi_regs.front_up) begin
    down_time = $realtime;
  end

  // Record every transfer and response as the master sees them
  // The cfg_clk edges are numbered, and each response is noted at the first
  // edge that samples its valid high.
  int cfg_edges = 0;
  int aw_taken = 0;
  int w_taken = 0;
  int ar_taken = 0;
  realtime aw_time[$];
  realtime w_time[$];
  realtime ar_time[$];
  int aw_edge[$];
  int w_edge[$];
  int ar_edge[$];
  bit aw_in_reset[$];
  bit w_in_reset[$];
  bit ar_in_reset[$];
  logic [1:0] b_response[$];
  logic [1:0] r_response[$];
  logic [31:0] r_data[$];
  realtime b_rise[$];
  realtime r_rise[$];
  int b_edge[$];
  int r_edge[$];
  bit b_seen = 1'b0;
  bit r_seen = 1'b0;
  bit checking = 1'b0;
  int taken_in_reset = 0;

  int printed = 0;

  function automatic void error(input string text);
    errors++;
    printed++;
    if (printed <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, text);
    end
  endfunction

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (checking && !core_rst_n) begin
      taken_in_reset += int'(s_axi_awvalid && s_axi_awready) + int'(s_axi_wvalid && s_axi_wready)
                        + int'(s_axi_arvalid && s_axi_arready);
    end
    if (s_axi_awvalid && s_axi_awready) begin
      aw_taken++;
      aw_time.push_back($realtime);
      aw_edge.push_back(cfg_edges);
      aw_in_reset.push_back(!core_rst_n);
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_taken++;
      w_time.push_back($realtime);
      w_edge.push_back(cfg_edges);
      w_in_reset.push_back(!core_rst_n);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_taken++;
      ar_time.push_back($realtime);
      ar_edge.push_back(cfg_edges);
      ar_in_reset.push_back(!core_rst_n);
    end
    if (s_axi_bvalid && !b_seen) begin
      b_edge.push_back(cfg_edges);
    end
    if (s_axi_rvalid && !r_seen) begin
      r_edge.push_back(cfg_edges);
    end
    b_seen = s_axi_bvalid;
    r_seen = s_axi_rvalid;
    if (s_axi_bvalid && s_axi_bready) begin
      check_write_end(b_response.size(), s_axi_bresp);
      b_response.push_back(s_axi_bresp);
    end
    if (s_axi_rvalid && s_axi_rready) begin
      check_read_end(r_response.size(), s_axi_rresp, s_axi_rdata);
      r_response.push_back(s_axi_rresp);
      r_data.push_back(s_axi_rdata);
    end
  end

  // End with SLVERR every transfer taken while core_rst_n is asserted
  // Responses come in order, so the nth response belongs to the nth transfer.
  function automatic void check_write_end(input int index, input logic [1:0] response);
    if (checking && index < aw_in_reset.size() && index < w_in_reset.size()
        && (aw_in_reset[index] || w_in_reset[index]) && response !== SLVERR) begin
      error($sformatf("write taken while core_rst_n was asserted answered %0d, SLVERR expected", response));
    end
  endfunction

  function automatic void check_read_end(input int index, input logic [1:0] response, input logic [31:0] data);
    if (checking && index < ar_in_reset.size() && ar_in_reset[index] && (response !== SLVERR || data !== '0)) begin
      error($sformatf("read taken while core_rst_n was asserted answered %0d with %08h, SLVERR with 0 expected",
                      response, data));
    end
  endfunction

  // Allow a response only for a transfer that waits for one
  always @(posedge s_axi_bvalid) begin
    b_rise.push_back($realtime);
    if (checking && b_rise.size() > (aw_taken < w_taken ? aw_taken : w_taken)) begin
      error("write response with no write waiting for it");
    end
  end

  always @(posedge s_axi_rvalid) begin
    r_rise.push_back($realtime);
    if (checking && r_rise.size() > ar_taken) begin
      error("read response with no read waiting for it");
    end
  end

  // Watch the front end's cfg_clk registers, the port and the acknowledge
  // While cfg_rst_n is high each may change only at an edge of its own clock.
  localparam int FRONT_BITS = 2 + 1 + 1 + 1 + 10 + 1 + 32 + 4 + 1 + 10 + 1;
  localparam int OUTPUT_BITS = 3 + 1 + 2 + 1 + 2 + 32;

  wire [FRONT_BITS-1:0] front_registers = {
    u_axi_regs.u_front.state, u_axi_regs.u_front.req, u_axi_regs.u_front.req_write,
    u_axi_regs.u_front.aw_held, u_axi_regs.u_front.aw_addr, u_axi_regs.u_front.w_held,
    u_axi_regs.u_front.w_data, u_axi_regs.u_front.w_strb, u_axi_regs.u_front.ar_held,
    u_axi_regs.u_front.ar_addr, u_axi_regs.front_up
  };
  wire [2:0]  readys = {s_axi_awready, s_axi_wready, s_axi_arready};
  wire [OUTPUT_BITS-1:0] axi_outputs = {readys, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  wire [33:0] acknowledge = {u_axi_regs.ack, u_axi_regs.ack_error, u_axi_regs.ack_rdata};
  realtime last_core_edge = 0;
  bit watching = 1'b0;
  int front_changes = 0;
  int output_changes = 0;
  int acknowledge_changes = 0;
  int off_edge = 0;
  int not_loaded = 0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  always @(front_registers) begin
    if (watching) begin
      front_changes++;
      if ($realtime != last_cfg_edge) begin
        off_edge++;
        error($sformatf("front end register changed %0.3f ns after a cfg_clk edge, reset %0.3f ns before",
                        ($realtime - last_cfg_edge) / 1ns, ($realtime - reset_time) / 1ns));
      end
    end
  end

  always @(axi_outputs) begin
    if (watching && cfg_rst_n) begin
      output_changes++;
      if ($realtime != last_cfg_edge) begin
        off_edge++;
        error($sformatf("AXI output changed %0.3f ns after a cfg_clk edge, reset %0.3f ns before, readys %03b",
                        ($realtime - last_cfg_edge) / 1ns, ($realtime - reset_time) / 1ns, readys));
      end
    end
  end

  always @(acknowledge) begin
    if (watching) begin
      acknowledge_changes++;
      if ($realtime != last_core_edge) begin
        off_edge++;
        error($sformatf("acknowledge changed %0.3f ns after a core_clk edge, reset %0.3f ns before",
                        ($realtime - last_core_edge) / 1ns, ($realtime - reset_time) / 1ns));
      end
    end
  end

  // Close the readys by the third cfg_clk edge of a core reset
  // The edges are counted while core_rst_n is asserted, and the readys left
  // by each edge from the third are checked at the falling edge after it,
  // until the first edge that sees the reset released.
  int reset_edges = 0;
  bit must_close = 1'b0;
  int closed_checks = 0;
  int open_in_reset = 0;

  always @(posedge cfg_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    must_close = !core_rst_n && reset_edges >= 3;
  end

  always @(negedge cfg_clk) begin
    if (watching && must_close) begin
      closed_checks++;
      if (readys !== '0) begin
        open_in_reset++;
        error($sformatf("readys %03b after cfg_clk edge %0d of a core reset asserted at %0.3f ns", readys,
                        reset_edges, reset_time / 1ns));
      end
    end
  end

  // Load each empty channel's holding register from its bus at every edge
  bit          aw_was_empty = 1'b0;
  bit          w_was_empty = 1'b0;
  bit          ar_was_empty = 1'b0;
  logic [9:0]  aw_bus;
  logic [35:0] w_bus;
  logic [9:0]  ar_bus;

  always @(posedge cfg_clk) begin
    if (watching && ((aw_was_empty && u_axi_regs.u_front.aw_addr !== aw_bus)
                     || (w_was_empty && {u_axi_regs.u_front.w_data, u_axi_regs.u_front.w_strb} !== w_bus)
                     || (ar_was_empty && u_axi_regs.u_front.ar_addr !== ar_bus))) begin
      not_loaded++;
      errors++;
      if (not_loaded <= 4) begin
        $display("ERROR at %0.3f ns: an empty channel did not load its bus", $realtime / 1ns);
      end
    end
    aw_was_empty = !u_axi_regs.u_front.aw_held;
    w_was_empty = !u_axi_regs.u_front.w_held;
    ar_was_empty = !u_axi_regs.u_front.ar_held;
    aw_bus = s_axi_awaddr[11:2];
    w_bus = {s_axi_wdata, s_axi_wstrb};
    ar_bus = s_axi_araddr[11:2];
  end

  // Count the transfers that the front end takes
  int aw_held_rises = 0;
  int w_held_rises = 0;
  int ar_held_rises = 0;

  always @(posedge u_axi_regs.u_front.aw_held) begin
    aw_held_rises++;
  end

  always @(posedge u_axi_regs.u_front.w_held) begin
    w_held_rises++;
  end

  always @(posedge u_axi_regs.u_front.ar_held) begin
    ar_held_rises++;
  end

  // Count the requests passed to the core and those it executes
  int req_rises = 0;
  int ack_rises = 0;

  always @(posedge u_axi_regs.u_front.req) begin
    req_rises++;
  end

  always @(posedge u_axi_regs.ack) begin
    ack_rises++;
  end

  // Drive random values on each bus while its valid is low
  // This runs half a nanosecond after the edge, ahead of the master's steps.
  always @(posedge cfg_clk) begin
    #0.5ns;
    if (!s_axi_awvalid) begin
      s_axi_awaddr = 12'($urandom());
    end
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom();
      s_axi_wstrb = 4'($urandom());
    end
    if (!s_axi_arvalid) begin
      s_axi_araddr = 12'($urandom());
    end
  end

  // Step past the next cfg_clk edge
  task automatic step();
    @(posedge cfg_clk);
    #1ns;
  endtask

  // Offer a write and a read, holding each until it is taken
  int writes_sent = 0;
  int reads_sent = 0;

  task automatic send(input bit write, input bit read, input logic [11:0] write_address,
                      input logic [31:0] value, input logic [11:0] read_address);
    offer(write, write, read, write_address, value, read_address);
  endtask

  // Offer any of the three channels, holding each until it is taken
  task automatic offer(input bit address, input bit data, input bit read, input logic [11:0] write_address,
                       input logic [31:0] value, input logic [11:0] read_address);
    int aw_goal;
    int w_goal;
    int ar_goal;
    int cycles;
    aw_goal = aw_taken + int'(address);
    w_goal = w_taken + int'(data);
    ar_goal = ar_taken + int'(read);
    s_axi_awaddr = write_address;
    s_axi_awvalid = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = data;
    s_axi_araddr = read_address;
    s_axi_arvalid = read;
    writes_sent += int'(address);
    reads_sent += int'(read);
    cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
      step();
      cycles++;
      s_axi_awvalid = s_axi_awvalid && aw_taken < aw_goal;
      s_axi_wvalid = s_axi_wvalid && w_taken < w_goal;
      s_axi_arvalid = s_axi_arvalid && ar_taken < ar_goal;
      if (cycles > TIMEOUT_CYCLES) begin
        error($sformatf("no ready for a transfer after %0d cycles", TIMEOUT_CYCLES));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        writes_sent = aw_taken;
        reads_sent = ar_taken;
      end
    end
  endtask

  // Wait for the responses of every transfer sent
  task automatic settle();
    int cycles;
    cycles = 0;
    while ((b_response.size() < writes_sent || r_response.size() < reads_sent) && cycles < TIMEOUT_CYCLES) begin
      step();
      cycles++;
    end
    repeat (4) step();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response);
    int index;
    index = writes_sent;
    send(1'b1, 1'b0, address, value, '0);
    settle();
    response = b_response.size() > index ? b_response[index] : 2'bxx;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int index;
    index = reads_sent;
    send(1'b0, 1'b1, '0, '0, address);
    settle();
    response = r_response.size() > index ? r_response[index] : 2'bxx;
    value = r_data.size() > index ? r_data[index] : 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0] response;
    read_reg(address, data, response);
    if (response !== OKAY || data !== value) begin
      error($sformatf("%s: response %0d with %08h, OKAY with %08h expected", what, response, data, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [1:0] response;
    write_reg(address, value, response);
    if (response !== OKAY) begin
      error($sformatf("%s: response %0d, OKAY expected", what, response));
    end
  endtask

  // Write the first MODE after a core reset, which switches at once
  task automatic start_mode(input bit mode_h, input string what);
    expect_write(REG_MODE, 32'(mode_h), what);
    repeat (8) step();
    expect_read(REG_MODE, mode_h ? 32'h0000_0101 : 32'h0000_0000, what);
  endtask

  // Assert core_rst_n at a set time, hold it and release it on core_clk
  task automatic pulse_core_reset(input realtime hold);
    #hold;
    @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // Check the reset values, then the port with ordinary transfers
  task automatic check_after_reset(input bit mode_h, input logic [5:0] kept, input logic [5:0] stream,
                                   input string what);
    int cycles;
    cycles = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready) && cycles < TIMEOUT_CYCLES) begin
      step();
      cycles++;
    end
    expect_read(REG_REF_STREAM, 32'(kept), {what, ", REF_STREAM after the reset"});
    expect_read(REG_MODE, MODE_AFTER_RESET, {what, ", MODE after the reset"});
    start_mode(mode_h, {what, ", first MODE write after the reset"});
    expect_write(REG_REF_STREAM, 32'(stream), {what, ", REF_STREAM write after the reset"});
    expect_read(REG_REF_STREAM, 32'(stream), {what, ", REF_STREAM read after the reset"});
    expect_read(REG_ID, BLOCK_ID, {what, ", ID read after the reset"});
  endtask

  // Hold two requests in the front end and reset the core under them
  // Kind 0 takes a REF_STREAM write and a FRAME read on one edge, kind 1 a
  // FRAME read and gap cycles later a REF_STREAM write, and kind 2 the same
  // with a MODE write that names the other mode. Two cycles after its
  // handshake the read has run and been answered, so rready is held low to
  // keep it, with the write behind it, in the front end through the reset.
  task automatic held_trial(input bit mode_h, input int kind, input int gap, input realtime delay);
    string name;
    bit read_answered;
    int b_first;
    int r_first;
    int b_rise_first;
    int r_rise_first;
    realtime taken_at;
    realtime spacing;
    realtime hold;
    realtime latest;
    logic [11:0] write_address;
    logic [31:0] value;

    name = $sformatf("mode %s, %s, reset %0.2f ns after", mode_h ? "H" : "N",
                     kind == 0 ? "write and read on one edge"
                     : $sformatf("read, %s write %0d cycles later", kind == 1 ? "REF_STREAM" : "MODE", gap),
                     delay / 1ns);
    read_answered = kind != 0 && gap == 2;
    write_address = kind == 2 ? REG_MODE : REG_REF_STREAM;
    value = kind == 2 ? {16'h0123, 15'd0, !mode_h} : 32'(1 + $urandom() % 63);
    b_first = b_response.size();
    r_first = r_response.size();
    b_rise_first = b_rise.size();
    r_rise_first = r_rise.size();

    // Take both transfers, then assert the reset after the second
    step();
    s_axi_rready = !read_answered;
    s_axi_araddr = REG_FRAME;
    s_axi_arvalid = 1'b1;
    if (kind != 0) begin
      step();
      s_axi_arvalid = 1'b0;
      repeat (gap - 1) step();
    end
    s_axi_awaddr = write_address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(posedge cfg_clk);
    taken_at = $realtime;
    hold = (1000 + $urandom() % 1000) * 1ns;
    fork
      begin
        #delay;
        reset_time = $realtime;
        core_rst_n = 1'b0;
      end
    join_none
    #1ns;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    writes_sent++;
    reads_sent++;
    spacing = kind == 0 ? 0.0 : gap * cfg_period;
    if (aw_time.size() == 0 || aw_time[$] != taken_at || w_time[$] != taken_at || ar_time.size() == 0
        || ar_time[$] < taken_at - spacing - 0.1ns || ar_time[$] > taken_at - spacing + 0.1ns) begin
      error($sformatf("%s: transfers not taken on the edges wanted", name));
    end
    pulse_core_reset(hold - delay);
    repeat (20) step();
    s_axi_rready = 1'b1;
    settle();

    // End each held transfer once, with SLVERR, soon after the core is seen down
    latest = down_time + 2 * cfg_period + 0.01ns;
    if (b_response.size() != b_first + 1 || r_response.size() != r_first + 1) begin
      error($sformatf("%s: %0d write and %0d read responses for one of each held", name,
                      b_response.size() - b_first, r_response.size() - r_first));
    end else if (b_response[b_first] !== SLVERR || r_response[r_first] !== (read_answered ? OKAY : SLVERR)
                 || r_data[r_first] !== '0) begin
      error($sformatf("%s: held write ended %0d, read %0d with %08h, SLVERR and %s with 0 expected", name,
                      b_response[b_first], r_response[r_first], r_data[r_first],
                      read_answered ? "OKAY" : "SLVERR"));
    end else if (b_rise[b_rise_first] < reset_time || b_rise[b_rise_first] > latest
                 || (read_answered && r_rise[r_rise_first] > reset_time)
                 || (!read_answered && (r_rise[r_rise_first] < reset_time || r_rise[r_rise_first] > latest))) begin
      error($sformatf("%s: responses at %0.1f and %0.1f ns, reset at %0.1f ns, core seen down at %0.1f ns", name,
                      b_rise[b_rise_first] / 1ns, r_rise[r_rise_first] / 1ns, reset_time / 1ns, down_time / 1ns));
    end
    check_after_reset(mode_h, 6'd0, 6'(trials), name);
    trials++;
    $display("%s: write %s, read %s, %0d errors so far", name, response_name(b_response, b_first),
             response_name(r_response, r_first), errors);
  endtask

  function automatic string response_name(input logic [1:0] responses[$], input int index);
    if (index >= responses.size()) begin
      return "unanswered";
    end
    return responses[index] === OKAY ? "OKAY" : responses[index] === SLVERR ? "SLVERR" : "other";
  endfunction

  // Take a write address alone, reset the core and send the data after it
  task automatic split_trial(input bit mode_h, input realtime delay);
    string name;
    int b_first;
    realtime hold;
    realtime taken_at;

    name = $sformatf("mode %s, write address alone, reset %0.2f ns after", mode_h ? "H" : "N", delay / 1ns);
    b_first = b_response.size();
    step();
    s_axi_awaddr = REG_REF_STREAM;
    s_axi_awvalid = 1'b1;
    @(posedge cfg_clk);
    taken_at = $realtime;
    hold = (1000 + $urandom() % 1000) * 1ns;
    fork
      begin
        #delay;
        reset_time = $realtime;
        core_rst_n = 1'b0;
      end
    join_none
    #1ns;
    s_axi_awvalid = 1'b0;
    if (aw_time.size() == 0 || aw_time[$] != taken_at) begin
      error($sformatf("%s: write address not taken on the edge wanted", name));
    end
    pulse_core_reset(hold - delay);
    repeat (20) step();
    s_axi_wdata = 32'd33;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    writes_sent++;
    while (s_axi_wvalid && !s_axi_wready) begin
      step();
    end
    step();
    s_axi_wvalid = 1'b0;
    settle();
    if (b_response.size() != b_first + 1 || b_response[b_first] !== SLVERR) begin
      error($sformatf("%s: %0d responses, the first %s, one SLVERR expected", name, b_response.size() - b_first,
                      response_name(b_response, b_first)));
    end
    check_after_reset(mode_h, 6'd0, 6'(trials), name);
    trials++;
    $display("%s: write %s, %0d errors so far", name, response_name(b_response, b_first), errors);
  endtask

  // Take a write and a read under a core reset and answer them after it
  // The read, AW and W are each taken at the first or second cfg_clk edge
  // after core_rst_n falls, before the readys close. BREADY and RREADY stay
  // low until front_up has been high again for eight cycles, then rise
  // together or one eight cycles ahead of the other, so the front end may
  // be idle with a transfer still held after the core is back. Each transfer
  // must end once with SLVERR, and none may be passed to the core after the
  // front end has seen it down, nor executed at all.
  localparam int CUT_WAIT_CYCLES = 8;

  int cut_waits = 0;

  task automatic cut_trial(input bit mode_h, input int read_edge, input int write_pattern, input int order,
                           input realtime delay);
    string name;
    string pattern_name[4] = '{"AW and W at edge 1", "AW and W at edge 2", "AW at edge 1, W at edge 2",
                               "W at edge 1, AW at edge 2"};
    string order_name[3] = '{"readys together", "BREADY first", "RREADY first"};
    int aw_wanted;
    int w_wanted;
    int first_edge;
    int down_edge;
    int b_first;
    int r_first;
    int b_rise_first;
    int r_rise_first;
    int requests;
    int acknowledges;
    realtime hold;
    logic [31:0] value;

    aw_wanted = write_pattern == 0 || write_pattern == 2 ? 1 : 2;
    w_wanted = write_pattern == 0 || write_pattern == 3 ? 1 : 2;
    name = $sformatf("mode %s, read at edge %0d, %s, %s, reset %0.2f ns after an edge", mode_h ? "H" : "N",
                     read_edge, pattern_name[write_pattern], order_name[order], delay / 1ns);
    value = 32'(1 + $urandom() % 63);
    hold = (150 + $urandom() % 250) * 1ns;
    b_first = b_response.size();
    r_first = r_response.size();
    b_rise_first = b_rise.size();
    r_rise_first = r_rise.size();
    acknowledges = ack_rises;

    // Close the response channels and assert the reset after an edge
    step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    @(posedge cfg_clk);
    #delay;
    reset_time = $realtime;
    core_rst_n = 1'b0;
    first_edge = cfg_edges + 1;

    // Offer each channel ahead of the edge that is to take it
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      if (read_edge == edge_number) begin
        s_axi_araddr = REG_ID;
        s_axi_arvalid = 1'b1;
      end
      if (aw_wanted == edge_number) begin
        s_axi_awaddr = REG_REF_STREAM;
        s_axi_awvalid = 1'b1;
      end
      if (w_wanted == edge_number) begin
        s_axi_wdata = value;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    writes_sent++;
    reads_sent++;
    if (aw_edge.size() == 0 || w_edge.size() == 0 || ar_edge.size() == 0
        || aw_edge[$] != first_edge + aw_wanted - 1 || w_edge[$] != first_edge + w_wanted - 1
        || ar_edge[$] != first_edge + read_edge - 1 || !aw_in_reset[$] || !w_in_reset[$] || !ar_in_reset[$]) begin
      error($sformatf("%s: transfers not taken under the reset on the edges wanted", name));
    end

    // Note the requests raised before the front end saw the core down
    // A transfer taken at the first edge is still passed at the edge where
    // front_up falls, and the core, already in reset, never executes it.
    wait (!u_axi_regs.front_up);
    #1ns;
    down_edge = cfg_edges - first_edge + 1;
    requests = req_rises;

    // Release the core and hold the responses past front_up rising
    pulse_core_reset(hold);
    wait (u_axi_regs.front_up);
    repeat (CUT_WAIT_CYCLES) step();
    if (s_axi_bvalid && s_axi_rvalid) begin
      cut_waits++;
    end else begin
      error($sformatf("%s: responses not waiting after the core came up, bvalid %b, rvalid %b", name,
                      s_axi_bvalid, s_axi_rvalid));
    end

    // Accept the responses in the order named
    s_axi_bready = order != 2;
    s_axi_rready = order != 1;
    if (order != 0) begin
      repeat (CUT_WAIT_CYCLES) step();
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
    settle();
    repeat (CUT_WAIT_CYCLES) step();

    // End each transfer once with SLVERR while the core is down
    if (b_response.size() != b_first + 1 || r_response.size() != r_first + 1 || b_rise.size() != b_rise_first + 1
        || r_rise.size() != r_rise_first + 1) begin
      error($sformatf("%s: %0d write and %0d read responses, %0d and %0d valid rises, one of each expected", name,
                      b_response.size() - b_first, r_response.size() - r_first, b_rise.size() - b_rise_first,
                      r_rise.size() - r_rise_first));
    end else if (b_response[b_first] !== SLVERR || r_response[r_first] !== SLVERR || r_data[r_first] !== '0) begin
      error($sformatf("%s: write ended %0d, read %0d with %08h, SLVERR and SLVERR with 0 expected", name,
                      b_response[b_first], r_response[r_first], r_data[r_first]));
    end else if (b_rise[b_rise_first] < reset_time || b_rise[b_rise_first] > release_time
                 || r_rise[r_rise_first] < reset_time || r_rise[r_rise_first] > release_time) begin
      error($sformatf("%s: responses at %0.1f and %0.1f ns, core reset from %0.1f to %0.1f ns", name,
                      b_rise[b_rise_first] / 1ns, r_rise[r_rise_first] / 1ns, reset_time / 1ns,
                      release_time / 1ns));
    end

    // Pass nothing to the core once it is seen down
    if (req_rises != requests || ack_rises != acknowledges) begin
      error($sformatf("%s: %0d requests raised after front_up fell, %0d executed by the core", name,
                      req_rises - requests, ack_rises - acknowledges));
    end
    check_after_reset(mode_h, 6'd0, 6'(trials), name);
    trials++;
    $display("%s: front_up down at edge %0d, write %s, read %s, %0d errors so far", name, down_edge,
             response_name(b_response, b_first), response_name(r_response, r_first), errors);
  endtask

  // Reset the core at one offset from the edge that takes a write and a read
  // Patterns 0 and 1 send a REF_STREAM write and an ID read together,
  // patterns 2 and 3 a read one cycle ahead of the write, of slot_sched's
  // LATE_COUNT in pattern 2 and of ID in pattern 3. Patterns 1 and 3 hold
  // both responses for eight cycles. The offsets step through the core_clk
  // edges around the first handshake, 50 ps either side of each and half way
  // between.
  localparam int OFFSETS = 42;

  bit reset_done = 1'b0;

  task automatic crossing_trial(input bit mode_h, input int pattern, input int slot);
    string name;
    realtime core_period;
    realtime offset;
    realtime edge_time;
    realtime hold;
    int b_first;
    int r_first;
    int strobes;
    logic [11:0] read_address;
    logic [31:0] read_value;
    logic [31:0] value;
    logic [5:0] kept;

    core_period = cfg_period / 2.0;
    offset = (slot / 3 - 3) * core_period + (slot % 3 == 0 ? -0.05ns : slot % 3 == 1 ? 0.05ns : core_period / 2.0);
    name = $sformatf("mode %s, pattern %0d, reset %0.2f ns from the first handshake edge", mode_h ? "H" : "N", pattern,
                     offset / 1ns);
    read_address = pattern == 2 ? REG_LATE_COUNT : REG_ID;
    value = 32'(1 + $urandom() % 63);
    b_first = b_response.size();
    r_first = r_response.size();
    strobes = scheduler_reads;
    hold = (150 + $urandom() % 250) * 1ns;

    // Assert the reset against the edge that takes the first transfer
    step();
    edge_time = last_cfg_edge + 2 * cfg_period;
    reset_done = 1'b0;
    fork
      begin
        #(edge_time + offset - $realtime);
        reset_time = $realtime;
        core_rst_n = 1'b0;
        pulse_core_reset(hold);
        reset_done = 1'b1;
      end
    join_none
    step();
    s_axi_bready = pattern % 2 == 0;
    s_axi_rready = pattern % 2 == 0;
    if (pattern % 2 == 1) begin
      fork
        begin
          repeat (8) step();
          s_axi_bready = 1'b1;
          s_axi_rready = 1'b1;
        end
      join_none
    end
    if (pattern >= 2) begin
      send(1'b0, 1'b1, '0, '0, read_address);
      send(1'b1, 1'b0, REG_REF_STREAM, value, '0);
    end else begin
      send(1'b1, 1'b1, REG_REF_STREAM, value, read_address);
    end
    wait (reset_done);
    settle();

    // Answer each transfer once, and run those taken after the reset
    // An OKAY read of LATE_COUNT must return the word that its own strobe
    // loaded into the model.
    read_value = pattern == 2 ? scheduler_read_word : BLOCK_ID;
    if (b_response.size() != b_first + 1 || r_response.size() != r_first + 1) begin
      error($sformatf("%s: %0d write and %0d read responses for one of each", name, b_response.size() - b_first,
                      r_response.size() - r_first));
    end else begin
      if (pattern == 2 && r_response[r_first] === OKAY
          && (scheduler_reads != strobes + 1 || scheduler_read_word[5:0] !== REG_LATE_COUNT[7:2])) begin
        error($sformatf("%s: LATE_COUNT answered OKAY after %0d read strobes, the last of word %02h", name,
                        scheduler_reads - strobes, scheduler_read_word[5:0]));
      end
      if (r_response[r_first] === OKAY ? r_data[r_first] !== read_value
          : r_response[r_first] !== SLVERR || r_data[r_first] !== '0) begin
        error($sformatf("%s: read answered %0d with %08h", name, r_response[r_first], r_data[r_first]));
      end
      if (b_response[b_first] !== OKAY && b_response[b_first] !== SLVERR) begin
        error($sformatf("%s: write answered %0d", name, b_response[b_first]));
      end
      if ((aw_time[$] > release_time && b_response[b_first] !== OKAY)
          || (ar_time[$] > release_time && r_response[r_first] !== OKAY)) begin
        error($sformatf("%s: a transfer taken after the reset was not answered OKAY", name));
      end
    end
    if (aw_held_rises != aw_taken || w_held_rises != w_taken || ar_held_rises != ar_taken) begin
      error($sformatf("%s: the front end took %0d, %0d and %0d transfers where the master saw %0d, %0d and %0d", name,
                      aw_held_rises, w_held_rises, ar_held_rises, aw_taken, w_taken, ar_taken));
    end
    kept = aw_time[$] > release_time && b_response.size() > b_first && b_response[b_first] === OKAY ? 6'(value) : '0;
    check_after_reset(mode_h, kept, 6'(trials), name);
    trials++;
    $display("%s: write %s, read %s, %0d errors so far", name, response_name(b_response, b_first),
             response_name(r_response, r_first), errors);
  endtask

  // Time the transfers to every address at an idle port
  // Each address is written with AW and W on one edge, with AW an edge ahead
  // and with W an edge ahead, and then read. The third cfg_clk edge after the
  // edge that completes a handshake must be the first to sample its response
  // valid. The addresses after the register map are unmapped, 0x438 among
  // them, whose bits 7:2 name LATE_COUNT.
  localparam int RESPONSE_EDGES = 3;
  localparam int ADDRESSES = 35;
  localparam logic [11:0] ADDRESS_MAP[ADDRESSES] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h030, 12'h034,
    12'h038, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h0A0, 12'h0A4, 12'h0A8,
    12'h024, 12'h03C, 12'h060, 12'h0AC, 12'h438, 12'hFFC
  };

  typedef enum {KIND_ID, KIND_SETTING, KIND_LIVE, KIND_COUNTER, KIND_SCHEDULER, KIND_UNMAPPED} register_kind_t;

  int timed_transfers = 0;
  int mistimed = 0;

  // Sort the addresses by what holds their value
  function automatic register_kind_t register_kind(input logic [11:0] address);
    case (address) inside
      12'h000: return KIND_ID;
      12'h004, 12'h008, 12'h00C, 12'h010, 12'h014: return KIND_SETTING;
      12'h018, 12'h01C, 12'h020: return KIND_LIVE;
      12'h030, 12'h034: return KIND_COUNTER;
      12'h038, [12'h040:12'h05C], [12'h080:12'h094], [12'h0A0:12'h0A8]: return KIND_SCHEDULER;
      default: return KIND_UNMAPPED;
    endcase
  endfunction

  // Pick a value to write that leaves the timer and the mode running
  // MODE is written with the mode that runs, which is accepted and switches
  // nothing.
  function automatic logic [31:0] write_value(input logic [11:0] address, input bit mode_h);
    case (address)
      12'h00C: return 32'(60000 + $urandom() % 10000);
      12'h010: return 32'(72000 + $urandom() % 10000);
      12'h018: return {16'($urandom()), 15'd0, mode_h};
      default: return $urandom();
    endcase
  endfunction

  // Return what a setting reads after a write of value
  function automatic logic [31:0] setting_value(input logic [11:0] address, input logic [31:0] value);
    case (address)
      12'h004: return 32'(value[0]);
      12'h008: return 32'(value[5:0]);
      12'h00C, 12'h010: return 32'(value[16:0]);
      default: return value[3:0] == 4'd0 ? 32'd1 : value[3:0] > 4'd8 ? 32'd8 : 32'(value[3:0]);
    endcase
  endfunction

  // Return the source of a live register
  function automatic logic [31:0] live_value(input logic [11:0] address);
    case (address)
      12'h018: return mode_status;
      12'h01C: return {21'd0, timeslot, 7'd0, timer_loaded};
      default: return 32'(frame);
    endcase
  endfunction

  // Count a timed response and require the third edge
  function automatic void check_edges(input string what, input int edges);
    timed_transfers++;
    if (edges != RESPONSE_EDGES) begin
      mistimed++;
      error(edges < 0 ? $sformatf("%s: no single response", what)
            : $sformatf("%s: response at cfg_clk edge %0d after the handshake, %0d expected", what, edges,
                        RESPONSE_EDGES));
    end
  endfunction

  // Write one address, taking AW and W in the order given
  task automatic timed_write(input logic [11:0] address, input logic [31:0] value, input int order,
                             input string what, output int edges);
    int first;
    int index;
    int strobes;
    int taken;
    bit scheduled;
    logic [1:0] response;

    first = b_edge.size();
    index = writes_sent;
    strobes = scheduler_writes;
    scheduled = register_kind(address) == KIND_SCHEDULER;
    if (order == 0) begin
      offer(1'b1, 1'b1, 1'b0, address, value, '0);
    end else begin
      offer(order == 1, order == 2, 1'b0, address, value, '0);
      offer(order == 2, order == 1, 1'b0, address, value, '0);
    end
    settle();

    // Time the response from the later handshake
    taken = aw_edge[$] > w_edge[$] ? aw_edge[$] : w_edge[$];
    if (aw_edge[$] - w_edge[$] != (order == 0 ? 0 : order == 1 ? -1 : 1)) begin
      error($sformatf("%s: AW taken at edge %0d and W at %0d", what, aw_edge[$], w_edge[$]));
    end
    edges = b_edge.size() == first + 1 ? b_edge[first] - taken : -1;
    check_edges(what, edges);
    response = b_response.size() > index ? b_response[index] : 2'bxx;
    if (response !== (register_kind(address) == KIND_UNMAPPED ? SLVERR : OKAY)) begin
      error($sformatf("%s: answered %s", what, response_name(b_response, index)));
    end
    if (scheduler_writes != strobes + int'(scheduled)
        || (scheduled && scheduler_write !== {address[7:2], value, 4'hF})) begin
      error($sformatf("%s: %0d write strobes to slot_sched, the last %011h", what, scheduler_writes - strobes,
                      scheduler_write));
    end
  endtask

  // Read one address and check the word against its source
  task automatic timed_read(input logic [11:0] address, input logic [31:0] written, input string what,
                            output int edges);
    int first;
    int strobes;
    bit fits;
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] response;
    register_kind_t kind;

    kind = register_kind(address);
    first = r_edge.size();
    strobes = scheduler_reads;
    previous = live_value(address);
    read_reg(address, data, response);
    edges = r_edge.size() == first + 1 ? r_edge[first] - ar_edge[$] : -1;
    check_edges(what, edges);

    // Accept a live value from before the read or after it
    case (kind)
      KIND_ID: fits = data === BLOCK_ID;
      KIND_SETTING: fits = data === setting_value(address, written);
      KIND_LIVE: fits = data === previous || data === live_value(address);
      KIND_SCHEDULER: fits = data === scheduler_read_word && scheduler_read_word[5:0] === address[7:2];
      default: fits = data === '0;
    endcase
    if (response !== (kind == KIND_UNMAPPED ? SLVERR : OKAY) || !fits) begin
      error($sformatf("%s: answered %0d with %08h", what, response, data));
    end
    if (scheduler_reads != strobes + int'(kind == KIND_SCHEDULER)) begin
      error($sformatf("%s: %0d read strobes to slot_sched", what, scheduler_reads - strobes));
    end
  endtask

  // Write every address three ways, then read it
  task automatic latency_round(input bit mode_h);
    string mode_name;
    string order_name[3] = '{"AW and W on one edge", "AW an edge ahead", "W an edge ahead"};
    int write_edges[3];
    int read_edges;
    logic [31:0] value;

    mode_name = mode_h ? "H" : "N";
    foreach (ADDRESS_MAP[a]) begin
      for (int order = 0; order < 3; order++) begin
        value = write_value(ADDRESS_MAP[a], mode_h);
        timed_write(ADDRESS_MAP[a], value, order,
                    $sformatf("mode %s, write of %03h, %s", mode_name, ADDRESS_MAP[a], order_name[order]),
                    write_edges[order]);
      end
      timed_read(ADDRESS_MAP[a], value, $sformatf("mode %s, read of %03h", mode_name, ADDRESS_MAP[a]), read_edges);
      $display("mode %s, address %03h: writes answered at edges %0d, %0d and %0d, the read at edge %0d", mode_name,
               ADDRESS_MAP[a], write_edges[0], write_edges[1], write_edges[2], read_edges);
    end
  endtask

  // Reset the core alone and start it in the mode named
  task automatic restart(input bit mode_h);
    step();
    reset_time = $realtime;
    core_rst_n = 1'b0;
    pulse_core_reset(300ns);
    check_after_reset(mode_h, 6'd0, 6'd1, $sformatf("restart in mode %s", mode_h ? "H" : "N"));
  endtask

  // Bring the block up from power-up, in mode N
  task automatic bring_up();
    #200ns;
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #100ns;
    @(posedge cfg_clk);
    #1ns;
    cfg_rst_n = 1'b1;
    repeat (10) step();
    checking = 1'b1;
    expect_read(REG_MODE, MODE_AFTER_RESET, "MODE after power-up");
    start_mode(1'b0, "first MODE write after power-up");
  endtask

  initial begin
    realtime delays[5] = '{0.1ns, 2.0ns, 4.0ns, 6.0ns, 8.0ns};
    void'($value$plusargs("case=%s", test_case));
    bring_up();

    if (test_case == "held") begin
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1) begin
          restart(1'b1);
        end
        for (int kind = 0; kind < 3; kind++) begin
          for (int gap = 1; gap <= (kind == 0 ? 1 : 2); gap++) begin
            foreach (delays[d]) begin
              held_trial(mode == 1, kind, gap, delays[d]);
            end
          end
        end
        split_trial(mode == 1, delays[mode * 2 + 1]);
      end
      if (errors == 0 && trials == 52) begin
        $display("PASS axi_front bench: every request held at %0d core resets ended with SLVERR", trials);
      end else begin
        $display("FAIL axi_front bench: %0d errors in %0d core resets under held requests", errors, trials);
      end
    end else if (test_case == "crossing") begin
      watching = 1'b1;
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1) begin
          restart(1'b1);
        end
        for (int pattern = 0; pattern < 4; pattern++) begin
          for (int slot = 0; slot < OFFSETS; slot++) begin
            crossing_trial(mode == 1, pattern, slot);
          end
        end
      end
      watching = 1'b0;
      if (errors == 0 && trials == 8 * OFFSETS && front_changes > 0 && output_changes > 0 && acknowledge_changes > 0
          && closed_checks > 0 && taken_in_reset > 0) begin
        $display("PASS axi_front bench: %0d core resets, %s, %0d transfers taken in a reset ended with SLVERR", trials,
                 "every register and output on its own clock's edges, readys closed by the third edge",
                 taken_in_reset);
      end else begin
        $display("FAIL axi_front bench: %0d errors in %0d core resets, %0d changes between clock edges, %s", errors,
                 trials, off_edge, $sformatf("%0d readys open in a reset, %0d transfers taken in a reset, %0d %s",
                                             open_in_reset, taken_in_reset, not_loaded,
                                             "empty channels not loaded"));
      end
    end else if (test_case == "latency") begin
      watching = 1'b1;
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1) begin
          restart(1'b1);
        end
        latency_round(mode == 1);
      end
      watching = 1'b0;
      if (errors == 0 && timed_transfers == 2 * 4 * ADDRESSES && front_changes > 0 && output_changes > 0) begin
        $display("PASS axi_front bench: %0d transfers to %0d addresses in both modes, %s", timed_transfers, ADDRESSES,
                 "each answered at the third cfg_clk edge after its handshake");
      end else begin
        $display("FAIL axi_front bench: %0d errors in %0d timed transfers, %0d answered at another edge than the third",
                 errors, timed_transfers, mistimed);
      end
    end else if (test_case == "cut") begin
      watching = 1'b1;
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1) begin
          restart(1'b1);
        end
        for (int read_edge = 1; read_edge <= 2; read_edge++) begin
          for (int pattern = 0; pattern < 4; pattern++) begin
            for (int order = 0; order < 3; order++) begin
              foreach (delays[d]) begin
                cut_trial(mode == 1, read_edge, pattern, order, delays[d]);
              end
            end
          end
        end
      end
      watching = 1'b0;
      if (errors == 0 && trials == 240 && cut_waits == trials) begin
        $display("PASS axi_front bench: %0d core resets under a write and a read taken in them, %s", trials,
                 "each answered once with SLVERR after the core was back and none passed to the core");
      end else begin
        $display("FAIL axi_front bench: %0d errors in %0d core resets under transfers taken in them", errors, trials);
      end
    end else begin
      $display("FAIL axi_front bench: no case %s", test_case);
    end
    $finish;
  end

endmodule
