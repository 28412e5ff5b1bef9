# The chip's layout under release 1.3's power virus (case virus_parity), for
# the power by unit under both viruses on one layout. Only power and ir are
# run from it.
include = "signoff/aucuba_impl.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/aucuba_chip.v"
def = "build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/aucuba/$variant/6_final.gds"

[power]
workload = "+test=virus_parity"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
