# Which of sign-off's sampled DRC windows hold the wires and cells that an ECO changed
import argparse
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--start-def", required=True, help="the layout before the ECO")
parser.add_argument("--def", dest="final_def", required=True, help="the layout after the ECO")
parser.add_argument("--drc", action="append", required=True,
                    help="a sign-off drc folder with its window*.gds; may be given once for each draw")
parser.add_argument("--window", type=float, default=10.0, help="window size in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_def(path):
    """Units, die, each net's routing text and each component's place."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            components[name] = (master, int(place.group(1)), int(place.group(2)))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        routed = body.find("+ ROUTED")
        nets[name] = body[routed:] if routed >= 0 else ""
    return units, die, components, nets


def route_points(routing):
    """Points of a routing text, each segment's ends with the '*' shorthand resolved."""
    points = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED", routing):
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
            if last is None:
                current = (int(x), int(y))
            else:
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                points.append((last, current))
            else:
                points.append((current, current))
            last = current
    return points


start_units, die, start_components, start_nets = read_def(args.start_def)
units, _, components, nets = read_def(args.final_def)
if units != start_units:
    sys.exit("drc_windows: the two DEFs differ in units")
# Sign-off divides the die into equal windows of about the given size
columns = math.ceil((die[2] - die[0]) / (args.window * units))
rows = math.ceil((die[3] - die[1]) / (args.window * units))
step_x = (die[2] - die[0]) / columns
step_y = (die[3] - die[1]) / rows


def window_of(x, y):
    return (min(columns - 1, max(0, int((x - die[0]) // step_x))), min(rows - 1, max(0, int((y - die[1]) // step_y))))


def cells_of_segment(start, end):
    found = set()
    (x1, y1), (x2, y2) = start, end
    length = max(abs(x2 - x1), abs(y2 - y1))
    count = max(1, int(length / (min(step_x, step_y) / 4)))
    for index in range(count + 1):
        found.add(window_of(x1 + (x2 - x1) * index / count, y1 + (y2 - y1) * index / count))
    return found


# Changed nets: routing that differs, new nets, and nets that lost their routing
changed_nets = [name for name in nets if nets[name] != start_nets.get(name)]
changed_nets += [name for name in start_nets if name not in nets]
patched = {}
for name in changed_nets:
    for routing in (nets.get(name, ""), start_nets.get(name, "")):
        for start, end in route_points(routing):
            for cell in cells_of_segment(start, end):
                patched.setdefault(cell, set()).add(name)
new_cells = [name for name in components if name not in start_components
             and not components[name][0].startswith("FILLER")]
for name in new_cells:
    _, x, y = components[name]
    cell = window_of(x, y)
    patched.setdefault(cell, set()).add("cell " + name)

# Windows of each draw, by the box of each window's GDS
checked = {}
lines = []
for folder in args.drc:
    windows = sorted(name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name))
    if not windows:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    draw = set()
    for name in windows:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        # A window's file also holds the long straps and wires that cross it:
        # its place is that of the layers that stay within about one window
        top = layout.top_cell()
        box = db.DBox()
        for layer in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(layer)
            if not layer_box.empty() and layer_box.width() < 1.5 * step_x / units \
                    and layer_box.height() < 1.5 * step_y / units:
                box += layer_box
        if box.empty():
            sys.exit(f"drc_windows: no shapes of one window's size in {folder}/{name}")
        cell = window_of((box.left + box.right) / 2 * units, (box.bottom + box.top) / 2 * units)
        draw.add(cell)
        checked.setdefault(cell, []).append(folder)
    hits = sorted(cell for cell in draw if cell in patched)
    lines.append(f"{folder}: {len(draw)} windows, {len(hits)} of them with changed wires or new cells: "
                 + " ".join(f"({x},{y})" for x, y in hits))

unchecked = sorted(cell for cell in patched if cell not in checked)
with open(args.out, "w") as out:
    out.write(f"# Written by checks/drc_windows.py: {len(changed_nets)} nets with changed routing, "
              f"{len(new_cells)} new cells\n")
    out.write(f"# Windows as (column, row) from the die's lower left, {columns} x {rows} on the die, "
              f"{step_x / units:.3f} x {step_y / units:.3f} um each\n")
    out.write(f"{len(patched)} windows hold changed wires or new cells\n")
    for line in lines:
        out.write(line + "\n")
    out.write(f"{len(patched) - len(unchecked)} of them checked by these draws, {len(unchecked)} unchecked: "
              + " ".join(f"({x},{y})" for x, y in unchecked) + "\n")
print(open(args.out).read(), end="")
