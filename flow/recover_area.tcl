# Area recovery after the global route's repair
# Repair leaves many gates larger than their slack needs, and the routed
# utilization may not pass the plan's 52% by more than half a point, spare
# cells included. Gates on paths with setup slack to spare are sized down,
# the changed nets are routed again, and the guides are written anew.

# Hold buffers and delay cells stay: removing them would spend the hold
# margin that the repair before this bought.
set kept [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
set kept [concat $kept [get_cells -quiet hold*]]

# So do the cones into the output pads. Their slack is the readout bus's
# clock-to-out, which the other chips on the bus budget at 12 ns, and
# sizing them down took 1.36 ns of it. The cones run back through the
# launching flops into the clock pads, so the top instance is dropped.
set output_pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*Out*"]
set pad_inputs [get_pins -quiet -of_objects $output_pads -filter "direction == input"]
set cones {}
foreach inst [get_fanin -to $pad_inputs -flat -only_cells] {
  if { $inst ne [sta::top_instance] } {
    lappend cones $inst
  }
}
utl::info FLW 980 "Area recovery leaves [llength $kept] delay cells and hold buffers and [llength $cones] cells ahead of output pads alone."
set_dont_touch $kept
set_dont_touch $cones

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 0.2 -verbose
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
unset_dont_touch $kept
unset_dont_touch $cones
