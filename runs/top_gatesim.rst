Top: gate-level simulation from random start states
===================================================

The top's gate-level simulation failed in every run of the last whole
sign-off, and a trial after the reset synchronizers' fix still failed in two
ways::

   fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR at
        440.560 ns (core cycle 17): unexpected header 0000000000000000
   fail synth/test=scan: fails from seed1, seed2, seed3, ones: %Error:
        sample_reader.sv:127: Assertion failed in
        eq_tb.dut.u_u_part0.u_engine0.u_front.u_reader

The top's gate-level runs use the partition's RTL, so both failures could be
repeated in an RTL simulation of the testbench with a random start state
(``--x-initial unique`` and ``+verilator+rand+reset+2``).

Cause
-----

The empty header came from partition 3. Its engine's clock gate is enabled
by ``busy | offer``, and both started at 0, so the engine saw no clock edge
during reset. The reset itself was low from time 0 and never changed level,
so the simulator's edge-driven model of the asynchronous reset left the
engine in its start state. The output drain started with out_valid and
out_last at 1, and the partition offered a word every other cycle after
reset. Silicon clears these registers at the reset level, so this is a
difference between the model and the circuit, but it hides every other
failure of the run.

In the scan run the testbench releases every reset and sets test_mode before
the first reset. test_mode bypasses the reset synchronizers, so the RTL
partition ran on scan_clk from its start state, and the sample reader's check
of its registered flags fired at once.

Fix
---

- Each engine's clock also runs while the partition's rst_n is low
  (``clock_enable = busy | offer | ~rst_n``), so every engine register takes
  the reset at a clock edge as well.
- The partition's assertions, and the sequence estimator's check of the
  header's word count, are disabled in test mode. test_mode is passed down
  to the units that hold them, and is read nowhere else.

.. list-table:: Gate-level simulation at the top
   :header-rows: 1

   * - Step
     - Runs passed
   * - last whole sign-off
     - 0 of 22
   * - reset synchronizers fixed
     - 0 of 22 (scan run in every start state, the others from seed 2)
   * - engine clocked in reset, assertions off in test mode
     - 22 of 22

The RTL simulation from random start states then passed all 11 runs for
seeds 1 to 3, the workload, scan and reset_core runs for seeds 4 to 7, and
the workload and scan runs from all ones. Sign-off's gatesim check on the
rebuilt top passed 22 of 22 runs, on the synthesized and the routed netlist.

Reset synchronizers
-------------------

The earlier fix had ANDed each reset synchronizer's output with its raw reset,
so that the reset reached every register before the first clock edge. The
next whole sign-off of the top then failed its crossing check::

   FAIL  crossings    10 of 11 items passed
         fail reset/core_rst_n: cfg_rst_n to u_axi_regs.u_front.s_axi_bresp[0]:
         stage 1 of 2 (u_axi_regs.u_front.s_axi_bresp[0]) must feed one
         flip-flop of its own clock and nothing else ... and 4227 more

The raw resets now reached every register through the AND, not only the
synchronizers. In silicon the synchronizer's flops clear at the reset's
level, so the AND adds nothing there, and it was taken out again. The
testbench now starts with the resets high and asserts them at 0.5 ns, before
the first clock edge, which gives the synchronizers an edge to clear on, as a
power-on reset does. It also leaves test mode as a tester must (the interface
specification now says so): every reset is asserted first and test_mode falls
1 ns later. Before that change the scan run failed from seed 1, where test_mode
fell in the same step as a clock edge and the reset arrived after it.

With the synchronizers as before and the new testbench, the RTL simulation
from random start states passed all 66 runs: the 11 runs for seeds 1 to 5
and from all ones, and the scan run for seeds 1 to 10 as well.
