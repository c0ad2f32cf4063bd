#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    raise SystemExit(f"damage: {text}")


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


# One chain of the list made 2% longer.
def longer_chain(arguments):
    lines = read(arguments.source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = re.match(r"^(chain (\d+) group \d+ flops )(\d+)( .*)$", line, re.S)
        if match and int(match.group(2)) == arguments.chain:
            longer = round(int(match.group(3)) * 1.02)
            lines[index] = f"{match.group(1)}{longer}{match.group(4)}"
            write(arguments.target, "".join(lines))
            print(f"damage: chain {arguments.chain} from {match.group(3)} to {longer} flops")
            return
    fail(f"no chain {arguments.chain} in {arguments.source}")


# A flop's clock pin moved from its leaf net to the net of a root mux's output.
def move_clock(arguments):
    text = read(arguments.source)
    flop = re.escape(arguments.flop)
    pin = re.compile(r" \( " + flop + r" CLK \)")
    found = pin.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} clock connections of {arguments.flop}")
    text = pin.sub("", text, count=1)
    root = f"( {arguments.root} X )"
    if text.count(root) != 1:
        fail(f"no single output connection of {arguments.root}")
    text = text.replace(root, f"{root} ( {arguments.flop} CLK )", 1)
    write(arguments.target, text)
    print(f"damage: clock pin of {arguments.flop} moved to the output net of {arguments.root}")


def lef_sizes(paths):
    sizes = {}
    for path in paths.split():
        macro = None
        for line in read(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


# Delay cells named as hold repair names them, added until they exceed the given share of the cell area.
def extra_hold(arguments):
    text = read(arguments.source)
    sizes = lef_sizes(arguments.lef)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    area = 0.0
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and not words[2].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "RM_")):
            area += sizes[words[2]]
    cell = "sg13g2_dlygate4sd3_1"
    count = int(arguments.share / 100.0 * area / sizes[cell]) + 1
    match = re.search(r"^\s*- \S+ \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", section.group(2), re.M)
    if not match:
        fail("no placed cell to copy a location from")
    added = "".join(f"    - hold_extra_{index} {cell} + PLACED ( {match.group(1)} {match.group(2)} ) {match.group(3)} ;\n"
                    for index in range(count))
    declared = int(section.group(1))
    text = (text[:section.start()] + f"COMPONENTS {declared + count} ;\n" + section.group(2) + added
            + text[section.end(2):])
    write(arguments.target, text)
    print(f"damage: {count} delay cells added, {arguments.share}% of the cell area")


# The top tenth of the rows removed, so the same cells sit in a smaller core.
def short_core(arguments):
    text = read(arguments.source)
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)
    if not rows:
        fail("no rows")
    heights = sorted({int(y) for y in rows})
    cut = heights[int(len(heights) * 0.9)]
    text, removed = re.subn(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                            lambda match: "" if int(match.group(1)) >= cut else match.group(0), text, flags=re.M)
    write(arguments.target, text)
    print(f"damage: rows from y = {cut} up removed")


# One band's spares taken out of the layout's components and out of the spare report.
def drop_spares(arguments):
    text = read(arguments.source)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    band = re.compile(r"^\s*- spare_" + re.escape(arguments.band) + r"_\d+_\S+ ")
    kept = [line for line in section.group(2).splitlines(keepends=True) if not band.match(line)]
    removed = len(section.group(2).splitlines()) - len(kept)
    if not removed:
        fail(f"no spares of band {arguments.band} in {arguments.source}")
    declared = int(section.group(1))
    text = (text[:section.start()] + f"COMPONENTS {declared - removed} ;\n" + "".join(kept) + text[section.end(2):])
    write(arguments.target, text)
    report = [line for line in read(arguments.report).splitlines(keepends=True)
              if line.split()[3:4] != [arguments.band]]
    write(arguments.report_target, "".join(report))
    print(f"damage: {removed} spares of band {arguments.band} removed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("longer-chain")
    command.add_argument("--chain", type=int, default=3)
    command = commands.add_parser("move-clock")
    command.add_argument("--flop", required=True)
    command.add_argument("--root", required=True)
    command = commands.add_parser("extra-hold")
    command.add_argument("--lef", required=True)
    command.add_argument("--share", type=float, default=9.0)
    commands.add_parser("short-core")
    command = commands.add_parser("drop-spares")
    command.add_argument("--band", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--report-target", required=True)
    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("target")
    arguments = parser.parse_args()
    {"longer-chain": longer_chain, "move-clock": move_clock, "extra-hold": extra_hold,
     "short-core": short_core, "drop-spares": drop_spares}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
