#!/usr/bin/env python3
import argparse
import bisect
import itertools
import re
import sys

# CHECK NOTES
# The netlist and the kit's Liberty are read here rather than in the timing tool, because the check needs exact
# control of which inputs count in func mode. Every cell function is evaluated with the case analysis constants,
# so the clock muxes, the reset bypass muxes and the flops' scan muxes drop out by one rule, and a line that the
# reader does not know stops the check instead of being skipped. Only create_clock and set_case_analysis on ports
# are taken from the constraints; the rest of that file sets timing. Registers are flops, latches, clock gates
# and the SRAM macros, whose outputs count as register outputs and whose inputs as data inputs.


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""


class Lines:
    def __init__(self, text):
        self.starts = [0] + [match.end() for match in re.finditer("\n", text)]

    def __call__(self, position):
        return bisect.bisect_right(self.starts, position)


def liberty_tokens(path, text):
    lines = Lines(text)
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append((token[1:-1] if token.startswith('"') else token, lines(match.start())))
    if position != len(text):
        raise CheckError(f"unparsed Liberty at {path} line {lines(position)}")
    return tokens


def parse_liberty(path):
    with open(path) as stream:
        tokens = liberty_tokens(path, stream.read())
    root = Group("root", [])
    stack = [root]
    index = 0

    def fail(at):
        line = tokens[min(at, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f"unparsed Liberty at {path} line {line}")

    while index < len(tokens):
        token = tokens[index][0]
        if token == "}":
            if len(stack) == 1:
                fail(index)
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in (";", "}") and tokens[end][1] == tokens[index + 2][1]:
                end += 1
            stack[-1].attributes[token] = " ".join(value for value, _ in tokens[index + 2:end])
            index = end + 1 if end < len(tokens) and tokens[end][0] == ";" else end
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end][0] != ")":
                end += 1
            arguments = [value for value, _ in tokens[index + 2:end] if value != ","]
            after = tokens[end + 1][0] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                index = end + 2
            else:
                index = end + 1
        else:
            fail(index)
    if len(stack) != 1:
        fail(len(tokens) - 1)
    return root


# Boolean functions of the Liberty, compiled to Python on 0/1 values.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text):
    tokens = [match for match in FUNCTION_TOKEN.finditer(text) if match.group(0).strip()]
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_factor(match):
        return match is not None and (match.group(1) or match.group(2) or match.group(3) in ("(", "!"))

    def parse_or():
        left = parse_and()
        while peek() is not None and peek().group(3) in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek().group(3) in ("*", "&") or starts_factor(peek())):
            if peek().group(3) in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() is not None and peek().group(3) == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        match = peek()
        if match is None:
            raise CheckError(f"unparsed function {text!r}")
        if match.group(3) == "!":
            take()
            value = f"(1 ^ {parse_unary()})"
        elif match.group(3) == "(":
            take()
            value = parse_or()
            if peek() is None or peek().group(3) != ")":
                raise CheckError(f"unparsed function {text!r}")
            take()
        elif match.group(2):
            take()
            value = match.group(2)
        elif match.group(1):
            take()
            if match.group(1) not in names:
                names.append(match.group(1))
            value = f"v[{names.index(match.group(1))}]"
        else:
            raise CheckError(f"unparsed function {text!r}")
        while peek() is not None and peek().group(3) == "'":
            take()
            value = f"(1 ^ {value})"
        return value

    body = parse_or()
    if position != len(tokens):
        raise CheckError(f"unparsed function {text!r}")
    return names, eval(f"lambda v: {body}")


