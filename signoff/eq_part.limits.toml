# Tugtupite-EQ partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock by mode, and scan shift on the same port
[[timing.clock]]
name = "core_clk"
modes = ["func_h"]
period_ns = 8.0129
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["func_n"]
period_ns = 9.6154
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 62% of the frozen netlist's cell area, plus the
# five SRAMs with their halos
[[goal]]
figure = "die_area_um2"
max = 1.849e6
