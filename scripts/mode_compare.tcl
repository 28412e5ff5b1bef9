# Worst hold and setup endpoints of one mode at one corner, for the comparison of the test modes
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RUN)/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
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
