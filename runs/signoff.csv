name,figure,value
oce,bench_insert_interval_cycles,32
oce,bench_leaves_per_query,3.51
oce,bench_points_per_query,27.37
oce,bench_query_latency_cycles,44
oce,bench_walker_cycles_per_query,62.48
oce,cell_area_um2,21643.4
oce,core_area_um2,64945.2
oce,die_area_um2,67212.6
oce,excepted_endpoints,874
oce,exceptions,12
oce,hold_slack_ns,0.000955
oce,max_delays_ns,3.75
oce,period_ns,1.25
oce,power_mw,74.3522
oce,setup_slack_ns,0.011167
oce,synth_cells,131085
oce,timed_endpoints,81446
oce,wire_length_um,1.20448e+06
