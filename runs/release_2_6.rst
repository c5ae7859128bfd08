Release 2.6
===========

Release 2.6 signs off against the corrected locked testbench, mends the
hand-off's arc check at its cause, and lays the top out again so that its
global routing keeps within the 5 tracks of its listed miss. The RTL, the
partition's layout, the ports, the modes, the outline and the die goals are
unchanged.

Sign-off ran on commit dc92f7c. The partition gives SIGNOFF OPEN with 28
checks passed, open only its die goal, as in release 2.5. The top gives
SIGNOFF OPEN with 28 checks passed, open only the levels (the partition is
OPEN) and the die goal; its mutant check passes. The hand-off's arc check
passes 18 of 18 views, global routing leaves 3 tracks of overflow at the
top, and the timed switch runs pass both corners. scan_clk's spread in
shift at the slow corner is 0.553 ns against 0.5 ns, so the project's checks
pass 169 of 170 (see What stays open).

Locked testbench
----------------

The locked top-level testbench was copied again (``tb/axi_master.sv`` and
``tb/eq_tb.sv``). The random resets of the reset and scan runs now take an
AXI read or write in the second core reset of each round, with its response
held off for 60 cfg_clk cycles, and end with 60 joint core and cfg resets
during the mode H handover after a MODE write. The AXI master also requires
BRESP, RRESP and RDATA to hold until their handshake. On release 2.3's RTL,
sign-off's function checks of the top (``signoff run signoff/eq_top.toml
--only lock,design,bench,coverage,mutants -j 7``) gave::

   PASS  bench        18 of 18 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 54 s
   FAIL  mutants      2 of 3 items passed, 650 s
           fail pending/all: nothing fails under the pending row eq_top:mutants:all: remove the row

The mutant check catches 28 of 30 mutants (one more proved equivalent) and
18 of 20 in control logic, so the row ``eq_top:mutants:all`` left
``signoff/pending``. The survivors are the traceback's ``read_left_q`` and
the sample window's ``sample[2]`` (both release 2.2's), and the channel
estimator's two control mutants, as before. The reset runs (reset_core,
reset_smp, reset_cfg) and the scan run passed on seeds 1 to 8 each, 32 of
32, in the project's simulator with the bench's own files (a one-off loop
over ``tools/switch_sim.sh``, as ``make reset-phases`` runs it for seeds 1
to 5).

Hand-off arc check
------------------

Release 2.5's views failed the arc check in four of 18 views, on
cfg_rst_n's setup arc against core_clk_h at the typical and fast corners of
func_h and func_n (0.066 to 0.088 ns pessimistic). The view was right. The
arc is the worst over every register that the port reaches, of the data
delay less the capture clock's latency plus the setup or recovery time. At
the typical corner of func_h its worst register is
``u_clk_ctrl.u_divide_release.meta`` on core_clk (data 0.59 ns, latency
1.751 ns, setup 0.12 ns, -1.043 ns), which the view gives as -1.0431 ns. The
check asked OpenSTA for the three paths of least slack from each input, and
the resets are bounded by ``set_max_delay -ignore_clock_latency``: their
slack leaves out the capture clock's latency, so the three were the cfg_clk
reset synchronizer's two flops (latency 1.861 ns, arc -1.131 ns) and two
gate inputs without a clock, and the worst register was left out. At the
slow corner it happened to be among the three. The check now reports every
register of each input (``tests/handoff/port_timing.tcl``, at most 206
endpoints of one port, sb_ready), with its bounds unchanged. On release
2.5's views it then passes 18 of 18 (worst optimism 1.9 ps, worst pessimism
12.3 ps); the former check fails those four views on the same files, as the
run "Release 2.5" gives. On release 2.6's views it passes 18 of 18 (worst
optimism 2.4 ps, worst pessimism 10.0 ps), and pointed at the fast view of
the partition in place of the slow one it fails all 724 arcs.

Global routing
--------------

