Top: cfg_clk balance and scan_clk skew
======================================

The clock report of the rebuilt top (RTL with the engines clocked in reset)
failed on one item, and the tree step left cfg_clk half a nanosecond late::

   FAIL clock eq_top shift slow scan_clk: skew 0.508 ns over 25912 sinks, limit 0.5
   clock_taps.tcl: 1+0 delay cells and buffers behind u_clk_ctrl.u_cfg_mux,
   cfg_clk registers 0.533 ns from the core registers

Cause
-----

cfg_clk is delayed behind its mux until its registers meet the top's core
registers. The first delay cell (``sg13g2_dlygate4sd3_1``, about 1.1 ns at
the slow corner) overshot the target, and it was kept because it left cfg_clk
nearer than without it. The buffers that followed could only add delay, so
0.53 ns stayed. The plan allows 0.3 ns.

In shift scan_clk drives every tree, so its skew is the spread of the whole
core tree: 0.40 ns inside each partition, and about 0.1 ns between the four
partitions' clock pins, which the top's tree builder was allowed to spread by
up to 0.5 ns.

Fix
---

- Each delay kind in turn (``dlygate4sd3``, then ``dlygate4sd1``, then a
  buffer) is added while cfg_clk is early, and a cell that passes the target
  is taken out again, except for the last kind, where the nearer value is kept.
  remove_buffers refuses the delay cells (RSZ-0097), which left one trial
  0.35 ns late, so the script takes a cell out by joining its nets itself.
- The top's tree is held to a skew of 0.25 ns (CTS_MAX_SKEW, 0.5 before).

.. list-table:: Top, slow corner
   :header-rows: 1

   * - Step
     - cfg_clk from the core registers
     - core_clk skew, block
     - scan_clk skew in shift
   * - last whole sign-off
     - 0.57 ns
     - 0.55 ns
     - 0.588 ns
   * - rebuilt on the current RTL
     - 0.533 ns
     - 0.508 ns
     - 0.508 ns
   * - three delay kinds, tree skew 0.25 ns
     - 0.032 ns
     - 0.441 ns
     - 0.441 ns
   * - the same, delay cells taken out by hand, layouts of the sign-off runs
     - -0.039 ns
     - 0.374 ns
     - 0.374 ns

The cfg_clk figures are the tree step's own, with wires estimated from
placement. The skews are from the project's clock report on the routed
layout. The clock report of the trial passed all 60 items. The flow's final
report then read a hold slack of -0.016 ns in shift at the fast corner, at
s_axi_rdata[25], while sign-off's slack check read +0.054 ns as its worst
hold on the same layout (the cause of the difference was not traced). The AXI
outputs now carry a minimum output delay of -0.1 ns in the flow's own mode, so
that hold repair pads them for shift.
