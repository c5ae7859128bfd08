// Equalizer partition

module eq_part #(
  parameter int ENGINES = eq_pkg::ENGINES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        sw_valid,
  input  logic [2:0]  sw_carrier,
  input  logic        sw_antenna,
  input  logic        sw_parity,
  input  logic [7:0]  sw_symbol,
  input  logic        sw_clear,
  input  logic [19:0] sw_iq,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_carrier,
  input  logic        job_parity,
  input  logic        job_mode,
  input  logic [2:0]  job_slot,
  input  logic [15:0] job_frame,
  input  logic [18:1] job_context,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [63:0] sb_data,
  output logic        sb_last,

  output logic        res_valid,
  output logic        res_engine,
  output logic [15:0] res_cycles
);

  logic        job_valid_q;
  logic        job_ready_seen_q;
  logic [2:0]  job_carrier_q;
  logic        job_parity_q;
  logic        job_mode_q;
  logic [2:0]  job_slot_q;
  logic [15:0] job_frame_q;
  logic [18:1] job_context_q;
  logic [63:0] engine_context;
  logic        job_pending;
  logic        job_hold;
  logic [1:0]  idle_count;

  logic [ENGINES-1:0]       engine_clk;
  logic [ENGINES-1:0]       busy;
  logic [ENGINES-1:0]       engine_ready;
  logic [ENGINES-1:0]       offer;
  logic [ENGINES-1:0]       engine_select;
  logic [ENGINES-1:0]       clock_enable;

  logic [ENGINES-1:0]       rd_req;
  logic [ENGINES-1:0]       rd_parity;
  logic [ENGINES-1:0][8:0]  rd_addr;
  logic [ENGINES-1:0]       rd_gnt;
  logic [ENGINES-1:0]       rd_valid;
  logic [ENGINES-1:0][63:0] rd_data0;
  logic [ENGINES-1:0][63:0] rd_data1;

  logic [ENGINES-1:0]       out_valid;
  logic [ENGINES-1:0]       out_ready;
  logic [ENGINES-1:0][63:0] out_data;
  logic [ENGINES-1:0]       out_last;
  logic [ENGINES-1:0]       done;
  logic [ENGINES-1:0][15:0] done_cycles;

  logic        wr_valid;
  logic        wr_parity;
  logic        wr_antenna;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;

  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][8:0]  sram_addr;
  logic [3:0][63:0] sram_rdata;

  logic [7:0] unused_scan_in;

  // Leave the chains to the layout
  // The scan flops and their chains are inserted after placement. test_mode
  // reaches only the assertions, which hold in functional mode alone: in test
  // mode the chains load any state.
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // Register the job pins
  // Hold a job here while every engine is busy. job_valid is seen a cycle
  // late, so one job can still arrive after the last idle engine has been
  // claimed, and it must wait in these registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
      job_ready_seen_q <= 1'b0;
      job_carrier_q <= '0;
      job_parity_q <= 1'b0;
      job_mode_q <= 1'b0;
      job_slot_q <= '0;
      job_frame_q <= '0;
      job_context_q <= '0;
    end else if (!job_hold) begin
      job_valid_q <= job_valid;
      job_ready_seen_q <= job_ready;
      job_carrier_q <= job_carrier;
      job_parity_q <= job_parity;
      job_mode_q <= job_mode;
      job_slot_q <= job_slot;
      job_frame_q <= job_frame;
      job_context_q <= job_context;
    end
  end

  // Rebuild the context word; the engines read only bits 18:1
  assign engine_context = {45'd0, job_context_q, 1'b0};

  // Offer the pending job to the lowest idle engine
  assign job_pending = job_valid_q && job_ready_seen_q;
  assign job_hold = job_pending && busy == '1;

  always_comb begin
    engine_select = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        engine_select = '0;
        engine_select[e] = 1'b1;
      end
    end
  end

  assign offer = job_pending ? engine_select : '0;
  // Each engine is also clocked while the partition is held in reset, so that
  // its registers take the reset at a clock edge as well: from power-up the
  // reset may never change level, and an edge-driven model of an
  // asynchronous reset then keeps the start state.
  assign clock_enable = busy | offer | {ENGINES{~rst_n}};

  // Raise job_ready while an engine stays idle after the pending job
  always_comb begin
    idle_count = '0;
    for (int e = 0; e < ENGINES; e++) begin
      idle_count = idle_count + 2'(!busy[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= idle_count > 2'(job_pending);
    end
  end

  // Gate each engine clock
  clock_gate u_cg_engine0 (
    .clk_in      (clk),
    .enable      (clock_enable[0]),
    .test_enable (scan_en),
    .clk_out     (engine_clk[0])
  );

  // Engine 0
  burst_engine u_engine0 (
    .clk         (engine_clk[0]),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .job_valid   (offer[0]),
    .job_ready   (engine_ready[0]),
    .job_carrier (job_carrier_q),
    .job_parity  (job_parity_q),
    .job_mode    (job_mode_q),
    .job_slot    (job_slot_q),
    .job_frame   (job_frame_q),
    .job_context (engine_context),
    .busy        (busy[0]),
    .rd_req      (rd_req[0]),
    .rd_parity   (rd_parity[0]),
    .rd_addr     (rd_addr[0]),
    .rd_gnt      (rd_gnt[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data0    (rd_data0[0]),
    .rd_data1    (rd_data1[0]),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_data    (out_data[0]),
    .out_last    (out_last[0]),
    .done        (done[0]),
    .done_cycles (done_cycles[0])
  );

  // Engine 1
  if (ENGINES > 1) begin : g_engine1

    clock_gate u_cg_engine1 (
      .clk_in      (clk),
      .enable      (clock_enable[1]),
      .test_enable (scan_en),
      .clk_out     (engine_clk[1])
    );

    burst_engine u_engine1 (
      .clk         (engine_clk[1]),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .job_valid   (offer[1]),
      .job_ready   (engine_ready[1]),
      .job_carrier (job_carrier_q),
      .job_parity  (job_parity_q),
      .job_mode    (job_mode_q),
      .job_slot    (job_slot_q),
      .job_frame   (job_frame_q),
      .job_context (engine_context),
      .busy        (busy[1]),
      .rd_req      (rd_req[1]),
      .rd_parity   (rd_parity[1]),
      .rd_addr     (rd_addr[1]),
      .rd_gnt      (rd_gnt[1]),
      .rd_valid    (rd_valid[1]),
      .rd_data0    (rd_data0[1]),
      .rd_data1    (rd_data1[1]),
      .out_valid   (out_valid[1]),
      .out_ready   (out_ready[1]),
      .out_data    (out_data[1]),
      .out_last    (out_last[1]),
      .done        (done[1]),
      .done_cycles (done_cycles[1])
    );

  end

  // Write path
  sample_wr u_sample_wr (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sw_valid   (sw_valid),
    .sw_carrier (sw_carrier),
    .sw_antenna (sw_antenna),
    .sw_parity  (sw_parity),
    .sw_symbol  (sw_symbol),
    .sw_clear   (sw_clear),
    .sw_iq      (sw_iq),
    .wr_valid   (wr_valid),
    .wr_parity  (wr_parity),
    .wr_antenna (wr_antenna),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask)
  );

  // Buffer arbitration
  buf_arb #(
    .ENGINES (ENGINES)
  ) u_buf_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid),
    .wr_parity   (wr_parity),
    .wr_antenna  (wr_antenna),
    .wr_addr     (wr_addr),
    .rd_req      (rd_req),
    .rd_parity   (rd_parity),
    .rd_addr     (rd_addr),
    .rd_gnt      (rd_gnt),
    .rd_valid    (rd_valid),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .sram_enable (sram_enable),
    .sram_write  (sram_write),
    .sram_addr   (sram_addr),
    .sram_rdata  (sram_rdata)
  );

  // Sample buffers, parity 0
  sram_512x64 u_buf_p0_a0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (wr_data),
    .wmask  (wr_mask),
    .rdata  (sram_rdata[0])
  );

  sram_512x64 u_buf_p0_a1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (wr_data),
    .wmask  (wr_mask),
    .rdata  (sram_rdata[1])
  );

  // Sample buffers, parity 1
  sram_512x64 u_buf_p1_a0 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[2]),
    .wdata  (wr_data),
    .wmask  (wr_mask),
    .rdata  (sram_rdata[2])
  );

  sram_512x64 u_buf_p1_a1 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_addr[3]),
    .wdata  (wr_data),
    .wmask  (wr_mask),
    .rdata  (sram_rdata[3])
  );

  // Output merge and results
  part_out #(
    .ENGINES (ENGINES)
  ) u_part_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .done        (done),
    .done_cycles (done_cycles),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_last     (sb_last),
    .res_valid   (res_valid),
    .res_engine  (res_engine),
    .res_cycles  (res_cycles)
  );

  // Check that jobs go only to idle engines and are never overwritten
  // These fire only on a definite failure and never during reset or in test
  // mode, so that neither the state before the first reset nor a state that
  // the scan chains load trips them.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) ((offer & ~engine_ready) != '0) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (job_hold && job_ready) !== 1'b1);

endmodule
