# Aucuba-SPP readout pad views: the specification's corners for the pad
# library that carries the readout bus's 10 pF board load within its tables
kind = "models"
kit = "ihp-sg13g2"

# The chip's three timing corners, each with the I/O supply that the kit's
# pad views use there; resistors and capacitors at their slow case at the
# slow corner and their fast case at the fast corner
[[corner]]
name = "slow_1p08V_125C"
process = "ss"
vdd = 1.08
temp = 125
res = "wcs"
cap = "wcs"
params = {vddio = 3.0}

[[corner]]
name = "typ_1p20V_25C"
process = "tt"
vdd = 1.2
temp = 25
params = {vddio = 3.3}

[[corner]]
name = "fast_1p32V_m40C"
process = "ff"
vdd = 1.32
temp = -40
res = "bcs"
cap = "bcs"
params = {vddio = 3.6}