class Function:
    def __init__(self, text):
        self.text = text
        self.names, self.evaluate = compile_function(text)
        self.cache = {}

    # The inputs the function still depends on once the known constants are set, and its value if it is constant.
    def relevant(self, constants):
        key = tuple(constants.get(name) for name in self.names)
        if key in self.cache:
            return self.cache[key]
        unknown = [index for index, value in enumerate(key) if value is None]
        if len(unknown) > 12:
            raise CheckError(f"function {self.text!r} has too many inputs")
        values = list(key)
        table = {}
        for bits in itertools.product((0, 1), repeat=len(unknown)):
            for index, bit in zip(unknown, bits):
                values[index] = bit
            table[bits] = self.evaluate(values) & 1
        depends = []
        for place, index in enumerate(unknown):
            if any(table[bits] != table[bits[:place] + (1,) + bits[place + 1:]] for bits in table if bits[place] == 0):
                depends.append(self.names[index])
        outputs = set(table.values())
        result = (depends, outputs.pop() if len(outputs) == 1 else None)
        self.cache[key] = result
        return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.state_outputs = set()
        self.clock_function = None
        self.data_function = None
        self.clear_functions = []
        self.gate_enables = []
        self.gate_output = None
        self.gate_clock = None


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        library = root.groups[0] if root.groups else None
        if library is None or library.kind != "library":
            raise CheckError(f"no library in {path}")
        for group in library.groups:
            if group.kind == "cell":
                cells[group.name()] = build_cell(group)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def build_cell(group):
    cell = Cell(group.name())
    state_names = set()
    for sub in group.groups:
        if sub.kind in ("ff", "latch"):
            state_names.update(sub.arguments)
    for sub in group.groups:
        if sub.kind not in ("pin", "bus"):
            continue
        direction = sub.attributes.get("direction", "")
        cell.directions[sub.name()] = direction
        if sub.attributes.get("clock") == "true":
            cell.clock_pins.append(sub.name())
        if "function" in sub.attributes and direction == "output":
            function = Function(sub.attributes["function"])
            if set(function.names) & state_names:
                cell.state_outputs.add(sub.name())
            else:
                cell.functions[sub.name()] = function
        if sub.attributes.get("clock_gate_enable_pin") == "true" or sub.attributes.get("clock_gate_test_pin") == "true":
            cell.gate_enables.append(sub.name())
        if sub.attributes.get("clock_gate_clock_pin") == "true":
            cell.gate_clock = sub.name()
        if sub.attributes.get("clock_gate_out_pin") == "true":
            cell.gate_output = sub.name()
    for sub in group.groups:
        if sub.kind == "ff":
            cell.kind = "flop"
            cell.clock_function = Function(sub.attributes["clocked_on"])
            cell.data_function = Function(sub.attributes["next_state"])
        elif sub.kind == "latch":
            cell.kind = "latch"
            cell.clock_function = Function(sub.attributes["enable"])
            cell.data_function = Function(sub.attributes["data_in"])
        else:
            continue
        for key in ("clear", "preset"):
            if key in sub.attributes:
                cell.clear_functions.append(Function(sub.attributes[key]))
    if "clock_gating_integrated_cell" in group.attributes:
        if not (cell.gate_clock and cell.gate_output and cell.gate_enables):
            raise CheckError(f"clock gate {cell.name} without its clock, enable and output pins")
        cell.kind = "gate"
    elif cell.kind == "comb" and cell.clock_pins:
        cell.kind = "macro"
        cell.state_outputs = {pin for pin, direction in cell.directions.items() if direction == "output"}
    elif cell.kind == "comb":
        for pin, direction in cell.directions.items():
            if direction == "output" and pin not in cell.functions:
                raise CheckError(f"cell {cell.name} output {pin} has no function")
    return cell


# NETLIST
NETLIST_TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|(\\\S+)|([A-Za-z_][\w$]*)|(\d+\s*'\s*[bhdoBHDO]\s*[0-9a-fA-FxzXZ_]+)|(\d+)|([()\[\]{}.,;:=])", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


def netlist_tokens(path, text):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex is None:
            continue
        tokens.append((match.lastindex, match.group(match.lastindex), match.start()))
    if position != len(text):
        raise CheckError(f"unparsed netlist at {path} line {Lines(text)(position)}")
    return tokens


def constant_bits(text):
    width, value = re.sub(r"\s", "", text).split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xzXZ]", digits):
        raise CheckError(f"unknown constant {text}")
    number = int(digits, base)
    return ["<1>" if number >> bit & 1 else "<0>" for bit in reversed(range(int(width)))]


