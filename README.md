# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![The routed top of release 2.6: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm, the top's own wiring in the cross](doc/images/eq_top_routed.png)

## Release status

**Release 2.6 is not signed off; release 1.2 (commit 32cfb38) stays the last signed-off hand-off.** Release 2.6 keeps release 2.3's RTL and release 2.4's partition, signs off against the corrected locked testbench and lays the top out again so that its global routing keeps within its listed miss (run "Release 2.6"). Sign-off ran on commit dc92f7c. The partition gives SIGNOFF OPEN with 28 checks passed, open only the die goal. The top gives SIGNOFF OPEN with 28 checks passed, open only the levels (the partition is OPEN) and the die goal: its mutant check passes with the new testbench, 28 of 30, and setup holds by 0.005 ns at the slow corner. The hand-off's arc check passes 18 of 18 views, global routing leaves 3 tracks of overflow at the top (detailed routing clean), the timed switch runs pass both corners and modes N and H lie 0.052 ns apart. Missed: scan_clk spreads 0.553 ns over the top in shift at the slow corner against 0.5 ns, so the project's checks pass 169 of 170.

| Target | Specification | Release 2.6 | Met | Run |
| --- | --- | --- | --- | --- |
| Locked testbench runs (bench, gatesim, coverage, mutants at both levels) | every run passes, mutants 85% and 70% in control logic, coverage 90% | bench 18 of 18 (top) and 14 of 14 (partition), gatesim 22 of 22 at each level, coverage passes at both; mutants 28 of 30 (top, 18 of 20 in control logic), the partition's pass | yes | Release 2.6 |
| Reset and scan runs of the locked testbench, eight seeds | every run passes | reset_core, reset_smp, reset_cfg and scan 32 of 32 | yes | Release 2.6 |
| Timed switch runs | both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.0115 ns | both corners pass, 16 bursts exact: core_clk 4.006 / 4.007 ns (slow), 4.007 / 4.006 ns (fast), cfg_clk_o 8.012 (slow) and 8.013 ns (fast) | yes | Release 2.6 |
| scan_clk spread in shift | 0.5 ns, slow and fast | 0.553 ns slow, 0.282 ns fast (release 2.5: 0.470 / 0.175); the earliest sink is a top SRAM's clock pin | no, slow | Release 2.6 |
| Modes N and H in core_clk's insertion | core_clk insertion at most 5.1 ns, modes N and H within 0.2 ns | mean insertion 2.91 ns (slow); modes 0.052 ns (slow) and 0.020 ns (fast) apart | yes | Release 2.6 |
| Global-route overflow | none at either level | 0 (eq_part), 3 tracks (eq_top, at single gcell edges beside the crossing; release 2.5: 152); detailed routing clean; the route check fails more than 0 and 5 | no, top | Release 2.6 |
| Hand-off arc check | 18 of 18 | 18 of 18, worst optimism 2.4 ps, worst pessimism 10.0 ps | yes | Release 2.6 |
| Sign-off, every mode and corner | open at most on the die goals | eq_part SIGNOFF OPEN, 28 passed, open the die goal; eq_top SIGNOFF OPEN, 28 passed, open levels and die goal | yes | Release 2.6 |
| Setup and hold | no negative slack | setup +0.184 ns (eq_part), +0.005 ns (eq_top, the scheduler's pending flags into a dispatch field, func_h slow); hold +0.063 and +0.064 ns (fast) | yes | Release 2.6 |
| Project checks | scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report | scan 32/32, reset 10/10, reset phases 15/15, equivalence 2/2, clock report 60/61, flat timing 24/24, utilization 10/10, route check 16/16 | no, the clock report's scan_clk spread | Release 2.6 |
| Top utilization at the floorplan | 64% of its own area within one point | 63.8%; partition 62.0% | yes | Release 2.6 |
| IR drop, DRC, LVS | 1.5%; clean with the extra rules | IR 0.072% and 0.965% (release 2.5: 0.435%); DRC and LVS clean at both levels | yes | Release 2.6 |
| Die | chip plan 1.45e6 and 6.7e6 um2 | 1.552e6 and 7.080e6 um2, unchanged | no (`signoff/pending`) | Release 2.6 |
| Power | typical corner, workload activity | 75.59 mW at the top, 14.89 mW per partition; burst cycles 6,196 (N) and 6,856 (H) against 6,500 and 7,349 | reported | Release 2.6 |
| CI | about 30 minutes | a clean clone of eea9167 with an empty HOME passed 13 of 13 steps in 948 s on 15 cores, beside the top's sign-off | yes | Release 2.6 |

## Changes from release 2.5

- The locked top-level testbench is copied again. Its reset and scan runs now take AXI transfers in core resets and joint core and cfg resets in a mode H handover, and sign-off's mutant check of the top catches 28 of 30 mutants, so its row left `signoff/pending`.
- The hand-off's arc check reports every register that an input reaches, since the resets' paths of least slack leave out the capture clock's latency under their `set_max_delay -ignore_clock_latency`; the views were right, and the check had missed cfg_rst_n's worst register.
- The top's rails keep the stack to TopMetal1 of one strap in eight of their net (`RAIL_STACK_STRIDE`), none in the context SRAM's channel and the nearest on both sides of it (`flow/eq_top/pdn_post.tcl`). Each stack column took four of a gcell's 33 horizontal tracks.
- Cells keep 50 um off the SRAM pins (three rows of cells in the context SRAM's channel), each SRAM is aligned to the global router's gcells (pins just under a gcell edge, width centred; 4.38 um under the partitions, a 62.06 um channel), and the vertical arm south of the crossing is open to the placer.
- Each synchronizer's first stage takes its data through a delay cell, and the sample tree's shift delay stops short of the core tree, for hold in shift.
- The route check fails a level whose global routing leaves more tracks of overflow than its bound, 0 for the partition and 5 for the top.
- The clock-select sizes are those of round r29, measured on their own layout.
- The plan's Deadline table and the integration notes' known limits are corrected (BURST_CYCLES of a one-word burst, the share of bursts taken for another class or training sequence).

## Earlier releases

**Release 1.2 (commit 32cfb38) stays the last signed-off hand-off**, with SIGNOFF PASS at every level (run "Release 1.2"). The earlier releases, with their targets, figures and changes, are described in the runs "Release 2.5", "Release 2.4", "Release 2.3", "Release 2.2", "Release 2.1", "Release 2.0", "Release 1.2", "Release 1.1" and "Release 1.0", which the run table lists. The RTL freeze before release 1.0, with the outline and the one RTL change that followed it, is described in run "Release 1.0", RTL freeze.

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, the mode switch run on the RTL with its clock mux pulse check and the copy without the glitch guard that must fail (`make switch-sim`), the reset runs at five random phases (`make reset-phases`), the mode H to N switch with full-length slots (`make switch-long-sim`) and the east port wait run (`make port-wait-sim`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the layout flow at full size (both levels to GDS, the top on the partition's finished views, with the clock-select sizing as its last stage), the floorplan and scan checks, sign-off's early checks on both placed levels, the route check of both routed levels (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, global-route overflow, router DRC and slack in every mode) and the equivalence proof of both routed netlists against the RTL. The steps run in lanes side by side, on shares of the cores that `nproc` gives (`CI_CORES`), each with its own log in `build/ci/` and its time printed at the end. A clean clone of commit eea9167 (release 2.6) with an empty HOME passed 13 of 13 steps in 948 s on the chip machine's 15 cores, beside the top's sign-off; with `CI_CORES=4` a clone of release 2.4 took 3,568 s, most of it in the mutant checks. `make all` builds the levels to placement into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization, the route check), `make area-by-unit` gives cells, area and flops per unit, and `make pictures` draws the layouts. `make switch-sim-gates` repeats the mode switch run on the routed netlists of both levels at the slow and fast corners, timed from the last sign-off's parasitics.

Sign-off is `make signoff`: from a clean checkout it builds both levels to GDS, runs `signoff run signoff/eq_part.toml --record` and `signoff run signoff/eq_top.toml --record` in that order, and ends with the project's checks (`make checks`). `make handoff` writes the hand-off views into `build/handoff/` and checks their timing arcs. `signoff/pending` lists what is known to fail, with its reason: the die goals after three attempts. The project's checks count a miss that `signoff/pending` lists as open, and fail a listed item that passes. `make switch-sim-gates` needs sign-off's parasitics of both levels in `build/signoff/`. Run one make at a time in a build folder: two makes side by side rewrite the same stage keys and stop (run "Release 2.1", Run). The specification's Integration chapter describes release 1.2's delivered top, with release 2.1's pin tables.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generators |
| tests/ | unit testbenches, the model's self-test, generated cases (tests/cases/) |
| constraints/ | SDC of each level, by mode |
| flow/ | floorplan, pins, macros, power grid, scan and placement scripts, flow settings |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | the specification, starting at its index, and the review table |
| runs/ | the run table and run records |

## Known weaknesses and open items

- The die goals are missed after three attempts, by 7.0% (partition, 1.552e6 um2 against 1.45e6) and 5.7% (top, 7.080e6 against 6.7e6). The partition's cells take 0.536 mm2 against the 0.471 mm2 that 62% of a 1.45 mm2 partition holds beside its macros. The engine's remaining area is logic that every phase uses; its four multipliers bind the 8PSK step at 12 cycles, so no per-step or per-offset cost can be paid, and no register array of the partition pays for a macro of the kit (the specification's area plan).
- The RTL mends of release 2.2 leave residual hazards that the zero-delay unit benches cannot show, each argued rather than simulated (run "Release 2.2's RTL", What stays open): the SRAM pin registers still sample logic that the core reset clears without an edge at the one edge where the clear arrives; a short sample reset that discards three or more unread words can drop and count one new sample; the list of bursts in flight is sized by argument, not by an assertion.
- The select clear of a joint core and cfg reset waits 96 ns at least against at most 71 ns of handover, a margin of two smp_clk_n periods that shrinks if core_clk_n runs faster or the sample clocks slower. A joint reset shorter than 96 ns acts as a core reset alone. At power-up the clear may fall once before its chain first fills, and the muxes then settle by about 177 ns, inside the 200 ns reset. The unit bench closes the readys at the second cfg_clk edge, so a variant without the `front_up` gate, which closes them at the third, would pass it too (run "Release 2.3's RTL", What stays open).
- The top's figures for global routing and for scan_clk's spread in shift rest on this placement as much as on its settings. Among the trials of release 2.6, centring the SRAMs or keeping one soft blockage moved the overflow between 3 and 408 tracks; the released layout leaves 3 (run "Release 2.6", Global routing). scan_clk spreads 0.553 ns in shift at the slow corner against 0.5 ns, from a top SRAM's clock pin at 2.573 ns to a flop at 3.126 ns (the flops alone spread 0.458 ns); release 2.5's layout gave 0.470 ns. The cause was not traced further, and no layout of this release mends it.
- Setup at the top holds by 0.005 ns at sign-off's slow corner in func_h, from the scheduler's pending flags into a dispatch field (`u_slot_sched.pending[10]` to `u_slot_sched.g_dispatch[1].fields[27]`), where the route check on the flow's own extraction reads +0.329 ns for the worst path; release 2.5 kept +0.329 ns at sign-off. The path was not analysed further (run "Release 2.6").
- The timed mode switch runs pass both corners with 1 ps of room or less: the bound on core_clk's fall minus rise is 0 to 1 ps in the simulator's whole picoseconds, and cfg_clk_o's -1 to 1 ps; the released sizes give 0 / 0 ps and -1 / 0 ps (slow / fast). Measured on their own layouts, sets of a sizing round move by 2 to 4 ps from their prediction, and of 42 sets of rounds r26 to r29 measured on this release's layouts, 2 passed. Any change of the top's layout needs a new sizing round, measured on its own layout (run "Release 2.6", Clock select).
- The pulse bound of 4.006 ns is the high phase of the locked testbench's own mode H generator at its 1 ps resolution, 0.4 ps under half a 124.8 MHz period (4.00641 ns); no mux output can be held above its source (finding AP-8).
- The locked testbench's east checker counts 59,616 cycles from a burst's marked slot start, which at a switch lies 768 cycles into the slot, so it judges the last mode H slot's bursts 768 cycles late (finding AP-3). The design's own late check (LATE_COUNT) counts from the slot's real start since release 2.1.
- The units that release 2.3 changed (clk_ctrl, axi_front, axi_regs, slot_sched, mode_ctrl) have no equivalence proof against release 2.2; they change their behaviour on purpose, except mode_ctrl's subtraction, which was checked against a - b over 4.4 million pairs. The project's equivalence check proves the routed netlist equal to the RTL.
- The equivalence proofs of the units changed for release 2.1 (`tests/equiv/changed_units.sh`) and the script that fires each new assertion on a mutant (`tests/assertions/fire.py`) were run for release 2.1's RTL and are not part of CI; slot_sched and eq_top, which the deadline change touches, have no equivalence proof against release 2.0. The units that release 2.2 changes (slot_sched, out_arb, mode_ctrl, clk_ctrl, axi_front, axi_regs, smp_fifo) change their behaviour on purpose and have no proof against release 2.1; the project's equivalence check proves the routed netlist equal to release 2.2's RTL.
- Sign-off's rtl check of the gated partition notes that some compare points rest on random cycles rather than a proof.
- The equivalence checker gave no answer on the top's register file and scheduler together, or on the whole top against release 1.2 with the shallower FIFO; a random co-simulation of the register path (4 seeds of 200,000 cycles) found no difference. The second attempt's units change their port behaviour on purpose and have no equivalence proof against release 1.2.
- The least-squares check of the best candidates covers only the GMSK, access and dummy hypotheses, because a second fit would take an 8PSK burst past its cycle limit in mode N. An 8PSK burst whose best correlation is of another hypothesis, or the reverse, keeps the wrong class (about one burst in 20 at 15 to 30 dB in the model).
- The 8PSK step of the sequence estimator takes ten cycles and relies on the front end's pace of 12 cycles a step.
- Sign-off times the top with the partition's func_h views in every mode, so the shift paths through the partitions' scan pins are timed only by the project's flat timing and its route check.
- Sign-off's IR drop feeds each level over all its supply pins; package resistance is not modelled.
- The equivalence proof does not check glitches on clocks and resets.
- The partition's test_mode input reaches only the partition's assertions, which synthesis drops, so it is listed as an unread input.
- The engine clocks and the sample steering's stream gates run during reset so that a simulation from a random start state takes the reset at a clock edge; this costs clock power while a reset is held.
- Not made: two engines per partition.
