// GMSK branch values

module branch_gmsk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  rho_re,
  input  logic         sample_valid,
  input  logic [16:0]  sample,
  input  logic [7:0]   sample_index,
  output logic         step,
  output logic [7:0]   step_index,
  output logic [303:0] branch,
  output logic [33:0]  pair_next,
  output logic [75:0]  partial_next,
  input  logic [33:0]  pair_held,
  input  logic [75:0]  partial_held
);

  logic signed [15:0] rho [4];
  logic signed [16:0] pair_first [2];
  logic signed [16:0] pair_second [2];
  logic signed [18:0] partial [4];

  for (genvar l = 0; l < 4; l++) begin : g_rho
    assign rho[l] = rho_re[16 * l +: 16];
  end

  // form r1 +- r2 from the held port, and r3 +- r4 for the held pair
  assign pair_first[0] = 17'(rho[0]) + 17'(rho[1]);
  assign pair_first[1] = 17'(rho[0]) - 17'(rho[1]);
  assign pair_next = {17'(rho[2]) - 17'(rho[3]), 17'(rho[2]) + 17'(rho[3])};

  // partial sums z - s1 (r1 + s1 s2 r2), indexed {s1, s1 s2}
  // The pair and the partial sums are held in 8PSK registers, which a GMSK burst leaves idle.
  assign partial_next = {19'(signed'(sample)) + 19'(pair_first[1]),
                         19'(signed'(sample)) + 19'(pair_first[0]),
                         19'(signed'(sample)) - 19'(pair_first[1]),
                         19'(signed'(sample)) - 19'(pair_first[0])};

  for (genvar a = 0; a < 4; a++) begin : g_partial
    assign partial[a] = partial_held[19 * a +: 19];
  end

  assign pair_second[0] = pair_held[16:0];
  assign pair_second[1] = pair_held[33:17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_index <= '0;
    end else begin
      step <= sample_valid;
      if (sample_valid) begin
        step_index <= sample_index;
      end
    end
  end

  // branch value of predecessor x: z - s1 r1 - s2 r2 - s3 (r3 + s3 s4 r4)
  for (genvar x = 0; x < 16; x++) begin : g_branch
    localparam int A = 2 * (x & 1) + (((x >> 1) ^ x) & 1);
    localparam int Q = ((x >> 2) ^ (x >> 3)) & 1;

    if (((x >> 2) & 1) == 0) begin : g_minus
      assign branch[19 * x +: 19] = partial[A] - 19'(pair_second[Q]);
    end else begin : g_plus
      assign branch[19 * x +: 19] = partial[A] + 19'(pair_second[Q]);
    end
  end

endmodule
