Release 2.0: area recovery
==========================

Release 1.2 signs off at 8.321e6 um2, against the chip plan's 6.7 mm2 for the
block and 1.45 mm2 for a partition. Release 2.0 is a derivative that takes
the area back at both levels. Every soft value, result word, port, register
and mode stays as it is, the top-level cases and the model's results for them
are unchanged, and release 1.2 stays the signed-off hand-off until release
2.0 signs off.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - partition die
     - at most 1.45e6 um2, a goal on die_area_um2 in the partition's sign-off configuration
   * - top die
     - at most 6.7e6 um2, a goal on die_area_um2 in the top's sign-off configuration
   * - outline
     - as at RTL freeze: 62% of the partition's own area, 64% of the top's, a 1.4:1 top, arms sized from the nets and macros that they hold, plain channels at most 60 um
   * - burst cycles
     - burst_cycles_n at most 6,500; burst_cycles_h at most 7,349, the bound of the last mode H slot cleared in a mode N slot (see Engine cycle budget in :doc:`plan`), a goal in the top's sign-off configuration
   * - global route
     - no overflow at either level before detailed routing
   * - the rest
     - as in release 1.2, at both levels, in every mode and at both corners

Budget
------

The outline follows from the cell area at the floorplan, scan flops included,
as at RTL freeze. ``flow/scripts/outline.py`` derives both outlines from the
two cell areas, and it gives release 1.2's outlines back from release 1.2's
0.706 and 0.422 mm2. The partition's five SRAMs with their 6 um halos take
0.704 mm2, so a partition of 1.45e6 um2 leaves 0.746 mm2 of its own, which
holds 0.46 mm2 of cells at 62%. Its shape comes from the top's 1.4:1
with the arms of release 1.2 (W = 1.4 H + 59.6 um).

.. list-table:: Outline at the budget
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - cell area at the floorplan
     - 0.460 mm2
     - 0.361 mm2
   * - outline
     - 1451.04 x 994.14 um
     - 3042.24 x 2173.50 um, 1.3997:1
   * - die area
     - 1.443e6 um2
     - 6.612e6 um2
   * - own area
     - 0.739 mm2
     - 0.564 mm2
   * - utilization
     - 62%
     - 64%

With both arms fixed and the top at 1.4:1, the top's outline follows from the
partition alone. The top's die goal and its 64% therefore hold only when the
partition meets its own goal. A larger partition makes a larger top whose own
area grows too, and the top's utilization is then reported as it comes out,
with the arms kept at what their contents need.

Against release 1.2 the partition's cells must lose 0.246 mm2 (35%), nearly
all of it in the engine, which is 95% of the partition: about 37% of the
engine. The top's cells must lose 0.061 mm2 (14.5%) at the floorplan, or the
arms must widen and the partitions pay for them. The run "Area by unit" gives
release 1.2's cost of every unit, and the cut that falls to each part.

Where the area goes
-------------------

Flops carry 0.31 mm2 of the engine's 0.69 mm2 (with scan, from the run "Area
by unit"), and a register with a load enable costs its flop and a
multiplexer in front of it. The engine's cycles bind: the mode N 8PSK burst
leaves 28 of its 6,500 cycles when it is granted the east port last behind three
8PSK bursts (6,472 cycles in the east port wait run), set by the 12-cycle
stream step, and mode H
148 against its derived bound of 7,349 (7,201 in the east port wait run). A change that time-shares hardware therefore
needs its cycles found first, and the GMSK recursion stays at one trellis step
per cycle. The first attempt takes only changes that cost no cycles: registers
that copy another, registers shared between phases that are never live at
once, widths that the arithmetic provably never fills, and clock gates in
place of enable multiplexers.

