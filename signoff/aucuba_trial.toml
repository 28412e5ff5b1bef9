# Workload activity on a placed or clock-tree layout, for power trials before
# routing. Its power check stops, since extraction finds no routed net.
include = "signoff/aucuba_impl.toml"
design = "design.json"

[power]
workload = "+test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[vars]
workload = "virus"
stage = "3_place"

[files]
synth = "build/synth/aucuba_chip.v"
def = "build/flow/results/ihp-sg13g2/aucuba/base/$stage.def"
gds = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.gds"
