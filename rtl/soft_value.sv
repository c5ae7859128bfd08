// Soft values from metric differences

module soft_value (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psk,
  input  logic [15:0] rho4_re,

  input  logic        capture,
  input  logic        with_rho,
  input  logic        newest,
  input  logic        decided,
  input  logic        emit,
  input  logic [19:0] upper_metric,
  input  logic [19:0] lower_metric,
  output logic        difference_negative,

  input  logic        track,
  input  logic        track_first,
  input  logic        track_last,
  input  logic        track_valid,
  input  logic        track_emit,
  input  logic [2:0]  track_index,
  input  logic [2:0]  decided_from,
  input  logic [19:0] track_candidate,

  output logic        byte_valid,
  output logic [7:0]  byte_value,
  output logic        busy
);

  // Gray bits {b0, b1, b2} of each 8PSK symbol index
  localparam logic [2:0] GRAY [8] = '{3'b111, 3'b011, 3'b010, 3'b000,
                                      3'b001, 3'b101, 3'b100, 3'b110};

  // best rival per bit among the candidates into the decided state
  logic [19:0] chosen_q;
  logic [19:0] rival_q [3];
  logic [2:0]  rival_valid_q;
  logic [19:0] chosen_next;
  logic [19:0] rival_next [3];
  logic [2:0]  rival_valid_next;

  always_comb begin
    chosen_next = (track_index == decided_from) ? track_candidate : chosen_q;
    for (int b = 0; b < 3; b++) begin
      logic        differs;
      logic        base_valid;
      logic        behind;
      logic        update;

      differs = GRAY[track_index][2 - b] ^ GRAY[decided_from][2 - b];
      base_valid = ~track_first & rival_valid_q[b];
      behind = $signed(track_candidate - rival_q[b]) < 0;
      update = track_valid & differs & (~base_valid | ~behind);
      rival_next[b] = update ? track_candidate : rival_q[b];
      rival_valid_next[b] = base_valid | update;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_q <= '0;
      rival_valid_q <= '0;
      for (int b = 0; b < 3; b++) begin
        rival_q[b] <= '0;
      end
    end else if (track) begin
      chosen_q <= chosen_next;
      rival_valid_q <= rival_valid_next;
      for (int b = 0; b < 3; b++) begin
        rival_q[b] <= rival_next[b];
      end
    end
  end

  // keep the step's result while the next step is tracked
  logic [19:0] snap_chosen_q;
  logic [19:0] snap_rival_q [3];
  logic [2:0]  snap_valid_q;
  logic [2:0]  snap_bits_q;
  logic [1:0]  pending_q;
  logic [1:0]  bit_index;

  assign bit_index = 2'd3 - pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_chosen_q <= '0;
      snap_valid_q <= '0;
      snap_bits_q <= '0;
      pending_q <= '0;
      for (int b = 0; b < 3; b++) begin
        snap_rival_q[b] <= '0;
      end
    end else if (track && track_last) begin
      snap_chosen_q <= chosen_next;
      snap_valid_q <= rival_valid_next;
      snap_bits_q <= GRAY[decided_from];
      pending_q <= track_emit ? 2'd3 : 2'd0;
      for (int b = 0; b < 3; b++) begin
        snap_rival_q[b] <= rival_next[b];
      end
    end else if (pending_q != 2'd0) begin
      pending_q <= pending_q - 2'd1;
    end
  end

  // operands of the difference: a GMSK capture or one bit of an 8PSK symbol
  logic [19:0] upper_q;
  logic [19:0] lower_q;
  logic        with_rho_q;
  logic        newest_q;
  logic        decided_q;
  logic        saturate_q;
  logic        emit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_q <= '0;
      lower_q <= '0;
      with_rho_q <= 1'b0;
      newest_q <= 1'b0;
      decided_q <= 1'b0;
      saturate_q <= 1'b0;
      emit_q <= 1'b0;
    end else if (capture) begin
      upper_q <= upper_metric;
      lower_q <= lower_metric;
      with_rho_q <= with_rho;
      newest_q <= newest;
      decided_q <= decided;
      saturate_q <= 1'b0;
      emit_q <= emit;
    end else if (pending_q != 2'd0) begin
      upper_q <= snap_chosen_q;
      lower_q <= snap_rival_q[bit_index];
      with_rho_q <= 1'b0;
      newest_q <= 1'b0;
      decided_q <= snap_bits_q[2'd2 - bit_index];
      saturate_q <= ~snap_valid_q[bit_index];
      emit_q <= 1'b1;
    end else begin
      emit_q <= 1'b0;
    end
  end

  // the GMSK candidates differ by 2 rho_4 on top of their predecessors' metrics
  logic [19:0] twice_rho;
  logic [19:0] offset;
  logic [19:0] difference;
  logic [19:0] margin;
  logic [19:0] shifted;
  logic [6:0]  magnitude;
  logic [7:0]  value;

  assign twice_rho = {{3{rho4_re[15]}}, rho4_re, 1'b0};
  assign offset = with_rho_q ? (newest_q ? -twice_rho : twice_rho) : 20'd0;
  assign difference = upper_q - lower_q - offset;
  assign difference_negative = difference[19];

  // scale and saturate, positive for bit 0. Only a GMSK difference takes the sign of the decided bit.
  assign margin = (decided_q & ~psk) ? -difference : difference;
  assign shifted = psk ? (margin >> 4) : (margin >> 5);
  assign magnitude = (shifted > 20'd127) ? 7'd127 : shifted[6:0];
  assign value = saturate_q ? 8'd127 : (margin[19] ? 8'd0 : {1'b0, magnitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_value <= '0;
    end else begin
      byte_valid <= emit_q;
      byte_value <= decided_q ? -value : value;
    end
  end

  assign busy = (pending_q != 2'd0) | emit_q | byte_valid;

endmodule
