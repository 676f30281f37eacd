# The metal-only fix planned on release 1.3's layout: each gate of the patch
# on a free spare within reach of the nets that it joins, the new register on
# a lite_clk leaf and scan chain 5, the chain moves that keep every chain at
# 639 or 640 flops, and every net whose pins change, with how it is rerouted
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="release 1.3's netlist")
parser.add_argument("--def", dest="def_file", required=True, help="release 1.3's final DEF")
parser.add_argument("--patch", required=True, help="the gate-level patch in the spare kinds")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--new-chain", type=int, default=5, help="the chain of the lite_clk registers")
parser.add_argument("--lite-clock", default="_011723_", help="the net of the lite_clk tree's root")
parser.add_argument("--fe-clock", default="_011722_", help="the net of the fe_clk tree's root")
parser.add_argument("--edits", required=True, help="connection edits for the layout tool")
parser.add_argument("--nets", required=True, help="nets to route, with how")
parser.add_argument("--ports", help="ports whose timing arcs run through a changed net")
parser.add_argument("--out", required=True, help="the plan, for the records")
args = parser.parse_args()

UPPER = {"M5", "M6", "M7"}
KIND_CELLS = {
    "NOR2": ["nor2_a", "nor2_b"], "NAND2": ["nand2_a", "nand2_b"], "INV": ["inv_a", "inv_b"],
    "AOI21": ["aoi21"], "OAI21": ["oai21"], "AO22": ["ao22"], "XOR2": ["xor2"], "BUF": ["buf"],
    "SDFH": ["flop"],
}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Netlist: cells with their pins, drivers and loads
text = open(args.netlist).read()
body = re.search(r"^\s*module\s+\w+.*?;(.*)^\s*endmodule", text, re.S | re.M).group(1)
cells = {}
for statement in body.split(";"):
    match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in {"input", "output", "inout", "wire", "assign"}:
        continue
    master, name, pins = match.groups()
    pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)}
    cells[name.lstrip("\\")] = (master, {pin: net for pin, net in pins.items() if net})
