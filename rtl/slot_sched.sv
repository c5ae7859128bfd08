// Slot scheduler

module slot_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,

  input  logic             queue_valid,
  input  logic [4:0]       queue_carrier,
  input  logic             queue_parity,
  input  logic             queue_mode,
  input  logic [2:0]       queue_slot,
  input  logic [15:0]      queue_frame,
  input  logic [16:0]      slot_length,
  input  logic             after_switch,

  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0][2:0]  job_carrier,
  output logic [3:0]       job_parity,
  output logic [3:0]       job_mode,
  output logic [3:0][2:0]  job_slot,
  output logic [3:0][15:0] job_frame,
  output logic [3:0][18:1] job_context,

  input  logic [3:0]       res_valid,
  input  logic [3:0]       res_engine,
  input  logic [3:0][15:0] res_cycles,

  input  logic             log_valid,
  input  logic [38:0]      log_entry,

  output logic             ctx_enable,
  output logic             ctx_write,
  output logic [7:0]       ctx_addr,
  output logic [63:0]      ctx_wdata,
  input  logic [63:0]      ctx_rdata,

  output logic             log_enable,
  output logic             log_write,
  output logic [7:0]       log_addr,
  output logic [31:0]      log_wdata,
  input  logic [31:0]      log_rdata,

  input  logic             reg_read,
  input  logic             reg_write,
  input  logic [5:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_strb,
  output logic [31:0]      reg_rdata
);

  localparam logic [16:0] SYMBOL = 17'(eq_pkg::SYMBOL_CYCLES);

  // Word addresses of the registers kept here, bits 5:0
  localparam logic [5:0] ADDR_LATE_COUNT = 6'h0E;
  localparam logic [5:0] ADDR_BURST_CYCLES = 6'h10;
  localparam logic [5:0] ADDR_CTX_ADDR = 6'h20;
  localparam logic [5:0] ADDR_CTX_WDATA_LO = 6'h21;
  localparam logic [5:0] ADDR_CTX_WDATA_HI = 6'h22;
  localparam logic [5:0] ADDR_CTX_CMD = 6'h23;
  localparam logic [5:0] ADDR_CTX_RDATA_LO = 6'h24;
  localparam logic [5:0] ADDR_CTX_RDATA_HI = 6'h25;
  localparam logic [5:0] ADDR_LOG_ADDR = 6'h28;
  localparam logic [5:0] ADDR_LOG_CMD = 6'h29;
  localparam logic [5:0] ADDR_LOG_RDATA = 6'h2A;

  // Registers and commands
  logic [31:0]       read_value;
  logic [31:0]       byte_mask;
  logic [31:0]       merged;
  logic              read_clk;
  logic [7:0]        ctx_command_addr;
  logic [63:0]       ctx_command_wdata;
  logic [1:0]        ctx_cmd;
  logic              ctx_command;
  logic              ctx_command_write;
  logic              ctx_busy;
  logic [63:0]       ctx_result;
  logic [7:0]        log_command_addr;
  logic [1:0]        log_cmd;
  logic              log_command;
  logic              log_busy;
  logic [31:0]       log_result;
  logic              late_clear;
  logic [15:0]       late_count;
  logic [7:0]        burst_clear;
  logic [7:0][15:0]  burst_cycles;

  // Time base and per-carrier bursts
  logic [17:0]       now;
  logic [17:0]       deadline_offset;
  logic [31:0]       pending;
  logic [31:0]       pending_parity;
  logic [31:0]       pending_mode;
  logic [31:0][2:0]  pending_slot;
  logic [31:0][15:0] pending_frame;
  logic [31:0][17:0] deadline;
  logic [17:0]       deadline_next;

  // Dispatch
  logic [3:0]        want_fetch;
  logic [3:0][2:0]   first_pending;
  logic [3:0]        fetch_issue;
  logic [3:0]        fetch_sent;
  logic [3:0]        fetch_back;
  logic [3:0]        job_full;
  logic [3:0]        offered;
  logic [3:0]        ready_seen;
  logic [3:0]        taken;
  logic [3:0][17:0]  job_deadline;
  logic [1:0]        next_partition;
  logic              fetch_any;
  logic [1:0]        fetch_partition;
  logic [4:0]        fetch_carrier;

  // AXI access to the context SRAM
  logic              ctx_pending;
  logic              ctx_pending_write;
  logic [7:0]        ctx_pending_addr;
  logic [3:0]        ctx_wait;
  logic              ctx_grant;
  logic              ctx_read_sent;
  logic              ctx_read_back;
  logic              ctx_active;
  logic              ctx_start;
  logic              wdata_clk;

  // Log writes and AXI access to the log SRAM
  logic              entry_valid;
  logic [4:0]        entry_carrier;
  logic [2:0]        entry_slot;
  logic [30:0]       entry_fields;
  logic [17:0]       entry_deadline;
  logic [3:0][17:0]  found_deadline;
  logic [17:0]       overdue;
  logic              late;
  logic              log_pending;
  logic [7:0]        log_pending_addr;
  logic              log_grant;
  logic              log_read_sent;
  logic              log_read_back;
  logic              log_active;
  logic              entry_clk;
  logic              log_wdata_clk;

  // SRAM pins in a core reset
  logic              ram_run;

  // Results from the partitions
  logic [3:0]        result_valid;
  logic [3:0]        result_engine;
  logic [3:0][15:0]  result_cycles;

  // Hold the SRAM enables off through a synchronizer of the core reset
  // The macros keep their clock and contents through the reset, so their pins
  // change only at core_clk edges. The address and data registers have no
  // reset and load only for an access. Until the synchronizer turns the
  // enables off, the cleared logic before them keeps them low. The hold ends
  // two edges after the release, and no request reaches these registers
  // sooner than three.
  sync_2ff u_ram_run (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (ram_run)
  );

  // Count time and derive the deadline of a burst queued now
  // After a switching boundary the streams mark the slot start on symbol 2,
  // so the deadline is taken back by two symbol periods to the slot's real
  // start. The offset is registered from after_switch one cycle before the
  // queue, the cycle in which smp_steer numbered the mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      deadline_offset <= '0;
    end else begin
      now <= now + 18'd1;
      deadline_offset <= 18'(slot_length - SYMBOL) - (after_switch ? 18'(2 * SYMBOL) : 18'd0);
    end
  end

  // Keep one queued burst per carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (!run) begin
      pending <= '0;
    end else begin
      if (fetch_any) begin
        pending[fetch_carrier] <= 1'b0;
      end
      if (queue_valid) begin
        pending[queue_carrier] <= 1'b1;
      end
    end
  end

  // Store each carrier's burst fields behind a clock gate of its own
  // The gate takes the place of an enable multiplexer on each of the 39 bits.
  assign deadline_next = now + deadline_offset;

  for (genvar c = 0; c < 32; c++) begin : g_carrier
    logic        queue_here;
    logic        carrier_clk;
    logic [38:0] fields;

    assign queue_here = run && queue_valid && queue_carrier == 5'(c);

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (queue_here),
      .test_enable (scan_en),
      .clk_out     (carrier_clk)
    );

    always_ff @(posedge carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {queue_parity, queue_mode, queue_slot, queue_frame, deadline_next};
      end
    end

    assign {pending_parity[c], pending_mode[c], pending_slot[c], pending_frame[c], deadline[c]} = fields;
  end

  // Find each partition's lowest queued carrier
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      first_pending[p] = '0;
      for (int c = 7; c >= 0; c--) begin
        if (pending[8 * p + c]) begin
          first_pending[p] = 3'(c);
        end
      end
      want_fetch[p] = run && |pending[8 * p +: 8] && !job_full[p] && !fetch_sent[p] && !fetch_back[p];
    end
  end

  // Share the context SRAM
  // The scheduler goes first, in turn from the partition after the last one
  // served. A command that has waited eight cycles goes ahead of it, so that
  // it completes within 16 cycles even while all eight engines take jobs.
  assign ctx_grant = ctx_pending && (want_fetch == '0 || ctx_wait[3]);

  always_comb begin
    fetch_issue = '0;
    fetch_partition = '0;
    fetch_any = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (want_fetch[2'(next_partition + 2'(k))]) begin
        fetch_partition = 2'(next_partition + 2'(k));
        fetch_any = !ctx_grant;
      end
    end
    if (fetch_any) begin
      fetch_issue[fetch_partition] = 1'b1;
    end
    fetch_carrier = {fetch_partition, first_pending[fetch_partition]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_partition <= '0;
    end else if (fetch_any) begin
      next_partition <= fetch_partition + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    ctx_enable <= ram_run && (fetch_any || ctx_grant);
    ctx_write <= ram_run && ctx_grant && ctx_pending_write;
  end

  always_ff @(posedge clk) begin
    if (fetch_any) begin
      ctx_addr <= {pending_slot[fetch_carrier], fetch_carrier};
    end else if (ctx_grant) begin
      ctx_addr <= ctx_pending_addr;
    end
  end

  // Take AXI commands on the context SRAM
  // The write data goes straight into the SRAM's input register, which only a
  // command loads, so it needs no copy of its own while the command waits.
  assign ctx_start = ctx_command && !ctx_active;

  clock_gate u_wdata_gate (
    .clk_in      (clk),
    .enable      (ctx_start),
    .test_enable (scan_en),
    .clk_out     (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ctx_wdata <= ctx_command_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_pending <= 1'b0;
      ctx_pending_write <= 1'b0;
      ctx_pending_addr <= '0;
      ctx_wait <= '0;
      ctx_read_sent <= 1'b0;
      ctx_read_back <= 1'b0;
    end else begin
      if (ctx_start) begin
        ctx_pending <= 1'b1;
        ctx_pending_write <= ctx_command_write;
        ctx_pending_addr <= ctx_command_addr;
      end else if (ctx_grant) begin
        ctx_pending <= 1'b0;
      end
      if (ctx_pending && !ctx_grant) begin
        ctx_wait <= ctx_wait + 4'd1;
      end else begin
        ctx_wait <= '0;
      end
      ctx_read_sent <= ctx_grant && !ctx_pending_write;
      ctx_read_back <= ctx_read_sent;
    end
  end

  // Keep the word read for CTX_RDATA
  // Loaded through an enable, not a clock gate, so that a reset held from
  // power-up clears it without a clock edge in simulation as well: CTX_RDATA is
  // read straight after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_result <= '0;
    end else if (ctx_read_back) begin
      ctx_result <= ctx_rdata;
    end
  end

  assign ctx_active = ctx_pending || ctx_read_sent || ctx_read_back;
  assign ctx_busy = ctx_command || ctx_active;

  // Fetch the context and offer the job
  // job_ready reaches the top a cycle late, so a job is offered for one
  // cycle and then withheld until it is known whether it went. It is
  // offered only after job_ready was seen high, which also meets a
  // partition whose job_ready alternates.
  for (genvar p = 0; p < 4; p++) begin : g_dispatch
    logic        fields_clk;
    logic        context_clk;
    logic [41:0] fields;
    logic [7:0][17:0] partition_deadline;
    logic [18:1] job_word;

    assign taken[p] = offered[p] && ready_seen[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_sent[p] <= 1'b0;
        fetch_back[p] <= 1'b0;
        job_full[p] <= 1'b0;
        job_valid[p] <= 1'b0;
        offered[p] <= 1'b0;
        ready_seen[p] <= 1'b0;
      end else begin
        fetch_sent[p] <= fetch_issue[p];
        fetch_back[p] <= fetch_sent[p];
        ready_seen[p] <= job_ready[p];
        offered[p] <= job_valid[p];

        if (fetch_back[p]) begin
          job_full[p] <= run && ctx_rdata[0];
        end else if (taken[p] || (!run && !job_valid[p] && !offered[p])) begin
          job_full[p] <= 1'b0;
        end

        job_valid[p] <= run && job_full[p] && !taken[p] && !job_valid[p] && !offered[p] && ready_seen[p];
      end
    end

    // Load the job fields at the fetch and the context two cycles later
    clock_gate u_fields_gate (
      .clk_in      (clk),
      .enable      (fetch_issue[p]),
      .test_enable (scan_en),
      .clk_out     (fields_clk)
    );

    // Take the deadline from this partition's own eight carriers
    assign partition_deadline = deadline[8 * p +: 8];

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {first_pending[p], pending_parity[fetch_carrier], pending_mode[fetch_carrier],
                   pending_slot[fetch_carrier], pending_frame[fetch_carrier], partition_deadline[first_pending[p]]};
      end
    end

    assign {job_carrier[p], job_parity[p], job_mode[p], job_slot[p], job_frame[p], job_deadline[p]} = fields;

    clock_gate u_context_gate (
      .clk_in      (clk),
      .enable      (fetch_back[p]),
      .test_enable (scan_en),
      .clk_out     (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        job_word <= '0;
      end else begin
        job_word <= ctx_rdata[18:1];
      end
    end

    assign job_context[p] = job_word;
  end

  // Keep the deadline of each burst that a partition has taken
  // The deadline goes with the job, because a carrier can have a burst on the
  // east port, one in its partition and one queued. Entries stay oldest first.
  // A partition holds at most one burst per engine, with two engines one more
  // in its job register, one in part_out, three in out_arb's slots and one
  // being logged, so HELD entries never run out.
  localparam int HELD = 2 * eq_pkg::ENGINES + 4;

  for (genvar p = 0; p < 4; p++) begin : g_held
    logic [HELD-1:0]       held_valid;
    logic [HELD-1:0][23:0] held_word;
    logic [HELD-1:0]       above_valid;
    logic [HELD-1:0][23:0] above_word;
    logic [HELD-1:0]       last;
    logic [HELD-1:0]       first_free;
    logic [HELD-1:0]       match;
    logic [HELD-1:0]       passed;
    logic [HELD-1:0]       move;
    logic [HELD-1:0]       append;
    logic                  seen;
    logic                  leave;
    logic [17:0]           oldest_deadline;

    // Find the oldest entry of the leaving burst
    always_comb begin
      seen = 1'b0;
      for (int i = 0; i < HELD; i++) begin
        match[i] = held_valid[i] && held_word[i][23:18] == log_entry[5:0];
        seen = seen || match[i];
        passed[i] = seen;
      end
      oldest_deadline = '0;
      for (int i = HELD - 1; i >= 0; i--) begin
        if (match[i]) begin
          oldest_deadline = held_word[i][17:0];
        end
      end
    end

    assign found_deadline[p] = oldest_deadline;
    assign leave = log_valid && log_entry[7:6] == 2'(p) && seen;

    // Close the gap that it leaves and append a burst taken
    // Entries are valid from 0 up, so a burst taken goes to the first free
    // entry, or to the last valid one while another entry leaves.
    always_comb begin
      above_valid = '0;
      above_word = '0;
      for (int i = 0; i + 1 < HELD; i++) begin
        above_valid[i] = held_valid[i + 1];
        above_word[i] = held_word[i + 1];
      end
      first_free[0] = !held_valid[0];
      for (int i = 1; i < HELD; i++) begin
        first_free[i] = !held_valid[i] && held_valid[i - 1];
      end
      for (int i = 0; i < HELD; i++) begin
        last[i] = held_valid[i] && !above_valid[i];
        move[i] = leave && passed[i];
        append[i] = taken[p] && (leave ? last[i] : first_free[i]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= '0;
      end else if (leave) begin
        held_valid <= (held_valid & ~last) | append;
      end else begin
        held_valid <= held_valid | append;
      end
    end

    for (genvar i = 0; i < HELD; i++) begin : g_entry
      logic        entry_word_clk;
      logic [23:0] word;

      clock_gate u_gate (
        .clk_in      (clk),
        .enable      (move[i] || append[i]),
        .test_enable (scan_en),
        .clk_out     (entry_word_clk)
      );

      always_ff @(posedge entry_word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else if (append[i]) begin
          word <= {job_carrier[p], job_slot[p], job_deadline[p]};
        end else begin
          word <= above_word[i];
        end
      end

      assign held_word[i] = word;
    end
  end

  // Look up the deadline of each burst that leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= log_valid;
    end
  end

  clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (log_valid),
    .test_enable (scan_en),
    .clk_out     (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_carrier <= '0;
      entry_slot <= '0;
      entry_fields <= '0;
      entry_deadline <= '0;
    end else begin
      entry_carrier <= log_entry[7:3];
      entry_slot <= log_entry[2:0];
      entry_fields <= log_entry[38:8];
      entry_deadline <= found_deadline[log_entry[7:6]];
    end
  end

  // Judge the burst against the time at which its entry was taken
  // That time is one cycle before the current one.
  assign overdue = now - 18'd1 - entry_deadline;
  assign late = !overdue[17] && overdue != '0;

  // Share the log SRAM, log writes first
  // Log writes come at most once per burst and several cycles apart, so a
  // command never waits more than a few cycles.
  assign log_grant = log_pending && !entry_valid;

  always_ff @(posedge clk) begin
    log_enable <= ram_run && (entry_valid || log_grant);
    log_write <= ram_run && entry_valid;
  end

  always_ff @(posedge clk) begin
    if (log_grant) begin
      log_addr <= log_pending_addr;
    end else if (entry_valid) begin
      log_addr <= {entry_slot, entry_carrier};
    end
  end

  clock_gate u_log_wdata_gate (
    .clk_in      (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .clk_out     (log_wdata_clk)
  );

  always_ff @(posedge log_wdata_clk) begin
    log_wdata <= {entry_fields[30:7], late, entry_fields[6:0]};
  end

  // Take AXI commands on the log SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
      log_pending_addr <= '0;
      log_read_sent <= 1'b0;
      log_read_back <= 1'b0;
    end else begin
      if (log_command && !log_active) begin
        log_pending <= 1'b1;
        log_pending_addr <= log_command_addr;
      end else if (log_grant) begin
        log_pending <= 1'b0;
      end
      log_read_sent <= log_grant;
      log_read_back <= log_read_sent;
    end
  end

  // Keep the word read for LOG_RDATA
  // Loaded through an enable, not a clock gate, so that a reset held from
  // power-up clears it without a clock edge in simulation as well: LOG_RDATA is
  // read straight after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_result <= '0;
    end else if (log_read_back) begin
      log_result <= log_rdata;
    end
  end

  assign log_active = log_pending || log_read_sent || log_read_back;
  assign log_busy = log_command || log_active;

  // Count late bursts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (entry_valid && late) begin
      late_count <= late_clear ? 16'd1 : late_count + 16'(late_count != 16'hFFFF);
    end else if (late_clear) begin
      late_count <= '0;
    end
  end

  // Register the partition results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_engine <= '0;
      result_cycles <= '0;
    end else begin
      result_valid <= res_valid;
      result_engine <= res_engine;
      result_cycles <= res_cycles;
    end
  end

  // Keep the largest cycle count of each engine
  for (genvar e = 0; e < 8; e++) begin : g_engine
    logic        counted;
    logic [15:0] base;

    assign counted = result_valid[e / 2] && result_engine[e / 2] == 1'(e % 2);
    assign base = burst_clear[e] ? 16'd0 : burst_cycles[e];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_cycles[e] <= '0;
      end else if (counted && result_cycles[e / 2] > base) begin
        burst_cycles[e] <= result_cycles[e / 2];
      end else begin
        burst_cycles[e] <= base;
      end
    end
  end

  // Read the register named by the request
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_LATE_COUNT: read_value = 32'(late_count);
      ADDR_CTX_ADDR: read_value = 32'(ctx_command_addr);
      ADDR_CTX_WDATA_LO: read_value = ctx_command_wdata[31:0];
      ADDR_CTX_WDATA_HI: read_value = ctx_command_wdata[63:32];
      ADDR_CTX_CMD: read_value = {ctx_busy, 29'd0, ctx_cmd};
      ADDR_CTX_RDATA_LO: read_value = ctx_result[31:0];
      ADDR_CTX_RDATA_HI: read_value = ctx_result[63:32];
      ADDR_LOG_ADDR: read_value = 32'(log_command_addr);
      ADDR_LOG_CMD: read_value = {log_busy, 29'd0, log_cmd};
      ADDR_LOG_RDATA: read_value = log_result;
      default: begin
        if (reg_addr[5:3] == ADDR_BURST_CYCLES[5:3]) begin
          read_value = 32'(burst_cycles[reg_addr[2:0]]);
        end
      end
    endcase
  end

  // Return the word in the cycle that executes the read
  // axi_regs holds the request until it has taken this word, so nothing else
  // loads the register meanwhile. The register has no reset, so that a core
  // reset cannot change the word between core_clk edges while the AXI front
  // end on cfg_clk takes it; it is read only after a read has loaded it.
  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (reg_read),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

  // Clear the read-clear counters in the same cycle
  assign late_clear = reg_read && reg_addr == ADDR_LATE_COUNT;

  always_comb begin
    burst_clear = '0;
    if (reg_read && reg_addr[5:3] == ADDR_BURST_CYCLES[5:3]) begin
      burst_clear[reg_addr[2:0]] = 1'b1;
    end
  end

  // Apply a write byte by byte over the value read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8 * b +: 8] = {8{reg_strb[b]}};
    end
  end

  assign merged = (read_value & ~byte_mask) | (reg_wdata & byte_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_command_addr <= '0;
      ctx_cmd <= '0;
      log_command_addr <= '0;
      log_cmd <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CTX_ADDR: ctx_command_addr <= merged[7:0];
        ADDR_CTX_CMD: ctx_cmd <= merged[1:0];
        ADDR_LOG_ADDR: log_command_addr <= merged[7:0];
        ADDR_LOG_CMD: log_cmd <= merged[1:0];
        default: ;
      endcase
    end
  end

  // Write CTX_WDATA a half at a time
  // The halves load through an enable, not a clock gate, so that a reset held
  // from power-up clears them without a clock edge in simulation as well: the
  // register test reads them straight after reset.
  for (genvar h = 0; h < 2; h++) begin : g_wdata_half
    logic [31:0] half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half <= '0;
      end else if (reg_write && reg_addr == ADDR_CTX_WDATA_LO + 6'(h)) begin
        half <= merged;
      end
    end

    assign ctx_command_wdata[32 * h +: 32] = half;
  end

  // Start a command written while the SRAM port is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_command <= 1'b0;
      ctx_command_write <= 1'b0;
      log_command <= 1'b0;
    end else begin
      ctx_command <= reg_write && reg_addr == ADDR_CTX_CMD && !ctx_busy
                     && (merged[1:0] == 2'd1 || merged[1:0] == 2'd2);
      log_command <= reg_write && reg_addr == ADDR_LOG_CMD && !log_busy && merged[1:0] == 2'd2;
      if (reg_write && reg_addr == ADDR_CTX_CMD) begin
        ctx_command_write <= merged[1:0] == 2'd1;
      end
    end
  end

endmodule
