name,figure,value
aucuba,bench_out_cycles_per_word,4
aucuba,bench_strip_msps,160
aucuba,bench_triggers_accepted,48
aucuba,bench_triggers_refused,0
aucuba,bench_window_end_ns,202370
aucuba,bench_window_start_ns,48758
aucuba,cell_area_um2,969285
aucuba,core_area_um2,2.79164e+06
aucuba,die_area_um2,5.74082e+06
aucuba,excepted_endpoints,28
aucuba,exceptions,10
aucuba,hold_slack_ns,0.080702
aucuba,max_delays_ns,25
aucuba,period_ns,8.333
aucuba,power_mw,62.3293
aucuba,setup_slack_ns,0.108326
aucuba,synth_cells,31774
aucuba,timed_endpoints,45134
aucuba,wire_length_um,2.40547e+06
aucuba_fix,bench_out_cycles_per_word,4
aucuba_fix,bench_strip_msps,160
aucuba_fix,bench_triggers_accepted,48
aucuba_fix,bench_triggers_refused,0
aucuba_fix,bench_window_end_ns,202370
aucuba_fix,bench_window_start_ns,48758
aucuba_fix,cell_area_um2,969285
aucuba_fix,core_area_um2,2.79164e+06
aucuba_fix,die_area_um2,5.74082e+06
aucuba_fix,excepted_endpoints,28
aucuba_fix,exceptions,10
aucuba_fix,hold_slack_ns,0.080738
aucuba_fix,max_delays_ns,25
aucuba_fix,period_ns,8.333
aucuba_fix,power_mw,62.3414
aucuba_fix,setup_slack_ns,0.108326
aucuba_fix,synth_cells,31875
aucuba_fix,timed_endpoints,45140
aucuba_fix,wire_length_um,2.40807e+06
