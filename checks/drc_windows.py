# Which of sign-off's sampled DRC windows hold the wires and cells that an ECO changed, or, for a new
# layout, which windows of the die no draw reached
import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--start-def", help="the layout before the ECO; without it every window of the die counts")
parser.add_argument("--def", dest="final_def", required=True, help="the layout after the ECO, or the new layout")
parser.add_argument("--drc", action="append", required=True,
                    help="a sign-off drc folder with its window*.gds; may be given once for each draw")
parser.add_argument("--signoff-log", action="append", default=[],
                    help="a sign-off log with the drc check's note of the die's windows, where the folder has no "
                         "report.json beside it yet")
parser.add_argument("--window", type=float, default=10.0, help="window size in um")
parser.add_argument("--boundary-layer", default="100/0", help="the cells' outline layer in the GDS")
parser.add_argument("--unchecked", help="file for the windows that no draw checked, one 'C R' a line")
parser.add_argument("--drawn", help="file for the windows that the draws checked, one 'C R' a line")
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


def read_die(path):
    with open(path) as stream:
        header = ""
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            header += line
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header)
    if not units or not die:
        sys.exit(f"drc_windows: no units or rectangular die in {path}")
    return int(units.group(1)), [int(value) for value in die.groups()]


boundary = tuple(int(value) for value in args.boundary_layer.split("/"))
if args.start_def:
    start_units, die, start_components, start_nets = read_def(args.start_def)
    units, _, components, nets = read_def(args.final_def)
    if units != start_units:
        sys.exit("drc_windows: the two DEFs differ in units")
else:
    units, die = read_die(args.final_def)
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
patched = {}
if args.start_def:
    changed_nets = [name for name in nets if nets[name] != start_nets.get(name)]
    changed_nets += [name for name in start_nets if name not in nets]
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
else:
    patched = {(column, row): set() for column in range(columns) for row in range(rows)}


def window_note(folder):
    """Sign-off's count of the windows it ran and of the die's windows, from its report or a log."""
    pattern = r"the deck ran on (\d+) of the die's (\d+) windows"
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    if os.path.isfile(report):
        try:
            notes = json.load(open(report))["checks"]["drc"].get("notes", [])
        except (ValueError, KeyError, TypeError) as error:
            sys.exit(f"drc_windows: cannot read the drc check in {report}: {error}")
        for note in notes:
            match = re.search(pattern, note)
            if match:
                return int(match.group(1)), int(match.group(2)), report
    for log in args.signoff_log:
        text = open(log).read()
        # The log names the run's folder, which holds the drc folder
        parents = {os.path.dirname(os.path.abspath(folder.rstrip("/"))),
                   os.path.dirname(os.path.realpath(folder.rstrip("/")))}
        if not any(parent in text for parent in parents):
            continue
        section = re.search(r"^\w+\s+drc\s.*?(?=^\S)", text, re.M | re.S)
        match = re.search(pattern, section.group(0)) if section else None
        if match:
            return int(match.group(1)), int(match.group(2)), log
    return None

# Windows of each draw, by the box of each window's GDS
checked = {}
lines = []
for folder in args.drc:
    windows = sorted(name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name))
    if not windows:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    draw = set()
    covered = 0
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
        # A file holds every cell that touches its window, so where the rows
        # are full the cells' outlines cover the whole window
        window = db.DBox((die[0] + cell[0] * step_x) / units, (die[1] + cell[1] * step_y) / units,
                         (die[0] + (cell[0] + 1) * step_x) / units, (die[1] + (cell[1] + 1) * step_y) / units)
        outlines = top.dbbox_per_layer(layout.layer(*boundary))
        if not outlines.empty() and window.inside(outlines.enlarged(0.001, 0.001)):
            covered += 1
        if cell in draw:
            sys.exit(f"drc_windows: two files of {folder} fall on window ({cell[0]},{cell[1]}); "
                     f"the die is not divided {columns} x {rows}")
        draw.add(cell)
        checked.setdefault(cell, []).append(folder)
    # On a grid of other windows few files would cover theirs
    if covered * 2 < len(windows):
        sys.exit(f"drc_windows: in only {covered} of the {len(windows)} files of {folder} do the cells cover their "
                 f"window; the die is not divided {columns} x {rows}")
    note = window_note(folder)
    if note:
        ran, total, source = note
        if ran != len(draw) or total != columns * rows:
            sys.exit(f"drc_windows: {source} says the deck ran on {ran} of the die's {total} windows, but {folder} "
                     f"holds {len(draw)} of {columns * rows}")
    elif not args.start_def:
        sys.exit(f"drc_windows: no note of the die's windows for {folder}, neither in a report.json beside it "
                 f"nor in a --signoff-log")
    if args.start_def:
        hits = sorted(cell for cell in draw if cell in patched)
        lines.append(f"{folder}: {len(draw)} windows, {len(hits)} of them with changed wires or new cells: "
                     + " ".join(f"({x},{y})" for x, y in hits))
    else:
        lines.append(f"{folder}: {len(draw)} windows, as {note[2]} says (the deck ran on {note[0]} of the die's "
                     f"{note[1]} windows), and in {covered} the cells cover their window: "
                     + " ".join(f"({x},{y})" for x, y in sorted(draw)))

unchecked = sorted(cell for cell in patched if cell not in checked)
grid_text = f"{columns} x {rows} on the die, {step_x / units:.3f} x {step_y / units:.3f} um each"
with open(args.out, "w") as out:
    if args.start_def:
        out.write(f"# Written by checks/drc_windows.py: {len(changed_nets)} nets with changed routing, "
                  f"{len(new_cells)} new cells\n")
        out.write(f"# Windows as (column, row) from the die's lower left, {grid_text}\n")
        out.write(f"{len(patched)} windows hold changed wires or new cells\n")
    else:
        out.write(f"# Written by checks/drc_windows.py: every window of the die of {args.final_def}\n")
        out.write(f"# Windows as (column, row) from the die's lower left, {grid_text}\n")
        out.write(f"{len(patched)} windows on the die\n")
    for line in lines:
        out.write(line + "\n")
    out.write(f"{len(patched) - len(unchecked)} of them checked by these draws, {len(unchecked)} unchecked: "
              + " ".join(f"({x},{y})" for x, y in unchecked) + "\n")
print(open(args.out).read(), end="")

# Window lists for the kit's deck run window by window
folders = " ".join(args.drc)
what = "windows whose wires or cells changed since " + args.start_def if args.start_def else "windows"
drawn = sorted(cell for cell in checked if cell in patched)
for path, cells, verb in ((args.unchecked, unchecked, "that no draw in"), (args.drawn, drawn, "that the draws in")):
    if not path:
        continue
    with open(path, "w") as out:
        out.write(f"# Written by checks/drc_windows.py: the {len(cells)} {what} of {args.final_def} {verb} {folders} "
                  f"checked\n")
        out.write(f"# Windows as column and row from the die's lower left, {grid_text}\n")
        out.writelines(f"{column} {row}\n" for column, row in cells)
