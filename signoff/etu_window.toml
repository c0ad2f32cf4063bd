include = "signoff/etu.limits.toml"
name = "etu-window"
design = "design.json"

# make ir-window passes the final layout.
[vars]
layout = "build/layout/10_eco.def"

[files]
synth = "build/synth/synth.v"
def = "$layout"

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

# POWER
# The heaviest func load is the workload's measured window alone, in which all sixteen threads inject at
# 3,500 rpm. The main configuration averages the whole run, program load and wheel synchronization included.
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
