name,figure,value
aucuba,bench_out_cycles_per_word,4
aucuba,bench_strip_msps,160
aucuba,bench_triggers_accepted,48
aucuba,bench_triggers_refused,0
aucuba,bench_window_end_ns,701610
aucuba,bench_window_start_ns,547998
aucuba,cell_area_um2,967224
aucuba,core_area_um2,2.79164e+06
aucuba,die_area_um2,5.74082e+06
aucuba,excepted_endpoints,22
aucuba,exceptions,12
aucuba,hold_slack_ns,0.089356
aucuba,max_delays_ns,25
aucuba,period_ns,8.333
aucuba,power_mw,50.9145
aucuba,setup_slack_ns,0.131609
aucuba,synth_cells,30707
aucuba,timed_endpoints,65045
aucuba,wire_length_um,2.61363e+06
aucuba_deep,bench_out_cycles_per_word,4
aucuba_deep,bench_strip_msps,160
aucuba_deep,bench_triggers_accepted,48
aucuba_deep,bench_triggers_refused,0
aucuba_deep,bench_window_end_ns,701610
aucuba_deep,bench_window_start_ns,547998
aucuba_deep,cell_area_um2,968842
aucuba_deep,core_area_um2,3.27824e+06
aucuba_deep,die_area_um2,6.4313e+06
aucuba_deep,excepted_endpoints,28
aucuba_deep,exceptions,12
aucuba_deep,hold_slack_ns,0.077878
aucuba_deep,max_delays_ns,25
aucuba_deep,period_ns,8.333
aucuba_deep,power_mw,51.3639
aucuba_deep,setup_slack_ns,0.062652
aucuba_deep,synth_cells,30906
aucuba_deep,timed_endpoints,65108
aucuba_deep,wire_length_um,2.6009e+06
