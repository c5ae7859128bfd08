Top: hold in shift mode
=======================

After the first tree the top met every mode but shift::

   stage 4_cts mode shift corner slow ... hold_wns -1.031 hold_tns -77.240
   stage 4_cts mode shift corner fast ... hold_wns -0.515 hold_tns -52.807

Cause
-----

In shift scan_clk enters all three trees at their test muxes. The cfg_clk
tree is short, so the AXI front end's registers took scan_clk about 1.6 ns
before the core registers that they talk to (58 of the failing ends were
``u_axi_regs.ctx_command_wdata`` alone). The sample tree was short in the same
way. In the functional modes the opposite held: the divider sat behind a leaf
of the core tree, and cfg_clk reached its registers 1.3 ns after the core
registers.

Fix
---

``flow/eq_top/clock_taps.tcl``, right after the tree:

- clocks the divider from the root of the core tree, and delays cfg_clk
  behind its mux until its registers meet the core registers (0.03 ns apart
  after one delay cell);
- puts delay cells and buffers ahead of the test input of the sample and cfg
  muxes until each tree reaches its registers with the core tree in shift
  (within 0.04 ns at the slow corner).

The trees then meet at the slow corner but not exactly at the fast one. The
last misses (-0.02 to -0.06 ns) were the west inputs and the reset inputs,
which shift times against the mean of all registers. The flow's own mode now
carries those checks, so that the layout's hold repair pads them: the west
inputs take a minimum delay of -0.25 ns, and the resets a hold check against
their synchronizer's clock.

.. list-table:: Worst shift hold (ns)
   :header-rows: 1

   * - Step
     - Stage
     - Slow corner
     - Fast corner
   * - stock tree
     - clock tree
     - -1.031
     - -0.515
   * - divider at the root, delays at the muxes
     - routed
     - 0.063
     - -0.052
   * - flow mode holds the west inputs and resets
     - routed
     - 0.196
     - 0.044
