// Soft values from metric differences

module soft_value (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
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

  // read the three bits of a symbol from the tracking registers
  // An 8PSK step takes ten cycles, so the next step's first update comes at
  // the earliest in the cycle of the third read and lands after it.
  logic [2:0] decided_bits_q;
  logic [1:0] pending_q;
  logic [1:0] bit_index;

  logic [3:0] decided_padded;

  assign bit_index = 2'd3 - pending_q;

  // pad the decided bits to the four codes of their index
  // Bit index 3 comes only with no bit pending, when the read is not taken,
  // and reads zero rather than past the end of the bits.
  assign decided_padded = {decided_bits_q, 1'b0};

  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (pending_q != 2'd0 && bit_index == 2'd3) !== 1'b1);

  // Check that no update comes while a read is still to come
  // The third read may share its cycle with the next step's first update,
  // which lands after it. An update with two or three reads pending would
  // change the rivals of bits not yet read.
  update_after_reads: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (track && pending_q > 2'd1) !== 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_bits_q <= '0;
      pending_q <= '0;
    end else if (track && track_last) begin
      decided_bits_q <= GRAY[decided_from];
      pending_q <= track_emit ? 2'd3 : 2'd0;
    end else if (pending_q != 2'd0) begin
      pending_q <= pending_q - 2'd1;
    end
  end

  // pick the operands: a GMSK capture or one bit of an 8PSK symbol
  // The GMSK candidates differ by 2 rho_4 on top of their predecessors' metrics.
  logic [19:0] twice_rho;
  logic [19:0] offset;
  logic [19:0] first_operand;
  logic [19:0] second_operand;
  logic        rival_valid;

  assign twice_rho = {{3{rho4_re[15]}}, rho4_re, 1'b0};
  assign offset = with_rho ? (newest ? -twice_rho : twice_rho) : 20'd0;

  always_comb begin
    first_operand = upper_metric;
    second_operand = lower_metric + offset;
    rival_valid = 1'b1;
    if (!capture) begin
      first_operand = chosen_q;
      case (bit_index)
        2'd0: begin
          second_operand = rival_q[0];
          rival_valid = rival_valid_q[0];
        end
        2'd1: begin
          second_operand = rival_q[1];
          rival_valid = rival_valid_q[1];
        end
        default: begin
          second_operand = rival_q[2];
          rival_valid = rival_valid_q[2];
        end
      endcase
    end
  end

  // register the difference
  logic [19:0] difference_q;
  logic        decided_q;
  logic        saturate_q;
  logic        emit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= '0;
      decided_q <= 1'b0;
      saturate_q <= 1'b0;
      emit_q <= 1'b0;
    end else if (capture || pending_q != 2'd0) begin
      difference_q <= first_operand - second_operand;
      decided_q <= capture ? decided : decided_padded[2'd3 - bit_index];
      saturate_q <= ~capture & ~rival_valid;
      emit_q <= capture ? emit : 1'b1;
    end else begin
      emit_q <= 1'b0;
    end
  end

  // scale and saturate, positive for bit 0. Only a GMSK difference takes the sign of the decided bit.
  logic [19:0] margin;
  logic [19:0] shifted;
  logic [6:0]  magnitude;
  logic [7:0]  value;

  assign difference_negative = difference_q[19];
  assign margin = (decided_q & ~psk) ? -difference_q : difference_q;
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
