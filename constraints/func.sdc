# CLOCKS
create_clock -name clk_core -period 8.333 -waveform {0 4.1665} [get_ports clk_core]
create_clock -name clk_axi -period 16.666 -waveform {0 8.333} [get_ports clk_axi]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]
set_clock_uncertainty -setup 0.5 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.5 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_axi] -to [get_clocks clk_core]
# Clock edges are held to 0.25 ns, which keeps the registers' clock pins near 150 ps at the typical corner.
set_max_transition -clock_path 0.25 [get_clocks {clk_core clk_axi}]

# MODE
# Functional mode holds the test pins low, so the group muxes pass clk_core and clk_axi and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan clock pins are tied low on the board in functional operation.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# WEST EDGE
set west_inputs [get_ports {cap_in[*] scd_in[*]}]
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 4.2 $west_inputs
set_input_delay {*}$core_reference -min 0.0 $west_inputs

# EAST EDGE
set east_outputs [get_ports {cmp_out[*] trig_out[*]}]
set_output_delay {*}$core_reference -max 3.75 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# NORTH EDGE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set axi_reference [at_mean_arrival clk_axi]
set_input_delay {*}$axi_reference -max 6.7 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 6.7 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# SOUTH EDGE
# The reset pins are asynchronous and reach only the reset synchronizers and their bypass gates, which sit beside the pins.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# Hold is met by the two synchronizer stages, not by the path delay.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
set_input_delay {*}$core_reference -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]
