CI steps side by side
=====================

``make ci`` is the project's test command, and ``.ci/run`` calls it. It built
the delivered top ``eq_top_eco`` (``make layout`` applies the clock-select
ECO), but it proved and route-checked only release 1.0's two levels. It ran
its ten make calls one after another, so that the small tests, sign-off's
function checks and the layout waited for each other although none reads
what another writes, and its closing line was fixed text (``ci: 11 passed,
0 failed``).

It now has fourteen steps. ``eco-synth`` (``make eco-rtl eco-synth``) makes
and synthesizes the patched RTL copy, ``eco-route-check`` checks the ECO's
routed top, and ``eco-equiv`` proves its routed netlist equal to the patched
copy. Sign-off's function checks run as one step per level. The steps run in
four lanes: the small tests, the function checks of eq_part, those of eq_top,
and the layout, after which the proofs and route checks of release 1.0 and of
the ECO run together. Each step writes its own log in ``build/ci``, which is
printed when the step ends with a line such as ``ci: layout passed in 141 s``,
and ci ends with a table of the step times and the count of its verdicts.

Lanes and shares
----------------

Each lane takes a share of the cores that ``nproc`` gives (``CI_CORES``).
On the chip machine's 15 cores the layout gets 6 threads, the top's function
checks 5, the partition's 2 and the small tests 2, and each of the four checks
after the layout 2. ``CI_LAYOUT_THREADS``, ``CI_TOP_SIGNOFF_CORES``,
``CI_PART_SIGNOFF_CORES``, ``CI_TEST_THREADS`` and ``CI_CHECK_THREADS`` set a
share directly. ci sets ``THREADS``, ``SIGNOFF_CORES`` and ``CHECK_THREADS`` of
every step from these, so you change the shares and not those.

Steps stay in one lane where they would collide. A stage key is rewritten
through a fixed temporary name, so two makes that resolve the same keys at
once can lose one, and every layout step resolves the keys of both levels.
``switch-sim`` and the mode switch run of ``eco-rtl-checks`` share one results
file, and ``eco-rtl-checks`` and ``eco-synth`` both make the patched copy,
which the ECO's two checks then take as it is (``ECO_COPY_TARGET`` empty).

A step that fails does not stop the steps that do not need it. A step whose
needs did not pass is listed as not run. ci prints the last 30 lines of every
failed step's log again before its closing line, which counts what ran, for
example ``ci: 14 passed, 0 failed`` or ``ci: 0 passed, 7 failed, 7 not run``,
and it fails unless every step passed. Both were seen on purpose: with every
step given a make target that does not exist, seven failed and the seven that
need them were not run, and a route check on an empty build folder failed with
its 14 FAIL lines printed at the end.

Measurement
-----------

Before, a clean clone of commit 64cde0d ran the old target with
``env HOME= THREADS=4 SIGNOFF_CORES=6 CHECK_THREADS=2 bash .ci/run``, every
tool held to six threads but the process not pinned. Sign-off starts its
bench, coverage and mutant checks together, so that run may have used more
than six cores at times. The load on the machine was not logged, and load
averages of 2.6 to 5.4 were seen during the run.

After, a clean clone of the branch at commit 0b189ca, with an empty build
folder, ran ``time taskset -c 0-5 env HOME= bash .ci/run``, so that every
process stayed on six cores and ``nproc`` gave 6, which set the shares to
layout 2, function checks 2 (eq_top) and 1 (eq_part), small tests 1 and final
checks 2 each.
Other runs went on beside it: two router runs of an ECO size search at two
threads each, a sign-off of the ECO's top in another build folder and a timed
simulation, with load averages of 5.6 to 9.4 on the 15 cores.

