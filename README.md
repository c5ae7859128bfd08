# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![The routed top: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm, the top's own wiring in the cross](doc/images/eq_top_routed.png)

Release 1.2 is commit 32cfb38. A clean checkout of it, placed where sign-off finds the specification's lock folder, ran `make signoff THREADS=8 SIGNOFF_CORES=12` (87 minutes), which built both levels of release 1.0 from the RTL to GDS, applied the clock-select ECO to the routed top, and gave **SIGNOFF PASS** on the partition (29 checks passed), on release 1.0's top (30) and on the ECO's top `eq_top_eco` (31, the lock check and the [frozen] comparison with release 1.0's routed top among them), in every mode (func_h, func_n, shift) at the slow and fast corners. The project's own checks passed on both tops. The verdicts and figures are in the run "Release 1.2" and in `runs/signoff.csv`. The delivered top is `eq_top_eco`; `make handoff` writes its views, and its arc check passed.

Release 1.2 meets the targets below but three. Global routing left 1 track of overflow in the partition and 23 in the top against none (detailed routing was clean), the block holds about 204,000 cells against the estimate of 112,000, and its 8.321e6 um2 meets the outline's goal of 8.35e6 um2 but not the chip plan's 6.7 mm2, which release 2.0 takes back (see Release 2.0 below). The timed mode switch runs on the ECO's routed netlist, with sign-off's parasitics, keep every burst exact and give no pulse under 4.006 ns at either mux output and no cfg_clk_o pulse under 8.0115 ns at either corner. They pass because the simulator applies each delay in whole picoseconds: by exact delays the core_clk mux pulses would be 0.1 to 0.3 ps and cfg_clk_o's 0.1 ps (slow) under their bounds (see Known weaknesses and open items).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, every mode and corner | no negative slack, 5% OCV, 0.25 ns uncertainty | worst +0.210 ns (eq_part), +0.083 ns (eq_top_eco) | Release 1.2 |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty | worst +0.108 ns (eq_part), +0.046 ns (eq_top_eco) | Release 1.2 |
| Flat timing across the hierarchy | no negative slack | setup +0.321 ns (func_h, slow corner), hold +0.043 ns (shift, slow corner) on the ECO's top | Release 1.2 (project's flat timing, ECO) |
| Burst cycles, mode N | at most 6,500 | 6,467 | Release 1.2 (testbench, load_n run) |
| Burst cycles, mode H | at most 7,800 | 7,177 | Release 1.2 (testbench, workload run) |
| core_clk insertion | at most 5.1 ns, modes N and H within 0.2 ns; within 50 ps of release 1.0 | mean 2.822 ns (H) and 2.960 ns (N) at the slow corner, +0.005 and -0.007 ns against release 1.0; N and H 0.138 ns apart | Release 1.2 (project's clock report, ECO) |
| cfg_clk insertion | at most 5.1 ns; within 50 ps of release 1.0 | mean 3.060 ns (H) and 3.198 ns (N) at the slow corner, -0.014 and -0.025 ns | Release 1.2 (project's clock report, ECO) |
| smp_clk insertion | at most 2.8 ns; within 50 ps of release 1.0 | mean 1.944 ns (H) and 2.085 ns (N) at the slow corner, +0.029 and +0.037 ns | Release 1.2 (project's clock report, ECO) |
| cfg_clk_o latency | within 50 ps of release 1.0 | 3.272 ns (H), 3.411 ns (N), 3.163 ns (shift) at the slow corner, -0.025, -0.035 and +0.001 ns | Release 1.2 (project's clock report, ECO) |
| Skew | core_clk 0.8 ns across the block, 0.5 ns in a partition; others 0.5 ns | within the limits in every mode (every clock report item passes; table in runs/clock_insertion_eco.rst) | Release 1.2 (project's clock report, ECO) |
| Static IR drop | 1.5% per level | 0.106% (eq_part), 0.377% (eq_top_eco) with sign-off's feed over all supply pins; 1.012% at release 1.0's top fed from a 200 um bump array | Release 1.2; IR drop with a chip feed |
| DRC and LVS | clean, no waiver | clean at all three levels with the kit's main and extra rules | Release 1.2 |
| ECO's changes against release 1.0's routed top | ports, pins, outline, clock trees behind the mux outputs and placement frozen | 28 cells added, 43 removed, 9 resized, 4 moved, 101 nets rerouted; [frozen] passes, with the five cfg_clk delay cells excepted | Release 1.2 ([frozen] figures) |
| Global-route overflow | none before detailed routing | not met: 1 track (eq_part) and 23 tracks (eq_top); detailed routing clean | Outline at 64% and routing capacity of the cross |
| Cells | about 112,000 (23,000 per partition) | not met: 4 x 45,858 + 20,229 = 203,661 after synthesis | Trial synthesis and the engine count; Outline at RTL freeze (specification) |
| Engines per partition | 1 to 2 | 1 | Trial synthesis and the engine count |
| Starting utilization | 62% partition, 64% top | 62.0% and 64.4% at the floorplan | Outline at RTL freeze (specification) |
| Die area | at most 1.849e6 um2 (partition), 8.35e6 um2 (top); chip plan 1.45 mm2 and 6.7 mm2 | met against the outline's goals, not against the chip plan: 1.843e6 um2 (1636.32 x 1126.44 um), 8.321e6 um2 (3412.80 x 2438.10 um) | Release 1.2 |
| Top aspect ratio | 1.4:1 | 1.3998:1 | Outline at RTL freeze (specification) |
| Mode switch | every burst exact; no pulse at either mux output under 4.006 ns; cfg_clk_o monitor passing | RTL (patched copy): pass. ECO netlist, timed with sign-off's parasitics: pass at both corners; 16 of 16 bursts exact; core_clk mode H pulses 4.006 / 4.007 ns high / low at both corners; smp_clk 5.335 ns and over; cfg_clk_o 8.012 ns at both corners. By exact delays 4.0057 ns (slow), 4.0059 ns (fast) and 8.0114 ns (slow) | Release 1.2 (timed mode switch runs, ECO) |

## Changes from release 1.1

Release 1.1 was commit 71493a9 (run "Release 1.1"). Release 1.2 changes only the clock-select ECO's stage sizes and the cfg_clk delay cells, and CI. The partition, the RTL in rtl/, release 1.0's layout scripts and constraints and the RTL patch are unchanged, and `make layout` still rebuilds release 1.0's database.

- The ECO's stage sizes and the masters of the five delay cells at the head of the cfg_clk tree are chosen by a sizing search on sign-off's own parasitics (`make eco-size-search`, one round by `flow/eco/size_round.sh`), which sums each path's delays in whole picoseconds as the timed switch run applies them. The delay cells keep their places, and the [frozen] table excepts them. The run record "Clock-select ECO" gives the fourth attempt, its rounds and its per-stage delays.
- The timed mode switch runs now pass at both corners (core_clk 4.006 / 4.007 ns, cfg_clk_o 8.012 ns), where release 1.1 missed by 1 to 2 ps (core_clk) and 3.5 ps (cfg_clk_o, fast).
- Every insertion and the cfg_clk_o latency lie within 0.037 ns of release 1.0's figures (0.047 ns in release 1.1), and cfg_clk now starts 14 to 25 ps earlier than in release 1.0 at the slow corner.
- `make ci` also proves the ECO's routed netlist against the patched RTL and route-checks it, and runs its steps side by side in lanes sized from the machine's cores, printing each step's time (run record "CI steps side by side"). On a clean checkout it took 10 min 34 s on 15 cores.

Release 1.1 was itself an ECO on release 1.0's routed top (commit e9f0243, run "Release 1.0"). In each clock mux the integrated clock gates, the OR merge and the test mux became a guard latch and a NAND gate per branch, a NAND merge, an inverter pair, a NAND test gate and a NAND test select, and two inverters driving the tree's root; the cfg_clk select became two NAND gates, and cfg_clk_o is driven by a pair of inverters. The RTL change is the patch `eco/clock_select.patch`, applied to a copy in `build/eco/rtl`, and the ECO is the scripted stage `flow/eco/clock_select.tcl` (`make top-eco`) with its own constraints (`constraints/eq_top_eco.sdc`), sign-off configuration (`signoff/eq_top_eco.toml`), project checks (`make eco-checks`) and timed switch runs (`make eco-switch-sim-gates`).

## RTL freeze

The RTL was frozen at commit da9e8c4, and the outline with it. The outline was redrawn once, to the specification's die area goals: a partition of 1636.32 x 1126.44 um and a top of 3412.80 x 2438.10 um (1.4:1), at 62.0% and 64.4% of their own areas (see the design specification, Outline at RTL freeze). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the floorplan check holds the outline.

One RTL change followed the freeze. Seven reads in engine_front.sv, branch_psk.sv and soft_value.sv could pass the end of their arrays, which left the equivalence proof of the partition to accept any value there. Those arrays are now padded to every code of their index, an assertion holds each index within the used entries, and the proof keeps every unknown strict at both levels. In-range behaviour is unchanged (see the run "Array reads past the end").

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, the mode switch run on the RTL with its clock mux pulse check (`make switch-sim`), the ECO's RTL checks on the patched copy (`make eco-rtl-checks`: the mode switch run, the same run on a copy without the glitch guard, which must fail, and the reset runs at five random phases), the synthesis of the patched copy, sign-off's lock, design, bench, coverage and mutant checks at both levels, the layout flow at full size (both levels through detailed routing to GDS, the top on the partition's finished views, and the ECO on the routed top), the floorplan and scan checks, sign-off's early checks on both placed levels, the route check of both routed levels and of the ECO's top (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, router DRC and slack in every mode, each unless `signoff/pending` lists it) and the equivalence proof of both levels' routed netlists against the RTL and of the ECO's against the patched copy. The steps run in lanes side by side, on shares of the cores that `nproc` gives (`CI_CORES`), each with its own log in `build/ci/` and its time printed at the end. `make all` builds the levels to placement into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization, the route check), and `make pictures` draws the layouts. `make switch-sim-gates` repeats the mode switch run on the routed netlists of both levels at the slow and fast corners, timed from the last sign-off's parasitics (see the top-level testbench's document). `make eco-size-search` times the ECO's candidate stage sizes on the last sign-off's parasitics, and `flow/eco/size_round.sh` runs one sizing round from sign-off's extraction to the chosen settings (run record "Clock-select ECO").

Sign-off is `make signoff`: from a clean checkout it builds both levels of release 1.0 to GDS, applies the clock-select ECO to the routed top (`make top-eco`), patches and synthesizes the RTL copy for the ECO's equivalence proof (`make eco-rtl eco-synth`), runs `signoff run signoff/eq_part.toml --record`, `signoff run signoff/eq_top.toml --record` and `signoff run signoff/eq_top_eco.toml --record` in that order, and ends with the project's checks on release 1.0's top (`make checks`) and on the ECO's (`make eco-checks`). For release 1.2 it took 87 minutes with `THREADS=8 SIGNOFF_CORES=12`, most of it in the three sign-off runs and there in the kit's extra DRC rules, which run on one core. `make eco-switch-sim-gates` then runs the timed mode switch runs on the ECO's routed netlist from its sign-off parasitics, and `make handoff` writes the hand-off views, the top's from the ECO's database, into `build/handoff/` and checks their timing arcs (see the specification, Hand-off views). The specification's Integration chapter is the chip team's guide to the block. `signoff/pending` lists what is known to fail, with its reason. It is empty now: its one row, the project's own row for release 1.1's pulse misses, was still in the release commit and was taken out once release 1.2's timed runs passed.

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

- The burst engine is about four times its planned size (41,000 cells), so each partition holds one engine, the block has 22 SRAMs instead of 26, and about 204,000 cells against 112,000.
- The least-squares check of the best candidates covers only the GMSK, access and dummy hypotheses, because a second fit would take an 8PSK burst past its cycle limit in mode N. An 8PSK burst whose best correlation is of another hypothesis, or the reverse, keeps the wrong class (about one burst in 20 at 15 to 30 dB in the model).
- Mode N has 33 cycles to spare against its 6,500-cycle burst limit.
- Global routing still leaves 1 track (eq_part) and 23 tracks (eq_top) over capacity, one or two at each of a few gcell edges: at the top in the vertical arm about 240 um north of the crossing, which the register file's 325-bit interface to the scheduler passes, and at a few edges on the west side of the crossing and at the east end of the context SRAM; in the partition at the mouth of a buffer channel. Which of the top's cuts overflows changes with the placement. The detailed router completes both levels without a violation. Narrowing the register file's read-back path would take an RTL change (see the run "Outline at 64% and routing capacity of the cross").
- The mode switch pulse bounds pass in the timed runs, which apply each delay in whole picoseconds, by no margin: the core_clk mux gives 4.006 / 4.007 ns at both corners and cfg_clk_o 8.012 ns. By exact delays the core_clk path's fall exceeds its rise by -0.3 ps (slow) and +1.1 ps (fast), against the 0 to 1 ps that the bound leaves, and the cfg_clk_o path's by -1.6 ps (slow) against 1.5 ps, so the pulses would be 4.0057, 4.0059 and 8.0114 ns. No size set that passed in whole picoseconds kept its exact sums inside the bound after its rebuild, because a rebuild moves the exact sums by a few tenths of a picosecond (run record "Clock-select ECO").
- The sizing depends on the routes of the ECO's nets. The edit session routes all of them again on each rebuild, and between release 1.1 and 1.2 nets whose cells kept their masters moved by up to 0.38 fF. A change to the ECO script or to release 1.0's routed top must repeat the sizing rounds and the timed runs. The ECO stage gave the same layout at 6 and 8 threads.
- In the ECO each mode H NAND gate keeps the generator port's net, while its guard latch and enable flops take the output of the first buffer behind the port, since sign-off wants a buffer between a port and the registers it clocks. The latch therefore closes a buffer delay after the gate's input rises, which adds to the margin at the gate; it is the one place where a gate and its enable flop are not on the same clock net.
- The ECO's [frozen] check keeps the clock trees behind the roots but for the five cfg_clk delay cells, which take other masters in their own places; one of them, now wider, moved about 8 um to the nearest free site. Every insertion stays within 0.037 ns of release 1.0's figures, the most being smp_clk, which the ECO of release 1.2 did not change.
- Sign-off times the top with the partition's func_h views in every mode, so the shift paths through the partitions' scan pins are timed only by the project's flat timing, which reads the partition's netlist flat, and its route check, which reads the shift views (both pass).
- Sign-off's IR drop feeds each level over all its supply pins. The run "IR drop with a chip feed" feeds the top from a 200 um bump array instead and keeps both levels far below 1.5%; package resistance is not modelled.
- The equivalence proof does not check glitches on clocks and resets.
- A second mutant draw (--seed 2) at the top catches 26 of 30, exactly at the bar of 26. Two of its four survivors are equivalent, and two only move the cycle in which an engine finishes, for which the specification gives no exact count.
- The smp_clk domain sits at the west end of the horizontal arm, not at the crossing; its insertion still meets 2.8 ns.
- The partition's test_mode input reaches only the partition's assertions, which synthesis drops, so it is listed as an unread input.
- The engine clocks run during reset so that a simulation from a random start state takes the reset at a clock edge; this costs clock power while a reset is held.
- The hand-off arc check allows a view 10 ps of optimism; the top's worst arc used 8.5 ps of it (release 1.2).
- Margins are thin in places: release 1.0's top holds by 33 ps at sign-off and the ECO's by 46 ps, flat hold in shift is 28 ps on release 1.0's top and 43 ps on the ECO's, and scan_clk spreads over 0.488 ns across the block against 0.5 ns (see the run "Flow timing against sign-off").
