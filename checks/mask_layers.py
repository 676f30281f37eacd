# Layers on which two releases' GDS differ, flattened from the top cell, against the layers a change may touch
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the earlier release")
parser.add_argument("--after", required=True, help="GDS of the later release")
parser.add_argument("--lyt", default=os.path.join(kit, "asap7.lyt"), help="technology whose layer map names the layers")
parser.add_argument("--lyp", default=os.path.join(kit, "asap7.lyp"),
                    help="layer properties, for a description of layers the map does not name")
parser.add_argument("--allowed", nargs="+", default=["M1", "M2", "M3", "M4", "V1", "V2", "V3"],
                    help="names of the layers that may differ; M3 also covers M3.PIN and M3.LABEL")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
args = parser.parse_args()

started = time.time()
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)


def fail(message):
    line = f"FAIL  mask layers: {message}"
    with open(args.report, "w") as out:
        out.write(line + "\n")
    print(line)
    sys.exit(1)


# Layer names from the technology's layer map, such as 'M1.PIN : 19/251'
try:
    layer_map = ElementTree.parse(args.lyt).getroot().find("reader-options/lefdef/layer-map").text
except (OSError, ElementTree.ParseError, AttributeError) as error:
    fail(f"no layer map in {args.lyt}: {error}")
names = {}
for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)(?:/(\d+))?'", layer_map or ""):
    names[(int(layer), int(datatype) if datatype else None)] = name
if not names:
    fail(f"the layer map of {args.lyt} names no layer")

# Descriptions from the layer properties, such as '2    / 0     fin drawing'
descriptions = {}
if args.lyp:
    try:
        for properties in ElementTree.parse(args.lyp).getroot().iter("properties"):
            source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", properties.findtext("source") or "")
            text = (properties.findtext("name") or "").strip()
            match = re.fullmatch(r"\d+\s*/\s*\d+\s+(.*)", text)
            if source and match and match.group(1):
                descriptions[(int(source.group(1)), int(source.group(2)))] = match.group(1)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.lyp}: {error}")


def layer_name(key):
    return names.get(key) or names.get((key[0], None))


def layer_label(key):
    name = layer_name(key)
    if name:
        return f"{name} ({key[0]}/{key[1]})"
    description = descriptions.get(key)
    return f"{key[0]}/{key[1]}" + (f" (unnamed by the map; '{description}' in the layer properties)"
                                   if description else " (unnamed by the map)")


def allowed(key):
    name = layer_name(key)
    return bool(name) and (name in args.allowed or name.split(".")[0] in args.allowed)


# Both layouts
layouts = {}
for role, path in (("before", args.before), ("after", args.after)):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {path}")
    layouts[role] = (layout, tops[0])
before, before_top = layouts["before"]
after, after_top = layouts["after"]
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"database units differ: {before.dbu} in {args.before}, {after.dbu} in {args.after}")

# Layers with polygons, boxes or paths, since texts make no mask
geometry = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def layers_with_shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = geometry
        if not shapes.at_end():
            found[(info.layer, info.datatype)] = index
    return found


before_layers = layers_with_shapes(before, before_top)
after_layers = layers_with_shapes(after, after_top)
if not before_layers or not after_layers:
    fail("a layout without shapes")


class Result(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


def layer_xor(key):
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = before.dbu
    processor.tile_size(args.tile, args.tile)
    for name, layout, top, layers in (("a", before, before_top, before_layers),
                                      ("b", after, after_top, after_layers)):
        if key in layers:
            shapes = top.begin_shapes_rec(layers[key])
            shapes.shape_flags = geometry
        else:
            # An empty iterator, so that a layer in one file only is compared with nothing
            shapes = db.RecursiveShapeIterator(layout, top, [])
        processor.input(name, shapes)
    result = Result()
    processor.output("result", result)
    # No tile is given where the layout fits into one
    processor.queue("_output(result, _tile ? (a ^ b) & _tile : a ^ b)")
    try:
        processor.execute(f"xor {key[0]}/{key[1]}")
    except RuntimeError as error:
        fail(f"XOR of {key[0]}/{key[1]} stopped: {error}")
    result.region.merge()
    return result.region


# Layer by layer
keys = sorted(set(before_layers) | set(after_layers))
differing = {}
for key in keys:
    region = layer_xor(key)
    if not region.is_empty():
        first = region.bbox().to_dtype(before.dbu)
        differing[key] = (region.area() * before.dbu ** 2, region.count(), first)

only = {key: ("before" if key in before_layers else "after")
        for key in keys if (key in before_layers) != (key in after_layers)}
refused = [key for key in differing if not allowed(key)]
tops_differ = before_top.name != after_top.name

lines = [f"layers compared: {len(keys)}",
         f"layers differing: {len(differing)}"
         + (": " + ", ".join(layer_label(key) for key in sorted(differing)) if differing else "")]
problems = []
if refused:
    problems.append("differences outside " + " ".join(args.allowed) + " on "
                    + ", ".join(layer_label(key) for key in sorted(refused)))
if tops_differ:
    problems.append(f"top cells differ ({before_top.name} against {after_top.name})")
if problems:
    lines.append("FAIL  mask layers: " + "; ".join(problems))
else:
    lines.append(f"PASS  mask layers: differences on {len(differing)} of {len(keys)} layers, all within "
                 + " ".join(args.allowed))
lines += ["",
          f"before: {args.before}, top cell {before_top.name}",
          f"after: {args.after}, top cell {after_top.name}",
          f"allowed: {' '.join(args.allowed)} (with their .PIN and .LABEL layers)",
          "compared: polygons, boxes and paths of every layer, flattened from the top cell; texts are not compared",
          ""]

# Table of differing layers
lines.append(f"{'layer':<48} {'XOR area um2':>14} {'shapes':>8}  {'in':<8} allowed  bounding box of the XOR")
for key in sorted(differing):
    area, count, box = differing[key]
    lines.append(f"{layer_label(key):<48} {area:>14.6f} {count:>8}  {only.get(key, 'both'):<8} "
                 f"{'yes' if allowed(key) else 'no':<8} {box}")
if not differing:
    lines.append("(none)")
if only:
    lines.append("")
    for key in sorted(only):
        lines.append(f"only in the {only[key]} file: {layer_label(key)}")
lines.append("")
lines.append(f"time: {time.time() - started:.0f} s with {args.threads} threads")

with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