def parse_netlist(path):
    with open(path) as stream:
        text = stream.read()
    tokens = netlist_tokens(path, text)
    lines = Lines(text)
    netlist = Netlist()
    index = 0

    def line(at):
        return lines(tokens[min(at, len(tokens) - 1)][2])

    def fail(at):
        raise CheckError(f"unparsed netlist at {path} line {line(at)}")

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            fail(index)
        index += 1

    def identifier():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] not in (1, 2):
            fail(index)
        index += 1
        return tokens[index - 1][1]

    def range_select():
        nonlocal index
        expect("[")
        if tokens[index][0] != 4:
            fail(index)
        high = int(tokens[index][1])
        index += 1
        low = high
        if tokens[index][1] == ":":
            index += 1
            if tokens[index][0] != 4:
                fail(index)
            low = int(tokens[index][1])
            index += 1
        expect("]")
        return high, low

    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        nonlocal index
        kind, value, _ = tokens[index]
        if value == "{":
            index += 1
            result = expression()
            while tokens[index][1] == ",":
                index += 1
                result += expression()
            expect("}")
            return result
        if kind == 3:
            index += 1
            return constant_bits(value)
        name = identifier()
        if tokens[index][1] == "[":
            high, low = range_select()
            return bits(name, high, low)
        if name in netlist.vectors:
            return bits(name, *netlist.vectors[name])
        return [name]

    while index < len(tokens):
        word = tokens[index][1]
        if word == "module":
            if netlist.module is not None:
                raise CheckError(f"{path} holds more than one module; the check reads a flat netlist")
            index += 1
            netlist.module = identifier()
            expect("(")
            while tokens[index][1] != ")":
                identifier()
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
        elif word in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index][1] == "[":
                span = range_select()
            while True:
                name = identifier()
                if span is not None:
                    netlist.vectors[name] = span
                if word != "wire":
                    netlist.ports[name] = word
                if tokens[index][1] != ",":
                    break
                index += 1
            expect(";")
        elif word == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths at {path} line {line(index - 1)}")
            netlist.aliases.extend(zip(left, right))
        elif word == "endmodule":
            index += 1
        elif tokens[index][0] in (1, 2):
            start = index
            cell = identifier()
            name = identifier()
            expect("(")
            pins = {}
            while tokens[index][1] != ")":
                expect(".")
                pin = identifier()
                expect("(")
                pins[pin] = [] if tokens[index][1] == ")" else expression()
                expect(")")
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances.append((name.lstrip("\\"), cell, pins, line(start)))
        else:
            fail(index)
    if netlist.module is None:
        raise CheckError(f"no module in {path}")
    return netlist


