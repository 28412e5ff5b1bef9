# Power of the virus workload at one corner, per instance

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RUN)/layout/final.odb

# SPEF in its own hierarchy divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(RUN)/power/ports.sdc
namespace eval ::so {}
source $::env(RUN)/activity/activity.tcl

# A macro or pad without its Liberty would silently count as no power
set missing {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match {RM_*} $cell] || [string match {sg13g2_IOPad*} $cell]} {
    if {[$inst liberty_cell] eq "NULL"} { lappend missing $cell }
  }
}
if {[llength $missing]} {
  puts "Error: no Liberty for [lsort -unique $missing]"
  exit 1
}

# Per-instance table
set table [open $::env(OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set watts [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$watts] \t]
}
close $table

report_power
