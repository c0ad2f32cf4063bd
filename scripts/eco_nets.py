#!/usr/bin/env python3
"""Find the logic that a functional change alters, and the nets of a routed netlist that a metal-only patch joins."""
import argparse
import random
import re
import sys

# Bit-parallel simulation: every net holds one Python integer, each bit of which is one random pattern. The
# registers, macros and ports are the free inputs, and the register and port names tie two netlists together.
PATTERNS = 1 << 15
ALL = (1 << PATTERNS) - 1


def read_liberty(path):
    functions = {}
    sequential = set()
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell \((\w+)\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin \((\w+)\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable) \(", line) and cell:
                sequential.add(cell)
            match = re.match(r'\s*function : "(.*)";', line)
            if match and cell:
                functions.setdefault(cell, {})[pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential:
            continue
        compiled[cell] = {}
        for pin, text in pins.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return compiled


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            text = handle.read()
        self.functions = functions
        self.instances = {}
        self.driver = {}
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    self.inputs.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.inputs.add(f"{name}[{bit}]")
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.instances[name] = (cell, pins)
            outputs = functions.get(cell)
            for pin, net in pins.items():
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                elif outputs is None and (pin in ("Q", "Q_N", "GCLK") or "DOUT" in pin):
                    self.driver[net] = (name, pin)
        self.values = {}

    def free_value(self, key):
        # The same key gives the same patterns in both netlists.
        return random.Random(key).getrandbits(PATTERNS)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = ALL
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                name = current.lstrip("\\").strip()
                self.values[current] = self.free_value("port " + name) if name in self.inputs else 0
                stack.pop()
                continue
            instance, pin = source
            cell, pins = self.instances[instance]
            if cell not in self.functions:
                self.values[current] = self.free_value(f"{instance.strip()} {pin}")
                stack.pop()
                continue
            waiting = [net for input_pin, net in pins.items() if input_pin not in self.functions[cell]
                       and net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            environment = {input_pin: self.values[net] for input_pin, net in pins.items()
                           if input_pin not in self.functions[cell]}
            self.values[current] = eval(self.functions[cell][pin], {}, environment) & ALL
            stack.pop()
        return self.values[net]

    def registers(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in self.functions and "D" in pins and cell.startswith("sg13g2_"):
                found[name.strip()] = pins["D"]
        return found

    def register_output(self, register):
        for name, (cell, pins) in self.instances.items():
            if name.strip() == register:
                return pins.get("Q")
        sys.exit(f"eco_nets: no register {register}")


def register_named(netlist, signal):
    """The register instance of an RTL signal, such as u_host.bus_address[3]."""
    matches = [name for name in netlist.registers() if name.split("$")[0] == "\\" + signal]
    if len(matches) != 1:
        sys.exit(f"eco_nets: {len(matches)} registers for {signal}")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="the routed netlist that the patch changes")
    parser.add_argument("--resynthesized", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--nets", required=True, help="Tcl file of the nets found")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    routed = Netlist(args.routed, functions)
    resynthesized = Netlist(args.resynthesized, functions)
    report = open(args.report, "w")

    # LOGIC THAT DIFFERS
    # Next-state functions of every register that both netlists hold, with the scan inputs of the routed one at 0.
    routed_registers = routed.registers()
    new_registers = resynthesized.registers()
    common = sorted(set(routed_registers) & set(new_registers))
    differing = [name for name in common
                 if routed.value(routed_registers[name]) != resynthesized.value(new_registers[name])]
    report.write(f"registers compared: {len(common)}, next state differs: {len(differing)}\n")
    for name in differing:
        report.write(f"  differs {name}\n")
    only_new = sorted(set(new_registers) - set(routed_registers))
    report.write(f"registers only in the new netlist: {len(only_new)}\n")
    for name in only_new:
        report.write(f"  new {name}\n")
    if only_new:
        sys.exit("eco_nets: the change adds registers, which the spares cannot carry")

    # SELECT SIGNALS
    # Each is a read of one register word, written over register outputs, so that it is found whatever the
    # synthesis called the gates.
    def bits(signal):
        return routed.value(routed.register_output(register_named(routed, signal)))

    address = [bits(f"u_host.bus_address[{bit}]") for bit in range(8)]
    write = bits("u_host.bus_write")

    def word(offset, lowest_bit):
        value = ALL & ~write
        for bit in range(lowest_bit, 8):
            value &= address[bit] if (offset >> bit) & 1 else ~address[bit]
        return value & ALL

    # The shutdown unit decodes word addresses, the host unit whole byte offsets.
    targets = {
        "status_select": bits("u_host.bus_select[4]") & word(0x10, 2),
        "id_select": bits("u_host.host_select") & word(0x00, 0),
    }
    for name, target in targets.items():
        if target == 0:
            sys.exit(f"eco_nets: no pattern reaches {name}; the patterns are too few")

    # Nets in the read logic of the two units, and the form that gives each select with the fewest spares: a net
    # as it is, or the NOR of two nets.
    cone = set()
    for name, net in routed_registers.items():
        if name.startswith(("\\u_host.host_read_data", "\\u_shutdown.bus_read_data")):
            stack = [net]
            while stack:
                current = stack.pop()
                if current in cone:
                    continue
                cone.add(current)
                source = routed.driver.get(current)
                if source and routed.instances[source[0]][0] in functions:
                    cell, pins = routed.instances[source[0]]
                    stack.extend(net for pin, net in pins.items() if pin not in functions[cell])
    nets = open(args.nets, "w")
    for name, target in targets.items():
        equal = sorted(net for net in cone if routed.value(net) == target)
        if equal:
            form = ("net", equal[0])
        else:
            outside = [net for net in sorted(cone) if routed.value(net) & target == 0]
            form = None
            for index, first in enumerate(outside):
                rest = ~routed.value(first) & ALL
                for second in outside[index + 1:]:
                    if rest & ~routed.value(second) & ALL == target:
                        form = ("nor2", first, second)
                        break
                if form:
                    break
            if form is None:
                sys.exit(f"eco_nets: {name} is neither a net nor the NOR of two nets of the read logic")
        report.write(f"{name}: {' '.join(form)}\n")
        nets.write(f"set eco_select({name}) {{{' '.join('{' + part.lstrip(chr(92)).strip() + '}' for part in form)}}}\n")
    nets.close()
    report.close()


if __name__ == "__main__":
    main()