driver = {}
loads = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# DEF: places and each net's wire segments
definition = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
place = {}
section = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
    place[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
routing = {}
section = definition[definition.index("\nNETS"):definition.index("END NETS")]
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
    routing[match.group(1).replace("\\", "")] = match.group(2)


def net_layers(net):
    return set(re.findall(r"(?:ROUTED|NEW) (M\d)", routing.get(net, "")))


def segments(net):
    found = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", routing.get(net, "")):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        found.append((layer, min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units))
    return found


def tap_distance(net, point):
    """Distance from a point to the nearest M2-M4 wire of at least 0.3 um on the net, else to its pins."""
    best = None
    for layer, x0, y0, x1, y1 in segments(net):
        if layer in {"M2", "M3", "M4"} and max(x1 - x0, y1 - y0) >= 0.3:
            x = min(max(point[0], x0), x1)
            y = min(max(point[1], y0), y1)
            distance = abs(x - point[0]) + abs(y - point[1])
            best = distance if best is None else min(best, distance)
    if best is None:
        for name, _ in loads.get(net, []) + ([driver[net]] if net in driver else []):
            x, y = place[name]
            distance = abs(x - point[0]) + abs(y - point[1])
            best = distance if best is None else min(best, distance)
    return best


# The patch
gates = []
moves = []
for line in open(args.patch):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "move":
        instance, pin = words[1].rsplit("/", 1)
        moves.append((instance, pin, words[2]))
        continue
    name, kind, output = words[:3]
    inputs = dict(word.split("=", 1) for word in words[3:])
    if kind not in KIND_CELLS:
        fail(f"unknown spare kind {kind} for {name}")
    gates.append((name, kind, output, inputs))
new_nets = {output for _, _, output, _ in gates}
for name, kind, output, inputs in gates:
    for pin, net in inputs.items():
        if net != "1" and net not in new_nets and net not in driver:
            fail(f"{name}.{pin}: net {net} has no driver in {args.netlist}")
for instance, pin, net in moves:
    if instance not in cells or pin not in cells[instance][1]:
        fail(f"move: {instance}/{pin} is not in {args.netlist}")

# Free spares by cluster
spares = collections.defaultdict(dict)
for name in cells:
    match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
    if match and match.group(2) not in {"tie_hi", "tie_lo"}:
        spares[int(match.group(1))][match.group(2)] = name
for cluster, members in spares.items():
    for member in members.values():
        master, pins = cells[member]
        if any(pin in OUTPUT_PINS for pin in pins):
            fail(f"spare {member} already drives a net")

# Gates on spares: those that join existing nets first, each on the free spare
# of its kind nearest to what it joins; then those that join only new gates
used = set()
chosen = {}


def cost(point, name):
    total = 0.0
    for pin, net in dict(gates_by_name[name][3]).items():
        if net == "1":
            continue
        if net in new_nets:
            source = gate_of_output[net]
            if source in chosen:
                x, y = place[chosen[source]]
                total += abs(x - point[0]) + abs(y - point[1])
        else:
            total += tap_distance(net, point)
    for other in gates:
        if name in [gate_of_output.get(net) for net in other[3].values()] and other[0] in chosen:
            x, y = place[chosen[other[0]]]
            total += abs(x - point[0]) + abs(y - point[1])
    for instance, pin, net in moves:
        if gate_of_output.get(net) == name:
            x, y = place[instance]
            total += abs(x - point[0]) + abs(y - point[1])
    return total


gates_by_name = {gate[0]: gate for gate in gates}
gate_of_output = {gate[2]: gate[0] for gate in gates}
order = sorted(gates, key=lambda gate: sum(net in new_nets for net in gate[3].values()))
for _ in range(2):
    for name, kind, output, inputs in order:
        if name in chosen:
            used.discard(chosen.pop(name))
        best = None
        for cluster, members in spares.items():
            for member in KIND_CELLS[kind]:
                spare = members.get(member)
                if spare is None or spare in used:
                    continue
                score = cost(place[spare], name)
                if best is None or score < best[0]:
                    best = (score, spare)
        if best is None:
            fail(f"no free spare of kind {kind} for {name}")
        chosen[name] = best[1]
        used.add(best[1])

# Connection edits: instance, pin, new net
edits = []
for name, kind, output, inputs in gates:
    spare = chosen[name]
    cluster = int(spare.split("_")[1])
    out_pin = "QN" if kind == "SDFH" else "Y"
    edits.append((spare, out_pin, output))
    for pin, net in inputs.items():
        edits.append((spare, pin, f"spare_{cluster}_hi" if net == "1" else net))
for instance, pin, net in moves:
    edits.append((instance, pin, net))


# Scan chains, traced from each scan_out back through buffers
def trace(index):
    sequence = []
    net = f"scan_out[{index}]"
    hops = []
    while net in driver:
        name, pin = driver[net]
        master, pins = cells[name]
        if master.startswith("SDF"):
            sequence.append((name, hops))
            hops = []
            net = pins["SI"]
        elif master.startswith(("BUF", "INV", "HB")):
            hops.append(name)
            net = pins["A"]
        else:
            fail(f"chain {index} stops at {name} ({master})")
    if net != f"scan_in[{index}]":
        fail(f"chain {index} does not start at scan_in[{index}]")
    sequence.reverse()
    return sequence


chains = {index: trace(index) for index in range(args.chains)}
chain_of = {flop: index for index, sequence in chains.items() for flop, _ in sequence}
lengths = {index: len(sequence) for index, sequence in chains.items()}


def clock(flop):
    return cells[flop][1]["CLK"]


def on_clk(flop):
    return not clock(flop).endswith((args.lite_clock, args.fe_clock))


def full_ok(net):
    return not (net_layers(net) & UPPER)


def distance(a, b):
    return abs(place[a][0] - place[b][0]) + abs(place[a][1] - place[b][1])


# Chains that share a clk leaf are neighbours; the moves go from the new
# register's chain along neighbours to the nearest short chain
short = sorted(index for index, length in lengths.items() if length == min(lengths.values()))
leaves = {index: {clock(flop) for flop, _ in sequence if on_clk(flop)} for index, sequence in chains.items()}
previous = {args.new_chain: None}
queue = collections.deque([args.new_chain])
while queue:
    index = queue.popleft()
    for other in sorted(chains):
        if other not in previous and leaves[index] & leaves[other]:
            previous[other] = index
            queue.append(other)
targets = [index for index in short if index in previous]
if not targets:
    fail(f"no short chain shares a clk leaf with chain {args.new_chain} through its neighbours")
path_lengths = {}
for target in targets:
    path = [target]
    while previous[path[-1]] is not None:
        path.append(previous[path[-1]])
    path_lengths[target] = list(reversed(path))
target = min(targets, key=lambda index: (len(path_lengths[index]), index))
path = path_lengths[target]

# Each move takes a clk flop out of one chain, between two neighbours on its
# leaf where possible, and puts it after a flop of its own leaf in the next
# chain. Links without hold buffers only, and nets without upper wiring, since
# each of these nets is rerouted whole on the lower layers.
chain_moves = []
for source, destination in zip(path, path[1:]):
    sequence = chains[source]
    other = chains[destination]
    best = None
    for k in range(1, len(sequence) - 1):
        flop, hops_in = sequence[k]
        after, hops_out = sequence[k + 1]
        before, _ = sequence[k - 1]
        if hops_in or hops_out or not on_clk(flop):
            continue
        if not (full_ok(cells[flop][1]["SI"]) and full_ok(cells[after][1]["SI"])):
            continue
        for j in range(len(other) - 1):
            join, _ = other[j]
            follower, hops = other[j + 1]
            if hops or clock(join) != clock(flop) or not full_ok(cells[follower][1]["SI"]):
                continue
            leaf_penalty = (clock(before) != clock(flop)) + (clock(after) != clock(flop))
            score = (leaf_penalty, distance(flop, join) + distance(flop, follower))
            if best is None or score < best[0]:
                best = (score, k, j)
    if best is None:
        fail(f"no clk flop of chain {source} can move beside its own leaf in chain {destination}")
    _, k, j = best
    flop = sequence[k][0]
    before, after = sequence[k - 1][0], sequence[k + 1][0]
    join, follower = other[j][0], other[j + 1][0]
    chain_moves.append((source, destination, flop, before, after, join, follower))
    edits.append((after, "SI", cells[flop][1]["SI"]))
    edits.append((flop, "SI", cells[follower][1]["SI"]))
    edits.append((follower, "SI", cells[flop][1]["QN"]))

# The new register: on the lite_clk leaf of the chain 5 register nearest to
# it, after that register, with its scan enable
flop_gate = [gate for gate in gates if gate[1] == "SDFH"]
if len(flop_gate) != 1:
    fail("the patch must hold exactly one register")
new_flop = chosen[flop_gate[0][0]]
sequence = chains[args.new_chain]
best = None
for k in range(1, len(sequence) - 1):
    register, _ = sequence[k]
    follower, hops = sequence[k + 1]
    if on_clk(register) or hops or not full_ok(cells[follower][1]["SI"]):
        continue
    if any(register in (move[2], move[3], move[4]) or follower in (move[2], move[3], move[4]) for move in chain_moves):
        continue
    score = distance(register, new_flop)
    if best is None or score < best[0]:
        best = (score, register, follower)
if best is None:
    fail(f"no lite_clk register of chain {args.new_chain} can take the new register after it")
_, register, register_follower = best
edits.append((new_flop, "CLK", clock(register)))
edits.append((new_flop, "SE", cells[register][1]["SE"]))
edits.append((new_flop, "SI", cells[register_follower][1]["SI"]))
edits.append((register_follower, "SI", flop_gate[0][2]))

# Every net whose pins change: new nets are routed whole; a start net that
# only gains pins keeps its wiring and gets a branch; one that loses a pin is
# rerouted whole on the lower layers, so it must have no upper wiring
current = {}
for instance, pin, net in edits:
    if (instance, pin) in current:
        fail(f"{instance}/{pin} is edited twice")
    current[(instance, pin)] = net
gains = collections.defaultdict(list)
losses = collections.defaultdict(list)
for (instance, pin), net in current.items():
    old = cells[instance][1].get(pin)
    if old == net:
        continue
    if old:
        losses[old].append(f"{instance}/{pin}")
    gains[net].append(f"{instance}/{pin}")
rows = []
for net in sorted(set(gains) | set(losses)):
    if net in new_nets:
        mode = "new"
    elif losses.get(net):
        mode = "trimmed" if re.fullmatch(r"spare_\d+_(hi|lo)", net) else "whole"
        if net_layers(net) & UPPER:
            fail(f"{net} loses {losses[net]} but has wiring on {sorted(net_layers(net) & UPPER)}")
    else:
        mode = "branch"
    rows.append((net, mode, gains.get(net, []), losses.get(net, [])))
counts = collections.Counter(mode for _, mode, _, _ in rows)

# Ports whose arcs run through a changed net: inputs in the nets' fan-in and
# outputs in their fan-out, through logic but not through registers
def sequential(name):
    return cells[name][0].startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")) if name in cells else False


def fan_in_ports(net, seen):
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in driver:
            found.add(current)
            continue
        name, _ = driver[current]
        if sequential(name):
            continue
        stack.extend(value for pin, value in cells[name][1].items() if pin not in OUTPUT_PINS)
    return found


def fan_out_ports(net, seen):
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if not loads.get(current) or re.search(r"\[\d+\]$|^[a-z_]+$", current) and current in ports:
            found.add(current)
        for name, _ in loads.get(current, []):
            if not sequential(name):
                stack.extend(value for pin, value in cells[name][1].items() if pin in OUTPUT_PINS)
    return found


ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M))
ports = {net for net in set(driver) | set(loads) if re.sub(r"\[\d+\]$", "", net) in ports}
touched_ports = set()
changed_nets = [net for net, mode, _, _ in rows if mode != "trimmed"]
for net in changed_nets:
    if net in driver or net not in new_nets:
        touched_ports |= {port for port in fan_in_ports(net, set()) if port in ports}
    touched_ports |= {port for port in fan_out_ports(net, set()) if port in ports}
