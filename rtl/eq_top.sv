// Tugtupite-EQ top level

module eq_top (
  input  logic        core_clk_n,
  input  logic        core_clk_h,
  input  logic        smp_clk_n,
  input  logic        smp_clk_h,
  input  logic        scan_clk,
  output logic        cfg_clk_o,

  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        cfg_rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [27:0] smp_data,
  input  logic        smp_valid,

  output logic [63:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic core_clk;
  logic smp_clk;
  logic cfg_clk;
  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  // The cfg reset also feeds two synchronizers as data, which order the
  // front end's clear after the core has stopped taking its requests.
  /* verilator lint_off SYNCASYNCNET */
  logic cfg_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic select_rst_n;
  logic core_select_h;
  logic smp_select_h;
  logic core_on_n;
  logic core_on_h;
  logic smp_on_n;
  logic smp_on_h;

  // Sample path
  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        fifo_drop;
  logic        write_open;
  logic        steer_drop;
  logic        slip;
  logic        ref_frame_start;
  logic        queue_valid;
  logic [4:0]  queue_carrier;
  logic        queue_parity;
  logic        queue_mode;
  logic [2:0]  queue_slot;
  logic [15:0] queue_frame;

  // Timer
  logic        timer_loaded;
  logic        parity_near;
  logic        in_window;
  logic        after_switch;
  logic [2:0]  near_slot;
  logic [15:0] near_frame;
  logic        near_mode;
  logic [16:0] slot_length;
  logic [31:0] mode_status;
  logic [2:0]  timeslot;
  logic [15:0] frame;

  // Registers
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
  logic        reg_read;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;

  // Context and log SRAMs
  logic        ctx_enable;
  logic        ctx_write;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_rdata;
  logic        log_enable;
  logic        log_write;
  logic [7:0]  log_addr;
  logic [31:0] log_wdata;
  logic [31:0] log_rdata;

  // Partition ports
  logic [3:0]       sw_valid;
  logic [3:0][2:0]  sw_carrier;
  logic [3:0]       sw_antenna;
  logic [3:0]       sw_parity;
  logic [3:0][7:0]  sw_symbol;
  logic [3:0]       sw_clear;
  logic [3:0][19:0] sw_iq;
  logic [3:0]       job_valid;
  logic [3:0]       job_ready;
  logic [3:0][2:0]  job_carrier;
  logic [3:0]       job_parity;
  logic [3:0]       job_mode;
  logic [3:0][2:0]  job_slot;
  logic [3:0][15:0] job_frame;
  logic [3:0][18:1] job_context;
  logic [3:0]       part_sb_valid;
  logic [3:0]       part_sb_ready;
  logic [3:0][63:0] part_sb_data;
  logic [3:0]       part_sb_last;
  logic [3:0]       res_valid;
  logic [3:0]       res_engine;
  logic [3:0][15:0] res_cycles;
  logic [3:0][7:0]  part_scan;
  logic [7:0]       unused_scan;

  logic        log_valid;
  logic [38:0] log_entry;

  // Leave the top chains to the layout
  // The chains run from scan_in through the top flops and then through each
  // partition in turn. They are stitched after placement.
  assign scan_out = '0;
  assign unused_scan = part_scan[3];

  // Clock muxes, divider and reset synchronizers
  clk_ctrl u_clk_ctrl (
    .core_clk_n      (core_clk_n),
    .core_clk_h      (core_clk_h),
    .smp_clk_n       (smp_clk_n),
    .smp_clk_h       (smp_clk_h),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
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
    .select_rst_n    (select_rst_n),
    .core_on_n       (core_on_n),
    .core_on_h       (core_on_h),
    .smp_on_n        (smp_on_n),
    .smp_on_h        (smp_on_h)
  );

  assign cfg_clk_o = cfg_clk;

  // Sample FIFO
  smp_fifo u_smp_fifo (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .write_open (write_open),
    .out_valid  (fifo_valid),
    .out_data   (fifo_data),
    .out_ready  (1'b1),
    .drop       (fifo_drop)
  );

  // Sample steering
  smp_steer u_smp_steer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .in_valid        (fifo_valid),
    .in_data         (fifo_data),
    .ref_stream      (ref_stream),
    .timer_loaded    (timer_loaded),
    .parity_near     (parity_near),
    .in_window       (in_window),
    .after_switch    (after_switch),
    .near_slot       (near_slot),
    .near_frame      (near_frame),
    .near_mode       (near_mode),
    .ref_frame_start (ref_frame_start),
    .drop            (steer_drop),
    .slip            (slip),
    .queue_valid     (queue_valid),
    .queue_carrier   (queue_carrier),
    .queue_parity    (queue_parity),
    .queue_mode      (queue_mode),
    .queue_slot      (queue_slot),
    .queue_frame     (queue_frame),
    .sw_valid        (sw_valid),
    .sw_carrier      (sw_carrier),
    .sw_antenna      (sw_antenna),
    .sw_parity       (sw_parity),
    .sw_symbol       (sw_symbol),
    .sw_clear        (sw_clear),
    .sw_iq           (sw_iq)
  );

  // Slot timer and mode control
  mode_ctrl u_mode_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .select_rst_n    (select_rst_n),
    .slot_cycles_n   (slot_cycles_n),
    .slot_cycles_h   (slot_cycles_h),
    .frame_slots     (frame_slots),
    .ref_write       (ref_write),
    .mode_write      (mode_write),
    .mode_target     (mode_target),
    .mode_frame      (mode_frame),
    .frame_write     (frame_write),
    .frame_value     (frame_value),
    .ref_frame_start (ref_frame_start),
    .core_on_n       (core_on_n),
    .core_on_h       (core_on_h),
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

  // Slot scheduler
  slot_sched u_slot_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .run               (run),
    .queue_valid       (queue_valid),
    .queue_carrier     (queue_carrier),
    .queue_parity      (queue_parity),
    .queue_mode        (queue_mode),
    .queue_slot        (queue_slot),
    .queue_frame       (queue_frame),
    .slot_length       (slot_length),
    .after_switch      (after_switch),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_carrier       (job_carrier),
    .job_parity        (job_parity),
    .job_mode          (job_mode),
    .job_slot          (job_slot),
    .job_frame         (job_frame),
    .job_context       (job_context),
    .res_valid         (res_valid),
    .res_engine        (res_engine),
    .res_cycles        (res_cycles),
    .log_valid         (log_valid),
    .log_entry         (log_entry),
    .ctx_enable        (ctx_enable),
    .ctx_write         (ctx_write),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_rdata         (ctx_rdata),
    .log_enable        (log_enable),
    .log_write         (log_write),
    .log_addr          (log_addr),
    .log_wdata         (log_wdata),
    .log_rdata         (log_rdata),
    .reg_read          (reg_read),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_strb          (reg_strb),
    .reg_rdata         (reg_rdata)
  );

  // Context SRAM
  sram_256x64 u_ctx_ram (
    .clk    (core_clk),
    .enable (ctx_enable),
    .write  (ctx_write),
    .addr   (ctx_addr),
    .wdata  (ctx_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (ctx_rdata)
  );

  // Log SRAM
  sram_256x32 u_log_ram (
    .clk    (core_clk),
    .enable (log_enable),
    .write  (log_write),
    .addr   (log_addr),
    .wdata  (log_wdata),
    .wmask  ({32{1'b1}}),
    .rdata  (log_rdata)
  );

  // Output arbiter
  out_arb u_out_arb (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .part_valid (part_sb_valid),
    .part_ready (part_sb_ready),
    .part_data  (part_sb_data),
    .part_last  (part_sb_last),
    .sb_valid   (sb_valid),
    .sb_ready   (sb_ready),
    .sb_data    (sb_data),
    .log_valid  (log_valid),
    .log_entry  (log_entry)
  );

  // Registers and the AXI4-Lite slave
  axi_regs u_axi_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_sync_n),
    .test_mode         (test_mode),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .run               (run),
    .ref_stream        (ref_stream),
    .slot_cycles_n     (slot_cycles_n),
    .slot_cycles_h     (slot_cycles_h),
    .frame_slots       (frame_slots),
    .ref_write         (ref_write),
    .mode_write        (mode_write),
    .mode_target       (mode_target),
    .mode_frame        (mode_frame),
    .frame_write       (frame_write),
    .frame_value       (frame_value),
    .mode_status       (mode_status),
    .timer_loaded      (timer_loaded),
    .timeslot          (timeslot),
    .frame             (frame),
    .fifo_drop         (fifo_drop),
    .steer_drop        (steer_drop),
    .slip              (slip),
    .reg_read          (reg_read),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_strb          (reg_strb),
    .reg_rdata         (reg_rdata)
  );

  // Partition 0, carriers 0 to 7
  eq_part u_part0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (part_scan[0]),
    .sw_valid    (sw_valid[0]),
    .sw_carrier  (sw_carrier[0]),
    .sw_antenna  (sw_antenna[0]),
    .sw_parity   (sw_parity[0]),
    .sw_symbol   (sw_symbol[0]),
    .sw_clear    (sw_clear[0]),
    .sw_iq       (sw_iq[0]),
    .job_valid   (job_valid[0]),
    .job_ready   (job_ready[0]),
    .job_carrier (job_carrier[0]),
    .job_parity  (job_parity[0]),
    .job_mode    (job_mode[0]),
    .job_slot    (job_slot[0]),
    .job_frame   (job_frame[0]),
    .job_context (job_context[0]),
    .sb_valid    (part_sb_valid[0]),
    .sb_ready    (part_sb_ready[0]),
    .sb_data     (part_sb_data[0]),
    .sb_last     (part_sb_last[0]),
    .res_valid   (res_valid[0]),
    .res_engine  (res_engine[0]),
    .res_cycles  (res_cycles[0])
  );

  // Partition 1, carriers 8 to 15
  eq_part u_part1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan[0]),
    .scan_out    (part_scan[1]),
    .sw_valid    (sw_valid[1]),
    .sw_carrier  (sw_carrier[1]),
    .sw_antenna  (sw_antenna[1]),
    .sw_parity   (sw_parity[1]),
    .sw_symbol   (sw_symbol[1]),
    .sw_clear    (sw_clear[1]),
    .sw_iq       (sw_iq[1]),
    .job_valid   (job_valid[1]),
    .job_ready   (job_ready[1]),
    .job_carrier (job_carrier[1]),
    .job_parity  (job_parity[1]),
    .job_mode    (job_mode[1]),
    .job_slot    (job_slot[1]),
    .job_frame   (job_frame[1]),
    .job_context (job_context[1]),
    .sb_valid    (part_sb_valid[1]),
    .sb_ready    (part_sb_ready[1]),
    .sb_data     (part_sb_data[1]),
    .sb_last     (part_sb_last[1]),
    .res_valid   (res_valid[1]),
    .res_engine  (res_engine[1]),
    .res_cycles  (res_cycles[1])
  );

  // Partition 2, carriers 16 to 23
  eq_part u_part2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan[1]),
    .scan_out    (part_scan[2]),
    .sw_valid    (sw_valid[2]),
    .sw_carrier  (sw_carrier[2]),
    .sw_antenna  (sw_antenna[2]),
    .sw_parity   (sw_parity[2]),
    .sw_symbol   (sw_symbol[2]),
    .sw_clear    (sw_clear[2]),
    .sw_iq       (sw_iq[2]),
    .job_valid   (job_valid[2]),
    .job_ready   (job_ready[2]),
    .job_carrier (job_carrier[2]),
    .job_parity  (job_parity[2]),
    .job_mode    (job_mode[2]),
    .job_slot    (job_slot[2]),
    .job_frame   (job_frame[2]),
    .job_context (job_context[2]),
    .sb_valid    (part_sb_valid[2]),
    .sb_ready    (part_sb_ready[2]),
    .sb_data     (part_sb_data[2]),
    .sb_last     (part_sb_last[2]),
    .res_valid   (res_valid[2]),
    .res_engine  (res_engine[2]),
    .res_cycles  (res_cycles[2])
  );

  // Partition 3, carriers 24 to 31
  eq_part u_part3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan[2]),
    .scan_out    (part_scan[3]),
    .sw_valid    (sw_valid[3]),
    .sw_carrier  (sw_carrier[3]),
    .sw_antenna  (sw_antenna[3]),
    .sw_parity   (sw_parity[3]),
    .sw_symbol   (sw_symbol[3]),
    .sw_clear    (sw_clear[3]),
    .sw_iq       (sw_iq[3]),
    .job_valid   (job_valid[3]),
    .job_ready   (job_ready[3]),
    .job_carrier (job_carrier[3]),
    .job_parity  (job_parity[3]),
    .job_mode    (job_mode[3]),
    .job_slot    (job_slot[3]),
    .job_frame   (job_frame[3]),
    .job_context (job_context[3]),
    .sb_valid    (part_sb_valid[3]),
    .sb_ready    (part_sb_ready[3]),
    .sb_data     (part_sb_data[3]),
    .sb_last     (part_sb_last[3]),
    .res_valid   (res_valid[3]),
    .res_engine  (res_engine[3]),
    .res_cycles  (res_cycles[3])
  );

endmodule
