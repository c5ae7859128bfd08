Floorplan
=========

The block is laid out at two levels. The partition ``eq_part`` is hardened
once, drawn as the north-west copy, and the top ``eq_top`` places four copies
in its corners around a cross that holds its own logic. The layout scripts in
``flow/`` find every macro, pin and register by name or by query, so they
follow the RTL as it changes. The outlines below are derived from the
synthesis of the frozen RTL (see :doc:`plan`, Outline at RTL freeze), and
``make part-check`` and ``make top-check`` hold each layout to them and to the
other targets of this page.

Partition
---------

The partition holds four 512x64 buffer SRAMs (784.48 x 191.34 um), one
engine with its 256x32 survivor SRAM (416.64 x 118.78 um), and about 46,000
cells.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Cells at the floorplan, scan flops included
     - 0.536 mm2
     - synthesis of release 2.1 (run "Release 2.1")
   * - Own area at 62%
     - 0.865 mm2
     - 0.536 / 0.62
   * - Macros with their halos, inside the core
     - 0.686 mm2
     - (784.48 + 6) x (4 x 191.34 + 4 x 6 + 12) + (416.64 + 6) x (118.78 + 6) um, the halos on the core's edges left out
   * - Core
     - 1.552 mm2
     - own area and macros
   * - Width to height
     - W = 1.4 H + 59.6 um
     - the top's 1.4:1 with arms of 140.16 and 185.22 um (see Top)
   * - Outline
     - 1503.84 x 1031.94 um
     - 3,133 sites by 273 rows, derived by ``flow/scripts/outline.py`` (the specification, Outline of release 2.1)

The die and the core are the same rectangle, since the partition has no ring
and its grid pins lie on TopMetal1.

The buffer SRAMs stand in a column on the west edge. Each antenna's pair
faces its pin edges into one channel, which holds the pair's read registers,
the parity mux behind them and part of the writer: ``u_buf_p0_a0`` (R0) above
``u_buf_p1_a0`` (MX), and ``u_buf_p0_a1`` (R0) above ``u_buf_p1_a1`` (MX). The
two pairs stand back to back, 12 um apart, since abutted SRAMs break the
kit's Metal2 and N-well spacing rules at the seam (M2.b and NW.b1). Each
channel is (1031.94 - 4 x 191.34 - 12) / 2 = 127.29 um high. The engine takes
the 713 um east of the column, with its survivor SRAM in the north-east
corner (R0) and its pins facing down into the traceback logic. The engine
fills the channels too, at the density of the rest.

The pairs go by antenna because an engine reads both antennas of one parity
in a cycle. Paired by parity, each channel sent all 128 of its read bits out
through its mouth to a parity mux beside the column, and the upper channel
overflowed there. Paired by antenna, the parity mux sits in the channel and
64 read bits leave it. The wires out of a channel can only leave through its
mouth on Metal3 and Metal5, since the router takes no path over the SRAMs.

Every register that takes a buffer SRAM's data out is fixed next to its pin
before the first placement, in the two rows below (or above) the pin edge.
The SRAM's clock to data out is 6.5 ns at the slow corner, which leaves under
a nanosecond for the wire.

Rows stop 8 um beside and 6 um above and below every macro. The gap between
the pairs is a plain channel of two halos (12 um) without rows, and the
engine side is no plain channel, so no plain channel is wider than 60 um.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Order
     - Position
   * - south
     - Metal4, 2.4 um
     - sw_valid, sw_carrier, sw_antenna, sw_parity, sw_symbol, sw_clear,
       sw_iq
     - from x = 880.32 um
   * - south
     - Metal4, 2.4 um
     - test_mode, scan_en, scan_in
     - after a gap of 4 pitches
   * - south
     - Metal4, 2.4 um
     - job_valid, job_ready, job_carrier, job_parity, job_mode, job_slot,
       job_frame, job_context
     - after a gap of 4 pitches
   * - south
     - Metal4, 2.4 um
     - sb_ready, sb_valid, sb_last, sb_data, res_valid, res_engine,
       res_cycles, scan_out
     - after a gap of 4 pitches, to x = 1343.52 um
   * - south
     - Metal4, 2.4 um
     - rst_n, clk
     - the inner corner, from x = 1508.16 um

