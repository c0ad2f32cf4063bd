#!/usr/bin/env python3
"""Cells and flops of each unit in the synthesized netlist, for the units table of the plan."""
import re
import sys
from collections import Counter

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
UNITS = ["u_capture", "u_angle", "u_time_base", "u_seq0", "u_seq1", "u_router", "u_compare", "u_shutdown",
         "u_host", "u_test", "u_table_access", "u_clock_reset", "u_table_ram", "u_tooth_ram"]


def read_cells(text):
    """Each cell of a flat netlist as (master, name, {pin: net})."""
    instances = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def units_of(instances):
    """Named cells carry their unit; unnamed logic takes the unit of the cells it drives."""
    unit = {}
    loads = {}
    for master, name, pins in instances:
        named = unit_of_name(name)
        if named:
            unit[name] = named
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    for _ in range(50):
        changed = False
        for master, name, pins in instances:
            if name in unit:
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    owners = [unit[load] for load in loads.get(net, []) if load in unit]
                    if owners:
                        unit[name] = Counter(owners).most_common(1)[0][0]
                        changed = True
                        break
        if not changed:
            break
    return unit


def main():
    instances = [cell for cell in read_cells(open(sys.argv[1]).read()) if cell[0].startswith("sg13g2_")]
    if not instances:
        sys.exit("unit_counts: no cells read from " + sys.argv[1])
    unit = units_of(instances)
    cells = Counter()
    flops = Counter()
    for master, name, pins in instances:
        owner = unit.get(name, "other")
        cells[owner] += 1
        if master.startswith(("sg13g2_dfr", "sg13g2_sdf")):
            flops[owner] += 1
    for owner in UNITS + ["other"]:
        print(f"{owner:16s} {cells[owner]:7d} {flops[owner]:7d}")
    print(f"{'total':16s} {sum(cells.values()):7d} {sum(flops.values()):7d}")


if __name__ == "__main__":
    main()
