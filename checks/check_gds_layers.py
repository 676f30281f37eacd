# Fails if the GDS has a shape above M7, by the platform's layer map, or on a layer that neither the map nor the cells' layouts name
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, whose layer map is read")
parser.add_argument("--gds", required=True)
parser.add_argument("--cell-gds", action="append", default=[], help="layouts of the cells, whose layers are known")
parser.add_argument("--top-metal", type=int, default=7)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Layer map entries such as 'M8.PIN : 80/251'. A via Vn lies between Mn and
# Mn+1, so V7 is above M7 too.
try:
    lefdef = ElementTree.parse(args.lyt).getroot().find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map").text
except (OSError, ElementTree.ParseError, AttributeError) as error:
    fail(f"no layer map in {args.lyt}: {error}")
entries = re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)(?:/(\d+))?'", layer_map)
allowed = {}
above = {}
named = set()
for name, layer, _ in entries:
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        named.add(int(layer))
        continue
    level = int(match.group(2)) + (0.5 if match.group(1) == "V" else 0)
    (above if level > args.top_metal else allowed)[int(layer)] = name
if not above or not allowed:
    fail(f"layer map of {args.lyt} names no metals above and below M{args.top_metal}")
both_sides = set(above) & set(allowed)
if both_sides:
    fail(f"layer numbers {sorted(both_sides)} stand for metals on both sides of M{args.top_metal}")

# Layers of the cells' own layouts
for cell_gds in args.cell_gds:
    cells = db.Layout()
    try:
        cells.read(cell_gds)
    except RuntimeError as error:
        fail(f"cannot read {cell_gds}: {error}")
    named |= {cells.get_info(index).layer for index in cells.layer_indexes()}
if not args.cell_gds:
    fail("no cell layout given, so the cells' layers are unknown")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.gds}")
top = tops[0]

counts = {}
first = {}
unknown = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in above and info.layer not in allowed:
        if info.layer not in named and not top.begin_shapes_rec(index).at_end():
            unknown[(info.layer, info.datatype)] = top.begin_shapes_rec(index).shape().bbox().transformed(
                top.begin_shapes_rec(index).trans()).to_dtype(layout.dbu)
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        if count == 0:
            first[(info.layer, info.datatype)] = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
        count += 1
        shapes.next()
    if count:
        counts[(info.layer, info.datatype)] = count

metal_shapes = sum(count for (layer, _), count in counts.items() if layer in allowed)
if metal_shapes == 0:
    fail(f"{args.gds} has no shape on M1 to M{args.top_metal}")
found = {key: count for key, count in counts.items() if key[0] in above}
for (layer, datatype), count in sorted(found.items()):
    print(f"      {above[layer]} ({layer}/{datatype}): {count} shapes, the first at {first[(layer, datatype)]}")
for (layer, datatype), box in sorted(unknown.items()):
    print(f"      {layer}/{datatype}: not named by the layer map or the cells, the first shape at {box}")
if found:
    fail(f"{top.name}: {sum(found.values())} shapes above M{args.top_metal}")
if unknown:
    fail(f"{top.name}: shapes on {len(unknown)} layers that the kit does not name")
print(f"pass  {top.name}: {metal_shapes} shapes on M1 to M{args.top_metal} and vias between them,"
      f" none on {', '.join(sorted(set(above.values())))}")
