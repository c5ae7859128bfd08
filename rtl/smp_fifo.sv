// Sample FIFO, smp_clk to core_clk

module smp_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [27:0] smp_data,

  input  logic        write_open,

  output logic        out_valid,
  output logic [27:0] out_data,
  input  logic        out_ready,

  output logic        drop
);

  // Depth
  // core_clk is faster than smp_clk in every mode and through a switch, so an
  // entry waits only for the pointer synchronizer and the FIFO never holds
  // more than four. The write side is closed while core_clk pauses at a switch.
  localparam int DEPTH = 8;
  localparam int POINTER = $clog2(DEPTH) + 1;

  // smp_clk side
  logic                core_rst_smp_n;
  logic                write_rst_n;
  logic                in_valid;
  logic [27:0]         in_data;
  logic                open_smp;
  logic                write_live;
  logic [POINTER-1:0]  write_bin;
  logic [POINTER-1:0]  write_next;
  logic [POINTER-1:0]  write_gray;
  logic [POINTER-1:0]  read_gray_smp;
  logic                full;
  logic                store_write;
  logic                write;
  logic                lost;
  logic [3:0]          drop_gray;
  logic [3:0]          drop_bin;
  logic [3:0]          drop_next;
  logic [DEPTH-1:0][27:0] store;

  // core_clk side
  logic                read_live;
  logic [POINTER-1:0]  read_bin;
  logic [POINTER-1:0]  read_gray;
  logic [POINTER-1:0]  write_gray_core;
  logic [POINTER-1:0]  write_bin_core;
  logic                empty;
  logic                read;
  logic [3:0]          drop_gray_core;
  logic [3:0]          drop_seen;
  logic [3:0]          drop_seen_gray;

  // Carry the core reset to the write side
  // It clears the write side together with the read side, pointer
  // synchronizers included, so neither side sees stale entries.
  reset_sync u_core_reset_smp (
    .clk       (smp_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_smp_n)
  );

  assign write_rst_n = smp_rst_n && core_rst_smp_n;

  // Bring the sample reset to the read side
  // It enters as data, so that the steering sees the output register change
  // only at core_clk edges. These flops drive no reset pin, so they stay on
  // the scan chains with no test_mode bypass.
  sync_2ff u_read_live (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_rst_n),
    .q     (read_live)
  );

  // Register the west port
  // The input register and the drop counter stay out of the sample reset,
  // so samples that arrive while the write side is held are still counted.
  always_ff @(posedge smp_clk or negedge core_rst_smp_n) begin
    if (!core_rst_smp_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_data <= smp_data;
    end
  end

  // Open and close the write side on mode_ctrl's command
  sync_2ff u_open (
    .clk   (smp_clk),
    .rst_n (core_rst_smp_n),
    .d     (write_open),
    .q     (open_smp)
  );

  // Mark the write side live a cycle after its reset ends
  always_ff @(posedge smp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_live <= 1'b0;
    end else begin
      write_live <= 1'b1;
    end
  end

  // Write or drop each sample
  // The sample reset stops writes at once and can fall inside an smp_clk
  // edge. Decode write_bin from write_gray, where a write changes one bit, so
  // a cut write leaves the old or the new pointer. Write the entry whenever
  // it is free, because it is shown only once write_gray moves.
  always_comb begin
    for (int b = 0; b < POINTER; b++) begin
      write_bin[b] = ^(write_gray >> b);
    end
  end

  assign write_next = write_bin + 1'b1;
  assign full = write_gray == {~read_gray_smp[POINTER-1:POINTER-2], read_gray_smp[POINTER-3:0]};
  assign store_write = in_valid && !full;
  assign write = in_valid && open_smp && write_live && !full;
  assign lost = in_valid && open_smp && !(write_live && !full);

  always_ff @(posedge smp_clk or negedge core_rst_smp_n) begin
    if (!core_rst_smp_n) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge smp_clk or negedge core_rst_smp_n) begin
    if (!core_rst_smp_n) begin
      store <= '0;
    end else if (store_write) begin
      store[write_bin[POINTER-2:0]] <= in_data;
    end
  end

  // Count drops in Gray code
  // Only one bit changes per drop, so the core side never reads a torn count.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drop_bin[b] = ^(drop_gray >> b);
    end
  end

  assign drop_next = drop_bin + 4'd1;

  always_ff @(posedge smp_clk or negedge core_rst_smp_n) begin
    if (!core_rst_smp_n) begin
      drop_gray <= '0;
    end else if (lost) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // Bring the read pointer to the write side
  for (genvar b = 0; b < POINTER; b++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (smp_clk),
      .rst_n (core_rst_smp_n),
      .d     (read_gray[b]),
      .q     (read_gray_smp[b])
    );
  end

  // Bring the write pointer to the read side
  for (genvar b = 0; b < POINTER; b++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );
  end

  // Decode the synchronized write pointer
  always_comb begin
    for (int b = 0; b < POINTER; b++) begin
      write_bin_core[b] = ^(write_gray_core >> b);
    end
  end

  // Read into the output register
  assign empty = read_gray == write_gray_core;
  assign read = !empty && (!out_valid || out_ready);

  // Empty the FIFO while the sample reset is shown
  // The last write before the reset lands in write_gray_core within three
  // core_clk edges. The sample reset rises two smp_clk edges after that write
  // at the earliest, and the discard ends two or three core_clk edges after
  // the rise, so its last edge takes that pointer. The first write after the
  // reset comes two smp_clk edges after the rise and lands two or more
  // core_clk edges later, after the discard. Both orders rest on smp_clk
  // being the slower clock in every mode and through a switch.
  // The jump can change several bits of read_gray at once. A torn copy on the
  // write side can only show the FIFO full, for one cycle, so at worst a
  // sample is dropped and counted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (!read_live) begin
      read_bin <= write_bin_core;
      read_gray <= write_gray_core;
    end else if (read) begin
      read_bin <= read_bin + 1'b1;
      read_gray <= (read_bin + 1'b1) ^ ((read_bin + 1'b1) >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (!read_live) begin
      out_valid <= 1'b0;
    end else if (read) begin
      out_valid <= 1'b1;
      out_data <= store[read_bin[POINTER-2:0]];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Bring the drop count to the core side
  for (genvar b = 0; b < 4; b++) begin : g_drop_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (drop_gray[b]),
      .q     (drop_gray_core[b])
    );
  end

  // Pulse once for each drop counted
  assign drop_seen_gray = drop_seen ^ (drop_seen >> 1);
  assign drop = drop_seen_gray != drop_gray_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= '0;
    end else if (drop) begin
      drop_seen <= drop_seen + 4'd1;
    end
  end

endmodule
