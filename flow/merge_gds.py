# GDS of the routed block: the DEF's wiring with each cell's own layout
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
parser.add_argument("--lyt-copy", required=True, help="run-time copy of it, with this run's LEF files")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--abstract", default="", help="macros that have no layout and stay as their LEF view")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only. The copy names
# every LEF by its absolute path.
tree = ElementTree.parse(args.lyt)
root = tree.getroot()
root.find("base-path").text = os.path.dirname(os.path.abspath(args.lyt_copy))
original = root.find("original-base-path")
if original is not None:
    root.remove(original)
lefdef = root.find("reader-options/lefdef")
for element in lefdef.findall("lef-files"):
    lefdef.remove(element)
for lef in args.lef:
    if not os.path.isfile(lef):
        sys.exit(f"merge_gds: no LEF {lef}")
    element = ElementTree.SubElement(lefdef, "lef-files")
    element.text = os.path.abspath(lef)
os.makedirs(os.path.dirname(os.path.abspath(args.lyt_copy)), exist_ok=True)
tree.write(args.lyt_copy)

technology = db.Technology()
technology.load(args.lyt_copy)
# The soft placement blockages over the macro channels would land on a layer
# number that the kit does not name, which the modem's merge would carry
options = technology.load_layout_options
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")
top = tops[0]

# Masters named by the LEF files, as against the vias the reader makes
masters = set()
for lef in args.lef:
    with open(lef) as stream:
        for line in stream:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

cell_layouts = db.Layout()
for gds in args.gds:
    cell_layouts.read(gds)

replaced = 0
abstract = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    if cell_layouts.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(cell_layouts.cell(cell.name))
        replaced += 1
    elif args.abstract and re.fullmatch(args.abstract, cell.name):
        abstract.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

layout.write(args.out)
print(f"merge_gds: {top.name}, {replaced} cells from their layouts, "
      f"{len(abstract)} macros as their LEF view ({', '.join(sorted(abstract))}), wrote {args.out}")
