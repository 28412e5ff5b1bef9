# Power of a placed or clock-tree layout under a workload's activity, for
# trials before routing. Wires are estimated from placement.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) eq "4_cts"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Activity as the sign-off's workload run wrote it: density in transitions
# a second and duty, by port or by instance.pin
namespace eval ::so {}
source $::env(ACTIVITY)
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set ports 0
set pins 0
set missing 0
foreach {name value} [array get ::so::activity] {
  lassign $value density duty
  set density [expr {$density * 1e-9}]
  set port [get_ports -quiet [escaped $name]]
  if {[llength $port] == 1} {
    set_power_activity -input_ports $port -density $density -duty $duty
    incr ports
    continue
  }
  set dot [string last "." $name]
  set pin [get_pins -quiet "[escaped [string range $name 0 [expr {$dot - 1}]]]/[string range $name [expr {$dot + 1}] end]"]
  if {[llength $pin] != 1} {
    if {$missing < 5} {
      puts "no pin $name"
    }
    incr missing
    continue
  }
  set_power_activity -pins $pin -density $density -duty $duty
  incr pins
}
puts "ACTIVITY ports $ports pins $pins missing $missing"

set out [open $::env(OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $out
report_power
