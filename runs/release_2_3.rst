Release 2.3
===========

Release 2.3 lays out the top once with the three mends of run "Release 2.3's
RTL" and a faster subtraction in mode_ctrl that its first layout needed. The
partition's RTL, outline and flow are unchanged, and its layout is
byte-identical to release 2.2's (the same DEF; only the GDS's timestamp
differs). Sign-off gave SIGNOFF OPEN at both levels, 24 checks passed at each, open
the die goals, the locked testbench's reset and scan runs in bench and
gatesim with the coverage and mutant checks that need them, and the top's
levels check. The hand-off's arc check passes 18 of 18, the timed switch run
passes its fast corner and misses the slow one by 3 ps, and the clock report
misses the scan_clk spread in shift and the modes' insertion spread (see Run
and What stays open).

Release summary
---------------

**Release 2.3 is commit e3d625b.** It mends three faults of the top that release 2.2 showed at its ports, a read of slot_sched's registers one cycle late, a joint core and cfg reset that cut core_clk and cfg_clk_o pulses short, and AXI readys that fell between cfg_clk edges (run "Release 2.3's RTL"), lays the top out once with them, and corrects the hand-off's arc check. The partition, ports, modes, locked testbench, outline and die goals are unchanged. Sign-off of both levels with ``--record``, ``make checks``, ``make handoff`` and ``make switch-sim-gates`` ran on that commit (see Run): **SIGNOFF OPEN at both levels**, 24 checks passed at each, open the die goals, the four locked-testbench runs in bench and gatesim with the coverage and mutant checks that need them, and the top's levels check, which follows the partition's verdict. The hand-off's arc check passes 18 of 18, and the timed switch run passes its fast corner. It is **not signed off**. Beside the die goals, the locked top-level testbench's AXI master requires the readys low at the first cfg_clk_o edge after core_rst_n, which release 2.3's synchronous readys cannot meet, so four of its runs fail and sign-off's bench, gatesim, coverage and mutant checks stand open at both levels. The timed mode switch run now passes the fast corner and misses the slow one by 3 ps (core_clk high 4.003 ns), the clock report gives scan_clk 0.653 ns of spread in shift and modes H and N 0.293 ns apart, and global routing leaves 202 tracks of overflow at the top (detailed routing clean). Release 2.4 takes these up.

