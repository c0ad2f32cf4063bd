set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(LEF_FILES)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers keep their names and polarity, so equivalence and sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(OUT_DIR)/stages
write_netlist $::env(OUT_DIR)/synth.v

# REPORTS
report_results > $::env(OUT_DIR)/synth_results.rpt
report_cell_usage > $::env(OUT_DIR)/synth_cells.rpt
report_checks -path_count 20 > $::env(OUT_DIR)/synth_timing.rpt
