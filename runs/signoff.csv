name,figure,value
hru,bench_alloc_per_kcycle,1000
hru,bench_cycles,5917
hru,bench_resolve_per_kcycle,4000
hru,bench_restore_latency_cycles,5
hru,bench_restore_per_kcycle,1000
hru,cell_area_um2,9260.43
hru,core_area_um2,24157.1
hru,die_area_um2,25523.6
hru,excepted_endpoints,1064
hru,exceptions,14
hru,hold_slack_ns,0.001925
hru,max_delays_ns,1.111
hru,period_ns,1.111
hru,power_mw,90.7006
hru,setup_slack_ns,0.003088
hru,synth_cells,49639
hru,timed_endpoints,46360
hru,wire_length_um,911119
hru_b0,bench_alloc_per_kcycle,1000
hru_b0,bench_cycles,5917
hru_b0,bench_resolve_per_kcycle,4000
hru_b0,bench_restore_latency_cycles,5
hru_b0,bench_restore_per_kcycle,1000
hru_b0,cell_area_um2,9260.43
hru_b0,core_area_um2,24157.1
hru_b0,die_area_um2,25523.6
hru_b0,excepted_endpoints,1070
hru_b0,exceptions,16
hru_b0,hold_slack_ns,0.001925
hru_b0,max_delays_ns,17.822
hru_b0,period_ns,1.111
hru_b0,power_mw,90.6544
hru_b0,setup_slack_ns,0.003108
hru_b0,synth_cells,49715
hru_b0,timed_endpoints,46368
hru_b0,wire_length_um,911813
