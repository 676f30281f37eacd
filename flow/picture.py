# Picture of the routed block: macros, logic cells, signal wires and the power grid
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
parser.add_argument("--macros", default="fakeram.*", help="masters drawn as macros")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--mark", help="instances whose groups (NAME_N_*) are marked, such as spare_*")
parser.add_argument("--mark-cells", help="a file of instance names, each marked on its own")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Supply wires are read onto datatype 5 of their metal, signal wires onto 0
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SPECIAL"
config.produce_pins = False
config.produce_labels = False
config.produce_lef_pins = False
mapping = ["OUTLINE : 1/0"]
for level in range(1, 8):
    mapping += [f"M{level} : {level * 10}/0", f"M{level}.SPECIAL : {level * 10}/5"]
config.layer_map = db.LayerMap.from_string("\n".join(mapping))
config.create_other_layers = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()[0]

# The reader draws no outline of a cell: each master gets a box of its LEF
# size, macros on a layer of their own, fillers and taps none
sizes = {}
for lef in args.lef:
    with open(lef) as stream:
        master = None
        for line in stream:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if master and match:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
                master = None
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
for cell in layout.each_cell():
    if cell.name not in sizes or re.match(r"(FILLER|TAPCELL)", cell.name):
        continue
    layer = macro_layer if re.fullmatch(args.macros, cell.name) else cell_layer
    cell.shapes(layer).insert(db.DBox(0, 0, *sizes[cell.name]))
for cell in list(layout.each_cell()):
    if re.match(r"(FILLER|TAPCELL)", cell.name):
        cell.delete()
top.shapes(die_layer).insert(top.shapes(cell_layer))
top.shapes(cell_layer).clear()

# Marked groups: a square around each group's cells, drawn over the rest
mark_layer = layout.layer(4, 0)
if args.mark:
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    prefix = re.escape(args.mark.rstrip("*"))
    groups = {}
    for match in re.finditer(rf"^\s*- {prefix}(\d+)_\S* (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        group, master, x, y = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        groups[group] = groups[group] + box if group in groups else box
    if not groups:
        raise SystemExit(f"picture: no instance matches {args.mark}")
    for box in groups.values():
        top.shapes(mark_layer).insert(box.enlarged(1.5, 1.5))
    print(f"picture: {len(groups)} groups of {args.mark} marked")
if args.mark_cells:
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    names = [line.strip() for line in open(args.mark_cells) if line.strip() and not line.startswith("#")]
    for name in names:
        match = re.search(rf"^\s*- {re.escape(name)} (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M)
        if not match:
            raise SystemExit(f"picture: {name} is not in {args.def_file}")
        master, x, y = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        top.shapes(mark_layer).insert(box.enlarged(2.0, 2.0))
    print(f"picture: {len(names)} cells marked")

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(layer, datatype, frame, fill, dither, width=1, transparent=False):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


# Dither patterns: 0 solid, 1 hollow, 2 fine dots, 5 sparse dots
show(3, 0, 0x000000, 0xffffff, 0, width=2)
show(1, 0, 0xd89850, 0xf0c080, 0)
for level in range(2, 8):
    show(level * 10, 0, 0xa8b8d8, 0xa8b8d8, 5, transparent=True)
for level in (5, 6, 7):
    show(level * 10, 5, 0x909090, 0xb8b8b8, 2, transparent=True)
show(2, 0, 0x203060, 0x4060a8, 0, width=2)
show(4, 0, 0xd01010, 0xd01010, 1, width=2)

view.max_hier()
view.zoom_fit()
height = round(args.width * top.dbbox().height() / top.dbbox().width())
view.save_image(args.out, args.width, height)
print(f"picture: {top.name}, {args.width} x {height} pixels, wrote {args.out}")
