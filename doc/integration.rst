Integration
===========

Tugtupite-EQ is delivered as one hard block, ``eq_top``, with four copies of
the hardened partition ``eq_part`` inside it. You place it in the chip as a
macro, feed its supplies from above, bring four generator clocks and three
resets to its north edge, and connect the channelizer on the west, the
channel decoder on the east and the AXI4-Lite master on the north. This page
gives what you need for that. The ports and registers themselves are
described in :doc:`interface`.

This page describes release 1.2, the signed-off hand-off, whose delivered top
is the ECO level ``eq_top_eco`` built from commit 32cfb38. Release 2.0 laid
the top out again, smaller, with the clock selection in its RTL, and release
2.1 (commit f436f25) takes that design to hand-off on a new outline; neither
is signed off at the chip plan's die area (the runs "Release 2.0" and
"Release 2.1" give their figures). The pin tables at the end of this page are
generated from release 2.1's routed layout by ``make handoff`` (run "Release
2.1"); release 1.2's tables are in its own commit.

Each figure names the run that made it. "Release 1.0" is the sign-off of
the released layouts by ``make signoff`` from a clean checkout. The block
you receive is release 1.2's ``eq_top_eco``, the clock-select ECO on release
1.0's routed top, which keeps release 1.0's outline, pins, partitions and
clock trees, but for the five delay cells at the head of cfg_clk's tree. Its
clock figures below are "Release 1.2".

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placement
     - Run
   * - eq_top
     - 3412.80 x 2438.10, 1.4:1
     - in the chip as drawn (R0)
     - Release 1.0
   * - eq_part
     - 1636.32 x 1126.44, no ring
     - inside eq_top only: ``u_part0`` R0 in the north-west corner,
       ``u_part1`` MY north-east, ``u_part2`` MX south-west, ``u_part3``
       R180 south-east
     - Release 1.0

The partitions surround a cross of the top's own logic, a vertical arm
140.16 um wide and a horizontal arm 185.22 um high. The context and log SRAMs
sit at the west and east ends of the horizontal arm. How the outline was
derived is given in :doc:`floorplan`.

The pin edges assume the channelizer to the west, the channel decoder to the
east, and the clock sources, resets and AXI master to the north. A mirrored
placement is possible but swaps the edges that face them, and a rotated one
turns the TopMetal2 supply straps upright, so that your supply must meet
them the other way.

Pins
----

Every signal pin of the top lies on the edge of its interface, and buses run
lowest bit first. The north pins are centred on the vertical arm.

.. list-table:: eq_top pins
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Pins
     - Count
   * - north
     - Metal4, 0.96 um
     - s_axi write channels, core_rst_n, core_clk_n, core_clk_h, scan_clk,
       smp_clk_h, smp_clk_n, smp_rst_n, cfg_clk_o, cfg_rst_n, s_axi read
       channels
     - 115
   * - west
     - Metal3, 2.1 um
     - smp_valid, smp_data
     - 29
   * - east
     - Metal3, 2.1 um
     - sb_ready, sb_valid, sb_data
     - 66
   * - south
     - Metal4, 2.4 um
     - scan_en, test_mode, scan_in, scan_out
     - 18
   * - west and east
     - TopMetal2
     - VDD, VSS at the ends of the supply straps
     - 2 ports

The partition's pins face the top's horizontal arm and are reached only by
the top. They stand on its south edge in Metal4 at a 2.4 um pitch, from
x = 880.32 um, with rst_n and clk in the inner corner from x = 1624.32 um.

The tables below give every pin of both levels, generated from the routed
layouts by ``make handoff``, which also writes them as CSV
(``build/handoff/LEVEL/LEVEL_pins.csv``, one line a pin with its centre).
Buses are joined into one row from the lowest bit to the highest. The
partition's coordinates are those of its own outline, drawn as the north-west
copy.

.. include:: eq_top_pins.rst

.. include:: eq_part_pins.rst

Layers
------

Signals of both levels route on Metal1 to Metal5. The partition's supply
straps are on TopMetal1. The top adds TopMetal1 straps in its cross and
TopMetal2 straps over the whole outline, partitions and SRAMs included. The
block therefore uses every layer of the kit over its whole area, and you must
not route chip signals over it. Only your supply connects above it, onto the
TopMetal2 straps (see Power).

Power
-----

The block has one supply pair, VDD at 1.2 V and VSS, and no power domains.
The corners of sign-off are 1.08 V at 125 C (slow), 1.2 V at 25 C (typical)
and 1.32 V at -40 C (fast).

