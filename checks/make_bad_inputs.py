# Bad inputs for the project's own checks: copies of the layout's files, each with one fault
import argparse
import os
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--pnr", default="build/pnr", help="the routed layout's results")
parser.add_argument("--views", default="build/views")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for the M8 layer number")
parser.add_argument("--out", default="build/negative")
parser.add_argument("--turned-macro", default="u_fft.u_bank_b1.u_macro")
parser.add_argument("--si-flop", default="u_fft.u_bin_out.beat_count[1]$_SDFFE_PP0P_")
parser.add_argument("--se-flop", default="u_fft.u_bin_out.beat_count[0]$_SDFFE_PP0P_")
parser.add_argument("--missing-view", default="labasa_pnc_fast.spef")
parser.add_argument("--bump-shift", type=float, default=5.0, help="um to the east")
parser.add_argument("--chain-end-flop", default="u_regs.scale_register[0]$_SDFFE_PP0P_",
                    help="a lite_clk flop that is moved to the end of chain 0")
parser.add_argument("--spare-netlist", default="", help="a spared layout's netlist; the --pnr one if empty")
parser.add_argument("--spare-def", default="", help="a spared layout's DEF; the --pnr one if empty")
parser.add_argument("--spare-flop", default="",
                    help="an unused spare flop; the netlist's first spare_<cluster>_flop if empty")
parser.add_argument("--spare-load", default="u_fft.u_bin_out.beat_count[1]$_SDFFE_PP0P_/D",
                    help="a function cell's input pin that is moved onto the spare flop's output")
parser.add_argument("--metal-gds", default="",
                    help="a released GDS; when given, only the metal-only change's bad inputs are made, from it")
parser.add_argument("--metal-def", default="", help="that release's DEF, for the DRC windows")
parser.add_argument("--metal-window", default="10,5", help="the DRC window C,R that gets an M2 spacing fault")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"{where}: found {text.count(old)} times, wanted once: {old!r}")
    return text.replace(old, new)


