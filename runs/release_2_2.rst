Release 2.2
===========

Release 2.2 mends five function faults and three reset crossings of the top
in the RTL (run "Release 2.2's RTL") and lays the top out again with them.
The partition's RTL, outline and flow are unchanged, and its layout is
byte-identical to that of the earlier commits of this release. The top
needed two layout changes to close timing and the clock-select sizing on the
new RTL. A clean clone gave SIGNOFF OPEN at both levels, open only on the die goals, and every project check passed but the clock report's scan_clk spread in shift; the timed switch run misses the fast corner by 1 ps and the hand-off arc check passes 13 of 18 views (see Run and What stays open).

Release summary
---------------

Release 2.2 is commit 7be9621. It mends five function faults and three reset crossings of the top that release 2.1 showed (run "Release 2.2's RTL"), with the partition, ports, modes, locked testbench, outline and die goals unchanged, and closes the documents' gaps that a reader of release 2.1 met. A clean clone, placed where sign-off finds the specification's lock folder, ran ``make layout THREADS=8``, sign-off of both levels with ``--record`` and ``make checks`` (see Run): **SIGNOFF OPEN at both levels, 28 checks passed at each, open only the die goals (and the top's levels check, which follows the partition's verdict)**. It is **not signed off**: beside the die goals, the timed mode switch run misses its pulse bound by 1 ps at the fast corner, the scan_clk spread in shift is 0.557 ns against 0.5 ns, and global routing leaves 5 tracks of overflow at the top (detailed routing clean). Release 2.3 takes these up.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.2 (7be9621)
     - Met
     - Run
   * - Five function faults mended, each with a test that fails on release 2.1
     - every burst judged against its own slot's deadline; a reloaded timer's first slot in the right buffer half; round-robin grants of waiting partitions; no short pulse at a core reset in a handover; no held AXI request run after a core reset
     - mended in the RTL; ``tests/top_units/release_2_1_faults.sh``: slot_sched 5 of 21 deadlines wrong, mode_ctrl 70 of 200 parities, out_arb 17 errors in 24 rounds, clk_ctrl 28 errors, axi_front 114 errors on release 2.1; all 12 top-unit runs pass on release 2.2
     - yes
     - Release 2.2's RTL
   * - Three reset crossings mended
     - no register cleared without a clock edge under registers of a running domain that sample it (AXI front end, FIFO read side, SRAM pins)
     - mended; axi_front 29,718 errors, smp_fifo 468 errors and sram_reset 32 of 40 resets failed on release 2.1; sign-off's crossing check with the narrowed reset entry fails on release 2.1's layout and passes on release 2.2's
     - yes, with the residual hazards listed below
     - Release 2.2's RTL; Release 2.2
   * - Sign-off, every mode and corner
     - open at most on the die goals
     - SIGNOFF OPEN at both levels, 28 checks passed each, open only the die goals (and the top's levels check)
     - yes
     - Release 2.2
   * - Setup and hold
     - no negative slack
     - setup +0.184 ns (eq_part), +0.214 ns (eq_top); hold +0.063 and +0.053 ns (fast)
     - yes
     - Release 2.2
   * - Top-level cases and burst cycles
     - every case exact; mode N within 6,500, mode H within 7,349
     - bench 18 of 18 items at the top and 14 of 14 in the partition, gatesim 22 of 22 at each level; 6,187 and 6,874
     - yes
     - Release 2.2
   * - Timed switch runs
     - both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.0115 ns
     - slow: pass (core_clk 4.007 / 4.006, cfg_clk_o 8.013 ns); fast: core_clk low 4.005 ns and cfg_clk_o 8.011 ns, 1 ps short, 16 bursts exact
     - no, fast corner by 1 ps
     - Release 2.2 (Clock select)
   * - Project checks
     - scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report
     - scan 32/32, reset 10/10 and 15/15, equivalence 2/2, flat timing 24/24, utilization 10/10, route check 14/14, clock report 60/61 (scan_clk in shift 0.557 ns against 0.5 ns, listed in ``signoff/pending``); hand-off arc check 13 of 18
     - no, scan_clk spread and the top's arc check
     - Release 2.2
   * - Top utilization at the floorplan
     - 64% of its own area within one point
     - 63.7% (release 2.1: 54.2%); partition 62.0%
     - yes
     - Release 2.2
   * - Global-route overflow
     - none at either level
     - 0 (eq_part), 5 tracks on Metal3 (eq_top); detailed routing clean
     - no, top
     - Release 2.2
   * - IR drop, DRC, LVS
     - 1.5%; clean with the extra rules
     - 0.072% and 0.413%; DRC (main and extra rules) and LVS clean at both levels
     - yes
     - Release 2.2
   * - Documents
     - the gaps and wrong statements of the specification, the README and the constraints chapter closed
     - interface, internal interfaces, plan, top units, constraints chapter and README corrected
     - yes
     - Release 2.2
   * - Die
     - chip plan 1.45e6 and 6.7e6 um2
     - 1.552e6 and 7.080e6 um2, unchanged
     - no
     - Release 2.2; ``signoff/pending``
   * - Power
     - typical corner, workload activity
     - 74.77 mW at the top (release 2.1: 74.98), 14.85 mW per partition
     - reported
     - Release 2.2
   * - CI
     - about 30 minutes
     - a clean clone of 7be9621 with an empty HOME passed 13 of 13 steps in 1,762 s with ``CI_CORES=6`` beside a sign-off run
     - yes
     - Release 2.2 (Run)

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL, for five function faults and three reset crossings of the top (run "Release 2.2's RTL"); the partition's RTL is unchanged. Each burst is judged against the deadline of its own slot start, which travels with the burst through its partition. A timer reload takes the parity that the reloading frame-start sample was given. The output arbiter keeps a request per waiting partition, so partitions are granted in turn. A clock mux's select changes only once synchronized copies of both enables show the mux settled, under a core reset too. The AXI front end ends every request that it holds with SLVERR when it sees the core down, the core reset reaches its cfg_clk registers only at clock edges, and a falling ready can no longer tear a held address or data word. The sample reset reaches core_clk as data and empties the FIFO's read side at core_clk edges. The context and log SRAMs' pin registers change only at core_clk edges. ``tests/top_units/release_2_1_faults.sh`` runs the top-unit benches on release 2.1's RTL and requires each of the eight fault benches to fail there.
- The top's sign-off crossing entry of scheme "reset" no longer lists the synchronized sample reset, which is now a synchroniser crossing into ``u_smp_fifo.u_read_live``; with it, the crossing check fails on release 2.1's layout and passes on release 2.2's. The reasons of the select and synchroniser entries say that a select holds through each handover.
- Layout: the top's repair after the clock tree keeps 0.5 ns in hand and the routed repair 0.3 ns, with more area to spend, because the first layouts of the new RTL left the FIFO's word into the steering's stream states at -0.40 ns at sign-off. The cfg_clk delay chain takes the shorter delay cells, because no clock-select set came within 1 ps on a chain of two of the longest. The sizing search models the cfg group's sets on a numpy grid, so that a chain of seven cells is searched in seconds.
- Documents: the interface, the internal interfaces, the plan, the top units chapter, the constraints chapter and the README close the gaps and wrong statements that a reader of release 2.1 met (MODE's reset value and stored bits, the FIFO's first sample after smp_rst_n, where BURST_CYCLES starts, undefined bits, the pulse bound after power-up, the unloaded timer, slot length and FRAME_SLOTS writes in a running slot, the outline settings, scan_in's budget), and the comment above the top's Metal3 share names the setting that the flow uses.

Layout
------

The first layouts of the new RTL routed, but sign-off's slack step read
setup at -0.40 ns (func_h, slow corner, 21 endpoints). The path runs from the
sample FIFO's output word through the steering's stream decode into a
stream's state register, and a ``sg13g2_a22oi_1`` drove 350 um of the
horizontal arm with a slew of 1.39 ns. The flow's routed repair saw the path
at -0.46 ns on its own extraction and stopped at -0.25 ns, because each
further step gained less slack than it cost in area at its default weight.
The top's flow now repairs after the tree with 0.5 ns in hand and after
routing with 0.3 ns and more area to spend (``flow/eq_top/config.mk``,
Repair after routing). On that layout sign-off's slack step gave setup
+0.216 ns and hold +0.061 ns.

::

   before: fail setup/func_h/slow_1p08V_125C: -0.40157 ns (at least 0), u_smp_fifo.out_data[22]$_DFFE_PP0P_/Q to u_smp_steer.g_stream[50].state[0]$_DFF_PP0_/D; 21 of 10755 endpoints miss
   after:  PASS  slack        90 of 90 items passed

The top's final global-route table shows 5 tracks of overflow on Metal3
(release 2.1: 5, on Metal2 and Metal4); the partition's shows none, and
detailed routing is clean at both levels.

Clock select
------------

The tree stage first built the cfg_clk delay chain from two of the longest
delay cells and a buffer. Its cfg_clk_o pulse came out 34 ps (slow) and 20 ps
(fast) from even, and round c1 found no cfg set within 1 ps at both corners:
every size of a long cell that moves the fast corner's sum moved the
insertion by about 300 ps, far outside the 50 ps that the search allows. The
chain now takes the shorter ``sg13g2_dlygate4sd1_1`` for the bulk (six of
them and a buffer), and the search models the cfg group's sets on a numpy
grid, since a loop over the 200 million sets of a seven-cell chain would take
hours.

.. list-table::
   :header-rows: 1

   * - Round
     - Layout
     - Found on its extraction
     - Measured on their own layouts
   * - c1
     - first chain (two long cells and a buffer)
     - no cfg set within 1 ps
     - none
   * - c2
     - chain of short cells, before the repair settings
     - 129 pairs
     - 20 (stopped when the repair settings changed the layout)
   * - c3, c3b
     - released layout with the sample mux's sizes alone
     - 27 and 127 pairs
     - 26 and 25, none passed
   * - d1, d2
     - c3's sixth and d1's third set, searched again on their own layouts
     - 9 cfg sets and 2 core sets
     - 9 and 2, none passed

Each set passes on the extraction that predicts it, and the sizing stage then
reroutes the changed nets, which moved the whole-picosecond sums by 1 to 3 ps.
No core set on this layout brings the exact mode H core_clk sum within 0 to
1 ps at both corners (the nearest of the 8,192 is -0.3 ps slow and +1.0 ps
fast), so every pass in whole picoseconds rests on the rounding of the
stages. The release takes c3's fifth set, whose exact sums on its own layout
lie nearest their bounds:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound (fall - rise)
     - Slow, whole (exact)
     - Fast, whole (exact)
   * - mode H core_clk
     - 0 to 1 ps
     - +1 (+0.6)
     - +2 (+1.4)
   * - cfg_clk_o
     - -1 to 1 ps
     - +0 (-0.9)
     - +2 (+0.5)

``make switch-sim-gates`` on the released layout, with sign-off's
parasitics, passes at the slow corner and fails at the fast corner by 1 ps:

::

   PASS switch slow: bursts exact, no mux output pulse under 4.006 ns
   FAIL switch fast: simulator exit 1, no BENCH PASS, core_clk pulses
   slow core_clk high 4.007 low 4.006 smp_clk high 5.337 low 5.347 cfg_clk_o 8.013 bursts 16 bench PASS
   fast core_clk high 4.008 low 4.005 smp_clk high 5.341 low 5.343 cfg_clk_o 8.011 bursts 16 bench FAIL

Run
---

A clean clone of this release, placed where sign-off finds the lock folder,
with ``build`` linked to an empty folder, ran ``make layout THREADS=8``. The
partition's sign-off (``signoff run signoff/eq_part.toml --record -j 12``)
and then the top's (``signoff run signoff/eq_top.toml --record -j 15``) ran
as ``make signoff`` runs them, on commit 7be9621, followed by ``make checks``,
``make handoff`` and ``make routed-picture``. The later commits change
documents and ``signoff/pending`` only. The sizing stage printed
``900175ff...`` for ``5_4_size.odb`` both before and after the last RTL
change (the index in slot_sched), so that change left the netlist and the
layout as they were, and ``make switch-sim-gates`` (timed from the top's
sign-off parasitics of the same layout) stands for the released layout.

Two earlier sign-off runs in this clone were stopped. In the first the top
ran beside the partition's run and found no partition report for its
macro's IR, power, DRC and LVS checks. The second started after a rebuild of
the partition, whose GDS then differed from the one that the partition's
report had signed (the file carries its write time), so the top's LVS check
found nothing that showed the macro clean, and the partition was signed off
again before the top.

::

   SIGNOFF OPEN eq_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eq_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

.. list-table:: Project checks (``make checks``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - 32 of 32
   * - four-state reset simulation, reset phases
     - 10 of 10, 15 of 15
   * - equivalence of both routed netlists with the RTL
     - 2 of 2
   * - clock report
     - 60 of 61: scan_clk in shift spreads 0.557 ns over the block at the
       slow corner against 0.5 ns (0.232 ns fast), listed in
       ``signoff/pending``; modes N and H 0.179 ns apart (slow)
   * - flat timing
     - 24 of 24
   * - utilization
     - 10 of 10: partition 62.0%, top 63.7% at the floorplan
   * - route check
     - 14 of 14: worst setup +0.228 ns, hold +0.075 ns at the top
   * - hand-off arc check (``make handoff``)
     - 13 of 18: the top's slow views in func_h and func_n take scan_out[3]'s
       clock-to-output 10.0 and 10.2 ps optimistic against 10 ps, and its
       three shift views hold 13 arcs on one side only, from core_rst_n and
       cfg_rst_n, whose clocked crossings into the front end are new


Mutants
-------

Sign-off's mutant check passed its bars at both levels. The partition's draw
and survivors are release 2.1's, since its netlist is unchanged. The top's
draw changed with the top's RTL; each survivor was applied to a copy of
``rtl/`` and run in the unit benches:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Survivor
     - Unit benches on the copy
     - Finding
   * - eq_part 9, 12 and 105
     - not run again
     - as in release 2.1: 9 and 12 equivalent (12 checked over all 2^25
       inputs by ``tests/mutants/stream_scale_compare.py``), 105 killed by
       ``trellis_tb``
   * - eq_top 13: smp_fifo.sv:139, ``store`` never reset
     - top units: 12 passed, 0 failed
     - equivalent: after a core reset both pointers restart at 0, and no
       entry is read before the write pointer has passed it, so no reset
       value of an entry reaches out_data while out_valid is high
   * - eq_top 14: traceback.sv:72, ``read_left_q`` stuck at 1
     - not run again
     - release 1.0's survivor 13, killed by ``traceback_tb``
   * - eq_top 19: sample_window.sv:50, one bit of the written sample inverted
     - not run again
     - killed by the engine's unit bench (release 2.1)
   * - eq_top 93, 94 (control): channel_estimator.sv:258 and :587
     - not run again
     - release 2.1's 94 and 95: pass every bench, argued equivalent, not proven
   * - eq_top 112 (control): branch_psk.sv:174, ``setup && setup_index < 4'd4`` stuck at 0
     - seq_est: ``FAIL branch_psk bench: 4888 errors``, and seq_est_tb fails
     - release 1.0's survivor 111, killed by ``branch_psk_tb``


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (f436f25)
     - Release 2.2 (7be9621)
   * - setup, worst, eq_part and eq_top (slow)
     - +0.184 and +0.171 ns
     - +0.184 and +0.214 ns
   * - hold, worst, eq_part and eq_top (fast)
     - +0.063 and +0.051 ns
     - +0.063 and +0.053 ns
   * - top cells after synthesis, placed cells, cell area
     - 13,247
     - 16,062; 23,621; 493,764 um2
   * - top utilization at the floorplan
     - 54.2%
     - 63.7%
   * - top global-route overflow (final table)
     - 5 tracks (Metal2 2, Metal4 3)
     - 5 tracks (Metal3)
   * - scan_clk spread in shift, slow / fast
     - 0.436 / 0.173 ns
     - 0.557 / 0.232 ns
   * - core_clk N - H, slow / fast
     - 0.191 / 0.077 ns
     - 0.179 / 0.072 ns
   * - timed switch runs
     - pass at both corners (whole ps)
     - slow passes; fast 1 ps short (core_clk low 4.005 ns, cfg_clk_o 8.011 ns)
   * - hand-off arc check
     - 18 of 18
     - 13 of 18
   * - power at the top, IR drop (partition, top)
     - 74.98 mW; 0.072%, 0.414%
     - 74.77 mW; 0.072%, 0.413%
   * - burst cycles, mode N / H (sign-off's bench)
     - 6,198 / 6,860
     - 6,187 / 6,874


What stays open
---------------

- The timed mode switch run fails at the fast corner by 1 ps: a mode H
  core_clk low phase of 4.005 ns against 4.006 ns, and a cfg_clk_o phase of
  8.011 ns against 8.0115 ns. None of 62 size sets measured on their own
  layouts passed, and no core set of this layout reaches the bound by its
  exact sums at the fast corner.
- The die goals and the top's 64% at the floorplan, as in release 2.1, in
  ``signoff/pending``.
- Global routing of the top ends with 5 tracks of overflow on Metal3;
  detailed routing is clean.
- The scan_clk spread in shift (0.557 ns against 0.5 ns), listed in
  ``signoff/pending``; its cause was not analysed.
- The hand-off arc check passes 13 of 18 views: scan_out[3] 10.0 and 10.2 ps
  optimistic in the top's slow functional views, and 13 reset arcs on one
  side only in its shift views.
- The weaknesses of the RTL mends that run "Release 2.2's RTL" lists.
