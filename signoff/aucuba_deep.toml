# Aucuba-SPP-D, the deep-buffer derivative, the whole chip as one level
include = ["signoff/aucuba_deep.limits.toml", "signoff/aucuba_common.toml"]
design = "designs/aucuba_deep.json"

[vars]
variant = "base"

[files]
synth = "build/deep/synth/aucuba_chip.v"
def = "build/deep/flow/results/ihp-sg13g2/aucuba_deep/$variant/6_final.def"
gds = "build/deep/flow/results/ihp-sg13g2/aucuba_deep/$variant/6_final.gds"

# Event banks of 1,024 words
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_models.sv"]

# Power and IR under the power virus, over its 48 frames. The virus power
# is recorded, with no bound of its own.
[power]
workload = "test=virus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Faults of the deeper ring and the widened BIST decode, each caught by the
# testbench

# Bank bit 10 stuck, so the ring wraps at 1,024 words
[[fault]]
patch = "tests/cases/deep_faults/ring_1024_words.patch"
fails = "bench"

# The tables decoded on address bit 8 alone
[[fault]]
patch = "tests/cases/deep_faults/tables_on_bit_8.patch"
fails = "bench"
