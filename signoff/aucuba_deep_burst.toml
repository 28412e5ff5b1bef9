# The derivative's layout in the transition bursts, with the tester cycles
# of the worst bursts of its pattern set (testbench test scan_burst), for
# the power of the launch-to-capture period and its static drop. Only
# parasitics, power and ir are run from it, with the same -D settings as
# the chip's.
include = ["signoff/aucuba_deep.limits.toml", "signoff/aucuba_common.toml"]
design = "designs/aucuba_deep.json"

[vars]
variant = "base"
build = "build/deep"
stimulus = "build/deep/burst_stimulus/core.hex"
burst = "1"

[files]
synth = "$build/synth/aucuba_chip.v"
def = "$build/flow/results/ihp-sg13g2/aucuba_deep/$variant/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/aucuba_deep/$variant/6_final.gds"

# Event banks of 1,024 words
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_models.sv"]

[power]
mode = "func"
workload = "+test=scan_burst +stimulus=$stimulus +burst=$burst"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
