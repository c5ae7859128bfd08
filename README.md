# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![eq_top after placement: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm](doc/images/eq_top_placed.png)

Both levels are **signed off**. `signoff run` passes on the partition (28 checks) and on the top (30 checks, the partition's verdict among them) in every mode (func_h, func_n, shift) at the slow and fast corners, on the routed layouts of the frozen RTL, and the figures of both runs are recorded in `runs/signoff.csv`. The items below that sign-off does not judge were measured by the project's own checks, and the open items at the end remain.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, every mode and corner | no negative slack, 5% OCV, 0.25 ns uncertainty | worst +0.348 ns (eq_part), +0.513 ns (eq_top) | Sign-off of the frozen design |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty | worst +0.087 ns (eq_part), +0.065 ns (eq_top) | Sign-off of the frozen design |
| Flat timing across the hierarchy | no negative slack | setup +0.472 ns (func_h, slow corner), hold +0.074 ns (shift, fast corner) | Sign-off of the frozen design (project's flat timing) |
| Burst cycles, mode N | at most 6,500 | 6,467 | Sign-off of the frozen design (testbench, load_n run) |
| Burst cycles, mode H | at most 7,800 | 7,177 | Sign-off of the frozen design (testbench, workload run) |
| core_clk insertion | at most 5.1 ns, modes N and H within 0.2 ns | 2.20 to 2.72 ns at the slow corner, N and H 0.15 ns apart | Sign-off of the frozen design (project's clock report) |
| cfg_clk insertion | at most 5.1 ns | 2.42 to 2.61 ns at the slow corner, 0.04 ns from the top's core registers at the tree step | Sign-off of the frozen design (project's clock report) |
| smp_clk insertion | at most 2.8 ns | 1.48 to 1.70 ns at the slow corner | Sign-off of the frozen design (project's clock report) |
| Skew | core_clk 0.8 ns across the block, 0.5 ns in a partition; others 0.5 ns | core_clk 0.374 ns across the block, 0.372 ns in each partition; cfg_clk 0.042 ns; smp_clk 0.093 ns; scan_clk in shift 0.374 ns | Sign-off of the frozen design (project's clock report) |
| Static IR drop | 1.5% per level | 0.035% (eq_part), 0.42% (eq_top), with the grid fed over all its top straps | Sign-off of the frozen design |
| DRC and LVS | clean, no waiver | clean at both levels (the top without the kit's extra rules) | Sign-off of the frozen design |
| Global-route overflow | none before detailed routing | 2 tracks (eq_part), 34 tracks (eq_top); detailed routing clean | Routing without overflow |
| Cells | about 112,000 (23,000 per partition) | 4 x 46,044 + 20,229 = 204,405 after synthesis | Trial synthesis and the engine count; Outline at RTL freeze (specification) |
| Engines per partition | 1 to 2 | 1 | Trial synthesis and the engine count |
| Starting utilization | 62% partition, 64% top | 62.3% and 59.7% at the floorplan | Outline at RTL freeze (specification) |
| Top aspect ratio | 1.4:1 | 1.3998:1, top 3423.36 x 2445.66 um, partition 1641.6 x 1122.66 um | Outline at RTL freeze (specification) |

## RTL freeze

The RTL is frozen at commit da9e8c4, and the outline with it: a partition of 1641.6 x 1122.66 um and a top of 3423.36 x 2445.66 um (1.4:1), derived from the frozen netlists' areas in the design specification (Outline at RTL freeze). The partition starts at 62.3% and the top at 59.7% of its own area; the top's 64% would need a 120 um vertical arm, which the arm's routing does not leave room for. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the floorplan check holds the outline.

One RTL change followed the freeze. Seven reads in engine_front.sv, branch_psk.sv and soft_value.sv could pass the end of their arrays, which left the equivalence proof of the partition to accept any value there. Those arrays are now padded to every code of their index, an assertion holds each index within the used entries, and the proof keeps every unknown strict at both levels. In-range behaviour is unchanged. The layouts and the figures above are those of the frozen RTL until both levels are rebuilt and signed off again.

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, the mode switch run on the RTL with its clock mux pulse check (`make switch-sim`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the layout flow at full size (both levels through detailed routing to GDS, the top on the partition's finished views), the floorplan and scan checks, sign-off's early checks on both placed levels, the route check of both routed levels (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, router DRC and slack in every mode, each unless `signoff/pending` lists it) and the equivalence proof of both levels' routed netlists against the RTL. `make all` builds the levels to placement into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization, the route check), and `make pictures` draws the layouts. `make switch-sim-gates` repeats the mode switch run on the routed netlists of both levels at the slow and fast corners, timed from the last sign-off's parasitics (see the top-level testbench's document).

Sign-off itself is `signoff run signoff/eq_part.toml --record`, then `signoff run signoff/eq_top.toml --record`, on a build of `make layout`; on 12 cores the partition's run took 40 minutes and the top's 19. `signoff/pending` lists what is known to fail, with its reason.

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
- The top starts at 59.7% utilization against its 64% target (see RTL freeze).
- The least-squares check of the best candidates covers only the GMSK, access and dummy hypotheses, because a second fit would take an 8PSK burst past its cycle limit in mode N. An 8PSK burst whose best correlation is of another hypothesis, or the reverse, keeps the wrong class (about one burst in 20 at 15 to 30 dB in the model).
- Mode N has 33 cycles to spare against its 6,500-cycle burst limit.
- Global routing leaves 2 tracks over capacity in the partition and 34 at the top, one or two at each of a few dozen gcell edges along the north control region and north of the crossing; the detailed router completes both levels without a violation.
- The top's DRC runs the kit's main deck only; the extra rules, which run on one core, were run on the partition alone.
- Sign-off times the top with the partition's func_h views in every mode, so the shift paths through the partitions' scan pins are timed only by the project's flat timing, which reads the partition's netlist flat, and its route check, which reads the shift views (both pass).
- The IR drop is computed with the grid fed over all its top straps, not from the real feed points.
- The equivalence proof does not check glitches on clocks and resets.
- A second mutant draw (--seed 2) at the top catches 26 of 30, exactly at the bar of 26. Two of its four survivors are equivalent, and two only move the cycle in which an engine finishes, for which the specification gives no exact count.
- The smp_clk domain sits at the west end of the horizontal arm, not at the crossing; its insertion still meets 2.8 ns.
- The partition's test_mode input reaches only the partition's assertions, which synthesis drops, so it is listed as an unread input.
- The timed mode switch runs on the routed netlists fail the 4.006 ns pulse bound at both corners. Every mode H low pulse at the core_clk mux output is 3.936 ns (slow) or 3.980 ns (fast), because the mux path rises faster than it falls, and cfg_clk_o pulses of 8.011 ns fall below 8.012 ns. No pulse is cut at a switch, and all bursts are exact (see the mode switch run record). The bound leaves no room for duty-cycle distortion, and the specification has not been changed.
- The engine clocks run during reset so that a simulation from a random start state takes the reset at a clock edge; this costs clock power while a reset is held.
