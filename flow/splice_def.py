# Tie nets' wiring from the scratch routing session into the placed DEF, whose
# other nets keep their wiring as it was
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="DEF with the spares placed and the tie nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the scratch session with the tie nets routed")
parser.add_argument("--pattern", default=r"spare_\d+_(hi|lo)", help="names of the nets to take")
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
names = sorted(name for name in placed_nets if wanted.fullmatch(name))
if not names:
    fail(f"no net of {args.pattern} in {args.placed}")

# Vias that the tie wiring uses must be defined in the result
placed_vias = entries(placed, "VIAS") if re.search(r"^VIAS \d+ ;", placed, re.M) else {}
routed_vias = entries(routed, "VIAS") if re.search(r"^VIAS \d+ ;", routed, re.M) else {}

replacements = []
new_vias = set()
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
print(f"spliced the wiring of {len(names)} nets, {len(new_vias)} new via definitions")