def instance_statement(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\(", text, re.M)
    if not match:
        fail(f"no instance {name} in the netlist")
    return text[match.start():text.index(";", match.start()) + 1]


def metal_inputs():
    layer_map = open(args.lyt).read()
    numbers = {}
    for name in ("M2", "M3", "M5"):
        match = re.search(rf"'{name}\s*:\s*(\d+)/(\d+)'", layer_map)
        if not match:
            fail(f"no {name} in the layer map of {args.lyt}")
        numbers[name] = (int(match.group(1)), int(match.group(2)))
    layout = db.Layout()
    layout.read(args.metal_gds)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {args.metal_gds}")
    top = layout.top_cell()
    os.makedirs(args.out, exist_ok=True)

    # Mask layers: a 0.2 um square on M5, and another on M3, each where its
    # layer has nothing within a micron
    for name in ("M5", "M3"):
        layer = layout.layer(*numbers[name])
        square = None
        for x in range(20, 200, 5):
            box = db.DBox(x, 20.0, x + 0.2, 20.2)
            if top.begin_shapes_rec_touching(layer, box.enlarged(1.0, 1.0).to_itype(layout.dbu)).at_end():
                square = top.shapes(layer).insert(box)
                break
        if square is None:
            fail(f"no free place on {name} along y = 20 um")
        path = os.path.join(args.out, f"mask_{name.lower()}.gds")
        layout.write(path)
        print(f"{path}: a 0.2 um square on {name} ({numbers[name][0]}/{numbers[name][1]}) at {box} in {top.name}")
        top.shapes(layer).erase(square)

    # DRC window: a 0.2 um by 40 nm M2 bar 10 nm beside a wire, with no other
    # M2 within 40 nm, at least a micron inside the window. The kit's deck
    # drops a spacing marker that touches an edge shorter than 36 nm, so a bar
    # of the wire's own 18 nm width would go unreported.
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from window_drc import WindowGrid
    grid = WindowGrid(args.metal_def)
    column, row = (int(value) for value in args.metal_window.strip("()").split(","))
    window = grid.box(column, row).enlarged(-1.0, -1.0).to_itype(layout.dbu)
    layer = layout.layer(*numbers["M2"])
    wires = db.Region(top.begin_shapes_rec_touching(layer, grid.box(column, row).to_itype(layout.dbu)))
    wires.merge()
    gap = round(0.010 / layout.dbu)
    length = round(0.2 / layout.dbu)
    width = round(0.040 / layout.dbu)
    clear = round(0.040 / layout.dbu)
    found = None
    for polygon in sorted(wires.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
        wire = polygon.bbox()
        if not polygon.is_box() or wire.width() < 2 * length or not window.contains(wire.center()):
            continue
        left = wire.center().x - length // 2
        for bar in (db.Box(left, wire.top + gap, left + length, wire.top + gap + width),
                    db.Box(left, wire.bottom - gap - width, left + length, wire.bottom - gap)):
            near = wires.interacting(db.Region(bar.enlarged(clear, clear)))
            if bar.inside(window) and near.count() == 1 and near.bbox() == wire:
                found = (wire, bar)
                break
        if found:
            break
    if not found:
        fail(f"no lone M2 wire in window ({column},{row})")
    wire, bar = found
    top.shapes(layer).insert(bar)
    path = os.path.join(args.out, "window_m2.gds")
    layout.write(path)
    print(f"{path}: an M2 bar {bar.to_dtype(layout.dbu)} 10 nm from the wire {wire.to_dtype(layout.dbu)} "
          f"in window ({column},{row})")


if args.metal_gds:
    metal_inputs()
    sys.exit(0)

pnr_out = os.path.join(args.out, "pnr")
os.makedirs(pnr_out, exist_ok=True)

# Floorplan: one south-row macro mirrored, its clock pins facing the die's edge
shutil.copy2(os.path.join(args.pnr, "floorplan.def"), pnr_out)
text = open(os.path.join(args.pnr, "placed.def")).read()
line = re.search(rf"^\s*- {re.escape(args.turned_macro)} \S+ \+ FIXED \( \d+ \d+ \) (\w+) .*$", text, re.M)
if not line or line.group(1) != "N":
    fail(f"{args.turned_macro} is not placed N in placed.def")
text = replace_once(text, line.group(0), line.group(0).replace(") N +", ") FS +"), "placed.def")
open(os.path.join(pnr_out, "placed.def"), "w").write(text)
print(f"pnr/placed.def: {args.turned_macro} turned from N to FS")

# Final layout: a lite_clk flop taken out of its chain and put at the end of
# chain 0, so that the chain ends off clk and the chains differ by more
text = open(os.path.join(args.pnr, "labasa_pnc.def")).read()
nets_start = text.index("\nNETS ")
def_name = args.chain_end_flop.replace("[", "\\[").replace("]", "\\]")


def net_with(pin):
    found = [match.group(1) for match in re.finditer(r"^    - \S+ (\( [^+]*?\) )\+", text[nets_start:], re.M | re.S)
             if pin in match.group(1)]
    if len(found) != 1:
        fail(f"{len(found)} nets join {pin}")
    return found[0]


flop_in = net_with(f"( {def_name} SI )")
flop_out = net_with(f"( {def_name} QN )")
onward = re.findall(r"\( \S+ SI \)", flop_out)
if len(onward) != 1:
    fail(f"{args.chain_end_flop} has {len(onward)} scan loads")
port_net = net_with("( PIN scan_out[0] )")
port_driver = re.search(r"\( (\S+) Y \)", port_net).group(1)
last_out = net_with(f"( {port_driver} A )")
edits = [
    (flop_in, flop_in.replace(f"( {def_name} SI ) ", "") + onward[0] + " "),
    (flop_out, flop_out.replace(onward[0] + " ", "") + f"( {port_driver} A ) "),
    (last_out, last_out.replace(f"( {port_driver} A ) ", "") + f"( {def_name} SI ) "),
]
for old_text, new_text in edits:
    text = text[:nets_start] + replace_once(text[nets_start:], old_text, new_text, "labasa_pnc.def")
open(os.path.join(pnr_out, "labasa_pnc_chain.def"), "w").write(text)
print(f"pnr/labasa_pnc_chain.def: {args.chain_end_flop} taken out of its chain and put at the end of chain 0")

# Power sources: every bump moved east, on the same grid
shutil.copy2(os.path.join(args.pnr, "pdn.def"), pnr_out)
rows = []
for row in open(os.path.join(args.pnr, "bumps.txt")):
    fields = row.split()
    if len(fields) == 4:
        fields[1] = f"{float(fields[1]) + args.bump_shift:.3f}"
    rows.append(" ".join(fields))
open(os.path.join(pnr_out, "bumps.txt"), "w").write("\n".join(rows) + "\n")
print(f"pnr/bumps.txt: {len(rows)} bumps moved {args.bump_shift} um east")

# GDS: one square on M8 in the top cell
layer_map = open(args.lyt).read()
m8 = re.search(r"'M8\s*:\s*(\d+)/(\d+)'", layer_map)
if not m8:
    fail(f"no M8 in the layer map of {args.lyt}")
layout = db.Layout()
layout.read(os.path.join(args.pnr, "labasa_pnc.gds"))
top = layout.top_cells()[0]
layer = layout.layer(int(m8.group(1)), int(m8.group(2)))
top.shapes(layer).insert(db.DBox(20.0, 20.0, 22.0, 22.0))
layout.write(os.path.join(pnr_out, "labasa_pnc.gds"))
print(f"pnr/labasa_pnc.gds: a 2 um square on M8 ({m8.group(1)}/{m8.group(2)}) at (20, 20) um in {top.name}")

# Netlists: one scan flop's SI from its own D net, another's SE from the
# s_axis_tvalid input buffer, which the shift bench holds low
text = open(os.path.join(args.pnr, "labasa_pnc.v")).read()
statement = instance_statement(text, args.si_flop)
data_net = re.search(r"\.D\(([^()]*)\)", statement).group(1)
si_net = re.search(r"\.SI\(([^()]*)\)", statement).group(1)
changed = statement.replace(f".SI({si_net})", f".SI({data_net})")
open(os.path.join(args.out, "netlist_si.v"), "w").write(replace_once(text, statement, changed, "netlist"))
print(f"netlist_si.v: {args.si_flop} SI from {data_net}, was {si_net}")

buffer = re.search(r"\.A\(s_axis_tvalid\),\s*\.Y\(([^()]*)\)\)", text)
if not buffer:
    fail("no buffer on s_axis_tvalid")
statement = instance_statement(text, args.se_flop)
se_net = re.search(r"\.SE\(([^()]*)\)", statement).group(1)
changed = statement.replace(f".SE({se_net})", f".SE({buffer.group(1)})")
open(os.path.join(args.out, "netlist_se.v"), "w").write(replace_once(text, statement, changed, "netlist"))
print(f"netlist_se.v: {args.se_flop} SE from {buffer.group(1)}, was {se_net}")

# RTL: bvalid left out of the lite reset
rtl_out = os.path.join(args.out, "rtl")
os.makedirs(rtl_out, exist_ok=True)
for name in os.listdir(args.rtl):
    shutil.copy2(os.path.join(args.rtl, name), rtl_out)
path = os.path.join(rtl_out, "pnc_axil_regs.sv")
text = open(path).read()
text = replace_once(text, "      write_store_pending <= 1'b0;\n      bvalid <= 1'b0;\n",
                    "      write_store_pending <= 1'b0;\n", "pnc_axil_regs.sv")
open(path, "w").write(text)
print("rtl/pnc_axil_regs.sv: no reset of bvalid")

# Views: the folder's files without one
views_out = os.path.join(args.out, "views")
os.makedirs(views_out, exist_ok=True)
names = sorted(name for name in os.listdir(args.views) if os.path.isfile(os.path.join(args.views, name)))
if args.missing_view not in names:
    fail(f"no {args.missing_view} in {args.views}")
for name in names:
    if name != args.missing_view:
        shutil.copy2(os.path.join(args.views, name), views_out)
print(f"views: {len(names) - 1} of {len(names)} files, without {args.missing_view}")

# Spares: an unused spare flop's QN made to drive a function cell's input,
# while its clock stays tied off and it stays off every chain
spare_netlist = args.spare_netlist or os.path.join(args.pnr, "labasa_pnc.v")
text = open(spare_netlist).read()
spare = args.spare_flop
if not spare:
    first = re.search(r"^\s*SDFH\w+\s+(spare_\d+_flop)\s*\(", text, re.M)
    if not first:
        fail(f"no spare flop in {spare_netlist}")
    spare = first.group(1)
statement = instance_statement(text, spare)
clock_net = re.search(r"\.CLK\(\s*([^()]*?)\s*\)", statement)
if not clock_net or not re.search(rf"^\s*TIE(HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(\s*{re.escape(clock_net.group(1))}\s*\)",
                                   text, re.M):
    fail(f"{spare} has no clock from a tie cell in {spare_netlist}")
if re.search(r"\.QN\(\s*[^()\s]", statement):
    fail(f"{spare} drives a net from QN in {spare_netlist}")
load_name, load_pin = args.spare_load.rsplit("/", 1)
spare_net = f"{spare}_qn"
if ".QN(" in statement:
    changed = re.sub(r"\.QN\(\s*\)", f".QN({spare_net})", statement)
else:
    changed = statement.replace("(", f"(.QN({spare_net}), ", 1)
text = replace_once(text, statement, changed, "spare netlist")
statement = instance_statement(text, load_name)
load_net = re.search(rf"\.{load_pin}\(([^()]*)\)", statement)
if not load_net:
    fail(f"{load_name} has no pin {load_pin}")
changed = statement.replace(load_net.group(0), f".{load_pin}({spare_net})")
text = replace_once(text, statement, changed, "spare netlist")
first_wire = re.search(r"^\s*wire\s", text, re.M).start()
text = text[:first_wire] + f" wire {spare_net};\n" + text[first_wire:]
open(os.path.join(args.out, "netlist_spare.v"), "w").write(text)
print(f"netlist_spare.v: {load_name} {load_pin} from {spare} QN, was {load_net.group(1)}")

spare_def = args.spare_def or os.path.join(args.pnr, "labasa_pnc.def")
text = open(spare_def).read()
nets_start = text.index("\nNETS ")
def_load = load_name.replace("[", "\\[").replace("]", "\\]")
if not re.search(rf"^\s*- {re.escape(spare)} SDFH\S+ ", text, re.M):
    fail(f"no spare flop {spare} in {spare_def}")
if f"( {spare} QN )" in text:
    fail(f"{spare} drives a net from QN in {spare_def}")
old_net = net_with(f"( {def_load} {load_pin} )")
text = text[:nets_start] + replace_once(text[nets_start:], old_net, old_net.replace(f"( {def_load} {load_pin} ) ", ""),
                                        "spare DEF")
count = re.search(r"\nNETS (\d+) ;\n", text)
text = (text[:count.start()] + f"\nNETS {int(count.group(1)) + 1} ;\n"
        + f"    - {spare_net} ( {spare} QN ) ( {def_load} {load_pin} ) + USE SIGNAL ;\n" + text[count.end():])
open(os.path.join(pnr_out, "labasa_pnc_spare.def"), "w").write(text)
print(f"pnr/labasa_pnc_spare.def: {load_name} {load_pin} from {spare} QN")

# Spared layout: one start cell moved one site east, for the spare stage's
# cell and wiring comparison
text = open(spare_def).read()
placed = re.search(rf"^(\s*- {re.escape(def_load)} \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", text, re.M)
if not placed:
    fail(f"no placed cell {load_name} in {spare_def}")
moved = f"{placed.group(1)}{int(placed.group(2)) + 54} {placed.group(3)}{placed.group(4)}"
text = text[:placed.start()] + moved + text[placed.end():]
open(os.path.join(pnr_out, "labasa_pnc_moved.def"), "w").write(text)
print(f"pnr/labasa_pnc_moved.def: {load_name} one site east")

# Spared netlist, a good input: one spare flop joined by metal to a chain of
# the shortest length, between two flops linked directly, on the first flop's
# clock and scan enable. The chain check must still pass.
text = open(spare_netlist).read()
statements = {}
driver_of = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    statements[name] = (master, pins)
    for pin, net in pins.items():
        if pin in ("Y", "QN", "H", "L") and net:
            driver_of[net] = (name, pin)
chains = []
for chain in range(16):
    net = f"scan_out[{chain}]"
    flops = []
    while net in driver_of:
        name, pin = driver_of[net]
        master, pins = statements[name]
        if master.startswith("SDFH"):
            flops.append(name)
            net = pins.get("SI", "")
        else:
            net = pins.get("A", "")
    chains.append(list(reversed(flops)))
shortest = min(len(flops) for flops in chains)
pair = None
for flops in chains:
    if len(flops) != shortest:
        continue
    for first, second in zip(flops, flops[1:]):
        if statements[second][1].get("SI") == statements[first][1].get("QN"):
            pair = (first, second)
            break
    if pair:
        break
if not pair:
    fail("no directly linked pair of flops on a shortest chain")
first, second = pair
link = statements[first][1]["QN"]
joined = f"{spare}_chain"
statement = instance_statement(text, spare)
changed = statement
for pin, net in (("SI", link), ("CLK", statements[first][1]["CLK"]), ("SE", statements[first][1]["SE"])):
    changed = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", changed)
changed = re.sub(r"\.QN\(\s*\)", f".QN({joined})", changed) if ".QN(" in changed else \
    changed.replace("(", f"(.QN({joined}), ", 1)
text = replace_once(text, statement, changed, "spare netlist")
statement = instance_statement(text, second)
text = replace_once(text, statement, statement.replace(f".SI({link})", f".SI({joined})"), "spare netlist")
first_wire = re.search(r"^\s*wire\s", text, re.M).start()
text = text[:first_wire] + f" wire {joined};\n" + text[first_wire:]
open(os.path.join(args.out, "netlist_spare_chained.v"), "w").write(text)
print(f"netlist_spare_chained.v (good): {spare} between {first} and {second} on a chain of {shortest} flops")
