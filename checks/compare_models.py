#!/usr/bin/env python3
"""Compare two hand-off timing models (Liberty) of the block table by table, in ps."""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

from compare_timing_model import Table, parse_liberty

TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


class InputError(Exception):
    pass


def unit_scales(library):
    time_unit = library.attributes.get("time_unit")
    if time_unit is None:
        raise InputError("no time_unit in the library group")
    if time_unit.replace(" ", "").lower() not in TIME_UNITS:
        raise InputError(f"time_unit {time_unit!r} is not handled")
    time_scale = TIME_UNITS[time_unit.replace(" ", "").lower()]
    load_scale = None
    load_unit = library.attributes.get("capacitive_load_unit")
    if load_unit is not None:
        if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
            raise InputError(f"capacitive_load_unit {load_unit!r} is not handled")
        load_scale = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]
    return time_unit, time_scale, load_scale


def index_scale(variable, time_scale, load_scale):
    if variable.endswith("_transition"):
        return time_scale
    if variable.endswith("capacitance"):
        if load_scale is None:
            raise InputError(f"index on {variable} without a capacitive_load_unit")
        return load_scale
    raise InputError(f"index variable {variable} is not handled")


def finite(values, where):
    for value in values:
        if not math.isfinite(value):
            raise InputError(f"{where}: value {value} is not finite")


class Model:
    """Every table of the cell, in ps and fF, under pin, arc and table kind."""

    def __init__(self, path):
        self.path = path
        libraries = parse_liberty(path).children("library")
        if len(libraries) != 1:
            raise InputError(f"expected one library group, found {len(libraries)}")
        library = libraries[0]
        self.time_unit, time_scale, load_scale = unit_scales(library)
        self.time_scale = time_scale
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise InputError(f"expected one cell, found {len(cells)}")
        self.cell = cells[0].args[0]

        # Timing on a bus group stands under the bus name
        owners = []
        for group in cells[0].groups:
            if group.kind == "pin":
                owners.append(group)
            elif group.kind == "bus":
                owners.append(group)
                for member in group.groups:
                    if member.kind != "pin" and member.kind != "timing":
                        raise InputError(f"bus {group.args[0]}: group {member.kind} is not handled")
                owners.extend(group.children("pin"))
            elif group.kind != "pg_pin":
                raise InputError(f"cell group {group.kind} is not handled")

        self.pins = {}
        self.arcs = set()
        self.tables = {}
        for owner in owners:
            pin = owner.args[0]
            if pin in self.pins:
                raise InputError(f"pin {pin} appears twice")
            self.pins[pin] = owner.attributes.get("direction", "-")
            seen = defaultdict(int)
            for timing in owner.groups:
                if timing.kind == "pin" and owner.kind == "bus":
                    continue
                if timing.kind != "timing":
                    raise InputError(f"pin {pin}: group {timing.kind} is not handled")
                # Early delays stand in the groups with an sdf_cond, late
                # delays and the checks in groups without
                arc = (
                    timing.attributes.get("related_pin", "-"),
                    timing.attributes.get("timing_type", "combinational"),
                    timing.attributes.get("timing_sense", "-"),
                    "early" if "sdf_cond" in timing.attributes else "-",
                )
                seen[arc] += 1
                if seen[arc] > 1:
                    arc = arc[:3] + (f"{arc[3]} #{seen[arc]}",)
                self.arcs.add((pin,) + arc)
                for group in timing.groups:
                    if group.kind not in TABLE_KINDS:
                        raise InputError(f"pin {pin} arc {' '.join(arc)}: table {group.kind} is not handled")
                    key = (pin,) + arc + (group.kind,)
                    if key in self.tables:
                        raise InputError(f"{' '.join(key)} appears twice")
                    where = " ".join(key)
                    try:
                        table = Table(group, templates)
                    except (KeyError, IndexError, ValueError) as error:
                        raise InputError(f"{where}: {error}")
                    table.indices = [[value * index_scale(variable, time_scale, load_scale) for value in index]
                                     for variable, index in zip(table.variables, table.indices)]
                    table.values = [[value * time_scale for value in row] for row in table.values]
                    for index in table.indices:
                        finite(index, where)
                    for row in table.values:
                        finite(row, where)
                    self.tables[key] = table
        if not self.tables:
            raise InputError("no timing tables")


def read_model(path):
    try:
        return Model(path)
    except IndexError:
        print(f"FAIL cannot read timing model {path}: it ends inside a statement or group")
        return None
    except (OSError, UnicodeDecodeError, InputError, ValueError, KeyError, RecursionError) as error:
        print(f"FAIL cannot read timing model {path}: {error}")
        return None