**Release 1.2 (commit 32cfb38) stays the last signed-off hand-off**, with SIGNOFF PASS at every level (run "Release 1.2"). Release 2.3 replaces release 2.2 as the area-recovered design; its function is release 2.2's with the faults mended.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.3 (e3d625b)
     - Met
     - Run
   * - Read of slot_sched's registers
     - RVALID at the third cfg_clk edge after AR, as for every register
     - 280 transfers to 35 addresses in both modes, each at the third edge; 36 reads at the fourth on release 2.2
     - yes
     - Release 2.3's RTL
   * - Joint core and cfg reset in a handover
     - no core_clk or smp_clk pulse under 4.006 ns, no cfg_clk_o phase under 8.0115 ns, enables never both high
     - 405 joint resets, none; release 2.2: 20 errors (core_clk low 1.158 ns, cfg_clk high 5.164 ns)
     - yes
     - Release 2.3's RTL
   * - AXI outputs under core_rst_n
     - change only at cfg_clk edges; readys low from one of the next three edges; transfers taken before then ended with SLVERR
     - 336 core resets, no change between edges, readys closed by the third edge, 256 transfers ended with SLVERR; release 2.2: 149 changes between edges. The locked testbench's AXI master wants the readys low at the first edge, so its reset_core, reset_smp, reset_cfg and scan runs fail
     - yes in the unit bench; the locked testbench's check stays open (``signoff/pending``)
     - Release 2.3's RTL
   * - Timed switch runs
     - both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.0115 ns
     - fast: pass (core_clk 4.007 / 4.006, cfg_clk_o 8.013 ns); slow: core_clk high 4.003 ns, 3 ps short (cfg_clk_o 8.013 ns)
     - no, slow corner by 3 ps
     - Release 2.3 (Clock select)
   * - scan_clk spread in shift
     - 0.5 ns, slow and fast
     - 0.653 ns slow, 0.306 ns fast; cause analysed, not mended
     - no
     - Release 2.3 (scan_clk in shift)
   * - Hand-off arc check
     - 18 of 18
     - 18 of 18 (worst optimism 2.2 ps)
     - yes
     - Release 2.3 (Hand-off)
   * - Sign-off, every mode and corner
     - open at most on the die goals
     - SIGNOFF OPEN at both levels, 24 checks passed each; open the die goals, bench (14 of 18 items at the top, 10 of 14 in the partition) and gatesim (14 of 22 at each) on the locked testbench's reset and scan runs, coverage and mutants, which cannot run, and the top's levels check
     - no
     - Release 2.3
   * - Setup and hold
     - no negative slack
     - setup +0.184 ns (eq_part), +0.143 ns (eq_top); hold +0.063 and +0.038 ns (fast)
     - yes
     - Release 2.3
   * - Project checks
     - scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report
     - scan 32/32, reset 10/10, reset phases 15 open (``signoff/pending``), equivalence 2/2, flat timing 24/24, utilization 10/10, route check 14/14, clock report 59/61 (scan_clk in shift 0.653 ns; modes H and N 0.293 ns apart against 0.2 ns)
     - no, the clock report and the listed reset phases
     - Release 2.3
   * - Top utilization at the floorplan
     - 64% of its own area within one point
     - 64.0%; partition 62.0%
     - yes
     - Release 2.3
   * - Global-route overflow
     - none at either level
     - 0 (eq_part), 202 tracks (eq_top, mostly Metal3 where the west arm meets the crossing); detailed routing clean
     - no, top
     - Release 2.3
   * - IR drop, DRC, LVS
     - 1.5%; clean with the extra rules
     - 0.072% and 0.426%; DRC (main and extra rules) and LVS clean at both levels
     - yes
     - Release 2.3
   * - Die
     - chip plan 1.45e6 and 6.7e6 um2
     - 1.552e6 and 7.080e6 um2, unchanged
     - no
     - Release 2.3; ``signoff/pending``
   * - Power
     - typical corner, workload activity
     - 75.49 mW at the top (release 2.2: 74.77), 14.89 mW per partition; burst cycles 6,196 (N) and 6,856 (H) against 6,500 and 7,349
     - reported
     - Release 2.3
   * - CI
     - about 30 minutes
     - a clean clone of e3d625b with an empty HOME passed 13 of 13 steps in 1,080 s with ``CI_CORES=4`` beside a sign-off run
     - yes
     - Release 2.3 (Run)

Changes from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL, for three faults of the top that release 2.2 showed at its ports (run "Release 2.3's RTL"); the partition's RTL is unchanged. A read of a register kept in slot_sched answers at the third cfg_clk edge after AR again, like every other register, because slot_sched's read word has no reset and the register file acknowledges in the executing cycle. Core and cfg resets asserted together no longer clear the selects at once: the clear waits for ten core_clk_n edges of the joint reset, longer than any handover, so each mux first hands back to mode N as under a core reset alone. The AXI readys are gated with a cfg_clk register (``front_up``) in place of the reset synchronizer ``u_core_on``, so every AXI output changes only at cfg_clk edges while cfg_rst_n is high, and the readys fall at the second or third edge after core_rst_n. mode_ctrl subtracts frame numbers through a prefix tree, because the first layout of the new RTL missed setup by 0.527 ns on that path. ``tests/top_units/release_2_2_faults.sh`` runs the top-unit benches on release 2.2's RTL and requires each fault bench to fail there; ``release_2_1_faults.sh`` still passes on release 2.1's.
- The interface's Resets section says when the readys fall after core_rst_n, as the AXI4-Lite protocol allows, and top units gives the three-cycle read for every register again, the select clear and the new crossings.
- The top's sign-off crossing entries name, for each reset, the synchronizers that it may reach, and the select clear has entries of its own. The constraints bound the select clear as a crossing without a removal check, which the clk_ctrl unit bench's assertion supports.
- The partition's synthesis key holds only the partition's own sources, so a change in the top's units leaves the partition's layout and its sign-off as they are.
- The hand-off arc check times the netlist with its antenna diodes, from zero input delay, with the inputs that a mode holds constant disabled and the paths from inputs to outputs cut, because on release 2.2's views each of its five misses was the check's own (see Hand-off).

