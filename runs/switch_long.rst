Mode H to N switch with full-length slots
=========================================

With one engine per partition, the eight bursts of the last mode H slot before a switch are cleared in the first mode N slot and must leave within 59,616 cycles of their slot starts. The specification, Deadline, now derives the bound on burst_cycles_h for that case from the RTL: 56 cycles beside the eight burst counts, which leaves 59,560 / 8 = 7,445 cycles per burst. Before, it gave about 7,300 from round numbers that counted the streams' spread against the engine, and no run covered the case. The workload run uses 63,200-cycle slots, and the ``switch`` run gives each engine one burst per slot.

Review correction
-----------------

The review of the costed area plan (finding AP-3) showed that the switching slot's streams mark their start on symbol 2, two symbol periods (768 cycles) after the mode N slot begins. A last word 59,616 cycles after that mark leaves 384 cycles after the slot has ended, so the bursts must leave within 59,616 - 768 = 58,848 cycles of the marked start. The bench's deadline and the specification's bound now count from the slot's real start: (58,848 - 56) / 8 = 7,349 cycles per burst. The figures in the tables below were taken against 59,616 before the correction. Run again with the corrected deadline, the lockstep run left a least margin of 3,992 cycles and the spread run 4,328, and both failing runs still failed::

   DEADLINE partition 0: last word at cycle 203699, 54,837 cycles after carrier 7's slot start and 54,856 after the partition's first, deadline 58,848, margins 4,011 and 3,992
   FIGURE switch_long_bound 7349
   FIGURE switch_long_margin 3992

The design's own late check (LATE_COUNT) and the testbench's east checker still count 59,616 cycles from the marked slot start, which at a switch ends 384 cycles after the slot. That is listed as an open item: the specification's deadline rule names the slot start that queued the burst, and at a switch that mark lies 768 cycles into the slot.

The run ``make switch-long-sim`` was made for it (see the top-level testbench, section "Mode H to N switch with full-length slots"). It ran on release 1.2's RTL, which this branch leaves unchanged (rtl/ as at commit e99b718), in the simulator through ``tools/switch_sim.sh``, with the CI share of two threads.

Results
-------

Each partition's eighth burst is that of its local carrier 7, whose slot start the bench puts 8 cycles after carrier 0's. The first job left 13 or 14 cycles after the partition's first slot start, every gap between bursts was 5 cycles, and every last word reached the east port 3 cycles after its handshake, as the specification's table gives. In every partition these parts and the eight burst counts add up exactly to the time of the last word.

.. list-table:: Last words of the last mode H slot, seed 1 (cycles after the slot start, deadline 59,616)
   :header-rows: 1

   * - Run
     - Partition
     - Longest burst
     - Eight bursts
     - After carrier 7's start
     - After the first start
     - Margin
   * - lockstep
     - 0
     - 7,197
     - 54,804
     - 54,837
     - 54,856
     - 4,760
   * - lockstep
     - 1
     - 6,931
     - 54,522
     - 54,550
     - 54,574
     - 5,042
   * - lockstep
     - 2
     - 7,062
     - 54,658
     - 54,695
     - 54,709
     - 4,907
   * - lockstep
     - 3
     - 6,801
     - 54,390
     - 54,417
     - 54,441
     - 5,175
   * - spread
     - 0 to 3
     - 6,803 to 6,872
     - 54,392 to 54,468
     - 54,434 to 54,510
     - 54,443 to 54,520
     - 5,096 to 5,173

::

   DEADLINE partition 0: last word at cycle 203699, 54,837 cycles after carrier 7's slot start and 54,856 after the partition's first, deadline 59,616, margins 4,779 and 4,760
   FIGURE switch_long_burst_cycles_h 7197
   FIGURE switch_long_bound 7445
   FIGURE switch_long_margin 4760
   PASS switch_long lockstep: every last word within its deadline, least margin 4760 cycles
   PASS switch_long spread: every last word within its deadline, least margin 5096 cycles

LATE_COUNT and DROP_COUNT read 0, every log word matched, and SLIP_COUNT read 0. The lockstep partitions wait for each other on the east port, so their longest bursts reach 7,197 cycles, while the spread arrangement stays below 6,880. Seeds 2 to 4 gave lockstep margins of 4,762 to 4,769 and longest bursts of 7,195 to 7,197.