.. list-table:: First attempt, costed before the change (area with scan, um2)
   :header-rows: 1
   :widths: 16 46 12 12 14

   * - Unit
     - Change
     - Saved, estimate
     - Cycles N / H
     - Risk
   * - partition, synthesis
     - Clock gates (sg13g2_slgcp_1) for every register set of 16 bits or more that shares an enable, in place of its multiplexers. The scan swap joins each gate's test enable to scan_en.
     - 50,000 (measured, flat)
     - 0 / 0
     - 589 gated branches in the partition's tree
   * - matched_filter
     - 8PSK tap outputs go straight into the output register, and the scalers read the sum register, which holds until the result is taken (252 flops)
     - 20,000
     - 0 / 0
     - relies on the rule that lanes hold while z_valid is high
   * - channel_estimator, sample_window
     - The tap-sum ring, two spare cross terms and the taps live in the sample window's entries outside correlation, when only the matched filter's five entries are in use
     - 27,000
     - 0 / 0
     - one more multiplexer input on 520 window bits
   * - channel_estimator, matched_filter, stream_scale
     - Widths to the proved ranges (tap sums 15 bits, filter sums 24)
     - 4,000
     - 0 / 0
     - low
   * - channel_estimator
     - One adder for the noise, energy and table sums, formed in different phases
     - 1,500
     - 0 / 0
     - low
   * - trellis, acs_unit
     - The GMSK compare is taken from the predecessor metrics alone (c_u - c_l = PM(u) - PM(u+8) - 2 s rho_4), so each unit adds one candidate instead of two: 16 adders in place of 48 in the metric loop
     - 12,000
     - 0 / 0
     - the critical loop is rebuilt; exact by algebra and proved at the trellis ports
   * - soft_value
     - The difference is formed before the register, and the 8PSK snapshot holds the three finished values instead of two metrics
     - 5,000
     - 0 / 0
     - low
   * - seq_est, branch units
     - GMSK pair sums and partial sums held in the 8PSK setup registers, which GMSK bursts never use
     - 7,000
     - 0 / 0
     - both branch units' ports change
   * - output_drain, seq_est, branch_gmsk
     - Output word read from the half buffer and the header; survivor and sample copies taken out
     - 6,800
     - 0 / -2
     - low
   * - slot_sched, axi_regs
     - The scheduler's registers are read through one 32-bit word in slot_sched, written over a 32-bit bus, and the command data goes straight into the context SRAM's input register
     - 5,000
     - 0 / 0
     - the read-clear must act in the cycle that returns the value
   * - slot_sched, smp_steer, out_arb, smp_fifo
     - Clock gates per queue row, job register, stream row and FIFO row, through the clock-gate wrapper
     - 34,000
     - 0 / 0
     - more gated branches in the top's core_clk and smp_clk trees
   * - smp_fifo
     - Depth 16 to 8, since core_clk is always faster than smp_clk and the write side is closed around a clock switch
     - 17,000
     - 0 / 0
     - the crossing scheme is unchanged
   * - slot_sched, out_arb
     - Copies taken out, and four cycle-count comparators in place of eight (the comparators were not changed, see the review finding RV-6)
     - 6,500
     - 0 / 0
     - low

The estimates add up to about 133,000 um2 in the partition and 62,500 um2 at the
top. That takes the partition to about 0.57 mm2 at the floorplan, against the
0.46 mm2 of the budget, and the top to about 0.36 mm2, near its budget. The
first attempt therefore cannot meet the partition's die goal by itself, and
this is stated before it is made. The units' own documents give what each
change does, and the run "Release 2.0, first attempt" gives what was measured.

Examined and left out of the first attempt: a narrower sample window (the
8PSK parts reach 724, and fewer entries cost cycles at 18 x (L + 4) offsets a
burst), narrower path metrics (the 8PSK compare needs 20 bits: the
interface's limits give a spread of about 271,000, over 2^18), narrowing the
top's queues (their widths are visible at the ports), and one launch register
shared by the four partitions' sample ports (each partition input must be
launched beside its pin).

First attempt, measured
^^^^^^^^^^^^^^^^^^^^^^^

The changes were made unit by unit, each with its unit bench, and merged
(``make area-by-unit``, hierarchical, scan flops counted, um2). The copies
and shared registers took the engine's flops from 4,851 to 3,289, and the
top's from 4,707 to 4,387.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - First attempt
     - Change
   * - engine_front
     - 379,129
     - 288,452
     - -23.9%
   * - seq_est
     - 309,291
     - 252,757
     - -18.3%
   * - eq_part
     - 727,992
     - 578,037
     - -20.6%
   * - eq_top's own logic
     - 432,485
     - 360,103
     - -16.7%

Flat, as the layout synthesizes, the partition's cells come to 0.548 mm2 and
the top's to 0.356 mm2. The partition's clock gates took 50,000 um2 of
it, and the rest came from the units. Several planned changes gave less than
estimated or nothing: one compare per add-compare-select unit made the units
larger (+15,000 um2), writing the 8PSK tap outputs straight into the output
register broke the unit bench, and one adder shared by the estimator's sums
cost more in its multiplexer than it saved. The cycle counts stay at 6,466
(mode N) and 7,176 (mode H) in the load runs, and the east port wait run
gives 6,472 and 7,201 against 6,500 and 7,349. The outline that follows is in
the run "Outline of release 2.0": a partition of 1.586e6 um2 and a top of
7.225e6 um2, which miss the goals by 9.4% and 7.8%.