Layout
------

The first layout of the mended RTL routed clean, but sign-off's slack step
read setup at -0.527 ns (func_h, slow corner, 34 endpoints), from
``u_mode_ctrl.frame[1]`` to ``u_mode_ctrl.switch_frame[2]``. The path
rippled the borrow of ``mode_frame - frame`` through 16 bits of
``sg13g2_a22oi_1`` and ``sg13g2_o21ai_1`` cells, about 5 ns of its 7.3 ns of
logic, in the crowded north arm. The flow's routed repair saw the path at
-0.861 ns on its slow extraction and kept only its first round (-0.855 ns),
because each further round lost more slack than it won. mode_ctrl now takes
the difference through four prefix levels of borrows (``frame_distance``),
which is the same function, and the next layout, with the same settings,
gave setup +0.184 ns and hold +0.032 ns at sign-off's slack step.

::

   before: fail setup/func_h/slow_1p08V_125C: -0.52687 ns (at least 0), u_mode_ctrl.frame[1]$_DFFE_PP0P_/Q to u_mode_ctrl.switch_frame[2]$_DFFE_PP0P_/D; 34 of 10762 endpoints miss, by 9.771 ns in all
   after:  PASS  slack        90 of 90 items passed (setup_slack_ns=0.18422 hold_slack_ns=0.031938)

The flow gives the same placement and routing at 8 and 10 threads
(``placed.def`` and ``5_3_fillcell.odb`` byte-identical). The top's final global-route table shows 202 tracks of overflow on 189 gcell
edges, 104 of its 132 congested edges on Metal3, most of them where the west
arm meets the crossing (release 2.2: 5 tracks); the partition's shows none,
and detailed routing is clean at both levels. The layout before mode_ctrl's
change had 9 tracks, so the placement of the same settings moved the
congestion, and no layout was tried against it.

Clock select
------------

Rounds e1 and e2 ran on the first layout, which missed setup, and were
dropped with it. On the released layout, round e3 started from the sample
mux's sizes alone (``flow/eq_top/clock_select_base.tsv``) and found 574 sets
that pass on its extraction, and round e4 searched again on the layout of
e3's eighth set. Each set was applied, extracted and timed on its own layout
(``flow/eq_top/clock_select_measure.sh``, three build folders side by side),
15 of e3 and 5 of e4, and none passed in whole picoseconds: the measured
cfg_clk_o sum at the slow corner came out 2 to 4 ps under the prediction in
most of them, because the sizing stage reroutes the changed nets.

.. list-table:: Nearest sets, fall minus rise in whole (exact) picoseconds
   :header-rows: 1

   * - Set
     - core_clk H, slow / fast (bound 0 to 1)
     - cfg_clk_o, slow / fast (bound -1 to 1)
     - Room on the insertions
   * - e3 rank 1
     - +1 / +1 (+1.5 / +1.3)
     - -2 / -1 (-3.4 / -0.3)
     - -22 ps
   * - e3 rank 12, released
     - 0 / 0 (-0.1 / +0.7)
     - -3 / -1 (-3.9 / +0.0)
     - 11 ps
   * - e3 rank 13
     - +2 / +2 (+1.5 / +2.1)
     - -1 / 0 (-2.4 / +0.1)
     - -16 ps

