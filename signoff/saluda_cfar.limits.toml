kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# drop and power at the slow corner, each SRAM macro counted at 3 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_map_cycles"
max = 263300

# frozen outline: die of 118.044 x 186.840 um at 54% starting utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 22060
