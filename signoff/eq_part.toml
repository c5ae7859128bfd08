include = "signoff/eq_part.limits.toml"
design = "designs/eq_part.json"
patience = 2

# The build folder is build/ unless "-D build=FOLDER" names another.
[vars]
build = "build"

[files]
synth = "$build/eq_part/synth/eq_part.v"
def = "$build/eq_part/orfs/results/ihp-sg13g2/eq_part/base/6_final.def"
gds = "$build/eq_part/orfs/results/ihp-sg13g2/eq_part/base/6_final.gds"

[[mode]]
name = "func_h"
sdc = ["constraints/eq_part.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/eq_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's context SRAM, which the bench's top-level RTL holds
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Inputs that the partition never reads
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches only the partition's assertions, which synthesis drops, because the top has already switched the partition's clock and resets for test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and ties scan_out low"

# Partition port budgets: shares of the period, derived in the floorplan plan
[[timing.port]]
name = ["sw_*", "job_valid", "job_carrier*", "job_parity", "job_mode", "job_slot*", "job_frame*", "job_context*", "sb_ready", "scan_in*"]
modes = ["func_h", "func_n"]
input_pct = [0, 60]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode"]
modes = ["func_h", "func_n"]
input_pct = [0, 30]

[[timing.port]]
name = ["job_ready", "sb_valid", "sb_data*", "sb_last", "res_*", "scan_out*"]
modes = ["func_h", "func_n"]
output_pct = [0, 70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Jobs on consecutive cycles, which the top's scheduler never offers, so that
# a job waits in the partition's job registers
[[extra_bench]]
top = "eq_part_tb"
files = ["tb/eq_tb_pkg.sv", "tb/eq_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Release 2.0: the chip plan's partition of 1.45 mm2
[[goal]]
figure = "die_area_um2"
max = 1.45e6