The first set moves an insertion 22 ps past the search's room, so the table
takes the twelfth. Its shorter cfg_clk chain then brought the AXI registers'
scan_clk earlier in shift, and the flow's final timing read s_axi_rdata[27]
13 ps short of hold at the port at the fast corner, which the route check
and sign-off would fail. Weaker port buffers (``sg13g2_buf_1``) on eleven
outputs still left -0.012 ns, so the thirteen AXI outputs with the least hold
take ``sg13g2_dlygate4sd1_1`` there, which drives like ``sg13g2_buf_1``
(shift fast hold +0.001 ns in the flow). That swap moved 1,020 cells in the
stage's legalization, and the timed switch run on the released layout, with
sign-off's parasitics, gave:

::

   slow core_clk high 4.003 low 4.010 smp_clk high 5.337 low 5.347 cfg_clk_o 8.013 bursts 16 bench PASS
   FAIL switch slow: simulator exit 1, core_clk pulses
   fast core_clk high 4.007 low 4.006 smp_clk high 5.340 low 5.344 cfg_clk_o 8.013 bursts 16 bench PASS
   PASS switch fast: bursts exact, no mux output pulse under 4.006 ns

The fast corner, which release 2.2 missed, passes, and the slow corner misses
by 3 ps on core_clk's high phase. The output buffers belong in the round's
base table before the next round, so that the sets are measured with them.

scan_clk in shift
-----------------

On release 2.2's layout scan_clk spread 0.557 ns (slow) and 0.232 ns (fast)
over the block in shift. In shift the core tree sits 0.039 ns (slow) behind
its func_h arrivals at every sink, so the spread is core_clk's own. Its
latest sinks were the nine flops of one sample-steering stream
(``u_smp_steer.g_stream[22].state``, 3.555 to 3.570 ns), behind that
stream's clock gate: the 64 stream groups of release 2.2 were spread over
300 to 900 um of the west arm (about 250 um in release 2.1), and the tree
builder drove each from its gate over those wires with small buffers.
Without the 576 stream flops the spread was 0.413 ns. Sizing every buffer
behind a top clock gate up to ``sg13g2_buf_8`` brought release 2.2's layout
only to 0.514 ns, because the rest is wire length, so that change was not
taken. On release 2.3's layout the clock report gives 0.653 ns (slow) and 0.306 ns
(fast), against 0.419 ns on the layout with the sample mux's sizes alone.
The latest sinks are again stream flops (``u_smp_steer.g_stream[32]``,
``[36]``, ``[33]``, ``[0]``, ``[46]``, 3.63 to 3.665 ns against a mean of
3.269 ns), so the cause is the same; the sizing stage's moves of 1,020 cells
added to it. The mend, placing each stream's clock gate and its nine flops
together, is not made. The same report gives modes H and N 0.293 ns apart in
core_clk's mean insertion at the slow corner against 0.2 ns (0.307 ns with
the sample mux's sizes alone), because the two generators' paths to the
merge gate differ by more than the 50 ps of room that the search allows on
each insertion.

Hand-off
--------

On release 2.2's views the arc check passed 13 of 18. Each miss was the
check's own:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change to the check
   * - scan_out[3] clock-to-output 10.0 and 10.2 ps optimistic in the top's
       slow func_h and func_n views
     - the check timed the netlist without antenna diodes, so 4,197 nodes of
       the SPEF were dropped (OpenSTA warnings 1648 and 1650); the net behind
       u_part3/scan_out[3] read 0.0951 pF against the layout's 0.0969 pF
     - time the netlist with its physical cells, and fail on any SPEF node
       that it lacks
   * - 13 arcs on one side only in the top's three shift views
     - the worst path to each ready was the test-mode feedthrough from
       core_rst_n through ``u_core_on``'s bypass, which the comparison drops,
       so the register arcs were not reported
     - set the paths from inputs to outputs false while the ports are
       reported
   * - core_rst_n setup rise in shift slow, 25 ps optimistic (not reported
       before, hidden by the one-sided arcs)
     - OpenSTA 3.1.0 merges the slew of a mux select held by case analysis
       into the mux output (22.5 ps on this reset path)
     - disable the inputs that the mode holds constant before anything is
       timed

