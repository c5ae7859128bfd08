Release 2.1's RTL
=================

Release 2.1 closes three findings of the reviews of release 2.0 (commit
8b97b2f) in the RTL. The late check now counts a switched slot's deadline
from the slot's real start (AP-3), and assertions state the rules of the
engine's shared registers (RV-2) and of the soft-value reads (RV-3). No
layout was run.

Deadline at a switch
--------------------

After a switching boundary the streams mark the slot start on symbol 2, 768
cycles into the slot, and slot_sched counted the deadline of the bursts that
the mark queued from the mark. A last word 59,616 cycles after it therefore
left 384 cycles after the mode N slot had ended and was not counted late.
slot_sched now takes mode_ctrl's after_switch, which also makes smp_steer
number the mark as symbol 2, and takes 768 cycles off the deadline of a
burst queued while it is high. This holds for both directions of a switch.

The new top-unit bench ``slot_sched_tb`` judges eight deadlines on their last
cycle and one cycle past it. On release 2.0's slot_sched
(``tests/top_units/earlier_deadline.sh``) it fails::

   ERROR H to N switch, late: last word 58849 cycles after the mark gives late bit 0 and LATE_COUNT 0, 1 expected
   ERROR H to N switch, late by the mark's 768 cycles: last word 59616 cycles after the mark gives late bit 0 and LATE_COUNT 0, 1 expected
   ERROR N to H switch, late: last word 70849 cycles after the mark gives late bit 0 and LATE_COUNT 0, 1 expected
   FAIL slot_sched bench: 3 of 8 deadlines judged wrong

.. list-table:: Long runs on four threads, seed 1
   :header-rows: 1

   * - Run
     - Release 2.0
     - Release 2.1
   * - ``make switch-long-sim``, least margin (lockstep, spread)
     - 6,528, 6,864 cycles
     - 6,528, 6,864 cycles, LATE_COUNT 0
   * - ``make switch-long-sim``, bad inputs (short, held)
     - both fail
     - both fail
   * - ``make port-wait-sim``, granted last (mode N, mode H)
     - 6,203, 6,884 cycles
     - 6,203, 6,884 cycles, tight run fails

The engines' timing is unchanged, so the figures are the same. The locked
testbench's east checker still counts 59,616 cycles from the mark, and the
held run fails in it as before.

Assertions
----------

Each rule is checked by a concurrent assertion in the unit that owns the
register, disabled in reset and test mode. The units' own documents give the
rules. sample_window, channel_estimator, matched_filter and traceback take
test_mode for them. Synthesis passes concurrent assertions over, and
Verilator checks them without ``--assert``, so sign-off's bench build has
them too. In RV-3 the existing check of soft_value (a read of bit index 3
while a bit is pending) holds by construction, because bit_index is 3 less
pending_q, so ``update_after_reads`` was added beside it.

The assertions hold in ``make test-units`` (engine, seq_est, partition, top
units 7 of 7, model 10 of 10) and in sign-off's bench step on eq_part with
four jobs (14 of 14 items: the eleven locked tests of the top-level bench,
the switch test among them, and the checks of the instance, clock and
reset; the runs took 47 s)::

   PASS  bench        14 of 14 items passed, 32 s
   figures: bench_burst_cycles_h=6860 bench_burst_cycles_n=6198

``make switch-sim`` runs the switch test in the team's simulator, which
checks assertions too, and passed (``2 passed, 0 failed``: bursts exact and
no mux pulse under 4.006 ns on the RTL, and the unguarded mux fails).

``tests/assertions/fire.py`` puts a mutant that breaks one rule into a
scratch copy of the RTL and requires that assertion to fail first in the
unit benches. Each fired once:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Assertion
     - Mutant
     - Fired in
   * - store_while_standing
     - the window shifts with every sample that the estimator takes
     - engine_front_tb, ``u_window``, 16.725 us
   * - tail_store_while_standing
     - the tail shifts with every sample that the estimator takes
     - engine_front_tb, ``u_window``, 16.725 us
   * - lent_while_idle
     - the correlator writes its accumulators with every sample
     - engine_front_tb, ``u_filter``, 28.885 us
   * - stream_while_idle
     - the filter's sum enable also rises with the estimator's samples
     - engine_front_tb, ``u_estimator``, 16.725 us
   * - store_while_idle
     - the symbol feed stores with every trace read
     - seq_est_tb, ``u_traceback``, clock cycle 162
   * - drain_while_idle
     - the drain writes its word in every setup cycle
     - seq_est_tb, ``u_branch_psk``, clock cycle 7
   * - update_after_reads
     - the 8PSK step is cut to nine cycles
     - seq_est_tb, ``u_soft_value``, clock cycle 6,156

Equivalence
-----------

``tests/equiv/changed_units.sh`` proves every unit whose file changed since
8b97b2f against its version there, on its own logic with its submodules as
black boxes. slot_sched and eq_top, which the deadline change touches, are
left out. Proving engine_front and seq_est whole ran out of the 900 s budget,
and branch_psk, with registers joined by synthesis, ended without an answer.
The unit's synthesis for the proof now keeps every register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Result
   * - branch_psk, channel_estimator, engine_front, matched_filter,
       sample_window, seq_est, soft_value, traceback
     - equivalent, 8 passed, 0 failed in 49 s
   * - traceback with its write address moved by one
     - not equivalent (write_address[0])
   * - engine_front with the filter started at every start
     - no answer, counted as a failure

Not checked
-----------

The partition's and the top's netlists were not synthesized or proved
against this RTL, and no layout or gate-level run was made. Sign-off's extra
partition bench (``eq_part_tb``) was not run.
