Top: congestion in the vertical arm
===================================

Run at placement on the top of 20,854 cells. The global route left 4,953
tracks of overflow, four fifths of it vertical, in the vertical arm between
the crossing and y = 1,700 um and at the north end of the arm::

   [INFO GRT-9011] Tightest area (1699.2, 1281.6) (1728.0, 1310.4) um: 111% of
   what detailed routing can fill; 0.5% of the die is above 100%.
   Metal2   65429  43452  66.41%  0 / 7 / 3209

Cause
-----

The overflow lay beside the east-edge pins of the two northern partitions
(sb_data, res_* and scan_out at a 2.1 um pitch on Metal3), whose wires ran
down the arm to the crossing. The arm also holds top logic: about 360 nets
cross it just north of the crossing, most from the scheduler's and the
register file's registers, which settle between the AXI front end at the
north end and the partitions. The arm was meant to stay free of logic, but the
script that was to keep its soft blockage only cut the blockage over a
partition, and the cross needs the arm's area for its cells anyway.

Fix
---

- All partition pins go on the partition's south edge, so that every copy's
  outputs reach the horizontal arm directly (``flow/eq_part/pins.tcl``).
- The pins stand on the Metal4 tracks, so that the mirrored copies keep them
  on the top's tracks too.
- ``flow/eq_top/regions.tcl`` no longer edits the macro placer's blockages.

A soft blockage over the 300 um of the arm north of the crossing moved the
registers above it and stretched their wires over the whole blockage: 7,901
tracks. It was taken out again.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (tracks)
     - Tightest area
     - Detailed route
   * - outputs on the east edge
     - 4,953
     - 111%
     - not run
   * - outputs on the south edge
     - 1,395
     - 113%
     - not run
   * - arm blocked north of the crossing
     - 7,901
     - 119%
     - not run
   * - final RTL and outline, after the tree and repair
     - 2,293
     - 127%
     - no violation

Not met: the top's global route still overflows, by 2,293 tracks over 0.4%
of the die, all in the vertical arm north of the crossing and at its north
end. Detailed routing closes it without a violation. The next step is to
give the scheduler and the register file a place at the crossing, or to
widen the vertical arm, which lowers the top's utilization below its 60%.
