# Bad copies of release 1.4's DEF for the metal-only fix's wiring check: a
# start net outside the plan with one wire moved a track, a planned branch net
# with a wire moved on M5, and a start cell moved one site
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="release 1.4's DEF")
parser.add_argument("--nets", required=True, help="the plan's nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


text = open(args.def_file).read()
planned = {re.match(r"\{(.*?)\}", line).group(1): line.split()[1]
           for line in open(args.nets) if line.strip() and not line.startswith("#")}
os.makedirs(args.out, exist_ok=True)
nets_begin = text.index("\nNETS ")


def net_entry(predicate):
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[nets_begin:], re.M | re.S):
        if predicate(match.group(1), match.group(2)):
            return nets_begin + match.start(2), nets_begin + match.end(2), match.group(1)
    return None


def write(name, new_text, what):
    path = os.path.join(args.out, name)
    open(path, "w").write(new_text)
    print(f"{path}: {what}")


# A start net outside the plan: its first M3 wire one track (36 nm) east
found = net_entry(lambda name, body: name not in planned and re.search(r"NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)", body))
if not found:
    fail("no unplanned net with a vertical M3 wire")
begin, end, name = found
body = text[begin:end]
wire = re.search(r"NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)", body)
moved = f"NEW M3 ( {int(wire.group(1)) + 36} {wire.group(2)} ) ( * {wire.group(3)} )"
write("labasa_pnc_unplanned.def", text[:begin] + body.replace(wire.group(0), moved, 1) + text[end:],
      f"{name}'s wire {wire.group(0)} moved to {moved}")

# A planned branch net: its first M5 wire one track (48 nm) aside
found = net_entry(lambda name, body: planned.get(name) == "branch" and re.search(r"M5 \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body))
if not found:
    fail("no branch net with an M5 wire")
begin, end, name = found
body = text[begin:end]
wire = re.search(r"M5 \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body)
x, y, x2, y2 = wire.groups()
if x2 == "*":
    moved = f"M5 ( {int(x) + 48} {y} ) ( * {y2} )"
else:
    moved = f"M5 ( {x} {int(y) + 48} ) ( {x2} * )"
write("labasa_pnc_upper.def", text[:begin] + body.replace(wire.group(0), moved, 1) + text[end:],
      f"{name}'s wire {wire.group(0)} moved to {moved}")

# A start cell one site (54 nm) east
components = text.index("\nCOMPONENTS ")
cell = re.compile(r"^(\s*- u_regs\.\S+ \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) \S+)", re.M).search(text, components)
if not cell:
    fail("no register block cell in the DEF")
write("labasa_pnc_moved_cell.def", text[:cell.start()] + cell.group(1) + str(int(cell.group(2)) + 54) + cell.group(3)
      + text[cell.end():], f"{cell.group(0).split()[1]} moved 54 nm east")