# CONSTRAINTS
def read_constraints(path):
    clocks = {}
    constants = {}
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.split("#")[0].strip()
            if text.startswith("create_clock"):
                match = re.search(r"-name\s+(\S+).*\[get_ports\s+\{?([\w\s]+?)\}?\]", text)
                if not match:
                    raise CheckError(f"unparsed create_clock at {path} line {number}")
                for port in match.group(2).split():
                    clocks[port] = match.group(1)
            elif text.startswith("set_case_analysis"):
                match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\s]+?)\}?\]", text)
                if not match:
                    raise CheckError(f"unparsed set_case_analysis at {path} line {number}")
                for port in match.group(2).split():
                    constants[port] = int(match.group(1))
    if not clocks:
        raise CheckError(f"no clock defined in {path}")
    return clocks, constants


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, cells, clocks, case_constants):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.fanout = {}
        self.instances = []
        for name, cell_name, pins, number in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"cell {cell_name} of {name} (line {number}) is not in the Liberty files")
            connections = {}
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"cell {cell_name} has no pin {pin} ({name}, line {number})")
                connections[pin] = [self.find(net) for net in nets]
            index = len(self.instances)
            self.instances.append((name, cell, connections))
            for pin, nets in connections.items():
                direction = cell.directions[pin]
                for net in nets:
                    if direction == "output":
                        self.drive(net, (index, pin))
                    elif direction == "input":
                        self.fanout.setdefault(net, []).append((index, pin))
                    else:
                        raise CheckError(f"pin {pin} of {name} is {direction or 'without direction'}")
        for port, direction in netlist.ports.items():
            span = netlist.vectors.get(port)
            nets = [port] if span is None else [f"{port}[{bit}]" for bit in range(min(span), max(span) + 1)]
            if direction == "input":
                for net in nets:
                    self.drive(self.find(net), ("port", net))
        self.clocks = {self.find(port): clock for port, clock in clocks.items() if port in netlist.ports}
        if len(self.clocks) != len(clocks):
            raise CheckError("a clock port of the constraints is missing from the netlist")
        self.constants = {"<0>": 0, "<1>": 1}
        for port, value in case_constants.items():
            if port not in netlist.ports:
                raise CheckError(f"case analysis port {port} is missing from the netlist")
            self.constants[self.find(port)] = value
        self.propagate_constants()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Keep a constant as the representative, so that a tied net reads as the constant.
            if left.startswith("<"):
                left, right = right, left
            self.parent[left] = right

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = source

    def pin_constants(self, index, pins):
        connections = self.instances[index][2]
        values = {}
        for pin in pins:
            nets = connections.get(pin)
            if nets and len(nets) == 1 and nets[0] in self.constants:
                values[pin] = self.constants[nets[0]]
        return values

    def propagate_constants(self):
        # Tie cells first, then every cell whose output a constant input decides
        for index, (_, cell, connections) in enumerate(self.instances):
            for pin, function in cell.functions.items():
                if not function.names:
                    for output in connections.get(pin, []):
                        self.constants[output] = function.evaluate([]) & 1
        work = list(self.constants)
        while work:
            net = work.pop()
            for index, _ in self.fanout.get(net, []):
                _, cell, connections = self.instances[index]
                for pin, function in cell.functions.items():
                    for output in connections.get(pin, []):
                        if output in self.constants:
                            continue
                        _, value = function.relevant(self.pin_constants(index, function.names))
                        if value is not None:
                            self.constants[output] = value
                            work.append(output)

    def function_nets(self, index, function):
        depends, value = function.relevant(self.pin_constants(index, function.names))
        connections = self.instances[index][2]
        nets = []
        for pin in depends:
            if pin not in connections or not connections[pin]:
                raise CheckError(f"{self.instances[index][0]} pin {pin} is not connected")
            nets.extend(connections[pin])
        return nets, value

    # Sources of a set of nets through combinational logic in func mode: registers (instance indices) and ports.
    def cone(self, nets, through_gates=False):
        registers = set()
        ports = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net in self.constants:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                ports.add(("undriven", net))
                continue
            if source[0] == "port":
                ports.add(source[1])
                continue
            index, pin = source
            cell = self.instances[index][1]
            if pin in cell.functions:
                stack.extend(self.function_nets(index, cell.functions[pin])[0])
            elif cell.kind == "gate" and through_gates:
                stack.extend(self.instances[index][2].get(cell.gate_clock, []))
            else:
                registers.add(index)
        return registers, ports


def register_name(design, index):
    return design.instances[index][0]


# RULES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="CLOCK:PORT")
    parser.add_argument("--synchronizer", action="append", required=True, metavar="CLOCK:INSTANCE")
    parser.add_argument("--list", action="store_true", help="list the crossing registers")
    arguments = parser.parse_args()

    try:
        violations, crossing, cleared, listing = check(arguments)
    except (CheckError, OSError, KeyError, IndexError, ValueError, SyntaxError) as error:
        print(f"FAIL reset crossings: cannot run: {error}")
        return 1
    if arguments.list:
        for line in listing:
            print(line)
    for line in violations:
        print(line)
    if violations:
        print(f"FAIL reset crossings: {len(violations)} violations")
        return 1
    if crossing == 0:
        print("FAIL reset crossings: no crossing registers found")
        return 1
    print(f"PASS reset crossings: {crossing} crossing registers, {cleared} cleared registers checked")
    return 0


