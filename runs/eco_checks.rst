Checks of the clock-select ECO
==============================

The clock-select ECO changes each clock mux and the cfg_clk select of
``u_clk_ctrl`` on release 1.0's routed top, from the patch
``eco/clock_select.patch``. The project's own checks run on it as on release
1.0, with the ECO's top as level ``eq_top_eco`` and the partition's release
layout in all four instances. This record gives their first results, on the
first ECO database (``eq_top/orfs/results/ihp-sg13g2/eq_top/eco/6_final``,
26,302 cells), and what they were seen to fail on.

Targets
-------

The targets are in ``tests/checks.mk``. The RTL checks use the patched copy in
``build/eco/rtl``. The database checks read the ECO's ``6_final.odb`` and its
``6_final.spef`` with the constraints in ``constraints/eq_top_eco.sdc``, and
``ECO_SDC`` can name another file of them.

.. list-table::
   :header-rows: 1

   * - Target
     - What is checked
     - Time
   * - ``make eco-rtl-checks``
     - ``eco-switch-sim`` and ``eco-reset-phases`` below, for every CI run
     - 31 s
   * - ``make eco-switch-sim``
     - the mode switch run on the patched RTL, and on its copy without the
       break-before-make guard, which must fail
     - 5 s
   * - ``make eco-reset-phases``
     - the testbench's ``reset_core``, ``reset_smp`` and ``reset_cfg`` runs on
       the patched RTL with seeds 1 to 5 (``RESET_SEEDS``), so that the resets
       fall at other phases in each
     - 26 s
   * - ``make eco-switch-sim-gates``
     - the timed mode switch runs at the slow and fast corners
     - 7 minutes
   * - ``make eco-checks``
     - ``eco-scan-sim``, ``eco-reset-sim``, ``eco-equiv``, ``eco-clock-report``,
       ``eco-flat-timing``, ``eco-utilization`` and ``eco-route-check``
     - 5 minutes

Each database check works as its release 1.0 namesake (see the checks'
guide), with these differences:

- ``eco-equiv`` proves the ECO's netlist equal to the patched RTL, and
  compares the stages with the patched synthesis in ``build/eco/synth``.
- ``eco-scan-sim`` expects the chain lengths of release 1.0's stitching, which
  the ECO keeps.
- ``eco-clock-report`` also holds the top to release 1.0's clock figures in
  ``tests/clock/release_1_0.txt``: the mean insertion of the flops of
  core_clk, cfg_clk and smp_clk and the arrival at cfg_clk_o, per mode and
  corner, and the earliest and latest scan_clk flop in shift, each within
  0.050 ns. Modes N and H must stay within 0.2 ns, and the skew limits hold as
  before. Its table goes to ``build/checks/eco-clock-table.rst``.
- ``eco-utilization`` judges the final stage alone, the only one the ECO
  writes.
- ``eco-route-check`` reads the router's DRC report of the ECO in
  ``reports/ihp-sg13g2/eq_top/eco/5_route_drc.rpt`` (or ``ECO_DRC_REPORT``),
  and only the rows of ``signoff/pending`` keyed ``route-check:eq_top_eco``.

Results on the first ECO database
---------------------------------

The database checks were run with ``make eco-checks`` and a draft of the
ECO's constraints as ``ECO_SDC``, in which every clock root and merge input is
found by query. Release 1.0's checks were run again with ``make checks`` on a
rebuild of release 1.0 by ``make layout``. They all passed, and the clock
report wrote release 1.0's published table again to the picosecond, which
confirms the reference figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``eco-rtl-checks``
     - pass
     - 17 of 17
   * - ``eco-scan-sim``
     - pass
     - all 8 chains traced and shifted, 3,231 to 3,243 flops
   * - ``eco-reset-sim``
     - pass
     - no unknown output in any of the 5 phases, RTL and netlist
   * - ``eco-equiv``
     - pass
     - equivalent, in 6 s
   * - ``eco-clock-report``
     - fail
     - 61 passed, 10 failed, see below
   * - ``eco-flat-timing``
     - pass
     - worst setup 0.321 ns (func_h slow), worst hold 0.015 ns (shift slow)
   * - ``eco-utilization``
     - pass
     - 77.5% (release 1.0: 77.6%)
   * - ``eco-route-check``
     - fail
     - 6 items pass, ``drc`` fails: the ECO stage writes no DRC report

