DRC with the kit's extra rules at the top
=========================================

The top's sign-off configuration used to run the kit's main DRC deck only.
``decks.extra_rules`` is now on for eq_top, as it was for the partition.

The deck was first run alone on the frozen top's GDS, with its own output
folder, while other work went on::

   signoff run signoff/eq_top.toml --only drc -j 1 --out ...

It took 5,304 s (88 minutes), of which the extra rules took 3,952 s on one
core, and passed its three items. The extra rules marked one polygon, an M2.d
(minimum Metal2 area, 0.144 um2) of about 0.136 um2 at (2395.6, 1324.5) um,
which lies 1.5 um inside the north-east partition's outline. Sign-off takes the
partition as a black box that passed its own DRC with the same rules, so the
marker was noted and not counted, and no flow change followed.

In the sign-off of release 1.0 both levels ran the main and the extra rules
within their whole runs (``-j 12``): the partition's DRC item ended after
1,542 s and the top's after 1,444 s, both with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Decks
     - Time
     - Markers counted
   * - frozen top, DRC alone
     - eq_top
     - main and extra
     - 5,304 s at one core
     - 0 (one M2.d inside the partition, not counted)
   * - release 1.0
     - eq_part
     - main and extra
     - 1,542 s in the whole run
     - 0
   * - release 1.0
     - eq_top
     - main and extra
     - 1,444 s in the whole run
     - 0