The remaining engine area is mostly logic that every phase uses: the sample
window's multiplexers, the estimator's arithmetic, the correlator's adders,
the multipliers and the 16 add-compare-select units. Its flops are now close
to what the stream phase holds at once, so a further large step needs cycles.

Further attempts
^^^^^^^^^^^^^^^^

If the first attempt leaves the partition's die goal missed, two more
attempts of another kind follow, each costed here before it is made. The
second time-shares hardware, paid for by cycles freed elsewhere: the output
wait counted in every burst (up to 630 cycles in mode N, see Engine cycle
budget in :doc:`plan`), and the correlation phase's 1,655 cycles, which
dominate the cycles that do not grow with the burst. The third moves register
arrays that are read one entry at a time into the kit's SRAMs. If the goal is
still missed after the third, it stands in ``signoff/pending`` with the best
figure and its cause, and the smallest design that signs off everything else
is released.

Second attempt, measured
^^^^^^^^^^^^^^^^^^^^^^^^

The 8PSK stream binds the engine's cycles. A step needs 48 products (40 for
the five tap outputs of both antennas, 8 for the derotation of the next
sample), which is 12 cycles of the four multipliers, while the sequence
estimator needs 10. The step measured 13 cycles, because the matched filter
started a step only from its idle state and only after the output register
had emptied. A step now starts in the last cycle of the step before and in
the cycle in which the sequence estimator takes the register, which frees a
cycle per step with no hardware. That cycle is paid 296 times in mode N and
344 times in mode H, so a per-step cost still cannot be afforded, and neither
can a per-offset cost in correlation (360 offsets). The freed cycles pay for
costs per fit or per burst.

.. list-table:: Second attempt (area with scan, um2; cycles in the east port wait run)
   :header-rows: 1
   :widths: 18 46 14 22

   * - Unit
     - Change
     - Saved
     - Cycles N / H
   * - matched_filter
     - 8PSK steps follow every 12 cycles instead of 13
     - 0
     - 6,472 to 6,178, 7,201 to 6,859
   * - channel_estimator
     - The solve runs two parts at a time through the bank's two sums into the table sums, instead of four accumulators on the raw products
     - 3,671 (engine_front 4,862)
     - 6,203, 6,884 (+25 a fit)
   * - sample_window, correlator, matched_filter
     - A new sample is written over the leaving one and a head pointer moves, instead of a shift of all 16 entries; the correlator turns the pattern by the head
     - 9,132 on the window, less 1,737 on the correlator (engine_front 8,018)
     - 6,203, 6,884

