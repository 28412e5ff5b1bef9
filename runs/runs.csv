run,stage,core_clk_wns_ns,sys_clk_wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct
place_first,detailed placement,0.355,3.019,0.000,-0.438,not routed,not routed,967750,72.3
place_plan_outline,detailed placement,0.681,3.007,0.000,-0.369,0,not routed,960340,71.9
place_core52,detailed placement,0.142,3.112,0.000,-0.361,0,not routed,962084,52.4
route_first,detailed route,0.761,0.949,0.000,0.100,0,104,1006910,54
route_feeds,final,not read,not read,0.000,0.002,0,0,not read,52
route_core52,final,0.676,0.712,0.000,0.099,0,0,964148,52
signoff_first,sign-off (fill missing),0.105 (worst of all paths),not read,0.000,0.099,0,39,964149,52.1
signoff_second,sign-off,0.105 (worst of all paths),not read,0.000,0.099,0,0,964149,52.1
release_first,sign-off from a clean checkout,0.105 (worst of all paths),not read,0.000,0.099,0,0,964149,52.1
release_1_0,sign-off from a clean checkout,0.115 (worst of all paths),not read,0.000,0.090,0,0,962487,52.0
release_1_1,sign-off of both levels from a clean checkout,0.115 (worst of all paths),not read,0.000,0.090,0,0,962487,52.0
spare_cells_a,sign-off checks of the first spare mix,0.086 (worst of all paths),not read,0.000,0.092,0,not run,975215,52.5
spare_cells_d,sign-off checks with the area recovery,0.108 (worst of all paths),not read,0.000,0.083,0,not run,969078,52.3
spare_cells,sign-off checks with the output cones kept,0.108 (worst of all paths),not read,0.000,0.081,0,not run,969285,52.3
release_1_2,sign-off of both levels from a clean checkout,0.108 (worst of all paths),not read,0.000,0.081,0,0,969285,52.3
eco_trial,sign-off checks of a metal-only ECO on release 1.2,0.108 (worst of all paths),not read,0.000,0.081,0,0,969285,52.3
readback_lost_fix,whole sign-off of the read-back lost fix on release 1.2's base layers,0.108 (worst of all paths),not read,0.000,0.081,0,0,969285,52.3
release_1_3,sign-off of the base and the fix from a clean checkout,0.108 (worst of all paths),not read,0.000,0.081,0,0,969285,52.3
release_2_0_first,sign-off slack and power checks of the first layout with all three power measures,0.117 (worst of all paths),not read,0.000,0.097,not read,not run,not read,52.2
eco_trial_2_0,sign-off checks of a metal-only ECO on release 2.0,0.099 (worst of all paths),not read,0.000,0.099,not read,not run,970655,52.3
release_2_0,sign-off from a clean checkout,0.099 (worst of all paths),not read,0.000,0.099,4 (global route),0,970655,52.3
capture_first,sign-off timing checks of the capture mode on release 2.0's layout,0.099 (worst of all paths),not read,0.000,0.099,not read,not run,not read,not read
release_2_1,sign-off from a clean checkout with the production test,0.099 (worst of all paths),not read,0.000,0.099,4 (global route),0,970655,52.3
deep_first,derivative's first layout through detailed route with sign-off slack and electrical,0.087 (worst of all paths),not read,0.000,0.098,11 (global route),0,969911,51.9
release_2_2,sign-off from a clean checkout with the production test (chip),0.099 (worst of all paths),not read,0.000,0.099,4 (global route),0,970655,52.3
release_2_2_deep,derivative's sign-off from a clean checkout with the production test,0.087 (worst of all paths),not read,0.000,0.098,11 (global route),0,969911,51.9
release_2_3,sign-off from a clean checkout with the production test (chip),0.099 (worst of all paths),not read,0.000,0.099,4 (global route),0,970655,52.3
release_2_3_deep,derivative's sign-off from a clean checkout with the production test,0.087 (worst of all paths),not read,0.000,0.098,11 (global route),0,969911,51.9
transition_first,transition patterns and their checks on the layouts of release_2_3 and release_2_3_deep,not read,not read,not read,not read,not read,not read,not read,not read
release_2_4_deep_first,derivative's first layout of the repaired RTL; own clock tree check failed on a core_clk skew of 0.611 ns and the sign-off was stopped for want of memory,not read,not read,not read,not read,1 (global route),not read,not read,not read
release_2_4,sign-off from a clean checkout with the production test (chip),0.132 (worst of all paths),not read,0.000,0.089,1 (global route),0,967224,52.2
release_2_4_deep,derivative's sign-off from a clean checkout with the production test,0.063 (worst of all paths),not read,0.000,0.078,1 (global route),0,968842,51.9
release_2_5,sign-off from a clean checkout with the production test (chip; every register takes the reset at D),0.082 (worst of all paths),not read,0.000,0.100,2 (global route),0,974082,52.45
release_2_5_deep,derivative's sign-off from a clean checkout with the production test (every register takes the reset at D),0.083 (worst of all paths),not read,0.000,0.074,5 (global route),0,979690,52.21
