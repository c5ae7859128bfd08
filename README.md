# Tugtupite-EQ

Tugtupite-EQ is the uplink burst synchronizer and equalizer of a GSM/EDGE base-station baseband chip. It takes symbol-spaced samples of 32 carriers with two receive antennas each, finds and classifies every burst, estimates its channel, equalizes it (16-state GMSK, reduced-state 8PSK with per-survivor feedback, both antennas combined) and sends soft values to the channel decoder. It is built in IHP SG13G2 at 124.8 MHz (mode H) and 104 MHz (mode N), as a top level `eq_top` that places one hardened partition `eq_part` four times, with 26 SRAMs planned and 22 built (one engine per partition).

![The routed top of release 2.3: four partition copies around the cross, the context and log SRAMs at the ends of the horizontal arm, the top's own wiring in the cross](doc/images/eq_top_routed.png)

## Release status

**Release 2.3 is commit e3d625b.** It mends three faults of the top that release 2.2 showed at its ports, a read of slot_sched's registers one cycle late, a joint core and cfg reset that cut core_clk and cfg_clk_o pulses short, and AXI readys that fell between cfg_clk edges (run "Release 2.3's RTL"), lays the top out once with them, and corrects the hand-off's arc check. The partition, ports, modes, locked testbench, outline and die goals are unchanged. Sign-off of both levels with `--record`, `make checks`, `make handoff` and `make switch-sim-gates` ran on that commit (run "Release 2.3"): **SIGNOFF OPEN at both levels**, 24 checks passed at each, open the die goals, the four locked-testbench runs in bench and gatesim with the coverage and mutant checks that need them, and the top's levels check, which follows the partition's verdict. The hand-off's arc check passes 18 of 18, and the timed switch run passes its fast corner. It is **not signed off**. Beside the die goals, the locked top-level testbench's AXI master requires the readys low at the first cfg_clk_o edge after core_rst_n, which release 2.3's synchronous readys cannot meet, so four of its runs fail and sign-off's bench, gatesim, coverage and mutant checks stand open at both levels. The timed mode switch run now passes the fast corner and misses the slow one by 3 ps (core_clk high 4.003 ns), the clock report gives scan_clk 0.653 ns of spread in shift and modes H and N 0.293 ns apart, and global routing leaves 202 tracks of overflow at the top (detailed routing clean). Release 2.3 takes these up.

**Release 1.2 (commit 32cfb38) stays the last signed-off hand-off**, with SIGNOFF PASS at every level (see Release 1.2). Release 2.3 replaces release 2.2 as the area-recovered design; its function is release 2.2's with the faults mended.

| Target (issue "Release 2.3") | Specification | Release 2.3 (e3d625b) | Met | Run |
| --- | --- | --- | --- | --- |
| Read of slot_sched's registers | RVALID at the third cfg_clk edge after AR, as for every register | 280 transfers to 35 addresses in both modes, each at the third edge; 36 reads at the fourth on release 2.2 | yes | Release 2.3's RTL |
| Joint core and cfg reset in a handover | no core_clk or smp_clk pulse under 4.006 ns, no cfg_clk_o phase under 8.0115 ns, enables never both high | 405 joint resets, none; release 2.2: 20 errors (core_clk low 1.158 ns, cfg_clk high 5.164 ns) | yes | Release 2.3's RTL |
| AXI outputs under core_rst_n | change only at cfg_clk edges; readys low from one of the next three edges; transfers taken before then ended with SLVERR | 336 core resets, no change between edges, readys closed by the third edge, 256 transfers ended with SLVERR; release 2.2: 149 changes between edges. The locked testbench's AXI master wants the readys low at the first edge, so its reset_core, reset_smp, reset_cfg and scan runs fail | yes in the unit bench; the locked testbench's check stays open (`signoff/pending`) | Release 2.3's RTL |
| Timed switch runs | both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.0115 ns | fast: pass (core_clk 4.007 / 4.006, cfg_clk_o 8.013 ns); slow: core_clk high 4.003 ns, 3 ps short (cfg_clk_o 8.013 ns) | no, slow corner by 3 ps | Release 2.3 (Clock select) |
| scan_clk spread in shift | 0.5 ns, slow and fast | 0.653 ns slow, 0.306 ns fast; cause analysed, not mended | no | Release 2.3 (scan_clk in shift) |
| Hand-off arc check | 18 of 18 | 18 of 18 (worst optimism 2.2 ps) | yes | Release 2.3 (Hand-off) |
| Sign-off, every mode and corner | open at most on the die goals | SIGNOFF OPEN at both levels, 24 checks passed each; open the die goals, bench (14 of 18 items at the top, 10 of 14 in the partition) and gatesim (14 of 22 at each) on the locked testbench's reset and scan runs, coverage and mutants, which cannot run, and the top's levels check | no | Release 2.3 |
| Setup and hold | no negative slack | setup +0.184 ns (eq_part), +0.143 ns (eq_top); hold +0.063 and +0.038 ns (fast) | yes | Release 2.3 |
| Project checks | scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report | scan 32/32, reset 10/10, reset phases 15 open (`signoff/pending`), equivalence 2/2, flat timing 24/24, utilization 10/10, route check 14/14, clock report 59/61 (scan_clk in shift 0.653 ns; modes H and N 0.293 ns apart against 0.2 ns) | no, the clock report and the listed reset phases | Release 2.3 |
| Top utilization at the floorplan | 64% of its own area within one point | 64.0%; partition 62.0% | yes | Release 2.3 |
| Global-route overflow | none at either level | 0 (eq_part), 202 tracks (eq_top, mostly Metal3 where the west arm meets the crossing); detailed routing clean | no, top | Release 2.3 |
| IR drop, DRC, LVS | 1.5%; clean with the extra rules | 0.072% and 0.426%; DRC (main and extra rules) and LVS clean at both levels | yes | Release 2.3 |
| Die | chip plan 1.45e6 and 6.7e6 um2 | 1.552e6 and 7.080e6 um2, unchanged | no | Release 2.3; `signoff/pending` |
| Power | typical corner, workload activity | 75.49 mW at the top (release 2.2: 74.77), 14.89 mW per partition; burst cycles 6,196 (N) and 6,856 (H) against 6,500 and 7,349 | reported | Release 2.3 |
| CI | about 30 minutes | a clean clone of e3d625b with an empty HOME passed 13 of 13 steps in 1,080 s with `CI_CORES=4` beside a sign-off run | yes | Release 2.3 (Run) |

## Changes from release 2.2

- RTL, for three faults of the top that release 2.2 showed at its ports (run "Release 2.3's RTL"); the partition's RTL is unchanged. A read of a register kept in slot_sched answers at the third cfg_clk edge after AR again, like every other register, because slot_sched's read word has no reset and the register file acknowledges in the executing cycle. Core and cfg resets asserted together no longer clear the selects at once: the clear waits for ten core_clk_n edges of the joint reset, longer than any handover, so each mux first hands back to mode N as under a core reset alone. The AXI readys are gated with a cfg_clk register (`front_up`) in place of the reset synchronizer `u_core_on`, so every AXI output changes only at cfg_clk edges while cfg_rst_n is high, and the readys fall at the second or third edge after core_rst_n. mode_ctrl subtracts frame numbers through a prefix tree, because the first layout of the new RTL missed setup by 0.527 ns on that path. `tests/top_units/release_2_2_faults.sh` runs the top-unit benches on release 2.2's RTL and requires each fault bench to fail there; `release_2_1_faults.sh` still passes on release 2.1's.
- The interface's Resets section says when the readys fall after core_rst_n, as the AXI4-Lite protocol allows, and top units gives the three-cycle read for every register again, the select clear and the new crossings.
- The top's sign-off crossing entries name, for each reset, the synchronizers that it may reach, and the select clear has entries of its own. The constraints bound the select clear as a crossing without a removal check, which the clk_ctrl unit bench's assertion supports.
- The partition's synthesis key holds only the partition's own sources, so a change in the top's units leaves the partition's layout and its sign-off as they are.
- The hand-off arc check times the netlist with its antenna diodes, from zero input delay, with the inputs that a mode holds constant disabled and the paths from inputs to outputs cut, because on release 2.2's views each of its five misses was the check's own (run "Release 2.3", Hand-off).

## Release 2.2

Release 2.2 is commit 7be9621. It mends five function faults and three reset crossings of the top that release 2.1 showed (run "Release 2.2's RTL"), with the partition, ports, modes, locked testbench, outline and die goals unchanged, and closes the documents' gaps that a reader of release 2.1 met. A clean clone, placed where sign-off finds the specification's lock folder, ran `make layout THREADS=8`, sign-off of both levels with `--record` and `make checks` (run "Release 2.2"): **SIGNOFF OPEN at both levels, 28 checks passed at each, open only the die goals (and the top's levels check, which follows the partition's verdict)**. It is **not signed off**: beside the die goals, the timed mode switch run misses its pulse bound by 1 ps at the fast corner, the scan_clk spread in shift is 0.557 ns against 0.5 ns, and global routing leaves 5 tracks of overflow at the top (detailed routing clean). Release 2.3 takes these up.

| Target (issue "Release 2.2") | Specification | Release 2.2 (7be9621) | Met | Run |
| --- | --- | --- | --- | --- |
| Five function faults mended, each with a test that fails on release 2.1 | every burst judged against its own slot's deadline; a reloaded timer's first slot in the right buffer half; round-robin grants of waiting partitions; no short pulse at a core reset in a handover; no held AXI request run after a core reset | mended in the RTL; `tests/top_units/release_2_1_faults.sh`: slot_sched 5 of 21 deadlines wrong, mode_ctrl 70 of 200 parities, out_arb 17 errors in 24 rounds, clk_ctrl 28 errors, axi_front 114 errors on release 2.1; all 12 top-unit runs pass on release 2.2 | yes | Release 2.2's RTL |
| Three reset crossings mended | no register cleared without a clock edge under registers of a running domain that sample it (AXI front end, FIFO read side, SRAM pins) | mended; axi_front 29,718 errors, smp_fifo 468 errors and sram_reset 32 of 40 resets failed on release 2.1; sign-off's crossing check with the narrowed reset entry fails on release 2.1's layout and passes on release 2.2's | yes, with the residual hazards listed below | Release 2.2's RTL; Release 2.2 |
| Sign-off, every mode and corner | open at most on the die goals | SIGNOFF OPEN at both levels, 28 checks passed each, open only the die goals (and the top's levels check) | yes | Release 2.2 |
| Setup and hold | no negative slack | setup +0.184 ns (eq_part), +0.214 ns (eq_top); hold +0.063 and +0.053 ns (fast) | yes | Release 2.2 |
| Top-level cases and burst cycles | every case exact; mode N within 6,500, mode H within 7,349 | bench 18 of 18 items at the top and 14 of 14 in the partition, gatesim 22 of 22 at each level; 6,187 and 6,874 | yes | Release 2.2 |
| Timed switch runs | both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.0115 ns | slow: pass (core_clk 4.007 / 4.006, cfg_clk_o 8.013 ns); fast: core_clk low 4.005 ns and cfg_clk_o 8.011 ns, 1 ps short, 16 bursts exact | no, fast corner by 1 ps | Release 2.2 (Clock select) |
| Project checks | scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report | scan 32/32, reset 10/10 and 15/15, equivalence 2/2, flat timing 24/24, utilization 10/10, route check 14/14, clock report 60/61 (scan_clk in shift 0.557 ns against 0.5 ns, listed in `signoff/pending`); hand-off arc check 13 of 18 | no, scan_clk spread and the top's arc check | Release 2.2 |
| Top utilization at the floorplan | 64% of its own area within one point | 63.7% (release 2.1: 54.2%); partition 62.0% | yes | Release 2.2 |
| Global-route overflow | none at either level | 0 (eq_part), 5 tracks on Metal3 (eq_top); detailed routing clean | no, top | Release 2.2 |
| IR drop, DRC, LVS | 1.5%; clean with the extra rules | 0.072% and 0.413%; DRC (main and extra rules) and LVS clean at both levels | yes | Release 2.2 |
| Documents | the gaps and wrong statements of the specification, the README and the constraints chapter closed | interface, internal interfaces, plan, top units, constraints chapter and README corrected | yes | Release 2.2 |
| Die | chip plan 1.45e6 and 6.7e6 um2 | 1.552e6 and 7.080e6 um2, unchanged | no | Release 2.2; `signoff/pending` |
| Power | typical corner, workload activity | 74.77 mW at the top (release 2.1: 74.98), 14.85 mW per partition | reported | Release 2.2 |
| CI | about 30 minutes | a clean clone of 7be9621 with an empty HOME passed 13 of 13 steps in 1,762 s with `CI_CORES=6` beside a sign-off run | yes | Release 2.2 (Run) |

## Changes from release 2.1

- RTL, for five function faults and three reset crossings of the top (run "Release 2.2's RTL"); the partition's RTL is unchanged. Each burst is judged against the deadline of its own slot start, which travels with the burst through its partition. A timer reload takes the parity that the reloading frame-start sample was given. The output arbiter keeps a request per waiting partition, so partitions are granted in turn. A clock mux's select changes only once synchronized copies of both enables show the mux settled, under a core reset too. The AXI front end ends every request that it holds with SLVERR when it sees the core down, the core reset reaches its cfg_clk registers only at clock edges, and a falling ready can no longer tear a held address or data word. The sample reset reaches core_clk as data and empties the FIFO's read side at core_clk edges. The context and log SRAMs' pin registers change only at core_clk edges. `tests/top_units/release_2_1_faults.sh` runs the top-unit benches on release 2.1's RTL and requires each of the eight fault benches to fail there.
- The top's sign-off crossing entry of scheme "reset" no longer lists the synchronized sample reset, which is now a synchroniser crossing into `u_smp_fifo.u_read_live`; with it, the crossing check fails on release 2.1's layout and passes on release 2.2's. The reasons of the select and synchroniser entries say that a select holds through each handover.
- Layout: the top's repair after the clock tree keeps 0.5 ns in hand and the routed repair 0.3 ns, with more area to spend, because the first layouts of the new RTL left the FIFO's word into the steering's stream states at -0.40 ns at sign-off. The cfg_clk delay chain takes the shorter delay cells, because no clock-select set came within 1 ps on a chain of two of the longest. The sizing search models the cfg group's sets on a numpy grid, so that a chain of seven cells is searched in seconds.
- Documents: the interface, the internal interfaces, the plan, the top units chapter, the constraints chapter and this README close the gaps and wrong statements that a reader of release 2.1 met (MODE's reset value and stored bits, the FIFO's first sample after smp_rst_n, where BURST_CYCLES starts, undefined bits, the pulse bound after power-up, the unloaded timer, slot length and FRAME_SLOTS writes in a running slot, the outline settings, scan_in's budget), and the comment above the top's Metal3 share names the setting that the flow uses.

## Release 2.1

Release 2.1 is commit f436f25. It takes release 2.0's design to hand-off on the items that release 1.2 met and release 2.0 missed (issue "Release 2.1"): the scan_clk spread in shift, the hand-off's arc check, the floorplan check's band and the open review rows RV-2, RV-3 and AP-3, with the function, ports, modes, locked testbench, case sets and die goals unchanged. A clean clone of f436f25, placed where sign-off finds the specification's lock folder, ran `make signoff THREADS=8 SIGNOFF_CORES=12` (run "Release 2.1"): **SIGNOFF OPEN at both levels**, 28 checks passed at each, open only the die goals (and the top's levels check, which follows the partition's verdict). Every project check passed; the utilization check reports the top's floorplan item open, as `signoff/pending` lists it. It is **not signed off**: beside the die goals it misses the top's 64% at the floorplan (54.2%), leaves 5 tracks of global-route overflow at the top (detailed routing clean), and the clock-select sizing passes the timed switch runs in the simulator's whole picoseconds but not by its exact sums at the slow corner.

| Target (issue "Release 2.1") | Specification | Release 2.1 (f436f25) | Met | Run |
| --- | --- | --- | --- | --- |
| scan_clk spread in shift | at most 0.5 ns across the block, slow and fast corner | 0.436 ns (slow) and 0.173 ns (fast) over 19,300 sinks (release 2.0: 0.583 and 0.252 ns) | yes | Release 2.1 (project's clock report) |
| Other clock figures | core_clk 0.8 ns across the block, 0.5 ns in a partition; N and H within 0.2 ns; insertion 5.1 ns (core_clk, cfg_clk), 2.8 ns (smp_clk); smp_clk and cfg_clk spread 0.5 ns | core_clk 0.436 ns, partitions 0.291 ns; N - H 0.191 ns (slow), 0.077 ns (fast); mean insertion core_clk 3.070 (H) and 3.261 ns (N), cfg_clk 3.146 ns, smp_clk 1.910 ns (H, slow); cfg_clk spread 0.016 ns, smp_clk 0.056 ns | yes (N - H 9 ps inside) | Release 2.1 (project's clock report, 61 of 61) |
| Hand-off views | arc check 18 of 18 at both levels; every output's slew within its views' tables | 18 of 18, most optimistic 8.2 ps (10 ps allowed); worst output slew 0.26 ns (top) and 0.182 ns (partition) against 0.33 ns in the constraints | yes | Release 2.1 (Output slews and the hand-off arcs) |
| Top utilization at the floorplan | 64% of its own area within one point, 1.4:1; partition 62% within one point | top 54.2% (1.3996:1); partition 62.0% | partition only | Release 2.1 (Outline); `signoff/pending` |
| Floorplan check | the specification's band with its reason; seen to fail on release 2.0 | one point either side (the specification, Outline of release 2.1); fails release 2.0 at 60.4% and 53.7% | yes | Release 2.1 (Outline) |
| RV-2, RV-3 | assertions in the RTL, held in the unit and top-level benches, each seen to fire | seven assertions, held in the unit benches and sign-off's bench step; each fired once on a mutant | yes | Release 2.1's RTL |
| AP-3 | LATE_COUNT from the slot's real start at a switch, with a unit test that fails on release 2.0 | slot_sched_tb passes; 3 of 8 deadlines judged wrong on release 2.0's slot_sched; the east checker's 768-cycle lag stays listed | yes | Release 2.1's RTL |
| Sign-off, every mode and corner | open at most on the die goals | SIGNOFF OPEN at both levels, 28 checks passed each, open only the die goals (and the top's levels check) | yes | Release 2.1 |
| Setup and hold | no negative slack | setup +0.184 ns (eq_part), +0.171 ns (eq_top); hold +0.063 and +0.051 ns (fast) | yes | Release 2.1 |
| Top-level cases and burst cycles | every case exact; mode N within 6,500, mode H within 7,349 | bench 18 of 18 items, gatesim 22 of 22 at each level; 6,198 and 6,860 | yes | Release 2.1 |
| Global-route overflow | none at either level | 0 (eq_part), 5 tracks (eq_top, Metal2 2 and Metal4 3); detailed routing clean | no, top | Release 2.1 |
| IR drop, DRC, LVS | 1.5%; clean with the extra rules | 0.072% and 0.414%; DRC (main and extra rules) and LVS clean at both levels | yes | Release 2.1 |
| Project checks | scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report | 32/32, 10/10 and 15/15, 2/2, 24/24 (setup +0.321, hold +0.041 ns), 9 passed and the listed top floorplan item open, 14/14, 61/61 | yes, but the listed item | Release 2.1 |
| Timed switch runs | both corners, 16 of 16 bursts exact, no pulse under 4.006 ns, cfg_clk_o 8.012 ns | pass at both: core_clk 4.006 / 4.007 (slow) and 4.007 / 4.006 ns (fast), cfg_clk_o 8.013 and 8.012 ns, 16 of 16 | yes, in whole picoseconds | Release 2.1 |
| Clock-select sums | a passing set whose exact sums also meet the bounds, if one is found | none found in 105 sets measured (and 46 in an earlier session); released set +0.2 / +1.0 ps (core_clk H, bound 0 to 1) and -1.1 / +0.5 ps (cfg_clk_o, bound 1) | no, slow cfg_clk_o by 0.1 ps | Release 2.1 (Clock select) |
| Die | chip plan 1.45e6 and 6.7e6 um2 | 1.552e6 um2 (1503.84 x 1031.94 um) and 7.080e6 um2 (3147.84 x 2249.10 um) | no | Release 2.1; `signoff/pending` |
| Power | typical corner, workload activity | 74.98 mW at the top (release 2.0: 74.42), 14.89 mW per partition | reported | Release 2.1 |
| Hand-off and clean checkout | `make signoff` from a clean checkout, `make handoff` with the arc check | both exit 0 (114 and 7 minutes after a 6-minute `make layout`) | yes | Release 2.1 (Run) |
| CI | about 30 minutes | a clean clone of d64e0cb (release 2.1 with its records and the stream_scale check in `make test-units`) with an empty HOME passed 13 of 13 steps in 1,035 s on the machine's 15 cores; one of f436f25 in 2,360 s with `CI_CORES=4` beside a sign-off run | yes | Release 2.1 (CI) |

## Changes from release 2.0

- RTL, for the review findings alone (run "Release 2.1's RTL"). AP-3: slot_sched takes 768 cycles off the deadline of a burst queued by the symbol 2 mark after a switching boundary, so LATE_COUNT counts from the slot's real start; the new unit bench `slot_sched_tb` judges eight deadlines and fails 3 of 8 on release 2.0's slot_sched (`tests/top_units/earlier_deadline.sh`). RV-2: six assertions in the units that own the engine's shared registers; RV-3: soft_value's `update_after_reads`. Each holds in the unit benches and in sign-off's bench step, and each fired once on a mutant that breaks its rule (`tests/assertions/fire.py`). `tests/equiv/changed_units.sh` proves the eight other units whose files changed (for the assertions) equivalent to release 2.0; slot_sched and eq_top, which the deadline change touches, are left out.
- Outline (the specification, Outline of release 2.1; the floorplan chapter): the own area is the core less the union of the macros' halos clipped to the core, so release 2.0 measures 60.4% and 53.7%, and the floorplan and utilization checks hold each level within one point of its target and fail on release 2.0. `flow/scripts/outline.py` derives the arms from what they hold; that top at 64.1% and every outline down to 57.8% overflowed global routing, so the released outline keeps release 2.0's arms with the partition derived at 62.0% (1503.84 x 1031.94 um) and the top at 54.2% (3147.84 x 2249.10 um, 1.3996:1). The released top keeps release 2.0's flow settings, with both soft blockages over the south arm, no density limit at the context SRAM's channel mouth and a Metal3 share of 0.05, and the top's flow no longer holds 0.6 ns on every one of its nets.
- Output slews: every output's port buffer goes to its pin as a `sg13g2_buf_4` before the repair of placement wires (`flow/scripts/port_buffers.tcl`), and both levels' constraints hold 0.33 ns at every output pin (the constraints chapter, Outputs). Release 2.0 had 1.10 ns at sb_data[17] and 0.67 ns ahead of scan_out[2]'s buffer.
- scan_clk spread: each partition's clock pin takes 0.2 ns more delay after the tree (`PART_CLOCK_LAG`, two buffers), the lag that the extracted clock report showed against the top's registers, and the top's cfg_clk delay cells are sized afterwards within 50 ps of their built insertion.
- Clock select: round b1 ranked its sets on a layout with the sample mux's sizes alone (`flow/eq_top/clock_select_base.tsv`), 105 sets were measured on their own layouts, and the release takes the 112th. `flow/eq_top/clock_select_measure.sh` now also requires the route check's slack before it keeps a set.
- Records: run record "Release 2.1" with its before-and-after table against release 2.0; the sign-off excerpts `runs/signoff_2_1_eq_part.txt` and `runs/signoff_2_1_eq_top.txt`, written by `runs/signoff_excerpt.py`; run records Release 1.2, Release 2.0 and its first attempt name a clean clone without the build machine's folders. `signoff/pending` lists the die goals with release 2.1's outline and the top's utilization at the floorplan.

## Release 2.0

Release 2.0 is commit 8b97b2f, the derivative of release 1.2 that takes the area back towards the chip plan's 6.7 mm2 with the function, ports and modes unchanged (the specification, Release 2.0: area recovery). After three area attempts it was not signed off at the chip plan's die area: the partition was 1.574e6 um2 against 1.45e6 and the top 7.175e6 um2 against 6.7e6. A clean checkout of it ran `make signoff THREADS=8 SIGNOFF_CORES=11` (62 minutes, run "Release 2.0"), which gave SIGNOFF OPEN at both levels with only the die goals open (and the top's levels check). Of the project's own checks, the scan_clk spread in shift missed its 0.5 ns, and the hand-off's arc check failed 3 of 18 views. Release 2.1 closes both. Its figures as its run gave them follow; the utilization is by the earlier sum of the own area, which release 2.1's measure puts at 60.4% and 53.7%.

| Target | Specification | Release 2.0 (8b97b2f) | Met | Run |
| --- | --- | --- | --- | --- |
| Partition die | at most 1.45e6 um2 | 1.574e6 um2 (1514.40 x 1039.50 um) | no | Release 2.0; Outline of release 2.0 |
| Top die | at most 6.7e6 um2 | 7.175e6 um2 (3168.96 x 2264.22 um, 1.3996:1) | no | Release 2.0; Outline of release 2.0 |
| Utilization at the floorplan | 62% partition, 64% top | 61.6% and 60.0% (the top's outline follows from the partition's) | partition only | Release 2.0 (project's utilization check) |
| Cells | about 112,000 | 4 x 34,911 + 13,171 = 152,815 after synthesis (203,661 in release 1.2) | no | Release 2.0 |
| Global-route overflow | none before detailed routing | 0 (eq_part), 0 (eq_top) in the final congestion tables | yes | Outline of release 2.0 |
| Sign-off, every mode and corner | SIGNOFF PASS at both levels | SIGNOFF OPEN at both levels: 28 checks passed each, open only the die goals and the top's levels check, which follows the partition's verdict | no, die goals | Release 2.0 |
| Setup | no negative slack | worst +0.214 ns (eq_part), +0.093 ns (eq_top) | yes | Release 2.0 |
| Hold | no negative slack | worst +0.107 ns (eq_part), +0.065 ns (eq_top, shift, fast) | yes | Release 2.0 |
| Flat timing | no negative slack | setup +0.121 ns, hold +0.071 ns (shift, fast) | yes | Release 2.0 (project's flat timing) |
| Burst cycles, mode N | at most 6,500 | 6,198 (sign-off's bench), 6,203 granted the east port last | yes | Release 2.0; East port wait |
| Burst cycles, mode H | at most 7,349 (last mode H slot cleared in a mode N slot) and 7,800 | 6,860 (sign-off's bench), 6,884 granted last | yes | Release 2.0; East port wait; Mode H to N switch with full-length slots |
| core_clk insertion | at most 5.1 ns, N and H within 0.2 ns | mean 2.836 (H) and 2.970 ns (N), slow corner, 0.134 ns apart | yes | Release 2.0 (project's clock report) |
| cfg_clk, smp_clk insertion | 5.1 ns, 2.8 ns | mean 2.950 and 1.800 ns (H, slow) | yes | Release 2.0 (project's clock report) |
| Skew | core_clk 0.8 ns across the block, 0.5 ns in a partition, others 0.5 ns | core_clk 0.583 ns, partitions 0.288 ns; scan_clk in shift 0.583 ns over the block (slow) | no, scan_clk in shift | Release 2.0 (project's clock report) |
| Static IR drop | 1.5% per level | 0.089% (eq_part), 0.715% (eq_top) | yes | Release 2.0 |
| DRC and LVS | clean, no waiver | clean at both levels, extra rules included | yes | Release 2.0 |
| Gate-level runs | every bench run passes | 22 of 22 items at each level, from random starts too | yes | Release 2.0 |
| Project's checks | scan shift, reset runs, equivalence, flat timing, utilization, route check, clock report | all pass but the clock report's scan_clk spread (60 of 61 items) | no, one item | Release 2.0 |
| Mode switch, timed | no pulse under 4.006 ns at either mux, cfg_clk_o 8.012 ns, every burst exact | pass at both corners: core_clk 4.007 / 4.006 ns, cfg_clk_o 8.012 (slow) and 8.013 ns (fast), 16 of 16 bursts exact | yes, in whole picoseconds | Release 2.0 (Clock select) |
| Hand-off | views of both levels, arc check | written; arc check 15 of 18 views, the top's three slow views miss on scan_out[2] by 1 to 4 ps | no | Release 2.0 (Hand-off) |
| Power | typical corner, workload activity | 74.42 mW (147.52 mW in release 1.2) | reported | Release 2.0 |

The timed runs are decided by the simulator's whole picoseconds, as in release 1.2. By the exact sums of the sizing search, fall minus rise is +1.4 ps (slow) and +0.7 ps (fast) on the mode H core_clk path against 0 to 1 ps, and +0.9 and +2.0 ps on the cfg_clk_o path against 1 ps either way.

## Changes from release 1.2

- Area, first attempt (changes that cost no cycles, the run "Area by unit" and the specification's area plan): the engine shares registers between phases that are never live together and drops copies, synthesis gates the clock of every register set of 16 bits or more that shares an enable in the partition (the scan swap joins their test enables to scan_en), the top gates its written-whole rows, its sample FIFO holds 8 entries, and the scheduler's registers are read through one 32-bit word, so 77 signals pass between the register file and the scheduler instead of 335.
- Area, second attempt (hardware shared in time, paid by freed cycles): 8PSK stream steps follow every 12 cycles instead of 13, the estimator's solve runs through the multiplier bank's sums, and the sample window is written at a moving head instead of shifting. The partition's cells went from 727,992 um2 with scan in release 1.2 to 578,037 (first attempt) and 563,153 (second), hierarchical; flat, as the layout synthesizes, to 0.537 mm2. burst_cycles fell to 6,198 (mode N) and 6,860 (mode H).
- Area, third attempt (register arrays into the kit's SRAMs): costed and not made, since no register array of the partition pays for its macro.
- The clock-select structure of release 1.2 is in `rtl/`, its constraints in `constraints/eq_top.sdc`, its cells in fixed slots beside the generator ports, and its sizing is the top's last stage from `flow/eq_top/clock_select_sizes.tsv` (`make top-size`). A round (`flow/eq_top/clock_select_round.sh`) ranks the size sets on sign-off's extraction, and `flow/eq_top/clock_select_measure.sh` applies, extracts and times each set again on its own layout and keeps the first that passes there. eq_top_eco, its flow and its CI steps are retired on main; its limits file stays in the lock.
- The outline is derived by `flow/scripts/outline.py`. The top keeps the placer out of the vertical arm from 150 um south of the crossing to 20 um into it, and out of the arm's far half south of the crossing, and gives Metal3 a share of 0.05, which leaves no global-route overflow.
- Registers read back straight after reset (CTX_WDATA, CTX_RDATA, LOG_RDATA) load through enables instead of clock gates, and the sample steering's stream gates open during reset, so that a reset held from power-up clears them in simulation too.
- The mode H bound is derived in the specification (7,349 cycles) and is a goal of the top's sign-off. Two runs were added: an H to N switch with full-length slots and eight 8PSK bursts per partition (`make switch-long-sim`) and one in which every partition finishes together and one waits for the east port (`make port-wait-sim`).
- The review of the area plan added findings AP-1 to AP-9 to the design review beside AR-1 to AR-4, and the review of release 2.0's RTL added RV-1 to RV-6.

## Release 1.2

Release 1.2 is commit 32cfb38. A clean checkout of it, placed where sign-off finds the specification's lock folder, ran `make signoff THREADS=8 SIGNOFF_CORES=12` (87 minutes), which built both levels of release 1.0 from the RTL to GDS, applied the clock-select ECO to the routed top, and gave **SIGNOFF PASS** on the partition (29 checks passed), on release 1.0's top (30) and on the ECO's top `eq_top_eco` (31, the lock check and the [frozen] comparison with release 1.0's routed top among them), in every mode (func_h, func_n, shift) at the slow and fast corners. The project's own checks passed on both tops. The verdicts and figures are in the run "Release 1.2" and in `runs/signoff.csv`. The delivered top is `eq_top_eco`; `make handoff` writes its views, and its arc check passed.

Release 1.2 meets the targets below but three. Global routing left 1 track of overflow in the partition and 23 in the top against none (detailed routing was clean), the block holds about 204,000 cells against the estimate of 112,000, and its 8.321e6 um2 meets the outline's goal of 8.35e6 um2 but not the chip plan's 6.7 mm2, which release 2.0 takes back in part (see Release status). The timed mode switch runs on the ECO's routed netlist, with sign-off's parasitics, keep every burst exact and give no pulse under 4.006 ns at either mux output and no cfg_clk_o pulse under 8.0115 ns at either corner. They pass because the simulator applies each delay in whole picoseconds: by exact delays the core_clk mux pulses would be 0.1 to 0.3 ps and cfg_clk_o's 0.1 ps (slow) under their bounds (see Known weaknesses and open items).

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

The make targets and scripts named in this section are those of release 1.2's commit; main has retired them.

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

It runs the unit testbenches and the model's self-test, the mode switch run on the RTL with its clock mux pulse check and the copy without the glitch guard that must fail (`make switch-sim`), the reset runs at five random phases (`make reset-phases`), the mode H to N switch with full-length slots (`make switch-long-sim`) and the east port wait run (`make port-wait-sim`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the layout flow at full size (both levels to GDS, the top on the partition's finished views, with the clock-select sizing as its last stage), the floorplan and scan checks, sign-off's early checks on both placed levels, the route check of both routed levels (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, router DRC and slack in every mode) and the equivalence proof of both routed netlists against the RTL. The steps run in lanes side by side, on shares of the cores that `nproc` gives (`CI_CORES`), each with its own log in `build/ci/` and its time printed at the end. A clean clone of commit e3d625b (release 2.3) with an empty HOME passed 13 of 13 steps in 1,080 s with `CI_CORES=4` beside a sign-off run; one of release 2.1's records passed in 1,035 s on the chip machine's 15 cores alone. `make all` builds the levels to placement into `build/`, `make layout` takes both levels to GDS, `make checks` runs the project's own checks (scan shift through every chain, a four-state reset simulation, equivalence, insertion delay and skew per mode, flat timing across the hierarchy, utilization, the route check), `make area-by-unit` gives cells, area and flops per unit, and `make pictures` draws the layouts. `make switch-sim-gates` repeats the mode switch run on the routed netlists of both levels at the slow and fast corners, timed from the last sign-off's parasitics.

Sign-off is `make signoff`: from a clean checkout it builds both levels to GDS, runs `signoff run signoff/eq_part.toml --record` and `signoff run signoff/eq_top.toml --record` in that order, and ends with the project's checks (`make checks`). `make handoff` writes the hand-off views into `build/handoff/` and checks their timing arcs. `signoff/pending` lists what is known to fail, with its reason: the die goals after three attempts, the locked testbench's runs that assert core_rst_n after the AXI port has opened (in sign-off's bench, gatesim, coverage and mutant checks and in `make reset-phases`), and the scan_clk spread in shift and the modes' insertion spread that the project's clock report gives. The project's checks count a miss that `signoff/pending` lists as open, and fail a listed item that passes. `make switch-sim-gates` needs sign-off's parasitics of both levels in `build/signoff/`. Run one make at a time in a build folder: two makes side by side rewrite the same stage keys and stop (run "Release 2.1", Run). The specification's Integration chapter describes release 1.2's delivered top, with release 2.1's pin tables.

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
- The locked top-level testbench's AXI master requires s_axi_awready, s_axi_wready and s_axi_arready low at every cfg_clk_o edge while core_rst_n is low, which only a ready that falls without a clock edge can meet. Release 2.3's readys fall at the second or third cfg_clk edge after core_rst_n, as the AXI4-Lite protocol and the interface now state, so the testbench's reset_core, reset_smp, reset_cfg and scan runs stop at their first core reset ("AXI ready high during reset"), in sign-off's bench and gatesim checks at both levels, and the coverage and mutant checks, which need every run to pass, cannot run. `signoff/pending` lists them while the testbench is held fixed; the top-unit benches test the readys instead (run "Release 2.3's RTL").
- The RTL mends of release 2.2 leave residual hazards that the zero-delay unit benches cannot show, each argued rather than simulated (run "Release 2.2's RTL", What stays open): the SRAM pin registers still sample logic that the core reset clears without an edge at the one edge where the clear arrives; a short sample reset that discards three or more unread words can drop and count one new sample; the list of bursts in flight is sized by argument, not by an assertion.
- The select clear of a joint core and cfg reset waits 96 ns at least against at most 71 ns of handover, a margin of two smp_clk_n periods that shrinks if core_clk_n runs faster or the sample clocks slower. A joint reset shorter than 96 ns acts as a core reset alone. At power-up the clear may fall once before its chain first fills, and the muxes then settle by about 177 ns, inside the 200 ns reset. The unit bench closes the readys at the second cfg_clk edge, so a variant without the `front_up` gate, which closes them at the third, would pass it too (run "Release 2.3's RTL", What stays open).
- Global routing of release 2.3's top leaves 202 tracks of overflow against none, most of it on Metal3 where the west arm meets the crossing; detailed routing is clean. The layout before mode_ctrl's prefix subtraction had 9 tracks with the same settings, and no layout was tried against the congestion (run "Release 2.3", Layout).
- The timed mode switch run fails at the slow corner by 3 ps: a mode H core_clk high phase of 4.003 ns against 4.006 ns (run "Release 2.3", Clock select). The fast corner passes (core_clk 4.007 / 4.006 ns, cfg_clk_o 8.013 ns at both corners), and every burst is exact. None of 20 size sets measured on their own layouts passed, because the sizing stage reroutes the changed nets and moves the whole-picosecond sums by 2 to 4 ps, and the released set then needed delay cells on thirteen AXI port buffers for hold in shift, whose legalization moved the pulses again. The next round should start from a base table that holds those buffers.
- Modes N and H lie 0.293 ns apart in core_clk's mean insertion at the slow corner against 0.2 ns (0.124 ns fast). The layout with the sample mux's sizes alone had 0.307 ns, so it comes from the two generators' paths to the merge gate, beyond the room that the clock-select search allows on each insertion; `signoff/pending` records it.
- scan_clk spreads 0.653 ns over the block in shift at the slow corner against 0.5 ns (0.306 ns fast). It is core_clk's own spread, whose latest sinks are the sample steering's stream flops behind their clock gates, spread along the west arm (run "Release 2.3", scan_clk in shift). Sizing the buffers behind the gates brought release 2.2's layout only from 0.557 to 0.514 ns; placing each stream's gate and flops together is the mend, and it is not made.
- The pulse bound of 4.006 ns is the high phase of the locked testbench's own mode H generator at its 1 ps resolution, 0.4 ps under half a 124.8 MHz period (4.00641 ns); no mux output can be held above its source (finding AP-8).
- The locked testbench's east checker counts 59,616 cycles from a burst's marked slot start, which at a switch lies 768 cycles into the slot, so it judges the last mode H slot's bursts 768 cycles late (finding AP-3). The design's own late check (LATE_COUNT) counts from the slot's real start since release 2.1.
- Sign-off's mutant and coverage checks cannot run on release 2.3, because four runs of the locked testbench fail (see the first item). The survivors of release 2.2's mutant check (run "Release 2.2", Mutants) were: at the partition, bit 4 of the matched filter's step counter and bit 2 of stream_scale's saturation compare, both equivalent, the second checked over all 2^25 inputs by `tests/mutants/stream_scale_compare.py`, and the trellis mutant, killed by trellis_tb; at the top, the traceback mutant, killed by traceback_tb, the sample window's, killed by the engine's unit bench, the branch_psk setup mutant, killed by branch_psk_tb, the sample FIFO's store taking no reset, equivalent because no entry is read before the write pointer has passed it after a reset, and two mutants of channel_estimator's control logic (taps_write with `phase == SOLVE` stuck at 1, done with `arrived` stuck at 1), which pass every bench and are argued equivalent from the estimator's phase order and engine_front's start, not proven.
- The units that release 2.3 changes (clk_ctrl, axi_front, axi_regs, slot_sched, mode_ctrl) have no equivalence proof against release 2.2; they change their behaviour on purpose, except mode_ctrl's subtraction, which was checked against a - b over 4.4 million pairs. The project's equivalence check proves the routed netlist equal to release 2.3's RTL.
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
