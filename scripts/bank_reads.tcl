# Read paths of the event banks on a sign-off run's layout and parasitics:
# each bank's clock pin against the read register's, and the worst setup
# slack into that register, fails under MIN_SLACK
foreach name {RUN SPEF SDC LIBS MIN_SLACK} {
  if {![info exists ::env($name)]} {
    puts "BANK READS FAIL: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] read_run.tcl]
read_sdc $::env(SDC)

set banks [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*x32_c2_bm_bist"]
if {[llength $banks] != 4} {
  puts "BANK READS FAIL: [llength $banks] event banks, not 4"
  exit 1
}

# The timing graph, before any property is read
report_worst_slack -max > /dev/null
set failed 0
puts [format "%-36s %9s %9s %9s %9s" bank A_CLK reg_CLK early slack]
foreach bank $banks {
  set name [get_full_name $bank]
  set wrapper [file rootname $name]
  set macro_clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set registers {}
  foreach cell [get_cells -quiet "$wrapper.dout*"] {
    if {[regexp {\.dout\[[0-9]+\]\$_DFF[A-Z_]*_$} [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] != 32} {
    puts "BANK READS FAIL: $name has [llength $registers] read register bits, not 32"
    exit 1
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]}]
  }
  set register_clock [expr {$total / 32}]
  set path [find_timing_paths -path_delay max -through [get_pins $name/A_DOUT*] -group_path_count 1]
  if {[llength $path] == 0} {
    puts "BANK READS FAIL: no timed read path from $name"
    exit 1
  }
  set slack [get_property $path slack]
  puts [format "%-36s %9.3f %9.3f %9.3f %9.3f" $name $macro_clock $register_clock \
    [expr {$register_clock - $macro_clock}] $slack]
  if {$slack < $::env(MIN_SLACK)} {
    incr failed
  }
}
if {$failed > 0} {
  puts "BANK READS FAIL: $failed banks under $::env(MIN_SLACK) ns"
  exit 1
}
puts "BANK READS PASS: every read at least $::env(MIN_SLACK) ns"
