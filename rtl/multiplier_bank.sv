// Shared multipliers and product sums

module multiplier_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0][11:0]   a,
  input  logic [3:0][9:0]    b,
  input  logic               add_all,
  output logic [23:0]        sum_first,
  output logic [22:0]        sum_second
);

  logic [3:0][11:0] a_q;
  logic [3:0][9:0]  b_q;
  logic             add_all_q;
  logic [3:0][21:0] product;
  logic [22:0]      low_pair;
  logic [22:0]      high_pair;

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      add_all_q <= 1'b0;
    end else begin
      a_q <= a;
      b_q <= b;
      add_all_q <= add_all;
    end
  end

  // Multiply and sum in one cycle, as two pairs or all four
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      product[m] = 22'(signed'(a_q[m]) * signed'(b_q[m]));
    end
  end

  assign low_pair = 23'(signed'(product[0])) + 23'(signed'(product[1]));
  assign high_pair = add_all_q ? 23'(signed'(product[2])) + 23'(signed'(product[3]))
                               : 23'(signed'(product[2])) - 23'(signed'(product[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_first <= '0;
      sum_second <= '0;
    end else begin
      sum_first <= add_all_q ? 24'(signed'(low_pair)) + 24'(signed'(high_pair))
                             : 24'(signed'(low_pair));
      sum_second <= high_pair;
    end
  end

endmodule
