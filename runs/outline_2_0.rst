Outline of release 2.0
======================

The outline of release 2.0 is derived as at RTL freeze, from the cell area at
the floorplan with scan flops: 62% of the partition's own area, 64% of the
top's own area, a 1.4:1 top, and arms sized from what they hold.
``flow/scripts/outline.py`` does the arithmetic and gives release 1.2's
outline back from release 1.2's areas. The run used the RTL of the first
attempt (the units' cuts merged, and the partition's register clock gates in
synthesis) at commit a7d787f.

Derivation
----------

::

   python3 flow/scripts/outline.py --part-cells 548131 --top-cells 356344
   partition  1520.16 x 1043.28 um (3167 sites by 276 rows), die 1.586e+06 um2, own area 882070 um2, utilization 0.621
   top        3180.48 x 2271.78 um, 1.4000:1, die 7.225e+06 um2, own area 597698 um2, utilization 0.596

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First attempt
     - Budget
   * - partition cells at the floorplan
     - 0.706 mm2
     - 0.546 mm2
     - 0.46 mm2
   * - partition outline
     - 1636.32 x 1126.44 um
     - 1520.16 x 1043.28 um
     - 1451.04 x 994.14 um
   * - partition die
     - 1.843e6 um2
     - 1.586e6 um2
     - at most 1.45e6 um2
   * - partition utilization at the floorplan
     - 62.0%
     - 61.9%
     - 62%
   * - top cells at the floorplan
     - 0.422 mm2
     - 0.354 mm2
     - 0.361 mm2
   * - top outline
     - 3412.80 x 2438.10 um
     - 3180.48 x 2271.78 um
     - 3042.24 x 2173.50 um
   * - top die
     - 8.321e6 um2
     - 7.225e6 um2
     - at most 6.7e6 um2
   * - top utilization at the floorplan
     - 64.4%
     - 59.2%
     - 64%

The partition's goal is missed by 9.4%, and with it the top's: the arms keep
their widths, so the top's outline follows from the partition's, and its own
area of 0.598 mm2 puts the top's 0.354 mm2 of cells at 59.2%, within the
floorplan check's band (59% to 65.5%) but below 64%. Both die goals stand in
``signoff/pending`` with these figures.

Arms
----

The vertical arm keeps 140.16 um, which its 116 north pins at 0.96 um and the
clock trunk need, and the horizontal arm keeps 185.22 um (context SRAM, pin
channel and one row halo). With the scheduler's registers read through one
32-bit word, 219 signal nets cross the vertical arm midway between the
crossing and the north edge on the placed top, against 584 vertical tracks
(Metal2 and Metal4 at 0.48 um), which leaves 365 tracks (62%) free. Release
1.2 had 473 nets across the same arm, and the plan's margin asked for at
least a fifth of the tracks free::

   python3 flow/scripts/arm_nets.py --def build/eq_top/placed.def --part-width 1520.16 --part-height 1043.28 --tracks 584
   arm_nets: 219 signal nets cross the vertical arm at y = 1750.1 um (arm 140.16 um wide), 584 tracks, 365 free (62%)

Global routing
--------------

The partition routed globally without overflow at the new outline on the
first try. The top overflowed by 41 tracks, nearly all of it on Metal4 and
Metal2 in the vertical arm just south of the crossing, where the
congestion report named the top's gated clock nets and scheduler nets from
cells that the placer had drawn into the arm. A soft blockage over the arm
from 150 um south of the crossing to 20 um into it kept those cells in the
crossing and cut the overflow to 1 track, and Metal3's share of 0.05 instead
of 0.15 removed the last horizontal overflow beside the context SRAM's east
end. Both levels now route globally with no overflow.

.. list-table::
   :header-rows: 1

   * - Top run
     - Overflow (tracks)
     - Tightest area
   * - new outline, release 1.2's settings
     - 41
     - 120% at the crossing's south side
   * - placement density 0.64
     - 562
     - 129%
   * - soft blockage south of the crossing
     - 5
     - 116%
   * - and Metal3 share 0.1
     - 1
     - 117%
   * - and the blockage 20 um into the crossing
     - 0
     - 116%
   * - slots spread for the sizing stage, Metal3 share 0.05 (final)
     - 0
     - 118%

Not checked here: the placement density trial was taken back at once, and the
overflow figures are the global router's, before detailed routing.

Second attempt
--------------

The second attempt (the specification's area plan) took the partition's
cells to 0.537 mm2 with scan, flat as the layout synthesizes, and the outline
followed from the same arithmetic:

::

   python3 flow/scripts/outline.py --part-cells 536715 --top-cells 356408
   partition  1514.40 x 1039.50 um (3155 sites by 275 rows), die 1.574e+06 um2, own area 870336 um2, utilization 0.617
   top        3168.96 x 2264.22 um, 1.3996:1, die 7.175e+06 um2, own area 594963 um2, utilization 0.599

The first attempt's top had overflowed by 781 tracks under the crossing once
the slot_sched fix moved the placer's solution: the scheduler had spilled down
the vertical arm south of the crossing and ran its own nets back up through
it. A soft blockage over the far half of that arm (from its south end to 550
um below the crossing) keeps every unit near the partition pins, which all
lie near the crossing, and both outlines route globally with no overflow in
the final congestion tables. On the second attempt's placed top, 216 signal
nets cross the vertical arm midway north of the crossing against 584 tracks
(368 free, 63%)::

   python3 flow/scripts/arm_nets.py --def build/eq_top/placed.def --part-width 1514.40 --part-height 1039.50 --tracks 584
   arm_nets: 216 signal nets cross the vertical arm at y = 1744.5 um (arm 140.16 um wide), 584 tracks, 368 free (63%)

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt (release 2.0)
   * - partition outline
     - 1520.16 x 1043.28 um, 1.586e6 um2
     - 1514.40 x 1039.50 um, 1.574e6 um2
   * - top outline
     - 3180.48 x 2271.78 um, 7.225e6 um2
     - 3168.96 x 2264.22 um, 7.175e6 um2
   * - global-route overflow, final tables
     - 0 and 0
     - 0 and 0
   * - tightest global-route area, partition and top
     - 108% and 118%
     - 110% and 120%
