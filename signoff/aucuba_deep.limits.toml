# Aucuba-SPP-D, the deep-buffer derivative, the whole chip as one level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
# 2% per rail at 1.25 times the power-virus power, stated at the virus power itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sys_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Ports in functional mode, at the pads
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "cmd_in"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "tok_in"
modes = ["func"]
input_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 13.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "tok_out"
modes = ["func"]
output_ns = [0.0, 13.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 13.0]
load_ff = 10000
against = "pin"

# Ports in scan shift and capture, against the 50 ns test clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# Throughput, from the power-virus workload run
[[goal]]
figure = "bench_strip_msps"
min = 159.5

[[goal]]
figure = "bench_out_cycles_per_word"
max = 4.0

# Outline: a 1,811 um square core at 52% utilization, and a 2,536 um square die (core + 2 x 360 um, rounded up to the grid)
[[goal]]
figure = "die_area_um2"
max = 6432000
