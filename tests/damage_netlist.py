#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ )|[^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip().lstrip("\\"), pins


def set_pin(text, match, pin, net):
    body = match.group(0)
    changed, count = re.subn(r"\." + pin + r"\(((?:\\\S+ )|[^()]*)\)", lambda _: f".{pin}({net})", body, count=1)
    if count != 1:
        raise SystemExit(f"damage: no pin {pin} on {match.group(2).strip()}")
    return text[:match.start()] + changed + text[match.end():]


def unreset(text, name):
    for match, master, instance, pins in instances(text):
        if instance == name:
            if "RESET_B" not in pins:
                raise SystemExit(f"damage: {name} has no RESET_B")
            return set_pin(text, match, "RESET_B", "1'b1"), f"{name} no longer reset"
    raise SystemExit(f"damage: no instance {name}")


# Reconnect the scan input of a flop's successor to the flop's own scan input, so its chain is one flop short.
def bypass_flop(text, name):
    cells = list(instances(text))
    flops = {instance: pins for match, master, instance, pins in cells if master.startswith("sg13g2_sdf")}
    if name not in flops:
        raise SystemExit(f"damage: no scan flop {name}")
    own = flops[name]

    # The successor can hang behind buffers or delay cells that repair put on the flop's output.
    buffered = {}
    for match, master, instance, pins in cells:
        if master.startswith(("sg13g2_buf", "sg13g2_dly")):
            buffered.setdefault(pins.get("A"), []).append(pins.get("X"))
    reached = set()
    pending = [own["Q"]]
    while pending:
        net = pending.pop()
        if net not in reached:
            reached.add(net)
            pending.extend(buffered.get(net, []))

    for match, master, instance, pins in cells:
        if master.startswith("sg13g2_sdf") and pins.get("SCD") in reached:
            scan_input = own["SCD"]
            if scan_input.startswith("\\"):
                scan_input += " "
            return set_pin(text, match, "SCD", scan_input), f"{name} taken out of its chain ahead of {instance}"
    raise SystemExit(f"damage: no flop takes {name} as its scan input")


def tie_pin(text, name, pin, net):
    for match, master, instance, pins in instances(text):
        if instance == name:
            return set_pin(text, match, pin, net), f"{name} pin {pin} tied to {net}"
    raise SystemExit(f"damage: no instance {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--unreset", action="append", default=[], metavar="INSTANCE")
    parser.add_argument("--bypass", action="append", default=[], metavar="FLOP")
    parser.add_argument("--tie", action="append", default=[], nargs=3, metavar=("INSTANCE", "PIN", "NET"))
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        text = stream.read()
    original = text
    for name in arguments.unreset:
        text, note = unreset(text, name)
        print(f"damage: {note}")
    for name in arguments.bypass:
        text, note = bypass_flop(text, name)
        print(f"damage: {note}")
    for name, pin, net in arguments.tie:
        text, note = tie_pin(text, name, pin, net)
        print(f"damage: {note}")
    if text == original:
        raise SystemExit("damage: nothing changed")
    with open(arguments.target, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
