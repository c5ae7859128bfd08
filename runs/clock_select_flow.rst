Clock select in the top's flow
==============================

Release 1.2 built its clock selection as an ECO on release 1.0's routed top:
an RTL patch applied to a copy of ``rtl/``, an edit script on the routed
database, its own constraints, sign-off configuration and checks, and a
sizing search on the ECO's own parasitics. The top of release 2.0 is laid out
again, so the ECO has no frozen top to work on, and a full rebuild chooses
new delay cells and tree heads, which moves the pulse widths by tens of
picoseconds. This record covers the move of the structure into the RTL and
the normal flow, with the sizing as the last stage of the top's flow.

What moved
----------

.. list-table::
   :header-rows: 1

   * - Release 1.2 (ECO)
     - Now
   * - ``eco/clock_select.patch`` on a copy in ``build/eco/rtl``
     - ``rtl/clk_ctrl.sv`` and ``rtl/clock_mux.sv``
   * - ``constraints/eq_top_eco.sdc``, clock roots and held pins found by query
     - ``constraints/eq_top.sdc``, which names the root pins, the idle merge
       inputs and the held inputs
   * - ``make eco-rtl-checks`` (switch run and reset phases on the copy)
     - ``make switch-sim`` on ``rtl/`` and ``make reset-phases`` in
       ``make checks`` and CI
   * - edit session places the new cells in slots on the routed top
     - ``flow/eq_top/clock_select.tcl`` fixes them in slots from the ports
       before placement
   * - ``make top-eco`` sets the sizes and the cfg_clk delay masters
     - ``make top-size`` sets them from ``flow/eq_top/clock_select_sizes.tsv``
       after the top's route
   * - ``flow/eco/size_round.sh``, ``size_search.*``, ``net_caps.py``
     - ``flow/eq_top/clock_select_round.sh``, ``clock_select_search.*``,
       ``net_caps.py``
   * - ``eq_top_eco`` signed off beside ``eq_top``
     - ``eq_top`` alone (``signoff/eq_top_eco.limits.toml`` stays in the lock)

The constraints were checked against the ECO's file before it was removed.
Both were read on the synthesized top in func_h, func_n, shift and flow, and
gave the same clock at each root, the same idle merge inputs held at 1, the
same eight held inputs in each functional mode and four in shift, and the
same count of register clock pins per clock (4,087 on core_clk, 110 on
cfg_clk and 508 on smp_clk in func_n).

Layout
------

``make layout THREADS=4`` built both levels to GDS. Every slot cell landed
on release 1.2's position, for example ``u_clk_ctrl.u_cfg_select`` at 1725.60,
2411.64 um. The tree stage built a cfg_clk delay chain of three cells
(``sg13g2_buf_1`` and two ``sg13g2_dlygate4sd3_1``), where release 1.2's
chain held five, and fixed all three in their slots. The shift balance put
the sample and cfg trees 0.021 ns and -0.050 ns from the core tree.

The sizing stage with release 1.2's sizes::

   clock_select_size.tcl: 3 delay cells behind u_clk_ctrl.u_cfg_select
   clock_select_size.tcl: u_clk_ctrl.u_core_mux.u_gate_n sg13g2_nand2_1 to sg13g2_nand2_2
   clock_select_size.tcl: u_clk_ctrl.u_core_mux.u_delay_1 sg13g2_inv_1 to sg13g2_inv_2
   clock_select_size.tcl: u_clk_ctrl.u_cfg_gate sg13g2_nand2_1 to sg13g2_nand2_2
   clock_select_size.tcl: 3 cells swapped, 1 moved, 9 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The wider ``u_gate_n`` kept its slot and the enable flop beside it moved one
row position. A DEF of the stage's input and its output differ in exactly
those nine nets, and the other 26,008 nets keep their routes. A first version
released the swapped cell instead, which moved ``u_gate_n`` 13 um to a free
site, so the swapped cells now stay fixed.

Rebuild
-------

The stage was run twice at ``THREADS=4`` on the same input:

.. list-table::
   :header-rows: 1

   * - File
     - First run
     - Second run
   * - ``5_4_size.odb``
     - 6946d0d9...d488d6
     - 6946d0d9...d488d6
   * - ``build/eq_top/sized.def``
     - 1aa87b97...f52b4
     - 1aa87b97...f52b4

