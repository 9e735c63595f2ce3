#!/usr/bin/env python3
"""Pin map of a DEF by die edge, as reStructuredText tables."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--grid-layers", default="M8,M9", help="layers whose supply straps are listed")
args = parser.parse_args()


def fail(message):
    sys.exit(f"{args.def_file}: {message}")


# pin shape in the placed orientation
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def turn(box, orientation):
    if orientation not in TRANSFORMS:
        fail(f"unknown orientation {orientation}")
    x0, y0, x1, y1 = box
    corners = [TRANSFORMS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


# pins and supply straps
grid_layers = args.grid_layers.split(",")
straps = {}
supply_net = None
in_special = False
units = None
die = None
declared = None
pins = []
current = None
in_pins = False
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        if len(numbers) != 4:
            fail("DIEAREA is not a rectangle")
        die = numbers
    elif words[0] == "PINS":
        in_pins = True
        declared = int(words[1])
    elif words[:2] == ["END", "PINS"]:
        in_pins = False
    elif words[0] == "SPECIALNETS":
        in_special = True
    elif words[:2] == ["END", "SPECIALNETS"]:
        break
    elif in_special:
        if words[0] == "-":
            supply_net = words[1]
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE "
                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in grid_layers and int(match.group(2)) > 0:
            layer, width, x0, y0, x1, y1 = match.group(1), *map(int, match.groups()[1:])
            straps.setdefault((supply_net, layer), []).append((width, x0, y0, x1, y1))
    elif in_pins:
        if words[0] == "-":
            current = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "origin": None}
            pins.append(current)
        if current is None:
            fail(f"line outside a pin: {line.strip()}")
        for key in ("DIRECTION", "USE"):
            if key in words:
                current[key.lower()] = words[words.index(key) + 1]
        if "LAYER" in words:
            box = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if box is None:
                fail(f"pin shape not understood: {line.strip()}")
            current["shapes"].append((words[words.index("LAYER") + 1], [int(value) for value in box.groups()]))
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                current["origin"] = (numbers[-2], numbers[-1], line.split(")")[-1].split()[0])

if units is None or die is None:
    fail("no UNITS or DIEAREA")
if declared is None:
    fail("no PINS section")
if len(pins) != declared:
    fail(f"PINS declares {declared} pins and lists {len(pins)}")

# edge and position of every pin
die_x0, die_y0, die_x1, die_y1 = die
signals = {}
supplies = {}
for pin in pins:
    if pin["origin"] is None or not pin["shapes"]:
        fail(f"pin {pin['name']} has no placement or no shape")
    origin_x, origin_y, orientation = pin["origin"]
    for layer, box in pin["shapes"]:
        x0, y0, x1, y1 = turn(box, orientation)
        x0, y0, x1, y1 = x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault((pin["name"], layer), []).append((x0, y0, x1, y1))
            continue
        gaps = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] != 0:
            fail(f"pin {pin['name']} does not touch the die edge")
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        group, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        entry = signals.setdefault((edge, group, pin["direction"], layer), {"indices": [], "along": [], "sizes": set()})
        entry["sizes"].add((x1 - x0, y1 - y0))
        entry["indices"].append(index)
        entry["along"].append(along)


def um(value):
    return f"{value / units:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# signal pins by edge
side_of = {"west": "x", "east": "x", "south": "y", "north": "y"}
edge_line = {"west": um(die_x0), "east": um(die_x1), "south": um(die_y0), "north": um(die_y1)}
axis = {"west": "y", "east": "y", "south": "x", "north": "x"}
for edge in ("west", "east", "north", "south"):
    rows = []
    for (pin_edge, group, direction, layer), entry in signals.items():
        if pin_edge != edge:
            continue
        indices = entry["indices"]
        if indices[0] is None:
            name = group
        else:
            name = f"{group}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{group}[{indices[0]}]"
        low, high = min(entry["along"]), max(entry["along"])
        span = um(low) if low == high else f"{um(low)} to {um(high)}"
        sizes = sorted(entry["sizes"])
        size = " or ".join(f"{um(width)} x {um(height)}" for width, height in sizes)
        rows.append((low, [f"``{name}``", direction.lower(), str(len(indices)), layer, size, span]))
    title = f"{edge.capitalize()} edge, {side_of[edge]} = {edge_line[edge]} um"
    print(title)
    print("~" * len(title))
    print()
    if not rows:
        print("No pins.")
        print()
        continue
    rows.sort(key=lambda row: row[0])
    print(table(["Pins", "Direction", "Count", "Layer", "Shape", f"Centers, {axis[edge]}"], [row for _, row in rows]))
    print()

# supply straps; the pins must be the straps of their own net
if not supplies:
    fail("no supply pin")
for (name, layer), boxes in supplies.items():
    shapes = {(x1 - x0, (x0 + x1) // 2, y0, y1) for x0, y0, x1, y1 in boxes}
    lines = {(width, x0, min(y0, y1), max(y0, y1))
             for width, x0, y0, x1, y1 in straps.get((name, layer), []) if x0 == x1}
    if not shapes <= lines:
        fail(f"supply pin {name} on {layer} is not a strap of its net")

rows = []
for layer in grid_layers:
    for name in sorted({net for net, strap_layer in straps if strap_layer == layer}):
        lines = straps[(name, layer)]
        vertical = {x0 == x1 for _, x0, _, x1, _ in lines}
        widths = {width for width, *_ in lines}
        if len(vertical) != 1 or len(widths) != 1:
            fail(f"{name} straps on {layer} differ in direction or width")
        vertical = vertical.pop()
        centers = sorted({x0 if vertical else y0 for _, x0, y0, _, _ in lines})
        steps = {b - a for a, b in zip(centers, centers[1:])}
        if len(steps) > 1:
            fail(f"{name} straps on {layer} are not evenly spaced")
        low = min(min(y0, y1) if vertical else min(x0, x1) for _, x0, y0, x1, y1 in lines)
        high = max(max(y0, y1) if vertical else max(x0, x1) for _, x0, y0, x1, y1 in lines)
        pin = "yes" if (name, layer) in supplies else "no"
        across, along = ("x", "y") if vertical else ("y", "x")
        rows.append([name, layer, "north-south" if vertical else "east-west", str(len(centers)), um(widths.pop()),
                     f"{across} {um(centers[0])} to {um(centers[-1])}", um(steps.pop()) if steps else ".",
                     f"{along} {um(low)} to {um(high)}", pin])
if not rows:
    fail(f"no supply strap on {args.grid_layers}")
title = "Supply straps"
print(title)
print("~" * len(title))
print()
print(table(["Net", "Layer", "Runs", "Straps", "Width", "Centers", "Pitch", "Extent", "Pin"], rows))
