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

Mode H to N switch with full-length slots
-----------------------------------------

The bench ``switch_long_tb`` in tests/switch_long runs the case that bounds burst_cycles_h with one engine per partition (see :doc:`plan`, section Deadline). The runs of ``eq_tb`` are fixed by name, so this bench drives ``eq_top`` with the testbench's own modules (``channelizer``, ``east_checker``, ``axi_master``, ``clock_monitor`` and ``eq_tb_pkg``) and a slot plan of its own. Unlike ``eq_tb``, it also reads each engine's last-word handshake and burst count inside the block.

The plan starts in mode H with a frame of two 72,000-cycle slots: noise on every carrier, then the h_last_slot set with record c on carrier c, so that each partition has eight 8PSK bursts of the widest window in the last mode H slot. MODE is written in the first slot to switch to mode N at the next frame, whose first slot of 60,000 cycles carries noise. The bursts of the last mode H slot are queued by these slot starts and must leave within 59,616 cycles of them. In each partition carrier 0 marks its slot start first, carrier 1 four cycles later, carrier 7 eight cycles later and the others twelve, so that carrier 7 is dispatched last with its slot start close to the first.

.. list-table::
   :header-rows: 1

   * - Run
     - Stream offsets and input
     - Expected
   * - ``lockstep``
     - every partition at the offsets above, so that the four engines compete for the east port
     - every deadline met
   * - ``spread``
     - the partitions 0, 110, 220 and 330 cycles behind the reference, plus the offsets above
     - every deadline met
   * - ``short``
     - as lockstep, with the bench's deadline set to 50,000 cycles (``+deadline_cycles``)
     - fails, with negative margins in every partition
   * - ``held``
     - as lockstep, with sb_ready held low for 8,000 cycles from 20,000 cycles into the mode N slot (``+hold_cycles``)
     - fails in the east checker's deadline check

The bench checks the following beyond the east checker's checks.

- The last word of each partition's eighth burst leaves within the deadline of its own carrier's slot start and of the partition's first slot start.
- The time from the partition's first slot start to that word is exactly the first job's lead, the eight burst counts, the seven gaps between them and the last word's way to the port.
- The largest burst count of the run stays within the bound that these measured parts give, (deadline less the parts beside the bursts) / 8, so that eight of the longest bursts would still be in time.
- BURST_CYCLES reads the largest count that the engines reported, DROP_COUNT and LATE_COUNT read 0, and every log word matches. SLIP_COUNT is printed without a judgement.

Each run prints one line per partition that starts with ``DEADLINE``, with the cycle of the last word, its time after its own carrier's slot start and after the partition's first, the deadline and both margins. It also prints the figures ``switch_long_burst_cycles_h``, ``switch_long_bound`` and ``switch_long_margin``, which the script keeps in ``build/switch_long/figures.txt``. ``make switch-long-sim`` checks that the case set matches the model and runs all four in about 25 s. It fails unless the first two pass and the last two fail as expected, and CI runs it as a step of its own.

East port wait with every engine finishing at once
--------------------------------------------------

The bench ``port_wait_tb`` in tests/port_wait runs the case that sets the largest burst count with one engine per partition: every partition finishes an 8PSK burst at the same time, and the partition under test is granted the east port last, behind the three other 8PSK bursts (see :doc:`plan`, section Engine cycle budget). Like ``switch_long_tb``, it drives ``eq_top`` with the testbench's own modules and reads the engines' job and last-word handshakes, the partitions' offers to ``out_arb`` and the arbiter's grant inside the block. sb_ready stays high.

The plan holds twelve slots of one mode (60,000 cycles in mode N, 72,000 in mode H, eight slots per frame). In every slot local carrier 0 of each partition carries the same record of the port_wait set, the four records of the mode in turn, and the other carriers carry noise with the enable bit of their contexts clear. The bursts of a slot are queued by the next slot's marks, so a run has eleven trials. In each trial the jobs are queued as follows.

