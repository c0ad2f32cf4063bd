#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SUPPLY_PORTS = {"VDD": "POWER", "VSS": "GROUND"}
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Unparsed(Exception):
    pass


# NETLIST READER
class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.matches = self.scan()
        self.current = next(self.matches, None)

    def scan(self):
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(position, "a character that no netlist statement starts with")
            position = match.end()
            if match.lastgroup != "space":
                yield match

    def fail(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        text = self.text[start:end if end >= 0 else None].strip()
        raise Unparsed(f"{self.path}:{line}: {what} in '{text[:100]}'")

    def peek(self):
        return self.current.group(0) if self.current else None

    def take(self, kind=None):
        if self.current is None:
            raise Unparsed(f"{self.path}: the file ends inside a statement")
        if kind and self.current.lastgroup not in kind:
            self.fail(self.current.start(), f"'{self.current.group(0)}' where a {kind[0]} was expected")
        token = self.current
        self.current = next(self.matches, None)
        return token

    def expect(self, text):
        token = self.take()
        if token.group(0) != text:
            self.fail(token.start(), f"'{token.group(0)}' where '{text}' was expected")
        return token

    def name(self):
        token = self.take(("name", "escaped"))
        if token.group(0) in KEYWORDS:
            self.fail(token.start(), f"keyword '{token.group(0)}' where a name was expected")
        return canonical(token.group(0))


def canonical(name):
    if name.startswith("\\") and SIMPLE_NAME.match(name[1:]):
        return name[1:]
    return name


def number(tokens):
    token = tokens.take(("constant",))
    if not token.group(0).isdigit():
        tokens.fail(token.start(), f"'{token.group(0)}' where an index was expected")
    return int(token.group(0))


def bit_range(tokens):
    tokens.expect("[")
    first = number(tokens)
    tokens.expect(":")
    last = number(tokens)
    tokens.expect("]")
    return (first, last)


def indices(span):
    first, last = span
    step = 1 if last >= first else -1
    return range(first, last + step, step)


def constant_bits(text):
    if "'" not in text:
        return [text]
    size, value = text.split("'")
    value = value.lstrip("sS").replace("_", "")
    base, digits = value[0].lower(), value[1:]
    if base == "d":
        binary = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        binary = "".join(digit * width if digit.lower() in "xz?" else format(int(digit, 16), f"0{width}b")
                         for digit in digits)
    size = int(size) if size else len(binary)
    binary = binary.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in binary]


def expression(tokens, vectors):
    """The bits of a connection or assign side, most significant first."""
    if tokens.peek() == "{":
        tokens.take()
        bits = expression(tokens, vectors)
        while tokens.peek() == ",":
            tokens.take()
            bits += expression(tokens, vectors)
        tokens.expect("}")
        return bits
    if tokens.current is not None and tokens.current.lastgroup == "constant":
        return constant_bits(tokens.take().group(0))
    name = tokens.name()
    if tokens.peek() != "[":
        if name in vectors:
            return [f"{name}[{index}]" for index in indices(vectors[name])]
        return [name]
    tokens.take()
    first = number(tokens)
    if tokens.peek() == ":":
        tokens.take()
        last = number(tokens)
        tokens.expect("]")
        return [f"{name}[{index}]" for index in indices((first, last))]
    tokens.expect("]")
    return [f"{name}[{first}]"]


