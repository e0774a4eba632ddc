# dpu: limits from the specification

kind = "block"
kit = "asap7"
cells = 104000                 # ceiling, twice the estimate of 52,000 placed cells

[limits]
ir_drop_pct = 2.0              # static drop per rail

[power]
macro_mw.fakeram_256x128 = 4.0 # per SRAM, for the drop analysis

[routing]
top_layer = "M7"               # M8 and M9 carry the chip's straps
top_supply_layer = "M7"

# Clocks: 1.0 GHz main, 200 MHz configuration, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets: each interface's figure holds for its inputs and outputs,
# at the same share of the period as in the 900 MHz grade (45%, 40%, 50%)
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained workload: one multiply-add per lane per cycle
[[goal]]
figure = "bench_mac_per_lane_cycle"
min = 1.0

# Outline: 1.6:1 at 50% starting utilization of the frozen netlist
# (die 218.323 by 137.202 um)
[[goal]]
figure = "die_area_um2"
max = 29955
