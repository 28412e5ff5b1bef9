run,stage,core_clk_wns_ns,sys_clk_wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct
place_first,detailed placement,0.355,3.019,0.000,-0.438,not routed,not routed,967750,72.3
place_plan_outline,detailed placement,0.681,3.007,0.000,-0.369,0,not routed,960340,71.9
place_core52,detailed placement,0.142,3.112,0.000,-0.361,0,not routed,962084,52.4