Both files are identical byte for byte (SHA-256). A third run, at
``THREADS=2`` after a trial table had been tried and taken back, wrote the
same two files again, and the final database that followed gave the same
stage timing.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make test-units``
     - pass (clk_ctrl bench 131,510 edges and 40 test mode edges, smp_fifo)
   * - ``make switch-sim``
     - pass on ``rtl/`` (core_clk 4.006 / 4.007 ns), and the unguarded copy
       fails as it must (smp_clk low pulse 2.004 ns)
   * - ``make reset-phases``
     - 15 of 15 runs pass
   * - sign-off design and bench, eq_top
     - 14 and 18 items pass (burst cycles 7,177 in mode H, 6,467 in mode N)
   * - sign-off slack and electrical
     - pass at both levels: eq_part setup +0.210 ns, hold +0.108 ns; eq_top
       setup +0.034 ns, hold +0.057 ns
   * - ``make route-check``
     - 14 of 14 pass; eq_top worst setup 0.048 ns (func_h slow), worst hold
       0.036 ns (shift fast), no router DRC
   * - ``make equiv``
     - both levels EQUIVALENT
   * - ``make switch-sim-gates``
     - fail at both corners with release 1.2's sizes (table below)
   * - ``make ci CI_CORES=4``
     - 11 of 11 steps pass in 1,962 s on the built layout, among them
       sign-off's lock, design, bench, coverage and mutant checks of both
       levels

.. list-table:: Timed mode switch runs on sign-off's parasitics (ns)
   :header-rows: 1

   * - Sizes
     - Corner
     - core_clk high / low
     - smp_clk high / low
     - cfg_clk_o
   * - release 1.2 on release 1.2's top
     - slow, fast
     - 4.006 / 4.007
     - 5.335 / 5.349, 5.340 / 5.344
     - 8.012
   * - release 1.2 on this layout
     - slow
     - 3.996 / 4.017
     - 5.331 / 5.353
     - 7.988
   * - release 1.2 on this layout
     - fast
     - 4.003 / 4.010
     - 5.338 / 5.346
     - 8.009

The miss is the one that the sizing stage is there for: the layout's own
loads and its shorter cfg_clk chain move the core_clk path's fall-rise
difference by 10 ps (slow) and the cfg_clk_o path's by 24 ps.

Sizing round
------------

``flow/eq_top/clock_select_round.sh r1`` ran on sign-off's extraction of this
layout, with its own core search as the base of the room. In whole
picoseconds the built sizes give fall minus rise of -10 / -3 ps on the mode H
core_clk path (slow / fast) against the 0 to 1 ps that the bound allows, and
+25 / +4 ps on the cfg_clk_o path against at most 1 ps either way::

   size_round: r1: core: size_search: core group, 8192 candidates, 15 with no miss in whole picoseconds
   size_round: r1: singles: size_search: cfg group, 32 candidates, 1 with no miss in whole picoseconds
   size_round: r1: model: size_search: 739 modelled size sets within the room, best predicted fall-rise sum 6.5 ps
   size_round: r1: model: size_search: cfg group, 739 candidates, 0 with no miss in whole picoseconds
   size_search: no size set passes

The core mux has sizes that pass (the best, ``core4119``, leaves 0.1 ps of
exact error). The cfg_clk_o path has none within the room of 50 ps. The one
single change that passes makes the second ``sg13g2_dlygate4sd3_1`` of the
chain a ``sg13g2_buf_16``, which takes about 0.49 ns out of the cfg_clk
insertion, and 400 pairs of it with the best core sets all fail the room. The
best modelled set within the room still leaves cfg_clk_o 3 to 4 ps short at
the fast corner, and a wider draw (margin 0, 788 sets) found none either.
Release 1.2 reached both corners with five delay cells of three kinds, whose
order set the fall-rise difference at each corner apart. A chain of three
cells, two of them the same delay gate, leaves few choices.

A search by hand around the best modelled set, with the divider flop also
allowed as ``sg13g2_dfrbpq_2``, found one pair that passes in whole
picoseconds at both corners with 8 ps of room: the core mux as ``core4119``
(``u_gate_n``, ``u_branch_merge`` and ``u_test_gate`` as ``sg13g2_nand2_1``,
``u_delay_1`` and ``u_delay_2`` as ``sg13g2_inv_1``, ``u_root_drive_2`` as
``sg13g2_inv_8``) with ``cfg_delay.1`` as ``sg13g2_buf_4``,
``cfg_out_drive_1`` as ``sg13g2_inv_16`` and the divider as
``sg13g2_dfrbpq_2``::

   fall - rise, whole ps:  core_h +1 / +1, cfg_o +1 / -1 (slow / fast)
   exact:                  core_h -0.1 / +0.8, cfg_o +2.7 / -3.9

