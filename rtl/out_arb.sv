// Output arbiter

module out_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       part_valid,
  output logic [3:0]       part_ready,
  input  logic [3:0][63:0] part_data,
  input  logic [3:0]       part_last,

  output logic             sb_valid,
  input  logic             sb_ready,
  output logic [63:0]      sb_data,

  output logic             log_valid,
  output logic [38:0]      log_entry
);

  localparam int SLOTS = 3;

  // Pin registers
  logic [3:0]       in_valid;
  logic [3:0][63:0] in_data;
  logic [3:0]       in_last;
  logic [3:0]       ready_shown;
  logic [3:0]       took;

  // Grant
  logic             granted;
  logic [1:0]       grant;
  logic [1:0]       next_partition;
  logic             at_header;
  logic [3:0]       waiting;
  logic [3:0]       asking;
  logic [3:0]       owner;
  logic             pick_any;
  logic [1:0]       pick;

  // Word taken in the last cycle
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_last;

  // Words waiting for the east port, slot 0 on the pins
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_first;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0]       shifted_valid;
  logic [SLOTS-1:0][63:0] shifted_data;
  logic [SLOTS-1:0]       shifted_first;
  logic [SLOTS-1:0]       shifted_last;
  logic [SLOTS-1:0]       append;
  logic [1:0]             occupied;
  logic                   pop;
  logic                   room;

  logic [38:0]      burst_header;
  logic             header_clk;

  // Register the partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_data <= '0;
      in_last <= '0;
      ready_shown <= '0;
    end else begin
      in_valid <= part_valid;
      in_data <= part_data;
      in_last <= part_last;
      ready_shown <= part_ready;
    end
  end

  assign took = in_valid & ready_shown;

  // Select the word taken
  // Only the granted partition sees sb_ready, so at most one word arrives.
  always_comb begin
    word_valid = 1'b0;
    word_data = '0;
    word_last = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (took[p]) begin
        word_valid = 1'b1;
        word_data = in_data[p];
        word_last = in_last[p];
      end
    end
    if (at_header) begin
      word_data[23:22] = grant;
    end
  end

  // Pick the next partition in turn
  // A partition that waits offers its word only every second cycle, so its
  // request is kept from its first offer until it is granted.
  assign asking = in_valid | waiting;

  always_comb begin
    pick_any = 1'b0;
    pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (asking[2'(next_partition + 2'(k))]) begin
        pick_any = 1'b1;
        pick = 2'(next_partition + 2'(k));
      end
    end
    for (int p = 0; p < 4; p++) begin
      owner[p] = granted ? grant == 2'(p) : pick_any && pick == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= asking & ~owner;
    end
  end

  // Hold the grant until the burst's last word is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      grant <= '0;
      next_partition <= '0;
      at_header <= 1'b0;
    end else if (!granted) begin
      if (pick_any) begin
        granted <= 1'b1;
        grant <= pick;
        next_partition <= pick + 2'd1;
        at_header <= 1'b1;
      end
    end else if (word_valid) begin
      at_header <= 1'b0;
      if (word_last) begin
        granted <= 1'b0;
      end
    end
  end

  // Keep sb_ready up while the slots can take every word in flight
  // A word may still be on its way from the cycle before, and sb_ready stays
  // up one cycle after the last word, which a partition that registers
  // sb_ready never uses.
  always_comb begin
    occupied = '0;
    for (int s = 0; s < SLOTS; s++) begin
      occupied = occupied + 2'(slot_valid[s]);
    end
  end

  assign room = 3'(occupied) + 3'(word_valid) + 3'(|part_ready) <= 3'(SLOTS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_ready <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_ready[p] <= granted && grant == 2'(p) && !(word_valid && word_last) && room;
      end
    end
  end

  // Shift the slots toward the east port and append the new word
  assign pop = slot_valid[0] && sb_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pop && s + 1 < SLOTS) begin
        shifted_valid[s] = slot_valid[s + 1];
        shifted_data[s] = slot_data[s + 1];
        shifted_first[s] = slot_first[s + 1];
        shifted_last[s] = slot_last[s + 1];
      end else begin
        shifted_valid[s] = slot_valid[s] && !pop;
        shifted_data[s] = slot_data[s];
        shifted_first[s] = slot_first[s];
        shifted_last[s] = slot_last[s];
      end
    end
    append[0] = word_valid && !shifted_valid[0];
    for (int s = 1; s < SLOTS; s++) begin
      append[s] = word_valid && !shifted_valid[s] && shifted_valid[s - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= shifted_valid[s] || append[s];
      end
    end
  end

  // Load a slot's word only when it moves or a new word lands in it
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [65:0] word;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (append[s] || (pop && s + 1 < SLOTS)),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (append[s]) begin
        word <= {word_data, at_header, word_last};
      end else begin
        word <= {shifted_data[s], shifted_first[s], shifted_last[s]};
      end
    end

    assign {slot_data[s], slot_first[s], slot_last[s]} = word;
  end

  assign sb_valid = slot_valid[0];
  assign sb_data = slot_data[0];

  // Log each burst as its last word leaves
  // Keep the header fields that the log word and its address need. A new
  // header can replace them at the earliest on the edge that takes the entry,
  // so the held header serves as the log entry while log_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= pop && slot_last[0];
    end
  end

  clock_gate u_header_gate (
    .clk_in      (clk),
    .enable      (pop && slot_first[0]),
    .test_enable (scan_en),
    .clk_out     (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_header <= '0;
    end else begin
      burst_header <= {slot_data[0][63:40], slot_data[0][30:16]};
    end
  end

  assign log_entry = burst_header;

endmodule
