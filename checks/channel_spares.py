#!/usr/bin/env python3
"""Spare clusters inside the pin channels (the soft placement blockages) and their tie wiring there."""

import argparse
import re
import sys
from collections import defaultdict

from store_write_nets import nets_of, wire_lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--channels", type=int, required=True, help="pin channels the floorplan has")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nBLOCKAGES" not in text or "\nCOMPONENTS" not in text:
        sys.exit(f"FAIL  channel spares: {args.def_path} has no units, blockages or components")
    dbu = int(units.group(1))
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    channels = [tuple(int(value) for value in match.groups())
                for match in re.finditer(r"SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages)]
    if len(channels) != args.channels:
        sys.exit(f"FAIL  channel spares: {len(channels)} soft blockages, {args.channels} channels expected")

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    clusters = defaultdict(list)
    for match in re.finditer(r"- spare_(\d+)_\S+ \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        clusters[int(match.group(1))].append((int(match.group(2)), int(match.group(3))))
    if not clusters:
        sys.exit("FAIL  channel spares: no spare cluster in " + args.def_path)

    channel_of = {}
    for index, (x1, y1, x2, y2) in enumerate(channels):
        for cluster, cells in clusters.items():
            if any(x1 <= x < x2 and y1 <= y < y2 for x, y in cells):
                channel_of[cluster] = index

    tie_wire = defaultdict(lambda: defaultdict(float))
    for _, members, body in nets_of(args.def_path):
        ties = [re.match(r"spare_(\d+)_tie", inst) for inst, _ in members]
        ties = [match for match in ties if match]
        if ties and int(ties[0].group(1)) in channel_of:
            for layer, length in wire_lengths(body, dbu).items():
                tie_wire[channel_of[int(ties[0].group(1))]][layer] += length

    print(f"{len(clusters)} spare clusters, {len(channel_of)} of them in the {len(channels)} pin channels")
    print("channel (um)                           clusters  tie wire (um)")
    for index, (x1, y1, x2, y2) in enumerate(channels):
        count = sum(1 for channel in channel_of.values() if channel == index)
        wire = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(tie_wire[index].items()))
        print(f"x {x1 / dbu:6.1f} to {x2 / dbu:6.1f}, y {y1 / dbu:6.1f} to {y2 / dbu:6.1f}  {count:8d}  {wire or '-'}")


if __name__ == "__main__":
    main()
