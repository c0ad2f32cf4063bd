#!/usr/bin/env python3
import argparse
import re
import sys

import yaml

CHAIN = re.compile(r"^chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) inversions (\d+) flops (\d+)$")
FLOP = re.compile(r"^flop (\S+) inverted ([01])$")
STITCHED = re.compile(r"^chain (\d+) group (\d+) flops (\d+) first (\S+) last (\S+)$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})? \[get_ports \{(\S+)\}\]$")
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$")
GROUP_CLOCK = re.compile(r"^scan_clk(\d+)$")

# PROTOCOL
# What the tester holds during the capture pulses, beyond the capture constraints' case analysis, which leave
# these pins as timed inputs.
CAPTURE_HELD = {"scan_en": 0, "rst_core_n": 1, "rst_axi_n": 1}


class Unreadable(Exception):
    pass


def read_trace(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if match := CHAIN.match(line):
            chain, scan_in, scan_out, clock, inversions, count = match.groups()
            group = GROUP_CLOCK.match(clock)
            if not group:
                raise Unreadable(f"{path}:{number}: chain {chain} on {clock}, not a scan clock")
            chains.append({"chain": int(chain), "scan_in": scan_in, "scan_out": scan_out, "group": int(group.group(1)),
                           "scan_clock": clock, "length": int(count), "inverting": int(inversions) % 2 == 1,
                           "flops": [], "inverted": []})
        elif match := FLOP.match(line):
            if not chains:
                raise Unreadable(f"{path}:{number}: flop ahead of any chain")
            name, inverted = match.groups()
            name = name.replace("\\", "")
            if inverted == "1":
                chains[-1]["inverted"].append(len(chains[-1]["flops"]))
            chains[-1]["flops"].append(name)
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise Unreadable(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def read_stitching(path):
    stitched = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = STITCHED.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
        chain, group, count, first, last = match.groups()
        stitched[int(chain)] = (int(group), int(count), first.replace("\\", ""), last.replace("\\", ""))
    return stitched


def read_mode(path):
    """Clock waveforms by group and case analysis values from a written SDC."""
    clocks = {}
    held = {}
    for line in open(path):
        line = line.strip()
        if match := CLOCK.match(line):
            name, period, rise, fall, port = match.groups()
            if rise is None:
                rise, fall = 0.0, float(period) / 2
            group = GROUP_CLOCK.match(name)
            if group:
                clocks[int(group.group(1))] = {"clock": name, "port": port, "period_ns": float(period),
                                               "rise_ns": float(rise), "fall_ns": float(fall)}
        elif line.startswith("create_clock"):
            raise Unreadable(f"{path}: unparsed clock '{line[:80]}'")
        elif match := CASE.match(line):
            held[match.group(2)] = int(match.group(1))
        elif line.startswith("set_case_analysis"):
            raise Unreadable(f"{path}: unparsed case analysis '{line[:80]}'")
    if not clocks:
        raise Unreadable(f"{path}: no scan clock")
    return clocks, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="chains as traced on the final layout")
    parser.add_argument("--stitching", required=True, help="chain list of the stitching stage")
    parser.add_argument("--shift", required=True, help="written shift constraints")
    parser.add_argument("--capture", required=True, help="written capture constraints")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_trace(arguments.trace)
        stitched = read_stitching(arguments.stitching)
        shift_clocks, shift_held = read_mode(arguments.shift)
        capture_clocks, capture_held = read_mode(arguments.capture)
    except (OSError, Unreadable) as error:
        print(f"scan_description: {error}", file=sys.stderr)
        return 1

    # AGREEMENT WITH THE STITCHING STAGE
    # Repair may add buffers between the flops but never reorders them, so each chain keeps its group, length
    # and end flops.
    problems = []
    if sorted(stitched) != [chain["chain"] for chain in chains]:
        problems.append(f"chains {sorted(stitched)} stitched, {[chain['chain'] for chain in chains]} traced")
    for chain in chains:
        if chain["chain"] not in stitched:
            continue
        group, count, first, last = stitched[chain["chain"]]
        traced = (chain["group"], chain["length"], chain["flops"][0], chain["flops"][-1])
        if traced != (group, count, first, last):
            problems.append(f"chain {chain['chain']}: stitched as {(group, count, first, last)}, traced as {traced}")
    groups = sorted({chain["group"] for chain in chains})
    for group in groups:
        if group not in shift_clocks or group not in capture_clocks:
            problems.append(f"group {group} has no scan clock in shift or capture")
    if problems:
        for problem in problems:
            print(f"scan_description: {problem}", file=sys.stderr)
        return 1

    description = {
        "design": arguments.design,
        "chains": [{key: chain[key] for key in ("chain", "scan_in", "scan_out", "group", "scan_clock", "length",
                                               "inverting", "inverted", "flops")} for chain in chains],
        "groups": [{"group": group, "scan_clock": shift_clocks[group]["clock"],
                    "chains": [chain["chain"] for chain in chains if chain["group"] == group],
                    "shift": {key: shift_clocks[group][key] for key in ("period_ns", "rise_ns", "fall_ns")},
                    "capture": {key: capture_clocks[group][key] for key in ("period_ns", "rise_ns", "fall_ns")}}
                   for group in groups],
        "protocol": {
            "shift": {"held": shift_held, "cycles": max(chain["length"] for chain in chains)},
            "capture": {"held": {**capture_held, **CAPTURE_HELD},
                        "order": sorted(groups, key=lambda group: capture_clocks[group]["rise_ns"])},
        },
    }
    header = (f"# Scan chains and groups of {arguments.design}, traced on the final layout by make views.\n"
              "# Flops are listed from scan_in to scan_out. 'inverted' gives the positions, counted from 0, of the\n"
              "# flops that hold the complement of the bit shifted in. Times are in ns.\n")
    with open(arguments.out, "w") as stream:
        stream.write(header)
        yaml.safe_dump(description, stream, sort_keys=False, default_flow_style=False, width=120)
    print(f"{arguments.out}: {len(chains)} chains in {len(groups)} groups, "
          f"{sum(chain['length'] for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