Buses run lowest bit first. Every signal pin lies on the south edge, so every
copy's pins face the horizontal arm of the top. The outputs first stood on
the east edge, and their wires then ran down the top's vertical arm, which
overflowed beside them. The south row starts at x = 880 um to stay clear of
the top's context SRAM and its halo under the buffer column. Every pin centre
lies on a Metal4 track (a multiple of 0.48 um), so that the mirrored copies
keep their pins on the top's tracks too. Off the tracks, the top's router
left spacing faults at two pins of the mirrored copies.

The partition's grid has Metal1 rails and TopMetal1 straps 2.2 um wide at a
37.8 um pitch, which are also its supply pins. TopMetal1 runs parallel to the
SRAMs' upright Metal4 supply pins, so each SRAM gets Metal5 straps 2.0 um wide
at a 15 um pitch, joined to Metal4 below and to TopMetal1 above. The rails
join TopMetal1 through via stacks two cuts wide, not as wide as the strap, so
that a stack blocks one or two Metal2 and Metal4 tracks instead of five or
six. The grid adds small Metal3 fill patches to these stacks. Signals route
on Metal1 to Metal5.

Top
---

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Vertical arm
     - 140.16 um
     - release 2.0's arm; the 121.92 um that the 115 north pins need did not route (the specification, Outline of release 2.1)
   * - Horizontal arm
     - 185.22 um
     - release 2.0's arm, 118.78 um context SRAM and 66.44 um beside it, now a 4.38 um gap to the partition above and a 62.06 um pin channel; the 166.32 um that the top's target gives did not route
   * - Width
     - 3147.84 um
     - 2 x 1503.84 + 140.16, 6,558 sites
   * - Height
     - 2249.10 um
     - 2 x 1031.94 + 185.22, 595 rows
   * - Width to height
     - 1.3996
     - target 1.4
   * - Die area
     - 7.080e6 um2
     - goal at most 6.7e6 um2, missed (``signoff/pending``)
   * - Own area
     - 0.660 mm2
     - the core less the partitions and SRAMs with their halos, each halo inside the core and counted once
   * - Utilization at the floorplan
     - 63.8%
     - 0.422 mm2 of cells, scan flops included; target 64% within one point

