Area by unit
============

Release 2.0 takes the block back to the chip plan's 6.7 mm2, so its cuts are
planned from what each unit costs today. ``make area-by-unit`` synthesizes
both levels of release 1.2's RTL (commit 32cfb38, whose rtl/ is unchanged at
e99b718) with every module kept, and rolls the cell report up into cells,
cell area and flops per unit. The sources, libraries, constraints and register
policy are those of the layout's synthesis. The column "with scan" counts
every flop at the area of the scan flop (sg13g2_sdfrbpq_1, 63.504 um2) that
replaces it in layout, which is the figure that the outline is derived from.
Macros are left out of every figure.

Kept borders stop some optimisation, so the hierarchical netlist is a little
larger than the flat one that the layout uses: 47,508 cells and 0.728 mm2 with
scan in the partition, against 45,858 cells and 0.706 mm2 flat. The shares
below are taken from the hierarchical run, and the budget is applied to the
flat figures.

Partition
---------

.. list-table:: eq_part, release 1.2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - With scan (um2)
     - Share
   * - engine_front
     - 23,933
     - 2,898
     - 337,064
     - 379,129
     - 52.1%
   * - ... channel_estimator
     - 5,777
     - 705
     - 81,972
     - 92,206
     - 12.7%
   * - ... matched_filter
     - 4,095
     - 598
     - 61,525
     - 70,205
     - 9.6%
   * - ... sample_window
     - 3,100
     - 704
     - 55,097
     - 65,315
     - 9.0%
   * - ... correlator
     - 4,151
     - 351
     - 53,065
     - 58,160
     - 8.0%
   * - ... multiplier_bank
     - 2,530
     - 136
     - 30,160
     - 32,134
     - 4.4%
   * - ... sample_reader, derotator, stream_scale (2), classifier, own
     - 4,280
     - 404
     - 55,245
     - 61,109
     - 8.4%
   * - seq_est
     - 21,926
     - 1,936
     - 281,189
     - 309,291
     - 42.5%
   * - ... trellis (16 add-compare-select units)
     - 8,490
     - 480
     - 98,523
     - 105,491
     - 14.5%
   * - ... branch_psk
     - 6,320
     - 458
     - 77,266
     - 83,914
     - 11.5%
   * - ... branch_gmsk
     - 2,419
     - 153
     - 29,713
     - 31,934
     - 4.4%
   * - ... soft_value
     - 1,409
     - 225
     - 21,773
     - 25,039
     - 3.4%
   * - ... output_drain
     - 1,056
     - 229
     - 18,540
     - 21,864
     - 3.0%
   * - ... traceback, symbol_feed, soft_pack, SRAM wrapper, own
     - 2,232
     - 391
     - 35,374
     - 41,049
     - 5.6%
   * - burst_engine's own
     - 157
     - 17
     - 2,023
     - 2,269
     - 0.3%
   * - buf_arb, sample_wr, part_out, clock gate, SRAM wrappers, own
     - 1,492
     - 447
     - 30,815
     - 37,303
     - 5.1%
   * - **eq_part**
     - **47,508**
     - **5,298**
     - **651,091**
     - **727,992**
     - 100%

The engine is 94.9% of the partition. Its flops are 4,851 of 5,298, and they
carry 0.31 mm2 of the engine's 0.69 mm2 with scan.

Top
---

.. list-table:: eq_top's own logic, release 1.2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - With scan (um2)
     - Share
   * - slot_sched
     - 8,958
     - 2,105
     - 162,276
     - 192,830
     - 44.6%
   * - smp_steer
     - 4,243
     - 912
     - 72,091
     - 85,329
     - 19.7%
   * - smp_fifo
     - 2,280
     - 569
     - 43,079
     - 51,338
     - 11.9%
   * - out_arb
     - 1,724
     - 558
     - 37,060
     - 45,160
     - 10.4%
   * - axi_regs
     - 1,797
     - 345
     - 29,664
     - 34,672
     - 8.0%
   * - mode_ctrl
     - 1,081
     - 197
     - 17,674
     - 20,533
     - 4.7%
   * - clk_ctrl, SRAM wrappers, own
     - 177
     - 21
     - 2,318
     - 2,623
     - 0.6%
   * - **eq_top**
     - **20,260**
     - **4,707**
     - **364,162**
     - **432,485**
     - 100%

The top is 45% flops by area. The scheduler alone holds 2,105 of them.

What the budget asks
--------------------

A 1.45 mm2 partition leaves 0.746 mm2 of its
own beside the five SRAMs with their halos, which holds 0.46 mm2 of cells at
62%. Against the flat 0.706 mm2 that is 0.246 mm2 less, all of it from the
engine if the rest of the partition stays, so the engine goes from about
0.67 to 0.42 mm2 (37% less). A 1.45 mm2 partition gives a top of about
3050 x 2179 um, whose cross holds 0.55 mm2 of its own, so the top's cells
must go from 0.42 to about 0.35 mm2 at 64% (16% less).

.. list-table:: Cut per level, with scan, from the hierarchical run
   :header-rows: 1

   * - Part
     - Release 1.2 (um2)
     - Target (um2)
     - Cut
   * - engine_front
     - 379,129
     - about 230,000
     - 39%
   * - seq_est
     - 309,291
     - about 195,000
     - 37%
   * - eq_top's own logic
     - 432,485
     - about 360,000
     - 17%

Run: ``make area-by-unit THREADS=8`` on commit e99b718 (release 1.2's RTL),
about 20 seconds a level. Nothing was left out.
