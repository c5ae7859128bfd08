Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each reviewer worked concrete cases through the whole design, for ordinary operation (OP), for limits and mode changes (LM) and for the budgets (BU), and reported only faults shown by a failing case. A second set of cases (SR) came from a later reading of the plan, and the EC cases from a review of the plan of the clock-select ECO of release 1.1. The RR cases came from a review of release 1.1 itself, the AR cases from the review of release 2.0's area plan, and the AP cases from a review of the costed plan in :doc:`area_recovery`. The RV findings come from a review of release 2.0's RTL changes against release 1.2, by a reviewer who had no part in them. The OR findings come from a review of release 2.1's outline by a reviewer who had no part in it and was given only the requirements and the outline's section of the specification. Every fix below is now part of the specification, and no requirement was eased. The runs in the column Test or run are described in :doc:`testplan`.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - OP-1
     - Dispatch, buffer parity and timeslot number followed a free-running timer. With the timer more than 34,000 cycles behind the streams' slot ends (8,000 with one engine), engines read samples that the writer is already replacing, and a whole-slot offset gives a burst another slot's context.
     - serious
     - The timer and timeslot number are loaded from a reference stream's frame start, and a slot start outside 384 cycles of the timer is counted. Each job carries its parity, a burst is dispatched only after its own streams' next slot start, and its deadline is the slot length less 384 cycles.
     - Steady traffic with the first frame start at offsets of 0, 30,000 and 40,000 cycles, in both modes, with ENGINES 2 and 1. Every burst matches the model and leaves within its deadline.
     - passes in n_mixed, h_mixed and registers with one engine per partition; two engines not run
   * - OP-2
     - The 256x32 survivor word is filled by the decisions (16 bits for GMSK, 24 for 8PSK), and GMSK writes one every cycle, so no metric differences can be kept for the soft output.
     - serious
     - The soft values come from a second forward pass after the traceback, taken at the decided states. The 8PSK cycle budget includes that pass.
     - Soft values bit-exact with the model for GMSK and 8PSK at low SNR, and burst_cycles_n and burst_cycles_h on 8PSK bursts at the widest window.
     - passes in workload and load_n (7,177 and 6,467 cycles)
   * - OP-3
     - A round-robin grant per word interleaves the partitions on the east port, and the word count depends on the class, so the decoder cannot split the bursts.
     - serious
     - part_out and out_arb hold a grant for a whole burst, and a header word with frame, timeslot, carrier, class, training sequence, word count and quality leads each burst.
     - All eight engines finish in one cycle with mixed classes and random sb_ready. A checker rebuilds each burst from its header and compares it with the model.
     - passes in backpressure and n_mixed
   * - OP-4
     - Branch metrics taken as squared distances need about 128 squarers per engine, about 19,000 cells, against 23,000 cells for the whole partition.
     - serious
     - The expanded (Ungerboeck) metric forms five conjugate-tap products per antenna and step, shared by all branches. That is about 20 multipliers and 10,000 cells per engine.
     - Trial synthesis of burst_engine alone, against about 10,000 cells.
     - missed: the engine synthesizes to about 34,000 cells, so a partition holds one engine
   * - OP-5
     - A mode switch that stops dispatch and restarts the timer loses the bursts of the last slot, eight per switch in the mode-switch test.
     - serious
     - The muxes switch at the boundary without draining the engines, and each job carries the mode of its slot, so the old slot is equalized after the switch.
     - The mode-switch run counts eight results per slot across both switches.
     - passes in switch
   * - LM-1
     - A reset of one side of the sample FIFO leaves the pointers out of step. With both pointers at 9, a core reset lets the read side see 9 stale entries, and at a write pointer of 20 it reads four entries twice.
     - serious
     - A reset on either side empties both. Each reset is carried into the other domain, which holds its pointer and its copy of the other pointer at zero until both sides are released. Samples dropped meanwhile are counted.
     - Each reset alone in mid-traffic at fill levels 0, 9 and 16, on pointer laps 0 and 1. A scoreboard flags any output that was not written after the reset, and a sample is sent in the first cycle after release.
     - passes in reset_smp, reset_core and the FIFO unit testbench
   * - LM-2
     - Stopping, draining and restarting the timer at a switch moves the block's slots away from the stream. After N-H-N the lag is 83.7 us in the shortened test, more than a 76.9 us slot, and 750 us with full frames.
     - serious
     - As for OP-1 and OP-5. The engines are not drained, the timer follows the stream's frame start, and each job carries its mode.
     - The N-H-N mode-switch run with a channelizer model that keeps its own slot timing. Dispatch time and deadline are checked for every burst.
     - passes in switch
   * - LM-3
     - The smp_clk mux and the channelizer's launch clock switch at different times. About 2 captures in 6 take a changing word, and one sample in five is captured twice.
     - serious
     - A quiet window of two symbol periods on each side of the switching boundary, in which the channelizer and the block change their clocks. The FIFO ignores smp_valid until its handover is complete.
     - The mode-switch run with a channelizer model that has its own mux and a random handover of 0 to 3 cycles, and a sample checker per stream.
     - passes in switch
   * - LM-4
     - A reset that clears a mux enable asynchronously cuts a clock pulse short. core_rst_n asserted 1.0 ns into a 4.006 ns high phase gives a 1.45 ns pulse, and a reset of the divider cuts cfg_clk likewise.
     - serious
     - The mux enables and the divider take synchronous resets, and a core reset returns the muxes to mode N through the normal handover.
     - Each reset asserted at 50 random phases in both modes, with a pulse-width monitor (at least 4.006 ns) on both mux outputs and on cfg_clk_o.
     - passes in the clock-control unit testbench and the cfg_clk_o monitor of every run
   * - LM-5
     - Registers that control the core sat in the cfg reset domain. A cfg reset alone returns the mode and the slot length to their defaults in mid-burst, and after a core reset an AXI write in the first cfg_clk cycle is accepted and lost.
     - serious
     - Only the AXI front end is on cfg_clk. The registers that control the core are core_clk registers on core_rst_n, and the ready signals stay low while the core is in reset.
     - Each reset alone in mid-traffic, then the mode and context registers read back, and an AXI access in the first cycle after each reset.
     - passes in reset_cfg and reset_core
   * - BU-1
     - With its mux at the north ports and its sinks at the west end, the smp_clk tree needs about 2.5 mm and 3.2 ns at the slow corner, against 2.8 ns.
     - serious
     - The smp_clk domain is placed near the crossing, about 1.1 mm from the ports, and the samples travel from the west edge as data. About 2.0 ns is planned.
     - The top after clock tree synthesis, with the smp_clk insertion delay at the slow corner in func_h and func_n.
     - passes: smp_clk insertion 1.61 to 1.86 ns at the slow corner, with the smp_clk domain at the west end of the horizontal arm
   * - BU-2
     - Arms sized from area alone cannot hold the top SRAMs. A 152 um arm leaves 33 um beside the 119 um context SRAM, less than its pin channel, with about 230 nets to pass it.
     - serious
     - The arms are sized from what they hold, the horizontal one at about 200 um or more. The top's utilization is measured in its own area, and a miss of 64% is reported with its cause.
     - The top's floorplan with macro legality and halos, global-route overflow per arm, and the floorplan check of utilization.
     - passes routing with no violation at 64.4% in a 3412.80 x 2438.10 um top, whose horizontal arm is 185.22 um; global route still overflows by 23 tracks north of and beside the crossing (run "Outline at 64% and routing capacity of the cross")
   * - BU-3
     - The top's grid on TopMetal1 and TopMetal2 cannot reach the top SRAMs, whose supply pins are vertical Metal4, parallel to TopMetal1.
     - serious
     - Metal5 straps over the two top SRAMs only, joined to TopMetal1. Their tracks come out of the arm's routing budget.
     - The power grid check on VDD and VSS after the top's grid is built, and the grid and macro checks of sign-off.
     - passes the top sign-off grid and IR drop checks
   * - BU-4
     - A column of SRAMs in the partition leaves the engine side at about 72% utilization at the start and about 84% after the clock tree and repair.
     - serious
     - Each region of the partition is sized for 62% by itself, or the correlator banks are fenced into the column's channels.
     - Area per module from synthesis, placement density per region, and global-route overflow.
     - passes: 1 track of global-route overflow at a buffer channel's mouth, detailed route clean (release 1.0)
   * - BU-5
     - In shift mode scan_clk reaches the core sinks about 1.7 ns after the smp_clk sinks, which breaks the skew limit and gives hold misses where a chain steps between trees.
     - serious
     - A delay ahead of the smp_clk test mux balances the trees in shift mode. Each chain keeps its smp_clk and cfg_clk flops at one end, behind a lockup latch.
     - Shift-mode timing at the slow and fast corners (scan_clk skew and hold), and the scan shift simulation through every chain.
     - shift hold passes at both levels and the scan shift simulation passes on every chain; scan_clk skew at the top is 0.374 ns in shift at the slow corner (project's clock report on the layouts of the whole sign-off runs)
   * - SR-1
     - With whole-burst grants and no store for the soft values, an engine holds the output through its soft pass. The eighth engine to finish then ends at 3,800 + 8 x 1,350 = 14,600 cycles, against 6,500.
     - serious
     - The soft values are stored in the survivor SRAM, four per word in place of consumed survivors, and an engine asks for the output only when its burst is stored. A grant then lasts only for the burst's 16 to 53 words.
     - All eight engines finishing together, with BURST_CYCLES read afterwards, and the burst_cycles figures of the load runs.
     - passes in workload, backpressure and switch
   * - SR-2
     - The quiet window of a mode switch removes the samples that carry slot start and frame start, so the first slot after the switch has no marks.
     - serious
     - Each stream's first sample after the window is symbol 2 and carries both marks. Symbols 0 and 1 are stored as zero.
     - The mode-switch run, with the bursts of the first slot after each switch matched against the model.
     - passes in switch
   * - SR-3
     - A stream that starts its slot slightly before the reference stream is given the context of another timeslot.
     - serious
     - At each carrier's slot start, the timeslot and frame numbers of the nearest timer boundary, less one slot, are taken and carried in the job.
     - Traffic with one stream's slot start ahead of the reference, with the timeslot and frame of each header checked.
     - passes in n_mixed and h_mixed
   * - SR-4
     - After a core reset in mode H the muxes return to mode N, and the block samples the channelizer with the wrong clock.
     - serious
     - After a core reset the FIFO write side stays closed until software writes MODE. The first write switches both clocks at once.
     - A core reset alone in mode H in mid-traffic, then MODE bit 11 read, the first MODE write, and the following bursts matched.
     - passes in reset_core
   * - SR-5
     - cfg_rst_n asserted asynchronously during a register write can leave a core configuration register corrupted.
     - serious
     - A synchronized reset request blocks the core-side write enables before the front end is cleared.
     - cfg_rst_n asserted during AXI writes, with each register read back either whole or unchanged.
     - passes in reset_cfg; metastability itself is not simulated
   * - SR-6
     - The block and the channelizer can switch at different frame boundaries, depending on when the MODE write arrives.
     - serious
     - The MODE write names the switching frame. A write that arrives later than 768 cycles before that boundary, or while a switch is pending, is rejected.
     - The mode-switch run with MODE writes naming the frame, plus a late write and a write while a switch is pending, both seen rejected in MODE bit 10.
     - passes in switch
   * - EC-1
     - The pulse bound leaves 0 to 1 ps of duty-cycle distortion at the testbench's whole-picosecond phases, and a matched pair of inverting gates still leaves about 24 ps (slow) and 8 ps (fast) because their fall slew is about 1.5 times their rise slew.
     - serious
     - The bound stands. Every stage from a generator to a tree's root is an inverting gate, the NANDs come in pairs whose slow falls land on opposite edges, and the sizes are chosen by the sizing search on sign-off's own parasitics, in whole picoseconds as the timed run applies the delays (release 1.2). Each timed run also reports the shortest pulse at a switch against the steady pulses of the same path.
     - Timed switch runs at slow and fast on the ECO netlist with sign-off's parasitics, and the per-stage rise and fall delays from the SDF file (run record "Clock-select ECO")
     - passes (release 1.2 timed runs): core_clk mode H 4.006 / 4.007 ns at both corners, smp_clk 5.335 ns and over; by exact delays 4.0057 ns (slow) and 4.0059 ns (fast), so the simulator's whole picoseconds decide the pass
   * - EC-2
     - The divider flop's clock-to-output rise and fall differ, and the cfg_clk_o monitor fails pulses under 8.0115 ns outside the mux.
     - serious
     - The cfg_clk select is two NANDs that pair, and cfg_clk_o is driven by a pair of inverters. The five delay cells at the head of the cfg_clk tree take masters, in their own places, whose fall-rise differences move the two corners in another ratio than the stage sizes do, and the sizing search chooses both (release 1.2). The monitor is unchanged.
     - Timed switch runs: shortest cfg_clk_o pulse per corner (run record "Clock-select ECO")
     - passes (release 1.2 timed runs): 8.012 ns at both corners against 8.0115 ns; by exact delays 8.0114 ns at the slow corner
   * - EC-3
     - The top's constraints, the clock taps and the switch harness name the merge gate, the test mux and its pin X, which the ECO removes.
     - serious
     - The ECO has its own constraints, which find each tree's root and the merge's idle input by query and take the idle input's value from the merge cell's Liberty function. Release 1.0's constraints stay as they are. The harness finds the root pin by query and fails when it finds none or several.
     - The ECO's sign-off (sdc, constrained, clocks, exceptions), make eco-sdc-check, and the harness on a netlist without the root pin (run record "Checks on the clock-select ECO")
     - passes
   * - EC-4
     - The chip balances to release 1.0's published insertion and cfg_clk_o latency, and a path of other stages moves every port budget's reference.
     - serious
     - The stage sizes keep the mode H and N insertion and the cfg_clk_o latency within 50 ps of release 1.0's figures, and [frozen] keeps the clock trees behind the roots and every other wire.
     - The project's clock report on the ECO database against release 1.0's figures, and the frozen check of the ECO's sign-off
     - passes: every insertion and the cfg_clk_o latency within 0.037 ns of release 1.0's figures, N and H 0.138 ns apart; [frozen] passes with the cfg_clk delay cells excepted (release 1.2)
   * - EC-5
     - Test selection ahead of the merge passes scan_clk only while that branch's enable is 1, and a stage ahead of a gate's clock but not its enable flop's clock cuts the hold margin at the gate.
     - serious
     - test_mode clears both guard latches and holds the test gate, so scan_clk alone reaches each root whatever the enables and generators do. The guard latch and its enable flops share one clock net. The H NAND gate keeps the port's net, so the latch closes a buffer delay after the gate's source rises and the enable moves a clock-to-output later still, which adds to the margin at the gate rather than cutting it.
     - Scan shift through every chain and the four-state reset simulation on the ECO netlist, and the latch and gating checks of the ECO's sign-off
     - passes: scan shift through all 8 chains, the four-state reset simulation, and sign-off's structure, clocks and gatesim checks on the ECO (release 1.1)
   * - RR-1
     - CI builds the delivered top, because make layout applies the ECO, but proves and route-checks only release 1.0's levels, so a fault in the ECO's routed netlist or its routing would reach a release unseen.
     - serious
     - make ci also synthesizes the patched RTL copy and runs the ECO's equivalence proof (make eco-equiv) and route check (make eco-route-check).
     - make ci (run record "CI steps side by side")
     - passes
   * - RR-2
     - CI took 45 minutes on a clean checkout against its aim of 30, and its log gave no time per step.
     - minor
     - make ci runs its steps in lanes side by side on shares of the machine's cores, logs each step on its own and prints each step's time, and a failing step still fails CI with its log's last lines.
     - make ci on a clean checkout with an empty HOME (run record "CI steps side by side", release 1.2 CI run)
     - passes: 17 min 36 s on six cores, against 22 min 46 s for the old target on the same cores
   * - RR-3
     - The README gave 29, 30 and 31 checks for release 1.1, while its run printed 28, 29 and 30 with the lock check not applicable, because the clean checkout stood where sign-off finds no lock folder.
     - minor
     - The release run is made from a clean checkout placed where sign-off finds the lock folder, and the README gives the counts that the runs printed.
     - make signoff from a clean checkout (run "Release 1.2")
     - passes: the lock check ran in each of the three sign-off runs
   * - RR-4
     - The README's sentence on signoff/pending was garbled and named only the cfg_clk_o miss, and the switch-run record and the clock and duty-cycle tables of the integration notes still gave release 1.0's figures.
     - minor
     - The README, the switch-run record and the integration notes give release 1.2's figures, and the integration notes gain the shortest pulses at each mux output and at cfg_clk_o per corner.
     - Release 1.2 timed runs and clock report
     - passes
   * - AR-1
     - The target of no global-route overflow cannot be met with the arms kept as they are: 473 nets cross the vertical arm north of the crossing against about 500 tracks, most of them the register file's read-back interface to the scheduler (about 325 bits), and 724 cross the west side of the crossing against about 700. Release 1.2 widened the arm by 5 um and still overflowed. The smaller top also puts its 0.42 mm2 of cells at about 76% of its own area.
     - serious
     - The top's RTL changes too: the scheduler's registers are read through one 32-bit word, and the arm widths are derived from the nets that remain, with a stated track margin. The top's own logic shrinks by about 16%, or the arms widen and the partitions pay for them (see :doc:`area_recovery`).
     - Net count per arm cut from the placed top, global-route overflow at each level, and the floorplan check's utilization of the top's own area
     - passes for the arms: 219 signal nets cross the vertical arm north of the crossing against 584 tracks (62% free), and both levels route globally with no overflow. The top's own logic is 16.7% smaller, but the top's utilization is 59.2%, because its outline follows from a partition that misses its goal (AP-1; run "Outline of release 2.0").
   * - AR-2
     - The clock-select sizing cannot carry over to a top that is laid out again: the timed runs leave 0 to 1 ps on the rise-fall difference, and a full rebuild re-chooses the cfg_clk delay cells (+60 ps slow, +20 ps fast of the difference in release 1.2) and the head buffers of each tree, so a sizing loop through the whole flow has no fixed point.
     - serious
     - The sizing is the last stage of the top's flow, on the routed top once the partition is final. The clock-select cells, the cfg_clk delay chain and the tree heads keep their places and routes, the sizes stand in a table of the flow, and a rebuild at the pinned thread count gives the same database.
     - Timed mode switch runs at both corners on sign-off's parasitics, and a rebuild compared with the sized database
     - open: the sizing is the top's last stage from a committed table, and a rebuild at a fixed thread count gives the same database (run "Clock select in the top's flow"). Its rounds did not settle on the first attempt's layout: the timed switch runs pass at the fast corner and miss at the slow one by 1 ps (core_clk) and 4 ps (cfg_clk_o), because each round's applied sizes moved the pulses 1 to 4 ps from the search's prediction.
   * - AR-3
     - Dropping eq_top_eco's limits from the lock would leave release 1.2's delivered top without the locked limits that its sign-off included, so release 1.2 would no longer reproduce as released.
     - serious
     - The lock keeps eq_top_eco's limits unchanged, and the testbench and cases that it adds are those of release 1.2.
     - sign-off's lock check on release 1.2's commit with the lock of release 2.0
     - passes: LOCK PASS on a checkout of 32cfb38, 28 locked files unchanged
   * - AR-4
     - A mode H target of 7,800 cycles is looser than the requirement with one engine: the last mode H slot's eight bursts are cleared in a mode N slot and must end within 59,616 cycles, so 7,500-cycle bursts miss, and neither the workload run (63,200-cycle slots) nor the switch run (one burst per engine) shows it.
     - serious
     - The mode H target is the specification's derived bound for that case (see Engine cycle budget in :doc:`plan`), and a run of that case is added.
     - burst_cycles_h from the testbench, and a run of an H to N switch with full-length slots and eight 8PSK bursts per partition (make switch-long-sim)
     - passes on release 1.2's RTL: bound 7,349 derived from the RTL's dispatch and the switching slot's late mark (AP-3), longest burst 7,197, least margin 3,992 cycles against 58,848; the run fails with a deadline of 54,000 and with sb_ready held low for 6,000 cycles (run "Mode H to N switch with full-length slots"); the bound is a goal in the top's sign-off configuration
   * - AP-1
     - With both arms fixed and the top at 1.4:1, the top's outline follows from the partition alone. A partition of 0.573 mm2 of cells gives 1539.6 x 1057.2 um and a top of 3219.3 x 2299.5 um (7.40e6 um2), whose 0.607 mm2 of own area puts 0.36 mm2 of cells at 59%, so the top misses both its die goal and 64% while its own logic meets its budget.
     - moderate
     - The area plan states that the top's die goal and its 64% hold only when the partition meets its own goal, and that otherwise the top's utilization is reported as it comes out, with the arms kept at what their contents need.
     - ``flow/scripts/outline.py`` on the measured areas of each attempt, and the floorplan check's utilization
     - shown: the first attempt's partition of 1.586e6 um2 gives a top of 7.225e6 um2 at 59.2%, as the finding predicted (run "Outline of release 2.0")
   * - AP-2
     - The plan's savings overlap: the clock gates' 50,000 um2 includes enable multiplexers of registers that other rows remove, the top's row gates include FIFO rows that the shallower FIFO removes, and the add-compare-select row counts 16 adders where 32 remain.
     - moderate
     - The first attempt is measured as a whole, by a flat synthesis of the merged RTL, and not as the sum of its rows. The gating threshold is a set of at least 16 bits sharing an enable, which synthesis splits into 589 gates for 4,433 bits in release 1.2's partition.
     - Flat synthesis and make area-by-unit of the merged RTL (run "Release 2.0, first attempt")
     - answered: the first attempt is measured as a whole (partition 727,992 to 578,037 um2, top 432,485 to 360,103 um2, with scan), and the row that overlapped most, one compare per add-compare-select unit, was measured as a loss and dropped
   * - AP-3
     - At an H to N switch the streams mark the slot start on symbol 2, 768 cycles after the slot begins, so a last word 59,616 cycles after the mark leaves 384 cycles after the slot has ended. The bound of 7,445 cycles per burst was derived from the mark.
     - moderate
     - The bound counts from the slot's real start: (59,616 - 768 - 56) / 8 = 7,349 cycles, a goal on burst_cycles_h in the top's sign-off configuration, and the long switch run's deadline is 58,848 cycles after the mark.
     - make switch-long-sim (run "Mode H to N switch with full-length slots")
     - fixed in release 2.1: slot_sched takes a burst queued by a mark within 1,536 cycles after a switching boundary back to the slot's real start, so LATE_COUNT and the late bit count 58,848 cycles from the mark in mode N. The top-unit bench slot_sched passes and fails on release 2.0's slot_sched. make switch-long-sim passes with a least margin of 6,528 cycles and LATE_COUNT 0, as on release 2.0, and make port-wait-sim gives 6,203 and 6,884 cycles, as before. The locked testbench's east checker still counts 59,616 cycles from the mark, and the long switch run checks 58,848 (run "Release 2.1's RTL").
   * - AP-4
     - burst_cycles is the largest count seen in the load runs, and it includes the wait for the east port. With one engine the wait can reach about 338 cycles in mode N, so a burst measured at 6,467 with a shorter wait can exceed 6,500 when it is granted last behind three 8PSK bursts.
     - serious
     - A directed case in which all four partitions finish together and the partition under test is granted last behind three of the longest 8PSK bursts, in both modes.
     - make port-wait-sim (run "East port wait with every engine finishing at once")
     - passes on release 1.2's RTL. Granted last with every offer within 4 cycles, the partition under test took 6,472 cycles in mode N (340 of them waiting for the port, margin 28 to 6,500) and 7,201 in mode H (wait 400, margin 148 to 7,349), with its records at the timing offsets that take longest. The mode N margin is 5 cycles less than the load run showed. On release 2.0's RTL the same run gives 6,203 (margin 297) and 6,884 cycles (margin 465).
   * - AP-5
     - A sample FIFO of 8 entries drops samples if its reader can be held off by the buffer arbiter: with the writer granted only every second cycle within a slot start's 384 cycles, sixteen back-to-back samples reach 9 or 10 entries.
     - moderate
     - The FIFO keeps 16 entries unless it is shown that its reader never waits on the buffer arbiter.
     - An assertion that the reader never stalls while the FIFO holds an entry, and a run with back-to-back samples inside the contention window with DROP_COUNT at 0
     - passes: the FIFO's reader never waits, because eq_top ties its out_ready high and the partitions' sample write ports have no ready. The unit bench checks at full rate, in mode N, mode H and with mode H's sample clock against mode N's core clock, that the FIFO and its output register never hold more than 4 samples, with no drop.
   * - AP-6
     - A read request on cfg_clk spans two core_clk edges. A read-clear register that clears on the request level clears twice, and an update in the first of the two edges is neither returned nor kept. A command write can fire twice in the same way.
     - moderate
     - The narrowed read path takes one core_clk strobe per request, holds the word until the AXI side has taken it, and clears on that strobe only.
     - The registers run with counters updating in either core cycle of a read, and the top's unit bench
     - passes: a request executes in exactly one core_clk cycle, the first after the cfg_clk edge that raised it, and slot_sched registers the selected word and clears a read-clear counter in that cycle, as before the change. The top's unit bench and the registers run pass, and a random co-simulation of the old and new register path (4 seeds of 200,000 cycles) found no difference. The equivalence checker gave no answer on the two units together, so no proof stands for them.
   * - AP-7
     - About 589 clock gates inferred by synthesis have no counterpart in the RTL, so an equivalence check that does not know clock gating fails on their registers, and a second gate level adds insertion delay that the partition's budget does not list.
     - moderate
     - The equivalence proofs of the project and of sign-off read the gated netlist, and the partition's insertion and skew are checked per mode.
     - Sign-off's rtl, equiv, clocks and gatesim checks on a gated partition, and the project's equivalence proof and clock report
     - passes on release 1.2's RTL with the gates: sign-off's rtl, equiv, structure, crossings, clocks, slack and electrical checks, the project's equivalence proof, scan shift through all chains and the clock report (partition skew 0.394 ns, insertion 1.50 to 1.89 ns at the slow corner). Sign-off's rtl check notes that 563 of 17,381 compare points rest on 20,000 random cycles, not on a proof.
   * - AP-8
     - The pulse monitor's bound of 4.006 ns lies 0.4 ps under half a 124.8 MHz period (4.00641 ns), and the sizing that follows the clock tree can move the N to H difference, the balance of cfg_clk against core_clk and hold paths between them.
     - moderate
     - The bound is the high phase of the locked testbench's own mode H generator, which drives 4.006 ns high and 4.007 ns low at its 1 ps resolution, so no mux output can be held to more than its source. That is stated where the bound is given. The sizing stage is followed by the whole sign-off and the project's clock report on the sized database, so every timing and balance check reads the final sizes.
     - Timed mode switch runs, sign-off and the project's clock report on the sized top
     - shown on release 2.0: the whole sign-off, the project's clock report and the timed switch runs read the sized database (run "Release 2.0"); N - H is 0.134 ns at the slow corner and the switch runs pass at both corners, in whole picoseconds
   * - AP-9
     - Arithmetic slips: the own area of a 1.45e6 um2 partition is 0.746 mm2, not 0.742; the partition rows of the run "Area by unit" leave out the engine's own 157 cells and 17 flops; the north pins are 115 in one place and 116 in another.
     - minor
     - The figures are corrected.
     - this page and the run "Area by unit"
     - fixed in both pages (0.746 mm2, and the engine's own row added)

The same review checked these figures and found them within budget: the 512x64 SRAM read (about 0.5 ns of slack in mode H), the 256-word SRAMs (over 2 ns), the add-compare-select loop (about 4 ns of logic in 7.76 ns), the pin counts on each edge, the port budgets (at least 3.3 ns left inside the block), the core_clk insertion delay (about 4.6 ns), the IR drop (about 0.75% at the top) and the sign-off capacity of each level. The SRAM and insertion figures are derived in :doc:`plan`, the loop in :doc:`engine_back` and the port budgets in :doc:`constraints`.

Review of release 2.0's RTL
---------------------------

The reviewer read the RTL changes from release 1.2 to the first attempt, worked
the shared registers, the clock gates and the narrowed widths through concrete
cases, and ran the unit benches, the whole top-level bench from random starts
(11 tests, seeds 1 to 6) and side-by-side runs of the register file, the
scheduler, the output arbiter and the sample steering against release 1.2's
RTL. About a third of the changed files were read in full, the rest in their
changed parts. No change alters a port, register, soft value or result word
in silicon.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 22 24

   * - Case
     - Finding
     - Severity
     - Fix
     - State
   * - RV-1
     - Each stream's symbol count and parity in smp_steer sit behind a clock gate and have an asynchronous reset. A simulation whose reset is low from power-up, with no edge, leaves them at random values, and the first mid-slot sample of a stream is then written at a random symbol or counted as a drop (11 to 19 drops and 44 to 53 stray writes over seeds 1 to 6).
     - risk (simulation only)
     - Each gate also opens while the block is held in reset, as the partition's engine gates do.
     - fixed; the unit bench smp_steer (four random starts) passes and fails on the previous RTL with random counts in every stream
   * - RV-2
     - The engine's registers shared between phases rely on rules that no assertion states: the estimator's stores into the sample window while it does not move, the correlator's registers lent to the matched filter, the filter's sums held in the estimator's sum register, the traceback's packing register lent to the symbol feed, and the output drain's words held in the 8PSK tables. Each rule holds in every case worked and every run, but a break would show only as a wrong soft value.
     - risk
     - Assertions for each rule were written and held on the engine and sequence estimator benches and 14 top-level runs.
     - fixed in release 2.1 for the RTL as it is: six assertions in the units that own the registers, disabled in reset and test mode. The window's rule is now that no estimator store meets a shift of the head, and no store into entries 11 and 12 a shift of the tail. They hold in make test-units and in sign-off's bench step on eq_part (all eleven tests of the top-level bench pass), and each fires from a mutant in a scratch copy of the RTL (``tests/assertions/fire.py``, run "Release 2.1's RTL")
   * - RV-3
     - soft_value reads the third bit of an 8PSK symbol in the same cycle as the next step's first update, with no cycle to spare, which depends on the 10-cycle step of seq_est.
     - risk
     - An assertion that no update comes while a read is pending.
     - fixed in release 2.1: the existing check on bit index 3 holds by construction and did not state the rule, so soft_value now fails when an update comes with two or three reads pending. It holds in make test-units and sign-off's bench runs, and fires in the seq_est bench with a nine-cycle 8PSK step (run "Release 2.1's RTL")
   * - RV-4
     - The estimator's filter sum, narrowed to 24 bits, holds at most about 5.26 million for inputs that the interface allows, against 8.39 million; its comment gives the worst product as 511 by 512 where it is 512 by 512.
     - minor
     - The comment is corrected.
     - fixed; the bound holds
   * - RV-5
     - The top units document still named CTX_WDATA, CTX_RDATA and LOG_RDATA as clock-gated after they moved to enables.
     - minor
     - The document is corrected.
     - fixed
   * - RV-6
     - The area plan lists four cycle-count comparators in place of eight in slot_sched, which the RTL does not do.
     - minor
     - The plan is corrected.
     - fixed

Mutants of the second attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's mutant check of the partition passes its bars after the second
attempt (90.0% caught over all modules, 95.0% in control logic), with one
survivor that the first attempt did not have: bit 4 of the matched filter's
step counter stuck at 0 in the term ``step != steps`` of ``step_next``. The
filter stops streaming in the cycle in which ``step + 1`` reaches ``steps``,
and ``step_start`` needs ``streaming``, so that term is true whenever it is
read and no test can tell the mutant from the design while ``steps`` is held
for the whole stream, as the engine holds it. It is listed as an equivalent
mutant, and the design is left as it is. In the top's check, survivor 17 (one
bit of the window's written sample inverted) escapes the top-level bench and
is caught by the engine's unit bench.

Mutants of release 2.1
^^^^^^^^^^^^^^^^^^^^^^

The assertions of release 2.1 changed the units' netlists and with them the
mutants that sign-off draws. Its check passes its bars at both levels, and
the run "Release 2.1" (Mutants) lists each survivor with what the unit
benches did with it. Two are new and alive in every bench: in the top's
control logic, channel_estimator's ``taps_write`` with ``phase == SOLVE``
stuck at 1 (94) and its ``done`` with ``arrived`` stuck at 1 (95). Both are
argued equivalent: solve_ready rises only in SOLVE, which the estimator
leaves only at a solve_ready or a new start that engine_front gives only
after the estimator's done, and in ENERGY a product is marked final only
while it is issued. Neither argument is proven, and no test kills either
mutant. The partition's new survivor, bit 2 of stream_scale's saturation
compare, is equivalent by an exhaustive check over the compare's 2^25
inputs (``tests/mutants/stream_scale_compare.py``, run "Release 2.1").

Review of release 2.1's outline
-------------------------------

A reviewer who had no part in the outline was given only the requirements and
the specification's section Outline of release 2.1, and worked its pins,
tracks, SRAM fit and arithmetic through against the kit's LEF views. The
findings below were on the first version of that section, and each is
answered in the section as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 22 24

   * - Case
     - Finding
     - Severity
     - Fix
     - State
   * - OR-1
     - The own area took away each macro with its whole halo, also where the halo lies beyond the core's edge, and counted twice the halos of the top SRAMs that lie in the upper partitions' halo. Measured as geometry, the top of the first version stood at 57.3%, not 64.4%, and the partition at 60.5%.
     - serious
     - The own area is the core less the union of the macros' halos clipped to the core, in ``flow/scripts/outline.py``, the floorplan check and the utilization check alike. The outline is derived again on it.
     - fixed; release 2.0's outline measures 60.4% and 53.7% by it and fails the check; release 2.1's outline measures 62.2% and 64.1% (run "Release 2.1")
   * - OR-2
     - The platform's default tracks put Metal2 and Metal4 0.42 um apart and Metal3 0.48 um apart, on which the 0.96, 2.4 and 2.1 um pin pitches are off the grid.
     - moderate
     - The section names the flow's own grid (0.48 um across on the vertical layers, 0.42 um up on the horizontal ones), which the floorplan sets in place of the platform's and on which every pin pitch is a whole number of tracks.
     - answered
   * - OR-3
     - Rounding the partition's height to rows moves its utilization by up to 0.8 point, not less than half a point, and the top is not rounded at all, so the band's reason did not hold.
     - moderate
     - The horizontal arm is chosen in whole rows, each worth about 2 points at the top, and the section gives both steps and the band's reason from them.
     - answered
   * - OR-4
     - The channel below the context SRAM counted the lower partitions' halo as rows.
     - moderate
     - The arm's least height counts that halo, and the channel is given beyond it (15.54 um, four rows).
     - answered
   * - OR-5
     - The section did not show that no plain channel is wider than 60 um.
     - moderate
     - Both arms hold rows, and the only plain channels are halos and the 12 um gap between the SRAM pairs. The floorplan check holds the limit on the layout.
     - answered; the floorplan check passes it on the layout of run "Release 2.1"
   * - OR-6
     - The crossing-net margin treated Metal2 as free, although the arm's cells use it.
     - minor
     - The section gives the margin with half of Metal2 taken.
     - answered
   * - OR-7
     - The south pins had no layer, and the section cited a document by its file name.
     - minor
     - Both are corrected.
     - fixed
