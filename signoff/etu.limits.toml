kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times the heaviest load of the mode

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["clk_core", "clk_axi", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["cap_in*", "scd_in*"]  # west edge, front end across the die
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["cmp_out*", "trig_out*"]  # east edge
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["s_axi_*", "irq"]      # north edge
modes = ["func", "shift", "capture"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "rst_core_n", "rst_axi_n"]  # south edge, tester timing
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_retired_per_kcycle"  # the lower sequencer over the workload window, every slot retiring
min = 1000

# OUTLINE
[[goal]]
figure = "die_area_um2"  # 1.5:1 rectangle at 53% starting utilization: release 3.0's outline is 2,380.32 x 1,598.94 um (3.806e6), with room for 2.5% more cells
max = 3.9e6
