# Aucuba-SPP readout pad views: sg13g2_IOPadTriOut30mA characterized past 10 pF
include = "signoff/aucuba_io.limits.toml"

[library]
cells = ["sg13g2_IOPadTriOut30mA"]
schematic = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/spice/sg13g2_io.spi"
bias = {iovdd = "vddio", iovss = "0"}

# Corners
# The locked corners carry no lib: no characterization of the pad ran to
# the end (record Readout pad views), and the level's checks stand in
# signoff/pending.

# Solver
# The same options are read by the characterizer (pad/characterize.py).
[spice]
options = "method=gear reltol=1e-3"

# One grid point, timed before the grid
[[bench]]
name = "one_point"
deck = "pad/benches/one_point.sp"
cell = "sg13g2_IOPadTriOut30mA"
minutes = 5

# Printed only: the bench is there to time a point with the sign-off
# command's own simulation set-up
[[spec]]
name = "c2p_rise_10pf"
figure = "one_point.c2p_rise_ns"
stretch = true
unit = "ns"
about = "c2p to pad, rising, 20 ps input edge (10 to 90%), 10 pF"
