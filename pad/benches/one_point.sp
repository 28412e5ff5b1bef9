* One grid point of the readout pad: c2p rising into 10 pF, enable held high
vvss vss 0 0
viovss iovss 0 0
vvdd vdd 0 {vdd}
viovdd iovdd 0 {vddio}
ven en 0 {vdd}
vin c2p 0 pwl(0 0 1n 0 1.025n {vdd})
x1 vss vdd iovss iovdd c2p en pad sg13g2_IOPadTriOut30mA
cl pad 0 10p
.tran 10p 10n
.meas tran c2p_rise_ns trig v(c2p) val='0.5*vdd' rise=1 targ v(pad) val='0.5*vddio' rise=1
.meas tran pad_slew_ns trig v(pad) val='0.1*vddio' rise=1 targ v(pad) val='0.9*vddio' rise=1
.control
run
let c2p_rise = c2p_rise_ns*1e9
let pad_slew = pad_slew_ns*1e9
echo "c2p_rise_ns = $&c2p_rise"
echo "pad_slew_ns = $&pad_slew"
.endc
.end
