Routing without overflow
========================

Both levels left overflow at global routing, which the detailed router then
cleared without a violation. The rebuilt layouts of the current RTL read::

   eq_part  [INFO GRT-9038] Overflow: 44 tracks on 41 gcell edges
   eq_top   [INFO GRT-9038] Overflow: 2252 tracks on 1107 gcell edges
            Tightest area (1771.2, 1324.8) (1800.0, 1353.6) um: 131%

Cause
-----

At the top, 2,328 of the 2,385 overflowing tracks of the congestion report
were vertical, on Metal2 (1,770) and Metal4 (558), in the vertical arm from
the crossing to about 200 um north of it. Of the 1,048 nets named there, 271
belong to the slot scheduler and 90 to the register file, and the cells of
the arm stand at 50 to 90% of their 40 um bins. Metal2 kept only 40% of its
tracks for the global router (an adjustment of 0.6). Lowering the placement
density alone moved little, since the arm was full along its whole length.

In the partition the overflow lay in the gcells beside the SRAM column's east
edge, at the mouths of the two buffer channels, where every wire out of a
channel turns onto Metal3 or Metal5.

Fix
---

- Each level sets its own Metal2 and Metal3 shares: 0.3 and 0.1 in the
  partition, 0.2 and 0.15 at the top. Metal5 is left whole (0.05 before).
- The top's placer swells cells until the routing demand is 0.7 of capacity
  (inflation coefficient 3), so that the arm's logic spreads before global
  routing.

.. list-table:: Global-route overflow (tracks)
   :header-rows: 1

   * - Metal2, Metal3, Metal5 shares held back
     - Placer
     - eq_part
     - eq_top
   * - 0.6, 0.3, 0.05
     - density 0.70 (top), 0.68 (partition)
     - 44
     - 2,252
   * - 0.6, 0.3, 0.05 at the top
     - top density 0.62
     - not run
     - 2,175
   * - 0.45, 0.3, 0.05 at the top
     - as first
     - not run
     - 1,340
   * - 0.3, 0.3, 0.05 at the top
     - as first
     - not run
     - 711
   * - 0.3, 0.3, 0.05 at the top
     - top routing target 0.8
     - not run
     - 231
   * - 0.3, 0.3, 0.05 at the top
     - top routing target 0.7, coefficient 3
     - not run
     - 140
   * - 0.2, 0.3, 0.05 at the top
     - top routing target 0.7, coefficient 3
     - not run
     - 84
   * - 0.6, 0.2, 0.05 (partition), 0.2, 0.2, 0.05 (top)
     - top routing target 0.7, coefficient 3
     - 10
     - 21
   * - 0.45, 0.15, 0.05 (partition), 0.2, 0.15, 0.05 (top)
     - top routing target 0.7, coefficient 3
     - 4
     - 5
   * - 0.3, 0.1, 0.05 (partition)
     - as above
     - 1
     - not run
   * - 0.3, 0.1, 0 (partition), 0.2, 0.15, 0 (top)
     - top routing target 0.7, coefficient 3
     - 1
     - 1
   * - as above, the layouts of the sign-off runs
     - as above
     - 2
     - 34

Other trials that did no better: a routing target of 0.6 at the top (295
tracks), Metal2 and Metal3 at 0.15 and 0.1 at the top (41), 100 congestion
iterations of the global router in the partition (4), a partition density of
0.65 (4), Metal2 at 0.2 in the partition (1), and a north control region 56 um
taller at the top (25).

The layouts that went to sign-off were built with the final constraints (a
slew bound in the partition's flow mode, the top's AXI output hold margin)
and RTL, which moved cells enough to change the last few tracks; a build on
the constraints alone gave 14 at the top. The sign-off layouts' global routes
leave 2 tracks over capacity in the partition, at two gcell edges beside the
SRAM column just below the mouth of the upper buffer channel, and 34 at the
top, one or two tracks at each gcell edge in the congestion report: about
half along the lower edge of the north control region, the rest in the
vertical arm just north of the crossing, and one south of it. The detailed router completed both levels with no
violation. The remaining overflow is listed with the open items.
