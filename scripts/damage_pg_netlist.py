#!/usr/bin/env python3
import argparse
import re
import sys


def first_instance(text, master):
    match = re.search(r"^ " + re.escape(master) + r" (\\\S+ |\S+)\s*\((.*?)\);\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"damage_pg_netlist: no instance of {master}")
    return match


def pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\(((?:\\\S+ )|[^()]*)\)")


def swap(text, master, first, second):
    match = first_instance(text, master)
    body = match.group(0)
    found = {}
    for pin in (first, second):
        found[pin] = pin_pattern(pin).search(body)
        if not found[pin]:
            raise SystemExit(f"damage_pg_netlist: {match.group(1).strip()} has no pin {pin}")
    swapped = {first: found[second].group(1), second: found[first].group(1)}
    for pin in sorted(swapped, key=lambda pin: -found[pin].start()):
        body = body[:found[pin].start()] + f".{pin}({swapped[pin]})" + body[found[pin].end():]
    note = f"{match.group(1).strip()} ({master}): nets of {first} and {second} swapped"
    return text[:match.start()] + body + text[match.end():], note


def extra_cell(text):
    match = first_instance(text, "sg13g2_buf_1")
    net = pin_pattern("A").search(match.group(0)).group(1)
    cell = f" sg13g2_buf_1 extra_buffer (.A({net}),\n    .VDD(VDD),\n    .VSS(VSS));\n"
    return text[:match.start()] + cell + text[match.start():], f"extra_buffer (sg13g2_buf_1) added on {net}"


def wrong_rail(text, master):
    match = first_instance(text, master)
    body, count = pin_pattern("VSS").subn(".VSS(VDD)", match.group(0), count=1)
    if count != 1:
        raise SystemExit(f"damage_pg_netlist: {match.group(1).strip()} has no VSS pin")
    return text[:match.start()] + body + text[match.end():], f"{match.group(1).strip()} ({master}): VSS on VDD"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--swap", nargs=3, metavar=("MASTER", "PIN", "PIN"))
    damage.add_argument("--extra-cell", action="store_true")
    damage.add_argument("--wrong-rail", metavar="MASTER")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.swap:
        text, note = swap(text, *arguments.swap)
    elif arguments.extra_cell:
        text, note = extra_cell(text)
    else:
        text, note = wrong_rail(text, arguments.wrong_rail)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"{arguments.out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
