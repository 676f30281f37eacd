# The metal-only fix against its start: the base layers (every cell, fill and
# taps included, and the supply grid) unchanged, every start net outside the
# plan wired as before, a planned branch net with all its old wiring, upper
# layers unchanged on every net, and the wiring that the fix adds or takes
# away on each layer
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--start-def", required=True)
parser.add_argument("--def", dest="final_def", required=True)
parser.add_argument("--nets", required=True, help="the plan's nets and how each is routed")
parser.add_argument("--upper", default="M5 M6 M7 V4 V5 V6", help="layers that no net may change")
parser.add_argument("--out", required=True)
args = parser.parse_args()
upper = set(args.upper.split())


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def section(text, name, path):
    begin = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not begin or not end:
        fail(f"{path} has no {name} section")
    return text[begin.end():end.start()]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no units")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS", path), re.M | re.S):
        cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS", path), re.M | re.S):
        body = match.group(2)
        routed = body.find("+ ROUTED")
        pins = " ".join((body[:routed] if routed >= 0 else body).split())
        nets[match.group(1)] = (pins, body[routed:] if routed >= 0 else "")
    special = " ".join(section(text, "SPECIALNETS", path).split())
    header = " ".join(text[:text.find("\nCOMPONENTS")].split())
    return int(units.group(1)), cells, nets, special, header


def shapes(routing):
    """The wiring of one net as a set of shapes: wires, vias and patches, each with its layer."""
    found = set()
    for piece in re.split(r"\bNEW\b|\+ ROUTED", routing):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        last = None
        for token in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\w+)",
                                " ".join(words[1:])):
            x, y, extension, rx0, ry0, rx1, ry1, name = token
            if x:
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None and point != last:
                    found.add(("wire", layer, min(last, point), max(last, point)))
                last = point
            elif rx0:
                found.add(("patch", layer, last, (int(rx0), int(ry0), int(rx1), int(ry1))))
            elif name and last is not None:
                found.add(("via", name, last))
    return found


def merged(shape_set):
    """Wires merged where they lie end to end or overlap on one track, since a
    branch may cut an old wire where it meets it; vias and patches as they are."""
    tracks = {}
    others = set()
    for shape in shape_set:
        if shape[0] != "wire":
            others.add(shape)
            continue
        _, layer, (x0, y0), (x1, y1) = shape
        if x0 == x1:
            tracks.setdefault((layer, "x", x0), []).append((y0, y1))
        else:
            tracks.setdefault((layer, "y", y0), []).append((x0, x1))
    result = set(others)
    for (layer, axis, place), spans in tracks.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:] + [(None, None)]:
            if low is not None and low <= end:
                end = max(end, high)
                continue
            a, b = ((place, start), (place, end)) if axis == "x" else ((start, place), (end, place))
            result.add(("wire", layer, a, b))
            if low is not None:
                start, end = low, high
    return result


def covered(old, new):
    """The old shapes that the new wiring does not hold, wires counted as covered
    by any new wire on the same track that spans them."""
    new_merged = merged(new)
    missing = set()
    for shape in merged(old):
        if shape in new_merged:
            continue
        if shape[0] == "wire":
            _, layer, (x0, y0), (x1, y1) = shape
            if any(other[0] == "wire" and other[1] == layer and
                   ((x0 == x1 == other[2][0] == other[3][0] and other[2][1] <= y0 and y1 <= other[3][1]) or
                    (y0 == y1 == other[2][1] == other[3][1] and other[2][0] <= x0 and x1 <= other[3][0]))
                   for other in new_merged):
                continue
        missing.add(shape)
    return missing


def layer_of(shape, vias):
    if shape[0] == "via":
        return vias.get(shape[1], shape[1])
    return shape[1]


def length(shape_set, units):
    total = Counter()
    for shape in shape_set:
        if shape[0] == "wire":
            (x0, y0), (x1, y1) = shape[2], shape[3]
            total[shape[1]] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return total


units, start_cells, start_nets, start_special, start_header = read(args.start_def)
_, final_cells, final_nets, final_special, final_header = read(args.final_def)
plan = {}
for line in open(args.nets):
    if line.strip() and not line.startswith("#"):
        name, mode = re.match(r"\{(.*?)\} (\w+)", line).groups()
        plan[name] = mode

