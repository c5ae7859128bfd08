Top-level testbench
===================

The testbench ``eq_tb`` drives ``eq_top`` (instance ``dut``) through its ports alone. It checks what leaves the block against the reference model's expected bursts and against the rules of the Tugtupite-EQ interface specification. It never reads or forces a signal inside the design, so you can run it unchanged on the RTL and on a netlist.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``eq_tb``
     - clocks, resets, the run's slot plan, register set-up, and the steps and checks of each run
   * - ``channelizer``
     - the sample streams with their slot and frame marks, per-stream slot start offsets, the quiet window around a switching boundary, and a launch-clock mux of its own
   * - ``east_checker``
     - drives sb_ready, rebuilds each burst from its header and compares it with the model
   * - ``axi_master``
     - AXI4-Lite transfers on cfg_clk_o, and the slave's handshake rules
   * - ``clock_monitor``
     - counts core_clk cycles on cfg_clk_o and checks its pulse widths
   * - ``eq_tb_pkg``
     - register map, case records, slot plan and the table of expected bursts

Running the testbench
---------------------

Each run is one entry of the bench's plusargs in ``design.json``. The sign-off command builds the bench with Verilator and runs every entry::

   signoff run signoff/eq_top.toml --only design,bench

A run prints a line at every slot start and for every burst it has checked. It ends with ``BENCH PASS``. At its first failed check it prints an ``ERROR`` line with the time, the core_clk cycle and what was expected, then ``BENCH FAIL``, and stops. A watchdog stops a run after 3 ms of simulated time. You can choose a run with ``+test=NAME``, and ``+seed=N`` changes the random choices (clock phases, stream order, sb_ready, AXI delays, launch-clock handover and reset phases). Every run must pass for any seed.

How a run is built
------------------

