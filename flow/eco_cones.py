#!/usr/bin/env python3
"""Fan-in cones of the changed registers in a synthesized netlist, as Tcl data for the function ECO."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def matches(name, pattern):
    """Only * is a wildcard, so that bus bits name themselves."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def base_name(name):
    """A register's RTL name, without the flop type that synthesis appends."""
    return FLOP_SUFFIX.sub("", name)


def family(master):
    """A cell's function, whatever its drive strength and threshold."""
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_\w+)$", "", master)


def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


class Layout:
    """The routed netlist, to find nets that already carry a signal of the cones."""

    def __init__(self, path, directions):
        self.inputs, _, self.cells = read_netlist(path)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[base_name(name)] = name
        # Gates by function and source nets, buffers looked through. Timing repair
        # cloned some gates, so each clone's output stands for the first one's.
        self.alias = {}
        while True:
            self.gates = {}
            aliases = len(self.alias)
            for name, (master, pins) in sorted(self.cells.items()):
                if SEQUENTIAL.match(master) or is_buffer(master) or TIE.match(master):
                    continue
                outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
                if len(outputs) != 1:
                    continue
                key = (family(master), tuple(sorted((pin, self.source(net)) for pin, net in pins.items()
                                                   if directions[master][pin] == "INPUT")))
                if key in self.gates and self.gates[key] != outputs[0]:
                    self.alias[outputs[0]] = self.gates[key]
                else:
                    self.gates[key] = outputs[0]
            if len(self.alias) == aliases:
                break

    def source(self, net):
        while True:
            if net in self.alias:
                net = self.alias[net]
                continue
            if net not in self.drivers:
                return net
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            if not is_buffer(master):
                return net
            net = pins["A"]

    def port_net(self, port):
        """The net of the port's buffer tree that reaches logic after the most buffers."""
        best = (0, port)
        pending = [(port, 0)]
        while pending:
            net, depth = pending.pop()
            loads = self.loads.get(net, [])
            if any(not is_buffer(self.cells[name][0]) for name, _ in loads) and depth > best[0]:
                best = (depth, net)
            for name, _ in loads:
                if is_buffer(self.cells[name][0]):
                    pending.append((self.cells[name][1]["Y"], depth + 1))
        return best[1]


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    """Ports and cells of a flat structural netlist with one module."""
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    outputs = set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: unread declaration: {statement[:80]}")
            kind, _, high, low, name = match.groups()
            names = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if kind == "input" else outputs).update(names)
            continue
        if words[0] == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: unread statement: {statement[:80]}")
        master, name, pins_text = match.groups()
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        cells[name] = (master, pins)
    return inputs, outputs, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="RTL name of a changed register; * is a wildcard")
    parser.add_argument("--layout-netlist", required=True,
                        help="netlist of the routed layout; gates already there are reused")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    inputs, _, cells = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF for {master}")
        for pin, net in pins.items():
            if pin not in directions[master]:
                raise SystemExit(f"eco_cones: {master} has no pin {pin}")
            if directions[master][pin] == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in cells.items()
                       if master.startswith("DFF")
                       and any(matches(base_name(name), pattern) for pattern in args.register))
    for pattern in args.register:
        if not any(matches(base_name(name), pattern) for name in registers):
            raise SystemExit(f"eco_cones: no register matches {pattern}")

    # Walk back from each D pin to registers, macros, ports and ties
    cone = set()
    boundary = {}
    pending = [cells[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net not in drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("register" if master.startswith("DFF") else "macro", base_name(name), pin)
            continue
        cone.add(name)
        if TIE.match(master):
            continue
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                pending.append(input_net)

    # Nets of the cones that the layout already has: edge nets first, then gates
    # with the same function on the same sources, in order from the edge
    layout = Layout(args.layout_netlist, directions)
    present = {}
    for net, (kind, owner, pin) in boundary.items():
        if kind == "port":
            present[net] = layout.port_net(owner)
        else:
            if owner not in layout.registers:
                continue
            present[net] = layout.cells[layout.registers[owner]][1][pin]
    reused = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(cone - reused):
            master, pins = cells[name]
            if TIE.match(master):
                continue
            inputs_of = [(pin, net) for pin, net in pins.items() if directions[master][pin] == "INPUT"]
            if not all(net in present for _, net in inputs_of):
                continue
            key = (family(master), tuple(sorted((pin, layout.source(present[net])) for pin, net in inputs_of)))
            if key in layout.gates:
                output = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"][0]
                present[output] = layout.gates[key]
                reused.add(name)
                changed = True
    copied = set()
    pending = [cells[name][1]["D"] for name in registers]
    while pending:
        net = pending.pop()
        if net in present or net in boundary or net not in drivers:
            continue
        name, _ = drivers[net]
        if name in copied:
            continue
        copied.add(name)
        master, pins = cells[name]
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                pending.append(input_net)

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.netlist}\n")
        out.write("# Changed registers: name in the netlist, RTL name, master, pins\n")
        out.write("set eco_registers {\n")
        for name in registers:
            master, pins = cells[name]
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {tcl_word(base_name(name))} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("# Cone cells: name, master, pins\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            master, pins = cells[name]
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("# Nets at the cones' edge: net, kind, RTL name of the register or macro (or port), pin\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, owner, pin = boundary[net]
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(owner)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("# Registers new to the layout, with the layout's registers on the same clock net\n")
        out.write("set eco_clock_peers {\n")
        for name in registers:
            if base_name(name) in layout.registers:
                continue
            clock = cells[name][1]["CLK"]
            peers = sorted(layout.registers[base_name(other)] for other, (master, pins) in cells.items()
                           if master.startswith("DFF") and pins.get("CLK") == clock
                           and base_name(other) in layout.registers)
            if not peers:
                raise SystemExit(f"eco_cones: no register of the layout shares the clock of {name}")
            out.write(f"  {tcl_word(name)} {{{' '.join(tcl_word(peer) for peer in peers)}}}\n")
        out.write("}\n")
        out.write("# Nets of the cones that the layout has already: net, layout net\n")
        out.write("set eco_present {\n")
        for net in sorted(present):
            out.write(f"  {{{tcl_word(net)} {tcl_word(present[net])}}}\n")
        out.write("}\n")

    kinds = {}
    for kind, _, _ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco_cones: {len(registers)} changed registers, {len(cone)} cone cells, {len(reused)} of them "
          f"found in the layout, {len(copied)} to copy, "
          f"{len(boundary)} edge nets ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