# Via layers, by the metal of each via's top, from the DEF's via names
def via_layer(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return f"V{match.group(1)}"
    match = re.search(r"M(\d)_M(\d)|M(\d)M(\d)", name)
    return f"V{min(int(group) for group in match.groups() if group)}" if match else name


problems = []

# Base layers and the grid
if start_cells != final_cells:
    differing = [name for name in set(start_cells) | set(final_cells) if start_cells.get(name) != final_cells.get(name)]
    problems.append(f"{len(differing)} cells added, removed, moved or changed: {sorted(differing)[:5]}")
if start_special != final_special:
    problems.append("the special nets (supply grid) differ")

# Start nets outside the plan
unplanned = []
for name, (pins, routing) in start_nets.items():
    if name in plan:
        continue
    if name not in final_nets:
        unplanned.append(f"{name} removed")
    elif final_nets[name] != (pins, routing) and (final_nets[name][0] != pins or
                                                  merged(shapes(routing)) != merged(shapes(final_nets[name][1]))):
        unplanned.append(name)
if unplanned:
    problems.append(f"{len(unplanned)} start nets outside the plan changed: {unplanned[:5]}")
extra = sorted(name for name in final_nets if name not in start_nets and plan.get(name) != "new")
if extra:
    problems.append(f"{len(extra)} new nets outside the plan: {extra[:5]}")

# Planned nets
rows = []
added_total = Counter()
removed_total = Counter()
for name, mode in sorted(plan.items()):
    if name not in final_nets:
        problems.append(f"planned net {name} is not in {args.final_def}")
        continue
    old = shapes(start_nets[name][1]) if name in start_nets else set()
    new = shapes(final_nets[name][1])
    if mode == "new" and name in start_nets:
        problems.append(f"{name} is planned as new but is a start net")
    lost = covered(old, new)
    if mode == "branch" and lost:
        problems.append(f"branch net {name} lost {len(lost)} of its old shapes")
    old_upper = {shape for shape in merged(old) if via_layer(layer_of(shape, {})) in upper or layer_of(shape, {}) in upper}
    new_upper = {shape for shape in merged(new) if via_layer(layer_of(shape, {})) in upper or layer_of(shape, {}) in upper}
    if old_upper != new_upper:
        problems.append(f"{name} changed its wiring on {sorted(upper)}")
    if not new and mode != "trimmed":
        problems.append(f"{name} has no wiring")
    added = length(merged(new) - merged(old), units)
    removed = length(merged(old) - merged(new), units)
    added_total += added
    removed_total += removed
    rows.append((name, mode, added, removed, len(new - old), len(old - new)))

layers = sorted(set(added_total) | set(removed_total), key=lambda layer: (len(layer), layer))
modes = Counter(plan.values())
with open(args.out, "w") as out:
    out.write(f"# Written by flow/metal_wires.py: {args.final_def} against {args.start_def}\n")
    out.write(f"cells                {len(final_cells)} ({len(start_cells)} at the start)\n")
    out.write(f"start nets           {len(start_nets)}, {len(start_nets) - len([n for n in plan if n in start_nets])} "
              f"outside the plan, {len(unplanned)} of them changed\n")
    out.write(f"planned nets         {len(plan)}: " + ", ".join(f"{count} {mode}" for mode, count in sorted(modes.items()))
              + "\n")
    out.write(f"{'Layer':<6} {'Added um':>10} {'Removed um':>11}\n")
    for layer in layers:
        out.write(f"{layer:<6} {added_total[layer]:10.1f} {removed_total[layer]:11.1f}\n")
    out.write(f"{'All':<6} {sum(added_total.values()):10.1f} {sum(removed_total.values()):11.1f}\n")
    out.write(f"\n{'Net':40s} {'Mode':8s} {'Added um by layer':40s} {'Removed um by layer':30s}\n")
    for name, mode, added, removed, added_shapes, removed_shapes in rows:
        added_text = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(added.items())) or "-"
        removed_text = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(removed.items())) or "-"
        out.write(f"{name:40s} {mode:8s} {added_text:40s} {removed_text:30s}\n")
    for problem in problems:
        out.write(f"FAIL  {problem}\n")
    out.write("METAL WIRES " + ("FAIL" if problems else "PASS") + "\n")
print(open(args.out).read())
if problems:
    sys.exit(1)
