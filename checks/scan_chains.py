# Scan chains of a netlist, traced from each scan_out back to its scan_in
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--out", required=True, help="table for the shift bench: chain, length, parity")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Cell instances as (master, name, {pin: net}); names may be escaped
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
body = re.search(r"^\s*module\s+\w+.*?;(.*)^\s*endmodule", text, re.S | re.M)
if not body:
    fail(f"no module in {args.netlist}")

outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
keywords = {"input", "output", "inout", "wire", "assign"}
ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body.group(1), re.M))
driver = {}
loaded = set()
flops = []
for statement in body.group(1).split(";"):
    match = instance.match(statement)
    if not match or match.group(1) in keywords:
        if statement.strip().startswith("assign"):
            fail(f"assign statements are not traced: {statement.strip()}")
        continue
    master, name, pins = match.groups()
    pins = dict(connection.findall(pins))
    if master.startswith("SDFH"):
        flops.append((master, name, pins))
    for pin, net in pins.items():
        if not net:
            continue
        if pin in outputs:
            driver[net] = (master, name, pins)
        else:
            loaded.add(net)
scan_flops = len(flops)


# Unused spare flop, told by its state: clock from a tie cell, outputs open.
# An open output is left out, written empty, or on a net that nothing loads.
def tied(net):
    return net in driver and driver[net][0].startswith(("TIEHI", "TIELO"))


def is_open(net):
    return not net or (net not in loaded and re.sub(r"\[\d+\]$", "", net) not in ports)


def unused_spare(pins):
    return tied(pins.get("CLK", "")) and all(is_open(net) for pin, net in pins.items() if pin in outputs)

# Buffers pass, inverters and scan flops (QN) invert
chained = set()
rows = []
for chain in range(args.chains):
    net = f"scan_out[{chain}]"
    length = 0
    parity = 0
    while net != f"scan_in[{chain}]":
        if net.startswith("scan_in["):
            fail(f"chain {chain} starts at {net} after {length} flops")
        if net not in driver:
            fail(f"chain {chain} breaks at net {net} after {length} flops: no driver")
        master, name, pins = driver[net]
        if master.startswith("SDFH") and pins.get("QN") == net:
            chained.add(name)
            length += 1
            parity ^= 1
            net = pins.get("SI", "")
        elif master.startswith("BUF") or master.startswith("HB"):
            net = pins.get("A", "")
        elif master.startswith("INV") or master.startswith("CKINV"):
            parity ^= 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} runs into {master} {name} at net {net}")
        if length > scan_flops:
            fail(f"chain {chain} loops")
    rows.append((chain, length, parity))

# Every flop off the chains must be an unused spare, whatever its name
spares = {name for master, name, pins in flops if name not in chained and unused_spare(pins)}
loose = [name for master, name, pins in flops if name not in chained and name not in spares]
print(f"{'chain':>5} {'length':>6} {'parity':>6}")
for chain, length, parity in rows:
    print(f"{chain:>5} {length:>6} {parity:>6}")
print(f"{len(chained)} of {scan_flops - len(spares)} scan flops in {args.chains} chains")
print(f"{len(spares)} unused spare flops outside them, clock tied off and outputs open")
if loose:
    fail(f"{len(loose)} scan flops are in no chain and not unused spares: {', '.join(loose[:8])}"
         + (", ..." if len(loose) > 8 else ""))

with open(args.out, "w") as table:
    for chain, length, parity in rows:
        table.write(f"{chain} {length} {parity}\n")
