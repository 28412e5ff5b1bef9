# scan_en from its pad to every SCE pin, timed as a tester input of the
# capture mode. The tester changes scan_en only in a cycle without a clock
# pulse, so a one-cycle setup check with the 10 ns input budget covers its
# fall before a capture edge and its rise before the first unload edge.
source [file join [file dirname [info script]] read_run.tcl]
read_sdc constraints/capture.sdc
unset_case_analysis [get_ports scan_en]
set budget [expr {[info exists ::env(SCAN_EN_DELAY)] ? $::env(SCAN_EN_DELAY) : 10.0}]
set_input_delay -clock test_clk -max $budget [get_ports scan_en]
set_input_delay -clock test_clk -min 0.0 [get_ports scan_en]

set sce [get_pins -hierarchical */SCE]
if {[llength $sce] < 10000} {
  puts "SCAN ENABLE TIMING FAIL: only [llength $sce] SCE pins found"
  exit 1
}
# The gates' SCE ends a clock gating check, whose path object the timer
# cannot query, so the slack is read from the report.
sta::redirect_string_begin
report_checks -from [get_ports scan_en] -to $sce -path_delay max -format full
set report [sta::redirect_string_end]
puts $report
if {![regexp {Endpoint: (\S+)} $report -> endpoint] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
  puts "SCAN ENABLE TIMING FAIL: no path from scan_en to the SCE pins"
  exit 1
}
puts [format "scan_en: %d SCE pins, worst %s, setup slack %.3f ns" [llength $sce] $endpoint $slack]
if {$slack < 0} {
  puts "SCAN ENABLE TIMING FAIL: setup slack [format %.3f $slack] ns"
  exit 1
}
puts "SCAN ENABLE TIMING PASS"
