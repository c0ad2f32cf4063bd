name,figure,value
etu,bench_cycles,207361
etu,bench_retired_per_kcycle,1000
etu,bench_window_end_ns,1.71014e+06
etu,bench_window_start_ns,1.15703e+06
etu,cell_area_um2,1.33164e+06
etu,core_area_um2,3.72023e+06
etu,die_area_um2,3.80599e+06
etu,excepted_endpoints,135664
etu,exceptions,13
etu,hold_slack_ns,0.08327
etu,max_delays_ns,43
etu,period_ns,8.333
etu,power_mw,68.6975
etu,setup_slack_ns,0.268052
etu,synth_cells,47730
etu,timed_endpoints,109743
etu,wire_length_um,6.30903e+06
etu_queue2,bench_cycles,207361
etu_queue2,bench_retired_per_kcycle,1000
etu_queue2,bench_window_end_ns,1.71014e+06
etu_queue2,bench_window_start_ns,1.15703e+06
etu_queue2,cell_area_um2,1.4188e+06
etu_queue2,core_area_um2,3.86794e+06
etu_queue2,die_area_um2,3.95539e+06
etu_queue2,excepted_endpoints,141328
etu_queue2,exceptions,13
etu_queue2,hold_slack_ns,0.073953
etu_queue2,max_delays_ns,43
etu_queue2,period_ns,8.333
etu_queue2,power_mw,68.8362
etu_queue2,setup_slack_ns,0.222312
etu_queue2,synth_cells,50879
etu_queue2,timed_endpoints,116303
etu_queue2,wire_length_um,6.6155e+06
