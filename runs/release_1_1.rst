Release 1.1
===========

Release 1.1 is commit 71493a9. A clean checkout of it, with an empty build
folder, ran ``make signoff THREADS=7 SIGNOFF_CORES=12``, which built both
levels of release 1.0, applied the clock-select ECO, ran sign-off with
``--record`` on eq_part, eq_top and eq_top_eco, and then ``make checks`` and
``make eco-checks``. It took 194 minutes of wall time, with a CI run and,
at its end, the timed switch runs and ``make handoff`` alongside. Exit 0.

::

   SIGNOFF PASS eq_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS eq_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The lock check was not applicable because the checkout stood where no lock
folder is seen; ``signoff lock`` in the working tree gave LOCK PASS (0 of 48
locked files missing or changed).

eq_top_eco: setup +0.074 ns, hold +0.046 ns, IR drop 0.377%, power 147.52 mW,
DRC 0; [frozen]: 28 cells added, 43 removed, 4 resized, 3 moved, 96 nets
rerouted. eq_part and eq_top gave release 1.0's figures. Project checks:
all passed (eco-clock-report 71 of 71, eco-flat-timing 12 of 12 with setup
+0.321 ns and hold +0.044 ns). ``make handoff``: 42 files, arc check 18 of 18.
The clock table is ``clock_insertion_eco.rst``.

Timed mode switch runs on the ECO netlist with sign-off's parasitics
(``make eco-switch-sim-gates``), shortest pulses in ns::

   eco-slow core_clk high 4.008 low 4.005  smp_clk 5.335 / 5.349  cfg_clk_o 8.012  bursts 16 of 16  FAIL (core_clk low)
   eco-fast core_clk high 4.004 low 4.009  smp_clk 5.340 / 5.344  cfg_clk_o 8.008  bursts 16 of 16  FAIL (core_clk high, cfg_clk_o)

Every short pulse is a steady mode H pulse; none is cut at a switch. The
misses are listed in ``signoff/pending`` and the README.
