// Derotated sample window

module sample_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              shift,
  input  logic              descend,
  input  logic              tail_shift,
  input  logic [43:0]       sample,
  input  logic              store_sums,
  input  logic              store_taps,
  input  logic              store_tail,
  input  logic [12:0][43:0] store_value,
  output logic [15:0][43:0] window
);

  // Shift toward entry 0 going up, toward entry 15 going down
  // Outside correlation only the tail (entries 11 to 15) shifts, and entries
  // 0 to 12 hold the channel estimator's registers in three groups.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (shift) begin
      if (descend) begin
        window <= {window[14:0], sample};
      end else begin
        window <= {sample, window[15:1]};
      end
    end else begin
      if (store_sums) begin
        window[5:0] <= store_value[5:0];
      end
      if (store_taps) begin
        window[10:6] <= store_value[10:6];
      end
      if (tail_shift) begin
        window[15:11] <= {sample, window[15:12]};
      end else if (store_tail) begin
        window[12:11] <= store_value[12:11];
      end
    end
  end

endmodule
