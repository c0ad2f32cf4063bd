name,figure,value
etu,bench_cycles,207361
etu,bench_retired_per_kcycle,1000
etu,bench_window_end_ns,1.71014e+06
etu,bench_window_start_ns,1.15703e+06
etu,cell_area_um2,1.42853e+06
etu,core_area_um2,3.90301e+06
etu,die_area_um2,3.99079e+06
etu,excepted_endpoints,134416
etu,exceptions,13
etu,hold_slack_ns,0.079927
etu,max_delays_ns,43
etu,period_ns,8.333
etu,power_mw,101.326
etu,setup_slack_ns,0.307645
etu,synth_cells,58506
etu,timed_endpoints,109295
etu,wire_length_um,6.7073e+06
etu_queue2,bench_cycles,207361
etu_queue2,bench_retired_per_kcycle,1000
etu_queue2,bench_window_end_ns,1.71014e+06
etu_queue2,bench_window_start_ns,1.15703e+06
etu_queue2,cell_area_um2,1.49826e+06
etu_queue2,core_area_um2,4.06852e+06
etu_queue2,die_area_um2,4.15819e+06
etu_queue2,excepted_endpoints,139984
etu_queue2,exceptions,13
etu_queue2,hold_slack_ns,0.044388
etu_queue2,max_delays_ns,43
etu_queue2,period_ns,8.333
etu_queue2,power_mw,108.204
etu_queue2,setup_slack_ns,0.233078
etu_queue2,synth_cells,63689
etu_queue2,timed_endpoints,115791
etu_queue2,wire_length_um,6.52674e+06
