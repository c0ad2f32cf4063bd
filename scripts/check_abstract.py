#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# DEF orientations as (x, y) of a shape's point -> offset from the placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
LEF_SKIPPED = re.compile(r"^(ANTENNA\w*|SHAPE|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY)\b")


class Unparsed(Exception):
    pass


def tokens_of(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield number, token


def read_def(path):
    """Die area, units, the pins with their shapes in database units, and the layers that carry wires."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_block = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins_block:
        raise Unparsed(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    die = tuple(int(value) for value in die.groups())

    pins = {}
    for statement in pins_block.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: pin statement '{statement.strip()[:80]}'")
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unparsed(f"{path}: pin {name}: '{word}' where '+' was expected")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif keyword == "USE":
                    pin["use"] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                ports.append({"layers": [], "place": None})
                index += 2
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"layers": [], "place": None})
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 4] != "(":
                    raise Unparsed(f"{path}: pin {name}: layer {layer} without a rectangle")
                x1, y1 = int(words[index + 1]), int(words[index + 2])
                x2, y2 = int(words[index + 5]), int(words[index + 6])
                ports[-1]["layers"].append((layer, x1, y1, x2, y2))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise Unparsed(f"{path}: pin {name}: placement '{' '.join(words[index:index + 7])}'")
                ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise Unparsed(f"{path}: pin {name}: '+ {keyword}' is not read")
        for port in ports:
            if port["place"] is None:
                raise Unparsed(f"{path}: pin {name} has a port without placement")
            px, py, orientation = port["place"]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"{path}: pin {name}: orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port["layers"]:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))

    wired = set()
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if block:
            wired.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\w+)", block.group(1)))
    return int(units.group(1)), die, pins, wired


def read_lef(path, units):
    """The one macro's size and origin, its pins and obstructions, in database units."""
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = {}
    stream = tokens_of(path)
    context = []
    layer = None
    current = None

    def take(count):
        values = []
        for _ in range(count):
            values.append(next(stream)[1])
        return values

    def dbu(value):
        return round(float(value) * units)

    for number, token in stream:
        where = f"{path}:{number}"
        top = context[-1] if context else None
        if token == ";":
            continue
        if top is None:
            if token == "MACRO":
                if macro is not None:
                    raise Unparsed(f"{where}: a second macro")
                macro = take(1)[0]
                context.append("MACRO")
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                take(1)
            elif token == "UNITS":
                context.append("UNITS")
            elif token == "END":
                if take(1)[0] != "LIBRARY":
                    raise Unparsed(f"{where}: stray END")
            else:
                raise Unparsed(f"{where}: '{token}' outside the macro")
        elif top == "UNITS":
            if token == "END":
                take(1)
                context.pop()
            elif token == "DATABASE":
                take(2)
        elif top == "MACRO":
            if token in ("CLASS", "FOREIGN", "SITE", "SYMMETRY"):
                while True:
                    word = take(1)[0]
                    if word == ";":
                        break
            elif token == "SIZE":
                width, by, height = take(3)
                if by != "BY":
                    raise Unparsed(f"{where}: SIZE without BY")
                size = (dbu(width), dbu(height))
            elif token == "ORIGIN":
                origin = tuple(dbu(value) for value in take(2))
            elif token == "PIN":
                current = take(1)[0]
                pins[current] = {"direction": None, "use": "SIGNAL", "shapes": []}
                context.append("PIN")
            elif token == "OBS":
                context.append("OBS")
                layer = None
            elif token == "END":
                take(1)
                context.pop()
            else:
                raise Unparsed(f"{where}: '{token}' in the macro")
        elif top == "PIN":
            if token == "DIRECTION":
                pins[current]["direction"] = take(1)[0]
            elif token == "USE":
                pins[current]["use"] = take(1)[0]
            elif token == "PORT":
                context.append("PORT")
                layer = None
            elif token == "END":
                if take(1)[0] != current:
                    raise Unparsed(f"{where}: END of another pin than {current}")
                context.pop()
            elif LEF_SKIPPED.match(token):
                while take(1)[0] != ";":
                    pass
            else:
                raise Unparsed(f"{where}: '{token}' in pin {current}")
        elif top in ("PORT", "OBS"):
            if token == "LAYER":
                layer = take(1)[0]
            elif token == "RECT":
                values = take(4)
                if values[0] == "MASK":
                    values = values[2:] + take(2)
                x1, y1, x2, y2 = (dbu(value) for value in values)
                if layer is None:
                    raise Unparsed(f"{where}: RECT before LAYER")
                shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if top == "PORT":
                    pins[current]["shapes"].append(shape)
                else:
                    obstructions.setdefault(layer, []).append(shape[1:])
            elif token == "END":
                context.pop()
            else:
                raise Unparsed(f"{where}: '{token}' in {top}")
    if context:
        raise Unparsed(f"{path}: the file ends inside {context[-1]}")
    if macro is None or size is None:
        raise Unparsed(f"{path}: no macro with a SIZE")
    return macro, size, origin, pins, obstructions


def sides(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == 0:
            found.add("west")
        if x2 == width:
            found.add("east")
        if y1 == 0:
            found.add("south")
        if y2 == height:
            found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the abstract")
    parser.add_argument("def_file", help="the final layout")
    arguments = parser.parse_args()

    failures = []
    try:
        units, die, def_pins, wired = read_def(arguments.def_file)
        macro, size, origin, lef_pins, obstructions = read_lef(arguments.lef, units)
    except (OSError, Unparsed, StopIteration, ValueError, IndexError) as error:
        print(f"FAIL abstract: cannot run: {str(error) or 'the file ends inside a statement'}")
        return 1

    # OUTLINE
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"outline {macro}: LEF {size[0] / units} x {size[1] / units} um, DEF {die_size[0] / units} x {die_size[1] / units} um")
    if size != die_size:
        failures.append(f"LEF size {size} differs from the die {die_size} (database units)")
    if origin != (-die[0], -die[1]):
        failures.append(f"LEF origin {origin} does not put the die's corner {die[:2]} at 0 0")
    width, height = die_size

    # PINS
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append(f"{len(missing)} pins of the layout are not in the LEF, {missing[0]} first")
    if extra:
        failures.append(f"{len(extra)} LEF pins are not in the layout, {extra[0]} first")
    side_count = Counter()
    layer_count = Counter()
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        laid = def_pins[name]
        drawn = lef_pins[name]
        moved = [(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for layer, x1, y1, x2, y2 in laid["shapes"]]
        if not moved:
            failures.append(f"pin {name} has no shape in the layout")
            continue
        if laid["direction"] != drawn["direction"] or laid["use"] != drawn["use"]:
            failures.append(f"pin {name} is {drawn['direction']} {drawn['use']} in the LEF, "
                            f"{laid['direction']} {laid['use']} in the layout")
        if Counter(moved) != Counter(drawn["shapes"]):
            lef_only = sorted(set(drawn["shapes"]) - set(moved))
            def_only = sorted(set(moved) - set(drawn["shapes"]))
            failures.append(f"pin {name} shapes differ: LEF {lef_only[:2]}, layout {def_only[:2]}")
        laid_sides = sides(moved, width, height)
        drawn_sides = sides(drawn["shapes"], width, height)
        if laid_sides != drawn_sides:
            failures.append(f"pin {name} is on {sorted(drawn_sides)} in the LEF, {sorted(laid_sides)} in the layout")
        if drawn["use"] not in ("POWER", "GROUND") and len(drawn_sides) != 1:
            failures.append(f"pin {name} touches the edges {sorted(drawn_sides)}, not one")
        if not all(sides([shape], width, height) for shape in moved):
            failures.append(f"pin {name} has a shape off the outline's edge")
        for side in drawn_sides:
            side_count[side] += 1
        for layer, *_ in drawn["shapes"]:
            layer_count[layer] += 1
        shapes += len(drawn["shapes"])
    print(f"pins compared: {len(set(def_pins) & set(lef_pins))}, shapes {shapes}")
    print("pins by side: " + ", ".join(f"{side} {side_count[side]}" for side in ("west", "east", "north", "south")))
    print("pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))

    # OBSTRUCTIONS
    whole = (0, 0, width, height)
    blocked = sorted(layer for layer, rects in obstructions.items() if whole in rects)
    print(f"layers with wires in the layout: {', '.join(sorted(wired))}")
    print(f"layers blocked over the whole outline: {', '.join(blocked)}")
    if not wired:
        failures.append("the layout has no wires")
    for layer in sorted(wired - set(blocked)):
        failures.append(f"layer {layer} carries wires but is not blocked over the whole outline")

    for text in failures[:20]:
        print(f"  {text}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures:
        print(f"FAIL abstract: {len(failures)} differences between the LEF and the final layout")
        return 1
    print(f"PASS abstract: outline, {len(lef_pins)} pins and the obstructions match the final layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
