#!/usr/bin/env python3
"""Wire length and driver power of the nets that carry the store's write data."""

import argparse
import csv
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"u_front\.u_store\.u_ram_\d\.u_macro$")
OUTPUT_PINS = {"Y", "Q", "QN"}


def nets_of(def_path):
    """Yield (name, components, routing text) for every net of the NETS section."""
    in_nets = False
    name, text = None, []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name, text = stripped.split()[1], [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                body = " ".join(text)
                components = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                yield name, components, body
                name, text = None, []


def wire_lengths(body, dbu):
    """Length of each layer's wire segments in um; vias and patches count nothing."""
    lengths = defaultdict(float)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)", body):
        layer, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        lengths[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--pins", type=int, default=3 * 256)
    args = parser.parse_args()

    dbu = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
                break
    if not dbu:
        sys.exit("FAIL  store write nets: no UNITS line in " + args.def_path)

    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = row

    totals = defaultdict(float)
    drivers = set()
    nets = 0
    pin_count = 0
    for name, components, body in nets_of(args.def_path):
        pins = [pin for inst, pin in components if MACRO.match(inst) and pin.startswith("wd_in")]
        if not pins:
            continue
        nets += 1
        pin_count += len(pins)
        for layer, length in wire_lengths(body, dbu).items():
            totals[layer] += length
        drivers.update(inst for inst, pin in components if pin in OUTPUT_PINS)

    if pin_count != args.pins:
        sys.exit(f"FAIL  store write nets: {pin_count} write data pins reached, {args.pins} expected")
    missing = [inst for inst in drivers if inst not in power]
    if missing:
        sys.exit(f"FAIL  store write nets: no power for {len(missing)} drivers, such as {missing[0]}")

    switching = sum(float(power[inst]["switching_w"]) for inst in drivers) * 1e3
    total = sum(float(power[inst]["total_w"]) for inst in drivers) * 1e3
    length = sum(totals.values())
    print(f"{pin_count} write data pins on {nets} nets, {len(drivers)} drivers")
    print(f"wire {length:.0f} um: " + ", ".join(f"{layer} {totals[layer]:.0f}" for layer in sorted(totals)))
    print(f"drivers' switching power {switching:.3f} mW, their total power {total:.3f} mW")


if __name__ == "__main__":
    main()
