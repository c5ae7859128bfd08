// Slot timer reload after a REF_STREAM write

module mode_ctrl_tb;

  localparam int SLOT = 10000;
  localparam int CARRIER = 5;
  localparam int FIRST_START = 100;
  localparam int WRITE_SLOT = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  longint           cycle = 0;
  int               errors = 0;
  int               checked = 0;

  // Timer and mode control, with both muxes settled in mode N
  // Both units are connected by name, so that the bench also builds against
  // a mode_ctrl without the mux handover inputs.
  logic [16:0]      slot_cycles_n = 17'(SLOT);
  logic [16:0]      slot_cycles_h = 17'(SLOT);
  logic [3:0]       frame_slots = 4'd1;
  logic             ref_write = 1'b0;
  logic             mode_write = 1'b0;
  logic             mode_target = 1'b0;
  logic [15:0]      mode_frame = '0;
  logic             frame_write = 1'b0;
  logic [15:0]      frame_value = '0;
  logic             select_rst_n = 1'b1;
  logic             core_on_n = 1'b1;
  logic             core_on_h = 1'b0;
  logic             smp_on_n = 1'b1;
  logic             smp_on_h = 1'b0;
  logic             core_select_h;
  logic             smp_select_h;
  logic             write_open;
  logic             timer_loaded;
  logic             parity_near;
  logic             in_window;
  logic             after_switch;
  logic [2:0]       near_slot;
  logic [15:0]      near_frame;
  logic             near_mode;
  logic [16:0]      slot_length;
  logic [31:0]      mode_status;
  logic [2:0]       timeslot;
  logic [15:0]      frame;

  // Sample steering
  logic             scan_en = 1'b0;
  logic             in_valid = 1'b0;
  logic [27:0]      in_data = '0;
  logic [5:0]       ref_stream = 6'(2 * CARRIER);
  logic             ref_frame_start;
  logic             drop;
  logic             slip;
  logic             queue_valid;
  logic [4:0]       queue_carrier;
  logic             queue_parity;
  logic             queue_mode;
  logic [2:0]       queue_slot;
  logic [15:0]      queue_frame;
  logic [3:0]       sw_valid;
  logic [3:0][2:0]  sw_carrier;
  logic [3:0]       sw_antenna;
  logic [3:0]       sw_parity;
  logic [3:0][7:0]  sw_symbol;
  logic [3:0]       sw_clear;
  logic [3:0][19:0] sw_iq;

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  mode_ctrl u_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .*
  );

  smp_steer u_steer (
    .clk   (clk),
    .rst_n (rst_n),
    .*
  );

  // Record the load, and the parity of each stored sample and burst of the carrier
  localparam int PARTITION = CARRIER / 8;

  logic   stored_parity [2][4];
  longint stored_at [2][4];
  logic   burst_parity;
  longint burst_at;
  logic   loaded_before = 1'b0;
  longint loaded_at;

  always @(posedge clk) begin
    if (timer_loaded && !loaded_before) begin
      loaded_at = cycle;
    end
    loaded_before = timer_loaded;
    if (sw_valid[PARTITION] && sw_carrier[PARTITION] == 3'(CARRIER % 8) && sw_symbol[PARTITION] < 4) begin
      stored_parity[sw_antenna[PARTITION]][sw_symbol[PARTITION]] = sw_parity[PARTITION];
      stored_at[sw_antenna[PARTITION]][sw_symbol[PARTITION]] = cycle;
    end
    if (queue_valid && queue_carrier == 5'(CARRIER)) begin
      burst_parity = queue_parity;
      burst_at = cycle;
    end
  end

  // Drive one sample of a stream in the given cycle
  function automatic void drive(input int stream, input bit slot_start, input bit frame_start, input int symbol);
    in_valid = 1'b1;
    in_data = {frame_start, slot_start, stream[0], 5'(stream >> 1), 10'(symbol), 10'(stream)};
  endfunction

  task automatic send(input longint at, input int stream, input bit slot_start, input bit frame_start,
                      input int symbol);
    while (cycle < at) @(posedge clk);
    #1;
    drive(stream, slot_start, frame_start, symbol);
    @(posedge clk);
    #1;
    in_valid = 1'b0;
  endtask

  // Send symbols 1 and 2 of a stream's slot
  task automatic send_symbols(input longint at, input int stream);
    send(at + 5, stream, 1'b0, 1'b0, 1);
    send(at + 10, stream, 1'b0, 1'b0, 2);
  endtask

  // Send a slot start and the two symbols after it
  task automatic send_slot(input longint at, input int stream, input bit frame_start);
    send(at, stream, 1'b1, frame_start, 0);
    send_symbols(at, stream);
  endtask

  task automatic wait_until(input longint at);
    while (cycle < at) @(posedge clk);
  endtask

  function automatic void expect_parity(input string what, input logic seen, input logic wanted);
    checked++;
    if (seen !== wanted) begin
      errors++;
      $display("ERROR cycle %0d: %s has parity %b, the reloading frame-start sample took %b", cycle, what, seen,
               wanted);
    end
  endfunction

  // Run the carrier with stream 2c as the reference and write REF_STREAM =
  // 2c + 1 at the given position of slot WRITE_SLOT. Stream 2c + 1 reloads the
  // timer 100 cycles before the old boundary, or with its frame start in the
  // cycle of the write, and stream 2c starts its slot 160 cycles after that.
  task automatic reload_case(input int write_position, input bit with_write);
    longint start;
    longint boundary;
    longint reload_at;
    logic   reload_parity;

    rst_n = 1'b0;
    ref_stream = 6'(2 * CARRIER);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    start = cycle + FIRST_START;
    burst_at = -1;
    loaded_at = -1;

    // Run the slots before the write
    for (int k = 0; k <= WRITE_SLOT; k++) begin
      send_slot(start + SLOT * k, 2 * CARRIER, 1'b1);
      send_slot(start + SLOT * k + 30, 2 * CARRIER + 1, 1'b0);
    end
    if (loaded_at < start) begin
      errors++;
      $display("ERROR case %0d: the timer did not load", write_position);
    end
    boundary = loaded_at + SLOT * (WRITE_SLOT + 1);
    $display("case %0d: timer loaded at cycle %0d, next boundary after the write at %0d", write_position,
             loaded_at, boundary);

    // Write REF_STREAM as the register file does
    reload_at = with_write ? loaded_at + SLOT * WRITE_SLOT + write_position : boundary - 100;
    wait_until(loaded_at + SLOT * WRITE_SLOT + write_position);
    #1;
    ref_stream = 6'(2 * CARRIER + 1);
    ref_write = 1'b1;
    if (with_write) begin
      drive(2 * CARRIER + 1, 1'b1, 1'b1, 0);
    end
    @(posedge clk);
    #1;
    ref_write = 1'b0;
    in_valid = 1'b0;

    // Reload from stream 2c + 1, then start stream 2c's slot
    if (with_write) begin
      send_symbols(reload_at, 2 * CARRIER + 1);
    end else begin
      send_slot(reload_at, 2 * CARRIER + 1, 1'b1);
    end
    send_slot(reload_at + 160, 2 * CARRIER, 1'b0);
    wait_until(reload_at + 200);
    reload_parity = stored_parity[1][0];
    $display("case %0d%s: frame-start sample at cycle %0d took parity %b, timer loaded again at %0d",
             write_position, with_write ? " with the write" : "", reload_at, reload_parity, loaded_at);

    // Check the loaded timer, the slot's samples and the partner's slot start
    expect_parity("the loaded timer", parity_near, reload_parity);
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int symbol = 0; symbol < 3; symbol++) begin
        if (stored_at[antenna][symbol] < reload_at) begin
          errors++;
          $display("ERROR case %0d: antenna %0d symbol %0d of the reload slot was not stored", write_position,
                   antenna, symbol);
        end
        expect_parity($sformatf("antenna %0d symbol %0d of the reload slot", antenna, symbol),
                      stored_parity[antenna][symbol], reload_parity);
      end
    end

    // Queue the burst of the reload slot at the next slot starts
    send_slot(reload_at + SLOT, 2 * CARRIER + 1, 1'b1);
    send_slot(reload_at + 160 + SLOT, 2 * CARRIER, 1'b0);
    wait_until(reload_at + 200 + SLOT);
    if (burst_at < reload_at + SLOT) begin
      errors++;
      $display("ERROR case %0d: no burst of carrier %0d queued after the reload slot", write_position, CARRIER);
    end else begin
      $display("case %0d: burst queued at cycle %0d with parity %b", write_position, burst_at, burst_parity);
    end
    expect_parity("the queued burst of the reload slot", burst_parity, reload_parity);
  endtask

  initial begin
    reload_case(7000, 1'b0);
    reload_case(1500, 1'b0);
    reload_case(SLOT / 2, 1'b0);
    reload_case(SLOT - 200, 1'b0);

    // Reload in the write's own cycle, with the position about its half point
    for (int position = SLOT / 2 - 10; position <= SLOT / 2 + 10; position++) begin
      reload_case(position, 1'b1);
    end
    if (errors == 0 && checked == 25 * 8) begin
      $display("PASS mode_ctrl bench: %0d parities after REF_STREAM writes early and late in a slot", checked);
    end else begin
      $display("FAIL mode_ctrl bench: %0d errors in %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
