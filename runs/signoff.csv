name,figure,value
hru,bench_alloc_per_kcycle,1000
hru,bench_cycles,5917
hru,bench_resolve_per_kcycle,4000
hru,bench_restore_latency_cycles,5
hru,bench_restore_per_kcycle,1000
hru,cell_area_um2,9431.23
hru,core_area_um2,24141.7
hru,die_area_um2,25507.8
hru,excepted_endpoints,1211
hru,exceptions,14
hru,hold_slack_ns,0.001757
hru,max_delays_ns,11.111
hru,period_ns,1.111
hru,power_mw,91.3337
hru,setup_slack_ns,0.003844
hru,synth_cells,49542
hru,timed_endpoints,56932
hru,wire_length_um,1.0029e+06
hru_b0,bench_alloc_per_kcycle,1000
hru_b0,bench_cycles,5917
hru_b0,bench_resolve_per_kcycle,4000
hru_b0,bench_restore_latency_cycles,5
hru_b0,bench_restore_per_kcycle,1000
hru_b0,cell_area_um2,9431.23
hru_b0,core_area_um2,24141.7
hru_b0,die_area_um2,25507.8
hru_b0,excepted_endpoints,1217
hru_b0,exceptions,16
hru_b0,hold_slack_ns,0.001724
hru_b0,max_delays_ns,27.822
hru_b0,period_ns,1.111
hru_b0,power_mw,91.2868
hru_b0,setup_slack_ns,0.003842
hru_b0,synth_cells,49575
hru_b0,timed_endpoints,56940
hru_b0,wire_length_um,1.00353e+06
