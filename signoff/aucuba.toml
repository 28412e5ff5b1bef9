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
