#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    arguments = parser.parse_args()

    inside = False
    moved = 0
    lines = []
    for line in open(arguments.lef):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and len(words) == 6:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            line = f"{indent}RECT  {x1 + arguments.dx:g} {y1 + arguments.dy:g} {x2 + arguments.dx:g} {y2 + arguments.dy:g} ;\n"
            moved += 1
        lines.append(line)
    if not moved:
        print(f"move_lef_pin: no rectangle of pin {arguments.pin} in {arguments.lef}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as stream:
        stream.writelines(lines)
    print(f"{arguments.out}: {moved} rectangles of {arguments.pin} moved by {arguments.dx} {arguments.dy} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
