// Sample steering after a reset held from power-up

module smp_steer_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [27:0]      in_data = '0;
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
  int               drops = 0;
  int               writes = 0;
  int               errors = 0;

  always #5 clk = !clk;

  smp_steer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .ref_stream      (6'd0),
    .timer_loaded    (1'b1),
    .parity_near     (1'b0),
    .in_window       (1'b1),
    .after_switch    (1'b0),
    .near_slot       (3'd0),
    .near_frame      (16'd0),
    .near_mode       (1'b0),
    .ref_frame_start (ref_frame_start),
    .drop            (drop),
    .slip            (slip),
    .queue_valid     (queue_valid),
    .queue_carrier   (queue_carrier),
    .queue_parity    (queue_parity),
    .queue_mode      (queue_mode),
    .queue_slot      (queue_slot),
    .queue_frame     (queue_frame),
    .sw_valid        (sw_valid),
    .sw_carrier      (sw_carrier),
    .sw_antenna      (sw_antenna),
    .sw_parity       (sw_parity),
    .sw_symbol       (sw_symbol),
    .sw_clear        (sw_clear),
    .sw_iq           (sw_iq)
  );

  // Count what a stream that has not started a slot must never cause
  always @(posedge clk) begin
    if (rst_n) begin
      drops += int'(drop);
      writes += int'(|sw_valid);
    end
  end

  // Hold the reset from time zero, with no edge, then send a sample of every
  // stream that is not a slot start
  // The reset is low from the start and the simulator begins every register
  // at a random value, as an edge-driven model of an asynchronous reset does
  // at power-up. Each stream must still read as not started.
  initial begin
    repeat (40) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int s = 0; s < 64; s++) begin
      #1 in_valid = 1'b1;
      in_data = {1'b0, 1'b0, s[0], s[5:1], 10'd5, 10'd7};
      @(posedge clk);
    end
    #1 in_valid = 1'b0;
    repeat (6) @(posedge clk);
    for (int s = 0; s < 64; s++) begin
      if (dut.symbol_count[s] != 8'hFF) begin
        $display("ERROR stream %0d counts %0d after the reset, not started expected", s, dut.symbol_count[s]);
        errors++;
      end
    end
    if (drops != 0 || writes != 0) begin
      $display("ERROR %0d drop pulses and %0d buffer writes from streams that had not started", drops, writes);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS smp_steer bench: 64 streams not started after a reset held from power-up, no drop, no write");
    end else begin
      $display("FAIL smp_steer bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
