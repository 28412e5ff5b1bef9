# The chip's layout in the transition bursts, with the tester cycles of the
# worst bursts of the pattern set (testbench test scan_burst), for the power
# of the launch-to-capture period and its static drop. Only parasitics,
# power and ir are run from it. Another stimulus is taken with
# -D stimulus=FILE, its N-th burst window with -D burst=N, and a layout
# built elsewhere with -D build=FOLDER.
include = "signoff/aucuba_impl.toml"
design = "design.json"

[vars]
variant = "base"
build = "build"
stimulus = "build/burst_stimulus/core.hex"
burst = "1"

[files]
synth = "$build/synth/aucuba_chip.v"
def = "$build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.gds"

[power]
mode = "func"
workload = "+test=scan_burst +stimulus=$stimulus +burst=$burst"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