The SRAMs' north edges carry no pins and face the partition above, so they
keep only a narrow gap there. The horizontal arm is therefore the SRAM, its
pin channel and that gap high, and the partition is as tall as the 1.4:1
rectangle then allows (see the run "Outline at 64% and routing capacity of
the cross").

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Orientation
     - Place
   * - u_part0
     - R0
     - north-west corner
   * - u_part1
     - MY
     - north-east corner
   * - u_part2
     - MX
     - south-west corner
   * - u_part3
     - R180
     - south-east corner
   * - u_ctx_ram (256x64)
     - R0
     - west end of the horizontal arm, 61.36 um from the edge
   * - u_log_ram (256x32)
     - R0
     - east end of the horizontal arm, 55.92 um from the edge

The mirrored copies put every partition's pins on the edges that face the
cross. Each top SRAM sits 4.38 um below the arm's upper partition edge, pins
down into its own channel of 62.06 um. The gap parts the two layouts'
Metal1 and Metal2 shapes (the SRAM's Metal2 comes within 0.025 um of its
edge and the partition's Metal2 rail reaches 0.145 um past its own) and
their NWells: the SRAM's NWell reaches its north edge and the partition's
its south edge, so the gap is PWell, against the 1.8 um of rule NW.b1. The
gap follows from the global router's gcells of 7.2 um: each SRAM is lowered
from 2.4 um under the partition until its Metal2 pins, which reach 0.26 um
up from its edge, lie just under a gcell edge, and its width is centred on
the gcells, so that no gcell along its edges is a sliver. In a gcell that
the SRAM mostly covered, the pins shared a few free tracks (run "Release
2.6"). The placement blockage reaches the partition above, 8 um past the
sides and 50 um past the pin edge, which leaves three rows of cells in the
channel. Every net between the context SRAM, the cells beside it and the
rest of the top runs along that channel, which leaves global routing its
least room, and with four rows of cells or more the channel's own cells sent
more nets along it than its tracks hold. The rails in the channel have no
stacks to TopMetal1 (see Power). The floorplan check accepts the gap to the
partition because no pin faces it. The
SRAMs sit at the arm's ends rather than at the crossing: the partitions'
south pins fill the arm between x = 880 um and the crossing on both sides,
and an SRAM there would stand in the way of about 270 nets on each side.

The placement keeps the clock control in the top 36 um of the vertical arm,
right behind its ports, so that both modes share the whole core tree after
its mux. The region holds nothing else, because the placer keeps every other
cell out of a region: when it also held the AXI front end, 200 um of the arm
stood at 30% density and the band below it at 90%. The rest of the vertical
arm holds the top's logic like the rest of the cross, because the cross needs
all of its own area for its cells. Just north of the crossing the arm is the
top's most crowded place for wires. The register file reaches the scheduler
there through a word-wide read and write port of 77 signals.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Order, centred on the arm
   * - north
     - Metal4, 0.96 um
     - s_axi write channels, core_rst_n, core_clk_n, core_clk_h, scan_clk,
       smp_clk_h, smp_clk_n, smp_rst_n, cfg_clk_o, cfg_rst_n, s_axi read
       channels
   * - west
     - Metal3, 2.1 um
     - smp_valid, smp_data
   * - east
     - Metal3, 2.1 um
     - sb_ready, sb_valid, sb_data
   * - south
     - Metal4, 2.4 um
     - scan_en, test_mode, scan_in, scan_out

The top's grid has Metal1 rails, TopMetal1 straps 2.2 um wide at 37.8 um in
the cross, and TopMetal2 straps 4.0 um wide at 40 um over everything.
TopMetal2 reaches each partition's TopMetal1 pins through a macro grid of
vias alone. The two top SRAMs get Metal5 straps of their own, joined to
TopMetal1, which is the top's only Metal5 power. As in the partition, the
rails join TopMetal1 through stacks two cuts wide, but at the top each rail
keeps the stack of one strap in eight of its net, one every 302 um, and
staggered from rail to rail, and the rails in the context SRAM's channel
keep none; they are fed from beyond the SRAM's halo at both ends. Where a
strap crosses a rail of its net, the stack takes four of a gcell's 33
horizontal tracks on Metal3 and Metal5 and some vertical ones, and the
cross's nets meet such a column every 18.9 um. With a stack on every rail
those columns were the narrowest places of global routing along the
channel and beside the crossing. The top's cells draw little current per
rail, and the grid's drop stays far inside its limit (run "Release 2.6").
Signals route on Metal1 to Metal5.

Clock trees
-----------

Each level builds its trees after placement with leaves of at most eight
sinks, the kit's fanout limit. The tree may spend skew on timing within a
bound: 0.4 ns in the partition, whose limit is 0.5 ns, and 0.5 ns at the top.
The partition's tree takes the buffer SRAMs' clocks from early taps by
itself, which helps both their read paths and the hold of their inputs.
After the tree the flow reads the SDC again, so that every port budget counts
from the mean clock arrival, and repairs setup and hold.

At the top three delays are added by ``flow/eq_top/clock_taps.tcl`` right
after the tree is built:

- The cfg_clk divider is clocked from the root of the core tree. Behind a
  leaf it put cfg_clk 1.3 ns after the core registers. cfg_clk then gets
  delay cells behind its select gate until its registers meet the core
  registers, the shorter ``sg13g2_dlygate4sd1_1`` for the bulk and buffers
  for the rest. Behind two of the longest delay cells, the clock-select
  sizing found no set that kept cfg_clk_o within 1 ps of even at both
  corners, because every size of a long cell that moves the fast corner
  moves the insertion by 300 ps. The first five cells are fixed in slots
  beside the clock select (see Clock select).
- In shift, scan_clk enters each tree at its scan gate. The sample and cfg
  trees are shorter than the core tree, so each gets delay cells and buffers
  ahead of its scan gate until it reaches its registers with the core tree.
  Their crossings are timed for hold in shift, where all three trees carry
  the same clock. The flow's constraints hold the scan paths closed, so the
  arrivals are taken at the scan gates' inputs, and the two root drivers
  that the muxes have beyond the cfg_clk select are added from their arcs.

.. list-table:: Clock arrival at the registers, slow corner, after routing
   :header-rows: 1

   * - Level
     - Clock
     - Arrival (ns)
     - Spread (ns)
   * - eq_part
     - core_clk from the partition's pin
     - 1.00 to 1.49
     - 0.48
   * - eq_top
     - core_clk, the top's registers
     - 2.49 to 2.83, the divider at 0.54
     - 0.34
   * - eq_top
     - cfg_clk
     - 2.99 to 3.33
     - 0.34
   * - eq_top
     - smp_clk
     - 1.61 to 1.86
     - 0.26

Clock select
------------

The clock-select cells of ``u_clk_ctrl`` and the two inverters that drive
cfg_clk_o sit beside the generator ports at the north end of the vertical
arm, in the arrangement that release 1.2's ECO gave them.
``flow/eq_top/clock_select.tcl`` runs right after the tap cells, before any
placement. It inserts the cfg_clk_o inverters (``cfg_out_drive_1`` and
``cfg_out_drive_2``) between the cfg_clk net and the port, then fixes each
cell in its slot and keeps it from repair. A slot is a number of sites east of
the mean x of the four generator ports and a number of rows below the top
row, and the cell takes its row's orientation, so the slots follow the ports
and the outline when either moves. The floorplan stops when a slot overlaps a
tap cell, a macro or another slot. The tree stage fixes the head of the
cfg_clk delay chain in the same way (``flow/eq_top/slots.tcl`` holds both
procedures).

.. list-table:: Slots (sites east of the ports' mean x, rows below the top row)
   :header-rows: 1

   * - Cells
     - core_clk mux
     - smp_clk mux
   * - u_guard_n, u_guard_h
     - 2, 3 and 8, 4
     - -66, 4 and -41, 3
   * - u_gate_n, u_gate_h
     - -15, 3 and 19, 3
     - -46, 4 and -53, 2
   * - u_branch_merge
     - 19, 2
     - -39, 4
   * - u_delay_1, u_delay_2
     - 4, 4 and 25, 3
     - -42, 4 and -27, 4
   * - u_test_gate, u_test_select
     - 5, 6 and 15, 5
     - -21, 3 and -47, 2
   * - u_root_drive_1, u_root_drive_2
     - 33, 4 and 30, 3
     - -33, 4 and -37, 5
   * - u_test_off, u_scan_gate
     - 4, 5 and 22, 5
     - -3, 6 and -27, 5

The cfg_clk cells take ``u_cfg_gate`` 46, 6, ``u_cfg_select`` 36, 6,
``u_cfg_test_off`` 43, 6 and ``u_cfg_scan_gate`` 40, 5, the first five delay
cells behind the select gate 35, 5, then -3, 7, 24, 4, 7, 5 and 26, 5, and
the cfg_clk_o inverters -86, 11 and -48, 11. A delay cell whose slot holds a
fixed cell stays where the tree stage inserted it. At the current outline the
ports' mean x is 1708.32 um and the top row lies at 2434.32 um, so
``u_cfg_select`` sits at 1725.60, 2411.64 um, as in release 1.2.

Clock-select sizing
-------------------

The pulse widths through the clock muxes and the cfg_clk select depend on the
routed loads of every stage, which only the routed top shows. The sizes are
therefore set by the last stage of the top's flow, ``make top-size``, which
runs after the top's route and before its final database and GDS, so that
``make layout`` always runs it. The stage reads the routed and filled
database, gives each cell of ``flow/eq_top/clock_select_sizes.tsv`` the master
that the table names, and routes only the nets of the changed cells again.
The cfg_clk delay chain is named by position behind ``u_cfg_select``
(``cfg_delay.1`` is the first cell), because its instance names change with
every tree. Every cell keeps its place, unless a wider master overlaps a
neighbour, in which case legalization moves the fewest cells it can and their
nets are routed again too. The clock trees behind the roots are left as the
tree stage built them. The stage writes ``5_4_size.odb``, which replaces the
route stage's ``5_route.odb``, and ``build/eq_top/sized.def``. It never
changes its input, so a second run gives the same database.

A table holds one line per instance or chain position, with the master after
a tab. A name that the layout does not hold, or a chain position beyond the
chain's length, stops the stage. ``SIZE_TABLE`` names a trial table.

A sizing round runs on the last sign-off of the top:

#. ``signoff run signoff/eq_top.toml --only slack,electrical`` on the layout,
   which writes sign-off's parasitics.
#. ``flow/eq_top/clock_select_round.sh NAME BASE`` times the candidate sizes
   of the core mux and of the cfg_clk path at both corners in whole
   picoseconds, as the timed switch run applies them
   (``make top-size-search``), and writes the chosen set as a new table.
   ``BASE`` is the round's first search, whose built sizes the room of 50 ps
   on every insertion and on the cfg_clk_o latency counts from.
#. The new table replaces ``flow/eq_top/clock_select_sizes.tsv``, and
   ``make layout`` runs the stage with it.
#. Sign-off runs again on the sized top, and ``make switch-sim-gates`` must
   pass at both corners.

Routing
-------

Both levels route Metal2 to Metal5 on the cells' own track grid. The global
router keeps back a share of each layer for pin access: 30% of Metal2 and 10%
of Metal3 in the partition, 20% of Metal2 and 5% of Metal3 at the top, and
10% of Metal4 at both levels, with Metal5 free. The partition's shares are low
because every wire out of a buffer channel leaves through the channel's mouth
on Metal3 and Metal5, and the router takes no way over the SRAMs. Global
placement pads no cell, because one site each side raised the partition's
placed density from 0.65 to 0.82 and tripled the overflow in its channels.

At the top the vertical arm south of the crossing is open to the placer.
Release 2.0 kept soft blockages over most of it, since the placer drew
scheduler cells and gated clock nets into the stretch just south of the
crossing. With those blockages and the 50 um pin halo, the top's cells
filled 90% of the free rows in global placement, and its routing target
could spread nothing; without them they fill 77%. Metal3's share of 5%
takes the horizontal routes past the context SRAM's east end, where the
SRAM's own nets turn toward the crossing. The partition routes globally with
no overflow, and the top leaves 4 tracks at single gcell edges (run "Release
2.6").

Before global routing at the top, ``flow/eq_top/part_antennas.tcl`` puts an
antenna diode (``sg13g2_antennanp``) beside every partition input and beside
every gate that a partition output drives, since the partition's view tells
only its own side of each pin. After detailed routing the flow repairs timing
again on extracted wires and keeps 0.45 ns of setup in hand, because sign-off
times the slow corner with 1.12 times the nominal wire capacitance. Fill is
filler cells alone, since decap cells break rule M1.b.

The partition's views are written from the routed partition, one corner to a
session, from the SDC without port drivers. The LEF keeps the real shapes
within 2 um of the edge and closes the rest of each layer, and its Metal4
blockages along the edge are widened by 0.6 um at each end. Blocked whole, a
layer also covered the pins, which stand half outside the outline.

Scan
----

Flops are swapped for their scan twins right after the floorplan, before the
power grid. The chains are stitched by place after a first global placement:
each clock's flops are cut into eight bands across the die, and each chain
runs up one band and back down. A synchronizer's first stage is always
followed by its second, so no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain i
   * - eq_part
     - scan_in[i], about 580 flops of core_clk, scan_out[i]
   * - eq_top
     - scan_in[i], smp_clk flops, lockup latch, cfg_clk flops, lockup latch,
       core_clk flops, u_part0 to u_part3 chain i in turn, scan_out[i]

A lockup latch is an ``sg13g2_dllrq_1`` clocked by the tree that the chain
leaves, with its reset tied high. The clock muxes' own flops, the divider,
the reset synchronizers and the select clear stay plain, since test_mode
bypasses them or a generator port clocks them (35 flops at the top). scan_en reaches the scan flops through a buffer tree from its port.

Checks
------

``flow/check_floorplan.tcl`` holds each level to these targets, at the
floorplan and after placement, and fails on any miss:

- the outline, 1503.84 x 1031.94 um for the partition and 3147.84 x
  2249.10 um for the top, whose width to height must be 1.4 within 0.005
- utilization in the level's own area (the core less the union of the macros'
  halos inside the core) at the floorplan: the partition within 61% to 63%,
  the top within 63% to 65%, the band of the specification's Outline of
  release 2.1; a miss that ``signoff/pending`` lists is reported as open,
  and any other miss fails
- every macro in the core, fixed, in its orientation, with no row inside its
  halo and no sliver or empty wide gap to the next macro (a gap of one halo
  only where no signal pin faces it)
- every signal pin on its edge and on Metal1 to Metal5 (the partition's on
  the south edge alone), and the partition's clock pin within 40 um of the
  inner corner
- signals up to Metal5, and the grid only on its layers: Metal1, Metal5 and
  TopMetal1 in the partition, with TopMetal2 too at the top
- after placement, eight complete chains from scan_in to scan_out that hold
  every scan flop, none ending on a synchronizer's first stage, and scan_en
  driving at most 16 pins from its port
