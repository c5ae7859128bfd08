Release 2.5
===========

Release 2.5 mends the two faults that failed release 2.4's top sign-off, the
DRC rule NW.b1 along the top edges of the top's SRAMs and one input buffer
over its capacitance limit, and lays the top out again. The RTL, the
partition's layout, the ports, the modes, the outline and the die goals are
unchanged.

Sign-off ran on commit c432263 (the layout's settings are those of commit
d6fb096; c432263 changes floorplan documents only). The partition gives
SIGNOFF OPEN with 28 checks passed, open only its die goal, as in release
2.4. The top gives SIGNOFF OPEN with 27 checks passed: DRC and the
electrical check pass, and open are the mutant check (25 of 30, as in
release 2.4), the levels (the partition is OPEN) and the die goal, each
listed in ``signoff/pending``. The timed switch runs pass both corners, the
project's checks pass 168 of 168, and the hand-off's arc check passes 14 of
18 views: the top's four views at the typical and fast corners of func_h and
func_n fail on one arc each (see What stays open).

NWell gap
---------

The SRAM's NWell reaches its north edge (its LEF view is 118.78 um high and
its NWell shapes reach 118.78 um), and the partition's NWell its south edge
(the partition's GDS has NWell from y = 0). Release 2.4's 1 um gap was
therefore 1 um of PWell between NWells of different nets, against the
1.8 um of rule NW.b1. The SRAMs now sit 2.4 um under the partitions above
(``SRAM_NORTH_GAP``), which leaves 2.4 um of PWell, and the channel under
them is 64.04 um high (65.44 um before). The cells' channel keeps its rows:
the 30 um pin halo still ends on the same row boundary. A KLayout separation
check of the NWell below and above y = 1216.0 um on the new GDS found no pair
closer than 1.8 um (a probe, not a project check); sign-off's DRC is the
check of record (see Run).

Input buffer capacitance
------------------------

Release 2.4's sign-off read the input buffer of smp_data[9] (``sg13g2_buf_1``)
at 321.9 fF against the cell's 300 fF limit. The west sample ports drive
about 1.2 mm along the channel under the context SRAM to the sample FIFO's
input register. The flow's extraction with the slow rules reads these nets
as sign-off does (311.1 against 312.3 fF on one net of a trial layout), and
the route repair's setup pass ended with no pin over a limit. The hold pass
that follows extracts with the fast rules, which read capacitance 21% lower,
and it mends the hold of the FIFO's input register by making the port
buffers weaker: on a trial layout ``input603`` was ``sg13g2_buf_2`` after
global routing and ``sg13g2_buf_1`` after the hold pass, which resized 8
cells, and then drove 0.31 pF at the slow corner.

A first trial kept 20% of every capacitance limit in hand in the repairs
before routing (``CAP_MARGIN = 20``). It added 417 buffers after global
routing, raised the overflow to 246 tracks, and left ``input605`` at
311.9 fF in sign-off's electrical check, so it was dropped. The route repair
now keeps the size of every buffer and delay cell on a port during the hold
pass, where a level sets ``ROUTED_HOLD_KEEP_PORT_BUFFERS`` (the top, 217
cells): hold is mended with delay cells instead. On the released layout the
flow's slow extraction finds no pin over its limit, and sign-off's electrical
check passes 28 of 28.

scan_clk in shift
-----------------

With the wider gap the placement changed, and the clock report read
scan_clk's spread over the top at 0.630 ns (slow) against 0.5 ns. The latest
sinks were the sample steering's stream flops in the channel under the
context SRAM (x = 425 to 630 um), up to 3.494 ns against the scheduler's
2.969 ns. Their branch left the tree at x = 970 um, ran west to x = 225 um
and back east through two ``sg13g2_buf_1`` that the tree builder had put in
as delay. On the flow's ``set_wire_rc`` estimates the tree had that branch
0.07 ns after the scheduler's flops (3.103 against 3.036 ns); laypnr's
forecast from the slow extraction rules read 0.37 ns (3.529 against
3.158 ns) and the extraction 0.58 ns (3.649 against 3.071 ns). The trials:

.. list-table:: Trials on the layout with the 2.4 um gap, each on the one before
   :header-rows: 1

   * - Change
     - Spread in shift, slow / fast (ns)
     - Overflow (tracks)
     - Other
   * - gap 2.4 um, ``CAP_MARGIN = 20``
     - 0.630 (slow)
     - 246
     - input605 311.9 fF
   * - gap 2.4 um, port cells kept in the hold pass
     - 0.630 / 0.291
     - 163
     - no pin over a limit
   * - ``repair_clock_tree -max_skew 0.25`` on the routed top
     - 0.706 (slow)
     - 163
     - the tree repair undid its round for core_clk; dropped
   * - tree built on the forecast (``flow/eq_top/cts_pre.tcl``)
     - 0.572 / 0.223
     - 152
     - shift hold +0.004 ns
   * - partition clock lag 0.15 ns (0.2 before)
     - 0.406 / 0.156
     - 198
     - shift hold -0.024 ns at scan_in[0]
   * - scan inputs' hold minimum -0.25 ns in flow (released)
     - 0.470 / 0.175
     - 152
     - shift hold +0.042 ns

The tree is now built on estimates that foretell the extraction
(``set_extraction_rules_file -flow`` with the slow rules before the tree).
The stream flops then lie within the top's own spread (2.936 to 3.220 ns),
and the latest sinks were u_part0's flops, 0.17 ns after the other three
partitions': at a lag of 0.2 ns its clock pin took two ``sg13g2_buf_1``
(0.244 ns) where the others took one (0.162 ns). At 0.15 ns every partition
takes one. That layout failed shift hold at the fast corner by 0.024 ns, from
scan_in[0] to the sample FIFO's input register, whose clock follows the mean
of all registers by 0.19 ns in shift. In the flow's mode the scan inputs'
hold minimum is now -0.25 ns, as the west inputs' is for the same registers,
so that hold repair pads them for shift; the flow's report then gives
+0.042 ns there.

Global routing leaves 152 tracks of overflow on the released layout, most of
it along the channel under the context SRAM and at the south-west
partition's north edge, against 5 on release 2.4's layout; detailed routing
is clean (0 violations).

Clock select
------------

Round r25 (``flow/eq_top/clock_select_round.sh``) ran on sign-off's
extraction of the released layout with the sample mux's sizes alone and found
31 sets that pass in whole picoseconds. ``flow/eq_top/clock_select_measure.sh``
applied the ranked sets in three build folders side by side:

.. list-table:: Measured sets, fall minus rise in whole (exact) picoseconds, slow / fast
   :header-rows: 1

   * - Set
     - core_clk H (bound 0 to 1)
     - cfg_clk_o (bound -1 to 1)
     - Room on the insertions
   * - rank 1 (pair259)
     - +1 / +1 (+0.6 / +1.0)
     - -2 / -1 (-1.7 / +1.0)
     - 4 ps
   * - rank 2 (pair1364)
     - +2 / +1 (-0.3 / +1.0)
     - +1 / -1 (-1.0 / +0.5)
     - 11 ps
   * - rank 3 (pair1378)
     - +1 / +1 (+1.2 / +1.6)
     - -3 / +2 (-1.7 / +0.9)
     - 10 ps
   * - rank 4 (pair1374), released
     - +1 / 0 (+0.8 / +1.5)
     - -1 / 0 (-0.1 / +0.8)
     - 9 ps
   * - rank 5 (pair825)
     - +5 / +2
     - 0 / +4
     - 10 ps
   * - rank 6 (pair1362)
     - +1 / 0 (+0.7 / +1.5)
     - 0 / 0 (+1.2 / +1.6)
     - 9 ps
   * - rank 8 (pair1386) and rank 11 (pair1865)
     - +3 / 0 and +3 / +2
     - +3 / +4 and +2 / +3
     - 13 and 12 ps

Each folder measured every third rank; the third folder was stopped at rank
14 once ranks 4 and 6 had passed, so ranks 7, 9, 10 and 12 to 15 were not
measured. The timed switch run passed both corners on the layouts of ranks 4
and 6,
whose route checks gave the same slacks (setup +0.379 ns, hold +0.048 ns in
shift at the fast corner); rank 4 is released, as the first in rank order::

   slow core_clk high 4.007 low 4.006 smp_clk high 5.341 low 5.343 cfg_clk_o 8.012 bursts 16 bench PASS
   fast core_clk high 4.006 low 4.007 smp_clk high 5.343 low 5.341 cfg_clk_o 8.013 bursts 16 bench PASS

The committed flow gives the same sized layout as the measurement
(``sized.def`` equal apart from its date line).

Run
---

The trials ran in worktree build folders at 8 threads, each from the
release's flow with the changes in the table, and the released layout was
built with ``make layout THREADS=8`` in the working build folder; the
partition's stages were rebuilt from a clean folder, and its sign-off
figures equal release 2.4's (setup +0.184 ns, hold +0.063 ns, 14.89 mW). On commit c432263 the partition's
sign-off (``signoff run signoff/eq_part.toml --record -j 12``) and then the
top's (``-j 11``) ran, with ``make checks``, ``make switch-sim-gates``,
``make handoff`` and ``make routed-picture`` on the same databases::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals
   SIGNOFF OPEN eq_top (not signed off): 27 passed; open: mutants, levels, goals
   PASS  electrical   28 of 28 items passed, 102 s
   PASS  drc          3 of 3 items passed, 1491 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4
     - Release 2.5
   * - setup, eq_part / eq_top (ns)
     - +0.184 / +0.310
     - +0.184 / +0.329
   * - hold, fast (ns)
     - +0.063 / +0.034
     - +0.063 / +0.024 (shift, the sample FIFO's read pointer into its synchronizer)
   * - burst cycles N / H
     - 6,196 / 6,856
     - 6,196 / 6,856
   * - IR drop, eq_part / eq_top (VDD)
     - 0.072% / 0.339%
     - 0.072% / 0.435%
   * - power at the top (mW)
     - 75.37
     - 75.48
   * - top utilization at the floorplan
     - 63.4%
     - 63.6%
   * - global-route overflow at the top (tracks)
     - 5
     - 152
   * - scan_clk spread in shift, slow / fast (ns)
     - 0.385 / 0.160
     - 0.470 / 0.175
   * - modes H and N apart, slow / fast (ns)
     - 0.057 / 0.021
     - 0.053 / 0.021
   * - timed switch run, slow / fast
     - pass / pass
     - pass / pass (core_clk 4.007 / 4.006 ns, cfg_clk_o 8.012 / 8.013 ns)
   * - project checks
     - 168 of 168
     - scan 32/32, reset 10/10, reset phases 15/15, equivalence 2/2, clock
       61/61, flat 24/24, utilization 10/10, route 14/14 (setup +0.379,
       hold +0.048 ns)
   * - hand-off arc check
     - 18 of 18 (worst optimism 2.9 ps)
     - 14 of 18 (worst optimism 1.9 ps; cfg_rst_n setup 0.066 to 0.088 ns pessimistic in four views)
   * - sign-off
     - OPEN (28 passed) / FAIL (25 passed; drc, electrical)
     - OPEN (28 passed) / OPEN (27 passed)

The excerpts of both sign-off reports are ``runs/signoff_2_5_eq_part.txt``
and ``runs/signoff_2_5_eq_top.txt``, written by ``runs/signoff_excerpt.py``,
and the clock table of this layout is :doc:`clock_insertion`.

A clean clone of commit 67ed7a9 (this record's commit, whose layout and
settings are those of c432263) with an empty HOME passed ``.ci/run``, 13 of
13 steps in 936 s on the machine's 15 cores, beside the hand-off and slack
runs of the port-wire trial (see What stays open).

What stays open
---------------

- Global routing leaves 152 tracks of overflow at the top against none
  (release 2.4: 5), along the channel under the context SRAM and at the
  south-west partition's north edge; detailed routing is clean. The channel
  is 1.4 um lower than release 2.4's, and release 2.4's trials showed the
  figure moving between 4 and 422 tracks for small changes of the SRAM
  gap, the density and the pin halo; no trial of this release aimed at it.
- scan_clk's spread in shift is 0.470 ns at the slow corner against 0.5 ns,
  30 ps inside the limit (release 2.4: 0.385 ns).
- Shift hold at the fast corner is +0.024 ns at sign-off, the least room of
  any mode (release 2.4: +0.034 ns).
- The hand-off's arc check passes 14 of 18 views (``make handoff``). In the
  top's views at the typical and fast corners of func_h and func_n, the
  setup arc of cfg_rst_n's rise against core_clk_h is 0.0875, 0.0661, 0.0879
  and 0.0659 ns more pessimistic than the flat timing, against a bound of
  0.05 ns; every other arc is within 1.9 ps optimistic and 0.05 ns
  pessimistic. The repair after the clock tree put a hold delay cell
  (``hold7930``, ``sg13g2_dlygate4sd3_1``, 0.38 ns at the typical corner)
  on the wire between cfg_rst_n and its port buffer, and the failing arc
  runs through it. At those corners the flat timing takes the port's input
  edge as ideal (its SDC drops the slow library's driving cell; the path
  shows a 0.6 ps edge at the pin); how the view's model comes to read the
  arc 0.07 to 0.09 ns longer was not traced, so the cause is not known. A
  trial that kept the wires between the ports and their buffers free of new
  cells from global routing on (214 wires) left ``hold7930`` in place, since
  it comes before global routing, read the same arc 0.143 ns pessimistic at
  the slow corner as well, and failed shift removal at the fast corner by
  0.008 ns (smp_rst_n) in sign-off's slack check; it was dropped.
- The top's mutant check, at 25 of 30 against 26 (run "Release 2.4", Locked
  testbench), and the die goals, as before.