.. list-table:: Slot start marks of a trial (cycles after the reference stream's)
   :header-rows: 1

   * - Streams
     - Offset
   * - stream 0 (carrier 0, first antenna), the reference
     - 0
   * - first antennas of carriers 8, 16 and 24
     - 1
   * - second antennas of carriers 0, 8, 16 and 24, which queue the jobs
     - from 8, aimed per partition
   * - noise carriers
     - 64 and up, 10 per local carrier and 4 for the second antenna

The bench sets the lead of the burst carriers' marks to 0.5 ns, so that an offset moves a mark by whole cycles. Trial 0 only measures. After each trial the bench moves every partition's second mark by the distance of its first offer from its aim. The other partitions aim at the latest of their three offers, and the partition under test (partition 3, ``+tested``) at that offer plus a lag of 0, -1, -2, -3, 1, 2, 3, 0, -1 and -2 cycles in trials 1 to 10.

A trial reaches the case when the partition under test is granted last and the first offers of all four partitions lie within 4 cycles (``+spread_limit``). The marks that queue the four jobs cross the west port one per smp_clk cycle, which is 4/3 of a core_clk cycle in both modes, so the four jobs never start closer than that.

The bench checks the following beyond the east checker's checks.

- Every engine's BURST_CYCLES equals the bench's own count from the job handshake to the last word's handshake.
- BURST_CYCLES reads the largest count of each partition's engine at the end, DROP_COUNT and LATE_COUNT read 0, and every log word matches. SLIP_COUNT is printed without a judgement.
- At least one trial reaches the case, and the largest count of the partition under test in such a trial is at most the limit, which is 6,500 in mode N and the bound of 7,349 in mode H (``+limit`` sets another).
- No burst of the run exceeds the limit.

Each trial prints a line that starts with ``TRIAL``, with the partition's time from its job to its first offer, its offer against the trial's first offer and first grant, its place in the grant order, its wait from the offer to the grant and its count. The run then prints the figures below, which the script keeps in ``build/port_wait/figures.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``port_wait_burst_cycles_n``, ``_h``
     - largest count of the partition under test in a trial that reached the case
   * - ``port_wait_wait_n``, ``_h``
     - that burst's wait from its first offer to its grant
   * - ``port_wait_spread_n``, ``_h``
     - spread of the four first offers in that trial
   * - ``port_wait_largest_n``, ``_h``
     - largest count of any burst in the run
   * - ``port_wait_limit_n``, ``_h`` and ``port_wait_margin_n``, ``_h``
     - the limit, and the limit less the first figure

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Expected
   * - ``n``
     - mode N, records 0 to 3
     - case reached, every count at most 6,500
   * - ``h``
     - mode H, records 4 to 7
     - case reached, every count at most 7,349
   * - ``tight``
     - as ``n``, with ``+limit=6000``
     - fails on the limit

``make port-wait-sim`` checks that the case set matches the model and runs all three in about 50 s on two threads. It fails unless the first two pass and the third fails as expected, and CI runs it as a step of its own. With ``+noise_offset=300`` the noise carriers mark their slot starts at the end of the 384-cycle window, so that their last samples of the slot before are written while the engines start.

What the testbench does not show
--------------------------------

- The smp_clk mux output is not at a port, so the testbench does not measure its pulse widths. The mode switch harness measures both mux outputs in the ``switch`` run alone.
- The sample FIFO's fill level and pointer lap at a reset cannot be set from the ports, so the resets fall at whatever level the traffic leaves.
- A switching slot start comes 768 cycles after the boundary, outside the 384-cycle window. The specification does not say whether it counts as a slip, so the ``switch`` run prints SLIP_COUNT without judging it.
- The specification gives no bound on dispatch time. The deadline check stands in for it.
- The bench cannot override ``ENGINES``, so a run covers only the engine count that the RTL package sets.
- The scan chains are stitched in the layout and are not exercised here.
- BURST_CYCLES is checked against its upper bound in every run and against saturation in ``backpressure``. No run checks an exact cycle count below 65,535, because the specification gives none.
- The first burst of a slot is queued by a mark on the west port, and no two partitions' marks arrive in the same smp_clk cycle. In the ``port_wait`` runs the partition under test therefore offers its first word one or two cycles after the first partition and waits that much less than it would with offers in the same cycle, which only back-to-back bursts can give.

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

