#!/usr/bin/env python3
import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("usage: drop_ports.py OUTPUT... < netlist.v > copy.v")
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports.py: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit(f"drop_ports.py: no port {', '.join(sorted(missing))}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", rf"wire\1 {name};", text)
        if count != 1:
            sys.exit(f"drop_ports.py: no single output declaration of {name}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
