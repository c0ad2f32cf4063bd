include = "signoff/etu_queue2.limits.toml"
name = "etu_queue2-shift"
design = "$shift_design"

# The design description is written by scripts/shift_design.py from design.json; make ir-shift passes both paths.
[vars]
shift_design = "build/etu_queue2/checks/etu_queue2_shift.json"
layout = "build/etu_queue2/place/6_detail_place.def"

[files]
synth = "build/etu_queue2/synth/synth.v"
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
# All eight chains shift random bits at 25 MHz on the plan's waveforms, with the macros idle.
[power]
mode = "shift"
workload = "workload=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
