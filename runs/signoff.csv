name,figure,value
etu,bench_cycles,207169
etu,bench_retired_per_kcycle,1000
etu,bench_window_end_ns,1.70976e+06
etu,bench_window_start_ns,1.15672e+06
etu,cell_area_um2,1.35479e+06
etu,core_area_um2,3.72023e+06
etu,die_area_um2,3.80599e+06
etu,excepted_endpoints,135802
etu,exceptions,13
etu,hold_slack_ns,0.062503
etu,max_delays_ns,43
etu,period_ns,8.333
etu,power_mw,69.0014
etu,setup_slack_ns,0.257462
etu,synth_cells,47797
etu,timed_endpoints,109844
etu,wire_length_um,6.36406e+06
etu_queue2,bench_cycles,207169
etu_queue2,bench_retired_per_kcycle,1000
etu_queue2,bench_window_end_ns,1.70976e+06
etu_queue2,bench_window_start_ns,1.15672e+06
etu_queue2,cell_area_um2,1.44896e+06
etu_queue2,core_area_um2,3.86794e+06
etu_queue2,die_area_um2,3.95539e+06
etu_queue2,excepted_endpoints,141466
etu_queue2,exceptions,13
etu_queue2,hold_slack_ns,0.102726
etu_queue2,max_delays_ns,43
etu_queue2,period_ns,8.333
etu_queue2,power_mw,69.7369
etu_queue2,setup_slack_ns,0.291963
etu_queue2,synth_cells,51050
etu_queue2,timed_endpoints,116404
etu_queue2,wire_length_um,6.7501e+06