.. list-table:: Supply straps
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - eq_top
     - TopMetal2, horizontal over the whole block
     - 4.0 um wide at a 40 um pitch for each rail, 61 straps of each, VSS
       centred at y = 10 + 40k um and VDD at y = 30 + 40k um
   * - eq_top
     - TopMetal1, vertical in the cross
     - 2.2 um wide at a 37.8 um pitch
   * - eq_part
     - TopMetal1, vertical, also its supply pins
     - 2.2 um wide at a 37.8 um pitch, joined to the top's TopMetal2 by
       TopVia2 at every crossing of the same rail

The IR-drop budget is 3% of the supply, of which each level may take 1.5%.
The chip feed assumed is an area array of bumps at a 200 um pitch over the
whole block, VDD and VSS in a checkerboard, each bump landed on the nearest
TopMetal2 strap of its rail. If your grid feeds the straps more coarsely
than that, run the check again with your feed points.

.. list-table:: Static IR drop, share of 1.2 V
   :header-rows: 1

   * - Level
     - Feed
     - VDD
     - VSS
     - Run
   * - eq_top
     - bumps at 200 um
     - 1.012%
     - 0.199%
     - IR drop with a chip feed (release 1.0)
   * - eq_part
     - the top's TopVia2 landings
     - 0.106%
     - 0.095%
     - IR drop with a chip feed (release 1.0)
   * - eq_top
     - both ends of every TopMetal2 strap
     - 0.638%
     - 0.350%
     - Release 1.0

Power is measured at the typical corner on the routed netlists, with the
activity of a whole testbench run. Mode H uses the ``workload`` run (two
loaded timeslots of all 32 carriers), and mode N the ``load_n`` run (one
loaded timeslot), so the mode N figure averages over more idle time.

.. list-table:: Power, typical corner
   :header-rows: 1

   * - Mode
     - eq_top
     - Of which the four partitions
     - One partition
     - Run
   * - H (func_h, ``workload``)
     - 147.64 mW
     - 108.57 mW
     - 27.14 mW
     - Release 1.0
   * - N (func_n, ``load_n``)
     - 100.28 mW
     - 73.12 mW
     - 18.28 mW
     - IR drop with a chip feed (power in mode N, frozen layouts)
   * - shift
     - not measured
     - not measured
     - not measured
     -

The top's own logic takes 39.1 mW in mode H (release 1.0) and 27.2 mW in
mode N (frozen layouts). Glitch power is not counted. The
engine clocks run while a reset is held, so the block draws clock power in
reset too.

Clocks
------

The block has four generator clock inputs, a scan clock and one forwarded
clock. The generators must all run whenever the block is powered and not in
test, through resets and mode switches, because each clock mux hands over
between its two inputs with synchronizers clocked by both. scan_clk may stop
in functional operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Drives
   * - core_clk_h
     - 124.8 MHz (8.0129 ns)
     - core_clk in mode H
   * - core_clk_n
     - 104 MHz (9.6154 ns)
     - core_clk in mode N
   * - smp_clk_h
     - 93.6 MHz (10.6838 ns)
     - smp_clk in mode H, the channelizer's launch clock
   * - smp_clk_n
     - 78 MHz (12.8206 ns)
     - smp_clk in mode N
   * - scan_clk
     - 25 MHz (40 ns)
     - every tree while test_mode is high
   * - cfg_clk_o (output)
     - core_clk divided by 2
     - the AXI4-Lite master

No chip signal selects a clock. The mode is chosen by software through the
MODE register, and the block switches both muxes itself at a frame boundary
(see Mode switch). After a core reset both muxes run from the N generators.
test_mode hands all three trees to scan_clk.

Balance your clock tree to the mean insertion below, which is the arrival of
the clock's rising edge at the block's registers counted from the block's
port. Each mode takes its own generator port, so mode N's core tree arrives
0.14 ns later than mode H's at the slow corner.

