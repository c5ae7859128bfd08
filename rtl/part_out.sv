// Partition output merge

module part_out #(
  parameter int ENGINES = eq_pkg::ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [ENGINES-1:0]        out_valid,
  output logic [ENGINES-1:0]        out_ready,
  input  logic [ENGINES-1:0][63:0]  out_data,
  input  logic [ENGINES-1:0]        out_last,
  input  logic [ENGINES-1:0]        done,
  input  logic [ENGINES-1:0][15:0]  done_cycles,

  output logic                      sb_valid,
  input  logic                      sb_ready,
  output logic [63:0]               sb_data,
  output logic                      sb_last,

  output logic                      res_valid,
  output logic                      res_engine,
  output logic [15:0]               res_cycles
);

  logic        ready_q;
  logic        held;
  logic        taken;
  logic        free;
  logic        load;

  logic        open;
  logic        grant;
  logic        granted_valid;
  logic        granted_last;
  logic [63:0] granted_data;

  logic        finished;
  logic        finished_engine;
  logic [15:0] finished_cycles;

  // Register the ready pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sb_ready;
    end
  end

  // Learn whether the offered word was taken
  // sb_ready is seen one cycle late, so a word is offered for one cycle and
  // then withheld for one while ready_q tells whether it went. Offering it
  // twice in a row could deliver it twice.
  assign taken = held && !sb_valid && ready_q;
  assign free = !held || taken;

  // Select the granted engine
  always_comb begin
    granted_valid = 1'b0;
    granted_last = 1'b0;
    granted_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant == 1'(e)) begin
        granted_valid = out_valid[e];
        granted_last = out_last[e];
        granted_data = out_data[e];
      end
    end
  end

  assign load = free && open && granted_valid;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      out_ready[e] = free && open && grant == 1'(e);
    end
  end

  // Offer the words on the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      held <= 1'b0;
      sb_data <= '0;
      sb_last <= 1'b0;
    end else begin
      sb_valid <= load || (held && !sb_valid && !ready_q);
      held <= load || (held && !taken);
      if (load) begin
        sb_data <= granted_data;
        sb_last <= granted_last;
      end
    end
  end

  // Choose the next burst
  if (ENGINES == 1) begin : g_single

    assign grant = 1'b0;

  end else begin : g_dual

    logic pick;
    logic favor_second;

    assign pick = out_valid[1] && (favor_second || !out_valid[0]);

    // Favor the other engine after each grant
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant <= 1'b0;
        favor_second <= 1'b0;
      end else if (!open && |out_valid) begin
        grant <= pick;
        favor_second <= !pick;
      end
    end

  end

  // Hold the grant until the last word is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (!open) begin
      open <= |out_valid;
    end else if (load && granted_last) begin
      open <= 1'b0;
    end
  end

  // Report each finished burst
  always_comb begin
    finished = 1'b0;
    finished_engine = 1'b0;
    finished_cycles = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (done[e]) begin
        finished = 1'b1;
        finished_engine = 1'(e);
        finished_cycles = done_cycles[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_engine <= 1'b0;
      res_cycles <= '0;
    end else begin
      res_valid <= finished;
      if (finished) begin
        res_engine <= finished_engine;
        res_cycles <= finished_cycles;
      end
    end
  end

  // Check that done marks the handshake of the last word
  // The check fires only on a definite failure and never during reset or in
  // test mode, so that neither unknown values before the first reset nor a
  // state that the scan chains load trips it.
  for (genvar e = 0; e < ENGINES; e++) begin : g_done_check
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) (done[e] != (out_valid[e] && out_ready[e] && out_last[e])) !== 1'b1);
  end

endmodule
