// Clock and reset control

module clk_ctrl (
  input  logic core_clk_n,
  input  logic core_clk_h,
  input  logic smp_clk_n,
  input  logic smp_clk_h,
  input  logic scan_clk,
  input  logic test_mode,

  input  logic core_rst_n,
  input  logic smp_rst_n,
  input  logic cfg_rst_n,

  input  logic core_select_h,
  input  logic smp_select_h,

  output logic core_clk,
  output logic smp_clk,
  output logic cfg_clk,

  output logic core_rst_sync_n,
  output logic smp_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic select_rst_n,

  output logic core_on_n,
  output logic core_on_h,
  output logic smp_on_n,
  output logic smp_on_h
);

  logic core_enable_n;
  logic core_enable_h;
  logic smp_enable_n;
  logic smp_enable_h;
  logic either_reset_off;
  logic divide_q;
  logic cfg_test_off;
  logic cfg_scan_inverted;
  logic divided_inverted;
  logic resets_clear_n;
  logic resets_apart;
  logic apart_seen;
  logic [7:0] select_wait;
  logic select_clear;

  // Core clock mux
  clock_mux u_core_mux (
    .source_n  (core_clk_n),
    .source_h  (core_clk_h),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .select_h  (core_select_h),
    .clk_out   (core_clk),
    .enable_n  (core_enable_n),
    .enable_h  (core_enable_h)
  );

  // Sample clock mux
  clock_mux u_smp_mux (
    .source_n  (smp_clk_n),
    .source_h  (smp_clk_h),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .select_h  (smp_select_h),
    .clk_out   (smp_clk),
    .enable_n  (smp_enable_n),
    .enable_h  (smp_enable_h)
  );

  // Hold the divider only while core and cfg resets are both asserted
  // The hold is synchronous, so cfg_clk never gets a short pulse, and it
  // gives the divider a known phase at power-up. Either reset alone leaves
  // cfg_clk_o running.
  sync_2ff u_divide_release (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n | cfg_rst_n),
    .q     (either_reset_off)
  );

  always_ff @(posedge core_clk) begin
    divide_q <= either_reset_off && !divide_q;
  end

  // Select scan_clk in test mode
  // Two NAND stages carry the divider to cfg_clk, and cfg_clk is defined on
  // the second one, not on the divider flop. Each NAND's slow fall comes on
  // another edge of the divider, so that they cancel.
  sg13g2_inv_1 u_cfg_test_off (
    .A (test_mode),
    .Y (cfg_test_off)
  );

  sg13g2_nand2_1 u_cfg_scan_gate (
    .A (scan_clk),
    .B (test_mode),
    .Y (cfg_scan_inverted)
  );

  sg13g2_nand2_1 u_cfg_gate (
    .A (divide_q),
    .B (cfg_test_off),
    .Y (divided_inverted)
  );

  sg13g2_nand2_2 u_cfg_select (
    .A (divided_inverted),
    .B (cfg_scan_inverted),
    .Y (cfg_clk)
  );

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // Clear the selects only once core and cfg resets have been held together
  // Under a core reset the selects keep running, so that mode_ctrl hands each
  // mux back to mode N once any handover under way has finished. A clear at
  // once could reverse a select while its request is still inside the other
  // branch's synchronizer. The clear therefore waits until both resets have
  // been seen at ten core_clk_n edges in a row (96 ns at least), longer than
  // the rest of any handover (71 ns at most), and is released by the first
  // synchronized reset that rises, on core_clk, before the chain empties. The
  // chain runs on the core_clk_n port, so that at power-up it sets the selects
  // whatever state the muxes start in.
  assign resets_clear_n = core_rst_sync_n | cfg_rst_sync_n;

  always_ff @(posedge core_clk or negedge resets_clear_n) begin
    if (!resets_clear_n) begin
      resets_apart <= 1'b0;
    end else begin
      resets_apart <= 1'b1;
    end
  end

  sync_2ff u_select_clear_sync (
    .clk   (core_clk_n),
    .rst_n (1'b1),
    .d     (resets_apart),
    .q     (apart_seen)
  );

  always_ff @(posedge core_clk_n) begin
    select_wait <= {select_wait[6:0], !apart_seen};
    select_clear <= !apart_seen && &select_wait;
  end

  assign select_rst_n = resets_clear_n | !select_clear;

  // Report the branches of both muxes to mode_ctrl
  sync_2ff u_core_on_n (
    .clk   (core_clk),
    .rst_n (select_rst_n),
    .d     (core_enable_n),
    .q     (core_on_n)
  );

  sync_2ff u_core_on_h (
    .clk   (core_clk),
    .rst_n (select_rst_n),
    .d     (core_enable_h),
    .q     (core_on_h)
  );

  sync_2ff u_smp_on_n (
    .clk   (core_clk),
    .rst_n (select_rst_n),
    .d     (smp_enable_n),
    .q     (smp_on_n)
  );

  sync_2ff u_smp_on_h (
    .clk   (core_clk),
    .rst_n (select_rst_n),
    .d     (smp_enable_h),
    .q     (smp_on_h)
  );

endmodule
