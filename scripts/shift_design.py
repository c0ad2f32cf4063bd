#!/usr/bin/env python3
import json
import sys

# The design description of the shift workload: the RTL of design.json, the scan clocks and the shift bench.
source, target = sys.argv[1:3]
with open(source) as stream:
    design = json.load(stream)
design["clocks"] = [{"port": f"scan_clk{group}", "period_ns": 40.0, "target_ns": 40.0} for group in range(4)]
bench = {"top": "shift_power_tb", "files": ["tests/netlist/shift_power_tb.sv"], "inc": [], "data": [],
         "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+workload=shift"]}
# A derivative's bench names its top through defines, which the shift bench takes over.
if design["bench"].get("defines"):
    bench["defines"] = design["bench"]["defines"]
design["bench"] = bench
design["flow"]["sdc"] = ["constraints/shift.sdc"]
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
