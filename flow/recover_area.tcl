# Area recovery after the global route's repair
# Repair leaves many gates larger than their slack needs, and the routed
# utilization may not pass the plan's 52% by more than half a point, spare
# cells included. Gates on paths with setup slack to spare are sized down,
# the changed nets are routed again, and the guides are written anew.

# Hold buffers and delay cells stay: removing them would spend the hold
# margin that the repair before this bought.
set kept [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
set kept [concat $kept [get_cells -quiet hold*]]
set_dont_touch $kept

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 0.2 -verbose
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
unset_dont_touch $kept
