# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![eq_top after placement: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm](doc/images/eq_top_placed.png)

The design is **not signed off**. Both levels are routed to GDS at full size and have had a whole sign-off run, on the RTL before its last three changes (the sample reader's registered flags, the reset synchronizers' output and the reset-gated assertions). The partition passed every design check and failed only the record of its figures, which needs one more whole run. The top failed gate-level simulation (RTL assertions that fire from random start states), equivalence at the partitions' scan inputs, and the checks that follow from the partition's verdict.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, every mode and corner | no negative slack, 5% OCV, 0.25 ns uncertainty | worst +0.119 ns (eq_part), +1.023 ns (eq_top), func_h at the slow corner | Partition and Top: sign-off of the routed layout |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty | worst +0.084 ns (eq_part), +0.050 ns (eq_top), fast corner | Partition and Top: sign-off of the routed layout |
| Burst cycles, mode N | at most 6,500 | 6,462 | top-level testbench, load_n run |
| Burst cycles, mode H | at most 7,800 | 7,196 | top-level testbench, workload run |
| core_clk insertion | at most 5.1 ns, modes N and H within 0.2 ns | 2.28 to 2.83 ns, N and H 0.03 ns apart | Partition and Top: sign-off of the routed layout |
| cfg_clk insertion | at most 5.1 ns | 2.99 to 3.33 ns | Partition and Top: sign-off of the routed layout |
| smp_clk insertion | at most 2.8 ns | 1.61 to 1.86 ns | Partition and Top: sign-off of the routed layout |
| Skew | core_clk 0.8 ns across the block, 0.5 ns in a partition; others 0.5 ns | core_clk about 0.55 ns across the block, 0.48 ns in the partition; smp_clk 0.26 ns; scan_clk in shift 0.588 ns (missed) | Partition and Top: sign-off of the routed layout; the project's clock report |
| Static IR drop | 1.5% per level | 0.05% (eq_part), 0.28% (eq_top), with the grid fed over all its top straps | Partition and Top: sign-off of the routed layout |
| DRC and LVS | clean, no waiver | clean at both levels (the top without the kit's extra rules) | Partition and Top: sign-off of the routed layout |
| Cells | about 112,000 (23,000 per partition) | 4 x 45,819 + 20,900 = 204,176 after synthesis | Trial synthesis and the engine count; Partition: congestion in the buffer channels |
| Engines per partition | 1 to 2 | 1 | Trial synthesis and the engine count |
| Starting utilization | 62% partition, 64% top | 62.0% and 59.7% at floorplan | Partition and Top: sign-off of the routed layout |
| Top aspect ratio | 1.4:1 | 1.40:1, partition 1,641.6 x 1,122.66 um | Partition and Top: sign-off of the routed layout |

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, sign-off's lock, design, bench and mutant checks at both levels, the layout flow at full size (the partition through routing, since the top floorplans on its finished views, and the top to placement), the floorplan and scan checks, and sign-off's early checks on both placed levels. `make all` builds that into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization), and `make pictures` draws the layouts.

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
- Mode N has 38 cycles to spare against its 6,500-cycle burst limit.
- Gate-level simulation at the top fails. The partition's assertions now hold off during reset, but a trial on the current top netlist still fails: the scan run trips the sample reader's assertion in test mode, and from one start state an empty header leaves the east port 17 cycles after time 0.
- Sign-off's equivalence at the top finds the partitions' scan inputs rewired by the top's chains, which its scan entry cannot yet describe.
- Neither level has a recorded figure set (runs/signoff.csv), so sign-off's record check fails at both, and the top's levels check follows the partition's verdict.
- The top's global route still overflows by 2,399 tracks in the vertical arm north of the crossing; detailed routing closes it without violation.
- In shift mode the top's scan_clk skew is 0.588 ns against 0.5 ns, and cfg_clk arrives up to 0.57 ns after core_clk at the top's registers against the planned 0.3 ns.
- The IR drop is computed with the grid fed over all its top straps, not from the real feed points.
- The project's own equivalence check proves the top but gives no answer on the partition's netlist of the current RTL.
- A second mutant draw at the top catches 23 of 30, below the bar of 26; the survivors sit deep in the sequence estimator.
- The smp_clk domain sits at the west end of the horizontal arm, not at the crossing; its insertion still meets 2.8 ns.
- The partition's test_mode input is not read inside the partition and is listed as allowed.
