First placement of both levels
==============================

Both levels were synthesized, floorplanned, given their power grid, scan flops and clock gates, and placed at full size. Timing was read at the slow corner with 5% derates, 0.25 ns of setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_part
     - eq_top
   * - Cells after synthesis (registers)
     - 40,305 (4,602)
     - 20,900 (4,890)
   * - Outline
     - 1,572.96 x 1,073.52 um
     - 3,286.08 x 2,347.38 um (1.40:1)
   * - Utilization in own area, floorplan and placed
     - 61.4% and 67.4%
     - 65.0% and 70.9%
   * - Setup WNS func_h, func_n, shift
     - +0.596, +1.813, +25.50 ns
     - +0.825, +2.427, +6.52 ns
   * - Overflow of a trial global route
     - 4,483 tracks on 2,835 edges
     - 4,276 tracks on 2,460 edges
   * - Scan chains
     - 8 of 575 to 576 flops
     - 8 of 606 to 614 top flops, then each partition's chain

The first partition placement left the buffer SRAMs' read registers wherever the placer put them, and its worst path ran from an SRAM's data out (6.8 ns with the derate) through 200 um of wire into ``u_buf_arb.read_q``, with 0.04 ns to spare. Fixing each read register next to its SRAM's pins took the func_h WNS to +0.67 ns and lowered the overflow. The worst func_h path of the partition is still that read, and the top's runs from the core reset synchronizer to the partitions' rst_n pins.

The overflow sits at the mouths of the channels between the buffer SRAMs in the partition, and along the vertical arm at the top. It must reach zero before detailed routing.

.. figure:: ../doc/images/eq_part_placed.png

   eq_part placed: the buffer SRAM column on the west, the engine to the east, the survivor SRAM at the north-east corner, pins on the east and south edges

.. figure:: ../doc/images/eq_top_placed.png

   eq_top placed: the four partition copies, the context and log SRAMs at the ends of the horizontal arm

What was not run: clock-tree synthesis, hold analysis, routing, IR drop. The smp_clk domain sits at the west end of the horizontal arm and not at the crossing, since fences at the crossing raised the overflow tenfold or more, so its insertion delay against the 2.8 ns limit is still at risk.