.. list-table:: Seconds per step
   :header-rows: 1

   * - Step
     - Lane
     - Before
     - After, six cores
     - After, 15 cores
   * - test-units
     - small tests
     - 103
     - 91
     - 120
   * - switch-sim
     - small tests
     - 3
     - 3
     - 5
   * - eco-rtl-checks
     - small tests
     - 31
     - 28
     - 39
   * - eco-synth
     - small tests
     - not run
     - 3
     - 4
   * - signoff-function, eq_part
     - function checks
     - 248
     - 981
     - 561
   * - signoff-function, eq_top
     - function checks
     - 512
     - 1,056
     - 634
   * - all
     - layout
     - 200
     - 267
     - 319
   * - check
     - layout
     - 3
     - 3
     - 5
   * - signoff-early
     - layout
     - 64
     - 121
     - 74
   * - layout
     - layout
     - 123
     - 141
     - 96
   * - route-check
     - final checks
     - 20
     - 31
     - 17
   * - equiv
     - final checks
     - 58
     - 72
     - 57
   * - eco-route-check
     - final checks
     - not run
     - 22
     - 14
   * - eco-equiv
     - final checks
     - not run
     - 11
     - 6
   * - whole run (wall time)
     -
     - 1,367 (22 min 46 s)
     - 1,056 (17 min 36 s)
     - 634 (10 min 34 s)

The run passed all 14 steps::

   PASS route-check eq_top_eco slack: worst setup 0.358 ns (func_h slow), worst hold 0.019 ns (shift fast)
   PASS route-check eq_top_eco drc: no violation in 5_route_drc.rpt
   PASS equivalence eq_top_eco
   ci: whole run 1056 s
   ci: 14 passed, 0 failed

The small tests ended after 125 s and the layout lane, with its final checks,
after 604 s. The function checks set the whole time, because on six cores
they had only three, and the mutant check took 980 s on one core against
248 s on six before. A step that ran beside others took longer than it did
alone (``signoff-early`` 121 s against 64 s), but the whole run, with three
more steps, took 311 s less. The last known whole time of the old target on
three layout threads was 45 minutes.

Release 1.2
-----------

A clean clone of commit 58d2dbf, with an empty build folder, ran
``time env HOME= bash .ci/run`` on all 15 cores, so the shares were layout 6,
function checks 5 (eq_top) and 2 (eq_part), small tests 2 and final checks 2
each. The release's sign-off of ``eq_top_eco`` ran beside it in another
checkout. All 14 steps passed in 10 min 34 s (column "After, 15 cores"
above)::

   ci: whole run 634 s
   ci: 14 passed, 0 failed

The top's function checks set the whole time, with the layout lane and its
final checks done after about 550 s by the sum of its steps.

Not checked
-----------

- Sign-off starts its bench, coverage and mutant checks together, so a
  function lane can use more cores than its ``-j`` for a while.
- The ECO's proof prints that the synthesis for its stages gives another
  netlist than the ECO's synthesis, because the stages come from
  ``constraints/eq_top.sdc``. The proof still ended EQUIVALENT (exit 0), as
  the checks of the ECO record.
- ``check`` repeats the floorplan and scan checks that ``all`` runs through
  ``part`` and ``top`` (3 s).
- The lock check was not applicable in both clones, which have no lock folder
  beside them.

Release 2.0
-----------

Release 2.0 retires the ECO's four steps (``eco-rtl-checks``, ``eco-synth``,
``eco-route-check``, ``eco-equiv``) and adds ``reset-phases``,
``switch-long-sim`` and ``port-wait-sim`` to the lane of the small tests, so
``make ci`` has thirteen steps. A clean clone of commit 2d3c3ed with an empty
HOME passed 13 of 13 with ``CI_CORES=4`` in 2,408 s, while a sign-off run used
the other cores, so that time is no measure of CI alone. The top's function
checks set it (2,408 s) and the partition's took 1,265 s.
A clean clone of commit 01554cc with an empty HOME then ran ``.ci/run`` alone
on the 15 cores: 13 of 13 passed in 635 s, set by the top's function checks
(635 s) and the partition's (551 s).
