# CLOCKS
create_clock -name clk_core -period 8.333 -waveform {0 4.1665} [get_ports clk_core]
create_clock -name clk_axi -period 16.666 -waveform {0 8.333} [get_ports clk_axi]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# RESETS
# The timing model has no place for a port's path limit, so only the hold exception of func is kept.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# PORTS
# No driving cells, since the model would count the clock pin's driver into every arc, and the top gives its
# own drivers and loads. Port budgets shape no arc of the model and are left to the top as well.

# TRANSITIONS
# The data limit goes onto every pin of the model, so that the top drives the block no slower. The model has no
# place for the tighter clock limit, which the integration notes give.
set_max_transition 0.75 [current_design]