def same_index(first, second):
    if len(first) != len(second):
        return False
    return all(abs(a - b) <= 1e-6 * max(1.0, abs(a), abs(b)) for a, b in zip(first, second))


def own_shape(table):
    """Rows and columns that a table's index lengths call for."""
    if not table.variables:
        return [1]
    if len(table.variables) == 1:
        return [len(table.indices[0])]
    return [len(table.indices[1])] * len(table.indices[0])


def shape_fault(before, after):
    if before.variables != after.variables:
        return f"variables {','.join(before.variables) or 'scalar'} before, {','.join(after.variables) or 'scalar'} after"
    for name, table in (("before", before), ("after", after)):
        shape = [len(row) for row in table.values]
        if shape != own_shape(table) and not (len(table.variables) == 1 and shape == [1] * len(table.indices[0])):
            return f"values of {len(shape)}x{max(shape)} {name} against its index"
    return None


def index_moves(before, after):
    """Index points that differ, as text, or an empty list."""
    moves = []
    for number, (first, second) in enumerate(zip(before.indices, after.indices), start=1):
        if len(first) != len(second):
            moves.append(f"index_{number} of {len(first)} points ({','.join(f'{a:g}' for a in first)}) before, "
                         f"{len(second)} ({','.join(f'{b:g}' for b in second)}) after")
            continue
        for point, (a, b) in enumerate(zip(first, second)):
            if not same_index([a], [b]):
                moves.append(f"index_{number} point {point} {a:g} to {b:g}")
    return moves


def along(index, value):
    """Segment and fraction of a value on an index, straight on past either end."""
    if len(index) == 1:
        return 0, 0.0
    segment = 0
    while segment < len(index) - 2 and value > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return segment, (value - low) / (high - low)


def value_at(table, row_point, column_point):
    """The table's value at a slew and load, by linear interpolation, as a timer reads it."""
    if not table.variables:
        return table.values[0][0]
    row, row_fraction = along(table.indices[0], row_point)
    rows = [row, min(row + 1, len(table.indices[0]) - 1)]
    if len(table.variables) == 1:
        line = table.values[0] if len(table.values) == 1 else [values[0] for values in table.values]
        return line[rows[0]] + row_fraction * (line[rows[1]] - line[rows[0]])
    column, column_fraction = along(table.indices[1], column_point)
    columns = [column, min(column + 1, len(table.indices[1]) - 1)]
    lower = table.values[rows[0]][columns[0]] + column_fraction * (table.values[rows[0]][columns[1]] - table.values[rows[0]][columns[0]])
    upper = table.values[rows[1]][columns[0]] + column_fraction * (table.values[rows[1]][columns[1]] - table.values[rows[1]][columns[0]])
    return lower + row_fraction * (upper - lower)


def table_point(table, row, column):
    """Slew and load of one value of a table."""
    if not table.variables:
        return 0.0, 0.0
    if len(table.variables) == 1:
        return (table.indices[0][row] if len(table.values) > 1 else table.indices[0][column]), 0.0
    return table.indices[0][row], table.indices[1][column]


