# Every net that the metal fix changed, as extracted: its resistor network
# must join all of its pins, since a branch that meets its old wiring off a
# path point reads as a second, floating piece
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--nets", required=True, help="the plan's nets")
args = parser.parse_args()

planned = [re.match(r"\{(.*?)\}", line).group(1) for line in open(args.nets) if line.strip() and not line.startswith("#")]
text = open(args.spef).read()
if "*D_NET" not in text:
    print(f"FAIL  no nets in {args.spef}")
    sys.exit(1)
header = text[:text.index("*D_NET")]
codes = {name.replace("\\", ""): code for code, name in re.findall(r"^(\*\d+) (\S+)$", header, re.M)}
problems = []
for name in planned:
    code = codes.get(name)
    block = re.search(r"^\*D_NET " + re.escape(code) + r" .*?^\*END", text, re.M | re.S) if code else None
    if not block:
        problems.append(f"{name} is not in the parasitics")
        continue
    block = block.group(0)
    pins = re.findall(r"^\*[IP] (\S+)", block, re.M)
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            node = parent[node]
        return node

    if "*RES" in block:
        for line in block.split("*RES")[1].split("*END")[0].strip().splitlines():
            words = line.split()
            if len(words) != 4:
                problems.append(f"{name}: unread resistor line {line.strip()}")
                continue
            parent[root(words[1])] = root(words[2])
    groups = {root(pin) for pin in pins}
    if len(pins) > 1 and len(groups) != 1:
        problems.append(f"{name}: its {len(pins)} pins fall into {len(groups)} pieces")
for problem in problems:
    print(f"FAIL  {problem}")
print(f"{len(planned)} changed nets read in {args.spef}, {len(problems)} not joined")
sys.exit(1 if problems else 0)