Release 2.5's top left 152 tracks of overflow, 137 of them on Metal3, along
the channel under the context SRAM and at the south-west partition's north
edge. Three causes were read from the congestion report, the routes of the
channel and its cells:

- Where a TopMetal1 strap crosses a rail of its own net, the via stack down
  to Metal1 takes four of the 33 horizontal tracks of a 7.2 um gcell on
  Metal3 and Metal5. Straps of either net stand every 18.9 um. Of the
  overflowing edges, 63 had a capacity of 29 to 31, most of them within
  6 um of a strap, and only six had 33.
- The channel's cells sent their own nets along it. At x = 400 um, 289 nets
  ran along the channel on Metal3 or Metal5, 161 of them between cells in
  the channel and 88 between those cells and the port room to the west,
  and one net alone passed through. With the SRAM's 30 um pin halo the
  channel held nine rows of cells (1,118 cells, 18,400 um2, 10,500 um2 of
  them the sample steering's).
- The SRAM's Metal2 pins, 0.26 um high along its south edge, lay in a gcell
  that the SRAM covered for 5.6 of its 7.2 um, and the gap row above the SRAM
  had 2 um of free tracks; each overflowed along the whole SRAM.

The trials, each judged at global routing in a worktree of its own (the
partition's views and the synthesis of release 2.5, ``make top-grt`` at 4
threads; the result is the same at 3 and 8 threads):

.. list-table:: Global-route overflow of the top (tracks), each trial on release 2.5's flow with the changes named
   :header-rows: 1

   * - Trial
     - Overflow
   * - release 2.5
     - 152
   * - no stacks in the context SRAM's channel
     - 122
   * - and the SRAMs' pins under a gcell edge
     - 93
   * - and pin halo 40 um / a density of 70% at the channel's mouth
     - 52 / 76
   * - pin halo 40 um and the crossing-side edge on a gcell edge, with the mouth at 70% (port room 60 / 80 um)
     - 589 / 90
   * - the same without the mouth's limit (port room 60 / 80 um)
     - 172 / route failed (1,635)
   * - crossing-side edge aligned, pin halo 45 / 50 / 55 / 63 um (no cells in the channel)
     - 10 / 22 / route failed (3,494) / 120
   * - one stack in two in the horizontal arm, pin halo 45 / 50 um
     - 22 / 9
   * - one in four in the horizontal arm, pin halo 45 / 50 um
     - 25 / 58
   * - one in four everywhere, pin halo 45 / 50 um
     - 8 / 8
   * - one in eight everywhere, pin halo 45 / 50 um
     - 12 / 3 (floating pads, see below)
   * - the last with the pads removed
     - 13
   * - SRAM widths centred on the gcells, pin halo 50 / 45 um
     - 37 / 39
   * - 100 iterations of global routing (30 before)
     - unchanged: the router stops at its 24th
   * - centred, the south arm's far blockage removed (near kept) / both removed
     - 408 / 4
   * - crossing-side edges aligned, near kept / both removed
     - 9 / 17
   * - centred, both removed, with the shift hold changes below
     - 4
   * - released: the same with the channel's rails fed from both sides (see below)
     - 3

The released layout takes the stacks out of the context SRAM's channel and
keeps one stack in eight elsewhere (``RAIL_STACK_STRIDE``,
``flow/eq_top/pdn_post.tcl``, which also removes the stacks' metal pads:
left in place, 1,747 of them were floating pieces of VDD that failed the
final report's connectivity check), keeps cells 50 um off the SRAM pins
(three rows of cells in the channel), aligns each SRAM to the gcells
(``flow/eq_top/macros.tcl``: its pins just under a gcell edge and its width
centred, which gives a gap of 4.38 um to the partition above and a channel
of 62.06 um), and opens the vertical arm south of the crossing to the
placer. With the arm's soft blockages and the 50 um pin halo the cells
filled 90% of the free rows in global placement (``GPL-1004``), and its
routing target could spread nothing (its estimate read the top 1% of
edges at 1.8 times the target); without them they fill 77%.

Global routing left 4 tracks of overflow, at single gcell edges beside
the crossing, and detailed routing was clean::

   Total           838429        307461           36.67%             0 /  2 /  4
   [INFO DRT-0199]   Number of violations = 0.

The first sign-off of this layout (commit bdc4a12) failed only its IR
check, which had passed on release 2.5's grid::

   FAIL  ir           1 of 2 items passed, 1135 s
           fail drop/VDD: 1.5187 % (at most 1.5), 18.2 mV at hold9428 (2.116, 1039.82)

The worst cell stood at the port room's west edge in the bottom row of the
context SRAM's channel. The channel's rails had no stack under the SRAM,
and the stride had left their nearest stacks 850 um away, east of the
channel, so they were fed from one side. A rail that crosses the channel
now keeps its nearest stack on each side of it. The layout was built again
from the floorplan, and global routing then left 3 tracks of overflow. The
flow's stage key of the floorplan had left out ``flow/eq_top/pdn_post.tcl``,
so this change alone did not rebuild it; the key holds it now, and the
tree's key holds ``flow/eq_top/cts_pre.tcl``, which release 2.5 added.


The figure rests on this placement as much as on the settings. Centring the
SRAMs' widths or aligning their crossing-side edges moved it between 4 and
37 tracks, and keeping the near blockage alone gave 408. The route check
now fails a level whose global routing leaves more than its bound, 0 tracks
for the partition and 5 for the top (``tests/route/judge.py``); on release
2.5's layout it fails the top::

   FAIL route-check eq_top overflow: global routing leaves 152 tracks of overflow, more than 5 (5_1_grt.log)

Overflow maps of the top, drawn by ``flow/scripts/congestion_map.py`` from
each layout's congestion report (edges with 5 tracks or more marked):

.. figure:: ../doc/images/eq_top_overflow_release_2_5.png

   Release 2.5, 152 tracks

.. figure:: ../doc/images/eq_top_overflow_release_2_6.png

   Release 2.6, 4 tracks

Shift hold
----------

The first layout with these settings met every mode in the flow's report
except shift at the fast corner, where the mode control's ``write_open``
reached the sample FIFO's open synchronizer ``u_smp_fifo.u_open.meta`` with
-0.037 ns of hold. In shift scan_clk reaches both sides of every crossing,
and that leaf of the sample tree came 0.27 ns after the mode control's leaf
of the core tree, though the trees' means were 0.035 ns apart. Stopping the
sample tree short of the core tree (-0.060 ns) gained 0.011 ns. Each
synchronizer's first stage now takes its data through a delay cell
(``sg13g2_dlygate4sd1_1``, 29 cells, ``flow/eq_top/cts_post.tcl``); in the
functional modes a crossing is bounded by a whole period. The flow's report
then gave +0.051 ns in shift at the fast corner, and on the released layout
sign-off gives +0.064 ns, the scheduler's log word into the log SRAM.

Clock select
------------

Round r26 (``flow/eq_top/clock_select_round.sh``) ran on sign-off's
extraction of the layout built with the sample mux's sizes alone and found
108 sets that pass in whole picoseconds. ``flow/eq_top/clock_select_measure.sh``
applied ranks 1 to 17 on their own layouts in three build folders; none
passed. Measured on its own layout, cfg_clk_o's fall minus rise came out 2 to
3 ps lower than predicted at the slow corner, and in whole picoseconds up to
4 ps lower than the exact sum at the fast corner:

.. list-table:: Measured sets of round r26, fall minus rise in whole (exact) picoseconds
   :header-rows: 1

   * - Rank
     - core_clk H, slow / fast (bound 0 to 1)
     - cfg_clk_o, slow / fast (bound -1 to 1)
   * - 1
     - 0 / 0 (-0.6 / +0.7)
     - -7 / -1 (-4.6 / -0.6)
   * - 8
     - +1 / 0 (-0.1 / +1.1)
     - +1 / -2 (-0.1 / +1.6)
   * - 14
     - -1 / +3 (+0.2 / +1.3)
     - +1 / -1 (-1.1 / +1.1)
   * - 16
     - 0 / 0 (-0.5 / +1.0)
     - 0 / -3 (-2.0 / +0.3)
   * - the other 13
     - -5 to +2
     - -7 to +1, each set missing somewhere

Round r27 searched again on the layout of r26's rank 8, which missed only on
cfg_clk_o at the fast corner, and found 164 sets. Of its ranks 1 to 4 and 6,
measured in the same way (rank 5 was stopped once rank 2 had passed), rank 2
(pair565, 9 changes) passed on its own layout, with the route check's
slack:

.. list-table:: Measured sets of round r27
   :header-rows: 1

   * - Rank
     - core_clk H, slow / fast
     - cfg_clk_o, slow / fast
     - Room
   * - 1 (pair1041)
     - 0 / -1 (-0.1 / +1.4)
     - -2 / -2 (-2.8 / -0.7)
     - 15 ps
   * - 2 (pair565), released
     - +1 / 0 (+1.5 / +0.9)
     - 0 / 0 (-0.1 / +0.1)
     - 15 ps
   * - 3 (pair725)
     - +1 / +1 (+2.3 / +1.2)
     - +2 / +1 (+0.1 / +0.5)
     - 28 ps
   * - 4 (pair1043)
     - 0 / 0 (0.0 / +1.4)
     - -1 / -3 (-1.1 / +0.4)
     - 14 ps
   * - 6 (pair1049)
     - -1 / 0 (-0.2 / +1.3)
     - -6 / -2 (-4.2 / -1.4)
     - -5 ps

That layout was the one whose IR check failed (see Global routing). On the
layout with the channel's rails fed from both sides, the same sizes gave
cfg_clk_o a pulse of 7.981 ns at the slow corner in the timed switch run
(bound 8.0115 ns), since the tree behind the select had changed, and round
r28 on that layout read the built sizes 32 ps off on cfg_clk_o. Of r28's 448
sets, ranks 1 to 16 were measured in four build folders and none passed; the
nearest, rank 11, missed by +2 ps on cfg_clk_o at the slow corner alone.
Round r29 searched again on rank 11's layout and found 1,133 sets.

Ranks 1 to 4 were measured in four folders, and rank 4 (pair93, 6
changes) passes on its own layout, with the route check's slack (setup
+0.329 ns, hold +0.079 ns), and is released:

.. list-table:: Measured sets of round r29
   :header-rows: 1

   * - Rank
     - core_clk H, slow / fast
     - cfg_clk_o, slow / fast
     - Room
   * - 1
     - 0 / 0 (-0.6 / +0.3)
     - +2 / +2 (+0.4 / -0.6)
     - 12 ps
   * - 2
     - 0 / +1 (+0.5 / +0.8)
     - +3 / -1 (+1.2 / -0.3)
     - 5 ps
   * - 3
     - -1 / +1 (-0.1 / +0.5)
     - -5 / -2 (-1.7 / -0.5)
     - 18 ps
   * - 4 (pair93), released
     - 0 / 0 (-0.9 / +0.3)
     - -1 / 0 (-0.2 / -0.6)
     - 35 ps

The timed switch runs (``make switch-sim-gates``) pass at both corners on
the released layout, with sign-off's parasitics::

   figures: slow core_clk high 4.006 low 4.007 smp_clk high 5.332 low 5.352 cfg_clk_o 8.012 bursts 16 bench PASS
   figures: fast core_clk high 4.007 low 4.006 smp_clk high 5.337 low 5.347 cfg_clk_o 8.013 bursts 16 bench PASS


Run
---

The trials ran in worktree build folders, each from the flow of the
commit named with the changes of its row, and the released layout was built
with ``make layout THREADS=8`` in the working build folder; the partition's
layout is release 2.5's, stage for stage. The partition's sign-off ran on
commit bee517e (``signoff run signoff/eq_part.toml --record -j 6``), whose
partition the later commits leave unchanged, and the top's on commit
dc92f7c (``-j 9``), with ``make checks``,
``make switch-sim-gates`` and ``make handoff`` on the same databases::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals
   SIGNOFF OPEN eq_top (not signed off): 28 passed; open: levels, goals
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  mutants      2 of 2 items passed, 2079 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.5
     - Release 2.6
   * - setup, eq_part / eq_top (ns)
     - +0.184 / +0.329
     - +0.184 / +0.005 (func_h slow, the scheduler's pending flags into a dispatch field)
   * - hold, fast (ns)
     - +0.063 / +0.024
     - +0.063 / +0.064 (the top's in every mode, the scheduler's log word into the log SRAM)
   * - burst cycles N / H
     - 6,196 / 6,856
     - 6,196 / 6,856
   * - IR drop, eq_part / eq_top (VDD)
     - 0.072% / 0.435%
     - 0.072% / 0.965% (at a core_clk_n buffer in the north control region)
   * - power at the top (mW)
     - 75.48
     - 75.59
   * - top utilization at the floorplan
     - 63.6%
     - 63.8% of 0.660 mm2
   * - global-route overflow at the top (tracks)
     - 152
     - 3
   * - scan_clk spread in shift, slow / fast (ns)
     - 0.470 / 0.175
     - 0.553 / 0.282
   * - modes H and N apart, slow / fast (ns)
     - 0.053 / 0.021
     - 0.052 / 0.020
   * - timed switch run, slow / fast
     - pass / pass
     - pass / pass (core_clk 4.006 / 4.007 ns, cfg_clk_o 8.012 / 8.013 ns)
   * - project checks
     - 168 of 168
     - 169 of 170: scan 32/32, reset 10/10, reset phases 15/15, equivalence
       2/2, clock 60/61, flat 24/24, utilization 10/10, route 16/16 (setup
       +0.329, hold +0.079 ns; overflow 3 tracks against 5)
   * - hand-off arc check
     - 14 of 18
     - 18 of 18 (worst optimism 2.4 ps, worst pessimism 10.0 ps)
   * - top mutants
     - 25 of 30
     - 28 of 30 (18 of 20 in control logic)
   * - sign-off
     - OPEN (28 passed) / OPEN (27 passed)
     - OPEN (28 passed) / OPEN (28 passed)

The excerpts of both sign-off reports are ``runs/signoff_2_6_eq_part.txt``
and ``runs/signoff_2_6_eq_top.txt``, written by ``runs/signoff_excerpt.py``,
the clock table of this layout is :doc:`clock_insertion`, and the routed
picture is ``doc/images/eq_top_routed.png`` (``make routed-picture``).

A clean clone of commit eea9167 (whose layout and settings are those of
dc92f7c) with an empty HOME passed ``.ci/run``, 13 of 13 steps in 948 s on
the machine's 15 cores, beside the top's sign-off. Its route check passed
the top's overflow item on CI's own layout.

What stays open
---------------

- scan_clk spreads 0.553 ns over the top in shift at the slow corner,
  against 0.5 ns (release 2.5: 0.470 ns), so the project's clock report
  fails one item of 61 and ``make checks`` fails. The earliest sink is a
  top SRAM's clock pin at 2.573 ns and the latest a flop at 3.126 ns; the
  flops alone spread 0.458 ns and the partitions' SRAMs start at 2.710 ns.
  The clock report showed it only after the layout had been signed off, and
  a further layout with its clock-select round and sign-off did not fit this
  release; the cause was not traced further.
- Setup at the top holds by 0.005 ns at sign-off's slow corner in func_h
  (``u_slot_sched.pending[10]`` to ``u_slot_sched.g_dispatch[1].fields[27]``),
  where the route check on the flow's own extraction reads +0.329 ns for
  the worst path. The difference was not analysed.
- Global routing leaves 3 tracks of overflow at the top, within the listed
  miss of 5 but not none. The figure moves by tens or hundreds of tracks for
  small changes of the floorplan (see Global routing).
- Shift hold at the fast corner is +0.064 ns at sign-off, and the timed switch
  runs keep 1 ps of room or less.
- The die goals, as before.
