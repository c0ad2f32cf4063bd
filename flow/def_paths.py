import argparse
import os
import re
import sys

# The router writes each net's wiring as paths grouped by layer, and a reader that joins a path only where it
# starts on a point of the paths before it then splits some nets in two. This script writes every net's paths
# again in an order in which each path starts on a point already reached, where the geometry allows, and keeps
# every path's shapes as they were.

VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}

POINT = r"\( (-?\d+) (-?\d+) \)"
SEGMENT = re.compile(rf"^(\S+)( TAPER)? {POINT} \( (-?\d+|\*) (-?\d+|\*) \)$")
VIA = re.compile(rf"^(\S+)( TAPER)? {POINT} (\S+)$")
PATCH = re.compile(rf"^(\S+)( TAPER)? {POINT} (RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))$")
NET = re.compile(r"^(\s*- \S+.*?)(\n\s*\+ ROUTED .*?)(\n\s*\+ .*?)?;\s*$", re.S)


class DefError(Exception):
    pass


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix + "_") or name == prefix:
            return layers
    raise DefError(f"unknown via {name}")


def read_path(text):
    match = SEGMENT.match(text)
    if match:
        layer, taper, x, y, x2, y2 = match.groups()
        end_x = x if x2 == "*" else x2
        end_y = y if y2 == "*" else y2
        return {"kind": "segment", "layer": layer, "taper": taper or "", "start": (layer, x, y),
                "end": (layer, end_x, end_y), "text": text}
    match = VIA.match(text)
    if match:
        layer, taper, x, y, name = match.groups()
        bottom, top = via_layers(name)
        if layer != bottom:
            raise DefError(f"via {name} starts on {layer}")
        return {"kind": "via", "start": (bottom, x, y), "end": (top, x, y), "text": text}
    match = PATCH.match(text)
    if match:
        layer, taper, x, y, rect = match.groups()
        return {"kind": "patch", "start": (layer, x, y), "end": (layer, x, y), "text": text}
    raise DefError(f"unparsed path: {text}")


def reversed_segment(path):
    layer, x, y = path["end"]
    _, x2, y2 = path["start"]
    to_x = "*" if x2 == x else x2
    to_y = "*" if y2 == y else y2
    return f"{layer}{path['taper']} ( {x} {y} ) ( {to_x} {to_y} )"


def on_segment(point, segments):
    layer, x, y = point
    x, y = int(x), int(y)
    for (x1, y1, x2, y2) in segments.get(layer, ()):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
    return False


def order_paths(paths):
    reached = set()
    segments = {}
    ordered = []
    left = list(paths)

    def reach(path):
        reached.update((path["start"], path["end"]))
        if path["kind"] == "segment":
            layer, x1, y1 = path["start"]
            _, x2, y2 = path["end"]
            segments.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))

    def touches(point):
        return point in reached or on_segment(point, segments)

    while left:
        for index, path in enumerate(left):
            if touches(path["start"]):
                ordered.append(path["text"])
            elif path["kind"] == "segment" and touches(path["end"]):
                ordered.append(reversed_segment(path))
            elif path["kind"] == "via" and touches(path["end"]):
                ordered.append(path["text"])
            else:
                continue
            reach(path)
            del left[index]
            break
        else:
            # A piece that touches nothing reached so far, such as a pin's via, starts a new tree.
            path = left.pop(0)
            ordered.append(path["text"])
            reach(path)
    return ordered


def rewrite_net(text):
    match = NET.match(text)
    if not match:
        return text, False
    head, wiring, tail = match.group(1), match.group(2), match.group(3) or ""
    indent = re.match(r"\n(\s*)", wiring).group(1)
    parts = re.split(r"\n\s*NEW ", wiring.strip()[len("+ ROUTED "):])
    paths = [read_path(re.sub(r"\s+", " ", part).strip()) for part in parts]
    ordered = order_paths(paths)
    lines = [f"{indent}+ ROUTED {ordered[0]}"] + [f"{indent}NEW {path}" for path in ordered[1:]]
    return head + "\n" + "\n".join(lines) + tail + " ;", ordered != [path["text"] for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise DefError(f"no NETS section in {args.def_file}")
    body = text[start:end]
    header, _, nets = body.partition(";")
    pieces = re.split(r"(?<=;)\n", nets)
    rewritten = []
    changed = 0
    count = 0
    for piece in pieces:
        if "+ ROUTED" in piece:
            count += 1
            new, moved = rewrite_net(piece)
            changed += moved
            rewritten.append(new)
        else:
            rewritten.append(piece)
    if count == 0:
        raise DefError(f"no routed net in {args.def_file}")
    out = text[:start] + header + ";" + "\n".join(rewritten) + text[end:]
    temporary = args.def_file + ".paths"
    with open(temporary, "w") as handle:
        handle.write(out)
    os.replace(temporary, args.def_file)
    print(f"def paths: {count} routed nets, {changed} written in a joined order")


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError) as error:
        print(f"def paths: {error}", file=sys.stderr)
        sys.exit(1)
