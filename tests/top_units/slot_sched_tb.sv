// Burst deadlines of the slot scheduler

module slot_sched_tb;

  localparam int SYMBOL = 384;
  localparam int SWITCH_WINDOW = 4 * SYMBOL;
  localparam int MARK_AFTER_BOUNDARY = 2 * SYMBOL;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             queue_valid = 1'b0;
  logic [4:0]       queue_carrier = '0;
  logic [2:0]       queue_slot = 3'd7;
  logic [15:0]      queue_frame = 16'h0100;
  logic [16:0]      slot_length = 17'd60000;
  logic             after_switch = 1'b0;
  logic             log_valid = 1'b0;
  logic [38:0]      log_entry = '0;
  logic             reg_read = 1'b0;
  logic [5:0]       reg_addr = '0;
  logic [3:0]       job_ready = 4'hF;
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
  logic             log_enable;
  logic             log_write;
  logic [7:0]       log_addr;
  logic [31:0]      log_wdata;
  logic [31:0]      reg_rdata;
  int               errors = 0;
  int               checked = 0;
  int               cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  slot_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .run           (1'b1),
    .queue_valid   (queue_valid),
    .queue_carrier (queue_carrier),
    .queue_parity  (1'b0),
    .queue_mode    (1'b1),
    .queue_slot    (queue_slot),
    .queue_frame   (queue_frame),
    .slot_length   (slot_length),
    .after_switch  (after_switch),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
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
    .ctx_rdata     (64'd1),
    .log_enable    (log_enable),
    .log_write     (log_write),
    .log_addr      (log_addr),
    .log_wdata     (log_wdata),
    .log_rdata     (32'd0),
    .reg_read      (reg_read),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_strb      (4'd0),
    .reg_rdata     (reg_rdata)
  );

  // Keep the late bit of the last log write
  logic last_late = 1'b0;
  int   log_writes = 0;

  always @(posedge clk) begin
    if (rst_n && log_enable && log_write) begin
      last_late <= log_wdata[7];
      log_writes <= log_writes + 1;
    end
  end

  // Read LATE_COUNT, which clears on the read
  task automatic read_late_count(output int count);
    #1 reg_read = 1'b1;
    reg_addr = 6'h0E;
    @(posedge clk);
    #1 reg_read = 1'b0;
    @(posedge clk);
    count = int'(reg_rdata[15:0]);
  endtask

  // Queue one burst at its slot start mark and let its last word leave later
  // A switched slot raises after_switch at the boundary for four symbol
  // periods, as mode_ctrl does, and the mark follows two symbol periods in.
  // The last word leaves `leave` cycles after the queue.
  task automatic run_case(input string name, input int length, input bit switched, input int leave,
                          input bit expect_late);
    int writes_before;
    int count;
    int waited;

    slot_length = 17'(length);
    writes_before = log_writes;
    waited = 0;
    if (switched) begin
      #1 after_switch = 1'b1;
      repeat (MARK_AFTER_BOUNDARY - 1) @(posedge clk);
      waited = MARK_AFTER_BOUNDARY - 1;
    end
    #1 queue_valid = 1'b1;
    queue_carrier = 5'd9;
    @(posedge clk);
    #1 queue_valid = 1'b0;
    repeat (leave - 1) begin
      @(posedge clk);
      waited++;
      if (waited == SWITCH_WINDOW) begin
        #1 after_switch = 1'b0;
      end
    end
    #1 after_switch = 1'b0;
    log_valid = 1'b1;
    log_entry = {31'h1234, 5'd9, 3'd7};
    @(posedge clk);
    #1 log_valid = 1'b0;
    repeat (4) @(posedge clk);
    read_late_count(count);

    checked++;
    if (log_writes != writes_before + 1) begin
      $display("ERROR %s: %0d log writes, 1 expected", name, log_writes - writes_before);
      errors++;
    end else if (last_late != expect_late || count != int'(expect_late)) begin
      $display("ERROR %s: last word %0d cycles after the mark gives late bit %0d and LATE_COUNT %0d, %0d expected",
               name, leave, last_late, count, expect_late);
      errors++;
    end else begin
      $display("%s: last word %0d cycles after the mark, late bit %0d and LATE_COUNT %0d as expected",
               name, leave, last_late, count);
    end
  endtask

  // Return just after the edge with a given number
  // Between edges the counter holds the number of the next edge.
  task automatic wait_edge(input int edge_number, input bit strict = 1'b1);
    #0.1;
    if (cycle > edge_number && strict) begin
      $display("ERROR bench: edge %0d wanted, the next one is %0d", edge_number, cycle);
      errors++;
    end
    if (cycle <= edge_number) begin
      repeat (edge_number - cycle + 1) @(posedge clk);
    end
  endtask

  // Queue a burst of a carrier so that the given edge samples it
  task automatic queue_burst(input int carrier, input int slot, input int at, output int queued);
    wait_edge(at - 1);
    #1 queue_valid = 1'b1;
    queue_carrier = 5'(carrier);
    queue_slot = 3'(slot);
    queue_frame = queue_frame + 16'd1;
    @(posedge clk);
    queued = at;
    #1 queue_valid = 1'b0;
  endtask

  // Let partition 1 take one job, no earlier than a given edge
  // The partition takes a job on an edge that sees job_valid with job_ready.
  task automatic take_job(input int from);
    int waited;

    wait_edge(from, 1'b0);
    #1 job_ready[1] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(job_valid[1] && job_ready[1]) && waited < 20);
    #1 job_ready[1] = 1'b0;
    if (waited >= 20) begin
      $display("ERROR bench: partition 1 was offered no job within 20 cycles of edge %0d", from);
      errors++;
    end
  endtask

  // Let a burst's last word leave on a given edge and judge it
  task automatic leave_burst(input string name, input int carrier, input int slot, input int queued,
                             input int at, input int length);
    int  writes_before;
    int  count;
    bit  expect_late;

    expect_late = at - queued > length - SYMBOL;
    writes_before = log_writes;
    wait_edge(at - 1);
    #1 log_valid = 1'b1;
    log_entry = {31'h0abc, 5'(carrier), 3'(slot)};
    @(posedge clk);
    #1 log_valid = 1'b0;
    repeat (4) @(posedge clk);
    read_late_count(count);

    checked++;
    if (log_writes != writes_before + 1) begin
      $display("ERROR %s: %0d log writes, 1 expected", name, log_writes - writes_before);
      errors++;
    end else if (last_late != expect_late || count != int'(expect_late)) begin
      $display("ERROR %s: last word %0d cycles after its queue gives late bit %0d and LATE_COUNT %0d, %0d expected",
               name, at - queued, last_late, count, expect_late);
      errors++;
    end else begin
      $display("%s: last word %0d cycles after its queue, late bit %0d and LATE_COUNT %0d as expected",
               name, at - queued, last_late, count);
    end
  endtask

  // Judge each deadline on its last cycle and one cycle past it
  // Mode N gives 59,616 cycles from the mark of an ordinary slot and 58,848
  // from the symbol 2 mark of a switched slot; mode H gives 71,616 and 70,848.
  initial begin
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int held[6];

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);

    run_case("mode N slot, on time", 60000, 1'b0, 59616, 1'b0);
    run_case("mode N slot, late", 60000, 1'b0, 59617, 1'b1);
    run_case("H to N switch, on time", 60000, 1'b1, 58848, 1'b0);
    run_case("H to N switch, late", 60000, 1'b1, 58849, 1'b1);
    run_case("H to N switch, late by the mark's 768 cycles", 60000, 1'b1, 59616, 1'b1);
    run_case("N to H switch, on time", 72000, 1'b1, 70848, 1'b0);
    run_case("N to H switch, late", 72000, 1'b1, 70849, 1'b1);
    run_case("mode H slot, on time", 72000, 1'b0, 71616, 1'b0);

    // Judge bursts of one carrier that are in flight together
    // Slots of 10,000 cycles give a deadline 9,616 cycles after the queue.
    // Burst a waits on the east port while b is in the partition and c is
    // queued, then d and f leave at their deadline with the next burst queued
    // 5,000 cycles after them.
    #1 job_ready[1] = 1'b0;
    slot_length = 17'd10000;
    queue_burst(9, 0, cycle + 10, a);
    take_job(a);
    queue_burst(9, 0, a + 10000, b);
    take_job(a + 11000);
    queue_burst(9, 0, a + 20000, c);
    leave_burst("on the east port, next burst taken and one queued", 9, 0, a, a + 20100, 10000);
    leave_burst("in the partition, next burst queued", 9, 0, b, a + 20500, 10000);
    take_job(a + 20600);
    leave_burst("last of the three, on time", 9, 0, c, a + 21000, 10000);

    queue_burst(9, 0, a + 30000, d);
    take_job(d);
    queue_burst(9, 0, d + 5000, e);
    take_job(d + 5100);
    leave_burst("at its deadline, next burst taken", 9, 0, d, d + 9616, 10000);
    leave_burst("next burst, on time", 9, 0, e, e + 9000, 10000);
    queue_burst(9, 0, e + 10000, f);
    take_job(f);
    queue_burst(9, 0, f + 5000, g);
    leave_burst("one cycle past its deadline, next burst queued", 9, 0, f, f + 9617, 10000);
    take_job(f + 9700);
    leave_burst("queued burst, on time", 9, 0, g, g + 9616, 10000);

    // Fill partition 1 with six bursts and let them leave out of order
    // Each leaving burst takes the oldest burst of its carrier and timeslot.
    slot_length = 17'd60000;
    queue_burst(9, 3, g + 9700, held[0]);
    take_job(held[0]);
    queue_burst(10, 3, held[0] + 1000, held[1]);
    take_job(held[1]);
    queue_burst(9, 4, held[0] + 2000, held[2]);
    take_job(held[2]);
    queue_burst(11, 0, held[0] + 3000, held[3]);
    take_job(held[3]);
    queue_burst(12, 1, held[0] + 4000, held[4]);
    take_job(held[4]);
    queue_burst(9, 3, held[0] + 5000, held[5]);
    take_job(held[5]);
    leave_burst("oldest of two with one carrier and timeslot", 9, 3, held[0], held[0] + 59617, 60000);
    leave_burst("second of six, at its deadline", 10, 3, held[1], held[1] + 59616, 60000);
    leave_burst("fifth of six, ahead of the third and fourth", 12, 1, held[4], held[4] + 59616, 60000);
    leave_burst("third of six, late", 9, 4, held[2], held[4] + 59700, 60000);
    leave_burst("fourth of six, late", 11, 0, held[3], held[4] + 59800, 60000);
    leave_burst("newer of two with one carrier and timeslot", 9, 3, held[5], held[5] + 59616, 60000);

    if (errors == 0) begin
      $display("PASS slot_sched bench: %0d deadlines judged from each burst's own slot start", checked);
    end else begin
      $display("FAIL slot_sched bench: %0d of %0d deadlines judged wrong", errors, checked);
    end
    $finish;
  end

endmodule
