Release 2.4
===========

Release 2.4 signs off release 2.3's RTL against the corrected locked
testbench and lays out the top once more, to win back the mode switch
pulses, the scan_clk spread in shift, the modes' insertion spread and the
global-route overflow that release 2.3's layout lost. The RTL, the partition's
layout, the ports, the modes, the outline and the die goals are unchanged.

Sign-off ran on commit 9fe42cf. The partition gave SIGNOFF OPEN with 28
checks passed, open only its die goal. The top gave SIGNOFF FAIL with 25
passed: its DRC and electrical checks failed on two faults of this layout
(see Run and What stays open), its mutant check stays open at 25 of 30, and
its levels and die goal are open as before. The timed switch runs pass both
corners, the clock report passes every item, global routing leaves 5 tracks
of overflow, and the hand-off's arc check passes 18 of 18.

Locked testbench
----------------

The locked testbench's AXI master now lets the readys stay high for the
first three cfg_clk_o edges after core_rst_n falls and requires SLVERR for a
transfer taken while core_rst_n is low. On release 2.3's RTL, with the new
file, sign-off's bench, coverage and mutant checks ran at both levels
(``make signoff-function-eq_part`` and ``-eq_top``), and the reset phase runs
passed on five seeds each (15 of 15). The runs reset_core, reset_smp,
reset_cfg and scan pass at both levels, so their pending rows went::

   FAIL  bench        14 of 18 items passed, 131 s
           fail pending/run/test=reset_core: nothing fails under the pending row eq_part:bench:run/test=reset_core: remove the row

The partition's mutant check passes with the survivors of release 2.2, two
of them equivalent and one killed by trellis_tb. The top's draw changed with
release 2.3's new expressions, and the locked testbench catches 25 of its
30 mutants against 26::

   FAIL  mutants      1 of 3 items passed, 1097 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 13 (all): rtl/smp_fifo.sv:139: u_smp_fifo.store is never reset
           note: survivor 14 (all): rtl/traceback.sv:72: u_part0.u_engine0.u_seq_est.u_traceback.read_left_q stuck at 1
           note: survivor 19 (all): rtl/sample_window.sv:50: u_part1.u_engine0.u_front.u_derotator.sample[2] inverted in 'window[e] <= sample;' ...
           note: survivor 23 (all): rtl/sync_2ff.sv:14: u_clk_ctrl.u_select_clear_sync.meta inverted
           note: survivor 25 (all): rtl/axi_front.sv:177: '!read_done' stuck at 0, in the logic of u_axi_regs.u_front.read_cut

Survivors 23 and 25 act only when core_rst_n and cfg_rst_n are asserted
together after power-up, or when an AXI transfer is taken while core_rst_n
is asserted with its response held until the core is back. The locked
testbench does neither: its core resets come with no AXI traffic, and its
joint reset is the one at power-up, where the selects start cleared in a
zero-start simulation. Each mutant was run in sign-off's mutant build with
other tests and seeds: the read cut with reset_core, reset_smp and reset_cfg
at seeds 2 to 7, and survivors 14 and 19 with workload, n_mixed, h_mixed,
load_n, backpressure and switch at seeds 2 and 3. No run failed.

The AXI unit bench has a new case (``+case=cut``) that takes a write and a
read in a core reset, before the readys fall, and holds BREADY and RREADY low
until the front end has seen the core up again for eight cycles. In 240
trials in both modes each transfer must end once with SLVERR and reach the
core never. With the read cut never set it fails 110 trials (a held read
passed to the core and answered with OKAY), and with the write cut never set
120 (a cut write applied to REF_STREAM). ``tests/top_units/top_survivors.sh``
puts survivors 23 and 25, and the write cut, into a copy of the RTL and
requires the unit benches to fail on each::

   PASS survivors select_clear_sync: clk_ctrl fails 1 run(s) with the mutant in clk_ctrl.sv
   PASS survivors read_cut: axi_front fails 1 run(s) with the mutant in axi_front.sv
   PASS survivors write_cut: axi_front fails 2 run(s) with the mutant in axi_front.sv