Examined and left out, with the cost that was measured or derived: one
output register in the derotator instead of its two-entry queue (4,062 um2
for +279 cycles in both modes, which leaves 18 cycles in mode N, because the
queue hides the reader's latency at each new buffer word), a reader that
holds one symbol and reads the buffer again for each (about +360 cycles in
correlation), three products per complex product (the wider multiplier
operand costs 715 um2 per multiplier, and the 8PSK step cannot fall below the
sequence estimator's 10 cycles), the estimator's observation passes at two
parts per cycle, one x181 turn in the matched filter used twice, one
logarithm unit used twice, and a correlator with half its adders. Each saves
500 to 5,600 um2 and either costs more cycles than are free or gives most of
its saving back in multiplexers.

The second attempt takes eq_part from 578,037 to 563,153 um2 (hierarchical,
scan flops counted). Flat, as the layout synthesizes, its cells come to 0.537
mm2 against 0.548 on main, 11,600 um2 of the 86,000 um2 that the partition's
die goal still needs. In the east port wait run 297 cycles in mode N and 465
in mode H stay free for the third attempt.

Third attempt, costed
^^^^^^^^^^^^^^^^^^^^^

A macro of area A (with its halo) that replaces cells of area C (scan flops
counted) shrinks the die by C / 0.62 - A, so it pays only where C is more
than 0.62 A. Every macro of the kit reads one word a port a cycle, and gives
its data 4.96 to 5.3 ns after the clock at the slow corner, so a read that
feeds arithmetic needs a capture register as well.

.. list-table:: Smallest macros, with a 6 um halo
   :header-rows: 1

   * - Macro
     - Area with halo (um2)
     - Pays above (um2)
     - Scan flops alone
   * - RM_IHPSG13_1P_256x8
     - 21,422
     - 13,281
     - 209
   * - RM_IHPSG13_1P_64x64
     - 60,819
     - 37,708
     - 594
   * - RM_IHPSG13_2P_64x22
     - 46,739
     - 28,978
     - 456
   * - RM_IHPSG13_2P_64x32
     - 62,097
     - 38,500
     - 606

The partition's register arrays, from its elaborated RTL (3,753 register bits
in all), and what each would cost as macros:

.. list-table::
   :header-rows: 1

   * - Array
     - Flops
     - How it is read
     - Macros needed
     - Cells freed (um2)
     - Die change (um2)
   * - sample window, 16 x 44
     - 704
     - four entries summed in every correlation cycle; entries 0 to 12 hold
       the estimator's sums, taps and tables after it
     - 8 x 2P_64x22 (four banks, dual port)
     - about 25,000
     - +333,000, and at least 18 cycles
   * - matched filter's stream and collect registers
     - 462
     - read whole every cycle
     - 5 x 1P_64x64
     - about 40,000
     - +240,000
   * - trellis path metrics and histories
     - 480
     - all 16 metrics read and written in every GMSK step
     - 10 x 2P_64x32
     - about 35,000
     - +564,000, and breaks one GMSK step per cycle
   * - branch_psk tables
     - 442
     - all ten terms read in every survivor cycle
     - 5 x 1P_64x64
     - about 21,500
     - +269,000
   * - taps ring, 5 x 40 (in the window's flops)
     - 200
     - one tap a cycle in a fixed order
     - 1 x 1P_64x64
     - about 2,000, since correlation keeps the flops
     - +57,600
   * - buffer read registers, 4 x 64
     - 256
     - the sample buffers' capture registers, 0.74 ns left in mode H
     - none fits
     - 0
     - 0

Every other array of the partition holds 151 flops or fewer, under the 209
that even the smallest macro needs. No array pays for its macro: the large
ones are read several entries at once in every cycle, which needs a macro per
22 to 64 bits of read width, and the one array that is read one entry at a
time lives in flops that correlation needs whole. The rule leaves out the
room, power straps and clock that each macro needs besides, so the real cost
is higher. The top's own arrays (2,142 flops in slot_sched, 912 in
smp_steer) would shrink neither die, since the top's outline follows from
the partition's. The third attempt therefore changes no RTL, and the 297 and 465 cycles that the second freed find no use here either.

One change of another kind is left open: a survivor SRAM of 512 x 16 words in
place of 256 x 32 would take about 5,500 um2 off the die, at the cost of a
second access for every 8PSK step and output half-word, and was not costed
further.

Result
^^^^^^

After three attempts the partition's die is 1514.40 x 1039.50 um (1.574e6
um2, 8.6% over its goal) and the top's 3168.96 x 2264.22 um (7.175e6 um2,
7.1% over), both from ``flow/scripts/outline.py`` on the second attempt's
0.537 mm2 of partition cells. Both goals stand in ``signoff/pending``.
Release 2.0 is the smallest of the three attempts, and its sign-off gives
SIGNOFF OPEN at both levels with only the die goals open (the run "Release
2.0", which also lists the project's checks that miss).

Read-back path and arms
-----------------------

The arms are sized by the nets that cross them. In release 1.2, 473 nets
crossed the vertical arm north of its crossing against about 500 tracks, most
of them the register file's read-back interface to the scheduler (about 335
nets), and the top overflowed there by 23 tracks. Release 2.0 reads the
scheduler's registers through one 32-bit word, selected in slot_sched by the
request's address, so that about 75 nets cross between axi_regs and
slot_sched. The vertical arm keeps its 140.16 um, which the 116 north pins at
0.96 um and the clock trunk need, and the margin of free tracks north of the
crossing is measured on the placed top.

Clock select
------------

Release 1.2's clock-select structure (a guard latch and a NAND gate per
branch, a NAND merge, an inverter pair, a NAND test gate and test select, the
cfg_clk select as two NAND gates and cfg_clk_o driven by an inverter pair)
moves from the ECO into the RTL. Its cells are placed in fixed slots beside
the generator ports from the start of the top's flow. Its sizing is the last
stage of the top's flow, on the routed top once the partition is final: the
clock-select cells, the cfg_clk delay chain and the head of each tree keep
their places and routes, their sizes and delay-cell masters stand in a table
of the flow, and each round is judged by the timed mode switch runs on
sign-off's parasitics at both corners. The ECO level eq_top_eco belongs to
release 1.2 and is built from its commit.