def location(table, row, column):
    points = [table.indices[0][row]] if table.variables else []
    if len(table.variables) == 2:
        points.append(table.indices[1][column])
    if not points:
        return "scalar"
    return f"({row},{column}) at {'/'.join(f'{point:g}' for point in points)}" if len(points) == 2 else f"({row}) at {points[0]:g}"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="timing model of the earlier release")
    parser.add_argument("--after", required=True, help="timing model of the new release, same corner")
    parser.add_argument("--list-ps", type=float, required=True, help="list every table that moves by more than this")
    parser.add_argument("--max-ps", type=float, required=True, help="largest allowed difference")
    parser.add_argument("--details", help="every value moved by more than --list-ps, tab separated")
    parser.add_argument("--touched", action="append", default=[],
                        help="a pin pattern of arcs that the change is meant to move: listed with their change, "
                             "not failed (may be given more than once)")
    parser.add_argument("--new-arc", action="append", default=[],
                        help="an arc that the change adds, as 'pin related timing_type' (patterns allowed): listed "
                             "with its tables, not failed (may be given more than once)")
    options = parser.parse_args()
    if not 0 <= options.list_ps <= options.max_ps:
        parser.error("need 0 <= --list-ps <= --max-ps")

    print(f"timing model {options.after} against {options.before}")
    before = read_model(options.before)
    after = read_model(options.after)
    if before is None or after is None:
        print(f"FAIL timing model {options.after} against {options.before}: not read")
        return 1

    # Both read into ps, whatever each file's unit
    failed = 0
    for name, model in (("before", before), ("after", after)):
        print(f"{name}: {model.path}, cell {model.cell}, time unit {model.time_unit} "
              f"(values x{model.time_scale:g} to ps), {len(model.pins)} pins, {len(model.arcs)} arcs, {len(model.tables)} tables")
    if before.cell != after.cell:
        print(f"FAIL cell {before.cell} before, {after.cell} after")
        failed += 1

    missing_pins = sorted(set(before.pins) - set(after.pins))
    extra_pins = sorted(set(after.pins) - set(before.pins))
    turned = sorted(pin for pin in set(before.pins) & set(after.pins) if before.pins[pin] != after.pins[pin])
    for label, pins in (("pins missing after", missing_pins), ("pins new after", extra_pins), ("pins with a new direction", turned)):
        if pins:
            print(f"FAIL {label}: {' '.join(pins[:10])} ({len(pins)} in all)")
            failed += 1
    # An arc that the change adds is named on the command line
    def expected_new(key):
        text = " ".join(key)
        return any(fnmatch.fnmatchcase(text, pattern + " *") or fnmatch.fnmatchcase(text, pattern)
                   for pattern in options.new_arc)

    missing_arcs = sorted(before.arcs - after.arcs)
    extra_arcs = sorted(arc for arc in after.arcs - before.arcs if not expected_new(arc))
    added_arcs = sorted(arc for arc in after.arcs - before.arcs if expected_new(arc))
    for label, arcs in (("arc missing after", missing_arcs), ("arc new after", extra_arcs)):
        for arc in arcs:
            print(f"FAIL {label}: {' '.join(arc)}")
        failed += bool(arcs)
    for arc in added_arcs:
        print(f"new after, added by the change: {' '.join(arc)}")
    for pattern in options.new_arc:
        if not any(expected_new(arc) and fnmatch.fnmatchcase(" ".join(arc), pattern + "*") for arc in added_arcs):
            print(f"FAIL no new arc matches --new-arc '{pattern}'")
            failed += 1

    # Table by table: the largest difference and where it sits
    results = {}
    interpolated = {}
    for key in sorted(set(before.tables) | set(after.tables)):
        old = before.tables.get(key)
        new = after.tables.get(key)
        if new is None:
            results[key] = ("missing after", None)
            continue
        if old is None:
            results[key] = ("added" if expected_new(key) else "new after", None)
            continue
        fault = shape_fault(old, new)
        if fault:
            results[key] = (fault, None)
            continue
        # Where an index point moved or the writer chose other points (a
        # pin's own load is the first point of its load index), each table is
        # read at the other's points, as a timer interpolates
        moves = index_moves(old, new)
        if moves:
            interpolated[key] = moves
        moved = []
        for row, old_row in enumerate(old.values):
            for column, old_value in enumerate(old_row):
                if moves:
                    new_value = value_at(new, *table_point(old, row, column))
                else:
                    new_value = new.values[row][column]
                moved.append((round(new_value - old_value, 6), row, column, old_value, new_value))
        if moves:
            for row, new_row in enumerate(new.values):
                for column, new_value in enumerate(new_row):
                    old_value = value_at(old, *table_point(new, row, column))
                    near_row = min(row, len(old.values) - 1)
                    near_column = min(column, len(old.values[near_row]) - 1)
                    moved.append((round(new_value - old_value, 6), near_row, near_column, old_value, new_value))
        results[key] = (None, moved)

    compared = [moved for fault, moved in results.values() if moved is not None]
    value_count = sum(len(moved) for moved in compared)
    faults = {key: fault for key, (fault, _) in results.items() if fault and fault != "added"}
    failed += bool(faults)

    def worst(moved):
        return max(moved, key=lambda point: abs(point[0]))

    def touched(pin, keys):
        return any(key[0] == pattern or fnmatch.fnmatchcase(key[0], pattern) for key in keys for pattern in options.touched)

    # One row per port, folding bus bits, with the worst bit named
    rows = defaultdict(list)
    for key in results:
        rows[(base_name(key[0]),) + key[1:]].append(key)
    print(f"{'pin':<16} {'bits':>4} {'related':<12} {'timing_type':<20} {'sense':<15} {'set':<6} {'table':<16} "
          f"{'diff ps':>8}  {'where':<44} result")
    over_list = 0
    over_max = 0
    over_touched = 0
    for row_key, keys in sorted(rows.items()):
        pin, related, kind, sense, group, table = row_key
        measured = [(worst(results[key][1]), key[0]) for key in keys if results[key][1]]
        bad = [results[key][0] for key in keys if results[key][0] and results[key][0] != "added"]
        added = [key for key in keys if results[key][0] == "added"]
        if measured and max(abs(item[0][0]) for item in measured) > 0:
            point, bit = max(measured, key=lambda item: abs(item[0][0]))
            difference = point[0]
            bit_text = "" if bit == pin else f"{bit} "
            where = bit_text + location(before.tables[(bit,) + row_key[1:]], point[1], point[2])
            difference_text = f"{difference:+.2f}"
        else:
            difference = 0.0
            where = "-"
            difference_text = "0.00" if measured else "-"
        if bad:
            result = f"FAIL, {bad[0]}" + (f" ({len(bad)} bits)" if len(bad) > 1 else "")
        elif added and not measured:
            result = "new, added by the change"
        elif abs(difference) > options.max_ps and touched(pin, keys):
            result = f"touched, over {options.max_ps:g} ps"
        elif abs(difference) > options.max_ps:
            result = f"FAIL, over {options.max_ps:g} ps"
        elif abs(difference) > options.list_ps:
            result = f"listed, over {options.list_ps:g} ps"
        else:
            result = "pass"
        print(f"{pin:<16} {len(keys):>4} {related:<12} {kind:<20} {sense:<15} {group:<6} {table:<16} "
              f"{difference_text:>8}  {where:<44} {result}")

    # Every table over the listing threshold, bit by bit, for the run record
    details = []
    listed = []
    for key, (fault, moved) in sorted(results.items()):
        if not moved:
            continue
        over = [point for point in moved if abs(point[0]) > options.list_ps]
        if not over:
            continue
        over_list += 1
        point = worst(moved)
        meant = touched(key[0], [key])
        over_touched += meant and abs(point[0]) > options.max_ps
        over_max += not meant and abs(point[0]) > options.max_ps
        listed.append(f"{' '.join(key)}: {len(over)} of {len(moved)} values over {options.list_ps:g} ps, "
                      f"largest {point[0]:+.2f} ps {location(before.tables[key], point[1], point[2])} "
                      f"({point[3]:.2f} to {point[4]:.2f} ps)" + (", touched by the change" if meant else ""))
        for difference, row, column, old_value, new_value in over:
            details.append("\t".join(key) + f"\t{row}\t{column}\t{old_value:.4f}\t{new_value:.4f}\t{difference:+.4f}")
    failed += bool(over_max)
    if listed:
        print(f"tables that moved by more than {options.list_ps:g} ps:")
        for line in listed:
            print(f"  {line}")
    if options.details:
        with open(options.details, "w") as stream:
            stream.write(f"# Generated by checks/compare_models.py --before {options.before} --after {options.after}\n")
            stream.write("pin\trelated\ttiming_type\tsense\tset\ttable\trow\tcolumn\tbefore_ps\tafter_ps\tdifference_ps\n")
            for line in details:
                stream.write(line + "\n")

    if interpolated:
        print(f"tables whose index points moved, each read at the other's points:")
        for key, moves in sorted(interpolated.items()):
            print(f"  {' '.join(key)}: {'; '.join(moves)}")

    largest = max((worst(moved) + (key,) for key, (_, moved) in results.items() if moved),
                  key=lambda point: abs(point[0]), default=None)
    largest_text = "0.00 ps" if largest is None or largest[0] == 0 else \
        f"{largest[0]:+.2f} ps on {' '.join(largest[5])} {location(before.tables[largest[5]], largest[1], largest[2])}"
    if not compared:
        failed += 1
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict} timing model {options.after} against {options.before}: {len(compared)} tables and {value_count} values compared, "
          f"largest difference {largest_text}, {over_list} tables over {options.list_ps:g} ps, {over_max} over {options.max_ps:g} ps"
          + (f" and {over_touched} more on touched arcs" if options.touched else "") + ", "
          f"{len(missing_arcs)} arcs and {sum(fault == 'missing after' for fault in faults.values())} tables missing, "
          f"{len(extra_arcs)} arcs and {sum(fault == 'new after' for fault in faults.values())} tables new"
          + (f" ({len(added_arcs)} more added by the change)" if options.new_arc else "") + ", "
          f"{sum(fault not in ('missing after', 'new after') for fault in faults.values())} shape mismatches, "
          f"{len(interpolated)} tables with moved index points, "
          f"{len(missing_pins) + len(extra_pins)} pins in one model only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
