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
  logic [POINTER-1:0]  write_gray;
  logic [POINTER-1:0]  read_gray_smp;
  logic                full;
  logic                write;
  logic                lost;
  logic [3:0]          drop_gray;
  logic [3:0]          drop_bin;
  logic [3:0]          drop_next;
  logic [DEPTH-1:0][27:0] store;

  // core_clk side
  logic                smp_rst_core_n;
  logic                read_rst_n;
  logic                read_live;
  logic [POINTER-1:0]  read_bin;
  logic [POINTER-1:0]  read_gray;
  logic [POINTER-1:0]  write_gray_core;
  logic                empty;
  logic                read;
  logic [3:0]          drop_gray_core;
  logic [3:0]          drop_seen;
  logic [3:0]          drop_seen_gray;

  // Carry each reset into the other domain
  // Each side holds its pointer at zero until both resets are released, so
  // neither side sees stale entries.
  reset_sync u_core_reset_smp (
    .clk       (smp_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_smp_n)
  );

  reset_sync u_smp_reset_core (
    .clk       (core_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_core_n)
  );

  assign write_rst_n = smp_rst_n && core_rst_smp_n;
  assign read_rst_n = core_rst_n && smp_rst_core_n;

  // Hold the read side from a core_clk edge
  // The sample reset reaches the read side through a synchronizer, since the
  // steering samples the output register. The cleared write pointer passes as
  // many stages in g_write_sync and sets out later, so the hold comes first.
  sync_2ff u_read_live (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_rst_core_n),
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
  assign full = write_gray == {~read_gray_smp[POINTER-1:POINTER-2], read_gray_smp[POINTER-3:0]};
  assign write = in_valid && open_smp && write_live && !full;
  assign lost = in_valid && open_smp && !(write_live && !full);

  always_ff @(posedge smp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= (write_bin + 1'b1) ^ ((write_bin + 1'b1) >> 1);
    end
  end

  // Keep the write address and the entries out of the sample reset
  // The read side takes words until its hold, so a shown entry must stay whole.
  // A write cut by the reset touches only the entry not yet shown.
  always_ff @(posedge smp_clk or negedge core_rst_smp_n) begin
    if (!core_rst_smp_n) begin
      write_bin <= '0;
    end else if (!write_live) begin
      write_bin <= '0;
    end else if (write) begin
      write_bin <= write_bin + 1'b1;
    end
  end

  always_ff @(posedge smp_clk or negedge core_rst_smp_n) begin
    if (!core_rst_smp_n) begin
      store <= '0;
    end else if (write) begin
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
      .rst_n (write_rst_n),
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

  // Read into the output register
  // The read side compares its own pointer, since read_gray is cleared at once.
  assign empty = (read_bin ^ (read_bin >> 1)) == write_gray_core;
  assign read = !empty && (!out_valid || out_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= '0;
    end else if (!read_live) begin
      read_bin <= '0;
    end else if (read) begin
      read_bin <= read_bin + 1'b1;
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

  // Show the read pointer to the write side
  // The sample reset clears it at once, with g_read_sync, so that the write
  // side finds the FIFO empty however early it comes up.
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (!read_live) begin
      read_gray <= '0;
    end else if (read) begin
      read_gray <= (read_bin + 1'b1) ^ ((read_bin + 1'b1) >> 1);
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
