East port wait with every engine finishing at once
==================================================

The figures burst_cycles_n and burst_cycles_h were the largest counts of the load runs, 6,467 and 7,177 cycles, and each count includes the burst's wait for the east port. With one engine per partition that wait is longest when all four partitions finish together and a partition is granted last, behind three 8PSK bursts of 45 words (mode N) or 53 words (mode H) at 2.5 cycles per word. No run forced that case, so the 33-cycle margin of mode N against 6,500 was not shown to hold in it (review finding AP-4).

The run ``make port-wait-sim`` was made for it (see the top-level testbench, section "East port wait with every engine finishing at once"). It ran on release 1.2's RTL, which this branch leaves unchanged (rtl/ as at commit 2afa637), in the simulator through ``tools/switch_sim.sh`` on two threads, seed 1.

Where the time goes
-------------------

The bench takes each count apart at the partition's first offer to ``out_arb`` and at the arbiter's grant. The time from the job to the first offer depends on the burst's timing offset alone. A monitor added to copies of the long switch bench and of the ``load_n`` run, which are not kept, gave the times below for the 32 records of h_last_slot and n_load. Records at the same offset took the same time whatever their SNR or training sequence.

.. list-table:: Job to first offer by timing offset (cycles)
   :header-rows: 1

   * - Offset
     - Mode N
     - Mode H
   * - -8 to -5
     - 6,012 to 6,014
     - 6,661 to 6,663
   * - -4 to -1
     - 6,015 to 6,019
     - 6,664 to 6,668
   * - 0, 1, 3, 4, 6, 7
     - 6,020 to 6,021
     - 6,669 to 6,670
   * - 2 and 5
     - 6,023
     - 6,672

The first port_wait set took its offsets from the load plan, -8 to -5, and its worst count was 6,462 cycles in mode N and 7,190 in mode H, below the largest counts that the load runs have shown (6,467, and 7,197 in the long switch run). The set now holds records at offsets 2 and 5 only. Each burst ahead of the partition on the east port adds about 112 cycles in mode N and 132 in mode H, as the counts by place in the grant order show (mode N, one trial each)::

   TRIAL 2 partition 3: first offer 6,023 cycles after the job, 0 after the first offer of the trial and -2 after its first grant, granted 1 of 4, waited 2 cycles, count 6,134
   TRIAL 1 partition 3: first offer 6,023 cycles after the job, 1 after the first offer of the trial and -1 after its first grant, granted 2 of 4, waited 114 cycles, count 6,246
   TRIAL 6 partition 3: first offer 6,023 cycles after the job, 4 after the first offer of the trial and 2 after its first grant, granted 3 of 4, waited 224 cycles, count 6,356
   TRIAL 9 partition 3: first offer 6,023 cycles after the job, 2 after the first offer of the trial and 0 after its first grant, granted 4 of 4, waited 340 cycles, count 6,472, case reached

Results
-------

Both modes pass. Of the eleven trials, four reached the case in mode N and three in mode H. In every one the other three partitions' 8PSK bursts left ahead of partition 3, every BURST_CYCLES matched the bench's count from the job to the last handshake, and DROP_COUNT, LATE_COUNT and SLIP_COUNT read 0::

   FIGURE port_wait_burst_cycles_n 6472
   FIGURE port_wait_wait_n 340
   FIGURE port_wait_margin_n 28
   PASS port_wait n: granted last, 6472 cycles against a limit of 6500, of which 340 waiting for the east port
   FIGURE port_wait_burst_cycles_h 7201
   FIGURE port_wait_wait_h 400
   FIGURE port_wait_margin_h 148
   PASS port_wait h: granted last, 7201 cycles against a limit of 7349, of which 400 waiting for the east port
   3 passed, 0 failed

.. list-table:: Worst count of the partition granted last, seed 1 (cycles)
   :header-rows: 1

   * - Part
     - Mode N
     - Mode H
   * - job to first offer
     - 6,023
     - 6,672
   * - first offer to grant
     - 340
     - 400
   * - grant to the last word's handshake
     - 109
     - 129
   * - BURST_CYCLES
     - 6,472
     - 7,201
   * - limit
     - 6,500
     - 7,349
   * - margin
     - 28
     - 148

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - largest mode N count, granted last behind three 8PSK bursts
     - not run (6,467 in the load run, wait not known)
     - 6,472, wait 340
   * - mode N margin to 6,500
     - 33
     - 28
   * - largest mode H count, granted last behind three 8PSK bursts
     - not run (7,177 in the workload run, 7,197 in the long switch run)
     - 7,201, wait 400
   * - mode H margin to the bound of 7,349
     - 172
     - 148
   * - run of the case
     - none
     - ``make port-wait-sim``

Seeds 2 and 3 gave 6,470 and 6,472 cycles in mode N and 7,199 and 7,201 in mode H, and no burst of any partition took more than 6,472 or 7,201 cycles in the three seeds.

The limit holds in both modes, but the mode N margin is 28 cycles, not 33. Any change to the engine, the partition's output or the arbiter that adds 29 cycles to this case breaks it.

The first offers of a trial never lay closer than 4 cycles from first to last, because the marks that queue the four jobs cross the west port one per smp_clk cycle. The best trials had partition 3 offering 2 cycles (mode N) and 1 cycle (mode H) after the first partition. With offers in the same cycle, which only back-to-back bursts can give, the wait would be 2 and 1 cycles longer, about 6,474 and 7,202 cycles.

Checks that must fail
---------------------

The tight run is part of the target and failed as it must::

   FIGURE port_wait_margin_n -472
   ERROR at 6578460.729 ns (core cycle 684158): partition 3 took 6,472 cycles for a burst granted last behind three 8PSK bursts, more than the limit of 6,000
   PASS port_wait tight: the limit check fails (+mode=n +limit=6000)

A mode H run with ``+spread_limit=3`` and the first port_wait set, outside the target, ended with ``no trial had partition 3 granted last with every offer within 3 cycles`` and BENCH FAIL, so a trial counts only with the 4 cycles that the west port forces. The whole target took 49 s. It runs in ``make ci`` as the step ``port-wait-sim`` after ``switch-long-sim`` in the lane of the small tests, and the step alone passed through its step target in 51 s with the first set.

Not checked
-----------

- ``make ci`` was not run as a whole.
- Backpressure on sb_ready was not applied. It adds to the count one for one.
- Only partition 3 was tested, and only seeds 1 to 3 were run.
- The noise carriers' marks came 64 to 128 cycles after the reference. Moved to 300 to 364 cycles (``+noise_offset=300``), with the first port_wait set, the counts did not change. That was not repeated with the current set.
- The job-to-offer times come from the two load sets, whose offsets cover the wide window. Other windows and the mixed context were not surveyed.
- Two engines per partition were not run, because the bench takes ``ENGINES`` from the RTL package.
- The target runs the bench in one simulator only. Built by hand with Verilator 5.046, both modes also passed with the same worst counts (6,472 and 7,201 cycles, two trials each reaching the case), but no target runs it there. No netlist was simulated.

Release 2.0
-----------

On release 2.0's RTL, with the second attempt's 12-cycle 8PSK step, the same
run (CI on a clean clone of commit ca992ca) gives the partition under test,
granted last, 6,203 cycles in mode N (340 of them waiting for the east port,
margin 297 to 6,500) and 6,884 in mode H (wait 400, margin 465 to 7,349).
The tight run still fails as it must::

   PASS port_wait n: granted last, 6203 cycles against a limit of 6500, of which 340 waiting for the east port
   PASS port_wait tight: the limit check fails (+mode=n +limit=6000)
