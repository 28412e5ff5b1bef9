# Hold at the reset synchronizers' first stage in scan shift, fast corner
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# The flop takes SCD in shift, but its hold arc on D carries no SCE condition
report_checks -path_delay min -to [get_pins {u_sys_rst_sync.stage1_n$_DFF_P_/D}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {u_core_rst_sync.stage1_n$_DFF_P_/D}] -format full_clock_expanded
