Outline at 64% and routing capacity of the cross
================================================

The frozen top (3423.36 x 2445.66 um) started at 59.7% of its own area and
8.372e6 um2 of die, over the specification's die area goal of 8.35e6 um2.
Global routing left 34 tracks of overflow at the top and 2 in the partition.
These runs took the top to 64% in a 1.4:1 rectangle and looked for the causes
of the overflow. Every run is a full placement and global route of both
levels at eight threads or fewer, judged at global route.

Outline
-------

A trial of the previous milestone narrowed the vertical arm to 119.52 um and
stopped in the power grid's channel repair (PDN-0179). The runs below keep the
vertical arm at 140.16 um and take the cut from the horizontal arm instead.
Its height was 20 um of halo, 118.78 um of context SRAM and a 61.6 um pin
channel. The SRAM has no pins on its north edge, which faces the partition
above, so a flat 20 um halo there holds neither rows nor pins. The north edge
now keeps the row halo of 6 um, the sides the row halo of 8 um, and only the
pin edge keeps the 20 um blockage. The floorplan check accepts a gap of one
halo between two macros only when no signal pin faces it; it was seen failing
on a copy of the layout with the context SRAM mirrored so that its 346 pins
faced the gap.

To keep 1.4:1 with the shorter horizontal arm, the partition of the same area
is reshaped taller and narrower.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Frozen
     - Now
   * - Partition
     - 1641.6 x 1122.66 um, 1.843e6 um2
     - 1636.32 x 1126.44 um, 1.843e6 um2
   * - Horizontal arm
     - 200.34 um
     - 185.22 um (6 + 118.78 + 60.44)
   * - Vertical arm
     - 140.16 um
     - 140.16 um
   * - Top
     - 3423.36 x 2445.66 um, 1.3998:1
     - 3412.80 x 2438.10 um, 1.3998:1
   * - Die area (goal 8.35e6 um2)
     - 8.372e6 um2
     - 8.321e6 um2
   * - Top utilization at the floorplan
     - 59.7%
     - 64.4%
   * - Partition utilization at the floorplan
     - 62.3%
     - 62.0%

Routing
-------

At 64% the first global route overflowed by 111 tracks, all in the vertical
arm just north of the crossing. A count of the placed nets gives the cause.
473 nets cross the arm there, against about 500 vertical tracks on Metal2 and
Metal4 across its 140 um. Most of them are the interface between the register
file in the arm and the scheduler at the crossing (context command and result
words, log results, burst cycles: about 325 bits) and the scheduler's pending
arrays, which the placer spreads on both sides of the junction. The same
count on the west side of the crossing gives 724 nets across a horizontal cut
of about 700 tracks: 539 between top cells, 127 of the west partitions'
soft-bit outputs and the rest jobs, results and scan.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top overflow (tracks)
     - Kept
   * - O1
     - outline above
     - 111
     - yes
   * - X1
     - the clock control region holds only the clock control, 36 um high
     - 100
     - yes
   * - X2
     - the register file fenced in the 200 um above the crossing
     - 8,787
     - no
   * - X3
     - signals on TopMetal1 as well
     - 4
     - no, the top routes to Metal5
   * - X5
     - rails joined to TopMetal1 by stacks two cuts wide
     - 34
     - yes
   * - Y1, Y3
     - chains through the partitions in the order 0, 2, 3, 1
     - 54, 33
     - no
   * - Y2
     - horizontal arm 189.0 um (63.2%)
     - 5
     - no
   * - E1
     - stacks one cut wide
     - 53
     - no
   * - E2, E4
     - vertical arm 145.44 um, horizontal arm 185.22 or 189.0 um
     - 13, 39
     - no
   * - M2
     - O1, X1 and X5 with the RTL of the array-read fix
     - 9 (partition 2)
     - yes
   * - Release 1.0
     - M2 with the timing and clock tree changes of the run "Flow timing
       against sign-off"
     - 23 (partition 1)
     - yes

The clock control region had held the AXI front end as well, 200 um of the arm
at 30% density, because the placer keeps every other cell out of a region. The
logic behind it then packed the band below to 90%. The region now holds only
the clock control in the top 36 um of the arm.

Each TopMetal1 strap joined the Metal1 rails through a stack as wide as the
strap, which blocked five or six Metal2 and Metal4 tracks beside every strap
for the whole height of the core. Stacks two cuts wide gave 2.3% more routing
resource at the top (830,062 to 849,104 tracks) and 2.2% in the partition. The
grid then adds small Metal3 fill patches to the stacks, which the floorplan
check counts as part of the stacks rather than as straps.

The runs with small changes spread from 5 to 65 tracks, so the placement
decides the residue more than any one of these settings. M2 overflowed by 9
tracks on 8 gcell edges at the top, on the west side of the crossing and at
the east end of the context SRAM, and by 2 in the partition at the mouths of
the buffer channels beside the SRAM column. The released layout, which adds
the via resistance, corner repair and tree settings of the run "Flow timing
against sign-off", places differently and overflows by 23 tracks on 18 gcell
edges at the top, most of them vertical in the arm about 240 um north of the
crossing and a few horizontal on the west side of the crossing and at the
east end of the context SRAM, and by 1 in the partition. In the
partition a strip of 24 um kept free of cells beside the middle SRAM pair left
1 track (not kept, since it moved the tightest spot rather than removing it).
Detailed routing of M2 and of the release closed every level without a
violation.

.. figure:: ../doc/images/eq_top_overflow_before.png

   Overflowing gcell edges of the frozen top (blue vertical, red horizontal),
   drawn by ``make overflow-maps`` from the global route's report.

.. figure:: ../doc/images/eq_top_overflow_after.png

   The same for the release.

.. figure:: ../doc/images/eq_part_overflow_before.png

   The partition, frozen.

.. figure:: ../doc/images/eq_part_overflow_after.png

   The partition, the release.

Not met: global routing still overflows at both levels. The cause is the
capacity of the cross against the interfaces that must pass it: the register
file's 325-bit interface to the scheduler through the vertical arm, and the
west partitions' outputs with the top logic around the crossing. A fence that
moved the register file to the scheduler excluded the scheduler's own cells
and failed. The remaining ways are a wider cross, which the die area goal and
the 64% target rule out, or an RTL change that narrows the register file's
read-back path.
