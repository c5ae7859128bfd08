Sign-off of the frozen design
=============================

Both levels were built with ``make layout`` from the frozen RTL (commit
da9e8c4) and signed off whole, the partition first::

   signoff run signoff/eq_part.toml --record
   SIGNOFF PASS eq_part: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record

   signoff run signoff/eq_top.toml --record
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults,
   record

Every verdict line is in ``signoff_eq_part.txt`` and ``signoff_eq_top.txt``,
and the recorded figures in ``signoff.csv``. The partition ran the kit's
DRC deck with its extra rules (36 minutes of the 40), the top the main deck
alone. The partition's run used the testbench before its DROP_COUNT bound
(commit da9e8c4), the top's run the bound as well (commit 209289c).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - eq_part
     - eq_top
   * - worst setup slack
     - +0.348 ns
     - +0.513 ns
   * - worst hold slack
     - +0.087 ns
     - +0.065 ns
   * - static IR drop, VDD
     - 0.035%
     - 0.42%
   * - lines and branches covered
     - 99.2% and 98.6%
     - 99.4% and 98.4%
   * - mutants caught, all and control
     - 30 of 30 and 19 of 20
     - 28 of 30 and 18 of 20
   * - gate-level runs passed
     - 22 of 22
     - 22 of 22
   * - burst cycles, modes H and N
     - 7,177 and 6,467
     - 7,177 and 6,467
   * - power, workload at the typical corner
     - 26.3 mW
     - 137.4 mW

The project's own checks ran on the same layouts (``make checks``), and all
passed:

.. list-table:: The project's checks
   :header-rows: 1

   * - Check
     - Result
   * - scan-sim
     - all 16 chains shift through on the final netlists (32 items)
   * - reset-sim
     - no control output unknown after each reset alone and all together, RTL and netlist
   * - equiv
     - both routed netlists proved equal to the RTL, 45 s
   * - clock-report
     - 60 items; core_clk 2.20 to 2.72 ns at the slow corner, skew 0.374 ns across the block and 0.372 ns in each partition, scan_clk 0.374 ns in shift
   * - flat-timing
     - 24 items; worst setup +0.472 ns (func_h, slow), worst hold +0.074 ns (shift, fast)
   * - utilization
     - 62.3% (partition) and 59.7% (top) at the floorplan, 69.2% and 69.0% at the end
   * - route-check
     - 13 items pass; the top's six endpoints that carry no timed data are listed in the pending file

The kit's antenna deck, in a stricter copy that does not count a driver
joined only through a higher metal, found no violation in the signed-off top
GDS, partitions included (31 rule categories, no marker, 40 minutes on one
core). Sign-off's own antenna check passes at both levels.

Not run or not met: the top's DRC with the kit's extra rules, the real feed
points for the drop analysis, and a global route without overflow (2 and 34
tracks, see :doc:`route_overflow`).
