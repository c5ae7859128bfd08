# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![eq_top after placement: four partition copies around the cross, the context and log SRAMs in the horizontal arm](doc/images/eq_top_placed.png)

The design is **not signed off**. Both levels are placed at full size; clock trees, routing, GDS and the sign-off run are the next step.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, mode H | 8.013 ns, slow corner, 5% OCV, 0.25 ns uncertainty | WNS +0.596 ns (eq_part), +0.825 ns (eq_top), at placement, ideal clocks | First placement of both levels |
| Clock, mode N | 9.615 ns | WNS +1.813 ns (eq_part), +2.427 ns (eq_top), at placement | First placement of both levels |
| Burst cycles, mode N | at most 6,500 | 6,443 | top-level testbench, workload and traffic runs |
| Burst cycles, mode H | at most 7,800 | 7,177 | the same |
| Cells | about 112,000 (23,000 per partition) | 182,120 after synthesis (40,305 per partition, 20,900 at the top) | Trial synthesis and the engine count |
| Engines per partition | 1 to 2 | 1 | Trial synthesis and the engine count |
| Area | 6.7 mm2 (1.45 mm2 per partition) | 7.71 mm2 (3,286 x 2,347 um), partition 1.69 mm2 | First placement of both levels |
| Starting utilization | 62% partition, 64% top | 61.4% and 65.0% at floorplan | First placement of both levels |
| Top aspect ratio | 1.4:1 | 1.40:1 | First placement of both levels |
| Insertion delay and skew | core_clk 5.1 ns, cfg_clk 5.1 ns, smp_clk 2.8 ns; skew 0.8 / 0.5 ns | not measured yet (no clock tree) | |
| Setup and hold, every mode and corner | no negative slack | not run (needs routing) | |
| Static IR drop | 1.5% per level | not run | |
| DRC and LVS | clean | not run | |

## Using the repository

You need the tools of the chip machine: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with NumPy, ImageMagick, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools that the flow calls are described in the tool notes under tools/.

The test command, which continuous integration runs, is:

    make ci

It runs the unit testbenches and the model's self-test, sign-off's lock, design and bench checks at both levels, the layout flow at full size to placement, the floorplan and scan checks, and sign-off's early checks on both placed levels. `make all` builds both levels to placement into `build/`, and `make pictures` draws them.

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

## Known weaknesses

- The burst engine is about four times its planned size (41,000 cells), so each partition holds one engine and the block about 200,000 cells.
- The least-squares check of the best candidates covers only the GMSK, access and dummy hypotheses, because a second fit would take an 8PSK burst past its cycle limit in mode N. An 8PSK burst whose best correlation is of another hypothesis, or the reverse, keeps the wrong class (about one burst in 20 at 15 to 30 dB in the model).
- The smp_clk domain sits at the west end of the horizontal arm, not at the crossing, which puts its 2.8 ns insertion limit at risk.