.. list-table:: Insertion from the port, mean and range (ns)
   :header-rows: 1

   * - Clock
     - Mode
     - Slow corner
     - Fast corner
     - Run
   * - core_clk
     - H
     - 2.822 (2.564 to 3.052)
     - 1.285 (1.161 to 1.380)
     - Release 1.2 (project's clock report)
   * - core_clk
     - N
     - 2.960 (2.702 to 3.190)
     - 1.343 (1.219 to 1.438)
     - Release 1.2 (project's clock report)
   * - smp_clk
     - H
     - 1.944 (1.896 to 1.981)
     - 0.894 (0.864 to 0.942)
     - Release 1.2 (project's clock report)
   * - smp_clk
     - N
     - 2.085 (2.037 to 2.121)
     - 0.954 (0.924 to 1.002)
     - Release 1.2 (project's clock report)
   * - cfg_clk
     - H
     - 3.060 (3.052 to 3.069)
     - 1.299 (1.295 to 1.311)
     - Release 1.2 (project's clock report)
   * - cfg_clk
     - N
     - 3.198 (3.190 to 3.207)
     - 1.357 (1.353 to 1.369)
     - Release 1.2 (project's clock report)
   * - scan_clk
     - shift
     - 2.572 to 3.061
     - 1.155 to 1.375
     - Release 1.2 (project's clock report)

The partitions are balanced inside the block. The top drives each copy's clk
pin 1.110 ns (mode H) or 1.248 ns (mode N) after the core_clk port at
the slow corner, and the partition adds its own insertion to its flops and
SRAMs (the partition's section of the clock table). These and the split between flops and SRAM clock pins are
in ``runs/clock_insertion_eco.rst``, which the clock report generates.

cfg_clk_o is a forwarded clock. It leaves the block later than cfg_clk
reaches the block's own AXI registers, and you must count that offset and
your wire to the AXI master into the master's timing.

.. list-table:: cfg_clk_o latency from the generator port (ns)
   :header-rows: 1

   * - Mode
     - Slow corner
     - Fast corner
     - Run
   * - H
     - 3.272
     - 1.389
     - Release 1.2 (project's clock report)
   * - N
     - 3.411
     - 1.447
     - Release 1.2 (project's clock report)
   * - shift (scan_clk forwarded)
     - 3.163
     - 1.328
     - Release 1.2 (project's clock report)

Take these latencies from the forwarded-clock table of
``runs/clock_insertion_eco.rst`` whenever the constraints of cfg_clk_o change.

Port budgets
------------

Every budget counts from the mean arrival of the named clock at the block's
registers, as if your side ran on a virtual clock whose source latency is
that mean insertion. An input's maximum is the latest that your data may
arrive at the port after that edge, and its minimum the earliest that it may
change. An output's maximum is the time left to your side from the port to
the next edge, and its minimum the hold that your side may ask for. The
convention follows the discussion of a virtual
clock's source latency in *virtual clock source latency* (Intel Community,
Intel Quartus Prime Software forum, the replies on the clock tree as part of
the data arrival path), and the launch-edge virtual clock of the accepted
solution of *How well FPGA adjust delays based on .sdc* (Intel Community,
Programmable Devices forum, answer 1). How the budgets were set is given in
:doc:`constraints`.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - smp_data, smp_valid
     - smp_clk
     - 4.8 / 0.6
     -
   * - sb_ready
     - core_clk
     - 4.4 / 0.0
     -
   * - sb_data, sb_valid
     - core_clk
     -
     - 4.4 / 0.0
   * - s_axi_*
     - cfg_clk
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - every data port in shift
     - scan_clk
     - 10.0 / 0.0
     - 10.0 / 0.0

Each input is timed with an ``sg13g2_buf_4`` as its driver, and each output
with a 20 fF load. Drive the block's inputs at least that strongly and keep
your load on its outputs within that, or time the ports again with your own
figures. scan_en and test_mode get a quarter of the core period in the
functional modes.

Resets
------

core_rst_n, smp_rst_n and cfg_rst_n are active low. Each is asserted
asynchronously and released through a two-flop synchronizer on its own
clock, so you need not release it in step with any clock, but the
generators must run while it is held.

At power-up, hold all three resets low with every generator running for at
least 200 ns, then release them in this order, which the testbench uses:

#. smp_rst_n.
#. core_rst_n, any time after smp_rst_n.
#. cfg_rst_n, no earlier than eight cfg_clk_o cycles after core_rst_n.
#. Write MODE with the starting mode. The sample FIFO takes no samples until
   this first write, which switches both clocks at once.

A reset of one domain alone is allowed at any time, with the effects given in
:doc:`interface`. core_rst_n alone returns both clocks to mode N and empties
the sample FIFO, and the context and log SRAMs keep their contents.

Mode switch
-----------

A mode switch is agreed between software, the block and the channelizer:

#. Software writes MODE with the target mode and the switching frame F, at
   least 768 core_clk cycles before the timer's boundary into frame F.
#. The channelizer sends no sample for 768 cycles (two symbol periods) on
   each side of that boundary, and changes its launch clock between
   smp_clk_n and smp_clk_h inside that window.
#. The block moves smp_clk to the new generator 384 cycles before the
   boundary and core_clk at the boundary. cfg_clk_o follows core_clk, and no
   pulse at either mux is shorter than 4.006 ns.
#. Each stream's first sample after the window is symbol 2 of its timeslot
   and carries both slot start and frame start.

A write made later, or while another switch is pending, is rejected and
sets MODE bit 10. The full rules are in the Mode switch section of
:doc:`interface`.

The muxes pass each generator's duty cycle on with a few picoseconds of
distortion. The table gives the shortest pulses of the timed mode switch
runs on the routed block, whose generators give 4.006 ns high and 4.007 ns
low pulses at the core_clk mux and 5.342 ns pulses at the smp_clk mux in the
RTL run. cfg_clk_o divides core_clk by two, so its pulses are two core_clk
periods (8.013 ns in mode H), and the testbench's monitor takes any pulse from
8.0115 ns. Your generators' own duty-cycle error adds to these figures.

.. list-table:: Shortest pulses at each mux output and at cfg_clk_o, high / low (ns)
   :header-rows: 1

   * - Output
     - Mode
     - Slow corner
     - Fast corner
     - Run
   * - core_clk mux
     - H
     - 4.006 / 4.007
     - 4.006 / 4.007
     - Release 1.2 (timed mode switch runs)
   * - core_clk mux
     - N
     - 4.775 / 4.840
     - 4.795 / 4.820
     - Release 1.2 (timed mode switch runs)
   * - smp_clk mux
     - H
     - 5.335 / 5.349
     - 5.340 / 5.344
     - Release 1.2 (timed mode switch runs)
   * - cfg_clk_o
     - H
     - 8.012
     - 8.012
     - Release 1.2 (timed mode switch runs)

The timed runs apply each delay in whole picoseconds. With exact delays the
core_clk mux would give 4.0057 ns (slow) and 4.0059 ns (fast) and cfg_clk_o
8.0114 ns (slow), a few tenths of a picosecond under the bounds (run record
"Clock-select ECO").

Scan
----

The block has eight scan chains, shifted by scan_clk at 25 MHz with
test_mode and scan_en high. Hold every reset high (released) and every
functional input low while you shift. test_mode hands all three clock trees
to scan_clk and bypasses the reset synchronizers. Each chain starts in the
top's smp_clk flops, passes a lockup latch (``sg13g2_dllrq_1``) into the
cfg_clk flops and another into the core_clk flops, and then runs through
chain i of ``u_part0`` to ``u_part3`` in turn.

.. list-table:: Chain lengths, scan flops
   :header-rows: 1

   * - Chain
     - eq_top, partitions included
     - Of which in each partition
   * - 0
     - 3,235
     - 662
   * - 1
     - 3,232
     - 662
   * - 2
     - 3,237
     - 662
   * - 3
     - 3,236
     - 663
   * - 4
     - 3,231
     - 662
   * - 5
     - 3,231
     - 662
   * - 6
     - 3,231
     - 662
   * - 7
     - 3,243
     - 663

The lengths are from the project's scan shift check on the layouts of
Release 1.0. The clock muxes' flops, the divider, the
reset synchronizers and the select clear are not on any chain (35 flops at the top). To leave test
mode, assert every reset first and then lower test_mode, because the chains
leave no functional state behind.

Known limits
------------

- The hand-off views of both levels, eq_top's LEF and Liberty among them,
  are built by ``make handoff`` (see :doc:`handoff`); they are not committed.
- Global routing of the top leaves 4 tracks of overflow at single gcell
  edges beside the crossing, and the partition's none. Detailed routing
  completes without a violation at both levels (run "Release 2.6").
- The mode switch pulse bounds are met in the timed runs, which apply each
  delay in whole picoseconds. By exact delays the mode H pulses at the
  core_clk mux fall 0.1 to 0.3 ps short of 4.006 ns, and cfg_clk_o 0.1 ps
  short of 8.0115 ns at the slow corner (see Mode switch).
- Power and IR drop are static averages of one testbench run. Dynamic drop,
  current density and power in shift were not analysed.
- The IR drop assumes ideal supplies at the bumps. Your package and grid
  resistance come on top of it within the 3%.
- Mode N has 33 cycles to spare against its 6,500-cycle limit per burst
  (Release 1.0, testbench ``load_n`` run).
- About one 8PSK burst in 20 at 15 to 30 dB keeps the wrong class when its
  best correlation is of another hypothesis (reference model).
- At 25 to 39 dB, with the burst's delay inside the timing window, 2 to 3% of
  the bursts of each class are taken for another class or training sequence,
  with a quality near the noise level (reference model).