Sign-off counts only the locked testbench, so the top's mutant check stays
open in ``signoff/pending`` while the testbench is held fixed. The release
fault scripts of releases 2.1 and 2.2 expect the new case to fail on both,
and it does.

Layout
------

Release 2.3's top had 202 tracks of global-route overflow, 104 of its 132
congested edges on Metal3. The congestion report puts every congested edge
in the west arm's channel under the context SRAM, at 7.2 um edges with 29
tracks and 30 used, along the whole SRAM. The SRAM fills 118.78 um of the
arm's 185.22 um above a channel of 60 um, its pins face down into it, and
every net between the SRAM, the cells beside it and the rest of the top runs
east along it. A count of the nets across x = 400 um in the arm gave 844:
239 of them from the sample steering's stream flops, which the placer had
spread into the channel (up to 900 um between the flops of one stream), and
155 from the SRAM's pin registers. The stream flops filled the channel
because the arm east of the SRAM stood at 75% density.

The trials below were judged at global routing, each on the flow of this
release with one setting changed, and the promising ones were routed and
timed. Confining the stream flops to a region east of the SRAM, or capping
the channel's density, pushed the displaced logic into the channel's mouth
and made the overflow far worse. Moving the SRAM up against the partition
above widened the channel and helped most, and with it the placement
density and the SRAM pin halo mattered in ways that the tables show: small
changes moved the overflow by tens of tracks either way.

.. list-table:: Global-route overflow of the top, tracks
   :header-rows: 1

   * - Change against release 2.3's flow
     - Overflow
   * - none (release 2.3)
     - 202
   * - stream groups gathered
     - 269
   * - stream region 300 or 420 um wide east of the SRAM
     - route failed (430% and 728% at the mouth)
   * - channel density at most 50% or 35%
     - 1,023 and 1,489
   * - SRAM 2 um under the partition (6 before), streams gathered
     - 39
   * - SRAM flush with the partition, streams gathered / free
     - 23 / 11
   * - flush, gathered, density 0.75 / 0.80 / 0.85
     - 46 / 8 / 43
   * - 2 um gap, gathered, density 0.80
     - 422
   * - 1 um gap, gathered, density 0.70 / 0.80
     - 57 / 21
   * - 1 um gap, gathered, density 0.80, pin halo 10 / 25 / 30 um (20 before)
     - 215 / 162 / 4
   * - as the last, leaf clusters at most 80 / 150 um
     - 5 / 5 (released: 150)

The SRAM cannot sit flush with the partition: its Metal2 reaches 0.025 um of
its north edge and the partition's Metal2 rail 0.145 um past its south edge,
so a 1 um gap keeps them 0.83 um apart. The floorplan check took any gap
under one halo as a sliver, and now passes a keep-out under two halos that
faces no signal pin (the old check fails on this floorplan with the same
message for both SRAMs).

scan_clk in shift
-----------------

In shift scan_clk runs through the core tree, so its spread over the block
is core_clk's own. On release 2.3's layout the latest sinks were the stream
flops behind their clock gates, up to 3.665 ns against a mean of 3.269 ns
(slow). The tree's own estimate had them balanced (mean 3.120 ns against
3.123 ns for the scheduler), and on the extraction the west arm's clock nets
carried about 1.7 times the estimated capacitance. One leaf net ran 1.4 mm
along the arm to five stream gates (0.318 pF), and each gate drove its nine
flops through a root and two leaf buffers.

Gathering each stream's gate and nine flops at their median after global
placement (``flow/eq_top/stream_groups.tcl``) brought the spread to 0.498 ns
on one layout and 0.623 ns on another, the far-west streams still last.
Taking the root buffer out behind each stream gate made it worse (1.174 ns),
and was dropped. Bounding the leaf clusters to 150 um
(``-sink_clustering_max_diameter``) splits the long leaf nets. On the
layout with the sample mux's sizes alone the clock report gives 0.385 ns
(slow) and 0.160 ns (fast); a bound of 80 um gave 0.707 ns on the same
placement, so the figure rests on this layout as much as on the setting.

