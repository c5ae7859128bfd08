// GMSK branch values

module branch_gmsk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [63:0]  rho_re,
  input  logic         sample_valid,
  input  logic [16:0]  sample,
  input  logic [7:0]   sample_index,
  output logic         step,
  output logic [7:0]   step_index,
  output logic [303:0] branch
);

  logic signed [15:0] rho [4];
  logic signed [16:0] pair_first [2];
  logic signed [16:0] pair_second_q [2];
  logic signed [18:0] partial_q [4];

  for (genvar l = 0; l < 4; l++) begin : g_rho
    assign rho[l] = rho_re[16 * l +: 16];
  end

  // form r1 +- r2 from the held port, and hold r3 +- r4 for the branch values
  // Only the partial sums read r1 +- r2, so it needs no register of its own.
  assign pair_first[0] = 17'(rho[0]) + 17'(rho[1]);
  assign pair_first[1] = 17'(rho[0]) - 17'(rho[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_second_q[0] <= '0;
      pair_second_q[1] <= '0;
    end else if (load) begin
      pair_second_q[0] <= 17'(rho[2]) + 17'(rho[3]);
      pair_second_q[1] <= 17'(rho[2]) - 17'(rho[3]);
    end
  end

  // partial sums z - s1 (r1 + s1 s2 r2), indexed {s1, s1 s2}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_index <= '0;
      for (int a = 0; a < 4; a++) begin
        partial_q[a] <= '0;
      end
    end else begin
      step <= sample_valid;
      if (sample_valid) begin
        step_index <= sample_index;
        partial_q[0] <= 19'(signed'(sample)) - 19'(pair_first[0]);
        partial_q[1] <= 19'(signed'(sample)) - 19'(pair_first[1]);
        partial_q[2] <= 19'(signed'(sample)) + 19'(pair_first[0]);
        partial_q[3] <= 19'(signed'(sample)) + 19'(pair_first[1]);
      end
    end
  end

  // branch value of predecessor x: z - s1 r1 - s2 r2 - s3 (r3 + s3 s4 r4)
  for (genvar x = 0; x < 16; x++) begin : g_branch
    localparam int A = 2 * (x & 1) + (((x >> 1) ^ x) & 1);
    localparam int Q = ((x >> 2) ^ (x >> 3)) & 1;

    if (((x >> 2) & 1) == 0) begin : g_minus
      assign branch[19 * x +: 19] = partial_q[A] - 19'(pair_second_q[Q]);
    end else begin : g_plus
      assign branch[19 * x +: 19] = partial_q[A] + 19'(pair_second_q[Q]);
    end
  end

endmodule
