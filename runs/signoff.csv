name,figure,value
etu,bench_cycles,207361
etu,bench_retired_per_kcycle,1000
etu,bench_window_end_ns,1.71014e+06
etu,bench_window_start_ns,1.15703e+06
etu,cell_area_um2,1.32098e+06
etu,core_area_um2,3.90301e+06
etu,die_area_um2,3.99079e+06
etu,excepted_endpoints,135664
etu,exceptions,13
etu,hold_slack_ns,0.073338
etu,max_delays_ns,43
etu,period_ns,8.333
etu,power_mw,69.2565
etu,setup_slack_ns,0.483865
etu,synth_cells,47737
etu,timed_endpoints,109743
etu,wire_length_um,6.20993e+06
etu_queue2,bench_cycles,207361
etu_queue2,bench_retired_per_kcycle,1000
etu_queue2,bench_window_end_ns,1.71014e+06
etu_queue2,bench_window_start_ns,1.15703e+06
etu_queue2,cell_area_um2,1.41881e+06
etu_queue2,core_area_um2,4.06852e+06
etu_queue2,die_area_um2,4.15819e+06
etu_queue2,excepted_endpoints,141328
etu_queue2,exceptions,13
etu_queue2,hold_slack_ns,0.060132
etu_queue2,max_delays_ns,43
etu_queue2,period_ns,8.333
etu_queue2,power_mw,69.4661
etu_queue2,setup_slack_ns,0.233809
etu_queue2,synth_cells,50915
etu_queue2,timed_endpoints,116303
etu_queue2,wire_length_um,6.57882e+06
