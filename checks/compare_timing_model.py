#!/usr/bin/env python3
"""Hold a hand-off timing model (Liberty) to the block's flat port figures."""

import argparse
import re
import sys
from collections import defaultdict

CHECK_TYPES = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
DELAY_TYPES = ("rising_edge", "combinational")
# Arcs on the clock pins, which the flat figures already hold
CLOCK_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//"):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream_tokens):
            raise ValueError(f"{path}: ends early")
        token = stream_tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected {expected!r} at token {position}, found {token!r}")
        position += 1
        return token

    def statement(parent):
        name = take()
        token = take()
        if token == ":":
            value = take()
            while stream_tokens[position] != ";":
                value += " " + take()
            take(";")
            parent.attributes[name] = unquote(value)
            return
        if token != "(":
            raise ValueError(f"{path}: unexpected {token!r} after {name!r}")
        args = []
        while stream_tokens[position] != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if stream_tokens[position] == "{":
            take("{")
            group = Group(name, args)
            while stream_tokens[position] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if stream_tokens[position] == ";":
                take(";")
            parent.attributes.setdefault(name, args)

    top = Group("file", [])
    while position < len(stream_tokens):
        statement(top)
    return top


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if template is None and group.args and group.args[0] != "scalar":
            raise ValueError(f"table {group.kind} names an unknown template {group.args[0]}")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = group.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(",".join(index)))
        rows = [numbers(row) for row in group.attributes["values"]]
        if len(self.variables) == 2:
            self.values = rows
        elif len(self.variables) == 1:
            self.values = [[value] for value in sum(rows, [])]
        else:
            self.values = [[rows[0][0]]]
        if self.variables and len(self.values) != len(self.indices[0]):
            raise ValueError(f"table {group.kind}({group.args}) has {len(self.values)} rows for {len(self.indices[0])} index points")
        if len(self.variables) == 2 and any(len(row) != len(self.indices[1]) for row in self.values):
            raise ValueError(f"table {group.kind}({group.args}) has rows that miss index_2")

    @staticmethod
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(index) - 1 and index[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def at(self, inputs):
        """Bilinear interpolation, linear past the ends, as static timers read NLDM."""
        points = [inputs[variable] for variable in self.variables]
        if not points:
            return self.values[0][0]
        row0, row1, row_weight = self.bracket(self.indices[0], points[0])
        if len(points) == 1:
            return self.values[row0][0] * (1 - row_weight) + self.values[row1][0] * row_weight
        column0, column1, column_weight = self.bracket(self.indices[1], points[1])

        def row(number):
            return self.values[number][column0] * (1 - column_weight) + self.values[number][column1] * column_weight

        return row(row0) * (1 - row_weight) + row(row1) * row_weight

    def curvature(self, inputs):
        """Gap between the linear reading and a parabola through three load points, an estimate of interpolation error."""
        if len(self.variables) != 2 or self.variables[1] != "total_output_net_capacitance" or len(self.indices[1]) < 3:
            return 0.0
        index = self.indices[1]
        load = inputs[self.variables[1]]
        lower, upper, _ = self.bracket(index, load)
        third = upper + 1 if upper + 1 < len(index) else lower - 1
        if third < 0:
            return 0.0
        columns = sorted((lower, upper, third))
        linear = self.at(inputs)
        curve = 0.0
        for column in columns:
            term = self.at_column(inputs, column)
            for other in columns:
                if other != column:
                    term *= (load - index[other]) / (index[column] - index[other])
            curve += term
        return abs(curve - linear)

    def at_column(self, inputs, column):
        row0, row1, row_weight = self.bracket(self.indices[0], inputs[self.variables[0]])
        return self.values[row0][column] * (1 - row_weight) + self.values[row1][column] * row_weight


def read_flat(path):
    figures = {}
    slews = {}
    loads = {}
    untimed = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}: unparsed line {line!r}")
            kind, port, check, edge, related, value, via, macro = fields
            if kind == "slew":
                slews[(port, check, edge)] = float(value)
            elif kind == "load":
                loads[port] = float(value)
            elif check == "none":
                untimed.add(port)
            elif kind in ("input", "output"):
                figures[(kind, port, check, edge, related)] = (float(value), via, macro == "1")
            else:
                raise ValueError(f"{path}: unknown kind in {line!r}")
    if not figures:
        raise ValueError(f"{path}: no port figures")
    return figures, slews, loads, untimed