A run loads one case set from ``tests/cases`` (the reference model's document describes the sets). Each record is one burst: its context word, the samples of both antennas, and the expected header and soft words. The run places records into a slot plan, which gives each slot its mode, length, timeslot and frame, and gives each carrier a record, noise under a disabled context, a slot start alone, or nothing. From the plan the bench writes the contexts it needs, and it expects one burst for every record whose carrier marks the next slot start. The frame, timeslot and carrier of that burst are filled into the model's header.

The channelizer spreads each stream's samples evenly over its slot and sends at most one sample per cycle of its launch clock. It drives random data on smp_data while smp_valid is low. In the first slot the reference stream marks its frame start ahead of every other stream, so no stream marks a slot start before the timer is loaded. In ``workload``, ``n_mixed`` and ``h_mixed`` the next stream follows in the next cycle of the launch clock. The other runs leave 300 ns after the reference's slot start in every slot, so that this case, and the timer reload after a core reset, stay with those three runs. A carrier never resumes after its last slot start, because the block would then queue a burst of the gap. In the runs that send one group per slot, carrier 31 stays out of the groups and streams noise in every slot as the reference.

The plans follow the number of engines per partition, which the bench takes from ``eq_pkg::ENGINES`` (1 or 2). A group is one carrier per engine, spread evenly over the partitions, so a slot of one group gives every engine exactly one burst.

The block's core_clk is not a port. Because cfg_clk_o toggles on every rising edge of core_clk, the bench counts those toggles as core_clk cycles, takes the east port's values from just before each of them, and changes sb_ready 1 ns after. The deadline of a burst is counted from the cycle in which the later of its carrier's two slot-start samples was sent. This is slightly stricter than the interface rule, because the sample FIFO's latency counts against the block.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - Stimulus
     - Checked beyond the common checks
     - Review findings
   * - ``workload``
     - h_load
     - Mode H, all 32 carriers in two loaded slots, so that each partition clears eight 8PSK bursts of the widest window per slot (64 bursts in all). sb_ready stays high. This run gives the activity for power.
     - every engine reports a nonzero BURST_CYCLES
     - OP-2
   * - ``load_n``
     - n_load
     - Mode N, all 32 carriers in one loaded slot
     - as ``workload``
     - OP-2
   * - ``n_mixed``
     - n_mixed
     - Every burst class in one loaded slot of all 32 carriers. The first frame starts 30,000 cycles after time 0, the reference is stream 37, and in the next slot five streams mark their slot start 200 to 300 cycles ahead of or behind the reference. sb_ready is high 70% of the time.
     - the timeslot of streams that start ahead of the reference, SLIP_COUNT 0
     - OP-1, OP-3
   * - ``h_mixed``
     - h_mixed
     - As ``n_mixed`` in mode H, with the first frame start after 40,000 cycles
     - as ``n_mixed``
     - OP-1, OP-3
   * - ``switch``
     - switch
     - Frames of one 8,000-cycle slot (FRAME_SLOTS 1) in modes N, H, H and N, with one group, so one burst per engine per slot. The frame number wraps from 0xFFFF to 0 between the two switches. MODE writes name the switching frames. The channelizer switches its launch clock at a random point of each quiet window, stopped for 0 to 3 cycles.
     - one result per engine in each slot, the MODE fields after each write (same mode, switch pending, write rejected while pending, write too late for its frame), the core_clk source after each switch
     - OP-5, LM-2, LM-3, LM-4
   * - ``reset_core``
     - h_mixed
     - Six rounds of resets at random phases (core reset in each mode, cfg reset, smp reset), each followed by an access in the first cycle after it. Then four groups in 9,000-cycle slots, each group sending one slot of data and the next slot start. In slot 2 the bursts of slot 1 are held on the east port and core_rst_n is asserted.
     - sb_valid and the AXI readies low during the reset, register reset values, MODE bit 11, context and log SRAM contents kept, the first MODE write switching both clocks at once, exact bursts again from the next frame start
     - LM-1, LM-4, LM-5
   * - ``reset_smp``
     - n_mixed
     - As ``reset_core`` in mode N with two rounds of random resets, and smp_rst_n asserted in the middle of slot 2 and a sample in the first smp_clk cycle after its release
     - bursts of slot 1 and slot 3 exact, bursts of slot 2 framed and on time, and DROP_COUNT above 0 and within the samples sent around the smp reset (see below)
     - LM-1
   * - ``reset_cfg``
     - h_mixed
     - As ``reset_core`` with two rounds of random resets, and cfg resets that cut a register write at four points of its handshake and cut a read, and one more in slot 2. sb_ready is high 85% of the time.
     - no response to a cut transfer, a cut write applied whole or not at all, a write in the first cycle after the release, core registers unchanged, no burst lost
     - LM-5
   * - ``backpressure``
     - n_mixed
     - One burst per engine, held on the east port for 7,000 cycles and then released together. The first group covers every class. The next group, of classes with soft words, is held until 66,500 cycles after its slot start, past its deadline and past the point where every engine's cycle count saturates.
     - partitions granted in round-robin order one whole burst at a time, the late bit in the log, LATE_COUNT reads taken while the late bursts leave adding up to their number, BURST_CYCLES 65,535 on every engine
     - OP-3
   * - ``registers``
     - n_mixed
     - Reset values, unmapped addresses, writes to read-only registers, read-back and byte strobes with random AXI channel order. Then RUN low for slot 0, a FRAME write, 44 extra samples on one stream (8 beyond symbol 191), one carrier marking its slot start 600 cycles late, and context and log commands around three slot starts.
     - SLVERR with read data 0, command busy cleared within 16 cycles, no burst while RUN is low, STATUS and FRAME, DROP_COUNT reads adding up to 8, SLIP_COUNT 2, contexts written during traffic read back
     - OP-1
   * - ``scan``
     - n_clean
     - test_mode and scan_en high, then one round of resets at random phases and one group from each quarter of the n_clean set, so that the noise sums reach bits 5 to 8 and 20 to 24
     - cfg_clk_o follows scan_clk in shift mode
     - none

The samples of an smp reset are counted at the launch clock. Every sample sent while smp_rst_n is low must be dropped, so that number is the least that DROP_COUNT may read. The sample sent just before smp_rst_n falls, and those of the first four launch-clock cycles after its release, may be dropped as well, because both sides must be out of reset before a sample is kept. Adding them gives the most that DROP_COUNT may read.

Common checks
-------------

Every run checks the following from the first reset release to its end.

- Each header matches the model's header with frame, timeslot and carrier filled in, and bit 31 is 0. Its word count fits its class and the mode of its slot. Each soft word matches the model.
- Every expected burst arrives exactly once, none arrives before its carrier has marked the next slot start, and no other header appears. Bursts are never interleaved.
- sb_data and sb_valid hold until sb_ready takes the word, and sb_valid is low while core_rst_n is asserted.
- The last word of each burst leaves within the slot length less 384 cycles of its slot start.
- The AXI readies are low while cfg_rst_n or core_rst_n is asserted, bvalid and rvalid come only for a transfer that waits for them and hold until taken, and every response to a mapped address is OKAY.
- Every edge of cfg_clk_o falls on a rising edge of core_clk_n or core_clk_h (in a timed run, within the delay that ``+clock_lag_ns`` allows). No pulse of cfg_clk_o is shorter than 8.012 ns, which is one core_clk period made of two mux output pulses of at least 4.006 ns.
- At the end, DROP_COUNT, SLIP_COUNT and LATE_COUNT hold their expected values and read 0 straight after. No engine's BURST_CYCLES exceeds the longest time from a slot start to a burst's last word, and the BURST_CYCLES registers of engines that the block does not have read 0.
- The log word of the newest burst of each timeslot and carrier matches the header.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Limit
   * - ``burst_cycles_h``
     - ``workload``
     - largest BURST_CYCLES of all engines
     - 7,800
   * - ``burst_cycles_n``
     - ``load_n``
     - largest BURST_CYCLES of all engines
     - 6,500

A loaded slot must hold eight bursts per partition at the limit, shared by the partition's engines, and the 384 cycles of the deadline rule. The bench adds 800 cycles in mode H and 1,000 in mode N to the bursts' share.

.. list-table:: Loaded slot length in core_clk cycles
   :header-rows: 1

   * - Engines per partition
     - Mode H
     - Mode N
   * - 1
     - 63,200
     - 53,000
   * - 2
     - 32,000
     - 27,000

Partition testbench
-------------------

The top's scheduler offers a job no earlier than three cycles after its last offer, so no job ever waits in a partition's job registers while the partition runs inside ``eq_top``. The testbench ``eq_part_tb`` drives ``eq_part`` (instance ``dut``) at its own ports to cover that case. It is listed as an extra bench of the partition's sign-off configuration, so it counts for the partition's coverage and mutants checks. It runs with ``+seed=1`` and ``+seed=2``, which change the sb_ready pattern.

The bench writes the samples of records from the n_clean set into the sample buffers and offers one job per engine and one more on consecutive cycles. The last job waits in the job registers until an engine is idle. Two rounds are run, in buffer parities 0 and 1, and the waiting jobs carry local carriers 3 and 4. The bench checks the following.

- job_ready is low in the cycle after the waiting job was taken.
- Each header equals the record's header with the job's frame, timeslot and local carrier filled in, and each soft word equals the record's.
- sb_last is high exactly with the last word of each burst.
- res_valid comes once per burst, with a nonzero res_cycles.

Mode switch harness
-------------------

The harness ``switch_tb`` in tests/switch runs the ``switch`` run of ``eq_tb`` and also watches the two clock mux outputs inside the block, which the testbench itself never reads. The watched pin of each mux is the one that drives its tree's root, whatever cell drives it. ``tests/switch/mux_pins.py`` finds it by query: in a netlist, the output pin inside ``u_clk_ctrl.u_core_mux`` or ``u_clk_ctrl.u_smp_mux`` whose net leaves the mux and reaches clock pins of registers; in the RTL, the driver of the mux's clk_out. It fails when it finds no such pin or more than one. A monitor on each pin measures every high and every low pulse from the first edge after the power-on reset to the end of the run. It fails on a pulse shorter than 4.006 ns, on an unknown level after the first edge, and on fewer than 1,000 pulses of either level. Beside the bound, it reports the shortest pulse within a few periods of each change of the mux's select against the shortest and longest steady pulses of the same path, as figures only.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Time
   * - ``make switch-sim``
     - the RTL, and a copy of the mux in the build folder whose branch requests no longer wait for the other branch's enable, which the pulse check must fail
     - about 10 s, run in CI
   * - ``make switch-sim-gates``
     - the routed netlists of both levels (every ``eq_part`` instance as the partition's netlist) at the slow and the fast corner, with delays written from the last sign-off's parasitics
     - about 5 minutes a corner
   * - ``make reset-phases``
     - the ``reset_core``, ``reset_smp`` and ``reset_cfg`` runs of ``eq_tb`` on the RTL, each at five random phases (``RESET_SEEDS``, 1 to 5 by default)
     - about 30 s, run in CI and in ``make checks``

You can point the gate runs at another build with ``LAYOUT_BUILD=DIR``, and at another layout of the top and its sign-off with ``TOP_RESULTS`` and ``TOP_SIGNOFF``. They fail when sign-off's parasitics are older than the routed netlists, so run sign-off on a new layout first. The shortest high and low pulse of each mux output and of cfg_clk_o are written to ``build/switch/figures.txt``.

In a timed run each edge of cfg_clk_o trails the source edge that caused it by the clock path, and the run script passes ``+clock_lag_ns=6``. The clock monitor then takes the source whose rising edge lies within that time before the cfg_clk_o edge, and where both do, the one whose delay is nearer the delay last seen from it. The east checker takes the same source. Short cfg_clk_o pulses of a timed run are counted and judged at the end, so that the run goes on through both switches. Untimed runs, sign-off's among them, pass no lag and behave as before.

What the testbench does not show
--------------------------------

- The smp_clk mux output is not at a port, so the testbench does not measure its pulse widths. The mode switch harness measures both mux outputs in the ``switch`` run alone.
- The sample FIFO's fill level and pointer lap at a reset cannot be set from the ports, so the resets fall at whatever level the traffic leaves.
- A switching slot start comes 768 cycles after the boundary, outside the 384-cycle window. The specification does not say whether it counts as a slip, so the ``switch`` run prints SLIP_COUNT without judging it.
- The specification gives no bound on dispatch time. The deadline check stands in for it.
- The bench cannot override ``ENGINES``, so a run covers only the engine count that the RTL package sets.
- The scan chains are stitched in the layout and are not exercised here.
- BURST_CYCLES is checked against its upper bound in every run and against saturation in ``backpressure``. No run checks an exact cycle count below 65,535, because the specification gives none.

Mutants left alive
------------------

The sign-off mutant check draws the same mutants on every run of a configuration. In the release configuration four of them survived the top-level and partition testbenches of release 1.0. Each one now has a test that kills it. The log_scale mutant falls to the ``scan`` run itself. The other three change nothing at the partition's ports for any input that the burst formats allow, so only a unit testbench of ``tests/seq_est`` shows them (see :doc:`engine_back`, section "Verification"), and the sign-off check, which runs the benches of its own level, still counts them as survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 48

   * - Level
     - Place
     - Change
     - Outcome
   * - eq_part
     - trellis, force_upper of unit 8
     - ~gmsk_lower_valid stuck at 1
     - Killed by ``trellis_tb``. The mutant differs only when state 12 is valid, state 4 is not, and state 8 is allowed. That needs a known symbol of bit 1 four steps back, then bits 1, 0 and 0 possible. The normal formats know only bit 0, and the extended tail of an access burst (0, 0, 1, 1, 1, 0, 1, 0) never has that order, so the partition's ports cannot show it.
   * - eq_top
     - log_scale, exponent of the noise logarithm
     - bit 2 of the constant for bit 24 inverted (24 read as 28)
     - Killed by the ``scan`` run. Record 24 of n_clean puts the noise sum above 2^24, and the mutant gives a noise level of 180 for 148. ``classifier_tb`` also kills it.
   * - eq_top
     - traceback, read_left_q
     - stuck at 1
     - Killed by ``traceback_tb``, which sees a read of word 0 requested after word 1. In the estimator the extra reads of words 0, 255 and 254 take cycles that no write wants, and their data come back after running_q has fallen and are dropped. Only the survivor SRAM's pins show them.
   * - eq_top
     - branch_psk, write condition of cross_turned_re_q
     - setup && setup_index < 4 stuck at 0
     - Killed by ``branch_psk_tb`` after a setup of steps 0 to 3 alone and after a setup from step 9 down to 0. Setup steps 0 and 1 then also write the turned R_01 and R_02 into cross entries 4 and 5, and steps 2 and 3 write outside the array. A GMSK burst never reads the cross entries, and an 8PSK burst rewrites entries 4 and 5 in steps 8 and 9 before its first step.

The claims above about the partition's ports are arguments and have not been proved. A proof would need an invariant on the trellis' valid flags, or on the order of setups and bursts, and because each mutant is killed at its unit no proof was run.

Earlier draws also left the mutants below alive. The release draw holds the first two, and the check proves both equivalent there. The other two are not drawn in it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Change
     - Reason
   * - channel_estimator, done
     - arrived stuck at 1 in the ENERGY term
     - The ENERGY phase issues its final product at tap 4 only when it issues at all, because tap advances only on an issue and squares_valid can stall only tap 0. A final tag without a valid product never reaches the second stage in that phase.
   * - matched_filter, owed
     - bit 1 stuck at 0 at the end of a step
     - A step starts only with owed at 0, and owed cannot rise during a step, so the value loaded at a step end is 0 or 1.
   * - seq_est, is_data at the end capture
     - ``symbol >= 8'd4`` stuck at 0
     - The end capture asks about symbol L - 4, which is 168 in mode H and lies outside the first data range whatever the term gives.
   * - acs_unit, upper_behind
     - bit 3 of the difference stuck at 1
     - Only the sign bit of the difference decides a compare with 0.

A few more mutants change only the cycle in which an engine finishes, by one cycle or a few. Examples are finished of the traceback raised one cycle early, and soft_pack writing every partial word, whose extra writes delay reads of the survivor SRAM. BURST_CYCLES shows such a change, but the specification gives no exact cycle count to check it against, so no run catches them.

