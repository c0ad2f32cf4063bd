#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

import numpy

from def_figures import CheckError, read_lef_macros

REPORT_LINE = re.compile(r"^(spare_\S+) (\S+) (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (used|free)$")
BAND_LINE = re.compile(r"^band (\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)")

# The settings are read by Tcl itself, so the figures stand only in the settings file.
SETTINGS_DUMP = """
source {settings}
puts "reach $spare_reach"
puts "fanout $spare_tie_fanout"
foreach {{kind cell count}} $spare_mix {{ puts "mix $kind $cell $count" }}
foreach {{band clusters}} $spare_clusters {{ puts "clusters $band $clusters" }}
"""


def read_settings(path):
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP.format(settings=path), capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()[:200]}")
    reach = None
    mix = {}
    clusters = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "reach":
            reach = float(words[1])
        elif words[0] == "mix":
            mix[words[1]] = (words[2], int(words[3]))
        elif words[0] == "clusters":
            clusters[words[1]] = int(words[2])
    if reach is None or not mix or not clusters:
        raise CheckError(f"{path} has no spare reach, mix or cluster counts")
    return reach, mix, clusters


def read_report(path):
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = REPORT_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{line[:80]}'")
            name, kind, cell, band, x, y, use = match.groups()
            if name in spares:
                raise CheckError(f"{path}:{number}: {name} listed twice")
            spares[name] = (kind, cell, band, float(x), float(y), use)
    if not spares:
        raise CheckError(f"{path} lists no spare cells")
    return spares


def read_bands(path):
    bands = {}
    with open(path) as stream:
        for line in stream:
            match = BAND_LINE.match(line.strip())
            if match:
                bands[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if not bands:
        raise CheckError(f"{path} has no band lines")
    return bands


def read_components(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path}: no UNITS line or COMPONENTS section")
    units = int(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if words[0] != "-" or len(words) < 3 or not placed:
            raise CheckError(f"{path}: unparsed component entry '{entry.strip()[:80]}'")
        status, x, y = placed.groups()
        components[words[1]] = (words[2], status, int(x) / units, int(y) / units)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return components


def largest_distance(cells, spares):
    """Largest Manhattan distance from a cell centre to its nearest spare centre, and that cell's index."""
    worst, where = -1.0, -1
    for start in range(0, len(cells), 8192):
        block = cells[start:start + 8192]
        nearest = numpy.abs(block[:, None, :] - spares[None, :, :]).sum(axis=2).min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst:
            worst, where = float(nearest[index]), start + index
    return worst, where


def check(arguments):
    failures = []
    reach, mix, clusters = read_settings(arguments.settings)
    spares = read_report(arguments.report)
    bands = read_bands(arguments.floorplan)
    sizes, _ = read_lef_macros(arguments.lef.split())
    components = read_components(arguments.def_file)

    # REPORT AGAINST THE LAYOUT
    for name, (kind, cell, band, x, y, _) in sorted(spares.items()):
        if kind not in mix or mix[kind][0] != cell:
            failures.append(f"{name} is a {cell} listed as {kind}, which the mix does not hold")
        if band not in clusters:
            failures.append(f"{name} is in band {band}, which the settings do not name")
        if name not in components:
            failures.append(f"{name} is not in the layout")
            continue
        master, status, def_x, def_y = components[name]
        if master != cell or status != "FIXED" or abs(def_x - x) > 1e-3 or abs(def_y - y) > 1e-3:
            failures.append(f"{name} is a {status} {master} at ({def_x}, {def_y}) in the layout, "
                            f"a fixed {cell} at ({x}, {y}) in the report")
        if band in bands:
            x0, y0, x1, y1 = bands[band]
            width, height = sizes.get(cell, (0.0, 0.0))
            if x < x0 - 1e-3 or y < y0 - 1e-3 or x + width > x1 + 1e-3 or y + height > y1 + 1e-3:
                failures.append(f"{name} at ({x}, {y}) lies outside band {band}")
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    if unlisted:
        failures.append(f"{len(unlisted)} spare cells of the layout are not in the report, {unlisted[0]} first")

    # Every stage after placement leaves the spares where they were placed.
    placed = read_components(arguments.placed_def)
    moved = sorted(name for name in spares if name in components and placed.get(name) != components[name])
    print(f"spares moved or changed since {arguments.placed_def}: {len(moved)}")
    if moved:
        failures.append(f"{len(moved)} spares moved or changed since placement, {moved[0]} first")

    # COUNTS
    print(f"{'band':<12} " + " ".join(f"{kind:>6}" for kind in mix))
    for band in clusters:
        counts = {kind: 0 for kind in mix}
        for kind, _, spare_band, _, _, _ in spares.values():
            if spare_band == band and kind in counts:
                counts[kind] += 1
        print(f"{band:<12} " + " ".join(f"{counts[kind]:>6}" for kind in mix))
        for kind, (_, per_cluster) in mix.items():
            if counts[kind] != clusters[band] * per_cluster:
                failures.append(f"band {band} has {counts[kind]} {kind}, the plan {clusters[band] * per_cluster}")
    spare_area = sum(sizes[cell][0] * sizes[cell][1] for _, cell, _, _, _, _ in spares.values() if cell in sizes)
    print(f"spare cells {len(spares)}, {spare_area:.0f} um2")

    # REACH
    logic = [(name, master, x, y) for name, (master, _, x, y) in components.items()
             if master in sizes and master.startswith("sg13g2_") and not NOT_LOGIC.match(master)
             and not name.startswith("spare_")]
    if not logic:
        raise CheckError(f"{arguments.def_file} has no standard cells")
    centres = numpy.array([(x + sizes[master][0] / 2, y + sizes[master][1] / 2) for _, master, x, y in logic])
    print(f"standard cells {len(logic)}, spares {100.0 * len(spares) / (len(logic) + len(spares)):.2f}% of all")
    # The reach counts the spares that no metal-only change has used yet. Its misses are told apart, since a
    # change that used spares may leave one open.
    reach_failures = []
    used = {kind: sum(1 for spare in spares.values() if spare[0] == kind and spare[5] == "used") for kind in mix}
    print("spares used: " + (", ".join(f"{count} {kind}" for kind, count in used.items() if count) or "none"))
    for kind in mix:
        points = [(x + sizes[cell][0] / 2, y + sizes[cell][1] / 2)
                  for spare_kind, cell, _, x, y, use in spares.values()
                  if spare_kind == kind and cell in sizes and use == "free"]
        if not points:
            failures.append(f"no free spare {kind} in the report")
            continue
        distance, index = largest_distance(centres, numpy.array(points))
        print(f"reach {kind:<6} {distance:7.1f} um over the free spares, at {logic[index][0]}")
        if distance > reach:
            reach_failures.append(f"{logic[index][0]} lies {distance:.1f} um from the nearest free spare {kind}, "
                                  f"over {reach} um")
    return failures, reach_failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan report with the band boxes")
    parser.add_argument("--lef", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--def-file", required=True, help="the final layout")
    parser.add_argument("--placed-def", required=True, help="the placed layout, before the clock tree")
    parser.add_argument("report")
    arguments = parser.parse_args()

    try:
        failures, reach_failures = check(arguments)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL spare cells: cannot run: {error}")
        return 1
    for failure in reach_failures:
        print(f"FAIL spare reach: {failure}")
    for failure in failures:
        print(f"FAIL spare cells: {failure}")
    if failures or reach_failures:
        return 1
    print("PASS spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
