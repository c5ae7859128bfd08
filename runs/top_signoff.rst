Top: sign-off of the routed layout
==================================

The top (20,229 synthesized cells, four partitions of :doc:`part_signoff`,
outline 3423.36 x 2445.66 um) was routed with the fixes of :doc:`top_route`,
:doc:`top_shift_hold` and :doc:`top_signoff_checks` and signed off whole on
the partition's views, with the kit's main DRC deck (``[decks] extra_rules =
false``). Timing, clocks, crossings, routing, DRC, LVS, power and drop
pass::

   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  crossings    11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed1: %Error: sample_wr.sv:109:
           Assertion failed in eq_tb.dut.u_u_part1.u_sample_wr
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 800 macro inputs differ from the synthesised
           netlist: u_part0/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed
           fail macros: 8 of 800 macro inputs differ from the RTL:
           u_part0/scan_in[0], ...
   FAIL  levels       0 of 1 items passed
           fail eq_part: the partition's report.json says FAIL
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for eq_top
   SIGNOFF FAIL eq_top (not signed off): 26 passed; failed: gatesim, equiv,
   rtl, levels, record; not applicable: frozen, rebuilt, faults

The whole list is in ``signoff_eq_top.txt``. levels cannot pass while the
partition's own run fails on its record. equiv, rtl and gatesim are open as
described in :doc:`top_signoff_checks`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, all modes and corners (ns)
     - 1.023
   * - hold slack, all modes and corners (ns)
     - 0.050
   * - global route overflow (tracks)
     - 2,399, in the vertical arm
   * - router violations
     - 0
   * - antenna cells beside the partitions
     - 730, with 13 more diodes from repair
   * - cell area (um2), utilization (cells and macros over the core)
     - 484,258, 95.5%
   * - clock latency and skew of the top's registers (ns)
     - 3.31 and 2.29, the divider at the tree's root included
   * - power (mW), static drop
     - 141.2 mW, 0.28%

Not met: the global route's overflow, which :doc:`top_arm` describes.
