Release 2.0
===========

Release 2.0 is the derivative of release 1.2 that takes the block's area
back towards the chip plan's 6.7 mm2 with the function, ports and modes
unchanged. After three area attempts (the specification's area plan) the
partition is 1514.40 x 1039.50 um (1.574e6 um2) and the top 3168.96 x
2264.22 um (7.175e6 um2), against goals of 1.45e6 and 6.7e6 um2. Both goals
stand in ``signoff/pending``, and release 2.0 is the smallest of the three
attempts. Release 1.2 (commit 32cfb38) stays the last release with SIGNOFF
PASS.

Release summary
---------------

Release 2.0 is commit 8b97b2f, the derivative of release 1.2 that takes the area back towards the chip plan's 6.7 mm2 with the function, ports and modes unchanged (the specification, Release 2.0: area recovery). After three area attempts it was not signed off at the chip plan's die area: the partition was 1.574e6 um2 against 1.45e6 and the top 7.175e6 um2 against 6.7e6. A clean checkout of it ran ``make signoff THREADS=8 SIGNOFF_CORES=11`` (62 minutes, see Run), which gave SIGNOFF OPEN at both levels with only the die goals open (and the top's levels check). Of the project's own checks, the scan_clk spread in shift missed its 0.5 ns, and the hand-off's arc check failed 3 of 18 views. Release 2.1 closes both. Its figures as its run gave them follow; the utilization is by the earlier sum of the own area, which release 2.1's measure puts at 60.4% and 53.7%.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.0 (8b97b2f)
     - Met
     - Run
   * - Partition die
     - at most 1.45e6 um2
     - 1.574e6 um2 (1514.40 x 1039.50 um)
     - no
     - Release 2.0; Outline of release 2.0
   * - Top die
     - at most 6.7e6 um2
     - 7.175e6 um2 (3168.96 x 2264.22 um, 1.3996:1)
     - no
     - Release 2.0; Outline of release 2.0
   * - Utilization at the floorplan
     - 62% partition, 64% top
     - 61.6% and 60.0% (the top's outline follows from the partition's)
     - partition only
     - Release 2.0 (project's utilization check)
   * - Cells
     - about 112,000
     - 4 x 34,911 + 13,171 = 152,815 after synthesis (203,661 in release 1.2)
     - no
     - Release 2.0
   * - Global-route overflow
     - none before detailed routing
     - 0 (eq_part), 0 (eq_top) in the final congestion tables
     - yes
     - Outline of release 2.0
   * - Sign-off, every mode and corner
     - SIGNOFF PASS at both levels
     - SIGNOFF OPEN at both levels: 28 checks passed each, open only the die goals and the top's levels check, which follows the partition's verdict
     - no, die goals
     - Release 2.0
   * - Setup
     - no negative slack
     - worst +0.214 ns (eq_part), +0.093 ns (eq_top)
     - yes
     - Release 2.0
   * - Hold
     - no negative slack
     - worst +0.107 ns (eq_part), +0.065 ns (eq_top, shift, fast)
     - yes
     - Release 2.0
   * - Flat timing
     - no negative slack
     - setup +0.121 ns, hold +0.071 ns (shift, fast)
     - yes
     - Release 2.0 (project's flat timing)
   * - Burst cycles, mode N
     - at most 6,500
     - 6,198 (sign-off's bench), 6,203 granted the east port last
     - yes
     - Release 2.0; East port wait
   * - Burst cycles, mode H
     - at most 7,349 (last mode H slot cleared in a mode N slot) and 7,800
     - 6,860 (sign-off's bench), 6,884 granted last
     - yes
     - Release 2.0; East port wait; Mode H to N switch with full-length slots
   * - core_clk insertion
     - at most 5.1 ns, N and H within 0.2 ns
     - mean 2.836 (H) and 2.970 ns (N), slow corner, 0.134 ns apart
     - yes
     - Release 2.0 (project's clock report)
   * - cfg_clk, smp_clk insertion
     - 5.1 ns, 2.8 ns
     - mean 2.950 and 1.800 ns (H, slow)
     - yes
     - Release 2.0 (project's clock report)
   * - Skew
     - core_clk 0.8 ns across the block, 0.5 ns in a partition, others 0.5 ns
     - core_clk 0.583 ns, partitions 0.288 ns; scan_clk in shift 0.583 ns over the block (slow)
     - no, scan_clk in shift
     - Release 2.0 (project's clock report)
   * - Static IR drop
     - 1.5% per level
     - 0.089% (eq_part), 0.715% (eq_top)
     - yes
     - Release 2.0
   * - DRC and LVS
     - clean, no waiver
     - clean at both levels, extra rules included
     - yes
     - Release 2.0
   * - Gate-level runs
     - every bench run passes
     - 22 of 22 items at each level, from random starts too
     - yes
     - Release 2.0
   * - Project's checks
     - scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report
     - all pass but the clock report's scan_clk spread (60 of 61 items)
     - no, one item
     - Release 2.0
   * - Mode switch, timed
     - no pulse under 4.006 ns at either mux, cfg_clk_o 8.012 ns, every burst exact
     - pass at both corners: core_clk 4.007 / 4.006 ns, cfg_clk_o 8.012 (slow) and 8.013 ns (fast), 16 of 16 bursts exact
     - yes, in whole picoseconds
     - Release 2.0 (Clock select)
   * - Hand-off
     - views of both levels, arc check
     - written; arc check 15 of 18 views, the top's three slow views miss on scan_out[2] by 1 to 4 ps
     - no
     - Release 2.0 (Hand-off)
   * - Power
     - typical corner, workload activity
     - 74.42 mW (147.52 mW in release 1.2)
     - reported
     - Release 2.0

The timed runs are decided by the simulator's whole picoseconds, as in release 1.2. By the exact sums of the sizing search, fall minus rise is +1.4 ps (slow) and +0.7 ps (fast) on the mode H core_clk path against 0 to 1 ps, and +0.9 and +2.0 ps on the cfg_clk_o path against 1 ps either way.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- Area, first attempt (changes that cost no cycles, the run "Area by unit" and the specification's area plan): the engine shares registers between phases that are never live together and drops copies, synthesis gates the clock of every register set of 16 bits or more that shares an enable in the partition (the scan swap joins their test enables to scan_en), the top gates its written-whole rows, its sample FIFO holds 8 entries, and the scheduler's registers are read through one 32-bit word, so 77 signals pass between the register file and the scheduler instead of 335.
- Area, second attempt (hardware shared in time, paid by freed cycles): 8PSK stream steps follow every 12 cycles instead of 13, the estimator's solve runs through the multiplier bank's sums, and the sample window is written at a moving head instead of shifting. The partition's cells went from 727,992 um2 with scan in release 1.2 to 578,037 (first attempt) and 563,153 (second), hierarchical; flat, as the layout synthesizes, to 0.537 mm2. burst_cycles fell to 6,198 (mode N) and 6,860 (mode H).
- Area, third attempt (register arrays into the kit's SRAMs): costed and not made, since no register array of the partition pays for its macro.
- The clock-select structure of release 1.2 is in ``rtl/``, its constraints in ``constraints/eq_top.sdc``, its cells in fixed slots beside the generator ports, and its sizing is the top's last stage from ``flow/eq_top/clock_select_sizes.tsv`` (``make top-size``). A round (``flow/eq_top/clock_select_round.sh``) ranks the size sets on sign-off's extraction, and ``flow/eq_top/clock_select_measure.sh`` applies, extracts and times each set again on its own layout and keeps the first that passes there. eq_top_eco, its flow and its CI steps are retired on main; its limits file stays in the lock.
- The outline is derived by ``flow/scripts/outline.py``. The top keeps the placer out of the vertical arm from 150 um south of the crossing to 20 um into it, and out of the arm's far half south of the crossing, and gives Metal3 a share of 0.05, which leaves no global-route overflow.
- Registers read back straight after reset (CTX_WDATA, CTX_RDATA, LOG_RDATA) load through enables instead of clock gates, and the sample steering's stream gates open during reset, so that a reset held from power-up clears them in simulation too.
- The mode H bound is derived in the specification (7,349 cycles) and is a goal of the top's sign-off. Two runs were added: an H to N switch with full-length slots and eight 8PSK bursts per partition (``make switch-long-sim``) and one in which every partition finishes together and one waits for the east port (``make port-wait-sim``).
- The review of the area plan added findings AP-1 to AP-9 to the design review beside AR-1 to AR-4, and the review of release 2.0's RTL added RV-1 to RV-6.

What changed after the first attempt's run
------------------------------------------

- The partition's gate runs failed test=registers from random starts (run
  "Release 2.0, first attempt"). The registers CTX_WDATA, CTX_RDATA and
  LOG_RDATA loaded through clock gates and had an asynchronous reset. A reset
  held low from power-up has no edge, so an edge-driven simulation model of
  the reset cleared them only at a clock edge, and their gates were closed
  during reset. They now load through enables. The RTL bench from 16 random
  starts failed in 4 (seeds 1, 2, 5 and 6) before the change and passed in all
  16 after it, and sign-off's gatesim passed 22 of 22 items on the first
  attempt's partition.
- A review of release 2.0's RTL found the same kind of register in the
  sample steering's stream counts (finding RV-1). Each stream's gate now
  also opens during reset, as the engines' gates do, and a new unit bench
  runs the steering from four random starts; it fails on the previous RTL.
- The slot_sched change moved the placer's solution: the scheduler spilled
  down the vertical arm south of the crossing, and global routing overflowed
  by 781 tracks under the crossing. A soft blockage now keeps the placer out
  of that arm's far half, where no unit of the top belongs since every
  partition pin lies near the crossing. Both levels route globally with no
  overflow (final congestion tables 0 / 0).
- The second attempt (8PSK steps every 12 cycles instead of 13, the
  estimator's solve through the multiplier bank's sums, and the sample window
  written at a moving head) took the partition's cells from 0.548 to 0.537
  mm2, and the outline followed from ``flow/scripts/outline.py``. The third
  attempt was costed and changes no RTL, since no register array of the
  partition pays for a macro of the kit.
- The clock-select sizing now measures each candidate set on its own layout
  (``flow/eq_top/clock_select_measure.sh``): the round's best sets are
  applied, extracted as sign-off does and timed again, and the first set that
  passes there is kept. The stage keys now name build files as under
  ``build/``, so that copies of the build folder can measure sets side by side.

Clock select
------------

The sizing search predicts each set's pulses from the routes as built, and
the stage then reroutes the nets of the changed cells, which moves the
rounded sums by 1 to 5 ps, more than the window of the bound (0 to 1 ps of
fall minus rise on the mode H core_clk path, at most 1 ps either way on
cfg_clk_o, both corners). Measuring each set on its own extraction removes
that error from the choice, at about three minutes a set, with up to five
copies of the build folder side by side.

.. list-table::
   :header-rows: 1

   * - Layout
     - Round
     - Sets measured
     - Passed
   * - first attempt's design, after the far-arm blockage (commit 84ca448)
     - r8 on the built sizes
     - 13
     - the 13th (core_clk H +0 / +1, cfg_clk_o -1 / -1 ps, slow / fast)
   * - second attempt's design (release 2.0)
     - r1 on the built sizes
     - 31
     - none (the closest missed one bound by 4 ps)
   * - second attempt's design (release 2.0)
     - r2 on r1's 13th set with cfg_out_drive_1 one size down
     - 20
     - the 25th in rank order (core_clk H +1 / +1, cfg_clk_o +1 / +0 ps)

The sizing stage wrote the same database at THREADS=8 in the working folder
as at THREADS=4 in the measuring copy (SHA-256 ``de9f493d...`` for
``5_4_size.odb``, ``58ced57c...`` for ``sized.def``). The timed mode switch
runs on sign-off's parasitics of that database, 16 of 16 bursts exact at each
corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk H high / low
     - smp_clk high / low
     - cfg_clk_o
   * - slow
     - 4.007 / 4.006 ns
     - 5.337 / 5.347 ns
     - 8.012 ns
   * - fast
     - 4.007 / 4.006 ns
     - 5.341 / 5.343 ns
     - 8.013 ns

Both corners pass. As in release 1.2 the verdict is the simulator's, in whole
picoseconds. By the search's exact sums on the same extraction, fall minus
rise is +1.4 ps (slow) and +0.7 ps (fast) on the mode H core_clk path,
against 0 to 1 ps, and +0.9 ps (slow) and +2.0 ps (fast) on the cfg_clk_o
path, against at most 1 ps either way. By exact delays the slow corner's
core_clk low pulse would fall about 0.4 ps, and the fast corner's cfg_clk_o
pulse about 1 ps, short of their bounds.

Run
---

A clean clone of commit 8b97b2f, where sign-off finds the
lock folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=11`` (62 minutes,
exit 2 from the project's clock report alone). It rebuilt both levels from
the RTL to GDS, with the clock-select sizing as the top's last stage, ran
``signoff run`` with ``--record`` on eq_part and eq_top, and ended with
``make checks``. The layout it built is the one on which the sizes were
measured: the sizing stage printed the same SHA-256 for ``5_4_size.odb``
(``de9f493d...``).

::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eq_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals        4 of 5 items passed       (eq_top: die_area_um2 open; burst_cycles_h within 7,349)
   FAIL clock eq_top shift slow scan_clk: skew 0.583 ns over 19300 sinks, limit 0.5

Every check of sign-off passed at both levels but the die goals, which stand
in ``signoff/pending`` after three attempts, and the top's levels check, which
follows the partition's verdict: lock, design, bench, coverage, mutants,
gatesim (22 of 22 items at each level, from random starts as well), equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
IR drop, DRC with the kit's main and extra rules, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. The project's
checks passed scan shift through every chain (8 chains at each level), the
four-state reset runs and the reset phases (15 of 15), equivalence of both
routed netlists with the RTL, flat timing (24 of 24), utilization (10 of 10)
and the route check (14 of 14). The clock report passed 60 of 61 items, and
missed only scan_clk's spread in shift at the slow corner (0.583 ns against
0.5 ns, row ``clock:eq_top:shift_skew`` in ``signoff/pending``). Its table
per mode is ``runs/clock_insertion.rst``, written by this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First attempt (a7d787f)
     - Release 2.0 (8b97b2f)
   * - cells after synthesis, partition and top
     - 45,858 and 20,229
     - 35,957 and 12,779
     - 34,911 and 13,171
   * - cells in all, four partitions and the top
     - 203,661
     - 156,607
     - 152,815
   * - partition cells by area with scan (hierarchical): engine_front, seq_est, whole partition
     - 379,129, 309,291, 727,992 um2
     - 288,452, 252,757, 578,037 um2
     - 275,337, 251,146, 563,153 um2
   * - top's own cells by area with scan (hierarchical)
     - 432,485 um2
     - 360,103 um2
     - 360,536 um2 (before the stream gates' reset term)
   * - partition die
     - 1636.32 x 1126.44 um, 1.843e6 um2
     - 1520.16 x 1043.28 um, 1.586e6 um2
     - 1514.40 x 1039.50 um, 1.574e6 um2
   * - top die
     - 3412.80 x 2438.10 um, 8.321e6 um2
     - 3180.48 x 2271.78 um, 7.225e6 um2
     - 3168.96 x 2264.22 um, 7.175e6 um2
   * - utilization at the floorplan, partition and top
     - 62.0%, 64.4%
     - 61.9%, 59.2%
     - 61.6%, 60.0%
   * - global-route overflow, partition and top (final tables)
     - 1 and 23 tracks
     - 0 and 0
     - 0 and 0
   * - setup, worst, eq_part (func_h slow, func_n slow, shift slow)
     - +0.210 ns
     - +0.265, +1.444, +25.051 ns
     - +0.214, +1.303, +24.837 ns
   * - hold, worst, eq_part (func_h, func_n, shift, fast corner)
     - +0.108 ns
     - +0.089 ns in each
     - +0.107 ns in each
   * - setup, worst, top (func_h slow, func_n slow, shift slow)
     - +0.083 ns (eq_top_eco)
     - +0.168, +0.224, +0.224 ns
     - +0.093 ns in each
   * - hold, worst, top (func_h fast, func_n fast, shift fast)
     - +0.046 ns (eq_top_eco)
     - +0.058, +0.058, +0.064 ns
     - +0.078, +0.078, +0.065 ns
   * - flat timing across the hierarchy, setup and hold
     - +0.321 and +0.043 ns
     - +0.233 and +0.059 ns
     - +0.121 (func_h, slow) and +0.071 ns (shift, fast)
   * - core_clk insertion, mean at the slow corner, H and N
     - 2.822 and 2.960 ns
     - 2.780 and 2.929 ns
     - 2.836 and 2.970 ns (N - H 0.134 ns)
   * - cfg_clk and smp_clk insertion, mean, mode H, slow
     - 3.060 and 1.944 ns
     - 3.019 and 1.858 ns
     - 2.950 and 1.800 ns
   * - core_clk skew across the block, slow; in a partition
     - within 0.8 and 0.5 ns
     - 0.554 and 0.363 ns
     - 0.583 and 0.288 ns
   * - static IR drop, partition and top
     - 0.106% and 0.377% (eq_top_eco)
     - 0.125% and 0.678%
     - 0.089% and 0.715%
   * - power at the typical corner with the workload activity, top
     - 147.52 mW (eq_top_eco)
     - 77.37 mW
     - 74.42 mW
   * - burst_cycles_n and burst_cycles_h (sign-off's bench)
     - 6,467 and 7,177
     - 6,466 and 7,176
     - 6,198 and 6,860
   * - east port wait run, mode N and mode H
     - not run
     - 6,472 and 7,201
     - 6,203 and 6,884 (limits 6,500 and 7,349)
   * - nets across the vertical arm north of the crossing
     - 473
     - 219 of 584 tracks
     - 216 of 584 tracks

The power figure is sign-off's, from the workload run at the typical
corner, and most of it is the SRAMs' (58.9 mW of 74.4 at the top).

Hand-off
--------

``make handoff`` on the same layout (in the working folder, THREADS=8) wrote
the GDS, LEF, Liberty for every mode and corner, netlists, SPEF and SDC of
both levels. Its arc check passed 15 of 18 views and failed three:

::

   FAIL eq_top/func_h/slow: 2 outside the bounds and 0 on one side only, of 857 arcs, most optimistic 0.0128 ns at scan_out[2] clock_to_output_min rise; first: scan_out[2] clock_to_output_min fall optimistic by 0.0112 ns
   FAIL eq_top/func_n/slow: 2 outside the bounds ... most optimistic 0.0136 ns at scan_out[2] clock_to_output_min rise
   FAIL eq_top/shift/slow:  2 outside the bounds ... most optimistic 0.0130 ns at scan_out[2] clock_to_output_min rise

The top's views promise an earliest clock-to-output at scan_out[2] 11 to 14
ps later than flat timing gives, against the 10 ps that the check allows,
and only at the slow corner. The partition's nine views and the top's
typical and fast views pass. The level's path shows where the model strays:
scan_out[2] leaves u_part3 with a slew of 0.38 ns, and one repair buffer on
the long wire to the north edge (``rebuffer6806``) hands the output buffer a
slew of 0.67 ns, far out on the view's tables. A stronger driver on that
wire would likely bring the arc within the bound; it was not tried, and the
views are released with this miss listed. On the first attempt's layout (commit
84ca448) all 18 views passed, the worst by 6.5 ps.

CI
--

A clean clone of commit ca992ca (release 2.0 with the documents of its
layout) with an empty HOME ran ``.ci/run`` with ``CI_CORES=4`` beside the
sign-off run: 13 of 13 steps passed in 2,591 s. A clean clone of commit
f791593 (the same with the run records of this page) then ran ``.ci/run`` on
the machine's 15 cores alone, with an empty HOME: 13 of 13 steps passed in
704 s, the longest being the top's function checks.

The first attempt's design, signed off again
--------------------------------------------

Before the second attempt was merged, a clean clone of commit 84ca448 (the
first attempt's design with the register fix, the far-arm blockage and the
measured sizes) ran ``make signoff THREADS=8 SIGNOFF_CORES=11`` (65 minutes):

::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eq_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
   FAIL clock eq_top shift slow scan_clk: skew 0.628 ns over 19344 sinks, limit 0.5
   FAIL route-check eq_top slack: shift fast hold -0.003 ns

Only the die goals were open in sign-off, with the top's levels check, which
follows the partition's verdict. The partition's gate runs passed (22 of 22
items), and setup and hold passed at both levels (+0.265 / +0.089 ns and
+0.097 / +0.047 ns). The project's route check read -3 ps of hold in shift at
the fast corner on the flow's own parasitics of the routed top, where
sign-off's extraction gave +47 ps. Its timed mode switch runs passed at both
corners (core_clk 4.006 / 4.007 ns, cfg_clk_o 8.012 ns), and ``make handoff``
passed 18 of 18 arc checks.

What stays open
---------------

- The die goals, after three attempts (the specification's area plan, Result).
- scan_clk's spread in shift at the slow corner, 0.583 ns against 0.5 ns.
- The hand-off's arc check on scan_out[2] in the top's slow views.
- The timed mode switch runs pass by the simulator's whole picoseconds, and
  by exact delays two pulses would lie 0.4 ps and 1 ps short (Clock select).
- The assertions of the review findings RV-2 and RV-3, and the late check
  counted from the marked slot start (finding AP-3).
