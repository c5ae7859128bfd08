# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![The routed top: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm, the top's own wiring in the cross](doc/images/eq_top_routed.png)

Release 1.0 is commit e9f0243. A clean checkout of it ran `make signoff` (58.5 minutes on 7 layout threads and 12 sign-off cores), which built both levels from the RTL to GDS and gave **SIGNOFF PASS** on the partition (29 checks) and on the top (30 checks, the partition's verdict among them) in every mode (func_h, func_n, shift) at the slow and fast corners, and the project's own checks passed. The verdicts and figures are in the run "Release 1.0" and in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, every mode and corner | no negative slack, 5% OCV, 0.25 ns uncertainty | worst +0.210 ns (eq_part), +0.053 ns (eq_top) | Release 1.0 |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty | worst +0.108 ns (eq_part), +0.033 ns (eq_top) | Release 1.0 |
| Flat timing across the hierarchy | no negative slack | setup +0.321 ns (func_h, slow corner), hold +0.028 ns (shift, slow corner) | Release 1.0 (project's flat timing) |
| Burst cycles, mode N | at most 6,500 | 6,467 | Release 1.0 (testbench, load_n run) |
| Burst cycles, mode H | at most 7,800 | 7,177 | Release 1.0 (testbench, workload run) |
| core_clk insertion | at most 5.1 ns, modes N and H within 0.2 ns | 2.559 to 3.047 ns at the slow corner (func_h), N and H 0.150 ns apart | Release 1.0 (project's clock report) |
| cfg_clk insertion | at most 5.1 ns | 3.066 to 3.083 ns at the slow corner | Release 1.0 (project's clock report) |
| smp_clk insertion | at most 2.8 ns | 1.867 to 1.952 ns at the slow corner | Release 1.0 (project's clock report) |
| Skew | core_clk 0.8 ns across the block, 0.5 ns in a partition; others 0.5 ns | core_clk 0.488 ns across the block, 0.418 ns in each partition; cfg_clk 0.017 ns; smp_clk 0.084 ns; scan_clk in shift 0.488 ns (slow corner) | Release 1.0 (project's clock report) |
| Static IR drop | 1.5% per level | 0.106% (eq_part), 0.638% (eq_top) with sign-off's feed over all supply pins; 1.012% at the top fed from a 200 um bump array | Release 1.0; IR drop with a chip feed |
| DRC and LVS | clean, no waiver | clean at both levels with the kit's main and extra rules | Release 1.0 |
| Global-route overflow | none before detailed routing | 1 track (eq_part) and 23 tracks (eq_top); detailed routing clean | Outline at 64% and routing capacity of the cross |
| Cells | about 112,000 (23,000 per partition) | 4 x 45,858 + 20,229 = 203,661 after synthesis | Trial synthesis and the engine count; Outline at RTL freeze (specification) |
| Engines per partition | 1 to 2 | 1 | Trial synthesis and the engine count |
| Starting utilization | 62% partition, 64% top | 62.0% and 64.4% at the floorplan | Outline at RTL freeze (specification) |
| Die area | at most 1.849e6 um2 (partition), 8.35e6 um2 (top) | 1.843e6 um2 (1636.32 x 1126.44 um), 8.321e6 um2 (3412.80 x 2438.10 um) | Release 1.0 |
| Top aspect ratio | 1.4:1 | 1.3998:1 | Outline at RTL freeze (specification) |
| Mode switch | every burst exact; no mux output pulse under 4.006 ns | RTL: pass, shortest pulses 4.006 and 4.007 ns; routed netlists: every burst exact, shortest core_clk low pulse 3.942 ns (slow) and 3.982 ns (fast), a miss | Mode switch runs |

## RTL freeze

The RTL was frozen at commit da9e8c4, and the outline with it. The outline was redrawn once, to the specification's die area goals: a partition of 1636.32 x 1126.44 um and a top of 3412.80 x 2438.10 um (1.4:1), at 62.0% and 64.4% of their own areas (see the design specification, Outline at RTL freeze). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the floorplan check holds the outline.

One RTL change followed the freeze. Seven reads in engine_front.sv, branch_psk.sv and soft_value.sv could pass the end of their arrays, which left the equivalence proof of the partition to accept any value there. Those arrays are now padded to every code of their index, an assertion holds each index within the used entries, and the proof keeps every unknown strict at both levels. In-range behaviour is unchanged (see the run "Array reads past the end").

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, the mode switch run on the RTL with its clock mux pulse check (`make switch-sim`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the layout flow at full size (both levels through detailed routing to GDS, the top on the partition's finished views), the floorplan and scan checks, sign-off's early checks on both placed levels, the route check of both routed levels (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, router DRC and slack in every mode, each unless `signoff/pending` lists it) and the equivalence proof of both levels' routed netlists against the RTL. `make all` builds the levels to placement into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization, the route check), and `make pictures` draws the layouts. `make switch-sim-gates` repeats the mode switch run on the routed netlists of both levels at the slow and fast corners, timed from the last sign-off's parasitics (see the top-level testbench's document).

Sign-off is `make signoff`: from a clean checkout it builds both levels to GDS, runs `signoff run signoff/eq_part.toml --record` and then `signoff run signoff/eq_top.toml --record`, and ends with `make checks`. For release 1.0 it took 58.5 minutes with `THREADS=7 SIGNOFF_CORES=12`: 4 minutes of layout, 26 minutes for the partition's sign-off and 24 minutes for the top's, most of it in the kit's extra DRC rules, which run on one core. `make handoff` then writes the hand-off views of both levels into `build/handoff/` and checks their timing arcs (see the specification, Hand-off views), and the specification's Integration chapter is the chip team's guide to the block. `signoff/pending` lists what is known to fail, with its reason; it is empty.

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
- The timed mode switch runs on the routed netlists miss the 4.006 ns pulse bound at both corners. Every mode H low pulse at the core_clk mux output is 3.942 ns (slow) or 3.982 ns (fast), because the clock path rises faster than it falls. No pulse is cut at a switch, and all bursts are exact (see the mode switch runs). The bound leaves no room for duty-cycle distortion, and the specification has not been changed.
- Sign-off times the top with the partition's func_h views in every mode, so the shift paths through the partitions' scan pins are timed only by the project's flat timing, which reads the partition's netlist flat, and its route check, which reads the shift views (both pass).
- Sign-off's IR drop feeds each level over all its supply pins. The run "IR drop with a chip feed" feeds the top from a 200 um bump array instead and keeps both levels far below 1.5%; package resistance is not modelled.
- The equivalence proof does not check glitches on clocks and resets.
- A second mutant draw (--seed 2) at the top catches 26 of 30, exactly at the bar of 26. Two of its four survivors are equivalent, and two only move the cycle in which an engine finishes, for which the specification gives no exact count.
- The smp_clk domain sits at the west end of the horizontal arm, not at the crossing; its insertion still meets 2.8 ns.
- The partition's test_mode input reaches only the partition's assertions, which synthesis drops, so it is listed as an unread input.
- The engine clocks run during reset so that a simulation from a random start state takes the reset at a clock edge; this costs clock power while a reset is held.
- The hand-off arc check allows a view 10 ps of optimism; the top's worst arc used 8.8 ps of it.
- Margins are thin in places: the top's hold slack at sign-off is 33 ps, flat hold in shift 28 ps, and scan_clk spreads over 0.488 ns across the block against 0.5 ns (see the run "Flow timing against sign-off").
