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

outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
keywords = {"input", "output", "inout", "wire", "assign"}
driver = {}
scan_flops = 0
for statement in body.group(1).split(";"):
    match = instance.match(statement)
    if not match or match.group(1) in keywords:
        if statement.strip().startswith("assign"):
            fail(f"assign statements are not traced: {statement.strip()}")
        continue
    master, name, pins = match.groups()
    pins = dict(connection.findall(pins))
    if master.startswith("SDFH"):
        scan_flops += 1
    for pin, net in pins.items():
        if pin in outputs and net:
            driver[net] = (master, name, pins)

# Buffers pass, inverters and scan flops (QN) invert
chained = 0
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
            length += 1
            parity ^= 1
            net = pins.get("SI", "")
        elif master.startswith("BUF") or master.startswith("HB"):
            net = pins.get("A", "")
        elif master.startswith("INV"):
            parity ^= 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} runs into {master} {name} at net {net}")
        if length > scan_flops:
            fail(f"chain {chain} loops")
    chained += length
    rows.append((chain, length, parity))

print(f"{'chain':>5} {'length':>6} {'parity':>6}")
for chain, length, parity in rows:
    print(f"{chain:>5} {length:>6} {parity:>6}")
print(f"{chained} of {scan_flops} scan flops in {args.chains} chains")
if chained != scan_flops:
    fail(f"{scan_flops - chained} scan flops are in no chain")

with open(args.out, "w") as table:
    for chain, length, parity in rows:
        table.write(f"{chain} {length} {parity}\n")
