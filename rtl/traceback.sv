// Traceback and decided-symbol store

module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        psk,
  input  logic        begin_trace,
  input  logic [3:0]  end_state,
  input  logic [7:0]  last_step,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic [23:0] data,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [23:0] write_data,
  output logic        finished,

  input  logic        store_write,
  input  logic [23:0] store_data,
  output logic [23:0] stored
);

  logic        running_q;
  logic [7:0]  read_step_q;
  logic        read_left_q;
  logic [3:0]  state_q;
  logic [7:0]  emit_step_q;
  logic [23:0] pack_q;
  logic        final_q;

  // state one step earlier, from the decisions of the step read
  logic [3:0]  previous_state;
  logic [2:0]  previous_psk;
  logic [15:0] gmsk_word;

  assign gmsk_word = data[15:0];

  always_comb begin
    previous_psk = data[3 * state_q[2:0] +: 3];
    if (psk) begin
      previous_state = {1'b0, previous_psk};
    end else begin
      previous_state = {gmsk_word[state_q], state_q[3:1]};
    end
  end

  // emit the decided symbol of each step, latest first
  logic       emit;
  logic [2:0] emit_symbol;
  logic [7:0] emit_step;

  assign emit = begin_trace | (running_q & data_valid);
  assign emit_step = begin_trace ? last_step : emit_step_q - 8'd1;

  always_comb begin
    if (begin_trace) begin
      emit_symbol = psk ? end_state[2:0] : {2'b00, end_state[0]};
    end else begin
      emit_symbol = psk ? previous_psk : {2'b00, state_q[1]};
    end
  end

  // read the decision words from the end down to step 1
  assign read_request = running_q & read_left_q;
  assign read_address = read_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      read_step_q <= '0;
      read_left_q <= 1'b0;
      state_q <= '0;
      emit_step_q <= '0;
      pack_q <= '0;
      write_request <= 1'b0;
      final_q <= 1'b0;
    end else begin
      write_request <= 1'b0;
      if (begin_trace) begin
        running_q <= 1'b1;
        read_step_q <= last_step;
        read_left_q <= (last_step != 8'd0);
        state_q <= end_state;
        final_q <= 1'b0;
      end else begin
        if (read_request && read_grant) begin
          read_step_q <= read_step_q - 8'd1;
          read_left_q <= (read_step_q != 8'd1);
        end
        if (running_q && data_valid) begin
          state_q <= previous_state;
        end
      end

      // pack eight symbols a word, the lowest step in bits 2:0
      // The word is written from the packing register in the cycle after its
      // last symbol, before the next symbol can shift it.
      if (emit) begin
        emit_step_q <= emit_step;
        pack_q <= begin_trace ? {21'd0, emit_symbol} : {pack_q[20:0], emit_symbol};
        if (emit_step[2:0] == 3'd0) begin
          write_request <= 1'b1;
          if (emit_step == 8'd0) begin
            final_q <= 1'b1;
            running_q <= 1'b0;
          end
        end
      end else if (store_write) begin
        pack_q <= store_data;
      end
    end
  end

  // lend the packing register to the symbol feed, which runs after the traceback
  assign stored = pack_q;

  // check that the feed stores only while no trace runs or writes
  // A trace's symbol takes the register first, so the feed's word would be lost.
  store_while_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (store_write && (running_q || begin_trace || write_request)) !== 1'b1);

  assign write_address = 8'd192 + {3'd0, emit_step_q[7:3]};
  assign write_data = pack_q;
  assign finished = final_q & ~write_request;

endmodule
