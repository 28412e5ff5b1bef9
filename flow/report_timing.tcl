# Slow-corner timing of a placed stage, with placement parasitics

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)

# Worst setup and hold slack for each capturing clock
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clock [get_property [get_property $path endpoint_clock] name]
    puts [format "%-8s %s slack %.3f ns at %s" $clock $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

# Register to register paths alone, the SRAM read paths aside
set flops [get_cells -filter "is_sequential == true && is_macro == false"]
set flop_inputs [get_pins -of_objects $flops -filter "direction == input"]
report_checks -path_delay max -from $flops -to $flop_inputs -group_path_count 25 \
  -endpoint_path_count 1 -sort_by_slack -format end > $reports/logic_endpoints.rpt
report_checks -path_delay max -from $flops -to $flop_inputs -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/logic_paths.rpt