def read_netlist(path):
    tokens = Tokens(path)
    modules = {}
    while tokens.peek() is not None:
        tokens.expect("module")
        module = {"order": [], "ports": {}, "wires": {}, "assigns": [], "instances": {}}
        modules[tokens.name()] = module
        if tokens.peek() == "(":
            tokens.take()
            while tokens.peek() != ")":
                module["order"].append(tokens.name())
                if tokens.peek() == ",":
                    tokens.take()
            tokens.take()
        tokens.expect(";")
        vectors = {}
        while True:
            token = tokens.take(("name", "escaped"))
            word = token.group(0)
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = bit_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = tokens.name()
                    if word == "wire":
                        module["wires"][name] = span
                    else:
                        module["ports"][name] = (word, span)
                    if span:
                        vectors[name] = span
                    if tokens.take().group(0) == ";":
                        break
            elif word == "assign":
                target = expression(tokens, vectors)
                tokens.expect("=")
                module["assigns"].append((target, expression(tokens, vectors)))
                tokens.expect(";")
            elif word in KEYWORDS:
                tokens.fail(token.start(), f"'{word}' out of place")
            else:
                master = canonical(word)
                instance = tokens.name()
                if instance in module["instances"]:
                    tokens.fail(token.start(), f"instance {instance} a second time")
                pins = {}
                tokens.expect("(")
                while tokens.peek() != ")":
                    tokens.expect(".")
                    pin = tokens.name().lstrip("\\")
                    if pin in pins:
                        tokens.fail(token.start(), f"pin {pin} of {instance} a second time")
                    tokens.expect("(")
                    if tokens.peek() != ")":
                        pins[pin] = expression(tokens, vectors)
                    tokens.expect(")")
                    if tokens.peek() == ",":
                        tokens.take()
                tokens.take()
                tokens.expect(";")
                module["instances"][instance] = (master, pins)
        missing = [name for name in module["order"] if name not in module["ports"]]
        if missing:
            raise Unparsed(f"{path}: ports without a direction: {', '.join(missing[:5])}")
    if not modules:
        raise Unparsed(f"{path}: no module")
    return modules


# CELL PINS
def read_lef_pins(paths):
    """Each macro's pins as name -> (use, bit count), and the macros of class BLOCK."""
    masters = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = masters.setdefault(words[1], {})
                name = words[1]
            elif macro is not None and pin is None and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif macro is not None and words[:1] == ["PIN"]:
                match = re.match(r"(.*?)\[(\d+)\]$", words[1])
                pin = match.group(1) if match else words[1]
                use, width = macro.get(pin, ("SIGNAL", 0))
                macro[pin] = (use, width + 1)
            elif pin is not None and words[:1] == ["USE"]:
                macro[pin] = (words[1].rstrip(";"), macro[pin][1])
            elif pin is not None and words[:1] == ["END"] and len(words) == 2:
                pin = None
    return masters, blocks


# COMPARISON
def nets(pins, pin):
    return " ".join(pins.get(pin, ["open"]))