def model_figures(library, slews, loads, derate):
    libraries = library.children("library")
    if len(libraries) != 1:
        raise ValueError("expected one library group")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    cell = cells[0]

    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group, []))
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins.append((member, group.children("timing")))

    def slew(port, delay, edge):
        key = (port, delay, edge)
        if key not in slews:
            raise ValueError(f"no flat slew for {port} ({delay} {edge})")
        return slews[key]

    figures = defaultdict(list)
    curvature = 0.0
    for pin, shared in pins:
        port = pin.args[0]
        direction = pin.attributes.get("direction")
        for timing in pin.children("timing") + shared:
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in CLOCK_TYPES:
                continue
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                delay = "max" if check == "setup" else "min"
                for edge in ("rise", "fall"):
                    tables = timing.children(f"{edge}_constraint")
                    if not tables:
                        continue
                    inputs = {
                        "related_pin_transition": slew(related, delay, "rise"),
                        "constrained_pin_transition": slew(port, delay, edge),
                    }
                    value = Table(tables[0], templates).at(inputs)
                    figures[("input", port, check, edge, related)].append(value)
            elif kind in DELAY_TYPES and direction == "output":
                if port not in loads:
                    raise ValueError(f"no flat load for {port}")
                load = loads[port] + float(pin.attributes.get("capacitance", 0.0))
                # Early and late stand in separate groups: a reader takes the
                # least of them for min and the most for max
                for edge in ("rise", "fall"):
                    tables = timing.children(f"cell_{edge}")
                    if not tables:
                        continue
                    table = Table(tables[0], templates)
                    for delay in ("max", "min"):
                        inputs = {
                            "input_net_transition": max(slew(related, delay, "rise"), slew(related, delay, "fall")),
                            "total_output_net_capacitance": load,
                        }
                        scale = 1 + derate if delay == "max" else 1 - derate
                        figures[("output", port, delay, edge, related)].append(scale * table.at(inputs))
                        curvature = max(curvature, table.curvature(inputs))
            else:
                raise ValueError(f"{port}: timing type {kind} is not handled by this check")

    model = {}
    for key, values in figures.items():
        model[key] = min(values) if key[2] == "min" else max(values)
    return model, curvature, {pin.args[0] for pin, _ in pins}


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing model under test")
    parser.add_argument("--flat", required=True, help="port figures from checks/check_timing_model.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="largest model minus flat difference, ps")
    parser.add_argument("--delay-derate", type=float, required=True,
                        help="the top's cell derate, late +/- early, which it puts on the model's delay arcs")
    parser.add_argument("--details", help="per-bit comparison, tab separated")
    options = parser.parse_args()

    flat, slews, loads, untimed = read_flat(options.flat)
    model, curvature, model_ports = model_figures(parse_liberty(options.lib), slews, loads, options.delay_derate)
    flat_ports = {port for port, _, _ in slews} | set(loads)

    rows = []
    for key, (flat_value, via, _) in sorted(flat.items()):
        model_value = model.get(key)
        if model_value is None:
            rows.append((key, flat_value, None, None, "no arc", via))
            continue
        difference = model_value - flat_value
        verdict = "pass" if abs(difference) <= options.tolerance else "off"
        rows.append((key, flat_value, model_value, difference, verdict, via))
    extra = sorted(key for key in model if key not in flat)

    if options.details:
        with open(options.details, "w") as stream:
            stream.write(f"# Generated by checks/compare_timing_model.py --lib {options.lib} --flat {options.flat}\n")
            stream.write("kind\tport\tcheck\tedge\trelated\tflat_ps\tmodel_ps\tdifference_ps\tresult\tregister\n")
            for key, flat_value, model_value, difference, verdict, via in rows:
                model_text = "-" if model_value is None else f"{model_value:.2f}"
                difference_text = "-" if difference is None else f"{difference:+.2f}"
                stream.write("\t".join(key) + f"\t{flat_value:.2f}\t{model_text}\t{difference_text}\t{verdict}\t{via}\n")

    print(f"timing model {options.lib} against flat figures {options.flat}")

    # One line per port and related pin; bus bits and both edges folded into the worst
    ports = defaultdict(list)
    for row in rows:
        kind, port, check, edge, related = row[0]
        ports[(kind, base_name(port), related)].append(row)
    failed = 0
    print(f"{'port':<18} {'kind':<6} {'related':<9} {'bits':>4}  {'first figure (flat/model)':<28} {'second figure (flat/model)':<28} {'worst diff':>10}  result")
    for (kind, port, related), port_rows in sorted(ports.items()):
        bits = len({row[0][1] for row in port_rows})
        columns = []
        for check in (("setup", "hold") if kind == "input" else ("max", "min")):
            chosen = [row for row in port_rows if row[0][2] == check]
            if not chosen:
                columns.append(f"{check} -")
                continue
            pick = min if check == "min" else max
            flat_worst = pick(row[1] for row in chosen)
            known = [row[2] for row in chosen if row[2] is not None]
            model_text = f"{pick(known):.2f}" if known else "none"
            columns.append(f"{check} {flat_worst:.2f}/{model_text}")
        differences = [row[3] for row in port_rows if row[3] is not None]
        worst = max(differences, key=abs) if differences else None
        bad = [row for row in port_rows if row[4] != "pass"]
        result = "pass" if not bad else ("FAIL, no arc" if any(row[4] == "no arc" for row in bad) else "FAIL")
        failed += bool(bad)
        worst_text = "-" if worst is None else f"{worst:+.2f}"
        print(f"{port:<18} {kind:<6} {related:<9} {bits:>4}  {columns[0]:<28} {columns[1]:<28} {worst_text:>10}  {result}")

    for name, missing in (("model", flat_ports - model_ports), ("flat timing", model_ports - flat_ports)):
        if missing:
            print(f"FAIL ports missing from the {name}: {' '.join(sorted(missing)[:10])} ({len(missing)} in all)")
            failed += 1
    for port in sorted(untimed):
        arcs = [key for key in model if key[1] == port]
        print(f"{port:<18} untimed in flat timing, {len(arcs)} model arcs")
        if arcs:
            failed += 1

    # Arcs without a flat path, such as early delays that a false path takes out of the block's timing
    only = defaultdict(set)
    for kind, port, check, edge, related in extra:
        if port not in untimed:
            only[(kind, check, related)].add(base_name(port))
    for (kind, check, related), names in sorted(only.items()):
        print(f"model only, no flat path: {kind} {check} from {related} to {' '.join(sorted(names))}")

    print(f"tables read at port slews of {', '.join(f'{value:g}' for value in sorted(set(slews.values())))} ps "
          f"and loads of {', '.join(f'{value:g}' for value in sorted(set(loads.values())))} fF plus each pin's own capacitance")
    on_macros = sum(macro for _, _, macro in flat.values())
    print(f"{on_macros} bit figures start or end on an SRAM, whose typical-only view makes them estimates")

    # Positive where the model promises more than the block gives
    def optimism(row):
        return row[3] if row[0][2] == "min" else -row[3]

    measured = [row for row in rows if row[3] is not None]
    if measured:
        most = max(measured, key=optimism)
        least = min(measured, key=optimism)
        print(f"model at most {optimism(most):.2f} ps optimistic ({' '.join(most[0])}) "
              f"and {-optimism(least):.2f} ps pessimistic ({' '.join(least[0])})")
    compared = sum(row[4] == "pass" for row in rows)
    print(f"delay arcs derated by {options.delay_derate:g}, tolerance {options.tolerance:g} ps, interpolation estimate up to {curvature:.2f} ps, "
          f"{len(rows)} bit figures compared, {compared} within tolerance, {len(rows) - compared} not")
    print(f"{'PASS' if not failed and rows else 'FAIL'} timing model {options.lib} against {options.flat}")
    return 0 if not failed and rows else 1


if __name__ == "__main__":
    sys.exit(main())
