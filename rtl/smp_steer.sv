// Sample steering

module smp_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [27:0]      in_data,

  input  logic [5:0]       ref_stream,
  input  logic             timer_loaded,
  input  logic             parity_near,
  input  logic             in_window,
  input  logic             after_switch,
  input  logic [2:0]       near_slot,
  input  logic [15:0]      near_frame,
  input  logic             near_mode,

  output logic             ref_frame_start,
  output logic             drop,
  output logic             slip,

  output logic             queue_valid,
  output logic [4:0]       queue_carrier,
  output logic             queue_parity,
  output logic             queue_mode,
  output logic [2:0]       queue_slot,
  output logic [15:0]      queue_frame,

  output logic [3:0]       sw_valid,
  output logic [3:0][2:0]  sw_carrier,
  output logic [3:0]       sw_antenna,
  output logic [3:0]       sw_parity,
  output logic [3:0][7:0]  sw_symbol,
  output logic [3:0]       sw_clear,
  output logic [3:0][19:0] sw_iq
);

  localparam logic [7:0] STORED = 8'(eq_pkg::MAX_SAMPLES);
  localparam logic [7:0] NOT_STARTED = 8'hFF;

  // Per-stream state
  logic [63:0][7:0] symbol_count;
  logic [63:0]      stream_parity;
  logic [63:0]      seen;
  logic [63:0]      marked;

  // Incoming sample fields
  logic [5:0]  stream;
  logic [5:0]  partner;
  logic        slot_start;
  logic        frame_start;
  logic [7:0]  count;
  logic [7:0]  symbol;
  logic        stored;
  logic [7:0]  count_next;
  logic        parity;
  logic        starts_slot;
  logic        loading;
  logic        load_follow;
  logic        completes;

  // Central write register
  logic        write_valid;
  logic [1:0]  write_partition;
  logic [2:0]  write_carrier;
  logic        write_antenna;
  logic        write_parity;
  logic [7:0]  write_symbol;
  logic        write_clear;
  logic [19:0] write_iq;
  logic        write_clk;
  logic        queue_clk;

  assign stream = {in_data[24:20], in_data[25]};
  assign partner = stream ^ 6'd1;
  assign slot_start = in_data[26];
  assign frame_start = in_data[27];

  // Number the sample
  // A stream that has not started a slot since reset holds NOT_STARTED, and
  // its samples are dropped without being counted.
  assign count = symbol_count[stream];
  assign symbol = slot_start ? (after_switch ? 8'd2 : 8'd0) : count;
  assign stored = symbol < STORED;
  assign parity = slot_start ? parity_near : stream_parity[stream];

  // Keep each stream's count and parity behind a clock gate of its own
  // A sample that is not stored is never a slot start, so its symbol is the
  // stream's count and writing it back leaves the count as it was.
  assign count_next = stored ? symbol + 8'd1 : symbol;

  // Each gate also opens while the block is held in reset, so that the count
  // takes its reset at a clock edge as well: from power-up the reset may never
  // change level, and an edge-driven model of an asynchronous reset then keeps
  // the start state.
  for (genvar s = 0; s < 64; s++) begin : g_stream
    logic       stream_clk;
    logic [8:0] state;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      ((in_valid && stream == 6'(s)) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (stream_clk)
    );

    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= {NOT_STARTED, 1'b0};
      end else begin
        state <= {count_next, parity};
      end
    end

    assign {symbol_count[s], stream_parity[s]} = state;
  end

  // Count dropped samples and slipped slot starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
      slip <= 1'b0;
    end else begin
      drop <= in_valid && !stored && count != NOT_STARTED;
      slip <= in_valid && slot_start && timer_loaded && !in_window;
    end
  end

  // Pass the reference frame start to mode_ctrl
  assign loading = in_valid && slot_start && frame_start && stream == ref_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_frame_start <= 1'b0;
    end else begin
      ref_frame_start <= loading;
    end
  end

  // Pair the slot starts of each carrier
  // The frame start that loads the timer counts as its own stream's first slot
  // start, and every other stream starts again from nothing.
  // The timer reports itself loaded two cycles after the reference frame start,
  // so slot starts in the cycle between are paired as if it were already.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_follow <= 1'b0;
    end else begin
      load_follow <= loading && !timer_loaded;
    end
  end

  assign starts_slot = in_valid && slot_start && (timer_loaded || load_follow);
  assign completes = starts_slot && seen[stream] && marked[partner];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      marked <= '0;
    end else if (loading && !timer_loaded) begin
      seen <= 64'd1 << stream;
      marked <= '0;
    end else if (starts_slot) begin
      seen[stream] <= 1'b1;
      if (completes) begin
        marked[stream] <= 1'b0;
        marked[partner] <= 1'b0;
      end else if (seen[stream]) begin
        marked[stream] <= 1'b1;
      end
    end
  end

  // Queue the burst of the slot just ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= completes;
    end
  end

  clock_gate u_queue_gate (
    .clk_in      (clk),
    .enable      (completes),
    .test_enable (scan_en),
    .clk_out     (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_carrier <= '0;
      queue_parity <= 1'b0;
      queue_mode <= 1'b0;
      queue_slot <= '0;
      queue_frame <= '0;
    end else begin
      queue_carrier <= stream[5:1];
      queue_parity <= !parity_near;
      queue_mode <= near_mode;
      queue_slot <= near_slot;
      queue_frame <= near_frame;
    end
  end

  // Build the write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid && stored;
    end
  end

  clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (in_valid && stored),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_partition <= '0;
      write_carrier <= '0;
      write_antenna <= 1'b0;
      write_parity <= 1'b0;
      write_symbol <= '0;
      write_clear <= 1'b0;
      write_iq <= '0;
    end else begin
      write_partition <= stream[5:4];
      write_carrier <= stream[3:1];
      write_antenna <= stream[0];
      write_parity <= parity;
      write_symbol <= symbol;
      write_clear <= slot_start && after_switch;
      write_iq <= in_data[19:0];
    end
  end

  // Launch it from a register beside the owning partition
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic        selected;
    logic        launch_clk;
    logic [33:0] launch;

    assign selected = write_valid && write_partition == 2'(p);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sw_valid[p] <= 1'b0;
      end else begin
        sw_valid[p] <= selected;
      end
    end

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .clk_out     (launch_clk)
    );

    always_ff @(posedge launch_clk or negedge rst_n) begin
      if (!rst_n) begin
        launch <= '0;
      end else begin
        launch <= {write_carrier, write_antenna, write_parity, write_symbol, write_clear, write_iq};
      end
    end

    assign {sw_carrier[p], sw_antenna[p], sw_parity[p], sw_symbol[p], sw_clear[p], sw_iq[p]} = launch;
  end

endmodule
