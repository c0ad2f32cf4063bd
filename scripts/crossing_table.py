#!/usr/bin/env python3
import argparse
import re
import sys

CROSSINGS = [("clk_core", "clk_axi"), ("clk_axi", "clk_core")]
HEADER = re.compile(r"^(corner|layout|parasitics|constraints) (\S+)$")
SECTION = re.compile(r"^crossing (\S+) (\S+)$")
POINT = re.compile(r"^(Startpoint|Endpoint|Path Group): (\S+)( \(.*\))?$")
PATH_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+ [\^v] (\S+) \((\S+)\)$")
ARRIVAL = re.compile(r"^\s*-?\d+\.\d+\s+data arrival time$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
WORST = re.compile(r"^worst slack min (-?\d+\.\d+)$")


class ReportError(Exception):
    pass


def read_report(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read the {corner} report: {error}")
    if not lines or lines[-1] != "end of report":
        raise ReportError(f"{path} ends before its last line")

    headers = {}
    sections = {}
    worst = None
    section = None
    for number, line in enumerate(lines[:-1], 1):
        where = f"{path} line {number}"
        if not line.strip():
            continue
        match = SECTION.match(line)
        if match:
            section = (match.group(1), match.group(2))
            sections[section] = []
            continue
        if line == "whole block":
            section = "whole block"
            continue
        if section is None:
            match = HEADER.match(line)
            if not match:
                raise ReportError(f"unparsed line at {where}: '{line}'")
            headers[match.group(1)] = match.group(2)
            continue
        if section == "whole block":
            match = WORST.match(line)
            if not match or worst is not None:
                raise ReportError(f"unparsed line at {where}: '{line}'")
            worst = float(match.group(1))
            continue

        # Lines of report_checks, one path for each path group. Only the lines that carry a figure are read, and
        # each of those must be whole.
        paths = sections[section]
        if line.strip() == "No paths found.":
            raise ReportError(f"no path from {section[0]} to {section[1]} at the {corner} corner")
        if line.startswith(("Startpoint", "Endpoint", "Path Group")):
            match = POINT.match(line)
            if not match:
                raise ReportError(f"unparsed line at {where}: '{line}'")
            name = match.group(1).lower().replace(" ", "_")
            if name == "startpoint":
                paths.append({"arrival": False})
            elif not paths or name in paths[-1]:
                raise ReportError(f"unparsed line at {where}: '{line}'")
            paths[-1][name] = match.group(2)
            continue
        if not paths:
            continue
        found = paths[-1]
        if "data arrival time" in line:
            if not ARRIVAL.match(line):
                raise ReportError(f"unparsed line at {where}: '{line}'")
            found["arrival"] = True
        elif "slack" in line:
            match = SLACK.match(line)
            if not match or "slack" in found:
                raise ReportError(f"unparsed line at {where}: '{line}'")
            found["slack"] = float(match.group(1))
        elif not found["arrival"]:
            match = PATH_LINE.match(line)
            if match:
                found["pin"] = match.group(1)

    missing = [name for name in ("corner", "layout", "parasitics", "constraints") if name not in headers]
    if missing:
        raise ReportError(f"{path} names no {', '.join(missing)}")
    if headers["corner"] != corner:
        raise ReportError(f"{path} is the report of corner {headers['corner']}, not {corner}")
    binding = {}
    for crossing in CROSSINGS:
        if not sections.get(crossing):
            raise ReportError(f"{path} has no path for {crossing[0]} to {crossing[1]}")
        for found in sections[crossing]:
            missing = [name for name in ("endpoint", "path_group", "pin", "slack") if name not in found]
            if missing:
                raise ReportError(f"a {corner} path from {crossing[0]} to {crossing[1]} has no {', '.join(missing)}")
        binding[crossing] = min(sections[crossing], key=lambda found: found["slack"])
        binding[crossing]["groups"] = len(sections[crossing])
    if worst is None:
        raise ReportError(f"{path} has no worst slack of the whole block")
    return headers, binding, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    arguments = parser.parse_args()

    try:
        reports = {corner: read_report(getattr(arguments, corner), corner) for corner in ("slow", "fast")}
    except ReportError as error:
        print(f"crossing table: {error}")
        return 1

    slow_headers = reports["slow"][0]
    if reports["fast"][0]["layout"] != slow_headers["layout"]:
        print(f"crossing table: the corners read two layouts, {slow_headers['layout']} and {reports['fast'][0]['layout']}")
        return 1
    print(f"layout {slow_headers['layout']}")
    print(f"constraints {slow_headers['constraints']}")
    for corner, (headers, _, _) in reports.items():
        print(f"parasitics {corner} {headers['parasitics']}")
    print()
    print(f"{'Hold slack, ns':<28}{'slow':>8}{'fast':>8}")
    for crossing in CROSSINGS:
        figures = [reports[corner][1][crossing]["slack"] for corner in ("slow", "fast")]
        print(f"{crossing[0] + ' to ' + crossing[1]:<28}" + "".join(f"{figure:>+8.3f}" for figure in figures))
    print(f"{'whole block':<28}" + "".join(f"{reports[corner][2]:>+8.3f}" for corner in ("slow", "fast")))
    print()
    for crossing in CROSSINGS:
        for corner in ("slow", "fast"):
            found = reports[corner][1][crossing]
            groups = f", the worst of {found['groups']} path groups" if found["groups"] > 1 else ""
            print(f"{crossing[0]} to {crossing[1]}, {corner}: {found['startpoint']} to {found['pin']}, "
                  f"path group {found['path_group']}{groups}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
