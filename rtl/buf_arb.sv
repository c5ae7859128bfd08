// Sample buffer arbiter

module buf_arb #(
  parameter int ENGINES = eq_pkg::ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      wr_valid,
  input  logic                      wr_parity,
  input  logic                      wr_antenna,
  input  logic [8:0]                wr_addr,

  input  logic [ENGINES-1:0]        rd_req,
  input  logic [ENGINES-1:0]        rd_parity,
  input  logic [ENGINES-1:0][8:0]   rd_addr,
  output logic [ENGINES-1:0]        rd_gnt,
  output logic [ENGINES-1:0]        rd_valid,
  output logic [ENGINES-1:0][63:0]  rd_data0,
  output logic [ENGINES-1:0][63:0]  rd_data1,

  output logic [3:0]                sram_enable,
  output logic [3:0]                sram_write,
  output logic [3:0][8:0]           sram_addr,
  input  logic [3:0][63:0]          sram_rdata
);

  logic [1:0]       pair_written;
  logic [1:0]       pair_read;
  logic [1:0][8:0]  pair_addr;
  logic [ENGINES-1:0] read_allowed;

  logic [3:0][63:0]   read_q;
  logic [ENGINES-1:0] granted_q;
  logic [ENGINES-1:0] granted_parity_q;
  logic [ENGINES-1:0] valid_parity_q;

  // Find the pair that the writer holds
  // An engine read needs both SRAMs of its pair, so a write to either one blocks it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_written[p] = wr_valid && wr_parity == 1'(p);
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      read_allowed[e] = !pair_written[rd_parity[e]];
    end
  end

  // Grant the engine reads
  if (ENGINES == 1) begin : g_single

    assign rd_gnt[0] = rd_req[0] && read_allowed[0];

  end else begin : g_dual

    logic contest;
    logic favor_second;

    assign contest = rd_req[0] && rd_req[1] && rd_parity[0] == rd_parity[1] && read_allowed[0];
    assign rd_gnt[0] = rd_req[0] && read_allowed[0] && !(contest && favor_second);
    assign rd_gnt[1] = rd_req[1] && read_allowed[1] && !(contest && !favor_second);

    // Hand the next contest to the engine that lost this one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        favor_second <= 1'b0;
      end else if (contest) begin
        favor_second <= !favor_second;
      end
    end

    // Grant one read per pair per cycle
    // The check fires only on a definite failure and never during reset or in
    // test mode, so that neither unknown values before the first reset nor a
    // state that the scan chains load trips it.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) (rd_gnt[0] && rd_gnt[1] && rd_parity[0] == rd_parity[1]) !== 1'b1);

  end

  // Collect the read address of each pair
  always_comb begin
    pair_read = '0;
    pair_addr = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (rd_gnt[e]) begin
        pair_read[rd_parity[e]] = 1'b1;
        pair_addr[rd_parity[e]] = rd_addr[e];
      end
    end
  end

  // Drive the SRAMs, index {parity, antenna}
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sram_write[s] = pair_written[s / 2] && wr_antenna == 1'(s % 2);
      sram_enable[s] = sram_write[s] || pair_read[s / 2];
      sram_addr[s] = sram_write[s] ? wr_addr : pair_addr[s / 2];
    end
  end

  // Capture the read data at the SRAM pins
  // No logic may sit between the SRAM outputs and these flops, because the
  // SRAM's clock-to-output leaves well under 1 ns of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= sram_rdata;
    end
  end

  // Track each grant for two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= '0;
      granted_parity_q <= '0;
      rd_valid <= '0;
      valid_parity_q <= '0;
    end else begin
      granted_q <= rd_gnt;
      granted_parity_q <= rd_parity;
      rd_valid <= granted_q;
      valid_parity_q <= granted_parity_q;
    end
  end

  // Return the words of the pair read
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      rd_data0[e] = read_q[{valid_parity_q[e], 1'b0}];
      rd_data1[e] = read_q[{valid_parity_q[e], 1'b1}];
    end
  end

endmodule
