# Slow-corner SDF of a routed netlist with its sign-off parasitics
foreach name {NETLIST SPEF LIBS SDC SDF} {
  if {![info exists ::env($name)]} {
    puts "WRITE SDF FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design aucuba_chip

# Parasitics
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
if {![read_spef $::env(SPEF)]} {
  puts "WRITE SDF FAIL: cannot read $::env(SPEF)"
  exit 1
}
sta::set_path_divider /

# The board's input edges from the functional constraints. The scan and
# test controls change in the simulation, so their case values go, and
# derates belong to the timer, not to the delays.
read_sdc $::env(SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
unset_timing_derate

# Every net with a load takes its wires from the SPEF. Left out are the
# bond nets between ports and pads and the open outputs of spare cells.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set open 0
set bond 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] || [string match */pad $name]} {
    incr bond
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "WRITE SDF FAIL: the net of $name has loads and no parasitics in $::env(SPEF)"
    exit 1
  }
  incr open
}
puts "nets without parasitics: $bond bond nets, $open open outputs"

write_sdf -no_timestamp -digits 4 $::env(SDF)
puts "WRITE SDF DONE: $::env(SDF)"
