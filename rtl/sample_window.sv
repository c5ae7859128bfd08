// Derotated sample window

module sample_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             shift,
  input  logic             descend,
  input  logic [43:0]      sample,
  output logic [15:0][43:0] window
);

  // Shift toward entry 0 going up, toward entry 15 going down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (shift) begin
      if (descend) begin
        window <= {window[14:0], sample};
      end else begin
        window <= {sample, window[15:1]};
      end
    end
  end

endmodule
