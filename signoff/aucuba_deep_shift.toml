# The derivative's layout under scan shift, with the tester cycles of its
# scan patterns (testbench test scan_shift), for shift power and static
# drop. Only power and ir are run from it, with the same -D settings as
# the chip's.
include = ["signoff/aucuba_deep.limits.toml", "signoff/aucuba_common.toml"]
design = "designs/aucuba_deep.json"

[vars]
variant = "base"
stimulus = "build/deep/shift_stimulus/patterns.hex"
window = "window"
capture = "2"

[files]
synth = "build/deep/synth/aucuba_chip.v"
def = "build/deep/flow/results/ihp-sg13g2/aucuba_deep/$variant/6_final.def"
gds = "build/deep/flow/results/ihp-sg13g2/aucuba_deep/$variant/6_final.gds"

# Event banks of 1,024 words
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_models.sv"]

[power]
mode = "shift"
workload = "+test=scan_shift +stimulus=$stimulus +capture=$capture"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
