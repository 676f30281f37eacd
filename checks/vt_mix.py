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

# Cell instances as (master, name, {pin: net}); names may be escaped
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
body = re.search(r"^\s*module\s+\w+.*?;(.*)^\s*endmodule", text, re.S | re.M)
if not body:
    fail(f"no module in {args.netlist}")
declarations = {"input", "output", "inout", "wire"}
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body.group(1), re.M))
cells = []
driver = {}
loads = {}
for statement in body.group(1).split(";"):
    if not statement.strip() or statement.split()[0] in declarations:
        continue
    match = instance.match(statement)
    if not match:
        fail(f"statement not read: {' '.join(statement.split())[:120]}")
    master, name, pins = match.groups()
    pins = dict(connection.findall(pins))
    cells.append((master, name, pins))
    for pin, net in pins.items():
        if not net:
            continue
        if pin in outputs:
            driver[net] = master
        else:
            loads.setdefault(net, []).append(name)


# Unused spare: every input on a net from a tie cell, every output open. A tie
# cell whose net loads only unused spares counts with them.
def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


def is_open(net):
    return not net or (net not in loads and re.sub(r"\[\d+\]$", "", net) not in ports)


spares = set()
for master, name, pins in cells:
    inputs = [net for pin, net in pins.items() if pin not in outputs]
    if is_tie(master) or not inputs:
        continue
    if all(is_tie(driver.get(net, "")) for net in inputs) and all(is_open(net) for pin, net in pins.items()
                                                                     if pin in outputs):
        spares.add(name)
spare_ties = set()
for master, name, pins in cells:
    nets = [net for net in pins.values() if net]
    if is_tie(master) and nets and all(net in loads and set(loads[net]) <= spares for net in nets):
        spare_ties.add(name)

flavours = Counter()
spare_flavours = Counter()
macros = 0
for master, name, pins in cells:
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
    if match and (name in spares or name in spare_ties):
        spare_flavours[match.group(1)] += 1
    elif match:
        flavours[match.group(1)] += 1
    elif master.startswith(args.macros):
        macros += 1
    else:
        fail(f"cell {master} has no known flavour")

# The limit is judged on the function cells, without the unused spares
function_cells = sum(flavours.values())
spare_cells = sum(spare_flavours.values())
if function_cells == 0:
    fail(f"no standard cells in {args.netlist}")
print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name:<8} {flavours[flavour]:>7} {100.0 * flavours[flavour] / function_cells:>6.2f}%")
print(f"{'all':<8} {function_cells:>7}, and {macros} macros")
print(f"{'spares':<8} {spare_cells:>7}: {len(spares)} unused spare cells and {len(spare_ties)} of their tie cells,"
      f" RVT {spare_flavours['R']}, LVT {spare_flavours['L']}, SLVT {spare_flavours['SL']}")

share = 100.0 * flavours["SL"] / function_cells
with_spares = 100.0 * (flavours["SL"] + spare_flavours["SL"]) / (function_cells + spare_cells)
print(f"info  SLVT is {with_spares:.2f}% of cells with the unused spares counted")
if share > args.max_slvt_percent:
    fail(f"SLVT is {share:.2f}% of function cells, over {args.max_slvt_percent}%")
print(f"pass  SLVT is {share:.2f}% of function cells, at most {args.max_slvt_percent}%")
