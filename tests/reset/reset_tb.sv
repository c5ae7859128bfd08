// Reset check testbench

`timescale 1ns/1ps

module reset_tb;

  logic core_clk_n = 1'b0;
  logic core_clk_h = 1'b0;
  logic smp_clk_n = 1'b0;
  logic smp_clk_h = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  wire  cfg_clk_o;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  wire  [63:0] sb_data;
  wire         sb_valid;
  wire  [7:0]  scan_out;

  bit checking = 1'b0;
  int unknown = 0;
  int passed = 0;
  int failed = 0;

  eq_top dut (
    .core_clk_n    (core_clk_n),
    .core_clk_h    (core_clk_h),
    .smp_clk_n     (smp_clk_n),
    .smp_clk_h     (smp_clk_h),
    .scan_clk      (1'b0),
    .cfg_clk_o     (cfg_clk_o),
    .core_rst_n    (core_rst_n),
    .smp_rst_n     (smp_rst_n),
    .cfg_rst_n     (cfg_rst_n),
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
    .smp_data      (28'd0),
    .smp_valid     (1'b0),
    .sb_data       (sb_data),
    .sb_valid      (sb_valid),
    .sb_ready      (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Source clocks, scan_clk stopped
  always #4.807 core_clk_n = !core_clk_n;
  always #4.006 core_clk_h = !core_clk_h;
  always #6.410 smp_clk_n = !smp_clk_n;
  always #5.342 smp_clk_h = !smp_clk_h;

  // Control outputs, and each data bus while its valid is high
  // In a netlist scan_out carries the last flop of each chain, a data register
  // in functional operation, so there it is only counted and reported.
`ifdef SCAN_OUT_FREE
  wire [7:0] control = {cfg_clk_o, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                        sb_valid, 1'b0};
  int scan_unknown = 0;
  always #1 if (checking && $isunknown(scan_out)) scan_unknown++;
`else
  wire [15:0] control = {cfg_clk_o, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                         sb_valid, scan_out, 1'b0};
`endif

  // Sample the outputs every nanosecond while checking
  always #1 begin
    if (checking) begin
      if ($isunknown(control)
          || (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
          || (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
          || (sb_valid === 1'b1 && $isunknown(sb_data))) begin
        if (unknown < 8)
          $display("reset: %0d ns: unknown output: cfg_clk_o %b awready %b wready %b bvalid %b arready %b rvalid %b sb_valid %b scan_out %b",
                   $time, cfg_clk_o, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                   sb_valid, scan_out);
        unknown++;
      end
    end
  end

  // Read the ID register as the first transfer after a release
  task automatic read_id(input string phase);
    int cycles;
    @(posedge cfg_clk_o);
    s_axi_araddr <= 12'h000;
    s_axi_arvalid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk_o);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < 50);
    s_axi_arvalid <= 1'b0;
    cycles = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < 50) begin
      @(posedge cfg_clk_o);
      cycles++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rdata === 32'h5445_5131) begin
      $display("reset: %s: ID read back", phase);
    end else begin
      $display("reset: %s: ID read gave rvalid %b rdata %h", phase, s_axi_rvalid, s_axi_rdata);
      unknown++;
    end
  endtask

  // Assert the named resets, hold, release, and watch the outputs
  task automatic reset_phase(input string phase, input bit core, input bit smp, input bit cfg);
    unknown = 0;
    $display("reset: %s", phase);

    // The first reset falls before the first clock edge, so that no assertion
    // of the RTL samples the power-up state.
    if (checking) begin
      repeat (20) @(posedge core_clk_n);
      #1.3;
    end
    if (core) core_rst_n = 1'b0;
    if (smp) smp_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;

    // The mux flops take no reset, so the first reset waits for the clocks
    // to settle before the outputs are judged.
    repeat (checking ? 0 : 40) @(posedge core_clk_n);
    checking = 1'b1;
    repeat (40) @(posedge core_clk_n);
    #2.1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge core_clk_n);
    read_id(phase);
    repeat (200) @(posedge core_clk_n);
`ifdef SCAN_OUT_FREE
    if (scan_unknown > 0) $display("NOTE reset %s: scan_out unknown in %0d samples", phase, scan_unknown);
    scan_unknown = 0;
`endif
    if (unknown == 0) begin
      $display("PASS reset %s", phase);
      passed++;
    end else begin
      $display("FAIL reset %s: %0d unknown samples", phase, unknown);
      failed++;
    end
  endtask

  initial begin
    #1;
    reset_phase("all resets", 1'b1, 1'b1, 1'b1);
    reset_phase("core_rst_n alone", 1'b1, 1'b0, 1'b0);
    reset_phase("smp_rst_n alone", 1'b0, 1'b1, 1'b0);
    reset_phase("cfg_rst_n alone", 1'b0, 1'b0, 1'b1);
    reset_phase("all resets again", 1'b1, 1'b1, 1'b1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("reset: %0d phases failed", failed);
    $finish;
  end

endmodule
