* Kit antenna diode (darea, clamp gate size) swept through -3 n Vt at the slow corner
.lib cornerDIO.lib dio_ss
.temp 125
va anode 0 0
d1 anode 0 darea area=0.3072
.dc va -0.2 0.05 0.01
.control
run
print v(anode) i(va)
.endc
.end
