# Synthesis of one mutated module alone (gatesyn)
#   gatesyn tools/mutant_proofs/module_synth.tcl   with MODULE_* in the environment

set platform $::env(PLATFORM_DIR)

set_thread_count $::env(MODULE_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Same cell and register rules as the chip's synthesis
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A diff switches its mutation on through a MUTANT parameter, which the chip
# sets on one instance and this run sets at the module's top.
read_rtl -top $::env(MODULE_TOP) -parameter MUTANT=1 {*}$::env(MODULE_RTL)
set_dont_touch [get_cells {*.u_cell}]

synthesize -effort medium
write_netlist -flat $::env(MODULE_NETLIST)
