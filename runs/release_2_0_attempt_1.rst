Release 2.0, first attempt
==========================

The first of release 2.0's area attempts takes only changes that cost no
cycles: registers that copy another, registers shared between phases that are
never live together, widths that the arithmetic never fills, clock gates in
place of enable multiplexers (inferred by synthesis in the partition, written
in the top's RTL), a sample FIFO of 8 entries, and the scheduler's registers
read through one 32-bit word. The clock-select structure of release 1.2 is in
the RTL, eq_top_eco is retired on main, and the outline follows from the new
areas (run "Outline of release 2.0"). Release 1.2 (commit 32cfb38) stays the
signed-off hand-off.

Run: a clean clone of commit a7d787f, where sign-off finds
the lock folder, ``make signoff THREADS=8 SIGNOFF_CORES=11`` (58 min, exit 2).
It rebuilt both levels from the RTL, ran ``signoff run`` with ``--record`` on
eq_part and eq_top, and ended with ``make checks``. The top's structure check
then failed on the clock muxes' guard latches, whose [[allow]] row had stayed
in release 1.2's configuration of eq_top_eco. The row was added to the top's
configuration and the structure check run again on the same layout (7 of 7).

Verdicts
--------

::

   SIGNOFF FAIL eq_part (not signed off): 27 passed; failed: gatesim; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL eq_top (not signed off): 27 passed; failed: structure, levels; open: goals; not applicable: frozen, rebuilt, faults, record
   PASS  structure    7 of 7 items passed, 8 s          (eq_top, again with the guard latches allowed)
   FAIL clock eq_top shift slow scan_clk: skew 0.554 ns over 19344 sinks, limit 0.5

What fails, each listed in ``signoff/pending``:

- eq_part gatesim, test=registers from random starts (seeds 1 and 2, on the
  synthesized and the final netlist): after the reset, CTX_WDATA_LO reads
  ``fff65662`` where 0 is expected. The partition's configuration runs its
  netlist inside the top's RTL, and the top's CTX_WDATA halves load through
  clock gates of the first attempt. The top's own gate runs, on its netlist,
  pass. The cause was not found in this run.
- eq_top levels, because the partition's report says FAIL.
- Both die goals (1.586e6 and 7.225e6 um2 against 1.45e6 and 6.7e6).
- The project's clock report in shift at the slow corner: scan_clk spreads
  over 0.554 ns against 0.5 ns, between the partitions' SRAMs (2.44 ns, fed
  early on purpose) and the top's own latest flops (3.00 ns).
- The timed mode switch runs at the slow corner (see Clock select).

Everything else passed: lock, design, bench, coverage, mutants, equiv, rtl,
crossings, clocks, slack, electrical, placement, routing, antenna, grid,
power, IR drop, DRC with the extra rules and LVS at both levels, and the
top's gate runs. The project's checks passed scan shift through every chain,
the reset runs, equivalence of both routed netlists, flat timing, utilization
and the route check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First attempt
   * - cells after synthesis, partition and top
     - 45,858 and 20,229
     - 35,957 and 12,779
   * - cells in all, four partitions and the top
     - 203,661
     - 156,607
   * - partition cells by area with scan (hierarchical): engine_front, seq_est, rest
     - 379,129, 309,291, 39,572 um2
     - 288,452, 252,757, 36,828 um2
   * - top's own cells by area with scan (hierarchical)
     - 432,485 um2
     - 360,103 um2
   * - partition die
     - 1636.32 x 1126.44 um, 1.843e6 um2
     - 1520.16 x 1043.28 um, 1.586e6 um2
   * - top die
     - 3412.80 x 2438.10 um, 8.321e6 um2
     - 3180.48 x 2271.78 um, 7.225e6 um2
   * - utilization at the floorplan, partition and top
     - 62.0%, 64.4%
     - 61.9%, 59.2%
   * - global-route overflow, partition and top
     - 1 and 23 tracks
     - 0 and 0
   * - setup, worst, eq_part (func_h slow, func_n slow, shift slow)
     - +0.210 ns
     - +0.265, +1.444, +25.051 ns
   * - hold, worst, eq_part (func_h, func_n, shift, all at the fast corner)
     - +0.108 ns
     - +0.089, +0.089, +0.089 ns
   * - setup, worst, top (func_h slow, func_n slow, shift slow)
     - +0.083 ns (eq_top_eco)
     - +0.168, +0.224, +0.224 ns
   * - hold, worst, top (func_h fast, func_n fast, shift fast)
     - +0.046 ns (eq_top_eco)
     - +0.058, +0.058, +0.064 ns
   * - flat timing across the hierarchy, setup and hold
     - +0.321 and +0.043 ns
     - +0.233 (slow) and +0.059 ns (shift, fast)
   * - core_clk insertion, mean at the slow corner, H and N
     - 2.822 and 2.960 ns
     - 2.780 and 2.929 ns (N - H 0.149 ns)
   * - cfg_clk and smp_clk insertion, mean, mode H, slow
     - 3.060 and 1.944 ns
     - 3.019 and 1.858 ns
   * - static IR drop, partition and top
     - 0.106% and 0.377% (eq_top_eco)
     - 0.125% and 0.678%
   * - power at the typical corner with the workload activity, top
     - 147.52 mW (eq_top_eco)
     - 77.37 mW
   * - burst_cycles_n and burst_cycles_h (sign-off's bench)
     - 6,467 and 7,177
     - 6,466 and 7,176
   * - east port wait run, mode N and mode H
     - not run
     - 6,472 and 7,201 (limits 6,500 and 7,349)
   * - nets across the vertical arm north of the crossing
     - 473
     - 219 of 584 tracks

The power figure is sign-off's, from the workload run at the typical corner.
The partitions' clock gates and the smaller netlist both lower it, and no run
separated their shares.

Clock select
------------

The sizing stage ran with the table of round r7 (run "Clock select in the
top's flow"). The timed mode switch runs on sign-off's parasitics of this
layout, 16 of 16 bursts exact at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk H high / low
     - smp_clk high / low
     - cfg_clk_o
     - Verdict
   * - slow
     - 4.005 / 4.008 ns
     - 5.342 / 5.342 ns
     - 8.008 ns
     - fails (bounds 4.006 and 8.012 ns)
   * - fast
     - 4.007 / 4.006 ns
     - 5.344 / 5.340 ns
     - 8.012 ns
     - passes

By the search's exact sums on the same parasitics, fall minus rise is
-1.7 ps (slow) and +0.3 ps (fast) on the mode H core_clk path, and -2.8 ps
(slow) and -0.4 ps (fast) on the cfg_clk_o path, against the 0 to 1 ps that
the bound leaves. As in release 1.2 the pass or miss is decided in whole
picoseconds, and here the slow corner misses by 1 ps (core_clk) and 4 ps
(cfg_clk_o). A clean rebuild at eight threads gave the same sized database
byte for byte.

CI
--

A clean clone of commit 2d3c3ed with an empty HOME ran ``.ci/run`` with
``CI_CORES=4``, beside the sign-off run: 13 of 13 steps passed in 2,408 s, the
longest being the top's function checks (2,408 s). The CI run on the chip
machine's 15 cores alone was not made.

Not run
-------

The hand-off views and their arc check, the per-mode clock table and the
review of the first attempt's RTL by reviewers who had no part in it were
not made in this run. Two engines per partition were not run.
