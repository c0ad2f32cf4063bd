#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import Unparsed, read_def, read_lef  # noqa: E402


def shapes_of(pins, offset=(0, 0)):
    rows = set()
    for name, pin in pins.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            rows.add((name, pin["direction"], pin["use"], layer,
                      x1 - offset[0], y1 - offset[1], x2 - offset[0], y2 - offset[1]))
    return rows


# REFERENCE
def write(arguments):
    units, die, pins, _ = read_def(arguments.def_file)
    lines = [f"# Written by scripts/check_footprint.py from {arguments.source}; the check compares abstracts with it.",
             f"units {units}",
             f"outline {die[2] - die[0]} {die[3] - die[1]}"]
    for row in sorted(shapes_of(pins, die[:2])):
        lines.append("pin " + " ".join(str(value) for value in row))
    with open(arguments.reference, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.reference}: {len(pins)} pins, {len(lines) - 3} shapes")
    return 0


def read_reference(path):
    units = outline = None
    rows = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "outline" and len(words) == 3:
                outline = (int(words[1]), int(words[2]))
            elif words[0] == "pin" and len(words) == 9:
                rows.add((*words[1:5], *(int(value) for value in words[5:])))
            else:
                raise Unparsed(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if units is None or outline is None or not rows:
        raise Unparsed(f"{path}: no units, outline or pins")
    return units, outline, rows


# CHECK
def check(arguments):
    try:
        units, outline, reference = read_reference(arguments.reference)
        macro, size, origin, pins, _ = read_lef(arguments.lef, units)
    except (OSError, Unparsed, StopIteration, ValueError, IndexError) as error:
        print(f"FAIL footprint: cannot run: {str(error) or 'the file ends inside a statement'}")
        return 1

    failures = []
    print(f"outline {macro}: {size[0] / units} x {size[1] / units} um, reference {outline[0] / units} x {outline[1] / units} um")
    if size != outline:
        failures.append(f"outline {size} differs from the reference {outline} (database units)")
    if origin != (0, 0):
        failures.append(f"origin {origin} is not 0 0")
    drawn = shapes_of(pins)
    names = {row[0] for row in reference}
    missing = sorted(names - set(pins))
    extra = sorted(set(pins) - names)
    if missing:
        failures.append(f"{len(missing)} pins of the reference are not in the abstract, {missing[0]} first")
    if extra:
        failures.append(f"{len(extra)} pins of the abstract are not in the reference, {extra[0]} first")
    for name in sorted(names & set(pins)):
        old = sorted(row[1:] for row in reference if row[0] == name)
        new = sorted(row[1:] for row in drawn if row[0] == name)
        if old != new:
            gone = [row for row in old if row not in new]
            added = [row for row in new if row not in old]
            failures.append(f"pin {name}: reference {gone[:1]}, abstract {added[:1]}")
    layers = Counter(row[3] for row in drawn)
    print(f"pins {len(pins)}, shapes {len(drawn)}; " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    for text in failures[:20]:
        print(f"  {text}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures:
        print(f"FAIL footprint: {len(failures)} differences from the reference")
        return 1
    print(f"PASS footprint: outline and {len(pins)} pins with {len(drawn)} shapes equal the reference")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write a reference from a layout's DEF")
    writer.add_argument("def_file")
    writer.add_argument("reference")
    writer.add_argument("--source", required=True, help="the layout and commit, for the file's first line")
    checker = commands.add_parser("check", help="compare an abstract with a reference")
    checker.add_argument("lef")
    checker.add_argument("reference")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
