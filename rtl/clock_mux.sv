// Glitch-free clock mux

module clock_mux (
  input  logic source_n,
  input  logic source_h,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic select_h,
  output logic clk_out,
  output logic enable_n,
  output logic enable_h
);

  logic request_n;
  logic request_h;
  logic test_off;
  logic scan_inverted;
  logic guard_n;
  logic guard_h;
  logic gated_n_inverted;
  logic gated_h_inverted;
  logic merged;
  logic merged_delayed_inverted;
  logic merged_delayed;
  logic merged_inverted;
  logic selected;
  logic drive_inverted;

  // Start a branch only once the other one is off
  // A branch cannot see a request still inside the other branch's
  // synchronizer, so this holds only while select_h holds through a handover.
  // mode_ctrl changes select_h only once both enables show the mux settled.
  assign request_n = !select_h && !enable_h;
  assign request_h = select_h && !enable_n;

  // Synchronize each request to its own source
  // These flops take no reset. A core reset reaches them only through
  // select_h, so the branches hand over as in any mode switch and no pulse
  // is cut short.
  sync_2ff u_enable_n (
    .clk   (source_n),
    .rst_n (1'b1),
    .d     (request_n),
    .q     (enable_n)
  );

  sync_2ff u_enable_h (
    .clk   (source_h),
    .rst_n (1'b1),
    .d     (request_h),
    .q     (enable_h)
  );

  // Decode test mode
  sg13g2_inv_1 u_test_off (
    .A (test_mode),
    .Y (test_off)
  );

  sg13g2_nand2_1 u_scan_gate (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_inverted)
  );

  // Hold each enable while its source is high
  // The guard latches take the place of integrated clock gates, so that every
  // stage from a source to the tree's root is an inverting gate. The stages
  // come in pairs, each NAND whose output falls with a rising source followed
  // by one whose output falls with a falling source, so that the rise and fall
  // delays of the path cancel and each pulse keeps its width. test_mode clears
  // both latches at once, whatever the sources do.
  sg13g2_dllrq_1 u_guard_n (
    .D       (enable_n),
    .GATE_N  (source_n),
    .RESET_B (test_off),
    .Q       (guard_n)
  );

  sg13g2_dllrq_1 u_guard_h (
    .D       (enable_h),
    .GATE_N  (source_h),
    .RESET_B (test_off),
    .Q       (guard_h)
  );

  // Gate each source
  sg13g2_nand2_1 u_gate_n (
    .A (source_n),
    .B (guard_n),
    .Y (gated_n_inverted)
  );

  sg13g2_nand2_2 u_gate_h (
    .A (source_h),
    .B (guard_h),
    .Y (gated_h_inverted)
  );

  // Merge the branches
  sg13g2_nand2_2 u_branch_merge (
    .A (gated_n_inverted),
    .B (gated_h_inverted),
    .Y (merged)
  );

  // Delay to the released insertion
  sg13g2_inv_1 u_delay_1 (
    .A (merged),
    .Y (merged_delayed_inverted)
  );

  sg13g2_inv_2 u_delay_2 (
    .A (merged_delayed_inverted),
    .Y (merged_delayed)
  );

  // Block the merged clock in test mode and take scan_clk
  sg13g2_nand2_2 u_test_gate (
    .A (test_off),
    .B (merged_delayed),
    .Y (merged_inverted)
  );

  sg13g2_nand2_2 u_test_select (
    .A (merged_inverted),
    .B (scan_inverted),
    .Y (selected)
  );

  // Drive the tree's root
  sg13g2_inv_4 u_root_drive_1 (
    .A (selected),
    .Y (drive_inverted)
  );

  sg13g2_inv_4 u_root_drive_2 (
    .A (drive_inverted),
    .Y (clk_out)
  );

endmodule
