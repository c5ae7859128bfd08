Top endpoints without timed data
================================

The route check of the frozen top listed six endpoints that check_setup
calls unconstrained in the functional modes: the forwarded clock cfg_clk_o,
the four byte-address bits s_axi_awaddr[1:0] and s_axi_araddr[1:0], and the
data input of the first stage of the divider's release synchronizer. They
stood in ``signoff/pending`` by name.

Fix
---

- cfg_clk_o is a combinational generated clock on the output port in every
  mode, so that its latency is traced through the output buffers and never
  through the divider flop. Its insertion per mode and corner is given in the
  constraints document (AXI clock at the port).
- The route check accepts a listed endpoint only for what it is: an output
  port that is the source of a generated clock that reaches it, an input
  without load, or a pin whose every fan-in path is bounded by
  set_max_delay, asked one startpoint at a time. The release synchronizer's
  input is timed by the reset bound (slack 6.222 ns at the slow corner in
  func_h), since its data is core_rst_n OR cfg_rst_n.
- The check was seen failing on an SDC without the generated clock, on a
  reset bound without cfg_rst_n, and on an output without output delay.

The pending row was removed. On the frozen layout the route check passed 14
items, with the six endpoints named on the PASS line with their reasons.
