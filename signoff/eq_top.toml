include = "signoff/eq_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/eq_top/synth/eq_top.v"
def = "build/eq_top/placed.def"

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
lef = "build/eq_part/views/eq_part.lef"
lib = { slow = "build/eq_part/views/eq_part_func_h_slow.lib", typical = "build/eq_part/views/eq_part_func_h_typ.lib", fast = "build/eq_part/views/eq_part_func_h_fast.lib" }
report = "build/signoff/eq_part/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and ties scan_out low"