for name, kind, output, inputs in gates:
    for net in inputs.values():
        if net != "1" and net not in new_nets:
            touched_ports |= {port for port in fan_in_ports(net, set()) if port in ports}
if args.ports:
    with open(args.ports, "w") as out:
        out.write("# Generated by flow/metal_map.py: ports whose timing arcs run through a changed net\n")
        for port in sorted(touched_ports):
            out.write(port + "\n")

with open(args.edits, "w") as out:
    out.write("# Generated by flow/metal_map.py: instance, pin, net\n")
    for instance, pin, net in edits:
        out.write(f"{{{instance}}} {pin} {{{net}}}\n")
with open(args.nets, "w") as out:
    out.write("# Generated by flow/metal_map.py: net, how it is routed, the pins it gains\n")
    for net, mode, gained, _ in rows:
        out.write(f"{{{net}}} {mode} {{{' '.join('{' + pin + '}' for pin in gained)}}}\n")

with open(args.out, "w") as out:
    out.write("# Generated by flow/metal_map.py from release 1.3's netlist and DEF\n")
    out.write(f"Spares used: {len(chosen)}\n")
    for name, kind, output, inputs in gates:
        spare = chosen[name]
        x, y = place[spare]
        reach = max([tap_distance(net, place[spare]) for net in inputs.values() if net not in new_nets and net != "1"],
                    default=0.0)
        out.write(f"  {name:14s} {kind:6s} {spare:20s} at {x:7.2f} {y:7.2f}  farthest start net {reach:5.1f} um\n")
    out.write(f"Chain moves: {len(chain_moves)}, from chain {path[0]} to chain {path[-1]}\n")
    for source, destination, flop, before, after, join, follower in chain_moves:
        out.write(f"  {flop} from chain {source} (between {before} and {after})\n")
        out.write(f"    to chain {destination} between {join} and {follower}, leaf {clock(flop)}\n")
    out.write(f"New register {new_flop} in chain {args.new_chain} after {register}, before {register_follower}\n")
    out.write(f"  clock {clock(register)}, scan enable {cells[register][1]['SE']}\n")
    out.write(f"Chain lengths after the fix: ")
    after_lengths = dict(lengths)
    for source, destination, *_ in chain_moves:
        after_lengths[source] -= 1
        after_lengths[destination] += 1
    after_lengths[args.new_chain] += 1
    out.write(" ".join(str(after_lengths[index]) for index in sorted(after_lengths)) + "\n")
    out.write(f"Connection edits: {len(edits)}\n")
    out.write(f"Nets rerouted: {len(rows)} ({counts['new']} new, {counts['branch']} branch, "
              f"{counts['whole']} whole, {counts['trimmed']} trimmed tie nets)\n")
    for net, mode, gained, lost in rows:
        out.write(f"  {net:40s} {mode:8s} +{len(gained)} -{len(lost)}\n")
print(open(args.out).read())