Modes N and H
-------------

The select clear of release 2.3 put ten flops on core_clk_n, and the tree
builder then took the core mux's mode N gate in under a leaf of core_clk_n's
own tree, behind two ``sg13g2_buf_8``, while the mode H gate stayed on its
port's net. Mode N's path to the merge gate was 0.23 ns longer, and the modes'
mean insertions lay 0.293 ns apart (slow). After the tree, the mode N gate
now takes the core_clk_n port's net, as mode H's does
(``flow/eq_top/clock_taps.tcl``); the modes lie 0.059 ns (slow) and 0.021 ns
(fast) apart on the layout with the sample mux's sizes alone.

Clock select
------------

Release 2.3's size table was measured on its own layout and does not carry
over. On a trial layout of this release (the one without the bound on leaf
clusters) the timed switch run failed both corners with it, core_clk 4.005 ns
low and cfg_clk_o 8.008 ns at the fast corner. On the released placement its
thirteen AXI port delay cells, which release 2.3 needed for hold in shift,
moved 1,351 cells in the sizing stage's
legalization, and the flow's final timing then read setup at -0.121 ns
(func_h, slow) on mode_ctrl's frame compare, where the route repair had left
+0.391 ns. Without them this layout keeps shift hold at +0.021 ns in the
flow's final report, so the base of the new round holds the sample mux's
sizes alone.

Round r24 (``flow/eq_top/clock_select_round.sh``) ran on sign-off's
extraction of that layout and found 115 sets that pass in whole picoseconds.
``flow/eq_top/clock_select_measure.sh`` applied the best ranked sets, three
build folders side by side, and extracted and timed each on its own layout.
The sizing stage now moves 14 cells and routes 53 nets again.

.. list-table:: Measured sets, fall minus rise in whole (exact) picoseconds, slow / fast
   :header-rows: 1

   * - Set
     - core_clk H (bound 0 to 1)
     - cfg_clk_o (bound -1 to 1)
     - Room on the insertions
   * - rank 1 (pair38), released
     - +1 / +1 (+0.8 / +1.1)
     - -1 / 0 (-1.0 / -0.2)
     - 14 ps
   * - rank 2 (pair17)
     - +1 / +1 (+1.5 / +1.0)
     - +1 / +1 (-0.7 / +0.4)
     - 16 ps
   * - rank 3 (pair100)
     - +4 / +2
     - -8 / +1
     - -18 ps
   * - rank 6 (pair19)
     - +2 / +1
     - +2 / -3
     - 22 ps

The timed switch run passed both corners on the layouts of the first two
sets, and the first is released, because its route check kept more hold in
shift (+0.060 ns against +0.043 ns)::

   slow core_clk high 4.007 low 4.006 smp_clk high 5.338 low 5.346 cfg_clk_o 8.012 bursts 16 bench PASS
   PASS switch slow: bursts exact, no mux output pulse under 4.006 ns
   fast core_clk high 4.007 low 4.006 smp_clk high 5.343 low 5.341 cfg_clk_o 8.013 bursts 16 bench PASS
   PASS switch fast: bursts exact, no mux output pulse under 4.006 ns

A clean build of the committed files gives the same sized layout
(``sized.def`` equal apart from its date line).

Run
---

