Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS func_h (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`trial-synthesis`
     - both
     - synthesis
     - +0.07 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,212,016 (eq_part, macros included)
     - not run
   * - :doc:`placement-1`
     - eq_part
     - placement
     - +0.596
     - 0
     - not run
     - 4,483
     - not run
     - 1,313,696 (macros included)
     - 67.4%
   * - :doc:`placement-1`
     - eq_top
     - placement
     - +0.825
     - 0
     - not run
     - 4,276
     - not run
     - 476,000 (own cells and top SRAMs)
     - 70.9%

Function runs are recorded in :doc:`bench-1`.
