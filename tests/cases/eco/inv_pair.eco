# Inverter pair of spare group trig into _03532_ (_24750_ Y to _24751_ A)
release base
components 37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79

spare spare_trig_inv0
spare spare_trig_inv1

disconnect spare_trig_inv0 A
disconnect spare_trig_inv1 A
disconnect _24751_ A

net eco_trig_inv_mid
net eco_trig_inv_out

connect spare_trig_inv0 A _03532_
connect spare_trig_inv0 Y eco_trig_inv_mid
connect spare_trig_inv1 A eco_trig_inv_mid
connect spare_trig_inv1 Y eco_trig_inv_out
connect _24751_ A eco_trig_inv_out
