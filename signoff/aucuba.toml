# Aucuba-SPP, the whole chip as one level
include = "signoff/aucuba_impl.toml"
design = "design.json"

# The layout's flow variant: base, or a metal-only ECO's
[vars]
variant = "base"

[files]
synth = "build/synth/aucuba_chip.v"
def = "build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.gds"

# Power and IR under the power virus, over its 48 frames
[power]
workload = "test=virus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 2.0's power target, at the typical corner
[[goal]]
figure = "power_mw"
max = 52.0

# Faults of the read-back lost flag, each caught by the testbench

[[fault]]
patch = "tests/cases/readback_lost_faults/set_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/exemption_left_out.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/exemption_on_register_reads.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/exemption_fill_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/clear_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/clear_on_any_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/read_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/cleared_by_sys_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/kept_through_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/readback_lost_faults/version_0a52.patch"
fails = "bench"

# A delay line's bank taken from the strip index, which a frame that starts
# after a drain of fewer than four slots puts out of turn
[[fault]]
patch = "tests/cases/banked_line_faults/bank_from_strip_index.patch"
fails = "bench"
