// AXI4-Lite front end on cfg_clk

module axi_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_up,
  output logic        front_up
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_RESPOND
  } front_state_t;

  logic         front_hold_n;
  logic         front_rst_n;

  logic         aw_open;
  logic         w_open;
  logic         ar_open;

  logic         aw_held;
  logic [9:0]   aw_addr;
  logic         w_held;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         ar_held;
  logic [9:0]   ar_addr;
  logic         write_cut;
  logic         read_cut;
  front_state_t state;

  logic         aw_take;
  logic         w_take;
  logic         ar_take;
  logic         write_done;
  logic         read_done;
  logic         request_done;
  logic         aw_next;
  logic         w_next;
  logic         ar_next;
  logic         write_fresh;
  logic         read_fresh;
  logic         write_end;
  logic         read_end;
  logic [3:0]   unused_byte_lanes;
  logic         finish;
  logic         granted;

  // Clear the front end two cycles after a cfg reset is asserted
  // The core blocks new requests within two core_clk cycles of the same
  // reset, so a request torn by the clear is never executed. Only the ready
  // and response flops clear at once, to keep the port quiet for the whole
  // reset.
  sync_2ff u_front_hold (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (front_hold_n)
  );

  assign front_rst_n = test_mode ? rst_n : front_hold_n;

  // Learn whether the core is up
  // A core reset clears core_up at once. The core sets it again only after
  // front_up has been seen low, so no request from before the reset is
  // executed after it. front_up falls at the second or third cfg_clk edge
  // after the core reset is asserted, and it also closes the ports.
  sync_2ff u_front_up (
    .clk   (clk),
    .rst_n (front_rst_n),
    .d     (core_up),
    .q     (front_up)
  );

  // Capture the address and data channels
  // Registers are 32 bits wide, so the byte lane of an address is ignored.
  // An empty channel loads its bus on every edge.
  assign unused_byte_lanes = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign write_done = s_axi_bvalid && s_axi_bready;
  assign read_done = s_axi_rvalid && s_axi_rready;
  assign aw_next = (aw_held || aw_take) && !write_done;
  assign w_next = (w_held || w_take) && !write_done;
  assign ar_next = (ar_held || ar_take) && !read_done;

  always_ff @(posedge clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      aw_held <= 1'b0;
      aw_addr <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
      ar_held <= 1'b0;
      ar_addr <= '0;
    end else begin
      aw_held <= aw_next;
      w_held <= w_next;
      ar_held <= ar_next;
      if (!aw_held) begin
        aw_addr <= s_axi_awaddr[11:2];
      end
      if (!w_held) begin
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      if (!ar_held) begin
        ar_addr <= s_axi_araddr[11:2];
      end
    end
  end

  // Offer ready while a channel is empty and the core is up
  // The ready flops follow front_up a cycle late, so front_up also gates
  // them: after a core reset the readys fall at the edge where front_up falls.
  // Both are cfg_clk registers, so the readys change only at cfg_clk edges,
  // and only a cfg reset clears them between edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_open <= 1'b0;
      w_open <= 1'b0;
      ar_open <= 1'b0;
    end else begin
      aw_open <= front_up && !aw_next;
      w_open <= front_up && !w_next;
      ar_open <= front_up && !ar_next;
    end
  end

  assign s_axi_awready = aw_open && front_up;
  assign s_axi_wready = w_open && front_up;
  assign s_axi_arready = ar_open && front_up;

  // Mark what the front end holds while it sees the core down
  // A marked request is ended with SLVERR and never passed to the core, even
  // when its write data comes after the reset.
  always_ff @(posedge clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      write_cut <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      write_cut <= (write_cut || (!front_up && (aw_held || w_held))) && !write_done;
      read_cut <= (read_cut || (!front_up && ar_held)) && !read_done;
    end
  end

  // Pass one transaction at a time to the core, writes first
  assign req_addr = req_write ? aw_addr : ar_addr;
  assign req_wdata = w_data;
  assign req_strb = w_strb;
  assign write_fresh = aw_held && w_held && !write_cut;
  assign read_fresh = ar_held && !read_cut;
  assign request_done = req_write ? write_done : read_done;

  always_ff @(posedge clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      state <= FRONT_IDLE;
      req <= 1'b0;
      req_write <= 1'b0;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (front_up && !ack && write_fresh) begin
            req <= 1'b1;
            req_write <= 1'b1;
            state <= FRONT_REQUEST;
          end else if (front_up && !ack && read_fresh) begin
            req <= 1'b1;
            req_write <= 1'b0;
            state <= FRONT_REQUEST;
          end
        end

        // Give up on the core if it is reset under the request
        FRONT_REQUEST: begin
          if (ack || !front_up) begin
            req <= 1'b0;
            state <= FRONT_RESPOND;
          end
        end

        default: begin
          if (request_done) begin
            state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // Respond, and drop the response at once on a cfg reset
  // Every whole request held while the core is down, passed or not, is ended
  // in the cycle after the front end sees it, on both channels at once.
  assign finish = state == FRONT_REQUEST && (ack || !front_up);
  assign granted = ack && front_up && !ack_error;
  assign write_end = aw_held && w_held && (write_cut || !front_up) && !s_axi_bvalid;
  assign read_end = ar_held && !front_up && !s_axi_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      if ((finish && req_write) || write_end) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= granted && !write_end ? OKAY : SLVERR;
      end else if (write_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if ((finish && !req_write) || read_end) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= granted ? OKAY : SLVERR;
        s_axi_rdata <= ack && front_up ? ack_rdata : '0;
      end else if (read_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
