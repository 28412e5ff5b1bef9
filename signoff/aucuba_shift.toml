# The chip's layout under scan shift, with the tester cycles of the scan
# patterns (testbench test scan_shift), for shift power and static drop.
# Only power and ir are run from it. Another stimulus is taken with
# -D stimulus=FILE, and the capture cycles of pattern group N alone with
# -D window=capture -D capture=N.
include = "signoff/aucuba_impl.toml"
design = "design.json"

[vars]
variant = "base"
stimulus = "build/shift_stimulus/patterns.hex"
window = "window"
capture = "2"

[files]
synth = "build/synth/aucuba_chip.v"
def = "build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.gds"

[power]
mode = "shift"
workload = "+test=scan_shift +stimulus=$stimulus +capture=$capture"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