def check(arguments):
    cells = read_cells(arguments.liberty)
    clocks, case_constants = read_constraints(arguments.sdc)
    design = Design(parse_netlist(arguments.netlist), cells, clocks, case_constants)
    reset_ports = {}
    for item in arguments.reset:
        clock, port = item.split(":")
        if port not in design.netlist.ports or clock not in clocks.values():
            raise CheckError(f"no reset port {port} or clock {clock}")
        reset_ports[design.find(port)] = clock
    synchronizers = [item.split(":") for item in arguments.synchronizer]

    # REGISTERS AND THEIR CLOCKS
    registers = {}
    for index, (name, cell, connections) in enumerate(design.instances):
        if cell.kind == "comb":
            continue
        if cell.kind == "gate":
            clock_nets = connections.get(cell.gate_clock, [])
        elif cell.kind == "macro":
            clock_nets = [net for pin in cell.clock_pins for net in connections.get(pin, [])]
        else:
            clock_nets = design.function_nets(index, cell.clock_function)[0]
        sources, ports = design.cone(clock_nets, through_gates=True)
        domains = {design.clocks.get(port) for port in ports}
        if sources or None in domains or len(domains) > 1:
            raise CheckError(f"{name} has no single func clock ({', '.join(sorted(map(str, domains)))}"
                             f"{', a register' if sources else ''})")
        if domains:
            registers[index] = domains.pop()

    # DATA INPUTS
    data_nets = {}
    for index in registers:
        name, cell, connections = design.instances[index]
        if cell.kind in ("flop", "latch"):
            nets, _ = design.function_nets(index, cell.data_function)
        elif cell.kind == "gate":
            nets = [net for pin in cell.gate_enables for net in connections.get(pin, [])]
        else:
            nets = [net for pin, direction in cell.directions.items()
                    if direction == "input" and pin not in cell.clock_pins for net in connections.get(pin, [])]
        data_nets[index] = [net for net in nets if net not in design.constants]

    # CLEARS
    # A clear from a reset port, or from a flop that a reset port clears, is that domain's asynchronous reset.
    clear_sources = {}
    for index in registers:
        cell = design.instances[index][1]
        nets = []
        for function in cell.clear_functions:
            depends, value = design.function_nets(index, function)
            if value == 1:
                nets = []
                break
            nets.extend(depends)
        if nets:
            clear_sources[index] = design.cone(nets)
    synchronizer_stages = {}
    for index, (sources, ports) in clear_sources.items():
        for port in ports:
            if port in reset_ports:
                synchronizer_stages.setdefault(index, set()).add(reset_ports[port])
    for clock, instance in synchronizers:
        if not any(register_name(design, index).startswith(instance + ".") and clock in domains
                   for index, domains in synchronizer_stages.items()):
            raise CheckError(f"no stage of the synchronizer {instance} is cleared by the {clock} reset port")

    violations = []
    async_domains = {}
    for index, (sources, ports) in clear_sources.items():
        own = registers[index]
        domains = set()
        names = {}
        for port in ports:
            if port in reset_ports:
                domains.add(reset_ports[port])
                names.setdefault(reset_ports[port], port)
            else:
                violations.append(f"{register_name(design, index)} ({own}): clear: cleared from port {port}, not a reset")
        for source in sources:
            if source in synchronizer_stages:
                for clock in synchronizer_stages[source]:
                    domains.add(clock)
                    names.setdefault(clock, register_name(design, source))
            elif registers.get(source) != own:
                violations.append(f"{register_name(design, index)} ({own}): rule b: cleared from "
                                  f"{register_name(design, source)} of {registers.get(source)}")
            else:
                violations.append(f"{register_name(design, index)} ({own}): clear: cleared from "
                                  f"{register_name(design, source)}, not a reset")
        async_domains[index] = domains
        for clock in sorted(domains - {own}):
            violations.append(f"{register_name(design, index)} ({own}): rule b: cleared asynchronously by the "
                              f"{clock} reset ({names[clock]})")

    # CROSSING REGISTERS
    crossing = {}
    for clock in sorted(set(registers.values())):
        endpoints = [net for index, nets in data_nets.items() if registers[index] == clock for net in nets]
        sources, _ = design.cone(endpoints)
        for source in sources:
            if source in registers and registers[source] != clock:
                crossing[source] = clock

    # RULE A
    synchronizer_prefixes = tuple(instance + "." for _, instance in synchronizers)
    listing = []
    checked = 0
    for index in sorted(crossing, key=lambda item: register_name(design, item)):
        name = register_name(design, index)
        own = registers[index]
        listing.append(f"crossing {name} ({own} to {crossing[index]})")
        # The synchronizers' own stages take the pin's clear by design; their metastability is not judged here.
        if name.startswith(synchronizer_prefixes):
            continue
        checked += 1
        if own in async_domains.get(index, ()):
            violations.append(f"{name} ({own}): rule a: cleared asynchronously by the {own} reset")
        sources, _ = design.cone(data_nets[index])
        offenders = sorted(register_name(design, source) for source in sources
                           if source != index and registers.get(source) in async_domains.get(source, ()))
        if offenders:
            more = f" and {len(offenders) - 1} more" if len(offenders) > 1 else ""
            violations.append(f"{name} ({own}): rule a: {offenders[0]}{more} in its input cone cleared "
                              f"asynchronously by their own reset")
    return violations, checked, len(clear_sources), listing


if __name__ == "__main__":
    sys.exit(main())
