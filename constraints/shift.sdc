# CLOCKS
create_clock -name scan_clk0 -period 40.0 -waveform {0 5} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {10 15} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {20 25} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {30 35} [get_ports scan_clk3]
set scan_clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -setup 1.2 $scan_clocks
set_clock_uncertainty -hold 0.05 $scan_clocks
set_clock_uncertainty -setup 1.2 -from $scan_clocks -to $scan_clocks
set_clock_uncertainty -hold 0.05 -from $scan_clocks -to $scan_clocks
# The scan clocks share the trees below the group muxes and are held to the same 0.25 ns as the functional ones.
set_max_transition -clock_path 0.25 $scan_clocks

# MODE
# Shift mode holds test_mode and scan_en high, so every flop takes its chain neighbour on its group's scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both reset pins released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n}]
# The functional clock pins are held low by the tester in both test modes.
set_case_analysis 0 [get_ports {clk_core clk_axi}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/scan_budgets.tcl

# WEST EDGE
budget_ports {cap_in[*] scd_in[*]} input 4.2

# EAST EDGE
budget_ports {cmp_out[*] trig_out[*]} output 3.75

# NORTH EDGE
budget_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready} input 6.7
budget_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq} output 6.7

# SOUTH EDGE
budget_ports {scan_in[*]} input 16.0
budget_ports {scan_out[*]} output 16.0
set held_inputs [get_ports {test_mode scan_en rst_core_n rst_axi_n}]
set_input_delay {*}[group_reference scan_clk0] -max 16.0 $held_inputs
set_input_delay {*}[group_reference scan_clk0] -min 0.0 -add_delay $held_inputs
