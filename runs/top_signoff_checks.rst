Top: sign-off checks of the configuration and the clock ports
=============================================================

The first whole sign-off of the routed top ran beside the partition's and
found these items (the DRC, LVS, power and drop checks could not run yet,
because the partition's report did not exist)::

   FAIL  structure  fail latch: 16 latches not listed under [[allow]]
         what = "latch": scan_lockup_0_u_axi_regs.u_front.w_data[23], ...
         fail unread_input: 4 unread inputs ...: s_axi_araddr[0],
         s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  electrical fail port_buffers: 2 ports meet logic with no buffer or
         pad between: core_clk_n, smp_clk_n
   FAIL  clocks     fail tree/func_h: core_clk_n, smp_clk_n: drives 2
         registers with no tree between
   FAIL  crossings  fail unlisted/func_h: 484 crossings with no [[crossing]]
         entry
   FAIL  equiv      fail macros: 8 of 800 macro inputs differ from the
         synthesised netlist: u_part0/scan_in[0], ...
   FAIL  rtl        fail macros: 8 of 800 macro inputs differ from the RTL:
         u_part0/scan_in[0], ...
   FAIL  gatesim    fail synth/test=workload: fails from seed1: %Error:
         sample_wr.sv:109: Assertion failed in eq_tb.dut.u_u_part1.u_sample_wr

Fixes
-----

- The lockup latches and the two byte-address bits of each AXI address are
  listed under ``[[allow]]`` in ``signoff/eq_top.toml``, with their reasons.
- The tree builder left the two idle generator ports (three sinks each)
  without a buffer. ``flow/eq_top/clock_taps.tcl`` now buffers every
  generator port whose net meets no buffer.
- The crossings are listed under ``[[crossing]]``: the FIFO pointers, the
  mode flag and the mux enables as synchronisers gated by the mux selects,
  the selects as static, the FIFO words as qualified, and the resets as reset
  in the functional modes and as other in shift, where test_mode bypasses
  their synchronizers.

With these, structure, crossings, electrical, clocks and slack pass on the
rebuilt top (``--only``)::

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed

Open
----

equiv and rtl compare the partitions' inputs as those of black boxes. The
layout runs each chain through the top's flops before u_part0, so u_part0's
scan_in pins are driven by the top's last scan flop (through a lockup latch)
rather than by the scan_in ports of the RTL. ``[[inserted]]`` takes only
ports. Stitching the partitions first in each chain, or driving
u_part0.scan_in from the top's chain in the RTL, would close both.

gatesim fails in the RTL's assertions (sample_wr.sv line 109 and
eq_part.sv line 343) from random start states. That lies in the RTL and the
bench, not in the layout.