def compare(plain, powered, lef_pins, blocks, plain_name, powered_name):
    failures = []
    figures = Counter()
    for name in sorted(set(plain) ^ set(powered)):
        failures.append(f"module {name} only in {plain_name if name in plain else powered_name}")

    for name in sorted(set(plain) & set(powered)):
        left, right = plain[name], powered[name]
        figures["modules"] += 1
        supply = {port for port in right["ports"] if port in SUPPLY_PORTS and port not in left["ports"]}
        for port in sorted(set(SUPPLY_PORTS) - supply):
            failures.append(f"module {name}: no supply port {port} in {powered_name}")
        for port in sorted(supply):
            if right["ports"][port] != ("inout", None):
                failures.append(f"module {name}: supply port {port} is {right['ports'][port]}, not a scalar inout")
        if left["order"] != [port for port in right["order"] if port not in supply]:
            failures.append(f"module {name}: port lists differ")
        for port in sorted(set(left["ports"]) | (set(right["ports"]) - supply)):
            if left["ports"].get(port) != right["ports"].get(port):
                failures.append(f"module {name}: port {port} is {left['ports'].get(port)} in {plain_name}, "
                                f"{right['ports'].get(port)} in {powered_name}")
        figures["ports"] += len(left["ports"])
        figures["port bits"] += sum(len(indices(span)) if span else 1 for _, span in left["ports"].values())
        if left["wires"] != right["wires"]:
            for wire in sorted(set(left["wires"]) ^ set(right["wires"]))[:5]:
                failures.append(f"module {name}: wire {wire} only in "
                                f"{plain_name if wire in left['wires'] else powered_name}")
            both = set(left["wires"]) & set(right["wires"])
            for wire in sorted(wire for wire in both if left["wires"][wire] != right["wires"][wire])[:5]:
                failures.append(f"module {name}: wire {wire} has another range")
        figures["wires"] += len(left["wires"])
        if left["assigns"] != right["assigns"]:
            failures.append(f"module {name}: assign statements differ")
        figures["assigns"] += len(left["assigns"])

        for instance in sorted(set(left["instances"]) ^ set(right["instances"])):
            where, master = (plain_name, left["instances"][instance][0]) if instance in left["instances"] \
                else (powered_name, right["instances"][instance][0])
            failures.append(f"instance {instance} ({master}) only in {where}")
        for instance in sorted(set(left["instances"]) & set(right["instances"])):
            (master, left_pins), (right_master, right_pins) = left["instances"][instance], right["instances"][instance]
            figures["instances"] += 1
            if master != right_master:
                failures.append(f"instance {instance} is {master} in {plain_name}, {right_master} in {powered_name}")
                continue
            if master not in lef_pins:
                failures.append(f"instance {instance}: master {master} is in no LEF")
                continue
            pins = lef_pins[master]
            if all(use in ("POWER", "GROUND") for use, _ in pins.values()):
                figures["cells without signal pins"] += 1
            else:
                figures["macros" if master in blocks else "cells"] += 1
            for pin in sorted(set(left_pins) | set(right_pins)):
                use, width = pins.get(pin, (None, 0))
                if use is None:
                    failures.append(f"instance {instance} ({master}): {master} has no pin {pin}")
                elif use in ("POWER", "GROUND"):
                    if pin in left_pins:
                        failures.append(f"instance {instance}: supply pin {pin} connected in {plain_name}")
                elif left_pins.get(pin) != right_pins.get(pin):
                    failures.append(f"instance {instance} ({master}) pin {pin}: {nets(left_pins, pin)} "
                                    f"in {plain_name}, {nets(right_pins, pin)} in {powered_name}")
                else:
                    figures["connections"] += 1
                    figures["bits"] += len(left_pins[pin])
                    if width and len(left_pins[pin]) != width:
                        failures.append(f"instance {instance} ({master}) pin {pin}: {len(left_pins[pin])} bits "
                                        f"on a pin of {width}")
                    if set(left_pins[pin]) & set(SUPPLY_PORTS):
                        failures.append(f"instance {instance} ({master}) pin {pin}: signal pin on a supply net")
            for pin, (use, _) in sorted(pins.items()):
                if use not in ("POWER", "GROUND"):
                    continue
                rail = [port for port, port_use in SUPPLY_PORTS.items() if port_use == use]
                if right_pins.get(pin) != rail:
                    failures.append(f"instance {instance} ({master}) {use.lower()} pin {pin}: "
                                    f"{nets(right_pins, pin)} in {powered_name}, not {rail[0]}")
                else:
                    figures[f"supply {rail[0]}"] += 1

    if not figures["instances"]:
        failures.append("no instance to compare")
    return failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("powered_netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    plain_name, powered_name = arguments.netlist.split("/")[-1], arguments.powered_netlist.split("/")[-1]

    try:
        lef_pins, blocks = read_lef_pins(arguments.lef)
        plain = read_netlist(arguments.netlist)
        powered = read_netlist(arguments.powered_netlist)
    except (OSError, Unparsed) as error:
        print(f"FAIL views netlist: {error}")
        return 1
    if not lef_pins:
        print(f"FAIL views netlist: no MACRO in {' '.join(arguments.lef)}")
        return 1

    failures, figures = compare(plain, powered, lef_pins, blocks, plain_name, powered_name)
    print(f"modules compared: {figures['modules']}, ports {figures['ports']} ({figures['port bits']} bits), "
          f"wires {figures['wires']}, assigns {figures['assigns']}")
    print(f"instances compared: {figures['instances']} ({figures['cells']} cells, {figures['macros']} macros, "
          f"{figures['cells without signal pins']} without signal pins)")
    print(f"signal connections compared: {figures['connections']} pins, {figures['bits']} bits")
    print(f"supply connections: {figures['supply VDD']} to VDD, {figures['supply VSS']} to VSS")

    for text in failures[:20]:
        print(f"  {text}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures:
        plural = "" if len(failures) == 1 else "s"
        print(f"FAIL views netlist: {len(failures)} difference{plural} between {powered_name} and {plain_name}")
        return 1
    print(f"PASS views netlist: {powered_name} is {plain_name} with VDD and VSS on every supply pin, "
          f"{figures['instances']} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