The ECO's clock tree arrives early at the slow corner. The new path from each
generator to the tree's root is faster than release 1.0's clock gate, OR gate
and test mux, and every functional clock moved with it, while shift, which
enters at the same root cell, kept its figures::

   FAIL clock eq_top_eco func_h slow core_clk flops: mean 2.718 ns against 2.817 ns before, -0.099 ns, limit 0.050
   FAIL clock eq_top_eco func_n slow core_clk flops: mean 2.842 ns against 2.967 ns before, -0.125 ns, limit 0.050
   FAIL clock eq_top_eco func_n slow cfg_clk_o at cfg_clk_o: arrival 3.294 ns against 3.446 ns before, -0.152 ns, limit 0.050
   PASS clock eq_top_eco shift slow cfg_clk_o at cfg_clk_o: arrival 3.156 ns against 3.162 ns before, -0.006 ns, limit 0.050

.. list-table:: Mean insertion of the flops and arrival at cfg_clk_o, ECO less release 1.0, in ns
   :header-rows: 1

   * - Corner
     - Mode
     - core_clk
     - cfg_clk
     - smp_clk
     - cfg_clk_o
   * - slow
     - func_h
     - -0.099
     - -0.126
     - -0.100
     - -0.126
   * - slow
     - func_n
     - -0.125
     - -0.152
     - -0.118
     - -0.152
   * - fast
     - func_h
     - -0.037
     - -0.045
     - -0.037
     - -0.045
   * - fast
     - func_n
     - -0.047
     - -0.054
     - -0.043
     - -0.054

Modes N and H are 0.124 ns apart at the slow corner and 0.052 ns at the fast
one, and scan_clk's skew is 0.488 and 0.220 ns, all within their limits. The
timed switch runs of this database are in the mode switch record.

Checks seen failing
-------------------

Each new check was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - ``eco-reset-phases``
     - the patched copy with ``u_cfg_reset`` never reset
     - ``BENCH FAIL`` in all three runs (no arready after 200 cycles)
   * - ``eco-equiv``
     - the ECO's netlist with one NOR gate of the mux request made an OR
     - not equivalent
   * - ``eco-reset-sim``
     - the ECO's netlist with the data input of the s_axi_arready flop unknown
     - unknown outputs in all 5 phases
   * - ``eco-reset-sim``
     - the ECO's netlist with the cfg_clk select held, so cfg_clk_o stops
     - the testbench waited for cfg_clk_o until the time-out, which fails
   * - ``eco-scan-sim``
     - the synthesized patched netlist, which has no chains
     - every chain trace fails
   * - ``eco-flat-timing``, ``eco-clock-report``
     - release 1.0's ``eq_top.sdc`` on the ECO's netlist
     - the router stops in every mode, because the file names cells that the
       ECO removed (``u_test_mux``, ``u_cfg_mux``)
   * - ``eco-clock-report``
     - the first ECO database against release 1.0's figures
     - 10 figures off by more than 0.050 ns, above
   * - ``eco-utilization``
     - a results folder without ``6_final.odb``
     - no database
   * - ``eco-route-check``
     - the first ECO database
     - no DRC report

Not checked
-----------

- No sign-off had run on the ECO's layout, so the timed switch runs have only
  a rehearsal on the ECO stage's own extraction (see the mode switch record).
- The constraints were a draft, and the checks must be run again with the
  committed ``constraints/eq_top_eco.sdc`` and the ECO database of record.
- An unknown on a guard latch's data input did not fail the reset simulation.
  The clock then toggles between 0 and unknown, the simulator takes each such
  change as an edge, and every register and output stays known.
- The equivalence script synthesizes the stages that guide the proof with
  ``constraints/LEVEL.sdc``, so the ECO's stages come from
  ``constraints/eq_top.sdc``. This run compared them with a synthesis of the
  patched copy from the same file. With a synthesis that reads the ECO's
  constraints the script will say that the netlists differ, and the proof was
  not tried that way.
