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
  logic gated_n;
  logic gated_h;
  logic merged;

  // Start a branch only once the other one is off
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

  // Gate each source while its clock is low
  sg13g2_lgcp_1 u_gate_n (
    .CLK  (source_n),
    .GATE (enable_n),
    .GCLK (gated_n)
  );

  sg13g2_lgcp_1 u_gate_h (
    .CLK  (source_h),
    .GATE (enable_h),
    .GCLK (gated_h)
  );

  // Merge the branches
  sg13g2_or2_2 u_merge (
    .A (gated_n),
    .B (gated_h),
    .X (merged)
  );

  // Take scan_clk in test mode
  sg13g2_mux2_2 u_test_mux (
    .A0 (merged),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