The sizing stage refused that table. ``sg13g2_buf_4`` is wider than the slot
of the first delay cell and overlapped the fixed ``u_cfg_scan_gate``::

   [WARNING DPL-0005] Overlap check failed (1).
    cfg_delay_fine_08250 (sg13g2_buf_4) overlaps u_clk_ctrl.u_cfg_scan_gate (sg13g2_nand2_1)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Before that check, legalization around the wider masters had moved about
400 cells at the north end of the arm. The search offers masters
without regard to the room beside each cell, so the table still holds
release 1.2's stage sizes. Before the next round either the search must keep
to masters that fit in place, or the floorplan must pad each slot to the
widest master that the search may give it.

Open
----

- The timed mode switch runs fail at both corners on this layout (core_clk
  3.996 ns slow and 4.003 ns fast, cfg_clk_o 7.988 ns slow). The one size set
  of the first round that passes in whole picoseconds needs masters that do
  not fit their slots, so the stage refused it and it was not simulated
  (see Sizing round).
- The search's candidates are not limited to masters that fit in place, and
  the slots are not padded.
- Of sign-off's layout checks only slack and electrical ran on this layout.
  DRC, LVS, IR drop and the rest were not run, nor the clock report, flat
  timing, scan and reset simulations of ``make checks``.

Rounds on the first attempt's layout
------------------------------------

The first area attempt gave the top a new outline, so the rounds started
again on its layout. Release 1.2's stage sizes left the mode H core_clk mux
pulses at 3.995 ns (slow) and 4.004 ns (fast), and cfg_clk_o at 7.978 ns.
The first round's best set again needed masters wider than their slots
(``sg13g2_inv_4`` in a 5-site slot, ``sg13g2_buf_16`` beside a fixed root
driver), and the stage stopped with DPL-0033. Two changes followed:

- ``flow/eq_top/slots.tcl`` spreads the slots along their rows so that each
  holds the widest master that the sizing may give it (``sg13g2_nand2_2`` for
  the NAND stages, ``sg13g2_inv_8`` for the delay inverters,
  ``sg13g2_inv_16`` for the root and cfg_clk_o drivers, ``sg13g2_buf_16`` for
  the delay chain), keeping each row's order and moving cells east only.
- The search keeps each fixed cell to the masters that fit before its
  eastern fixed neighbour in the sized layout (``--layout``).

.. list-table:: Timed mode switch runs after each round (shortest pulses, ns)
   :header-rows: 1

   * - Round
     - Changes
     - core_clk H high / low, slow
     - cfg_clk_o, slow
     - core_clk H high / low, fast
     - cfg_clk_o, fast
   * - release 1.2's sizes
     - 0
     - 3.995 / 4.018
     - 7.978
     - 4.004 / 4.009
     - 7.998
   * - r3
     - 7
     - 4.009 / 4.004
     - 8.011
     - 4.008 / 4.005
     - 8.011
   * - r4
     - 8
     - 4.005 / 4.008
     - 8.011
     - 4.006 / 4.007
     - 8.013
   * - r5
     - 8
     - 4.011 / 4.002
     - 8.013
     - 4.009 / 4.004
     - 8.012
   * - r7 (after the last rebuild, kept)
     - 4
     - 4.005 / 4.008
     - 8.008
     - 4.007 / 4.006
     - 8.012

Each round's search passed its chosen set in whole picoseconds at both
corners, with its exact sums within 0.5 to 3 ps of the bound, but once the
stage had applied the set and rerouted its nets the pulses moved 1 to 4 ps
from the prediction, more than the 0 to 1 ps that the bound leaves. The rounds
therefore did not settle, and r5 was taken back. Round r7 ran on the layout
that followed the soft_value fix and chose, of 374 passing sets, the one with
the fewest changes (4) so that the stage reroutes the fewest nets. The fast
corner passes, and the slow corner misses by 1 ps on core_clk and 4 ps on
cfg_clk_o. That stands in ``signoff/pending`` as the project's row
``switch:eq_top:pulses``.

A clean checkout of commit a7d787f, built with ``make signoff THREADS=8``,
wrote a sized database and DEF equal to those of the working build, SHA-256
``df7292cf...`` (``5_4_size.odb``) and ``18a97ae6...`` (``sized.def``).

What stays open: the search predicts from the built routes, and the stage's
reroute of the changed nets moves the parasitics by more than the bound's
window. A search that reroutes each candidate, or a stage that keeps the
routes of the changed nets and only swaps masters of equal footprint, would
remove that error. Neither was tried.
