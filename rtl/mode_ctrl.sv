// Slot timer and mode control

module mode_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select_rst_n,

  input  logic [16:0] slot_cycles_n,
  input  logic [16:0] slot_cycles_h,
  input  logic [3:0]  frame_slots,

  input  logic        ref_write,
  input  logic        mode_write,
  input  logic        mode_target,
  input  logic [15:0] mode_frame,
  input  logic        frame_write,
  input  logic [15:0] frame_value,

  input  logic        ref_frame_start,
  input  logic        core_on_n,
  input  logic        core_on_h,
  input  logic        smp_on_n,
  input  logic        smp_on_h,

  output logic        core_select_h,
  output logic        smp_select_h,
  output logic        write_open,

  output logic        timer_loaded,
  output logic        parity_near,
  output logic        in_window,
  output logic        after_switch,
  output logic [2:0]  near_slot,
  output logic [15:0] near_frame,
  output logic        near_mode,
  output logic [16:0] slot_length,

  output logic [31:0] mode_status,
  output logic [2:0]  timeslot,
  output logic [15:0] frame
);

  localparam logic [16:0] SYMBOL = 17'(eq_pkg::SYMBOL_CYCLES);

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_CLOSED,
    SWITCH_SMP,
    SWITCH_OPEN
  } switch_state_t;

  // Timer
  logic [16:0] position;
  logic        parity;
  logic        current_mode;
  logic [2:0]  previous_slot;
  logic [15:0] previous_frame;
  logic        previous_mode;
  logic        switched;
  logic        start_parity;

  // Thresholds of the current slot length
  logic [16:0] slot_end;
  logic [16:0] half_point;
  logic [16:0] window_end;
  logic [16:0] close_point;
  logic [2:0]  last_slot;

  // Mode register
  logic        target;
  logic [15:0] switch_frame;
  logic        pending;
  logic        rejected;
  logic        waiting;
  logic        switch_next;
  logic        smp_mode;
  switch_state_t switch_state;

  // Frame register
  logic        frame_pending;
  logic [15:0] frame_load;

  logic        boundary;
  logic        frame_wraps;
  logic        switch_here;
  logic        late_half;
  logic        frame_apply;
  logic [15:0] frame_ahead;
  logic        accept;
  logic        first_write;
  logic        smp_turn;
  logic        core_mode_next;
  logic        smp_mode_next;
  logic        core_settled;
  logic        smp_settled;
  logic        smp_done;

  // Subtract frame numbers through a prefix tree of borrows
  // A rippled borrow through 16 bits left the MODE write's judgement 0.53 ns
  // short of the mode H period at sign-off, in the crowded north arm.
  function automatic logic [15:0] frame_distance(input logic [15:0] later, input logic [15:0] earlier);
    logic [15:0] borrow_generate;
    logic [15:0] borrow_propagate;
    borrow_generate = ~later & earlier;
    borrow_propagate = ~(later ^ earlier);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int bit_index = 15; bit_index >= span; bit_index--) begin
        borrow_generate[bit_index] = borrow_generate[bit_index]
            | (borrow_propagate[bit_index] & borrow_generate[bit_index - span]);
        borrow_propagate[bit_index] = borrow_propagate[bit_index] & borrow_propagate[bit_index - span];
      end
    end
    return later ^ earlier ^ {borrow_generate[14:0], 1'b0};
  endfunction

  // Derive the thresholds of the current slot
  assign slot_length = current_mode ? slot_cycles_h : slot_cycles_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_end <= 17'd59999;
      half_point <= 17'd30000;
      window_end <= 17'd59616;
      close_point <= 17'd59232;
      last_slot <= 3'd7;
    end else begin
      slot_end <= slot_length - 17'd1;
      half_point <= slot_length >> 1;
      window_end <= slot_length - SYMBOL;
      close_point <= slot_length - 2 * SYMBOL;
      last_slot <= 3'(frame_slots - 4'd1);
    end
  end

  // End the slot at its length, or early at a reference frame start
  assign boundary = timer_loaded && (position >= slot_end || (ref_frame_start && late_half));
  assign frame_wraps = timeslot >= last_slot;
  assign switch_here = boundary && switch_next;
  assign frame_apply = ref_frame_start && frame_pending && timer_loaded;

  // Note where the nearest boundary lies
  assign late_half = position >= half_point;

  // Run the slot and frame timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_loaded <= 1'b0;
      position <= '0;
      timeslot <= '0;
      frame <= '0;
      parity <= 1'b0;
      previous_slot <= '0;
      previous_frame <= '0;
      previous_mode <= 1'b0;
      switched <= 1'b0;
    end else if (ref_write) begin
      timer_loaded <= 1'b0;
    end else if (ref_frame_start && !timer_loaded) begin
      // Give the loaded slot the parity that the frame-start sample took
      // While unloaded the position holds, so a REF_STREAM write in the second
      // half of a slot gives that sample the next boundary's parity.
      timer_loaded <= 1'b1;
      position <= '0;
      parity <= start_parity;
      timeslot <= '0;
      if (frame_pending) begin
        frame <= frame_load;
      end
      previous_slot <= last_slot;
      previous_frame <= frame_pending ? frame_load - 16'd1 : frame - 16'd1;
      previous_mode <= current_mode;
      switched <= 1'b0;
    end else if (timer_loaded) begin
      // Follow the reference stream's frame starts
      // A frame start late in the slot ends it at once, and one early in the
      // slot restarts the count. After a switching boundary the first frame
      // start is symbol 2, two symbol periods into the slot.
      if (boundary) begin
        position <= '0;
        parity <= !parity;
        previous_slot <= timeslot;
        previous_frame <= frame;
        previous_mode <= current_mode;
        switched <= switch_next;
      end else if (ref_frame_start) begin
        position <= switched ? 2 * SYMBOL : '0;
      end else begin
        position <= position + 17'd1;
      end

      // Renumber the frame at a reference frame start
      if (frame_apply) begin
        timeslot <= '0;
        frame <= frame_load;
      end else if (boundary && frame_wraps) begin
        timeslot <= '0;
        frame <= frame + 16'd1;
      end else if (boundary) begin
        timeslot <= timeslot + 3'd1;
      end
    end
  end

  // Hold a FRAME write until the next reference frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_load <= '0;
    end else if (frame_write) begin
      frame_pending <= 1'b1;
      frame_load <= frame_value;
    end else if (ref_frame_start) begin
      frame_pending <= 1'b0;
    end
  end

  // Give the steering the numbers of the nearest boundary, less one slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_near <= 1'b0;
      start_parity <= 1'b0;
      in_window <= 1'b0;
      after_switch <= 1'b0;
      near_slot <= '0;
      near_frame <= '0;
      near_mode <= 1'b0;
    end else begin
      parity_near <= late_half ? !parity : parity;
      near_slot <= late_half ? timeslot : previous_slot;
      near_frame <= late_half ? frame : previous_frame;
      near_mode <= late_half ? current_mode : previous_mode;

      // Keep the parity that this cycle's sample takes, for a load by it
      start_parity <= parity_near;

      after_switch <= switched && position < 4 * SYMBOL;
      if (switched && position < 4 * SYMBOL) begin
        in_window <= position >= SYMBOL && position <= 3 * SYMBOL;
      end else begin
        in_window <= position <= SYMBOL || position >= window_end;
      end
    end
  end

  // Judge a MODE write
  // A switch needs 768 cycles before its boundary to close the FIFO, so a
  // write that names the next frame must come before close_point of the
  // frame's last slot. A frame more than half the counter ahead is taken as
  // one already passed.
  assign frame_ahead = frame_distance(mode_frame, frame);
  assign accept = waiting
               || (!pending && mode_target == current_mode)
               || (!pending && timer_loaded && frame_ahead != 16'd0 && !frame_ahead[15]
                   && (frame_ahead != 16'd1 || timeslot < last_slot || position <= close_point));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_next <= 1'b0;
    end else begin
      switch_next <= pending && frame_wraps && frame_distance(switch_frame, frame) == 16'd1;
    end
  end

  // Set the modes of the two muxes and open or close the FIFO write side
  // current_mode and smp_mode are the modes wanted of the core and sample
  // muxes. Each select follows its mode once its mux has settled.
  assign first_write = switch_state == SWITCH_IDLE && mode_write && waiting;
  assign smp_turn = switch_state == SWITCH_CLOSED && position >= window_end;
  assign core_mode_next = switch_here ? target : (first_write ? mode_target : current_mode);
  assign smp_mode_next = smp_turn ? target : (first_write ? mode_target : smp_mode);
  assign smp_done = smp_settled && smp_select_h == smp_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 1'b0;
      switch_frame <= '0;
      pending <= 1'b0;
      rejected <= 1'b0;
      waiting <= 1'b1;
      current_mode <= 1'b0;
      smp_mode <= 1'b0;
      write_open <= 1'b0;
      switch_state <= SWITCH_IDLE;
    end else begin
      if (mode_write && accept) begin
        target <= mode_target;
        switch_frame <= mode_frame;
        rejected <= 1'b0;
        pending <= !waiting && mode_target != current_mode;
      end else if (mode_write) begin
        rejected <= 1'b1;
      end

      current_mode <= core_mode_next;
      smp_mode <= smp_mode_next;

      case (switch_state)
        SWITCH_IDLE: begin
          if (first_write) begin
            waiting <= 1'b0;
            switch_state <= SWITCH_SMP;
          end else if (switch_next && position >= close_point) begin
            write_open <= 1'b0;
            switch_state <= SWITCH_CLOSED;
          end
        end
        SWITCH_CLOSED: begin
          if (smp_turn) begin
            switch_state <= SWITCH_SMP;
          end
        end
        SWITCH_SMP: begin
          if (smp_done) begin
            write_open <= 1'b1;
            switch_state <= pending ? SWITCH_OPEN : SWITCH_IDLE;
          end
        end
        default: begin
          if (!pending) begin
            switch_state <= SWITCH_IDLE;
          end
        end
      endcase

      if (switch_here) begin
        pending <= 1'b0;
      end
    end
  end

  // Hand each mux over only once it has settled
  // The interlock in clock_mux needs the select to hold through a handover,
  // because a branch cannot see the other's request inside the other's
  // synchronizer. A select therefore takes its mode only while the synchronized
  // enables show its mux on the branch it names, also under a core reset, which
  // sets both modes to N without a clock edge. Only a core and cfg reset
  // together, as at power-up, clear the selects at once.
  assign core_settled = core_select_h ? (core_on_h && !core_on_n) : (core_on_n && !core_on_h);
  assign smp_settled = smp_select_h ? (smp_on_h && !smp_on_n) : (smp_on_n && !smp_on_h);

  always_ff @(posedge clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      core_select_h <= 1'b0;
      smp_select_h <= 1'b0;
    end else begin
      if (core_settled) begin
        core_select_h <= core_mode_next;
      end
      if (smp_settled) begin
        smp_select_h <= smp_mode_next;
      end
    end
  end

  // MODE read value
  assign mode_status = {switch_frame, 4'd0, waiting, rejected, pending, current_mode, 7'd0, target};

endmodule
