# The spared layout against its start: start cells that moved, changed or
# went (only fill may go), new cells by kind, start nets whose routing changed,
# new nets, and wire length by layer
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--start-def", required=True)
parser.add_argument("--def", dest="final_def", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_nets(path):
    """Units and each net's routing text, from the NETS section."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    begin = text.find("\nNETS ")
    end = text.find("END NETS")
    if not units or begin < 0 or end < 0:
        fail(f"{path} has no units or no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[begin:end], re.M | re.S):
        body = match.group(2)
        routed = body.find("+ ROUTED")
        nets[match.group(1)] = " ".join(body[routed:].split()) if routed >= 0 else ""
    if not nets:
        fail(f"no nets in {path}")
    return int(units.group(1)), nets


def read_cells(path):
    """Each component's master, place and orientation."""
    text = open(path).read()
    begin = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if begin < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", text[begin:end], re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    if not cells:
        fail(f"no components in {path}")
    return cells


def is_fill(master):
    return master.startswith("FILLER")


def lengths(routing, units):
    """Wire length in um on each layer of one net's routing."""
    found = Counter()
    for piece in re.split(r"\bNEW\b|\+ ROUTED", routing):
        layer = re.match(r"\s*(\w+)", piece)
        if not layer:
            continue
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
            point = (int(x), int(y)) if last is None else \
                (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                found[layer.group(1)] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
    return found


start_units, start = read_nets(args.start_def)
units, final = read_nets(args.final_def)
start_cells = read_cells(args.start_def)
final_cells = read_cells(args.final_def)

# Cells: a start cell keeps its master and place unless it is fill, and only
# fill and spares are new
gone = sorted(name for name in start_cells if name not in final_cells)
gone_logic = [name for name in gone if not is_fill(start_cells[name][0])]
kept = [name for name in start_cells if name in final_cells]
changed_cells = sorted(name for name in kept if not is_fill(start_cells[name][0]) and start_cells[name] != final_cells[name])
new_cells = sorted(name for name in final_cells if name not in start_cells)
new_other = [name for name in new_cells if not is_fill(final_cells[name][0]) and not name.startswith("spare_")]
new_kinds = Counter(final_cells[name][0] for name in new_cells if name.startswith("spare_"))
fill_before = sum(is_fill(master) for master, place in start_cells.values())
fill_after = sum(is_fill(master) for master, place in final_cells.values())
changed = sorted(name for name in start if name in final and start[name] != final[name])
removed = sorted(name for name in start if name not in final)
added = sorted(name for name in final if name not in start)

start_length = Counter()
for routing in start.values():
    start_length += lengths(routing, start_units)
final_length = Counter()
for routing in final.values():
    final_length += lengths(routing, units)
new_length = Counter()
for name in added:
    new_length += lengths(final[name], units)
changed_length = Counter()
for name in changed:
    changed_length += lengths(final[name], units)

layers = sorted(set(start_length) | set(final_length), key=lambda name: (len(name), name))
with open(args.out, "w") as out:
    out.write(f"# Written by flow/spare_wires.py: {args.final_def} against {args.start_def}\n")
    out.write(f"start cells          {len(start_cells)}, {fill_before} of them fill\n")
    out.write(f"final cells          {len(final_cells)}, {fill_after} of them fill\n")
    out.write(f"start cells gone     {len(gone)}, {len(gone_logic)} of them not fill\n")
    out.write(f"start cells changed  {len(changed_cells)} (master, place or orientation; fill aside)\n")
    out.write(f"new cells            {len(new_cells)}, {sum(new_kinds.values())} spare and tie cells, "
              f"{len(new_cells) - sum(new_kinds.values()) - len(new_other)} fill, {len(new_other)} other\n")
    for master, count in sorted(new_kinds.items()):
        out.write(f"  {master:<24} {count}\n")
    out.write(f"start nets           {len(start)}\n")
    out.write(f"start nets rerouted  {len(changed)}\n")
    out.write(f"start nets removed   {len(removed)}\n")
    out.write(f"new nets             {len(added)}\n")
    out.write(f"{'Layer':<6} {'Start um':>12} {'Final um':>12} {'New nets um':>12} {'Rerouted um':>12}\n")
    for layer in layers:
        out.write(f"{layer:<6} {start_length[layer]:12.1f} {final_length[layer]:12.1f} {new_length[layer]:12.1f} "
                  f"{changed_length[layer]:12.1f}\n")
    out.write(f"{'All':<6} {sum(start_length.values()):12.1f} {sum(final_length.values()):12.1f} "
              f"{sum(new_length.values()):12.1f} {sum(changed_length.values()):12.1f}\n")
    for name in changed[:20]:
        out.write(f"rerouted {name}\n")
    for name in removed[:20]:
        out.write(f"removed {name}\n")
    for name in (gone_logic + changed_cells + new_other)[:20]:
        out.write(f"cell {name}\n")
print(open(args.out).read())
if changed or removed or gone_logic or changed_cells or new_other:
    fail(f"{len(changed)} start nets rerouted, {len(removed)} removed, {len(gone_logic)} start cells other than fill "
         f"removed, {len(changed_cells)} changed, {len(new_other)} new cells neither spare nor fill")
