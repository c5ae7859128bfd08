Top: routing onto the partition pins
====================================

The first global route of the top stopped at once::

   [ERROR DRT-0073] No access point for u_part0/res_cycles[0] (eq_part). 920
   pins have none ... Fixed metal, fill, blockages, neighbours or the die's
   edge shut them in.

Cause and fix
-------------

The partition's LEF blocked every layer whole, from y = -0.63 um to the top,
and so covered the pins, which stand from -0.36 to 0.36 um across the edge.
The LEF is now written with the real shapes within 2 um of the edge and the
rest of each layer closed; a scan of the LEF finds no open area inside the
2 um band. The top then routed with two Metal4 spacing faults at the clock
pins of the mirrored copies (u_part1, u_part3): the pins sat off the Metal4
tracks by 0.16 um, which became 0.32 um in a copy mirrored in x. The pins now
stand on multiples of 0.48 um. Three spacing faults remained at the last pin
of three rows (scan_in[7], scan_out[7]), where a Metal4 blockage of the
edge band ended flush with the pin. Those blockages are now 0.6 um wider at
each end. Growing the edge shapes less (``-bloat_factor 2``) gave 132 faults
and was dropped.

The GDS merge then failed because the top's flow had no GDS of the
partition (``LEF Cell 'eq_part' has no matching GDS/OAS cell``). The
partition's views now carry its GDS, and the top's configuration names it.

.. list-table::
   :header-rows: 1

   * - Step
     - Detailed route violations
   * - LEF blocked whole
     - no route (920 pins without access)
   * - edge shapes kept, pins off the tracks
     - 2 (Metal4 spacing)
   * - pins on the tracks
     - 3 (Metal4 spacing)
   * - less growth of the edge shapes
     - 132
   * - edge blockages widened by 0.6 um
     - 0
