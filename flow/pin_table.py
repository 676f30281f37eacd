# Pin table of the final layout for the integration notes, from its DEF
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--target", default="pin-table", help="make target named in the header")
args = parser.parse_args()


def fail(message):
    sys.exit(f"pin table: {message}")


# Header and the PINS section
dbu = None
die = None
pins_text = []
inside = False
try:
    with open(args.def_file) as source:
        for line in source:
            if inside:
                if line.startswith("END PINS"):
                    break
                pins_text.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                inside = True
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
if dbu is None or die is None or not inside:
    fail(f"{args.def_file} lacks UNITS, DIEAREA or a PINS section")

# A rectangular die, given by two corners or by its four
xs = sorted({x for x, _ in die})
ys = sorted({y for _, y in die})
if len(die) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
    fail(f"DIEAREA is not a rectangle: {die}")
die_left, die_right = xs
die_bottom, die_top = ys

# Pin shapes turned by the pin's orientation about its origin
turns = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
box_pattern = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
place_pattern = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
pins = []
for entry in "".join(pins_text).split(";"):
    entry = entry.strip()
    if not entry:
        continue
    name_match = re.match(r"-\s+(\S+)", entry)
    place = place_pattern.findall(entry)
    boxes = box_pattern.findall(entry)
    if not name_match or len(place) != 1 or not boxes:
        fail(f"cannot read pin entry: {entry[:80]}")
    if entry.count("+ PORT") > 1 or re.search(r"\+\s*(POLYGON|VIA)\b", entry):
        fail(f"pin {name_match.group(1)} has several ports, a polygon or a via, which this table does not read")
    origin_x, origin_y, orientation = place[0]
    if orientation not in turns:
        fail(f"pin {name_match.group(1)} has orientation {orientation}")
    shapes = []
    for layer, *corners in boxes:
        x1, y1, x2, y2 = (int(value) for value in corners)
        (ax, ay), (bx, by) = turns[orientation](x1, y1), turns[orientation](x2, y2)
        shapes.append((layer, int(origin_x) + min(ax, bx), int(origin_y) + min(ay, by),
                       int(origin_x) + max(ax, bx), int(origin_y) + max(ay, by)))
    use = re.search(r"\+\s*USE\s+(\w+)", entry)
    pins.append((name_match.group(1), use.group(1) if use else "SIGNAL", shapes))
if len(pins) != declared:
    fail(f"PINS declares {declared} pins, read {len(pins)}")


def um(value):
    return f"{value / dbu:.3f}"


# Signal pins: the edge that the shape touches and the centre along it
edge_order = ["west", "south", "east", "north"]
groups = defaultdict(dict)
for name, use, shapes in pins:
    if use in ("POWER", "GROUND"):
        continue
    if len(shapes) != 1:
        fail(f"signal pin {name} has {len(shapes)} shapes")
    layer, x1, y1, x2, y2 = shapes[0]
    edges = [edge for edge, touches in zip(edge_order, (x1 <= die_left, y1 <= die_bottom, x2 >= die_right,
                                                        y2 >= die_top)) if touches]
    if len(edges) != 1:
        fail(f"pin {name} touches {len(edges)} die edges")
    edge = edges[0]
    position = (y1 + y2) // 2 - die_bottom if edge in ("west", "east") else (x1 + x2) // 2 - die_left
    bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
    groups[(base, edge, layer)][bit] = position
if not groups:
    fail("no signal pins")


def pitch_text(steps):
    if len(set(steps)) == 1:
        return um(steps[0])
    return "not uniform"


rows = []
for (base, edge, layer), bits in groups.items():
    positions = sorted(bits.values())
    span = f"{um(positions[0])} to {um(positions[-1])}" if len(positions) > 1 else um(positions[0])
    if None in bits:
        if len(bits) > 1:
            fail(f"port {base} is both a bus and a scalar")
        rows.append((edge_order.index(edge), positions[0], [f"``{base}``", "1", edge, layer, span, "", "", ""]))
        continue
    order = sorted(bits)
    first, last = order[0], order[-1]
    steps = [bits[b] - bits[a] for a, b in zip(order, order[1:])]
    label = f"``{base}[{last}:{first}]``" if len(order) == last - first + 1 else f"``{base}`` ({len(order)} bits)"
    rows.append((edge_order.index(edge), positions[0],
                 [label, str(len(order)), edge, layer, span, um(bits[first]), um(bits[last]), pitch_text(steps)]))
rows.sort(key=lambda row: (row[0], row[1], row[2][0]))

# Supply pins: vertical straps, counted with their pitch and first and last centre
supplies = []
for name, use, shapes in pins:
    if use not in ("POWER", "GROUND"):
        continue
    layers = sorted({shape[0] for shape in shapes})
    centres = sorted((shape[1] + shape[3]) // 2 - die_left for shape in shapes)
    widths = sorted({shape[3] - shape[1] for shape in shapes})
    bottoms = {shape[2] for shape in shapes}
    tops = {shape[4] for shape in shapes}
    if any(shape[4] - shape[2] <= shape[3] - shape[1] for shape in shapes) or len(bottoms) != 1 or len(tops) != 1:
        fail(f"supply pin {name} is not a set of vertical straps of one length")
    steps = [b - a for a, b in zip(centres, centres[1:])]
    pitch = pitch_text(steps) if steps else ""
    if pitch == "not uniform":
        pitch = f"{um(min(steps))} to {um(max(steps))}"
    supplies.append([f"``{name}``", ", ".join(layers), str(len(shapes)), " or ".join(um(width) for width in widths),
                     pitch, um(centres[0]), um(centres[-1]),
                     f"{um(bottoms.pop() - die_bottom)} to {um(tops.pop() - die_bottom)}"])
if not supplies:
    fail("no supply pins")


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


width_um = um(die_right - die_left)
height_um = um(die_top - die_bottom)
signal_count = sum(len(bits) for bits in groups.values())
text = [
    f".. Generated by 'make {args.target}' (flow/pin_table.py) from the final layout's DEF. Do not edit.",
    "",
    f"The die is {width_um} x {height_um} um. Each position is a pin's centre in um from the die's lower-left",
    "corner, y on the west and east edges and x on the south and north edges. A bus gives the range of all its bits,",
    "the positions of its lowest and highest bit, and the pitch from bit to bit where it is the same for every bit.",
    f"There are {signal_count} signal pins.",
    "",
]
text += table(["Port", "Bits", "Edge", "Layer", "Range", "Lowest bit", "Highest bit", "Pitch"],
              [row[2] for row in rows])
text += [
    "",
    "The supply pins are vertical straps, each running over the extent given in y. Positions are in um as above.",
    "",
]
text += table(["Net", "Layer", "Straps", "Width", "Pitch", "First x", "Last x", "Extent in y"], supplies)
with open(args.out, "w") as output:
    output.write("\n".join(text) + "\n")
