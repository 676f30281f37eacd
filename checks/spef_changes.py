# Total capacitance of every net in two extractions of one design, listing the
# nets outside a plan whose capacitance moved: what new wires add to the
# unchanged nets beside them
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--nets", required=True, help="the plan's nets, left out")
parser.add_argument("--list-ff", type=float, default=0.01)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def load(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                elif line.startswith(("*PORTS", "*D_NET")):
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1])] = float(words[2])
    if not caps:
        print(f"FAIL  no nets in {path}")
        sys.exit(1)
    return caps


before = load(args.before)
after = load(args.after)
planned = {re.match(r"\{(.*?)\}", line).group(1) for line in open(args.nets) if line.strip() and not line.startswith("#")}
missing = sorted(name for name in before if name not in after and name not in planned)
moved = sorted(((after[name] - before[name]) * 1000, name) for name in before
               if name in after and name not in planned and abs(after[name] - before[name]) * 1000 > args.list_ff)
moved.sort(key=lambda item: -abs(item[0]))
with open(args.out, "w") as out:
    out.write(f"# Written by checks/spef_changes.py: {args.after} against {args.before}\n")
    out.write(f"nets outside the plan: {len(before) - len(planned & set(before))}, {len(missing)} missing after, "
              f"{len(moved)} moved by more than {args.list_ff} fF, largest {abs(moved[0][0]) if moved else 0:.3f} fF\n")
    for change, name in moved:
        out.write(f"{change:+8.3f} fF  {name}  ({before[name] * 1000:.2f} fF before)\n")
print(open(args.out).read().splitlines()[1])
sys.exit(1 if missing else 0)
