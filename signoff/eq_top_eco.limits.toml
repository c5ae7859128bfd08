# Tugtupite-EQ top level after an ECO: limits from the specification, as for the top
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Muxed and divided clocks, by mode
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
name = "cfg_clk"
modes = ["func_h"]
period_ns = 16.0257
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func_n"]
period_ns = 19.2308
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func_h"]
period_ns = 10.6838
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func_n"]
period_ns = 12.8206
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Generator outputs, which run in every mode
[[timing.clock]]
name = "core_clk_h"
period_ns = 8.0129

[[timing.clock]]
name = "core_clk_n"
period_ns = 9.6154

[[timing.clock]]
name = "smp_clk_h"
period_ns = 10.6838

[[timing.clock]]
name = "smp_clk_n"
period_ns = 12.8206

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# West: channelizer samples
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func_h", "func_n"]
input_ns = [0.6, 4.8]

# East: soft bits to the channel decoder
[[timing.port]]
name = ["sb_data*", "sb_valid", "sb_ready"]
modes = ["func_h", "func_n"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# North: AXI4-Lite on cfg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func_h", "func_n"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port in scan shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: the largest cycle count of any burst, context load included
[[goal]]
figure = "bench_burst_cycles_n"
max = 6500

[[goal]]
figure = "bench_burst_cycles_h"
max = 7800

# Outline at RTL freeze: partitions at 62% and the top's own area at 64% of
# the frozen netlists' cell area, in a 1.4:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 8.35e6
