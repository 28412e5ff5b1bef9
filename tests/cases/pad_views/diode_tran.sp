* Kit antenna diode on a node that falls from 3 V to 0 through 1 kOhm
.lib cornerDIO.lib dio_ss
.temp 125
vsource drive 0 pwl(0 3 1n 3 2n 0)
rdrive drive gate 1k
cgate gate 0 10f
xdiode 0 gate dantenna l=0.64u w=0.48u
.tran 1p 5n
.control
run
let last = length(time) - 1
print time[last]
.endc
.end
