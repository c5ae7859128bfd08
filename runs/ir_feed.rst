IR drop with a chip feed
========================

Sign-off feeds each level over its own supply pins. At the top these are the
122 pin shapes at both ends of the TopMetal2 straps, on the west and east
edges, and in the partition they are its TopMetal1 straps along their whole
length. A chip feeds neither level that way. This run feeds both levels as a
flip-chip would and compares the static drop with the 1.5% that each level
may take of the 3% budget.

Feed
----

The top is fed by a bump array at a 200 um pitch in both directions over the
whole block, with VDD and VSS bumps in a checkerboard. That is the coarse end
of the 150 to 200 um pitch of area-array solder bumps, so a finer array only
lowers the drop. Every bump over the block is taken as a supply bump, since
the block's signals leave at its edges and no chip signal needs a bump over
its core. The array is centred on the die, 17 columns by 12 rows, which gives
102 bumps to each rail. Each bump lands on the nearest TopMetal2 strap of its
rail, at most 20 um from the bump's centre.

The partition sees the chip only through the top's TopMetal2 straps, which
reach its TopMetal1 pins through TopVia2 at each crossing of the same rail.
Its run is fed at those crossings, 1,204 for VDD and 1,232 for VSS, as they
fall on ``u_part0``. The other copies see the same 40 um pattern at another
offset.

``flow/scripts/feed_points.py`` reads both routed DEFs and writes the two
configurations, which include the sign-off configurations unchanged and add
only ``power.sources``:

.. code-block:: sh

   python3 flow/scripts/feed_points.py --build build --pitch 200
   signoff run signoff/eq_top_feed.toml --only power,ir -j 2 --out build/signoff/eq_top_feed
   signoff run signoff/eq_part_feed.toml --only power,ir -j 2 --out build/signoff/eq_part_feed

Both ran on the layouts of the sign-off of the frozen design. ``-D build``
named that build, and the top's ``-D part_report`` named the partition's
sign-off report.

Results
-------

Power is the sign-off's own, the ``workload`` run in func_h at the typical
corner: 137.35 mW at the top, each partition copy counted with its own
26.30 mW, and 26.30 mW in the partition's run.

::

   eq_top_feed   PASS  ir   drop/VDD  0.32417 % (at most 1.5), 3.89 mV at clkbuf_0_net441 (1770.68, 2445.21)
   eq_top_feed   PASS  ir   drop/VSS  0.1195 % (at most 1.5), 1.43 mV at _31550_ (1770.26, 2238.05)
   eq_part_feed  PASS  ir   drop/VDD  0.035167 % (at most 1.5), 0.422 mV at clkbuf_leaf_19_clk (840.94, 18.408)
   eq_part_feed  PASS  ir   drop/VSS  0.0355 % (at most 1.5), 0.426 mV at clkbuf_4_0_0_clk (730.8, 340.589)

.. list-table:: Worst static drop, share of 1.2 V
   :header-rows: 1

   * - Level
     - Feed
     - VDD
     - VSS
     - Limit
   * - eq_top
     - pins at both ends of every TopMetal2 strap (sign-off)
     - 0.417% (5.01 mV)
     - 0.280% (3.36 mV)
     - 1.5%
   * - eq_top
     - 102 bumps per rail at 200 um
     - 0.324% (3.89 mV)
     - 0.120% (1.43 mV)
     - 1.5%
   * - eq_part
     - TopMetal1 pins along their length (sign-off)
     - 0.035% (0.420 mV)
     - 0.035% (0.424 mV)
     - 1.5%
   * - eq_part
     - TopVia2 landings of the top's straps
     - 0.035% (0.422 mV)
     - 0.036% (0.426 mV)
     - 1.5%

The bumps give less drop than the edge feed, because no point of the top is
much further than 200 um from a bump of either rail, against up to 1.7 mm
from an edge. The
worst VDD cell is the same in both runs, a clock root buffer at the north end
of the vertical arm, so most of its drop lies in the rails and vias under it
rather than in the straps. In the partition the landings sit every 40 um
along each strap, which is close to feeding the whole strap, and the figures
barely move.

Verdict
-------

Both levels meet 1.5% on both rails with the chip feed. Added up, a cell in
the partition sees at most 0.32% + 0.04% = 0.36% on VDD, well inside 3%.

Release 1.0
-----------

The same runs on the layouts of release 1.0, after ``feed_points.py`` had
written the two configurations again from its routed DEFs. The rails now
join TopMetal1 through stacks two cuts wide (see the run "Outline at 64% and
routing capacity of the cross"), which raises the drop, and the worst VDD
cell of the top moved to the east end of the horizontal arm, beside the log
SRAM and 43 um from the die edge, outside the last column of bumps.

.. list-table:: Worst static drop, share of 1.2 V, release 1.0
   :header-rows: 1

   * - Level
     - Feed
     - VDD
     - VSS
     - Limit
   * - eq_top
     - pins at both ends of every TopMetal2 strap (sign-off)
     - 0.638% (7.65 mV)
     - 0.350% (4.20 mV)
     - 1.5%
   * - eq_top
     - 102 bumps per rail at 200 um
     - 1.012% (12.1 mV)
     - 0.199% (2.39 mV)
     - 1.5%
   * - eq_part
     - TopMetal1 pins along their length (sign-off)
     - 0.106% (1.27 mV)
     - 0.095% (1.14 mV)
     - 1.5%
   * - eq_part
     - TopVia2 landings of the top's straps
     - 0.106% (1.27 mV)
     - 0.095% (1.14 mV)
     - 1.5%

Both levels meet 1.5% on both rails with the chip feed. Added up, a cell in a
partition sees at most 1.01% + 0.11% = 1.12% on VDD, inside 3%. Power was
147.64 mW at the top and 27.14 mW in each partition (func_h workload,
typical corner).

Power in mode N
---------------

Sign-off measures power in func_h alone. Two more configurations take the
activity of the bench's ``load_n`` run, timed in func_n, the partition first.
The top's configuration names the partition's mode N figure as its
``power.macro_mw``, since by default each copy counts with its own func_h
sign-off power, and sign-off notes that the partition's share is then an
estimate:

.. code-block:: sh

   signoff run signoff/eq_part_mode_n.toml --only power -j 2 --out build/signoff/eq_part_mode_n
   signoff run signoff/eq_top_mode_n.toml --only power -j 4 --out build/signoff/eq_top_mode_n

.. list-table:: Power at the typical corner
   :header-rows: 1

   * - Figure
     - Mode H, ``workload`` (sign-off)
     - Mode N, ``load_n``
   * - eq_part
     - 26.30 mW
     - 18.28 mW
   * - eq_top, four partitions included
     - 137.35 mW
     - 100.28 mW
   * - eq_top, own clock trees
     - 9.47 mW
     - 7.92 mW
   * - workload length
     - 1.529 ms
     - 1.044 ms

``load_n`` loads one timeslot of all 32 carriers and ``workload`` two, so the
mode N figure averages over more idle time and is not the power of a fully
loaded mode N frame. The mode N power was not taken through the IR check,
since it lies below mode H's.

Not checked
-----------

- Each source is a point as wide as its strap (4 x 4 um on TopMetal2), held
  at exactly 1.2 V or 0 V. Bump, package and board resistance are left out,
  and so is the spread of a real bump pad over two straps of its rail.
- The top counts each partition as its sign-off power drawn at its pins, not
  as its own grid, so the two levels' drops are added rather than solved
  together.
- The drop is static at the workload's average power. Dynamic drop, scan
  shift and current density at the bumps and vias were not analysed. ``ir/NET.current.csv`` of each run holds the currents for such a
  check.
