# Wiring from a scratch routing session into the placed DEF, whose other nets
# keep their wiring as it was: the spares' tie nets of release 1.3, or the
# nets of release 1.4's metal fix, where a branch is added to a net's old wiring
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="DEF with the spares placed and the tie nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the scratch session with the tie nets routed")
parser.add_argument("--pattern", default=r"spare_\d+_(hi|lo)", help="names of the nets to take")
parser.add_argument("--nets", help="a plan of nets and how each is routed, in place of --pattern")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return start.start(), end.end()


def entries(text, name):
    """Each entry of a section by its name, with its place in the text."""
    begin, end = section(text, name)
    found = {}
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", text[begin:end], re.M | re.S):
        found[match.group(1)] = (begin + match.start(), begin + match.end())
    return found


placed = open(args.placed).read()
routed = open(args.routed).read()
wanted = re.compile(args.pattern)

placed_nets = entries(placed, "NETS")
routed_nets = entries(routed, "NETS")
modes = {}
if args.nets:
    for line in open(args.nets):
        if line.strip() and not line.startswith("#"):
            name, mode = re.match(r"\{(.*?)\} (\w+)", line).groups()
            modes[name] = mode
    names = sorted(modes)
    missing = [name for name in names if name not in placed_nets]
    if missing:
        fail(f"{len(missing)} planned nets are not in {args.placed}: {missing[:5]}")
else:
    names = sorted(name for name in placed_nets if wanted.fullmatch(name))
if not names:
    fail(f"no net of {args.pattern} in {args.placed}")

# Vias that the tie wiring uses must be defined in the result
placed_vias = entries(placed, "VIAS") if re.search(r"^VIAS \d+ ;", placed, re.M) else {}
routed_vias = entries(routed, "VIAS") if re.search(r"^VIAS \d+ ;", routed, re.M) else {}

def branch_points(wiring):
    """Each point of a branch's wiring with the layers that it touches there."""
    points = []
    for piece in re.split(r"\bNEW\b", wiring):
        layer = re.match(r"\s*(M\d+)", piece)
        if not layer:
            continue
        last = None
        for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)(?:\s+(VIA\d\d)\b)?", piece):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            layers = {layer.group(1)}
            if via:
                layers |= {f"M{via[3]}", f"M{via[4]}"}
            points.append((point, layers))
            last = point
    return points


def straight_wires(wiring):
    """Each straight two-point wire of a wiring, as (layer, end, end)."""
    wires = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED", wiring):
        match = re.fullmatch(r"\s*(M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)\s*", piece)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            wires.append((layer, (x0, y0), (x0 if x1 == "*" else int(x1), y0 if y1 == "*" else int(y1))))
    return wires


def within(wire, others):
    layer, (x0, y0), (x1, y1) = wire
    for other_layer, (a0, b0), (a1, b1) in others:
        if other_layer != layer:
            continue
        if x0 == x1 == a0 == a1 and min(b0, b1) <= min(y0, y1) and max(y0, y1) <= max(b0, b1):
            return True
        if y0 == y1 == b0 == b1 and min(a0, a1) <= min(x0, x1) and max(x0, x1) <= max(a0, a1):
            return True
    return False


def drop_overlaps(wiring, old_wires):
    """The branch without the wires that the router laid over the old wiring itself,
    which would stand twice in the extracted network."""
    pieces = re.split(r"\bNEW\b", wiring)
    kept = [piece for piece in pieces
            if not (straight_wires(piece) and within(straight_wires(piece)[0], old_wires))]
    return " NEW".join(kept), len(pieces) - len(kept)


def split_at(wiring, points):
    """The old wiring with each straight wire cut where a branch meets it inside, so
    that the branch starts on a point of the old path, as the extractor needs."""
    pieces = re.split(r"(\bNEW\b|\+ ROUTED)", wiring)
    result = []
    cuts = 0
    for piece in pieces:
        match = re.fullmatch(r"(\s*)(M\d+) \( (-?\d+) (-?\d+)((?: -?\d+)?) \) \( (\S+) (\S+)((?: -?\d+)?) \)(\s*)", piece)
        if not match:
            result.append(piece)
            continue
        lead, layer, x0, y0, e0, x1, y1, e1, trail = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        inside = sorted({point for point, layers in points if layer in layers
                         and min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
                         and (x0 == x1 == point[0] or y0 == y1 == point[1]) and point not in ((x0, y0), (x1, y1))},
                        key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
        if not inside:
            result.append(piece)
            continue
        stops = [(x0, y0, e0)] + [(x, y, "") for x, y in inside] + [(x1, y1, e1)]
        parts = []
        for (ax, ay, ae), (bx, by, be) in zip(stops, stops[1:]):
            parts.append(f"{layer} ( {ax} {ay}{ae} ) ( {bx} {by}{be} )")
        result.append(lead + " NEW ".join(parts) + trail)
        cuts += len(inside)
    return "".join(result), cuts


replacements = []
new_vias = set()
cut_count = 0
drop_count = 0
for name in names:
    if name not in routed_nets:
        fail(f"{name} is not in {args.routed}")
    begin, end = routed_nets[name]
    text = routed[begin:end]
    if "+ ROUTED" not in text:
        fail(f"{name} has no wiring in {args.routed}")
    for via in re.findall(r"\)\s+(\w+)", text):
        if via in routed_vias and via not in placed_vias:
            new_vias.add(via)
    if modes:
        # The placed DEF keeps the net's pins; only the wiring comes from the
        # scratch session, whose pins differ for a branch
        wiring = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
        begin, end = placed_nets[name]
        entry = placed[begin:end].rstrip().rstrip(";").rstrip()
        if "+ ROUTED" in entry:
            if modes[name] != "branch":
                fail(f"{name} is rerouted whole but still has wiring in {args.placed}")
            routed_at = entry.index("+ ROUTED")
            wiring, dropped = drop_overlaps(wiring, straight_wires(entry[routed_at:]))
            drop_count += dropped
            old, cuts = split_at(entry[routed_at:], branch_points(wiring))
            cut_count += cuts
            text = entry[:routed_at] + old + "\n      NEW" + wiring + " ;"
        else:
            if modes[name] == "branch":
                fail(f"{name} is a branch net without wiring in {args.placed}")
            text = entry + "\n      + ROUTED" + wiring + " ;"
    replacements.append((placed_nets[name], text))

# Replace from the end, so that earlier places stay valid
result = placed
for (begin, end), text in sorted(replacements, key=lambda item: item[0][0], reverse=True):
    result = result[:begin] + text + result[end:]
if new_vias:
    definitions = "".join(routed[slice(*routed_vias[via])] for via in sorted(new_vias))
    if placed_vias:
        count = re.search(r"^VIAS (\d+) ;", result, re.M)
        result = result[:count.start()] + f"VIAS {int(count.group(1)) + len(new_vias)} ;" + result[count.end():]
        end = re.search(r"^END VIAS\s*$", result, re.M).start()
        result = result[:end] + definitions.strip("\n") + "\n" + result[end:]
    else:
        components = re.search(r"^COMPONENTS \d+ ;", result, re.M).start()
        result = result[:components] + f"VIAS {len(new_vias)} ;\n{definitions.strip(chr(10))}\nEND VIAS\n" + \
            result[components:]

with open(args.out, "w") as out:
    out.write(result)
print(f"spliced the wiring of {len(names)} nets, {len(new_vias)} new via definitions, "
      f"{cut_count} old wires cut where a branch meets them, {drop_count} branch wires over old ones left out")
