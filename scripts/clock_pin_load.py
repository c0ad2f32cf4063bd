import argparse
import os
import re
import statistics
import sys

RUN_CLOCKS = ("ideal", "driven")
GROUPS = [(direction, side) for direction in ("input", "output") for side in ("setup", "hold")]


class Missing(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


# MODEL
def pin_loads(path, clocks):
    lines = read_lines(path)
    if not any(re.match(r"\s*capacitive_load_unit\s*\(1,\s*pF\);", line) for line in lines):
        raise Missing(f"no capacitive_load_unit (1,pF) in {path}")
    loads = {}
    for clock in clocks:
        start = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(clock)}"\)\s*{{', line)]
        if len(start) != 1:
            raise Missing(f"{len(start)} pin groups for clock pin {clock} in {path}")
        for line in lines[start[0] + 1:]:
            if re.match(r"\s*(pin|bus)\(", line):
                break
            found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
            if found:
                loads[clock] = float(found.group(1))
                break
        if clock not in loads:
            raise Missing(f"no capacitance for clock pin {clock} in {path}")
    return loads


# BLOCK
def block_clocks(prefix):
    clocks = []
    for line in read_lines(prefix + ".slack"):
        found = re.match(r"port (\S+) clock$", line)
        if found:
            clocks.append(found.group(1))
    if not clocks:
        raise Missing(f"no clock pin in {prefix}.slack")
    return clocks


