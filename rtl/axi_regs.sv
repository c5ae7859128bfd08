// Register file

module axi_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             test_mode,

  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  output logic             run,
  output logic [5:0]       ref_stream,
  output logic [16:0]      slot_cycles_n,
  output logic [16:0]      slot_cycles_h,
  output logic [3:0]       frame_slots,

  output logic             ref_write,
  output logic             mode_write,
  output logic             mode_target,
  output logic [15:0]      mode_frame,
  output logic             frame_write,
  output logic [15:0]      frame_value,
  input  logic [31:0]      mode_status,
  input  logic             timer_loaded,
  input  logic [2:0]       timeslot,
  input  logic [15:0]      frame,

  input  logic             fifo_drop,
  input  logic             steer_drop,
  input  logic             slip,

  output logic             reg_read,
  output logic             reg_write,
  output logic [5:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  output logic [3:0]       reg_strb,
  input  logic [31:0]      reg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5445_5131;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_REF_STREAM = 10'h002;
  localparam logic [9:0] ADDR_SLOT_CYCLES_N = 10'h003;
  localparam logic [9:0] ADDR_SLOT_CYCLES_H = 10'h004;
  localparam logic [9:0] ADDR_FRAME_SLOTS = 10'h005;
  localparam logic [9:0] ADDR_MODE = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h007;
  localparam logic [9:0] ADDR_FRAME = 10'h008;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_SLIP_COUNT = 10'h00D;
  localparam logic [9:0] ADDR_LATE_COUNT = 10'h00E;
  localparam logic [9:0] ADDR_BURST_CYCLES = 10'h010;
  localparam logic [9:0] ADDR_CTX_ADDR = 10'h020;
  localparam logic [9:0] ADDR_CTX_WDATA_LO = 10'h021;
  localparam logic [9:0] ADDR_CTX_WDATA_HI = 10'h022;
  localparam logic [9:0] ADDR_CTX_CMD = 10'h023;
  localparam logic [9:0] ADDR_CTX_RDATA_LO = 10'h024;
  localparam logic [9:0] ADDR_CTX_RDATA_HI = 10'h025;
  localparam logic [9:0] ADDR_LOG_ADDR = 10'h028;
  localparam logic [9:0] ADDR_LOG_CMD = 10'h029;
  localparam logic [9:0] ADDR_LOG_RDATA = 10'h02A;

  // Front end handshake
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic [31:0] ack_local;
  logic        ack_scheduled;
  logic        core_up;
  logic        core_hold_n;
  logic        ack_rst_n;
  logic        front_up;
  logic        cfg_quiet;
  logic        fire;
  logic        fire_read;
  logic        fire_write;

  // Register contents
  logic [15:0] drop_count;
  logic [15:0] slip_count;
  logic [16:0] drop_sum;
  logic [16:0] slip_sum;

  logic [31:0] read_value;
  logic        mapped;
  logic        scheduled;
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [3:0]  slots_written;

  // AXI4-Lite front end on cfg_clk
  axi_front u_front (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .core_up       (core_up),
    .front_up      (front_up)
  );

  // Block requests as soon as a cfg reset is seen
  sync_2ff u_cfg_quiet (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_rst_n),
    .q     (cfg_quiet)
  );

  // Come up only after the front end has seen the core down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else if (!front_up) begin
      core_up <= 1'b1;
    end
  end

  // Clear the acknowledge two core_clk cycles after the core goes down
  // The front end keeps sampling it on cfg_clk through a core reset, so it
  // must fall at a core_clk edge. core_up still falls at once and stops any
  // request from executing meanwhile.
  sync_2ff u_core_hold (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_hold_n)
  );

  assign ack_rst_n = test_mode ? rst_n : core_hold_n;

  // Execute each request in one cycle
  // The request fields are cfg_clk registers held until ack, and they are
  // sampled at the core_clk edge that follows the cfg_clk edge which set req.
  assign fire = req && !ack && core_up && front_up && cfg_quiet;
  assign fire_read = fire && !req_write;
  assign fire_write = fire && req_write;

  // Acknowledge in the same cycle, with slot_sched's word for its registers
  // slot_sched loads that word at the edge that executes the read, and only
  // then, and no reset clears it, so it holds until the next read, which
  // cannot come before this acknowledge has fallen. The word that the front
  // end takes therefore changes only at core_clk edges, like the acknowledge.
  always_ff @(posedge clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_local <= '0;
      ack_scheduled <= 1'b0;
    end else if (fire) begin
      ack <= 1'b1;
      ack_error <= !mapped;
      ack_local <= req_write ? '0 : read_value;
      ack_scheduled <= fire_read && scheduled;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  assign ack_rdata = ack_scheduled ? reg_rdata : ack_local;

  // Pass the scheduler's registers to slot_sched
  // The request fields stay put until ack, so only the strobes are decoded
  // here. slot_sched registers the word read in the same cycle.
  assign reg_read = fire_read && scheduled;
  assign reg_write = fire_write && scheduled;
  assign reg_addr = req_addr[5:0];
  assign reg_wdata = req_wdata;
  assign reg_strb = req_strb;

  // Read every register kept here, and note those kept in slot_sched
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    scheduled = 1'b0;
    case (req_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = 32'(run);
      ADDR_REF_STREAM: read_value = 32'(ref_stream);
      ADDR_SLOT_CYCLES_N: read_value = 32'(slot_cycles_n);
      ADDR_SLOT_CYCLES_H: read_value = 32'(slot_cycles_h);
      ADDR_FRAME_SLOTS: read_value = 32'(frame_slots);
      ADDR_MODE: read_value = mode_status;
      ADDR_STATUS: read_value = {21'd0, timeslot, 7'd0, timer_loaded};
      ADDR_FRAME: read_value = 32'(frame);
      ADDR_DROP_COUNT: read_value = 32'(drop_count);
      ADDR_SLIP_COUNT: read_value = 32'(slip_count);
      ADDR_LATE_COUNT, ADDR_CTX_ADDR, ADDR_CTX_WDATA_LO, ADDR_CTX_WDATA_HI, ADDR_CTX_CMD,
      ADDR_CTX_RDATA_LO, ADDR_CTX_RDATA_HI, ADDR_LOG_ADDR, ADDR_LOG_CMD, ADDR_LOG_RDATA: scheduled = 1'b1;
      default: begin
        if (req_addr[9:3] == ADDR_BURST_CYCLES[9:3]) begin
          scheduled = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Apply a write byte by byte over the value read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8 * b +: 8] = {8{req_strb[b]}};
    end
  end

  assign merged = (read_value & ~byte_mask) | (req_wdata & byte_mask);

  always_comb begin
    if (merged[3:0] == 4'd0) begin
      slots_written = 4'd1;
    end else if (merged[3:0] > 4'd8) begin
      slots_written = 4'd8;
    end else begin
      slots_written = merged[3:0];
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      ref_stream <= '0;
      slot_cycles_n <= 17'd60000;
      slot_cycles_h <= 17'd72000;
      frame_slots <= 4'd8;
    end else if (fire_write) begin
      case (req_addr)
        ADDR_CTRL: run <= merged[0];
        ADDR_REF_STREAM: ref_stream <= merged[5:0];
        ADDR_SLOT_CYCLES_N: slot_cycles_n <= merged[16:0];
        ADDR_SLOT_CYCLES_H: slot_cycles_h <= merged[16:0];
        ADDR_FRAME_SLOTS: frame_slots <= slots_written;
        default: ;
      endcase
    end
  end

  // Pass writes with side effects to their units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_write <= 1'b0;
      mode_write <= 1'b0;
      mode_target <= 1'b0;
      mode_frame <= '0;
      frame_write <= 1'b0;
      frame_value <= '0;
    end else begin
      ref_write <= fire_write && req_addr == ADDR_REF_STREAM;
      mode_write <= fire_write && req_addr == ADDR_MODE;
      frame_write <= fire_write && req_addr == ADDR_FRAME;
      if (fire_write && req_addr == ADDR_MODE) begin
        mode_target <= merged[0];
        mode_frame <= merged[31:16];
      end
      if (fire_write && req_addr == ADDR_FRAME) begin
        frame_value <= merged[15:0];
      end
    end
  end

  // Count drops and slips
  // A read in the cycle that counts returns the old value and keeps the new
  // count.
  assign drop_sum = (fire_read && req_addr == ADDR_DROP_COUNT ? 17'd0 : 17'(drop_count))
                    + 17'(fifo_drop) + 17'(steer_drop);
  assign slip_sum = (fire_read && req_addr == ADDR_SLIP_COUNT ? 17'd0 : 17'(slip_count))
                    + 17'(slip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      slip_count <= '0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      slip_count <= slip_sum[16] ? 16'hFFFF : slip_sum[15:0];
    end
  end

endmodule
