Flow timing against sign-off
============================

On the 64% outline the partition's first sign-off (run M2) missed setup at
the slow corner in func_h by 3 ps on one endpoint, while the flow's own report
of the same layout gave +0.462 ns. Two attempts with more margin in the
routed repair missed again, on other paths of the same kind: long wires from
the sample window and the correlator's group and step registers into the
correlator's accumulators::

   fail setup/func_h/slow_1p08V_125C: -0.042252 ns (at least 0),
   u_engine0.u_front.u_correlator.group[1]$_DFFE_PN0P_/Q to
   u_engine0.u_front.u_correlator.accumulator[28]$_DFFE_PN0P_/D

Cause
-----

On the database of one of these runs (V2) the router's timer gave the path
+0.533 ns with the flow's extraction, +0.334 ns with that extraction redone at
1.12 times the capacitance (sign-off's spread for the slow corner), and
-0.007 ns with sign-off's own parasitics, against sign-off's -0.005 ns. The
two timers agree on the same parasitics, so the extraction differs. Sign-off
gives every cut layer the resistance that the technology LEF states (20 ohms
a cut from Via1 to Via4) before it extracts. The platform's RC settings, which
the flow sources at every stage, give 2 ohms. Every repair of the flow
therefore saw paths through via stacks as faster than sign-off times them.

Fix
---

- ``flow/scripts/via_rc.tcl`` sets each via's resistance from the technology
  LEF. It runs after the platform's settings in every step that estimates or
  extracts wires: the repair after placement, after the tree and before
  global routing, the repair after detailed routing and the final
  extraction.
- The repair after detailed routing extracts with the kit's rules scaled to
  sign-off's corners (1.12 for setup, 0.88 for hold, written by
  ``flow/scripts/scale_rcx.py``) and keeps 0.1 ns of setup in hand.
- The partition's timing views read the final extraction with the corner's
  factor in its unit line, as sign-off reads it.

.. list-table:: Partition, func_h, slow corner
   :header-rows: 1

   * - Run
     - Repair after routing
     - Flow's worst slack (ns)
     - Sign-off's worst slack (ns)
   * - M2
     - 0.45 ns margin, nominal wires
     - +0.462
     - -0.003
   * - M3
     - 0.6 ns margin, nominal wires
     - +0.559
     - -0.072
   * - M4
     - 0.1 ns margin, wires at 1.12
     - +0.133 (at 1.12)
     - -0.042
   * - V1
     - as M4, 0.3 ns margin before routing
     - +0.348
     - -0.219
   * - V2
     - 0.3 ns margin, wires at 1.12
     - +0.589 (at 1.12)
     - -0.005
   * - V5
     - as M4, vias at the LEF's resistance
     - +0.109 (at 1.12)
     - +0.173
   * - Release 1.0
     - as V5, trees built with the LEF's via resistance, partition skew
       bound 0.3 ns
     - +0.045 (at 1.12)
     - +0.210

With the LEF's via resistance the repair after routing first read the worst
path at -0.256 ns, where it had read it above zero before, and mended it to
+0.109 ns. Sign-off then read the partition 64 ps better than the repair,
where it had read it up to 0.6 ns worse before.

Clock trees
-----------

The same via resistance changed the clock report. On V5 scan_clk in shift
spread over 0.659 ns across the block at the slow corner, against its 0.5 ns
limit, because the trees had been balanced with the platform's via
resistance. With the LEF's values set before the tree as well, the spread was
0.560 ns. The partition's tree then spent less of its skew on timing:

.. list-table:: scan_clk in shift, slow corner
   :header-rows: 1

   * - Partition tree
     - Partition skew (ns)
     - Block skew (ns)
     - Top setup and hold at sign-off (ns)
   * - 0.4 ns bound, 0.3 ns useful
     - 0.403
     - 0.560
     - not run
   * - 0.3 ns bound, 0.15 ns useful (kept)
     - 0.418
     - 0.488
     - +0.053, +0.033
   * - 0.25 ns bound, 0.1 ns useful
     - 0.328
     - 0.511
     - not run

The top's hold margin of 33 ps and the block's 12 ps under the scan_clk limit
are thin, and are listed in the README.
