Release 2.1
===========

Release 2.1 takes release 2.0's design to hand-off on the items that release
1.2 met and release 2.0 missed, with the function, ports, modes, locked
testbench and die goals unchanged. It changes the RTL only for the review
findings AP-3, RV-2 and RV-3 (run "Release 2.1's RTL"), and the layout for
the scan_clk spread, the output slews and the outline. A clean clone of its commit f436f25 gave SIGNOFF OPEN at both
levels, open only on the die goals, with every project check passed, the
hand-off's arc check at 18 of 18 views and the timed switch runs passed at
both corners (see Run). The top's 64% at the floorplan, global routing
without overflow at the top, and exact clock-select sums within their
bounds were not reached (What stays open).

Release summary
---------------

Release 2.1 is commit f436f25. It takes release 2.0's design to hand-off on the items that release 1.2 met and release 2.0 missed: the scan_clk spread in shift, the hand-off's arc check, the floorplan check's band and the open review rows RV-2, RV-3 and AP-3, with the function, ports, modes, locked testbench, case sets and die goals unchanged. A clean clone of f436f25, placed where sign-off finds the specification's lock folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=12`` (see Run): **SIGNOFF OPEN at both levels**, 28 checks passed at each, open only the die goals (and the top's levels check, which follows the partition's verdict). Every project check passed; the utilization check reports the top's floorplan item open, as ``signoff/pending`` lists it. It is **not signed off**: beside the die goals it misses the top's 64% at the floorplan (54.2%), leaves 5 tracks of global-route overflow at the top (detailed routing clean), and the clock-select sizing passes the timed switch runs in the simulator's whole picoseconds but not by its exact sums at the slow corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.1 (f436f25)
     - Met
     - Run
   * - scan_clk spread in shift
     - at most 0.5 ns across the block, slow and fast corner
     - 0.436 ns (slow) and 0.173 ns (fast) over 19,300 sinks (release 2.0: 0.583 and 0.252 ns)
     - yes
     - Release 2.1 (project's clock report)
   * - Other clock figures
     - core_clk 0.8 ns across the block, 0.5 ns in a partition; N and H within 0.2 ns; insertion 5.1 ns (core_clk, cfg_clk), 2.8 ns (smp_clk); smp_clk and cfg_clk spread 0.5 ns
     - core_clk 0.436 ns, partitions 0.291 ns; N - H 0.191 ns (slow), 0.077 ns (fast); mean insertion core_clk 3.070 (H) and 3.261 ns (N), cfg_clk 3.146 ns, smp_clk 1.910 ns (H, slow); cfg_clk spread 0.016 ns, smp_clk 0.056 ns
     - yes (N - H 9 ps inside)
     - Release 2.1 (project's clock report, 61 of 61)
   * - Hand-off views
     - arc check 18 of 18 at both levels; every output's slew within its views' tables
     - 18 of 18, most optimistic 8.2 ps (10 ps allowed); worst output slew 0.26 ns (top) and 0.182 ns (partition) against 0.33 ns in the constraints
     - yes
     - Release 2.1 (Output slews and the hand-off arcs)
   * - Top utilization at the floorplan
     - 64% of its own area within one point, 1.4:1; partition 62% within one point
     - top 54.2% (1.3996:1); partition 62.0%
     - partition only
     - Release 2.1 (Outline); ``signoff/pending``
   * - Floorplan check
     - the specification's band with its reason; seen to fail on release 2.0
     - one point either side (the specification, Outline of release 2.1); fails release 2.0 at 60.4% and 53.7%
     - yes
     - Release 2.1 (Outline)
   * - RV-2, RV-3
     - assertions in the RTL, held in the unit and top-level benches, each seen to fire
     - seven assertions, held in the unit benches and sign-off's bench step; each fired once on a mutant
     - yes
     - Release 2.1's RTL
   * - AP-3
     - LATE_COUNT from the slot's real start at a switch, with a unit test that fails on release 2.0
     - slot_sched_tb passes; 3 of 8 deadlines judged wrong on release 2.0's slot_sched; the east checker's 768-cycle lag stays listed
     - yes
     - Release 2.1's RTL
   * - Sign-off, every mode and corner
     - open at most on the die goals
     - SIGNOFF OPEN at both levels, 28 checks passed each, open only the die goals (and the top's levels check)
     - yes
     - Release 2.1
   * - Setup and hold
     - no negative slack
     - setup +0.184 ns (eq_part), +0.171 ns (eq_top); hold +0.063 and +0.051 ns (fast)
     - yes
     - Release 2.1
   * - Top-level cases and burst cycles
     - every case exact; mode N within 6,500, mode H within 7,349
     - bench 18 of 18 items, gatesim 22 of 22 at each level; 6,198 and 6,860
     - yes
     - Release 2.1
   * - Global-route overflow
     - none at either level
     - 0 (eq_part), 5 tracks (eq_top, Metal2 2 and Metal4 3); detailed routing clean
     - no, top
     - Release 2.1
   * - IR drop, DRC, LVS
     - 1.5%; clean with the extra rules
     - 0.072% and 0.414%; DRC (main and extra rules) and LVS clean at both levels
     - yes
     - Release 2.1
   * - Project checks
     - scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report
     - 32/32, 10/10 and 15/15, 2/2, 24/24 (setup +0.321, hold +0.041 ns), 9 passed and the listed top floorplan item open, 14/14, 61/61
     - yes, but the listed item
     - Release 2.1
   * - Timed switch runs
     - both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.012 ns
     - pass at both: core_clk 4.006 / 4.007 (slow) and 4.007 / 4.006 ns (fast), cfg_clk_o 8.013 and 8.012 ns, 16 of 16
     - yes, in whole picoseconds
     - Release 2.1
   * - Clock-select sums
     - a passing set whose exact sums also meet the bounds, if one is found
     - none found in 105 sets measured (and 46 in an earlier session); released set +0.2 / +1.0 ps (core_clk H, bound 0 to 1) and -1.1 / +0.5 ps (cfg_clk_o, bound 1)
     - no, slow cfg_clk_o by 0.1 ps
     - Release 2.1 (Clock select)
   * - Die
     - chip plan 1.45e6 and 6.7e6 um2
     - 1.552e6 um2 (1503.84 x 1031.94 um) and 7.080e6 um2 (3147.84 x 2249.10 um)
     - no
     - Release 2.1; ``signoff/pending``
   * - Power
     - typical corner, workload activity
     - 74.98 mW at the top (release 2.0: 74.42), 14.89 mW per partition
     - reported
     - Release 2.1
   * - Hand-off and clean checkout
     - ``make signoff`` from a clean checkout, ``make handoff`` with the arc check
     - both exit 0 (114 and 7 minutes after a 6-minute ``make layout``)
     - yes
     - Release 2.1 (Run)
   * - CI
     - about 30 minutes
     - a clean clone of d64e0cb (release 2.1 with its records and the stream_scale check in ``make test-units``) with an empty HOME passed 13 of 13 steps in 1,035 s on the machine's 15 cores; one of f436f25 in 2,360 s with ``CI_CORES=4`` beside a sign-off run
     - yes
     - Release 2.1 (CI)

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL, for the review findings alone (run "Release 2.1's RTL"). AP-3: slot_sched takes 768 cycles off the deadline of a burst queued by the symbol 2 mark after a switching boundary, so LATE_COUNT counts from the slot's real start; the new unit bench ``slot_sched_tb`` judges eight deadlines and fails 3 of 8 on release 2.0's slot_sched (``tests/top_units/earlier_deadline.sh``). RV-2: six assertions in the units that own the engine's shared registers; RV-3: soft_value's ``update_after_reads``. Each holds in the unit benches and in sign-off's bench step, and each fired once on a mutant that breaks its rule (``tests/assertions/fire.py``). ``tests/equiv/changed_units.sh`` proves the eight other units whose files changed (for the assertions) equivalent to release 2.0; slot_sched and eq_top, which the deadline change touches, are left out.
- Outline (the specification, Outline of release 2.1; the floorplan chapter): the own area is the core less the union of the macros' halos clipped to the core, so release 2.0 measures 60.4% and 53.7%, and the floorplan and utilization checks hold each level within one point of its target and fail on release 2.0. ``flow/scripts/outline.py`` derives the arms from what they hold; that top at 64.1% and every outline down to 57.8% overflowed global routing, so the released outline keeps release 2.0's arms with the partition derived at 62.0% (1503.84 x 1031.94 um) and the top at 54.2% (3147.84 x 2249.10 um, 1.3996:1). The released top keeps release 2.0's flow settings, with both soft blockages over the south arm, no density limit at the context SRAM's channel mouth and a Metal3 share of 0.05, and the top's flow no longer holds 0.6 ns on every one of its nets.
- Output slews: every output's port buffer goes to its pin as a ``sg13g2_buf_4`` before the repair of placement wires (``flow/scripts/port_buffers.tcl``), and both levels' constraints hold 0.33 ns at every output pin (the constraints chapter, Outputs). Release 2.0 had 1.10 ns at sb_data[17] and 0.67 ns ahead of scan_out[2]'s buffer.
- scan_clk spread: each partition's clock pin takes 0.2 ns more delay after the tree (``PART_CLOCK_LAG``, two buffers), the lag that the extracted clock report showed against the top's registers, and the top's cfg_clk delay cells are sized afterwards within 50 ps of their built insertion.
- Clock select: round b1 ranked its sets on a layout with the sample mux's sizes alone (``flow/eq_top/clock_select_base.tsv``), 105 sets were measured on their own layouts, and the release takes the 112th. ``flow/eq_top/clock_select_measure.sh`` now also requires the route check's slack before it keeps a set.
- Records: run record "Release 2.1" with its before-and-after table against release 2.0; the sign-off excerpts ``runs/signoff_2_1_eq_part.txt`` and ``runs/signoff_2_1_eq_top.txt``, written by ``runs/signoff_excerpt.py``; run records Release 1.2, Release 2.0 and its first attempt name a clean clone without the build machine's folders. ``signoff/pending`` lists the die goals with release 2.1's outline and the top's utilization at the floorplan.

Outline
-------

The review of the outline's first derivation (the design review, Review of
release 2.1's outline) found that the own area took away each macro with its
whole halo, also beyond the core's edge, and counted overlapping halos twice.
Measured as geometry, release 2.0 stood at 60.4% (partition) and 53.7% (top),
not 61.6% and 60.0%. ``flow/scripts/outline.py``, the floorplan check and the
utilization check now measure the own area as the core less the union of the
halos clipped to the core, and the checks hold each level within one point of
its target. On release 2.0's layout::

   FAIL utilization eq_part floorplan: 60.4% of 887679 um2, limit 61.0% to 63.0%
   FAIL utilization eq_top floorplan: 53.7% of 664039 um2, limit 63.0% to 65.0%

Derived from what the arms must hold, the vertical arm is 121.92 um (the 115
north pins at 0.96 um between the partitions' halos) and the horizontal arm
44 rows (166.32 um), which puts the top at 64.1% and the partition at 62.2%
(the specification, Outline of release 2.1). That top did not route. Each
row below is a placement of the top at eight threads, or seven where marked,
judged by the final table of the global router after its repair:

.. list-table::
   :header-rows: 1

   * - Top
     - Change
     - Overflow (tracks)
   * - 121.92 x 166.32 um arms, 64.1%
     - release 2.0's settings (soft blockages over the near and far south arm)
     - 1,254
   * - same
     - far blockage off (seven threads)
     - 20
   * - same
     - and 50% density at the context SRAM's channel mouth, Metal3 fully (seven threads)
     - 4
   * - same, release 2.1's RTL (+28 top cells)
     - same settings, eight threads
     - 171
   * - same
     - placement density 0.66; Metal2 and Metal4 shares 0.15 and 0.05
     - 667; 274
   * - same
     - no 0.6 ns slew limit on the top's nets
     - 2,009
   * - 45 rows (62.7%); 45 rows with the partition at 62.9% (63.0%)
     - as above
     - 88; 609
   * - 46, 47 and 49 rows (61.3%, 60.0%, 57.8%)
     - as above
     - 287, 180, 32
   * - release 2.0's arms, 140.16 x 185.22 um (54.2%)
     - release 2.0's settings, no 0.6 ns limit on the top's nets
     - 1 (the released layout, 5)

The overflow lies along the context SRAM's channel, where the SRAM's nets and
the west samples run east through four rows, at its mouth, and at the
crossing, where the top's logic draws to the partitions' pins and corners.
The soft blockage over the south arm, which release 2.0 needed, takes a
seventh of the own area at 64%. The flow's 0.6 ns slew limit on every net of
the top added 22,000 um2 of buffers at placement (1,082 against 485), and
the released layout leaves it to the partition. The results move by tens to
hundreds of tracks with a change of 28 cells, so the top at 64% sits at the
edge of what the cross can route, and the released outline keeps release
2.0's arms with the partition derived at its target:

::

   python3 flow/scripts/outline.py --part-cells 536311 --top-cells 357400 --vertical-arm 140.16 --horizontal-arm 185.22
   partition  1503.84 x 1031.94 um (3133 sites by 273 rows), die 1.552e+06 um2, own area 865677 um2, utilization 0.620
   top        3147.84 x 2249.10 um, 1.3996:1, die 7.08e+06 um2, own area 658443 um2, utilization 0.543

The top's 64% stays open (``signoff/pending``), and its floorplan item of the
utilization check fails as listed. The released layout's global route leaves
5 tracks of overflow, at the upper partitions' inner corners where their
clock pins and the new clock delay cells lie; detailed routing is clean.

Output slews and the hand-off arcs
----------------------------------

In release 2.0 each output's port buffer was a ``sg13g2_buf_1`` that global
placement left beside the logic feeding it, so it drove the whole wire to the
pin: sb_data[17] reached its pin with 1.10 ns of slew and sb_valid with 0.72
ns on the released top, and scan_out[2]'s buffer saw 0.67 ns at its input.
Each output's buffer now goes to its pin as a ``sg13g2_buf_4`` before the
repair of placement wires (``flow/scripts/port_buffers.tcl``, 112 at the top
and 92 in the partition), and both levels' constraints hold 0.33 ns at every
output pin, which sign-off's electrical check reads. On the released layout, ``make handoff`` passed its arc check on 18 of
18 views, the most optimistic arc of the top 8.2 ps (cfg_rst_n setup, shift,
fast corner) and of any scan_out 6.6 ps, where release 2.0's slow views
missed by 12.8 to 13.6 ps at scan_out[2]::

   PASS eq_top/func_h/slow: 857 arcs, most optimistic 0.0066 ns at scan_out[0] clock_to_output_min rise, most pessimistic 0.0390 ns at s_axi_awvalid hold fall
   PASS eq_top/func_n/slow: 857 arcs, most optimistic 0.0066 ns at scan_out[3] clock_to_output_min fall, most pessimistic 0.0396 ns at s_axi_awvalid hold fall
   PASS eq_top/shift/slow: 866 arcs, most optimistic 0.0064 ns at scan_out[3] clock_to_output_min fall, most pessimistic 0.0394 ns at s_axi_awvalid hold fall
   PASS eq_top/shift/fast: 866 arcs, most optimistic 0.0082 ns at cfg_rst_n setup fall, most pessimistic 0.0165 ns at s_axi_awvalid hold fall
   18 passed, 0 failed

Sign-off's electrical check gives the worst output slew at a pin as 0.26 ns
at the top (s_axi_rresp[0], slow corner) and 0.182 ns in the partition
(sb_data[18]), inside the first four points of the kit's slew axis (0.0966
to 0.3294 ns) over which the views' tables are characterized. The views
took 6.6 minutes in all (17:15 to 17:22 in the run below).

scan_clk spread
---------------

Release 2.0's clock report put the top's own registers at 2.79 to 3.13 ns in
shift at the slow corner, the partitions' flops at 2.71 to 2.84 ns and their
SRAMs from 2.55 ns, so the partitions sat 0.18 ns early against the top's
registers, which the tree on placement wires had seen as balanced. Each
partition's clock pin now gets 0.2 ns more delay after the tree
(``PART_CLOCK_LAG``, two buffers each, 0.22 to 0.24 ns on placement wires),
which is the lag that the extraction showed. The top's cfg_clk delay cells
are sized afterwards within 50 ps of their built insertion. Figures from the
project's clock report, in ns:

.. list-table::
   :header-rows: 1

   * - Layout
     - scan_clk spread, shift, slow / fast
     - core_clk spread, slow / fast
     - N - H, slow
   * - release 2.0
     - 0.583 / 0.252
     - 0.583 / 0.252
     - 0.134
   * - release 2.0's RTL, 64.1% outline, lag 0.2 ns
     - 0.438 / 0.170
     - 0.438 / 0.170
     -
   * - release 2.1, before the sizing round
     - 0.436 / 0.173
     - 0.436 / 0.173
     - 0.189
   * - release 2.1 (released)
     - 0.436 / 0.173
     - 0.436 / 0.173
     - 0.191

Attempt 1 of release 2.0 (the top's clock gates one level up) and attempt 2
(the partitions' pins balanced on the placement estimate) had not moved the
spread. This third attempt balances on the extraction.

Clock select
------------

The sizing stage is the top's last. Release 2.0's table, built for the
earlier cfg_clk chain, put the cfg_clk registers 0.7 to 1 ns late on the new
layout and broke hold, so the round started again from the sample mux's sizes
alone (``flow/eq_top/clock_select_base.tsv``). On that layout round b1
(``flow/eq_top/clock_select_round.sh b1``, four minutes) found 660 sets that
pass on its extraction. Its best sets were then measured on their own
layouts, four copies of the build folder side by side
(``flow/eq_top/clock_select_measure.sh b1 200 FIRST 4``, THREADS=4, about
2.5 minutes a set in each copy):

.. list-table::
   :header-rows: 1

   * - Sets measured
     - Passed on their own layout
     - Route check (shift, fast, hold)
   * - ranks 1 to 46, on the same commit in a build folder that was lost with
       an earlier session's machine (its logs too)
     - none; the closest (rank 42) missed the slow core_clk path by 1 ps
     - not run
   * - 105 sets between ranks 47 and 159 (this run)
     - 4: ranks 67, 98, 112 and 141
     - -0.022, +0.015, +0.038 and -0.026 ns

A round b2 on rank 42's layout had measured six sets (none passed) when that
machine stopped, and it was not run again. In whole picoseconds, as the
timed run applies the delays, the four sets that passed give (slow / fast):

.. list-table::
   :header-rows: 1

   * - Rank
     - core_clk H fall - rise, whole (exact)
     - cfg_clk_o fall - rise, whole (exact)
   * - 67
     - +1 / +1 (+0.9 / +0.8)
     - +0 / +0 (-1.1 / +0.6)
   * - 98
     - +1 / +1 (+1.9 / +0.5)
     - +0 / -1 (+0.0 / +0.9)
   * - 112
     - +0 / +1 (+0.2 / +1.0)
     - +0 / +1 (-1.1 / +0.5)
   * - 141
     - +0 / +1 (+1.6 / +0.4)
     - +1 / +0 (+0.2 / +0.4)

The bounds are 0 to 1 ps on the core_clk path and 1 ps either way on
cfg_clk_o. No set was found whose exact sums all lie within them: the
nearest, ranks 67 and 112, leave the slow cfg_clk_o sum 0.1 ps outside.
The first release build took rank 67. Its CI run's route check then failed
(``FAIL route-check eq_top slack: shift fast hold -0.022 ns``, at
s_axi_bresp[0] and four more AXI outputs): those sizes take the AXI
registers' clock in shift 0.25 ns ahead of scan_clk's mean arrival, which
the search does not time. That build was stopped, the four passing sets were
route-checked, and the release takes rank 112, the one of the two nearest
that keeps the AXI outputs' hold. The measuring step now also requires the
route check's slack before it keeps a set, and rank 67 is the bad input on
which that condition fails. On rank 112's layout, sign-off's slack step
alone gave setup +0.171 ns and hold +0.051 ns at the top, and the clock
report 61 of 61 items (scan_clk 0.436 / 0.173 ns, N - H 0.191 ns).

Run
---

A clean clone of commit f436f25, where sign-off finds the lock folder, with
``build`` linked to an empty folder, ran ``make layout THREADS=8`` (6
minutes) and then ``make signoff THREADS=8 SIGNOFF_CORES=12`` (114 minutes,
exit 0), which found the layout up to date, ran ``signoff run`` with
``--record`` on eq_part and eq_top and ended with ``make checks``. The
sizing stage printed the same SHA-256 for ``5_4_size.odb``
(``ddda368e...``) as on the copy of the build folder where rank 112 was
measured, so the released layout is the measured one. ``make handoff
THREADS=8`` (7 minutes) and ``make switch-sim-gates`` (9 minutes) followed,
both exit 0, and ``make routed-picture`` drew ``doc/images/eq_top_routed.png``.
A first try started the hand-off, the picture and sign-off side by side in
the same build folder; the hand-off and sign-off stopped at once when two
makes rewrote the same stage key (``rm: cannot remove
'build/eq_part/floorplan.key.new'``), and they were run again one after the
other as above. An earlier ``make signoff`` of the same commit, from an
empty build folder on the machine of an earlier session, gave the same
verdicts and the same ``runs/signoff.csv``; its folder was lost with that
machine, and the figures on this page are from the run above.

::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eq_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.0798e+06 (at most 6.7e+06) [open: missed after three attempts: ...]
   OPEN utilization eq_top floorplan: 54.2% of 658443 um2, limit 63.0% to 65.0% (pending: missed after three attempts: ...)

Every check of sign-off passed at both levels but the die goals, which stand
in ``signoff/pending``, and the top's levels check, which follows the
partition's verdict: lock, design, size, bench (14 of 14 and 18 of 18 items),
coverage, mutants, gatesim (22 of 22 items at each level), equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, IR
drop, DRC with the kit's main and extra rules, LVS, corners, parasitics,
slack (63 and 90 items), clocks, electrical, sdc, constrained and exceptions.
The excerpts ``runs/signoff_2_1_eq_part.txt`` and
``runs/signoff_2_1_eq_top.txt`` give the verdicts and the worst setup and
hold path of each mode at each corner, written from the run's report by
``runs/signoff_excerpt.py``.

The project's checks passed: scan shift through every chain (32 of 32),
the four-state reset runs (10 of 10) and the reset phases (15 of 15),
equivalence of both routed netlists with the RTL (2 of 2), flat timing (24
of 24: setup +0.321 ns in func_h at the slow corner, hold +0.041 ns in shift
at the fast corner), the clock report (61 of 61) and the route check (14 of
14: the top's setup +0.321 ns and hold +0.038 ns in shift at the fast
corner, the partition's +0.331 and +0.085 ns). The utilization check passed
9 items and reported the top's floorplan item open as listed (54.2% against
63% to 65%). The clock table per mode is ``runs/clock_insertion.rst``,
written by this run.

The timed switch runs on the routed netlists of both levels with sign-off's
parasitics passed at both corners, 16 of 16 bursts exact::

   slow core_clk high 4.006 low 4.007 smp_clk high 5.338 low 5.346 cfg_clk_o 8.013 bursts 16 bench PASS
   fast core_clk high 4.007 low 4.006 smp_clk high 5.340 low 5.344 cfg_clk_o 8.012 bursts 16 bench PASS

They pass in the simulator's whole picoseconds; by the exact sums of the
chosen set the slow cfg_clk_o path lies 0.1 ps outside its bound (Clock
select).

Global routing of the top ends with 5 tracks of overflow in its final table
(2 on Metal2, 3 on Metal4, the tightest cell at (1324.8, 1094.4) to (1353.6,
1123.2) um at 124%), at the upper partitions' inner corners; the partition
ends with none. Detailed routing is clean at both levels (route check, and
sign-off's routing and DRC checks).

Mutants
-------

Sign-off's mutant check passed its bars at both levels, 90.0% caught over
all modules and 95.0% in control logic by each level's own bench. The
survivors differ from release 2.0's, since the assertions changed the units'
netlists and with them the draw. Each was applied to a copy of ``rtl/`` and
run in the unit benches (``tests/engine/run.sh`` or ``tests/seq_est/run.sh``
with ``RTL_DIR`` set to the copy):

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Survivor
     - Unit benches on the copy
     - Finding
   * - eq_part 9: matched_filter.sv:102, ``step[4]`` stuck at 0 in ``step != steps``
     - not run again
     - equivalent, as in release 2.0 (the design review, Mutants of the second attempt)
   * - eq_part 12: stream_scale.sv:16, ``shifted[2]`` inverted in ``shifted > 25'sd8191`` of u_scale_imag
     - not run; a copy that inverts bit 2 of ``shifted`` everywhere fails engine_front_tb and burst_engine_tb (7 passed, 17 failed)
     - equivalent: 8192 is a multiple of 8, so a value and the value with bit 2 inverted lie on the same side of the bound; ``tests/mutants/stream_scale_compare.py`` finds no difference over all 2^25 inputs, and 16,384 with bit 13 inverted, its bad input; ``make test-units`` runs both
   * - eq_part 105 (control): trellis.sv:134, ``~gmsk_lower_valid`` stuck at 1
     - not run again
     - release 1.0's survivor 107, killed by ``trellis_tb`` (run "Tests for the mutants that survived release 1.0")
   * - eq_top 12: traceback.sv:72, ``read_left_q`` stuck at 1
     - seq_est: traceback_tb fails (``GMSK length 148 ... FAIL``)
     - release 1.0's survivor 13, killed by ``traceback_tb``
   * - eq_top 17: sample_window.sv:50, one bit of the written sample inverted
     - not run again
     - caught by the engine's unit bench, as in release 2.0
   * - eq_top 94 (control): channel_estimator.sv:258, ``phase == SOLVE`` stuck at 1 in ``taps_write``
     - engine: all benches pass (2674, 24 and 24 passed)
     - survives every bench. solve_ready rises only in SOLVE, which the estimator leaves at solve_end, itself a solve_ready, or at a new start; engine_front starts the estimator only from its CORRELATE and CLASSIFY phases, after the estimator's done. Argued equivalent in the engine, not proven
   * - eq_top 95 (control): channel_estimator.sv:587, ``arrived`` stuck at 1 in ``done``
     - engine: all benches pass
     - survives every bench. In ENERGY issue_final is tap 4, which is reached only while issuing, so a product marked final of ENERGY has always arrived. Argued equivalent for every input sequence, not proven

Before and after
----------------

Release 2.0's figures are from its run record (run "Release 2.0"); release
2.1's from the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (8b97b2f)
     - Release 2.1 (f436f25)
   * - scan_clk spread in shift, slow / fast
     - 0.583 / 0.252 ns
     - 0.436 / 0.173 ns
   * - hand-off arc check
     - 15 of 18 views; the top's three slow views 12.8 to 13.6 ps optimistic at scan_out[2]
     - 18 of 18; most optimistic 8.2 ps (cfg_rst_n, shift, fast), 6.6 ps at scan_out
   * - worst output slew at a pin, top and partition
     - 1.10 ns (sb_data[17]) at the top
     - 0.26 ns (s_axi_rresp[0]) and 0.182 ns (sb_data[18]) at the slow corner, limit 0.33 ns
   * - utilization at the floorplan, partition and top, own area as the core less the halos' union
     - 60.4% and 53.7% (61.6% and 60.0% by the earlier sum)
     - 62.0% and 54.2%
   * - partition die
     - 1514.40 x 1039.50 um, 1.574e6 um2
     - 1503.84 x 1031.94 um, 1.552e6 um2
   * - top die
     - 3168.96 x 2264.22 um, 7.175e6 um2
     - 3147.84 x 2249.10 um, 7.080e6 um2
   * - cells after synthesis, partition and top
     - 34,911 and 13,171
     - 34,911 and 13,247
   * - setup, worst, eq_part (func_h, func_n, shift, slow corner)
     - +0.214, +1.303, +24.837 ns
     - +0.184, +1.306, +24.575 ns
   * - hold, worst, eq_part (each mode, fast corner)
     - +0.107 ns
     - +0.063 ns
   * - setup, worst, top (func_h, func_n, shift, slow corner)
     - +0.093 ns in each
     - +0.171, +1.774, +3.262 ns
   * - hold, worst, top (func_h, func_n, shift, fast corner)
     - +0.078, +0.078, +0.065 ns
     - +0.051 ns in each
   * - flat timing, setup and hold
     - +0.121 (func_h, slow) and +0.071 ns (shift, fast)
     - +0.321 (func_h, slow) and +0.041 ns (shift, fast)
   * - core_clk insertion, mean at the slow corner, H and N
     - 2.836 and 2.970 ns (N - H 0.134 ns)
     - 3.070 and 3.261 ns (N - H 0.191 ns; 0.077 ns at the fast corner)
   * - cfg_clk and smp_clk insertion, mean, mode H, slow
     - 2.950 and 1.800 ns
     - 3.146 and 1.910 ns
   * - core_clk skew across the block and in a partition, slow
     - 0.583 and 0.288 ns
     - 0.436 and 0.291 ns
   * - cfg_clk and smp_clk skew, slow
     - within 0.5 ns
     - 0.016 and 0.056 ns
   * - global-route overflow, partition and top (final tables)
     - 0 and 0
     - 0 and 5 tracks
   * - static IR drop, partition and top
     - 0.089% and 0.715%
     - 0.072% and 0.414%
   * - power at the typical corner with the workload activity, partition and top
     - top 74.42 mW
     - 14.89 and 74.98 mW
   * - burst_cycles_n and burst_cycles_h (sign-off's bench)
     - 6,198 and 6,860
     - 6,198 and 6,860
   * - clock-select fall minus rise, slow / fast, whole ps (exact): core_clk mode H, bound 0 to 1 ps
     - (+1.4 / +0.7)
     - +0 / +1 (+0.2 / +1.0)
   * - the same, cfg_clk_o, bound 1 ps either way
     - (+0.9 / +2.0)
     - +0 / +1 (-1.1 / +0.5)
   * - timed switch runs, core_clk and cfg_clk_o shortest pulses, slow and fast
     - 4.007 / 4.006 ns, 8.012 and 8.013 ns
     - 4.006 / 4.007 and 4.007 / 4.006 ns, 8.013 and 8.012 ns; 16 of 16 bursts exact

The top's own hold at the fast corner fell from +0.065 to +0.051 ns and the
flat timing's shift hold from +0.071 to +0.041 ns; both hold. Their causes
were not traced.

CI
--

A clean clone of commit f436f25 with an empty HOME ran ``.ci/run`` with
``CI_CORES=4`` beside the first sign-off run of that commit: 13 of 13 steps
passed in 2,360 s. Clean clones of commits 31f5839 (release 2.1 with this
record) and d64e0cb (the same with the stream_scale check in ``make
test-units``) then ran ``.ci/run`` alone on the machine's 15 cores with an
empty HOME: 13 of 13 steps passed in 1,067 s and 1,035 s, the longest step
being the partition's function checks (1,067 and 1,035 s).

What stays open
---------------

- The die goals, after three attempts: 1.552e6 um2 against 1.45e6 (7.0%
  over) and 7.080e6 against 6.7e6 (5.7% over), in ``signoff/pending``.
- The top's 64% at the floorplan: released at 54.2%, since every outline
  from 64.1% down to 57.8% overflowed global routing (Outline), in
  ``signoff/pending``.
- Global routing of the top ends with 5 tracks of overflow against none;
  detailed routing is clean.
- No size set was found whose exact clock-select sums all lie within their
  bounds; the released set passes the timed runs in whole picoseconds, and
  its slow cfg_clk_o sum lies 0.1 ps outside. Ranks 1 to 46 were measured in
  a build folder that was lost with its logs, and round b2 was stopped after
  six sets.
- Mode N and H lie 0.191 ns apart in core_clk's mean insertion at the slow
  corner, 9 ps inside the 0.2 ns limit.
- The locked bench's east checker still counts 59,616 cycles from the marked
  slot start, so it judges the last mode H slot's bursts 768 cycles late at a
  switch (AP-3); the design's own late check now counts from the real start.
- Mutants 94 and 95 of the top's control logic (both in channel_estimator)
  survive every bench and stand as argued equivalents without a proof
  (Mutants).
- The equivalence proofs of the changed units and the assertion firing
  script (``tests/equiv/changed_units.sh``, ``tests/assertions/fire.py``)
  were run for release 2.1's RTL (run "Release 2.1's RTL") and are not part
  of CI.
