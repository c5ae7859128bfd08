// Derotated sample window

module sample_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              shift,
  input  logic              descend,
  input  logic              tail_shift,
  input  logic [43:0]       sample,
  input  logic              store_sums,
  input  logic              store_taps,
  input  logic              store_tail,
  input  logic [12:0][43:0] store_value,
  output logic [15:0][43:0] window,
  output logic [3:0]        head,
  output logic [2:0]        tail_head
);

  logic [3:0] insert_entry;
  logic [3:0] tail_entry;

  // Write each new sample over the one that leaves, and move the head
  // Position p of the window is entry head + p (modulo 16), so a shift up
  // writes the entry at head and a shift down the entry below it. Outside
  // correlation only the tail (entries 11 to 15) takes samples, with lag l at
  // entry 11 + (tail_head + l) modulo 5, and entries 0 to 12 hold the channel
  // estimator's registers in three groups.
  assign insert_entry = descend ? head - 4'd1 : head;
  assign tail_entry = 4'd11 + 4'(tail_head);

  // Check that the estimator stores only while the window stands
  // A shift writes one entry and moves the head, and the tail shift writes
  // entries 11 to 15 and moves the tail's head. A store in the same cycle is
  // lost, so no store may meet a shift and no store into entries 11 and 12 a
  // tail shift.
  store_while_standing: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    ((store_sums || store_taps || store_tail) && shift) !== 1'b1);
  tail_store_while_standing: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (store_tail && tail_shift) !== 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      head <= '0;
      tail_head <= '0;
    end else if (shift) begin
      for (int e = 0; e < 16; e++) begin
        if (insert_entry == 4'(e)) begin
          window[e] <= sample;
        end
      end
      head <= descend ? head - 4'd1 : head + 4'd1;
    end else begin
      if (store_sums) begin
        window[5:0] <= store_value[5:0];
      end
      if (store_taps) begin
        window[10:6] <= store_value[10:6];
      end
      if (tail_shift) begin
        for (int e = 11; e < 16; e++) begin
          if (tail_entry == 4'(e)) begin
            window[e] <= sample;
          end
        end
        tail_head <= tail_head == 3'd4 ? 3'd0 : tail_head + 3'd1;
      end else if (store_tail) begin
        window[12:11] <= store_value[12:11];
      end
    end
  end

endmodule
