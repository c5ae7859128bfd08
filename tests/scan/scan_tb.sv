// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int Chains = 8;
  localparam int Extra = 64;
  localparam int MaxLength = 8192;

  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int length [Chains];
  int invert [Chains];
  bit pattern [Chains][MaxLength + Extra];
  int errors [Chains];
  int last_cycle;
  int passed;
  int failed;

  // Device in shift mode, functional inputs held low
`ifdef TOP_LEVEL
  eq_top dut (
    .core_clk_n    (1'b0),
    .core_clk_h    (1'b0),
    .smp_clk_n     (1'b0),
    .smp_clk_h     (1'b0),
    .scan_clk      (scan_clk),
    .cfg_clk_o     (),
    .core_rst_n    (1'b1),
    .smp_rst_n     (1'b1),
    .cfg_rst_n     (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .smp_data      (28'd0),
    .smp_valid     (1'b0),
    .sb_data       (),
    .sb_valid      (),
    .sb_ready      (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  eq_part dut (
    .clk         (scan_clk),
    .rst_n       (1'b1),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sw_valid    (1'b0),
    .sw_carrier  (3'd0),
    .sw_antenna  (1'b0),
    .sw_parity   (1'b0),
    .sw_symbol   (8'd0),
    .sw_clear    (1'b0),
    .sw_iq       (20'd0),
    .job_valid   (1'b0),
    .job_ready   (),
    .job_carrier (3'd0),
    .job_parity  (1'b0),
    .job_mode    (1'b0),
    .job_slot    (3'd0),
    .job_frame   (16'd0),
    .job_context (64'd0),
    .sb_valid    (),
    .sb_ready    (1'b0),
    .sb_data     (),
    .sb_last     (),
    .res_valid   (),
    .res_engine  (),
    .res_cycles  ()
  );
`endif

  // 25 MHz shift clock
  always #20 scan_clk = !scan_clk;

  initial begin
    // Read the expected chain lengths
    last_cycle = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MaxLength) begin
        $error("scan: no usable length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) invert[chain] = 0;
      if (length[chain] + Extra > last_cycle) last_cycle = length[chain] + Extra;
      for (int cycle = 0; cycle < length[chain] + Extra; cycle++) pattern[chain][cycle] = 1'($urandom);
      errors[chain] = 0;
    end
    $display("scan: shifting %0d cycles", last_cycle);

    // Drive each bit after a falling edge and compare the bit that left a chain
    // length of rising edges earlier.
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int entered;
        entered = cycle - length[chain];
        if (entered >= 0 && entered < Extra) begin
          if (scan_out[chain] !== (pattern[chain][entered] ^ 1'(invert[chain]))) begin
            if (errors[chain] < 4)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][entered] ^ 1'(invert[chain]));
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < length[chain] + Extra ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS scan chain %0d: %0d flops", chain, length[chain]);
        passed++;
      end else begin
        $display("FAIL scan chain %0d: %0d of %0d bits wrong after %0d cycles", chain, errors[chain], Extra,
                 length[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan: %0d chains failed", failed);
    $finish;
  end

endmodule
