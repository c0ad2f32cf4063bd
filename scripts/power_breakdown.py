#!/usr/bin/env python3
"""Where the power of a sign-off run goes: by group, by unit, clock gating and memory accesses."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from unit_counts import UNITS, read_cells, units_of

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
CLOCK_PORTS = ["clk_core", "clk_axi", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
FLOP_PREFIXES = ("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dll")
MACRO_PREFIX = "RM_IHPSG13_"
# A register whose output moves in under this share of the core cycles is taken to seldom load.
SELDOM = 0.05


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def read_instances(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail(f"no header in {path}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line")
        power[name] = (cell, internal, switching, leakage, total)
    if not power:
        fail(f"no instances in {path}")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line[:80]}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk_core" not in activity:
        fail(f"no clk_core activity in {path}")
    return activity


def clock_network(cells):
    """Cells on the clock trees, and for each register or macro clock pin whether a gate lies above it."""
    by_input = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            by_input[net].append((master, name, pin, pins))
    tree = set()
    gated = {}
    front = [(net, False) for net in CLOCK_PORTS]
    seen = set()
    while front:
        net, behind_gate = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in by_input.get(net, []):
            if master.startswith(FLOP_PREFIXES) and pin in ("CLK", "GATE_N"):
                gated[name] = behind_gate
            elif master.startswith(MACRO_PREFIX):
                if pin.endswith("_CLK"):
                    gated[name] = behind_gate
            elif master in GATE_CELLS:
                if pin == "CLK":
                    tree.add(name)
                    front.append((pins.get("GCLK"), True))
            elif master.startswith("sg13g2_") and pin in ("A", "A0", "A1", "CLK"):
                output = pins.get("X") or pins.get("Y")
                if output:
                    tree.add(name)
                    front.append((output, behind_gate))
    return tree, gated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder (power/, activity/, report.json)")
    parser.add_argument("netlist", type=Path, help="final netlist of that layout")
    options = parser.parse_args()

    report = json.loads(read_text(options.run / "report.json"))
    figures = report.get("figures", {})
    for group in ["power"] + [g + "_power" for g in GROUPS]:
        if f"{group}_mw" not in figures:
            fail(f"no {group}_mw in {options.run / 'report.json'}")
    power = read_instances(options.run / "power" / "instances.tsv")
    activity = read_activity(options.run / "activity" / "activity.tcl")
    cells = read_cells(read_text(options.netlist))
    if not cells:
        fail(f"no cells read from {options.netlist}")
    unit = units_of(cells)
    tree, gated = clock_network(cells)
    masters = {name: master for master, name, pins in cells}
    missing = [name for name in masters if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")
    clock_rate = activity["clk_core"][0] / 2.0

    print(f"# Power breakdown of {options.run}, netlist {options.netlist.name}")
    print()
    print("## Groups (mW)")
    print()
    print(f"{'power':16s} {figures['power_mw']:9.2f}")
    for group in GROUPS:
        print(f"{group:16s} {figures.get(group + '_power_mw', 0.0):9.2f}")
    print()

    # UNITS
    kinds = ["flops", "clock_tree", "logic", "macros"]
    table = defaultdict(lambda: defaultdict(float))
    flop_count = Counter()
    gated_count = Counter()
    seldom_count = Counter()
    seldom_power = defaultdict(float)
    for name, master in masters.items():
        owner = unit.get(name, "other")
        total_mw = power[name][4] * 1e3
        if master.startswith(MACRO_PREFIX):
            kind = "macros"
        elif master.startswith(FLOP_PREFIXES):
            kind = "flops"
            flop_count[owner] += 1
            gated_count[owner] += bool(gated.get(name))
            moves = activity.get(name + ".Q", (None, None))[0]
            if moves is None:
                fail(f"no activity for {name}.Q")
            if moves / 2.0 < SELDOM * clock_rate:
                seldom_count[owner] += 1
                seldom_power[owner] += total_mw
        elif name in tree:
            kind = "clock_tree"
        else:
            kind = "logic"
        table[owner][kind] += total_mw
    print("## Units (mW; flops include their clock pins, the clock tree is every buffer, inverter, mux and gate on it)")
    print()
    header = f"{'unit':16s} {'total':>8s} " + " ".join(f"{kind:>10s}" for kind in kinds)
    header += f" {'registers':>9s} {'gated':>6s} {'seldom':>6s} {'seldom_mW':>9s}"
    print(header)
    sums = defaultdict(float)
    for owner in UNITS + ["other"]:
        row = table[owner]
        total = sum(row.values())
        for kind in kinds:
            sums[kind] += row[kind]
        share = gated_count[owner] / flop_count[owner] if flop_count[owner] else 0.0
        print(f"{owner:16s} {total:8.2f} " + " ".join(f"{row[kind]:10.2f}" for kind in kinds)
              + f" {flop_count[owner]:9d} {share:6.1%} {seldom_count[owner]:6d} {seldom_power[owner]:9.2f}")
    all_flops = sum(flop_count.values())
    print(f"{'total':16s} {sum(sums.values()):8.2f} " + " ".join(f"{sums[kind]:10.2f}" for kind in kinds)
          + f" {all_flops:9d} {sum(gated_count.values()) / max(all_flops, 1):6.1%}"
          + f" {sum(seldom_count.values()):6d} {sum(seldom_power.values()):9.2f}")
    print()
    print(f"Registers whose output moves in under {SELDOM:.0%} of the core cycles count as seldom loaded.")
    print()

    # MEMORIES
    print("## Memories (accesses per core cycle over the whole workload run)")
    print()
    print(f"{'macro':34s} {'port':4s} {'MEN_high':>8s} {'WEN_high':>8s} {'mW':>6s}")
    for name, master in sorted(masters.items()):
        if not master.startswith(MACRO_PREFIX):
            continue
        for port in ("A", "B"):
            enable = activity.get(f"{name}.{port}_MEN")
            write = activity.get(f"{name}.{port}_WEN")
            if enable is None:
                if port == "A" or "_2P_" in master:
                    fail(f"no activity for {name}.{port}_MEN")
                continue
            writes = write[1] if write else 0.0
            mw = power[name][4] * 1e3 if port == "A" else 0.0
            print(f"{name:34s} {port:4s} {enable[1]:8.4f} {writes:8.4f} {mw:6.2f}")


if __name__ == "__main__":
    main()
