# Cells of a netlist by threshold flavour, and the SLVT share against its limit
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--max-slvt-percent", type=float, default=28.0)
parser.add_argument("--macros", default="fakeram", help="prefix of macro masters, which have no flavour")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")

# A cell line opens with its master and instance name, then '('
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
flavours = Counter()
macros = 0
for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
    if master in keywords:
        continue
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
    if match:
        flavours[match.group(1)] += 1
    elif master.startswith(args.macros):
        macros += 1
    else:
        fail(f"cell {master} has no known flavour")

cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cells in {args.netlist}")
print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name:<8} {flavours[flavour]:>7} {100.0 * flavours[flavour] / cells:>6.2f}%")
print(f"{'all':<8} {cells:>7}, and {macros} macros")

share = 100.0 * flavours["SL"] / cells
if share > args.max_slvt_percent:
    fail(f"SLVT is {share:.2f}% of cells, over {args.max_slvt_percent}%")
print(f"pass  SLVT is {share:.2f}% of cells, at most {args.max_slvt_percent}%")
