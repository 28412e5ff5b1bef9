# Tree matching and timing repair on the built trees

# Test input of the sys_clk root mux back on the core_clk pad
[$::sys_root_mux findITerm A1] connect $::sys_root_test_net

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival over a tree's own registers. The sys_clk registers also see
# core_clk through the test input, so they are left out of core_clk.
proc mean_clock_arrival { clock { other "" } } {
  set skip {}
  if { $other ne "" } {
    foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
      dict set skip [get_full_name $pin] 1
    }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![dict exists $skip [get_full_name $pin]] && [string is double -strict $arrival] } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Tree matching
# The sys_clk tree has a few hundred sinks and comes out about 1 ns
# shorter than the core_clk tree with its clock gates. The 3:1 crossing
# needs both to arrive together, so buffers go in at the sys_clk root
# until its mean arrival is within half a buffer of core_clk's.
# We read the gap on a global route. The placement estimate prices the
# long core_clk trunks about 0.1 ns above extraction at the slow corner,
# and the sys_clk tree only half that, which left sys_clk 0.1 to 0.2 ns
# late once routed. The buffers stand at the mux with next to no wire,
# so the placement estimate gives each one's share.
# The tree stage does not get the routing layers, so they come under a
# name of their own.
set block [ord::get_db_block]
lassign $::env(CTS_MATCH_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
set core_arrival [mean_clock_arrival core_clk sys_clk]
set sys_arrival [mean_clock_arrival sys_clk]
set gap [expr {$core_arrival - $sys_arrival}]
utl::info FLW 952 [format "Mean clock arrival on the global route: core_clk %.3f ns, sys_clk %.3f ns." \
  $core_arrival $sys_arrival]

estimate_parasitics -placement
set match_master [[ord::get_db] findMaster $::env(CTS_MATCH_BUFFER)]
set mux_output [$::sys_root_mux findITerm X]
set mux_location [$::sys_root_mux getLocation]
set step 0.1
set added 0
set start [mean_clock_arrival sys_clk]
set sys_arrival $start
while { $gap - ($sys_arrival - $start) > $step / 2 && $added < 40 } {
  set name "clkbuf_sys_match_$added"
  set buffer [odb::dbInst_create $block $match_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  set root_net [$mux_output getNet]
  $mux_output disconnect
  $mux_output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root_net
  $buffer setLocation {*}$mux_location
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added

  estimate_parasitics -placement
  set before $sys_arrival
  set sys_arrival [mean_clock_arrival sys_clk]
  set step [expr {max($sys_arrival - $before, 0.02)}]
}
global_connect
utl::info FLW 953 [format "%d buffers at the sys_clk root: %.3f ns of the %.3f ns gap." \
  $added [expr {$sys_arrival - $start}] $gap]

source $::env(MODES_TCL)
estimate_parasitics -placement

# The scan_en tree was built by location at stitching. It is untimed in
# this mode, and repair would rebuild it for area into a chain of 19 levels.
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_tree_*]

repair_timing_helper
detailed_placement
check_placement -verbose
