name,figure,value
etu,bench_cycles,207169
etu,bench_data_read_cycles,6
etu,bench_program_read_cycles,6
etu,bench_register_ram_read_cycles,14
etu,bench_retired_per_kcycle,1000
etu,bench_table_response_cycles,14
etu,bench_table_write_response_cycles,12
etu,bench_window_end_ns,1.70976e+06
etu,bench_window_start_ns,1.15672e+06
etu,cell_area_um2,1.35083e+06
etu,core_area_um2,3.72023e+06
etu,die_area_um2,3.80599e+06
etu,excepted_endpoints,135652
etu,exceptions,13
etu,hold_slack_ns,0.081023
etu,max_delays_ns,43
etu,period_ns,8.333
etu,power_mw,69.5663
etu,setup_slack_ns,0.246335
etu,synth_cells,47311
etu,timed_endpoints,109189
etu,wire_length_um,6.42206e+06
etu_queue2,bench_cycles,207169
etu_queue2,bench_data_read_cycles,6
etu_queue2,bench_program_read_cycles,6
etu_queue2,bench_register_ram_read_cycles,14
etu_queue2,bench_retired_per_kcycle,1000
etu_queue2,bench_table_response_cycles,14
etu_queue2,bench_table_write_response_cycles,12
etu_queue2,bench_window_end_ns,1.70976e+06
etu_queue2,bench_window_start_ns,1.15672e+06
etu_queue2,cell_area_um2,1.44645e+06
etu_queue2,core_area_um2,3.86794e+06
etu_queue2,die_area_um2,3.95539e+06
etu_queue2,excepted_endpoints,141316
etu_queue2,exceptions,13
etu_queue2,hold_slack_ns,0.11371
etu_queue2,max_delays_ns,43
etu_queue2,period_ns,8.333
etu_queue2,power_mw,68.7391
etu_queue2,setup_slack_ns,0.388679
etu_queue2,synth_cells,50703
etu_queue2,timed_endpoints,115749
etu_queue2,wire_length_um,6.71475e+06
