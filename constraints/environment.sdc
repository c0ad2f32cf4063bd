# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_axi scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cap_in[*] scd_in[*] s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready rst_core_n rst_axi_n test_mode scan_en scan_in[*]}]
set_load 0.020 [all_outputs]

# TRANSITIONS
# Data edges are held to 0.75 ns, 9% of the core period, in every mode. A slower edge adds to the capture flop's
# setup time and to the short-circuit power of every gate it drives. The memories' own limit of 0.595 ns on their
# inputs stays in force.
set_max_transition 0.75 [current_design]
