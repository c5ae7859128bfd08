// AXI4-Lite master

`timescale 1ns/1ps

module axi_master
  import eq_tb_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        armed,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 200;

  // random channel delays
  bit shuffle = 1'b0;

  // cycles from the address to bready or rready, in place of the random
  // delay, while not 0
  int hold_response = 0;

  // transfer cut by a reset
  bit aborted = 1'b0;

  // the last transfer was taken while core_rst_n was asserted
  bit taken_in_core_reset = 1'b0;

  // One request from the test at a time, so that each transfer task is
  // built once. Unless raw is set, the response must be OKAY and read data
  // must match expected under mask.
  bit busy = 1'b0;
  bit request_write = 1'b0;
  bit request_raw = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  logic [31:0] request_mask = '0;
  logic [31:0] request_expected = '0;
  string request_what = "";
  logic [31:0] reply_data = '0;
  logic [1:0] reply_response = '0;

  // end of the last transfer
  realtime ready_at = -1.0;

  int writes_open = 0;
  int reads_open = 0;
  longint transfers = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic int pick_delay();
    return shuffle ? $urandom_range(2) : 0;
  endfunction

  // step past the next edge
  task automatic sync();
    @(posedge clk);
    #1;
  endtask

  // A reset in flight returns at once with aborted set, as the slave gives no response.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    int aw_delay = pick_delay();
    int w_delay = pick_delay();
    int b_delay = pick_delay();
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit b_done = 1'b0;
    bit in_core_reset = 1'b0;
    int cycles = 0;

    if ($realtime != ready_at) sync();
    aborted = 1'b0;
    taken_in_core_reset = 1'b0;
    response = 2'b11;
    awvalid = (aw_delay == 0);
    wvalid = (w_delay == 0);
    awaddr = awvalid ? address : 12'($urandom);
    wdata = wvalid ? data : $urandom;
    wstrb = strobe;

    // send address and data
    while (!(aw_done && w_done)) begin
      @(posedge clk);
      if (awvalid && awready) aw_done = 1'b1;
      if (wvalid && wready) w_done = 1'b1;
      if ((awvalid && awready || wvalid && wready) && !core_rst_n) in_core_reset = 1'b1;
      #1;
      cycles++;
      if (!cfg_rst_n) begin
        abort();
        return;
      end
      if (cycles > TIMEOUT_CYCLES)
        fail($sformatf("AXI write to 0x%03h: no awready/wready after %0d cycles", address, TIMEOUT_CYCLES));
      awvalid = !aw_done && cycles >= aw_delay;
      wvalid = !w_done && cycles >= w_delay;
      awaddr = awvalid ? address : 12'($urandom);
      wdata = wvalid ? data : $urandom;
    end
    writes_open++;

    // take the response
    if (hold_response > 0) b_delay = hold_response;
    cycles = 0;
    bready = (b_delay == 0);
    while (!b_done) begin
      @(posedge clk);
      if (bvalid && bready) begin
        b_done = 1'b1;
        response = bresp;
      end
      #1;
      cycles++;
      if (!cfg_rst_n) begin
        abort();
        return;
      end
      if (cycles > TIMEOUT_CYCLES)
        fail($sformatf("AXI write to 0x%03h: no bvalid after %0d cycles", address, TIMEOUT_CYCLES));
      bready = !b_done && cycles >= b_delay;
    end
    writes_open--;
    taken_in_core_reset = in_core_reset;
    if (in_core_reset && response !== 2'b10)
      fail($sformatf("AXI write to 0x%03h taken while core_rst_n was asserted: response %0d, expected SLVERR", address,
                     response));
    transfers++;
    ready_at = $realtime;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int r_delay = pick_delay();
    bit ar_done = 1'b0;
    bit r_done = 1'b0;
    bit in_core_reset = 1'b0;
    int cycles = 0;

    if ($realtime != ready_at) sync();
    aborted = 1'b0;
    taken_in_core_reset = 1'b0;
    data = '0;
    response = 2'b11;
    araddr = address;
    arvalid = 1'b1;
    while (!ar_done) begin
      @(posedge clk);
      if (arvalid && arready) ar_done = 1'b1;
      if (arvalid && arready && !core_rst_n) in_core_reset = 1'b1;
      #1;
      cycles++;
      if (!cfg_rst_n) begin
        abort();
        return;
      end
      if (cycles > TIMEOUT_CYCLES)
        fail($sformatf("AXI read of 0x%03h: no arready after %0d cycles", address, TIMEOUT_CYCLES));
      arvalid = !ar_done;
    end
    araddr = 12'($urandom);
    reads_open++;

    if (hold_response > 0) r_delay = hold_response;
    cycles = 0;
    rready = (r_delay == 0);
    while (!r_done) begin
      @(posedge clk);
      if (rvalid && rready) begin
        r_done = 1'b1;
        data = rdata;
        response = rresp;
      end
      #1;
      cycles++;
      if (!cfg_rst_n) begin
        abort();
        return;
      end
      if (cycles > TIMEOUT_CYCLES)
        fail($sformatf("AXI read of 0x%03h: no rvalid after %0d cycles", address, TIMEOUT_CYCLES));
      rready = !r_done && cycles >= r_delay;
    end
    reads_open--;
    taken_in_core_reset = in_core_reset;
    if (in_core_reset && response !== 2'b10)
      fail($sformatf("AXI read of 0x%03h taken while core_rst_n was asserted: response %0d, expected SLVERR", address,
                     response));
    transfers++;
    ready_at = $realtime;
  endtask

  function automatic void abort();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    writes_open = 0;
    reads_open = 0;
    aborted = 1'b1;
  endfunction

  initial begin
    forever begin
      wait (busy);
      if (request_write) write(request_address, request_data, request_strobe, reply_response);
      else read(request_address, reply_data, reply_response);
      if (!request_raw) check_reply();
      busy = 1'b0;
    end
  end

  function automatic void check_reply();
    string kind = request_write ? $sformatf("write of %08h to", request_data) : "read of";
    if (aborted) fail($sformatf("%s 0x%03h was cut off by a reset", kind, request_address));
    if (reply_response !== 2'b00)
      fail($sformatf("%s 0x%03h: response %0d, expected OKAY", kind, request_address, reply_response));
    if (!request_write && (reply_data & request_mask) !== (request_expected & request_mask))
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h", request_what, request_address,
                     reply_data, request_expected, request_mask));
  endfunction

  // check the slave's handshakes
  logic last_bvalid = 1'b0;
  logic last_rvalid = 1'b0;
  logic last_bready = 1'b0;
  logic last_rready = 1'b0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;

  // The readys are low while cfg_rst_n is asserted. core_rst_n is asynchronous
  // to clk, so after its assertion they fall at one of the next three clk
  // edges: from the fourth edge on they must be low until it is released, and
  // a transfer taken before they fall must end with SLVERR (the tasks above).
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (core_rst_n) core_reset_edges = 0;
    else if (core_reset_edges < 4) core_reset_edges++;
    if (armed && (!cfg_rst_n || core_reset_edges > 3)) begin
      if (awready || wready || arready)
        fail($sformatf("AXI ready high during reset (awready %0b wready %0b arready %0b, cfg_rst_n %0b core_rst_n %0b)",
                       awready, wready, arready, cfg_rst_n, core_rst_n));
    end
    if (armed && cfg_rst_n) begin
      if (bvalid && writes_open == 0) fail("bvalid with no write waiting for a response");
      if (rvalid && reads_open == 0) fail("rvalid with no read waiting for data");
      if (last_bvalid && !last_bready && !bvalid) fail("bvalid fell before bready");
      if (last_rvalid && !last_rready && !rvalid) fail("rvalid fell before rready");
      // a response holds until it is taken
      if (last_bvalid && !last_bready && bvalid && bresp !== last_bresp)
        fail($sformatf("bresp changed from %0d to %0d before bready", last_bresp, bresp));
      if (last_rvalid && !last_rready && rvalid && (rresp !== last_rresp || rdata !== last_rdata))
        fail($sformatf("read response changed from %0d %08h to %0d %08h before rready", last_rresp, last_rdata, rresp,
                       rdata));
    end
    last_bvalid = bvalid;
    last_rvalid = rvalid;
    last_bready = bready;
    last_rready = rready;
    last_bresp = bresp;
    last_rresp = rresp;
    last_rdata = rdata;
  end

endmodule