The input delays are also set to zero in the check's SDC, since the reports
carry four significant digits. No bound changed. On release 2.2's data the
changed check passed 18 of 18 (worst optimism 1.8 ps), the logic netlist put
back in its place failed it ("4197 parasitics of the extraction are not
in ..."), and the new script with the old port timing failed shift slow with
7 one-sided arcs. On release 2.3's views ``make handoff`` passes 18 of 18; the most
optimistic arc is 2.2 ps (scan_out[2] clock-to-output in the top's slow
func_n view) and the most pessimistic 14.7 ps (s_axi_wdata[18] hold).

Run
---

The layouts were built in the working build folder with ``make layout
THREADS=8``; the partition's stages, now keyed by its own sources, kept the
layout built for the first top layout of this release. On commit e3d625b the
partition's sign-off (``signoff run signoff/eq_part.toml --record -j 8``)
and then the top's (``-j 13``) ran, with ``make checks``, ``make handoff``,
``make switch-sim-gates`` and ``make routed-picture`` on the same databases.
A first top run beside the partition's was stopped, because its LVS and DRC
read the partition's report while that run had emptied its folder. A clean
clone of e3d625b with an empty HOME ran ``.ci/run`` with ``CI_CORES=4``
beside the top's sign-off and passed 13 of 13 steps in 1,080 s.

::

   SIGNOFF OPEN eq_part (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals
   SIGNOFF OPEN eq_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - setup, eq_part / eq_top (ns)
     - +0.184 / +0.214
     - +0.184 / +0.143
   * - hold, fast (ns)
     - +0.063 / +0.053
     - +0.063 / +0.038
   * - burst cycles N / H
     - 6,187 / 6,874
     - 6,196 / 6,856
   * - IR drop, eq_part / eq_top
     - 0.072% / 0.413%
     - 0.072% / 0.426%
   * - power at the top (mW)
     - 74.77
     - 75.49
   * - top utilization at the floorplan
     - 63.7%
     - 64.0%
   * - global-route overflow at the top (tracks)
     - 5
     - 202
   * - project checks
     - scan 32/32, reset 10/10 and 15/15, equivalence 2/2, flat 24/24,
       utilization 10/10, route 14/14, clock 60/61
     - scan 32/32, reset 10/10, reset phases 15 open, equivalence 2/2, flat
       24/24, utilization 10/10, route 14/14 (setup +0.147, hold +0.001 ns),
       clock 59/61
   * - hand-off arc check
     - 13 of 18
     - 18 of 18
   * - timed switch run, slow / fast
     - pass / core_clk low 4.005 ns
     - core_clk high 4.003 ns / pass

The excerpts of both sign-off reports are ``runs/signoff_2_3_eq_part.txt``
and ``runs/signoff_2_3_eq_top.txt``, written by ``runs/signoff_excerpt.py``,
and the clock table of this layout is :doc:`clock_insertion`.

What stays open
---------------

- The locked top-level testbench's AXI master requires s_axi_awready,
  s_axi_wready and s_axi_arready low at every cfg_clk_o edge while core_rst_n
  is low. Release 2.3's readys fall at the second or third cfg_clk edge after
  core_rst_n, as the AXI4-Lite protocol and the interface ask, so its
  reset_core, reset_smp, reset_cfg and scan runs stop at their first core
  reset. Sign-off's bench and gatesim items of those runs, and the coverage
  and mutant checks, which need every run to pass, stay open at both levels,
  and so do the project's reset phase runs, all listed in
  ``signoff/pending`` while the testbench is held fixed.
- The timed switch run misses the slow corner by 3 ps on core_clk's high
  phase; no measured size set passed, and the released set's port delay
  cells moved the pulses after it was measured.
- scan_clk spreads 0.653 ns in shift (slow), from the stream flops' clock
  gates along the west arm; the placement fix is not made.
- Modes H and N lie 0.293 ns apart in core_clk's mean insertion (slow)
  against 0.2 ns.
- Global routing leaves 202 tracks of overflow at the top, detailed routing
  clean.
- The die goals, as before.
