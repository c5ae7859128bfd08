Partition: sign-off of the routed layout
========================================

The partition of 45,819 synthesized cells, on the outline of 1641.6 x
1122.66 um, was routed with the fixes of :doc:`part_channels` and
:doc:`part_signoff_1` and signed off whole, with the kit's extra DRC rules.
Every check that judges the design passed. The verdict is FAIL only because
the project has no row for the partition in runs/signoff.csv yet::

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for eq_part: run once with
           --record, and commit it
   SIGNOFF FAIL eq_part (not signed off): 28 passed; failed: record; not
   applicable: frozen, rebuilt, levels, goals, faults

The whole list of checks is in ``signoff_eq_part.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup slack, func_h, slow corner (ns)
     - -0.270
     - 0.119
   * - hold slack, fast corner (ns)
     - not reached
     - 0.084
   * - hold slack, slow corner (ns)
     - not reached
     - 0.329
   * - DRC markers
     - 2,834
     - 0
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - not reached
     - 775,366
   * - utilization (cells, SRAMs over the core)
     - not reached
     - 77.3%
   * - clock latency and skew (ns)
     - not reached
     - 1.37 and 0.20
   * - power (mW), static drop
     - not reached
     - 27.3 mW, 0.05%

Unchecked: the row in runs/signoff.csv, which needs another whole run with
``--record``. The run took 49 minutes, 25 of them in one of the extra DRC
rule sets.
