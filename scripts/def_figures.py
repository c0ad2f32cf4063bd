#!/usr/bin/env python3
import argparse
import re
import sys

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 1.0          # points either side of the target
HOLD_SHARE_LIMIT = 8.0          # percent of cell area
HOLD_MASTERS = re.compile(r"sg13g2_(buf|dlygate)")


class CheckError(Exception):
    pass


def read_lef_macros(paths):
    """Width and height of every macro in the LEF files, and its class."""
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes, classes


def read_lef_sizes(paths):
    sizes, classes = read_lef_macros(paths)
    return {macro: width * height for macro, (width, height) in sizes.items()}, classes


def read_def(path):
    units = None
    rows = []
    components = {}
    declared = None
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    units = int(match.group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, count_x, count_y, step_x, step_y))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component entry '{entry.strip()[:80]}'")
        components[words[1]] = words[2]
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, the section declares {declared}")
    return units, rows, components


def core_area(units, rows, path):
    # the row height is the kit's site height
    if not rows:
        raise CheckError(f"{path}: no rows")
    x_min = min(row[0] for row in rows)
    y_min = min(row[1] for row in rows)
    x_max = max(row[0] + row[2] * row[4] for row in rows)
    y_max = max(row[1] for row in rows) + round(3.78 * units)
    return (x_max - x_min) * (y_max - y_min) / units ** 2, (x_max - x_min) / units, (y_max - y_min) / units


def split_area(components, sizes, classes, path):
    cells = 0.0
    macros = 0.0
    count = 0
    for name, master in components.items():
        if master not in sizes:
            raise CheckError(f"{path}: component {name} of unknown master {master}")
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros += sizes[master]
        elif kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            continue
        else:
            cells += sizes[master]
            count += 1
    return cells, macros, count


def utilization(arguments, sizes, classes):
    units, rows, components = read_def(arguments.def_file)
    area, width, height = core_area(units, rows, arguments.def_file)
    cells, macros, count = split_area(components, sizes, classes, arguments.def_file)
    percent = 100.0 * (cells + macros) / area
    print(f"core                      {width:10.2f} x {height:.2f} um")
    print(f"cells                     {count:10d}")
    print(f"cell area                 {cells:10.0f} um2")
    print(f"macro area                {macros:10.0f} um2")
    print(f"utilization_floorplan_pct {percent:10.2f}")
    if abs(percent - UTILIZATION_TARGET) > UTILIZATION_BAND:
        return f"utilization {percent:.2f}% at the floorplan is over {UTILIZATION_BAND} point from {UTILIZATION_TARGET}%"
    return None


# Hold repair names its cells hold*; delay cells serve only hold, whatever their name. Other added cells are
# counted apart: clock buffers, setup repair, fill and diodes.
def hold_share(arguments, sizes, classes):
    _, _, before = read_def(arguments.before)
    _, _, after = read_def(arguments.after)
    cells, _, count = split_area(after, sizes, classes, arguments.after)
    added = {name: master for name, master in after.items()
             if name not in before and classes.get(master, "") not in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")}
    hold = {name: master for name, master in added.items()
            if HOLD_MASTERS.match(master) and (name.startswith("hold") or master.startswith("sg13g2_dlygate"))}
    named = sum(1 for name in hold if name.startswith("hold"))
    clock = sum(1 for name in added if name.startswith("clk"))
    hold_area = sum(sizes[master] for master in hold.values())
    share = 100.0 * hold_area / cells
    print(f"cells after repair        {count:10d}")
    print(f"cell area after repair    {cells:10.0f} um2")
    print(f"cells added, no fill      {len(added):10d}")
    print(f"clock cells added         {clock:10d}")
    print(f"hold cells                {len(hold):10d}")
    print(f"hold cells named hold*    {named:10d}")
    print(f"hold cell area            {hold_area:10.0f} um2")
    print(f"hold_buffer_area_pct      {share:10.2f}")
    if share >= HOLD_SHARE_LIMIT:
        return f"hold buffers take {share:.2f}% of cell area, the limit is under {HOLD_SHARE_LIMIT}%"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF files, separated by spaces")
    commands = parser.add_subparsers(dest="command", required=True)
    floorplan = commands.add_parser("utilization")
    floorplan.add_argument("def_file")
    repair = commands.add_parser("hold")
    repair.add_argument("before")
    repair.add_argument("after")
    arguments = parser.parse_args()

    name = {"utilization": "utilization", "hold": "hold buffers"}[arguments.command]
    try:
        sizes, classes = read_lef_sizes(arguments.lef.split())
        if arguments.command == "utilization":
            failure = utilization(arguments, sizes, classes)
        else:
            failure = hold_share(arguments, sizes, classes)
    except (CheckError, OSError, ValueError, ZeroDivisionError) as error:
        failure = f"cannot run: {error}"
    if failure:
        print(f"FAIL {name}: {failure}")
        return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
