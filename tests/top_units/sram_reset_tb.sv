// SRAM pins of the slot scheduler in a core reset

module sram_reset_tb;

  localparam real HALF = 4.006;
  localparam real HOLD = 1.0;

  // Register word addresses of the context and log commands
  localparam logic [5:0] CTX_ADDR = 6'h20;
  localparam logic [5:0] CTX_WDATA_LO = 6'h21;
  localparam logic [5:0] CTX_WDATA_HI = 6'h22;
  localparam logic [5:0] CTX_CMD = 6'h23;
  localparam logic [5:0] CTX_RDATA_LO = 6'h24;
  localparam logic [5:0] CTX_RDATA_HI = 6'h25;
  localparam logic [5:0] LOG_ADDR = 6'h28;
  localparam logic [5:0] LOG_CMD = 6'h29;
  localparam logic [5:0] LOG_RDATA = 6'h2A;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             rst_n;
  logic             log_valid = 1'b0;
  logic [38:0]      log_entry = '0;
  logic             reg_read = 1'b0;
  logic             reg_write = 1'b0;
  logic [5:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic [3:0]       job_valid;
  logic [3:0][2:0]  job_carrier;
  logic [3:0]       job_parity;
  logic [3:0]       job_mode;
  logic [3:0][2:0]  job_slot;
  logic [3:0][15:0] job_frame;
  logic [3:0][18:1] job_context;
  logic             ctx_enable;
  logic             ctx_write;
  logic [7:0]       ctx_addr;
  logic [63:0]      ctx_wdata;
  logic [63:0]      ctx_rdata = '0;
  logic             log_enable;
  logic             log_write;
  logic [7:0]       log_addr;
  logic [31:0]      log_wdata;
  logic [31:0]      log_rdata = '0;
  logic [31:0]      reg_rdata;
  int               errors = 0;
  int               failed = 0;

  always #(HALF) clk = !clk;

  // Core reset as the top builds it
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  slot_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .run           (1'b1),
    .queue_valid   (1'b0),
    .queue_carrier (5'd0),
    .queue_parity  (1'b0),
    .queue_mode    (1'b0),
    .queue_slot    (3'd0),
    .queue_frame   (16'd0),
    .slot_length   (17'd60000),
    .after_switch  (1'b0),
    .job_valid     (job_valid),
    .job_ready     (4'd0),
    .job_carrier   (job_carrier),
    .job_parity    (job_parity),
    .job_mode      (job_mode),
    .job_slot      (job_slot),
    .job_frame     (job_frame),
    .job_context   (job_context),
    .res_valid     (4'd0),
    .res_engine    (4'd0),
    .res_cycles    ('0),
    .log_valid     (log_valid),
    .log_entry     (log_entry),
    .ctx_enable    (ctx_enable),
    .ctx_write     (ctx_write),
    .ctx_addr      (ctx_addr),
    .ctx_wdata     (ctx_wdata),
    .ctx_rdata     (ctx_rdata),
    .log_enable    (log_enable),
    .log_write     (log_write),
    .log_addr      (log_addr),
    .log_wdata     (log_wdata),
    .log_rdata     (log_rdata),
    .reg_read      (reg_read),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (4'hF),
    .reg_rdata     (reg_rdata)
  );

  // Models of the two macros
  // Each takes its pins on the rising edge and needs them held for HOLD
  // after it. A pin change at the edge itself is a register launching its
  // next value, which the layout keeps outside the hold window.
  logic [63:0] ctx_mem [256];
  logic [31:0] log_mem [256];
  realtime     last_edge = 0.0;
  bit          watching = 1'b0;
  bit          ctx_sampled_write = 1'b0;
  bit          log_sampled_write = 1'b0;
  logic [7:0]  ctx_write_addr;
  logic [7:0]  log_write_addr;
  int          ctx_writes = 0;
  int          log_writes = 0;
  bit          ctx_bad [256];
  bit          log_bad [256];
  int          torn = 0;
  int          off_edge = 0;
  realtime     first_off_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
    ctx_sampled_write = ctx_enable && ctx_write;
    log_sampled_write = log_enable && log_write;
    if (ctx_enable && ctx_write) begin
      ctx_mem[ctx_addr] <= ctx_wdata;
      ctx_write_addr = ctx_addr;
      ctx_writes++;
    end else if (ctx_enable) begin
      ctx_rdata <= ctx_mem[ctx_addr];
    end
    if (log_enable && log_write) begin
      log_mem[log_addr] <= log_wdata;
      log_write_addr = log_addr;
      log_writes++;
    end else if (log_enable) begin
      log_rdata <= log_mem[log_addr];
    end
  end

  // Count pin changes away from the edges, and the writes that they tear
  // A torn write leaves its word bad in the model.
  always @(ctx_enable or ctx_write or ctx_addr or ctx_wdata) begin
    if (watching && $realtime != last_edge) begin
      if (off_edge == 0) begin
        first_off_edge = $realtime - last_edge;
      end
      off_edge++;
      if ($realtime - last_edge < HOLD && ctx_sampled_write) begin
        ctx_bad[ctx_write_addr] = 1'b1;
        ctx_sampled_write = 1'b0;
        torn++;
      end
    end
  end

  always @(log_enable or log_write or log_addr or log_wdata) begin
    if (watching && $realtime != last_edge) begin
      if (off_edge == 0) begin
        first_off_edge = $realtime - last_edge;
      end
      off_edge++;
      if ($realtime - last_edge < HOLD && log_sampled_write) begin
        log_bad[log_write_addr] = 1'b1;
        log_sampled_write = 1'b0;
        torn++;
      end
    end
  end

  // Write and read scheduler registers, one request per cycle
  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    #1 reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    @(posedge clk);
    #1 reg_write = 1'b0;
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    #1 reg_read = 1'b1;
    reg_addr = address;
    @(posedge clk);
    #1 reg_read = 1'b0;
    value = reg_rdata;
  endtask

  // Let the last word of a burst leave, for a log write two edges later
  task automatic log_burst(input logic [4:0] carrier, input logic [2:0] slot, input logic [30:0] fields);
    #1 log_valid = 1'b1;
    log_entry = {fields, carrier, slot};
    @(posedge clk);
    #1 log_valid = 1'b0;
  endtask

  // Fill both macros with a known pattern
  initial begin
    for (int a = 0; a < 256; a++) begin
      ctx_mem[a] = {32'hC0DE_0000 | 32'(a), 32'h5A5A_0000 | 32'(a)};
      log_mem[a] = 32'h1060_0000 | 32'(a);
    end
  end

  // Compare the macros with the words expected after a trial
  // The word written in the trial may hold its old value or the new one, the
  // log word's late bit aside, and every other word must be unchanged.
  task automatic check_contents(input string name, input logic [63:0] ctx_before [256], input logic [7:0] ctx_target,
                                input logic [63:0] ctx_new, input logic [31:0] log_before [256],
                                input logic [7:0] log_target, input logic [31:0] log_new);
    for (int a = 0; a < 256; a++) begin
      bit ctx_good;
      bit log_good;

      ctx_good = !ctx_bad[a] && (ctx_mem[a] == ctx_before[a] || (a == ctx_target && ctx_mem[a] == ctx_new));
      log_good = !log_bad[a] && (log_mem[a] == log_before[a]
                                 || (a == log_target && (log_mem[a] & ~32'h80) == (log_new & ~32'h80)));
      if (!ctx_good) begin
        $display("ERROR %s: context word %0d is %s, %h or %h expected", name, a,
                 ctx_bad[a] ? "torn" : $sformatf("%h", ctx_mem[a]), ctx_before[a], a == ctx_target ? ctx_new : ctx_before[a]);
        ctx_bad[a] = 1'b0;
        ctx_mem[a] = ctx_before[a];
        errors++;
      end
      if (!log_good) begin
        $display("ERROR %s: log word %0d is %s, %h expected", name, a,
                 log_bad[a] ? "torn" : $sformatf("%h", log_mem[a]), log_before[a]);
        log_bad[a] = 1'b0;
        log_mem[a] = log_before[a];
        errors++;
      end
    end
  endtask

  // Assert core_rst_n `offset` ns after edge `step` of a write pair
  // Edge 0 executes the CTX_CMD write, and the log entry follows on edge 1, so
  // that both macros take their write on edge 3.
  task automatic run_trial(input int step, input real offset);
    logic [63:0] ctx_before [256];
    logic [31:0] log_before [256];
    logic [7:0]  ctx_target;
    logic [63:0] ctx_new;
    logic [4:0]  carrier;
    logic [2:0]  slot;
    logic [30:0] fields;
    logic [7:0]  log_target;
    logic [31:0] log_new;
    int          ctx_writes_before;
    int          log_writes_before;
    int          errors_before;
    string       name;

    name = $sformatf("reset %.1f ns after edge %0d", offset, step);
    ctx_target = 8'($urandom);
    ctx_new = {$urandom, $urandom};
    carrier = 5'($urandom);
    slot = 3'($urandom);
    fields = 31'($urandom);
    log_target = {slot, carrier};
    log_new = {fields[30:7], 1'b0, fields[6:0]};
    ctx_before = ctx_mem;
    log_before = log_mem;
    off_edge = 0;
    torn = 0;
    errors_before = errors;
    ctx_writes_before = ctx_writes;
    log_writes_before = log_writes;

    write_register(CTX_ADDR, 32'(ctx_target));
    write_register(CTX_WDATA_LO, ctx_new[31:0]);
    write_register(CTX_WDATA_HI, ctx_new[63:32]);
    fork
      write_register(CTX_CMD, 32'd1);
      begin
        @(posedge clk);
        log_burst(carrier, slot, fields);
      end
      begin
        @(posedge clk);
        repeat (step) @(posedge clk);
        #(offset) core_rst_n = 1'b0;
      end
    join

    // Hold the reset, check the enables are off, and release between edges
    repeat (6 + $urandom_range(3)) @(posedge clk);
    if ({ctx_enable, ctx_write, log_enable, log_write} != '0) begin
      $display("ERROR %s: SRAM enables on while core_rst_n is held", name);
      errors++;
    end
    #(0.5 + 7.0 * real'($urandom_range(100)) / 100.0) core_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    check_contents(name, ctx_before, ctx_target, ctx_new, log_before, log_target, log_new);
    if (off_edge != 0 || torn != 0) begin
      $display("ERROR %s: %0d pin changes between edges, the first %.3f ns after one, %0d writes torn",
               name, off_edge, first_off_edge, torn);
      errors++;
    end else begin
      $display("%s: pins changed only at edges, %0d context and %0d log writes landed whole",
               name, ctx_writes - ctx_writes_before, log_writes - log_writes_before);
    end
    if (errors != errors_before) begin
      failed++;
    end
  endtask

  // Check that both macros work after the resets
  task automatic check_after(input logic [7:0] ctx_target, input logic [63:0] ctx_new,
                             input logic [4:0] carrier, input logic [2:0] slot);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word;

    write_register(CTX_ADDR, 32'(ctx_target));
    write_register(CTX_WDATA_LO, ctx_new[31:0]);
    write_register(CTX_WDATA_HI, ctx_new[63:32]);
    write_register(CTX_CMD, 32'd1);
    repeat (4) @(posedge clk);
    write_register(CTX_CMD, 32'd2);
    repeat (6) @(posedge clk);
    read_register(CTX_RDATA_LO, low);
    read_register(CTX_RDATA_HI, high);
    log_burst(carrier, slot, 31'h1234567);
    repeat (4) @(posedge clk);
    write_register(LOG_ADDR, 32'({slot, carrier}));
    write_register(LOG_CMD, 32'd2);
    repeat (6) @(posedge clk);
    read_register(LOG_RDATA, word);
    if ({high, low} !== ctx_new) begin
      $display("ERROR after the resets: CTX_RDATA %h, %h written", {high, low}, ctx_new);
      errors++;
    end else if ({word[31:8], word[6:0]} !== {24'(31'h1234567 >> 7), 7'(31'h1234567)}) begin
      $display("ERROR after the resets: LOG_RDATA %h for fields %h", word, 31'h1234567);
      errors++;
    end else begin
      $display("after the resets: context word %0d written and read back, log word %0d read back", ctx_target,
               {slot, carrier});
    end
  endtask

  initial begin
    int  seed;
    real offsets[8] = '{0.1, 0.3, 0.6, 0.9, 2.0, 4.0, 6.5, 7.9};

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1 core_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    watching = 1'b1;

    for (int step = 0; step < 5; step++) begin
      foreach (offsets[i]) begin
        run_trial(step, offsets[i]);
      end
    end
    check_after(8'd77, 64'h0123_4567_89AB_CDEF, 5'd13, 3'd5);

    if (errors == 0) begin
      $display("PASS sram_reset bench: 40 core resets with writes in flight, SRAM pins changed only at edges");
    end else begin
      $display("FAIL sram_reset bench: %0d of 40 core resets failed, %0d errors", failed, errors);
    end
    $finish;
  end

endmodule
