# Synthesis of aucuba_chip at the slow corner (gatesyn)
#   gatesyn tools/synth.tcl   with SYNTH_* from tools/tools.mk in the environment

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(SYNTH_MACROS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the process, not the wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Pads, scan flops and clock gates only where the RTL places them by hand
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, storing the true value, so that sign-off's
# register pairing and the equivalence proof see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach name $::env(SYNTH_DEFINES) {
  read_rtl -define $name
}
read_rtl -top aucuba_chip {*}$::env(SYNTH_RTL)
set_layout_estimate -no_port_buffers
read_sdc $::env(SYNTH_SDC)

# Clock muxes, clock gates and scan muxes are kit cells placed by hand. The
# core_clk mux has the same pad on both inputs, so it must not be folded.
set_dont_touch [get_cells {*.u_cell}]

synthesize -effort medium -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.rpt
write_netlist -flat $::env(SYNTH_NETLIST)
