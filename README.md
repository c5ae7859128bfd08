# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![The routed top of release 2.5: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm, the top's own wiring in the cross](doc/images/eq_top_routed.png)

## Release status

**Release 2.5 is not signed off; release 1.2 (commit 32cfb38) stays the last signed-off hand-off.** Release 2.5 keeps release 2.3's RTL and release 2.4's partition, and lays the top out again to mend the two faults of release 2.4's top sign-off (run "Release 2.5"). Sign-off ran on commit c432263. The partition gives SIGNOFF OPEN with 28 checks passed, open only the die goal. The top gives SIGNOFF OPEN with 27 checks passed: its DRC passes now that the SRAMs sit 2.4 um under the partitions above, all of it PWell between the two NWells (rule NW.b1 wants 1.8 um), and its electrical check passes 28 of 28, since the hold repair after routing no longer makes the port buffers weaker. Open are the top's mutant check (25 of 30 against 26, the locked testbench cannot reach two survivors of release 2.3's logic), the levels and the die goals, each listed in `signoff/pending`. The timed switch runs pass both corners, the project's checks pass 168 of 168, scan_clk spreads 0.470 ns in shift and modes N and H lie 0.053 ns apart. Missed besides: global routing leaves 152 tracks of overflow (detailed routing is clean), and the hand-off's arc check passes 14 of 18 views.

| Target | Specification | Release 2.5 | Met | Run |
| --- | --- | --- | --- | --- |
| Locked testbench runs (bench, gatesim, coverage, mutants at both levels) | every run passes, mutants 26 of 30 and 14 of 20, coverage 90% | bench 18 of 18 (top) and 14 of 14 (partition), gatesim 22 of 22 at each level, coverage passes at both; mutants pass at the partition, top 25 of 30 (`signoff/pending`) | no, the top's mutants | Release 2.5 |
| Timed switch runs | both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.0115 ns | both corners pass, 16 bursts exact: core_clk 4.007 / 4.006 ns (slow), 4.006 / 4.007 ns (fast), cfg_clk_o 8.012 (slow) and 8.013 ns (fast) | yes | Release 2.5 |
| scan_clk spread in shift | 0.5 ns, slow and fast | 0.470 ns slow, 0.175 ns fast (release 2.4: 0.385 / 0.160) | yes | Release 2.5 |
| Modes N and H in core_clk's insertion | core_clk insertion at most 5.1 ns, modes N and H within 0.2 ns | mean insertion 3.15 ns (slow); modes 0.053 ns (slow) and 0.021 ns (fast) apart | yes | Release 2.5 |
| Global-route overflow | none at either level | 0 (eq_part), 152 tracks (eq_top, along the context SRAM's channel and the south-west partition's north edge; release 2.4: 5); detailed routing clean | no, top | Release 2.5 |
| Hand-off arc check | 18 of 18 | 14 of 18: the top's typical and fast views of func_h and func_n read cfg_rst_n's setup arc 0.066 to 0.088 ns more pessimistic than the flat timing, against 0.05 ns; worst optimism 1.9 ps | no | Release 2.5 |
| Sign-off, every mode and corner | open at most on the die goals | eq_part SIGNOFF OPEN, 28 passed, open the die goal; eq_top SIGNOFF OPEN, 27 passed, open mutants, levels and die goal | no, the top's mutants | Release 2.5 |
| Setup and hold | no negative slack | setup +0.184 ns (eq_part), +0.329 ns (eq_top); hold +0.063 and +0.024 ns (fast) | yes | Release 2.5 |
| Project checks | scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report | scan 32/32, reset 10/10, reset phases 15/15, equivalence 2/2, clock report 61/61, flat timing 24/24, utilization 10/10, route check 14/14 | yes | Release 2.5 |
| Top utilization at the floorplan | 64% of its own area within one point | 63.6%; partition 62.0% | yes | Release 2.5 |
| IR drop, DRC, LVS | 1.5%; clean with the extra rules | IR 0.072% and 0.435%; DRC and LVS clean at both levels | yes | Release 2.5 |
| Die | chip plan 1.45e6 and 6.7e6 um2 | 1.552e6 and 7.080e6 um2, unchanged | no (`signoff/pending`) | Release 2.5 |
| Power | typical corner, workload activity | 75.48 mW at the top, 14.89 mW per partition; burst cycles 6,196 (N) and 6,856 (H) against 6,500 and 7,349 | reported | Release 2.5 |
| CI | about 30 minutes | a clean clone of 67ed7a9 with an empty HOME passed 13 of 13 steps in 936 s on 15 cores, beside a trial's hand-off and slack runs | yes | Release 2.5 |

## Changes from release 2.4

- The top's SRAMs sit 2.4 um under the partitions above (1 um before), which clears rule NW.b1 along their north edges; their pin channel is 64.04 um.
- The route repair keeps the size of every buffer and delay cell on a port of the top during its hold pass (`ROUTED_HOLD_KEEP_PORT_BUFFERS`), so that hold is mended with delay cells and no port buffer breaks the slow corner's capacitance limit.
- The top's clock tree is built on laypnr's estimates from the slow extraction rules (`flow/eq_top/cts_pre.tcl`), each partition's clock pin takes a lag of 0.15 ns (one buffer each), and in the flow's mode the scan inputs' hold minimum is -0.25 ns, as the west inputs' is, so that hold repair pads them for shift.
- The clock-select sizes are those of round r25 on this layout, measured on their own layout.

## Earlier releases

**Release 1.2 (commit 32cfb38) stays the last signed-off hand-off**, with SIGNOFF PASS at every level (run "Release 1.2"). The earlier releases, with their targets, figures and changes, are described in the runs "Release 2.4", "Release 2.3", "Release 2.2", "Release 2.1", "Release 2.0", "Release 1.2", "Release 1.1" and "Release 1.0", which the run table lists. The RTL freeze before release 1.0, with the outline and the one RTL change that followed it, is described in run "Release 1.0", RTL freeze.

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, the mode switch run on the RTL with its clock mux pulse check and the copy without the glitch guard that must fail (`make switch-sim`), the reset runs at five random phases (`make reset-phases`), the mode H to N switch with full-length slots (`make switch-long-sim`) and the east port wait run (`make port-wait-sim`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the layout flow at full size (both levels to GDS, the top on the partition's finished views, with the clock-select sizing as its last stage), the floorplan and scan checks, sign-off's early checks on both placed levels, the route check of both routed levels (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, router DRC and slack in every mode) and the equivalence proof of both routed netlists against the RTL. The steps run in lanes side by side, on shares of the cores that `nproc` gives (`CI_CORES`), each with its own log in `build/ci/` and its time printed at the end. A clean clone of commit 67ed7a9 (release 2.5) with an empty HOME passed 13 of 13 steps in 936 s on the chip machine's 15 cores, beside other runs; with `CI_CORES=4` a clone of release 2.4 took 3,568 s, most of it in the mutant checks. `make all` builds the levels to placement into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization, the route check), `make area-by-unit` gives cells, area and flops per unit, and `make pictures` draws the layouts. `make switch-sim-gates` repeats the mode switch run on the routed netlists of both levels at the slow and fast corners, timed from the last sign-off's parasitics.

Sign-off is `make signoff`: from a clean checkout it builds both levels to GDS, runs `signoff run signoff/eq_part.toml --record` and `signoff run signoff/eq_top.toml --record` in that order, and ends with the project's checks (`make checks`). `make handoff` writes the hand-off views into `build/handoff/` and checks their timing arcs. `signoff/pending` lists what is known to fail, with its reason: the die goals after three attempts, and the top's mutant check, whose draw the locked testbench catches 25 of 30 against 26. The project's checks count a miss that `signoff/pending` lists as open, and fail a listed item that passes. `make switch-sim-gates` needs sign-off's parasitics of both levels in `build/signoff/`. Run one make at a time in a build folder: two makes side by side rewrite the same stage keys and stop (run "Release 2.1", Run). The specification's Integration chapter describes release 1.2's delivered top, with release 2.1's pin tables.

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
- The top's mutant check catches 25 of 30 mutants on the locked testbench against 26, and stays open in `signoff/pending`. Two survivors are in logic that acts only under a joint core and cfg reset after power-up (the select clear's synchronizer) or under an AXI transfer taken in a core reset (the read cut), which the locked testbench never makes; the top-unit benches fail on both (`tests/top_units/top_survivors.sh`). The others are release 2.2's: the sample FIFO's store without reset, argued equivalent, and the traceback and sample window mutants, which runs of other tests and seeds did not catch either (run "Release 2.4", Locked testbench).
- The layout's figures for global routing and for scan_clk's spread in shift rest on this placement as much as on its settings. Among the trials of release 2.4, small changes of the SRAM gap, the density or the pin halo moved the overflow between 4 and 422 tracks (run "Release 2.4", Layout); on release 2.5's layout global routing leaves 152 tracks of overflow along the context SRAM's channel, whose detailed routing is clean, and no trial of release 2.5 aimed at it. scan_clk spreads 0.470 ns in shift at the slow corner, 30 ps inside its limit, and shift hold keeps +0.024 ns at the fast corner (run "Release 2.5").
- The hand-off's arc check fails four of the top's 18 views on one arc: cfg_rst_n's setup arc at the typical and fast corners of func_h and func_n reads 0.066 to 0.088 ns more pessimistic than the flat timing, against 0.05 ns. The arc runs through a hold delay cell that the repair after the clock tree put between the port and its buffer; why the views read it longer was not traced, and a trial that kept the port wires free of new cells from global routing on made it worse (run "Release 2.5", What stays open).
- The timed mode switch runs pass both corners with 1 ps of room or less: the bound on core_clk's fall minus rise is 0 to 1 ps in the simulator's whole picoseconds, and the released sizes give +1 ps (slow) and 0 ps (fast). Any change of the top's layout needs a new sizing round, measured on its own layout (run "Release 2.5", Clock select).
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
