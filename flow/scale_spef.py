#!/usr/bin/env python3
import argparse
import re
import sys

UNIT = re.compile(r"^\*C_UNIT (\S+) PF$")


def capacitance_unit(path):
    with open(path) as stream:
        for line in stream:
            match = UNIT.match(line.strip())
            if match:
                return float(match.group(1))
            if line.startswith("*NAME_MAP"):
                break
    raise ValueError(f"{path}: no *C_UNIT line in PF ahead of the name map")


def scale(nominal, out, factor):
    section = None
    with open(nominal) as source, open(out, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*C_UNIT":
                    if fields[1:] != ["1", "PF"]:
                        raise ValueError(f"{nominal}:{number}: the nominal file must count in 1 PF")
                elif keyword == "*D_NET":
                    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET") else section
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            elif section == "*CAP" and fields:
                raise ValueError(f"{nominal}:{number}: unparsed capacitance line '{line.strip()[:80]}'")
            target.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", help="SPEF extracted with the nominal rules")
    parser.add_argument("corner", help="the flow's SPEF of the corner, whose capacitance unit holds the scale")
    parser.add_argument("out")
    arguments = parser.parse_args()
    try:
        factor = capacitance_unit(arguments.corner)
        scale(arguments.nominal, arguments.out, factor)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.out}: capacitance x {factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
