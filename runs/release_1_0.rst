Release 1.0
===========

Release 1.0 is commit e9f0243. A clean checkout of it, with an empty build
folder, ran::

   make signoff THREADS=7 SIGNOFF_CORES=12

which synthesized and laid out both levels to GDS, ran
``signoff run signoff/eq_part.toml --record`` and then
``signoff run signoff/eq_top.toml --record`` on the partition's report, and
then the project's own checks (``make checks``). It took 58 minutes 31 seconds in
all on this machine (15 cores), of which 4 minutes went to synthesis and
layout, 26 minutes to the partition's sign-off and 24 minutes to the top's.

RTL freeze
----------

The RTL was frozen at commit da9e8c4, and the outline with it. The outline was redrawn once, to the specification's die area goals: a partition of 1636.32 x 1126.44 um and a top of 3412.80 x 2438.10 um (1.4:1), at 62.0% and 64.4% of their own areas (see the design specification, Outline at RTL freeze). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the floorplan check holds the outline.

One RTL change followed the freeze. Seven reads in engine_front.sv, branch_psk.sv and soft_value.sv could pass the end of their arrays, which left the equivalence proof of the partition to accept any value there. Those arrays are now padded to every code of their index, an assertion holds each index within the used entries, and the proof keeps every unknown strict at both levels. In-range behaviour is unchanged (see the run "Array reads past the end").

Verdicts
--------

::

   SIGNOFF PASS eq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The verdict lines of both runs are in ``signoff_eq_part.txt`` and
``signoff_eq_top.txt`` beside this record, and their figures in
``signoff.csv``. Both runs checked DRC with the kit's main and extra rules.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - eq_part
     - eq_top
   * - Worst setup slack, every mode and corner
     - +0.210 ns
     - +0.053 ns
   * - Worst hold slack, every mode and corner
     - +0.108 ns
     - +0.033 ns
   * - Static IR drop, VDD and VSS (sign-off's feed)
     - 0.106%, 0.095%
     - 0.638%, 0.350%
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - Die area (goal)
     - 1,843,216 um2 (1.849e6)
     - 8,320,748 um2 (8.35e6)
   * - Power, func_h workload, typical corner
     - 27.14 mW
     - 147.64 mW, partitions included
   * - Mutants caught
     - 30 of 30
     - 28 of 30
   * - Burst cycles, H and N
     - 7,177 and 6,467
     - 7,177 and 6,467

Project checks
--------------

The checks that ``make checks`` runs after sign-off all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
   * - ``make scan-sim``
     - 32 passed, 0 failed
   * - ``make reset-sim``
     - 10 passed, 0 failed
   * - ``make equiv``
     - 2 passed, 0 failed
   * - ``make clock-report``
     - 61 passed, 0 failed
   * - ``make flat-timing``
     - 24 passed, 0 failed
   * - ``make utilization``
     - 10 passed, 0 failed
   * - ``make route-check``
     - 14 passed, 0 failed

Flat timing across the hierarchy gave setup +0.321 ns (func_h, slow) and hold
+0.028 ns (shift, slow). The clock report's table is ``clock_insertion.rst``.

Not part of the run
-------------------

``make handoff``, the timed mode switch runs and the IR drop with a chip feed
ran afterwards on the same build; their results are in :doc:`switch_sim`,
:doc:`ir_feed` and the hand-off document. Global routing left 1 track in the partition and 23 at the top before
detailed routing, which completed both levels without a violation
(:doc:`outline_64`).