def block_arrivals(prefix):
    pins = {}
    for line in read_lines(prefix + ".latency"):
        found = re.match(r"pin (\S+) early (-?[0-9.]+) late (-?[0-9.]+)$", line)
        if not found:
            raise Missing(f"unparsed line '{line}' in {prefix}.latency")
        pins[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    text = "\n".join(read_lines(prefix + ".sdc")).replace("\\\n", " ")
    arrivals = {}
    for clock, pin in set(re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]", text)):
        if pin not in pins:
            raise Missing(f"no latency for reference {pin} in {prefix}.latency")
        if clock in arrivals and arrivals[clock][0] != pin:
            raise Missing(f"two references for {clock} in {prefix}.sdc")
        arrivals[clock] = (pin, *pins[pin])
    if not arrivals:
        raise Missing(f"no budget reference in {prefix}.sdc")
    return arrivals


def driven_clocks(prefix):
    text = "\n".join(read_lines(prefix + ".sdc"))
    return set(re.findall(r"^set_driving_cell .*get_ports \{(\S+)\}", text, re.M))


# TOP WITH THE MODEL
def model_ports(path):
    lines = read_lines(path)
    found = re.match(r"end (\d+) ports (\d+) clocks$", lines[-1]) if lines else None
    if not found:
        raise Missing(f"no end line in {path}")
    differences = {}
    arrivals = {}
    for line in lines[:-1]:
        port = re.match(r"port (\S+) (input|output) (setup|hold) model (-?[0-9.]+) block (-?[0-9.]+)$", line)
        clock = re.match(r"clock (\S+) early (-?[0-9.]+) late (-?[0-9.]+)$", line)
        if port:
            name, direction, side, model, block = port.groups()
            differences[(name, direction, side)] = float(model) - float(block)
        elif clock:
            arrivals[clock.group(1)] = (float(clock.group(2)), float(clock.group(3)))
        else:
            raise Missing(f"unparsed line '{line}' in {path}")
    if len(differences) != int(found.group(1)) or len(arrivals) != int(found.group(2)):
        raise Missing(f"{len(differences)} ports and {len(arrivals)} clocks in {path}, its end line says otherwise")
    return differences, arrivals


def figures(values, group, where):
    if not values:
        raise Missing(f"no {group[0]} {group[1]} slack in {where}")
    largest = max(values, key=abs)
    return f"{len(values):5d}  {largest:+8.4f}  {statistics.median(values):+8.4f}"


def table(arguments):
    out = [f"{arguments.design} clock pin load, layout {arguments.layout}, commit {arguments.commit}", ""]
    loads_rows = []
    arrival_rows = []
    slack_rows = []
    worst = []
    compared = 0
    for corner, model in arguments.corner:
        runs = {}
        for clocks in RUN_CLOCKS:
            prefix = os.path.join(arguments.runs, f"block_{clocks}_{corner}")
            ports = os.path.join(arguments.runs, f"model_{clocks}_{corner}.ports")
            runs[clocks] = (prefix, *model_ports(ports))
        clock_names = block_clocks(runs["driven"][0])
        if block_clocks(runs["ideal"][0]) != clock_names:
            raise Missing(f"the ideal and driven runs at {corner} name other clock pins")
        if driven_clocks(runs["ideal"][0]) & set(clock_names):
            raise Missing(f"the ideal run at {corner} drives a clock pin")
        undriven = set(clock_names) - driven_clocks(runs["driven"][0])
        if undriven:
            raise Missing(f"the driven run at {corner} leaves {' '.join(sorted(undriven))} undriven")
        if set(runs["ideal"][1]) != set(runs["driven"][1]):
            raise Missing(f"the ideal and driven runs at {corner} compare other port slacks")

        loads = pin_loads(model, clock_names)
        loads_rows.append(f"{corner:6s}  " + "  ".join(f"{clock} {loads[clock]:.4f} pF" for clock in clock_names))

        block = {clocks: block_arrivals(runs[clocks][0]) for clocks in RUN_CLOCKS}
        for clock in clock_names:
            if clock not in block["ideal"] or clock not in block["driven"]:
                raise Missing(f"no budget register of {clock} at {corner}")
            if clock not in runs["driven"][2] or clock not in runs["ideal"][2]:
                raise Missing(f"no arrival at the model's {clock} pin at {corner}")
            ideal_pin, ideal_early, ideal_late = block["ideal"][clock]
            driven_pin, driven_early, driven_late = block["driven"][clock]
            model_early = runs["driven"][2][clock][0] - runs["ideal"][2][clock][0]
            model_late = runs["driven"][2][clock][1] - runs["ideal"][2][clock][1]
            same = "" if ideal_pin == driven_pin else "  (other register)"
            arrival_rows.append(f"{corner:6s}  {clock:8s}  {driven_late - ideal_late:+8.4f}  {driven_early - ideal_early:+8.4f}"
                                f"  {model_late:+8.4f}  {model_early:+8.4f}{same}")

        for label in RUN_CLOCKS + ("change",):
            for group in GROUPS:
                if label == "change":
                    values = [runs["driven"][1][key] - runs["ideal"][1][key] for key in runs["ideal"][1] if key[1:] == group]
                else:
                    values = [difference for key, difference in runs[label][1].items() if key[1:] == group]
                    worst += [(corner, label, key, difference) for key, difference in runs[label][1].items() if key[1:] == group]
                    compared += len(values)
                slack_rows.append(f"{corner:6s}  {label:6s}  {group[0]:6s}  {group[1]:5s}  "
                                  + figures(values, group, f"the {label} run at {corner}"))

    out += ["Clock pin loads of the models"] + loads_rows + [""]
    out += ["Clock arrival, driven less ideal (ns)",
            "corner  clock     block register     model pin",
            "                      late     early      late     early"] + arrival_rows + [""]
    out += ["Port slack, model less block (ns); change is driven less ideal, port by port",
            "corner  clocks  ports   check  count   largest    median"] + slack_rows + [""]
    corners = " and ".join(corner for corner, _ in arguments.corner)
    over = [(corner, clocks, key, difference) for corner, clocks, key, difference in worst if abs(difference) > arguments.tolerance]
    for corner, clocks, (name, direction, side), difference in sorted(over, key=lambda item: -abs(item[3]))[:10]:
        out.append(f"  {corner} {clocks} {name} {direction} {side}: model less block {difference:+.4f} ns")
    if over:
        out.append(f"FAIL clock pin load {arguments.design}: {len(over)} of {compared} port slacks at {corners} "
                   f"differ from the block's by more than {arguments.tolerance:.3f} ns")
    else:
        largest = max(abs(item[3]) for item in worst)
        out.append(f"PASS clock pin load {arguments.design}: {compared} port slacks at {corners} in {2 * len(arguments.corner)} runs, "
                   f"ideal and driven clock pins, within {arguments.tolerance:.3f} ns of the block's (largest {largest:.4f} ns)")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns between a model's port slack and the block's")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "MODEL"))
    arguments = parser.parse_args()
    try:
        lines = table(arguments)
    except Missing as problem:
        print(f"FAIL clock pin load {arguments.design}: {problem}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
