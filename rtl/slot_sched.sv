// Slot scheduler

module slot_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,

  input  logic             queue_valid,
  input  logic [4:0]       queue_carrier,
  input  logic             queue_parity,
  input  logic             queue_mode,
  input  logic [2:0]       queue_slot,
  input  logic [15:0]      queue_frame,
  input  logic [16:0]      slot_length,

  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0][2:0]  job_carrier,
  output logic [3:0]       job_parity,
  output logic [3:0]       job_mode,
  output logic [3:0][2:0]  job_slot,
  output logic [3:0][15:0] job_frame,
  output logic [3:0][63:0] job_context,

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

  input  logic             ctx_command,
  input  logic             ctx_command_write,
  input  logic [7:0]       ctx_command_addr,
  input  logic [63:0]      ctx_command_wdata,
  output logic             ctx_busy,
  output logic [63:0]      ctx_result,

  input  logic             log_command,
  input  logic [7:0]       log_command_addr,
  output logic             log_busy,
  output logic [31:0]      log_result,

  input  logic             late_clear,
  output logic [15:0]      late_count,
  input  logic [7:0]       burst_clear,
  output logic [7:0][15:0] burst_cycles
);

  localparam logic [16:0] SYMBOL = 17'(eq_pkg::SYMBOL_CYCLES);

  // Time base and per-carrier bursts
  logic [17:0]       now;
  logic [17:0]       deadline_offset;
  logic [31:0]       pending;
  logic [31:0]       pending_parity;
  logic [31:0]       pending_mode;
  logic [31:0][2:0]  pending_slot;
  logic [31:0][15:0] pending_frame;
  logic [31:0][17:0] deadline;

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
  logic [1:0]        next_partition;
  logic              fetch_any;
  logic [1:0]        fetch_partition;
  logic [4:0]        fetch_carrier;

  // AXI access to the context SRAM
  logic              ctx_pending;
  logic              ctx_pending_write;
  logic [7:0]        ctx_pending_addr;
  logic [63:0]       ctx_pending_wdata;
  logic [3:0]        ctx_wait;
  logic              ctx_grant;
  logic              ctx_read_sent;
  logic              ctx_read_back;
  logic              ctx_active;

  // Log writes and AXI access to the log SRAM
  logic              entry_valid;
  logic [4:0]        entry_carrier;
  logic [2:0]        entry_slot;
  logic [30:0]       entry_fields;
  logic [17:0]       entry_deadline;
  logic [17:0]       entry_now;
  logic [17:0]       overdue;
  logic              late;
  logic              log_pending;
  logic [7:0]        log_pending_addr;
  logic              log_grant;
  logic              log_read_sent;
  logic              log_read_back;
  logic              log_active;

  // Results from the partitions
  logic [3:0]        result_valid;
  logic [3:0]        result_engine;
  logic [3:0][15:0]  result_cycles;

  // Count time and derive the deadline of a burst queued now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      deadline_offset <= '0;
    end else begin
      now <= now + 18'd1;
      deadline_offset <= 18'(slot_length - SYMBOL);
    end
  end

  // Keep one queued burst per carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_parity <= '0;
      pending_mode <= '0;
      pending_slot <= '0;
      pending_frame <= '0;
      deadline <= '0;
    end else if (!run) begin
      pending <= '0;
    end else begin
      if (fetch_any) begin
        pending[fetch_carrier] <= 1'b0;
      end
      if (queue_valid) begin
        pending[queue_carrier] <= 1'b1;
        pending_parity[queue_carrier] <= queue_parity;
        pending_mode[queue_carrier] <= queue_mode;
        pending_slot[queue_carrier] <= queue_slot;
        pending_frame[queue_carrier] <= queue_frame;
        deadline[queue_carrier] <= now + deadline_offset;
      end
    end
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
      ctx_enable <= 1'b0;
      ctx_write <= 1'b0;
      ctx_addr <= '0;
      ctx_wdata <= '0;
    end else begin
      ctx_enable <= fetch_any || ctx_grant;
      ctx_write <= ctx_grant && ctx_pending_write;
      if (fetch_any) begin
        next_partition <= fetch_partition + 2'd1;
        ctx_addr <= {pending_slot[fetch_carrier], fetch_carrier};
      end else if (ctx_grant) begin
        ctx_addr <= ctx_pending_addr;
        ctx_wdata <= ctx_pending_wdata;
      end
    end
  end

  // Take AXI commands on the context SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_pending <= 1'b0;
      ctx_pending_write <= 1'b0;
      ctx_pending_addr <= '0;
      ctx_pending_wdata <= '0;
      ctx_wait <= '0;
      ctx_read_sent <= 1'b0;
      ctx_read_back <= 1'b0;
      ctx_result <= '0;
    end else begin
      if (ctx_command && !ctx_active) begin
        ctx_pending <= 1'b1;
        ctx_pending_write <= ctx_command_write;
        ctx_pending_addr <= ctx_command_addr;
        ctx_pending_wdata <= ctx_command_wdata;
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
      if (ctx_read_back) begin
        ctx_result <= ctx_rdata;
      end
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
    assign taken[p] = offered[p] && ready_seen[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_sent[p] <= 1'b0;
        fetch_back[p] <= 1'b0;
        job_full[p] <= 1'b0;
        job_valid[p] <= 1'b0;
        offered[p] <= 1'b0;
        ready_seen[p] <= 1'b0;
        job_carrier[p] <= '0;
        job_parity[p] <= 1'b0;
        job_mode[p] <= 1'b0;
        job_slot[p] <= '0;
        job_frame[p] <= '0;
        job_context[p] <= '0;
      end else begin
        fetch_sent[p] <= fetch_issue[p];
        fetch_back[p] <= fetch_sent[p];
        ready_seen[p] <= job_ready[p];
        offered[p] <= job_valid[p];

        if (fetch_issue[p]) begin
          job_carrier[p] <= first_pending[p];
          job_parity[p] <= pending_parity[fetch_carrier];
          job_mode[p] <= pending_mode[fetch_carrier];
          job_slot[p] <= pending_slot[fetch_carrier];
          job_frame[p] <= pending_frame[fetch_carrier];
        end

        if (fetch_back[p]) begin
          job_context[p] <= ctx_rdata;
          job_full[p] <= run && ctx_rdata[0];
        end else if (taken[p] || (!run && !job_valid[p] && !offered[p])) begin
          job_full[p] <= 1'b0;
        end

        job_valid[p] <= run && job_full[p] && !taken[p] && !job_valid[p] && !offered[p] && ready_seen[p];
      end
    end
  end

  // Look up the deadline of each burst that leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_carrier <= '0;
      entry_slot <= '0;
      entry_fields <= '0;
      entry_deadline <= '0;
      entry_now <= '0;
    end else begin
      entry_valid <= log_valid;
      if (log_valid) begin
        entry_carrier <= log_entry[7:3];
        entry_slot <= log_entry[2:0];
        entry_fields <= log_entry[38:8];
        entry_deadline <= deadline[log_entry[7:3]];
        entry_now <= now;
      end
    end
  end

  assign overdue = entry_now - entry_deadline;
  assign late = !overdue[17] && overdue != '0;

  // Share the log SRAM, log writes first
  // Log writes come at most once per burst and several cycles apart, so a
  // command never waits more than a few cycles.
  assign log_grant = log_pending && !entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_enable <= 1'b0;
      log_write <= 1'b0;
      log_addr <= '0;
      log_wdata <= '0;
    end else begin
      log_enable <= entry_valid || log_grant;
      log_write <= entry_valid;
      if (log_grant) begin
        log_addr <= log_pending_addr;
      end else if (entry_valid) begin
        log_addr <= {entry_slot, entry_carrier};
        log_wdata <= {entry_fields[30:7], late, entry_fields[6:0]};
      end
    end
  end

  // Take AXI commands on the log SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
      log_pending_addr <= '0;
      log_read_sent <= 1'b0;
      log_read_back <= 1'b0;
      log_result <= '0;
    end else begin
      if (log_command && !log_active) begin
        log_pending <= 1'b1;
        log_pending_addr <= log_command_addr;
      end else if (log_grant) begin
        log_pending <= 1'b0;
      end
      log_read_sent <= log_grant;
      log_read_back <= log_read_sent;
      if (log_read_back) begin
        log_result <= log_rdata;
      end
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

endmodule
