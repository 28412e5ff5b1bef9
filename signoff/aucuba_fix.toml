# Aucuba-SPP release 1.3: the read-back lost fix, made in metal alone on the
# spare cells of the release 1.2 base layers
#   signoff run signoff/aucuba_fix.toml
include = "signoff/aucuba_impl.toml"
name = "aucuba_fix"
design = "eco/readback_lost/design.json"

[files]
synth = "build/fix/readback_lost/synth/aucuba_chip.v"
def = "build/flow/results/ihp-sg13g2/aucuba/readback_lost/6_final.def"
gds = "build/flow/results/ihp-sg13g2/aucuba/readback_lost/6_final.gds"

# The base layers, placement, pins and outline are release 1.2's, and the
# top metals carry only the supply grid. Logic cannot be kept, since the
# function changes, nor the clock tree, since a core_clk leaf and the
# scan_en tree each gain a sink.
[frozen]
start = "build/flow/results/ihp-sg13g2/aucuba/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only fix on the spare cells of release 1.2"

# Metal alone: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults of the new logic, planted in the patched RTL copy that
# make fix-sources writes; each must fail the bench
[[fault]]
patch = "tests/cases/fix_faults/set_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/exemption_left_out.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/exemption_on_register_reads.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/exemption_fill_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/clear_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/clear_on_any_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/read_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/cleared_by_sys_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/kept_through_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_faults/version_0a51.patch"
fails = "bench"
