include = "signoff/etu.limits.toml"
design = "design.json"
# The tester drives the four scan clocks with fixed offsets of 10 ns, and the SDC times paths between groups.
related_clocks = [["clk_core", "clk_axi"], ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# The large die makes every tool slower than its usual time-out allows.
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/layout/10_eco.def"
gds = "build/layout/etu.gds"

# The whole deck: the extra rules run on one core and take over an hour on a die of 4 mm2.
[decks]
extra_rules = true

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS
# The scan ports carry no functional data; in func they get half the core period so that no endpoint is open.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CLOCKS AND RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through etu_reset_sync in u_clock_reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset pins bypass the synchronizers and are timed against the scan clocks"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface specification ignores awprot and arprot, and every register access is a whole aligned word, so address bits 1:0 are not read"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement, which also moves clock leaves to the group muxes that pass clk_core while test_mode is 0"
