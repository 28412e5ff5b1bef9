# Inverter pair of spare group evt into _13493_ (_33534_ Y to _33535_ A)
release base
components 66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9

spare spare_evt_inv0
spare spare_evt_inv1

disconnect spare_evt_inv0 A
disconnect spare_evt_inv1 A
disconnect _33535_ A

net eco_evt_inv_mid
net eco_evt_inv_out

connect spare_evt_inv0 A _13493_
connect spare_evt_inv0 Y eco_evt_inv_mid
connect spare_evt_inv1 A eco_evt_inv_mid
connect spare_evt_inv1 Y eco_evt_inv_out
connect _33535_ A eco_evt_inv_out