The margin of 4,760 cycles holds for this set, whose bursts average about 6,850 cycles. Eight bursts of 7,197 cycles would leave 59,560 - 57,576 = 1,984 cycles, and the run fails whenever its longest burst exceeds the bound, so that case is covered too. The workload run of ``eq_tb`` gave burst_cycles_h of 7,192, 7,172 and 7,197 for seeds 1 to 3 in the same simulator, against the 7,177 of the release's bench run.

.. list-table:: Mode H bound with one engine per partition
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bound on burst_cycles_h at an H to N switch
     - about 7,300 (spread counted against the engine)
     - 7,445 (derived from the RTL's stages), 7,349 after the review correction
   * - cycles beside the eight bursts
     - not stated
     - 56 (52 measured)
   * - headroom of the longest measured burst (7,197)
     - about 100
     - 248, 152 after the review correction
   * - run of the case
     - none
     - ``make switch-long-sim``, least margin 4,760 cycles (3,992 against the corrected deadline)

Checks that must fail
---------------------

Two bad inputs are part of the target, and both failed as they must::

   ERROR at 1739731.209 ns (core cycle 205578): 4 partitions sent their last word after the deadline of 54000 cycles
   PASS switch_long short: the deadline check fails (+arrangement=lockstep +deadline_cycles=54000)
   ERROR at 1767719.474 ns (core cycle 208489): frame 512 timeslot 1 carrier 7: last word left 59627 cycles after its slot start, more than 59616
   PASS switch_long held: the deadline check fails (+arrangement=lockstep +hold_cycles=6000)

The short run sets the bench's deadline to 54,000 cycles and reports margins of -417 to -856 cycles. The held run holds sb_ready low for 6,000 cycles in the mode N slot, and the east checker stops it when carrier 7's last word leaves 11 cycles late. The whole target took 24 s (``4 passed, 0 failed``). It runs in ``make ci`` as the step ``switch-long-sim`` after ``eco-synth`` in the lane of the small tests. That lane was run alone through its step targets, and every step passed::

   test-units passed 110
   switch-sim passed 7
   eco-rtl-checks passed 33
   eco-synth passed 3
   switch-long-sim passed 32

The lane now ends after about 185 s, far inside the function checks' 634 s of release 1.2's CI run, so the step does not lengthen ``make ci``.

Not checked
-----------

- ``make ci`` was not run as a whole, only the lane of the small tests.
- The target runs the bench in one simulator only. Built by hand with Verilator 5.046, the lockstep run also passed (longest burst 7,198 cycles, least margin 4,769, bound 7,445), but no target runs it there. No netlist was simulated.
- No register command used the context SRAM during the run, so the up to four cycles that commands and other partitions' context reads can add to the first job's lead were not seen. The bound allows for them.
- sb_ready stayed high, as the bound assumes. Backpressure adds to the time one for one.
- Two engines per partition were not run, because the bench takes ``ENGINES`` from the RTL package.
- Only one case set was run. Its longest burst, 7,197 cycles, comes from the wait for the east port, and no case was built to make every burst of a partition that long.

Release 2.0
-----------

The second area attempt made the 8PSK step 12 cycles instead of 13, so the
same runs on release 2.0's RTL (CI on a clean clone of commit ca992ca) leave
more room: the lockstep run's longest mode H burst takes 6,880 cycles, with a
least margin of 6,528 cycles to the deadline, and the spread run's 6,555, with
6,864. The two bad inputs met the old limits once the bursts were faster, so
their limits follow the new margin, as the script's rule asks (a deadline
below every last word seen, and a hold of the east port longer than the
lockstep margin): a deadline of 50,000 cycles (least margin -2,320) and
sb_ready held low for 8,000 cycles. Both still fail as they must::

   PASS switch_long lockstep: every last word within its deadline, least margin 6528 cycles
   PASS switch_long spread: every last word within its deadline, least margin 6864 cycles
   PASS switch_long short: the deadline check fails (+arrangement=lockstep +deadline_cycles=50000)
   PASS switch_long held: the deadline check fails (+arrangement=lockstep +hold_cycles=8000)
