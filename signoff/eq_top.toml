include = "signoff/eq_top.limits.toml"
design = "design.json"
patience = 4

# The build folder is build/ unless "-D build=FOLDER" names another, and the
# partition's sign-off report lies in its default folder unless
# "-D part_report=FOLDER" names another.
[vars]
build = "build"
part_report = "build/signoff/eq_part"

[files]
synth = "$build/eq_top/synth/eq_top.v"
def = "$build/eq_top/orfs/results/ihp-sg13g2/eq_top/base/6_final.def"
gds = "$build/eq_top/orfs/results/ihp-sg13g2/eq_top/base/6_final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func_h"
sdc = ["constraints/eq_top.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/eq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "eq_part"
lef = "$build/eq_part/final_views/eq_part.lef"
gds = "$build/eq_part/final_views/eq_part.gds"
lib = { slow = "$build/eq_part/final_views/eq_part_func_h_slow.lib", typical = "$build/eq_part/final_views/eq_part_func_h_typ.lib", fast = "$build/eq_part/final_views/eq_part_func_h_fast.lib" }
report = "$part_report/report.json"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.write_gray", "u_smp_fifo.read_gray", "u_smp_fifo.drop_gray", "u_clk_ctrl.u_smp_reset.held", "u_mode_ctrl.write_open", "u_clk_ctrl.u_core_mux.u_enable_n.q", "u_clk_ctrl.u_core_mux.u_enable_h.q", "u_clk_ctrl.u_smp_mux.u_enable_n.q", "u_clk_ctrl.u_smp_mux.u_enable_h.q", "u_clk_ctrl.resets_apart"]
gated_by = ["u_mode_ctrl.core_select_h", "u_mode_ctrl.smp_select_h"]
reason = "the sample FIFO's Gray-coded pointers and drop count, the synchronized sample reset that empties its read side, the mode window flag, the clock muxes' branch enables and the flag of a joint core and cfg reset each pass two flops of the receiving clock; a mux's select gates its branch requests and holds through each handover"

[[crossing]]
scheme = "static"
from = ["u_mode_ctrl.core_select_h", "u_mode_ctrl.smp_select_h"]
reason = "a clock mux's select changes once for a mode switch, a first MODE write or a core reset and then holds while the branch enables hand over through their own synchronizers: mode_ctrl changes it only while synchronized copies of both enables show the mux settled, and the clear of a joint core and cfg reset comes only after ten core_clk_n cycles of it, longer than any handover"

[[crossing]]
scheme = "static"
from = ["u_clk_ctrl.select_clear"]
reason = "the clear of the selects and of the enable copies rises only after the joint core and cfg reset has been seen at ten core_clk_n edges, when no handover is left in flight, and it is released by the synchronized reset on core_clk before it falls (asserted in the clk_ctrl unit bench)"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.store"]
to = ["u_smp_fifo.out_data"]
reason = "a FIFO word is read only after its write pointer has passed the synchroniser, so it is held while it crosses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_clk_ctrl.u_core_reset.*", "u_clk_ctrl.u_cfg_reset.*", "u_clk_ctrl.u_divide_release.meta"]
modes = ["func_h", "func_n"]
reason = "the core and cfg resets are asserted at once and released through two-flop synchronizers on core_clk and cfg_clk, the clocks they reset, and either holds the cfg_clk divider through a synchronizer on core_clk; they reach the AXI front end's registers only through these synchronizers and as data"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_clk_ctrl.u_smp_reset.*"]
modes = ["func_h", "func_n"]
reason = "the sample reset is asserted at once and released through a two-flop synchronizer on smp_clk"

[[crossing]]
scheme = "reset"
from = ["u_clk_ctrl.u_core_reset.held"]
to = ["u_smp_fifo.u_core_reset_smp.*"]
modes = ["func_h", "func_n"]
reason = "the synchronized core reset empties the FIFO's write side through a two-flop reset synchronizer on smp_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset static through a shift"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes a lockup latch where it leaves the smp_clk or cfg_clk tree, so that shift does not race between trees"

# Guard latches of the clock muxes
[[allow]]
what = "latch"
names = ["u_clk_ctrl.u_core_mux.u_guard_*", "u_clk_ctrl.u_smp_mux.u_guard_*"]
reason = "a latch holds each branch enable while its source is high, in place of an integrated clock gate, so that the clock path is made of inverting stages"

# Inputs that the top never reads
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the addresses are byte addresses of 32-bit registers, so their two lowest bits select no register; the bytes of a write are chosen by s_axi_wstrb"

# Scan inputs in the functional modes, against smp_clk: a quarter of the core
# period, as the SDC gives them, so that each chain's first flop stays timed
[[timing.port]]
name = "scan_in*"
modes = ["func_h"]
input_ns = [0.0, 2.003]

[[timing.port]]
name = "scan_in*"
modes = ["func_n"]
input_ns = [0.0, 2.404]

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and ties scan_out low, and each chain reaches u_part0 from the top's last flop of that chain, so the partitions' scan inputs are compared at 0, as they are read only in shift"

# Release 2.0: the chip plan's 6.7 mm2 for the block
[[goal]]
figure = "die_area_um2"
max = 6.7e6

# Mode H bursts of the last mode H slot, cleared in a mode N slot by one engine
# (the specification, Engine cycle budget, Deadline)
[[goal]]
figure = "bench_burst_cycles_h"
max = 7349
