# Worst hold and setup endpoints of one mode at one corner, for the comparison of the test modes
source [file join [file dirname [info script]] read_run.tcl]
read_sdc $::env(SDC)

set table [open $::env(OUT) w]
puts $table "check\tendpoint\tstartpoint\tslack_ns"
foreach {check delay} {hold min setup max} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $table [format "%s\t%s\t%s\t%.4f" $check $end $start [get_property $path slack]]
  }
}
close $table
