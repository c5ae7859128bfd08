Partition: congestion in the buffer channels
============================================

Run at placement on the partition of 40,305 cells, before the clock tree. The
global route of the placed design left 4,483 tracks of overflow on 2,835 gcell
edges (``GRT-9038``). The congestion map put almost all of it in the upper
buffer channel, between x = 450 um and its mouth at x = 784 um, and nearly all
of it horizontal::

   [INFO GRT-9011] Tightest area (763.2, 748.8) (792.0, 777.6) um: 128% of what
   detailed routing can fill; 2.9% of the die is above 100%.
   Metal3  159512  95239  59.71%  9 / 0 / 3512
   Metal5  369156 108569  29.41%  3 / 0 / 1858

Cause
-----

A channel is a pocket that opens only to the east: the global router took
no route over the SRAMs (under 30,000 um2 of guides over each of them,
against 1.5 mm2 in the channel), so every wire out of a channel left through
its 154 um mouth on Metal3 and Metal5, about 500 tracks. 644 nets left the
upper channel and 451 the lower one. The SRAMs were paired by parity, so each
channel sent all 128 of its read bits to a parity mux beside the column, and
the engine's estimator, derotator and multipliers filled the rest of the
upper channel at the placement density. One site of padding on each cell in
global placement raised that density from 0.65 to 0.82.

Capping the channels' density with partial blockages made things worse
(31,000 tracks and more), because the engine side then stood above 0.9.

Fix
---

- Pair the buffer SRAMs by antenna, so that the parity mux stays in the
  channel and 64 read bits leave it (``flow/eq_part/macros.tcl``).
- Pad no cell in global placement (``flow/common.mk``).
- Put the partition's outputs on the south edge with its inputs
  (``flow/eq_part/pins.tcl``), which the top needed as well.
- Keep back 60%, 30%, 10% and 5% of Metal2 to Metal5 in global routing, in
  place of 65%, 50%, 15% and 15%, since the channel mouths live on Metal3 and
  Metal5 (``flow/scripts/routing_layers.tcl``).

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (tracks)
     - Tightest area
     - Die above 100%
   * - paired by parity, padded
     - 4,483
     - 128%
     - 2.9%
   * - paired by antenna, no padding
     - 2,086
     - 117%
     - 1.1%
   * - outputs on the south edge
     - 1,867
     - 114%
     - 0.8%
   * - new reserves, after the clock tree and repair
     - 56
     - 108%
     - 0.4%
   * - final RTL (45,819 cells) and outline, after repair
     - 15
     - 108%
     - 0.6%

Detailed routing ended with no violation in every run after the second step.
The global route still overflows by a few tracks at the upper channel's
mouth, where 0.6% of the die stands above what detailed routing can fill.
