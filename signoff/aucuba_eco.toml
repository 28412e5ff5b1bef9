# Aucuba-SPP after a metal-only ECO on the release layout
#   signoff run signoff/aucuba_eco.toml -D variant=eco_trial
include = "signoff/aucuba.toml"
name = "aucuba_eco-$variant"

# Spares are wired on Metal2 to Metal5 alone, and the function is kept.
# The top metals carry only the supply grid, which no ECO touches.
[frozen]
start = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "logic"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