The layouts were built with ``make layout THREADS=8`` in the working build
folder; the partition's stages kept release 2.3's layout. The trials ran in
build folders of their own at 4 to 6 threads, and a build of the committed
flow gave the same placement as the trial it came from (the same slacks at
every stage, ``sized.def`` equal apart from its date). On commit 9fe42cf the
partition's sign-off (``signoff run signoff/eq_part.toml --record -j 4``)
and then the top's (``-j 11``) ran, with ``make checks``, ``make handoff``,
``make switch-sim-gates`` and ``make routed-picture`` on the same databases.
A clean clone of 0afaf76 (which differs from 9fe42cf only in CI's core
shares) with an empty HOME passed ``.ci/run`` with ``CI_CORES=4`` beside the
sign-off runs, 13 of 13 steps in 3,568 s; the mutant checks, which run again
now, took most of it on one core each. CI now gives the function checks most
of the cores.
A clean clone of 9fe42cf with an empty HOME then passed 13 of 13 steps in
807 s on the machine's 15 cores, beside a timed switch run.

::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals
   SIGNOFF FAIL eq_top (not signed off): 25 passed; failed: drc, electrical; open: mutants, levels, goals
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func_h/slow_1p08V_125C: 1 pins over; worst input608/X 321.9 fF (at most 300)
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 386 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2711.55, 1216.81) in eq_top, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - setup, eq_part / eq_top (ns)
     - +0.184 / +0.143
     - +0.184 / +0.310
   * - hold, fast (ns)
     - +0.063 / +0.038
     - +0.063 / +0.034
   * - burst cycles N / H
     - 6,196 / 6,856
     - 6,196 / 6,856
   * - IR drop, eq_part / eq_top
     - 0.072% / 0.426%
     - 0.072% / 0.339%
   * - power at the top (mW)
     - 75.49
     - 75.37
   * - top utilization at the floorplan
     - 64.0%
     - 63.4%
   * - global-route overflow at the top (tracks)
     - 202
     - 5
   * - scan_clk spread in shift, slow / fast (ns)
     - 0.653 / 0.306
     - 0.385 / 0.160
   * - modes H and N apart, slow / fast (ns)
     - 0.293 / 0.124
     - 0.057 / 0.021
   * - timed switch run, slow / fast
     - core_clk high 4.003 ns / pass
     - pass / pass
   * - project checks
     - 15 open (reset phases), clock 59/61
     - scan 32/32, reset 10/10, reset phases 15/15, equivalence 2/2, clock
       61/61, flat 24/24, utilization 10/10, route 14/14 (setup +0.344,
       hold +0.060 ns)
   * - hand-off arc check
     - 18 of 18
     - 18 of 18 (worst optimism 2.9 ps)
   * - sign-off
     - OPEN / OPEN, 24 passed each
     - OPEN (28 passed) / FAIL (25 passed; drc, electrical)

The excerpts of both sign-off reports are ``runs/signoff_2_4_eq_part.txt``
and ``runs/signoff_2_4_eq_top.txt``, written by ``runs/signoff_excerpt.py``,
and the clock table of this layout is :doc:`clock_insertion`.

What stays open
---------------

- The top's DRC fails rule NW.b1 386 times along the top edges of both
  SRAMs. The SRAM's NWell reaches its north edge and the partition's NWell
  its south edge (both GDS files, read in run "Release 2.5"), so the 1 um
  gap is 1 um of PWell against 1.8 um. The gap was chosen for the Metal1 and
  Metal2 shapes of the two layouts, and the NWells were not checked before
  sign-off. The mend is a gap of at least 1.8 um (``SRAM_NORTH_GAP``) and a
  new clock-select round on that layout (run "Release 2.5"). A run with
  the gap changed on the make command line was started and did not rebuild
  the floorplan, because the stage keys hash the settings files and not the
  command line, so no layout with the wider gap was measured.
- The top's electrical check finds the input buffer of smp_data[9]
  (``input608``, ``sg13g2_buf_1``) driving 321.9 fF at the slow corner
  against 300 fF. The west sample ports reach the sample FIFO along the
  channel under the context SRAM, and the repair after routing found no pin
  over its limit on its own extraction. Not mended.
- The top's mutant check, at 25 of 30 against 26 (see Locked testbench).
- Global routing leaves 5 tracks of overflow at the top, release 2.2's
  figure, against none; the trials show how much this figure moves with the
  placement (see Layout).
- The die goals, as before.
