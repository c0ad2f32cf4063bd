#!/usr/bin/env python3
"""Write a derivative level's top: the top module of the RTL under the level's name, with its parameters' defaults
set from the command line. The RTL itself is left as it is."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the RTL top, such as rtl/etu.v")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="the top module's name in the source")
    parser.add_argument("--level", required=True, help="the derivative's module name")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # The first line is the file's one-sentence description.
    if not lines[0].startswith("//"):
        sys.exit(f"level_top: {args.source} does not begin with a comment line")
    settings = ", ".join(args.parameter) or "no parameter changed"
    lines[0] = f"// The {args.level} level: {args.module} with {settings}, written by scripts/level_top.py from {args.source}."

    header = re.compile(r"^module\s+" + re.escape(args.module) + r"\b")
    found = [index for index, line in enumerate(lines) if header.match(line)]
    if len(found) != 1:
        sys.exit(f"level_top: {len(found)} declarations of module {args.module} in {args.source}")
    lines[found[0]] = header.sub("module " + args.level, lines[found[0]])

    for setting in args.parameter:
        name, _, value = setting.partition("=")
        if not value:
            sys.exit(f"level_top: {setting} gives no value")
        pattern = re.compile(r"^(\s*parameter\s+" + re.escape(name) + r"\s*=\s*)[^,\s]+")
        matches = [index for index, line in enumerate(lines) if pattern.match(line)]
        if len(matches) != 1:
            sys.exit(f"level_top: {len(matches)} declarations of parameter {name} in {args.source}")
        lines[matches[0]] = pattern.sub(lambda match: match.group(1) + value, lines[matches[0]])

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
