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
   * - :doc:`part_channels`, antenna pairs
     - eq_part
     - GDS
     - +0.542
     - 0
     - +0.093
     - 56
     - 0 (router)
     - 664,000 (own cells)
     - 67.4%
   * - :doc:`part_signoff_1`
     - eq_part
     - sign-off, stopped in DRC
     - -0.270 (sign-off)
     - -0.483
     - +0.093
     - 56
     - 2,834 (M2.b, NW.b1)
     - 664,000 (own cells)
     - 67.4%
   * - :doc:`top_arm`, outputs on the south edge
     - eq_top
     - placement
     - +0.760
     - 0
     - not run
     - 1,395
     - not run
     - 476,000 (own cells and top SRAMs)
     - 70.9%
   * - :doc:`top_route`
     - eq_top
     - global route, pin access
     - +0.588
     - 0
     - +0.100
     - not reached
     - no route
     - not measured
     - not measured
   * - :doc:`top_shift_hold`
     - eq_top
     - GDS
     - +0.700
     - 0
     - +0.044 (shift)
     - 2,293
     - 0 (router)
     - 457,000 (own cells)
     - 64.7%
   * - :doc:`part_signoff`
     - eq_part
     - sign-off, failed on record alone
     - +0.119 (sign-off)
     - 0
     - +0.084
     - 15
     - 0
     - 775,366 (cells)
     - 77.3% (cells and SRAMs)
   * - :doc:`top_signoff`
     - eq_top
     - sign-off
     - +1.023 (sign-off)
     - 0
     - +0.050
     - 2,399
     - 0
     - 457,000 (own cells)
     - 64.7%
   * - :doc:`top_clock_balance`, trial
     - eq_top
     - GDS
     - +0.767
     - 0
     - -0.016 (shift, flow's report)
     - 2,332
     - 0 (router)
     - not measured
     - not measured
   * - :doc:`route_overflow`
     - both
     - global route
     - not measured
     - not measured
     - not measured
     - 44 to 1 (eq_part), 2,252 to 1 (eq_top)
     - not run
     - not measured
     - not measured
   * - :doc:`signoff_frozen`
     - eq_part
     - sign-off, PASS
     - +0.348 (sign-off)
     - 0
     - +0.087
     - 2
     - 0
     - 788,834 (cells)
     - 69.2%
   * - :doc:`signoff_frozen`
     - eq_top
     - sign-off, PASS
     - +0.513 (sign-off)
     - 0
     - +0.065
     - 34
     - 0
     - 479,420 (cells)
     - 69.0%
   * - :doc:`outline_64`, M2
     - eq_part
     - GDS
     - +0.462 (flow), -0.003 (sign-off)
     - 0
     - +0.241 (flow)
     - 2
     - 0 (router)
     - 706,000 (cells at the floorplan)
     - 62.0%
   * - :doc:`outline_64`, M2
     - eq_top
     - GDS
     - +0.689 (flow)
     - 0
     - +0.040 (flow)
     - 9
     - 0 (router)
     - 422,000 (cells at the floorplan)
     - 64.4%
   * - :doc:`timing_correlation`, V7
     - both
     - sign-off slack check
     - +0.210 (eq_part), +0.053 (eq_top)
     - 0
     - +0.108, +0.033
     - 1, 23
     - 0 (router)
     - as the release
     - 62.0%, 64.4%
   * - :doc:`release_1_0`
     - eq_part
     - sign-off, PASS
     - +0.210 (sign-off)
     - 0
     - +0.108
     - 1
     - 0 (main and extra rules)
     - 706,000 (cells at the floorplan)
     - 62.0%
   * - :doc:`release_1_0`
     - eq_top
     - sign-off, PASS
     - +0.053 (sign-off)
     - 0
     - +0.033
     - 23
     - 0 (main and extra rules)
     - 422,000 (cells at the floorplan)
     - 64.4%
   * - :doc:`release_1_1`
     - eq_top_eco
     - sign-off, PASS
     - +0.074 (sign-off)
     - 0
     - +0.046
     - not run (ECO)
     - 0 (main and extra rules)
     - 507,395 (own cells, final)
     - 77.5%
   * - :doc:`release_1_2`
     - eq_top_eco
     - sign-off, PASS
     - +0.083 (sign-off)
     - 0
     - +0.046
     - not run (ECO)
     - 0 (main and extra rules)
     - 507,397 (own cells, final)
     - 77.5%
   * - :doc:`mutant_tests`
     - both
     - RTL, sign-off function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`switch_long`
     - eq_top
     - RTL, mode H to N switch run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`port_wait`
     - eq_top
     - RTL, east port wait run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`ci_steps`
     - both, eq_top_eco
     - GDS and ECO, CI checks
     - +0.321, +0.348, +0.358 (route check)
     - 0
     - +0.107, +0.029, +0.019
     - 1, 23
     - 0 (router)
     - as the release
     - not run
   * - :doc:`area_by_unit`
     - both
     - synthesis, every module kept
     - not run
     - not run
     - not run
     - not run
     - not run
     - 651,091 (eq_part), 364,162 (eq_top), macros left out
     - not run
   * - :doc:`clock_select_flow`
     - eq_top
     - GDS with the sizing stage
     - +0.034 (sign-off)
     - 0
     - +0.057
     - 93 (global route)
     - 0 (router)
     - not run
     - not run
   * - :doc:`outline_2_0`
     - both
     - global route (first attempt)
     - +0.234 (eq_top), +0.373 (eq_part), routed
     - 0
     - +0.042, +0.101
     - 0, 0
     - 0 (router)
     - 546,000 (eq_part), 354,000 (eq_top), at the floorplan
     - 61.9%, 59.2%
   * - :doc:`release_2_0_attempt_1`
     - both
     - sign-off (first area attempt)
     - +0.265 (eq_part), +0.168 (eq_top)
     - 0
     - +0.089, +0.058
     - 0, 0
     - 0
     - 623,139 (eq_part), 417,198 (eq_top), placed
     - 80.3%, 95.5% (sign-off's, macros counted as used area)
   * - :doc:`release_2_0`, first attempt's design again (84ca448)
     - both
     - sign-off, SIGNOFF OPEN (die goals)
     - +0.265 (eq_part), +0.097 (eq_top)
     - 0
     - +0.089, +0.047
     - 0, 0
     - 0
     - 623,139 (eq_part), 421,077 (eq_top), placed
     - 80.3%, 95.6% (sign-off's, macros counted as used area)
   * - :doc:`release_2_0` (8b97b2f)
     - both
     - sign-off, SIGNOFF OPEN (die goals)
     - +0.214 (eq_part), +0.093 (eq_top)
     - 0
     - +0.107, +0.065
     - 0, 0
     - 0
     - 610,108 (eq_part), 420,474 (eq_top), placed
     - 80.0%, 95.6% (sign-off's, macros counted as used area)
   * - :doc:`rtl_2_1`
     - both
     - RTL: unit benches, sign-off's bench step, long runs, unit equivalence
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`release_2_1` (f436f25)
     - both
     - sign-off, SIGNOFF OPEN (die goals)
     - +0.184 (eq_part), +0.171 (eq_top)
     - 0
     - +0.063, +0.051
     - 0, 5
     - 0
     - 608,250 (eq_part), 422,518 (eq_top), placed
     - 62.0%, 54.2% at the floorplan; 70.3%, 63.6% at the end (project's utilization check, own area)
   * - :doc:`rtl_2_2`
     - eq_top
     - RTL: top-unit benches, release 2.1 fault runs, sign-off's function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`release_2_2` (7be9621)
     - both
     - sign-off, SIGNOFF OPEN (die goals)
     - +0.184 (eq_part), +0.214 (eq_top)
     - 0
     - +0.063, +0.053
     - 0, 5
     - 0
     - 608,250 (eq_part), 493,764 (eq_top), placed
     - 62.0%, 63.7% at the floorplan (project's utilization check, own area)
   * - :doc:`rtl_2_3`
     - eq_top
     - RTL: top-unit benches, release 2.2 fault runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`release_2_3` (e3d625b)
     - both
     - sign-off, SIGNOFF OPEN (die goals, locked testbench runs)
     - +0.184 (eq_part), +0.143 (eq_top)
     - 0
     - +0.063, +0.038
     - 0, 202
     - 0
     - 608,250 (eq_part), 491,514 (eq_top), placed
     - 62.0%, 64.0% at the floorplan (project's utilization check, own area)
   * - :doc:`release_2_4` (9fe42cf)
     - both
     - sign-off, SIGNOFF OPEN (eq_part, die goal) and FAIL (eq_top, DRC NW.b1 and one pin's capacitance)
     - +0.184 (eq_part), +0.310 (eq_top)
     - 0
     - +0.063, +0.034
     - 0, 5
     - 0 (eq_part), 386 NW.b1 (eq_top)
     - 608,234 (eq_part), 482,995 (eq_top), final
     - 62.0%, 63.4% at the floorplan (project's utilization check, own area)
   * - :doc:`release_2_5` (c432263)
     - both
     - sign-off, SIGNOFF OPEN (eq_part, die goal; eq_top, mutants, levels, die goal)
     - +0.184 (eq_part), +0.329 (eq_top)
     - 0
     - +0.063, +0.024
     - 0, 152
     - 0
     - 608,234 (eq_part), 484,857 (eq_top), final
     - 62.0%, 63.6% at the floorplan (project's utilization check, own area)
   * - :doc:`release_2_6` (dc92f7c)
     - both
     - sign-off, SIGNOFF OPEN (eq_part, die goal; eq_top, levels, die goal)
     - +0.184 (eq_part), +0.005 (eq_top)
     - 0
     - +0.063, +0.064
     - 0, 3
     - 0
     - 608,234 (eq_part), 498,323 (eq_top), final
     - 62.0%, 63.8% at the floorplan (project's utilization check, own area)

Function runs are recorded in :doc:`bench-1` and the tests for the mutants
that survived release 1.0 in :doc:`mutant_tests`, the gate-level fixes in
:doc:`top_gatesim`, the timed mode switch runs in :doc:`switch_sim`, and the mode H to N switch with full-length slots, which checks the mode H burst bound, in :doc:`switch_long`. The run in which every engine finishes a burst at once and one partition waits for the east port behind the other three, which checks burst_cycles against its limits in that case, is in :doc:`port_wait`. The clock insertion of the sign-off layouts per mode is
tabled in :doc:`clock_insertion`, and the IR drop with a chip's feed in
:doc:`ir_feed`.

The cost of each unit before release 2.0's area recovery is in
:doc:`area_by_unit`, the outlines of the first and second attempts in :doc:`outline_2_0`, the
first attempt's sign-off in :doc:`release_2_0_attempt_1`, and release 2.0's sign-off, its
clock-select sizing and its hand-off in :doc:`release_2_0`. Release 2.1's outline, scan_clk
balance, output slews, clock-select sizing, sign-off and hand-off are in
:doc:`release_2_1`, with the excerpts of its sign-off reports in
``runs/signoff_2_1_eq_part.txt`` and ``runs/signoff_2_1_eq_top.txt``
(``runs/signoff_eq_part.txt`` and ``runs/signoff_eq_top.txt`` are release
1.0's). The clock table per mode in :doc:`clock_insertion` is that of
release 2.6's sign-off run (commit dc92f7c). Release 2.2's RTL mends and layout are in :doc:`rtl_2_2` and :doc:`release_2_2`, with the excerpts ``runs/signoff_2_2_eq_part.txt`` and ``runs/signoff_2_2_eq_top.txt``, release 2.3's in :doc:`rtl_2_3` and :doc:`release_2_3`, with ``runs/signoff_2_3_eq_part.txt`` and ``runs/signoff_2_3_eq_top.txt``, release 2.4's in :doc:`release_2_4`, with ``runs/signoff_2_4_eq_part.txt`` and ``runs/signoff_2_4_eq_top.txt``, release 2.5's in :doc:`release_2_5`, with ``runs/signoff_2_5_eq_part.txt`` and ``runs/signoff_2_5_eq_top.txt``, and release 2.6's in :doc:`release_2_6`, with ``runs/signoff_2_6_eq_part.txt`` and ``runs/signoff_2_6_eq_top.txt``.

The closure of the 64% outline is recorded in :doc:`outline_64`, the flow's
timing against sign-off in :doc:`timing_correlation`, the array-read fix in
:doc:`array_reads`, the top's endpoints in :doc:`top_endpoints`, the
releases in :doc:`release_1_0`, :doc:`release_1_1` and :doc:`release_1_2`, and the top's DRC with the extra rules in
:doc:`top_drc_extra`. The move of the clock select from the ECO into the RTL and the
top's flow is recorded in :doc:`clock_select_flow`.
