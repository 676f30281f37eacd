#!/usr/bin/env python3
"""Power of two sign-offs of the block by class and by macro, before and after."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.1

# Macro groups by hierarchy, with the count of each
GROUPS = [
    ("store", "u_front.u_store.", 3),
    ("legs", "u_fft.u_twiddle.", 3),
    ("banks", "u_fft.u_bank_", 8),
]

CLASSES = [
    ("macro_internal", "macros, internal power"),
    ("macro_other", "macros, switching and leakage power"),
    ("macro_fixed", "macros, fixed power added by sign-off"),
    ("macro_gate", "macro clock gates"),
    ("other_gate", "other clock gates"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_logic", "clock muxes and divider output buffer"),
    ("sequential", "sequential (flops and latches)"),
    ("combinational", "combinational"),
    ("fill", "fill and tap cells"),
]
COUNTED = {"macro_gate", "other_gate", "clock_tree", "clock_logic", "sequential"}

SEQUENTIAL_CELL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
FILL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
CLOCK_GATE_CELL = re.compile(r"ICG")
# The clock tree stage names its buffers clkbuf_*, its dummy loads clkload*
# and the buffers ahead of the divider divider_clock*
CLOCK_TREE_LEAF = re.compile(r"(clkbuf_|clkload|divider_clock)")
CLOCK_LOGIC_NAME = re.compile(r"(^|\.)u_\w*clock_mux\.u_cell$|(^|\.)u_clock_div\.u_clock_buffer$")


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read {text!r} as a number")
    if not math.isfinite(value) or value < 0.0:
        raise InputError(f"{where}: {text!r} is not a finite power of at least zero")
    return value


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: expected the header {' '.join(HEADER)}, found {' '.join(header)}")
        for line_number, line in enumerate(table, start=2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{where}: cannot read the line {line.rstrip()!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            # A cut or altered number shows as a total that is not the sum of its parts.
            # The parts are summed in single precision, so they agree to about 1e-7.
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * total:
                raise InputError(f"{where}: total {total!r} W is not the sum of its parts in {line.rstrip()!r}")
            if name in rows:
                raise InputError(f"{where}: instance {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        raise InputError(f"{path}: cannot read the report: {error}")
    values = {}
    for key in FIGURES:
        if key not in figures:
            raise InputError(f"{path}: no figure {key}")
        values[key] = number(str(figures[key]), f"{path}: {key}")
    return values


def read_macro_power(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path, "rb") as limits:
        try:
            macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    if not macro_mw:
        raise InputError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in macro_mw.items()}


def macro_group(name):
    for group, prefix, _ in GROUPS:
        if name.startswith(prefix):
            return group
    return None


def classify(rows, macro_mw):
    macros = {name: row for name, row in rows.items() if row[0] in macro_mw}
    wrappers = {name.rsplit(".", 1)[0] + ".": name for name in macros}
    count = {key: 0 for key, _ in CLASSES}
    gates = {}
    parts = {key: [] for key, _ in CLASSES}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        leaf = name.rsplit(".", 1)[-1]
        if name in macros:
            parts["macro_internal"].append(internal)
            parts["macro_other"].append(switching + leakage)
            parts["macro_fixed"].append(macro_mw[cell] / 1000.0)
            count["macro_internal"] += 1
            continue
        if CLOCK_GATE_CELL.match(cell):
            wrapper = next((path for path in wrappers if name.startswith(path)), None)
            if wrapper:
                key = "macro_gate"
                gates[wrappers[wrapper]] = gates.get(wrappers[wrapper], 0.0) + total
            else:
                key = "other_gate"
        elif CLOCK_TREE_LEAF.match(leaf):
            key = "clock_tree"
        elif CLOCK_LOGIC_NAME.search(name):
            key = "clock_logic"
        elif SEQUENTIAL_CELL.match(cell):
            key = "sequential"
        elif FILL_CELL.match(cell):
            key = "fill"
        else:
            key = "combinational"
        parts[key].append(total)
        count[key] += 1
    power = {key: 1000.0 * math.fsum(values) for key, values in parts.items()}
    return macros, gates, power, count


def check_macros(label, path, macros):
    for group, prefix, expected in GROUPS:
        found = sorted(name for name in macros if name.startswith(prefix))
        if len(found) != expected:
            raise InputError(f"{label} ({path}): {len(found)} macros under {prefix}, expected {expected}: "
                             f"{', '.join(found) or 'none'}")
    stray = sorted(name for name in macros if macro_group(name) is None)
    if stray:
        raise InputError(f"{label} ({path}): macros outside the store, legs and banks: {', '.join(stray)}")


def load(label, folder, macro_mw):
    instances_path = os.path.join(folder, "power", "instances.tsv")
    report_path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder):
        raise InputError(f"{label}: missing sign-off folder {folder}")
    report = read_report(report_path)
    rows = read_instances(instances_path)
    macros, gates, power, count = classify(rows, macro_mw)
    return {"label": label, "folder": folder, "instances_path": instances_path, "report_path": report_path,
            "rows": rows, "macros": macros, "gates": gates, "power": power, "count": count, "report": report,
            "total": math.fsum(power.values())}


def reconcile(side):
    report = side["report"]
    if abs(side["total"] - report["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"{side['label']}: the classes add up to {side['total']:.3f} mW, sign-off's power_mw is "
                         f"{report['power_mw']:.3f} mW ({side['report_path']})")
    power = side["power"]
    macro_total = power["macro_internal"] + power["macro_other"] + power["macro_fixed"]
    if abs(macro_total - report["macro_power_mw"]) > TOLERANCE_MW:
        raise InputError(f"{side['label']}: the macros add up to {macro_total:.3f} mW with their fixed power, "
                         f"sign-off's macro_power_mw is {report['macro_power_mw']:.3f} mW ({side['report_path']})")


def compare_macros(before, after):
    missing_after = sorted(set(before["macros"]) - set(after["macros"]))
    missing_before = sorted(set(after["macros"]) - set(before["macros"]))
    if missing_after or missing_before:
        raise InputError("macro missing: " + "; ".join(
            [f"{name} is not in {after['instances_path']}" for name in missing_after]
            + [f"{name} is not in {before['instances_path']}" for name in missing_before]))
    for name in sorted(before["macros"]):
        if before["macros"][name][0] != after["macros"][name][0]:
            raise InputError(f"{name} is a {before['macros'][name][0]} before and a "
                             f"{after['macros'][name][0]} after")
    for side in (before, after):
        check_macros(side["label"], side["instances_path"], side["macros"])


def table_line(label, before, after, difference, width=46):
    return f"{label:<{width}} {before:>10.3f} {after:>10.3f} {difference:>+11.3f}"


def class_table(before, after, limits):
    lines = [f"{'Power by class, mW':<46} {'before':>10} {'after':>10} {'difference':>11}"]
    for key, label in CLASSES:
        if key in COUNTED:
            label = f"{label} ({before['count'][key]}, {after['count'][key]})"
        lines.append(table_line(label, before["power"][key], after["power"][key],
                                after["power"][key] - before["power"][key]))
    lines.append(table_line("total", before["total"], after["total"], after["total"] - before["total"]))
    lines.append(table_line("sign-off power_mw", before["report"]["power_mw"], after["report"]["power_mw"],
                            after["report"]["power_mw"] - before["report"]["power_mw"]))
    lines.append("")

    # Sign-off's own groups beside ours
    def clock(side):
        return sum(side["power"][key] for key in ("macro_gate", "other_gate", "clock_tree", "clock_logic"))

    def macro_rows(side):
        return side["power"]["macro_internal"] + side["power"]["macro_other"]

    comparisons = [
        ("clock network, ours", clock, "clock_power_mw"),
        ("sequential, ours", lambda side: side["power"]["sequential"], "sequential_power_mw"),
        ("combinational with fill and tap, ours",
         lambda side: side["power"]["combinational"] + side["power"]["fill"], "combinational_power_mw"),
        ("macros with fixed power, ours",
         lambda side: macro_rows(side) + side["power"]["macro_fixed"], "macro_power_mw"),
    ]
    lines.append(f"{'Against sign-off groups, mW':<46} {'before':>10} {'after':>10} {'difference':>11}")
    apart = []
    for label, ours, key in comparisons:
        lines.append(table_line(label, ours(before), ours(after), ours(after) - ours(before)))
        lines.append(table_line(f"  sign-off {key}", before["report"][key], after["report"][key],
                                after["report"][key] - before["report"][key]))
        for side in (before, after):
            if abs(ours(side) - side["report"][key]) > TOLERANCE_MW:
                apart.append(f"{label} differs from {key} by {ours(side) - side['report'][key]:+.3f} mW "
                             f"{side['label']}")
    lines.append("")
    # A clock path cell of a name unknown here moves power between groups, not the total
    if apart:
        lines.extend(wrap("Groups apart by more than the tolerance: " + "; ".join(apart) + "."))
        lines.append("")

    def internal(side):
        return 1000.0 * math.fsum(row[1] for row in side["rows"].values())

    fixed = ", ".join(f"{value:g} mW per {cell}" for cell, value in sorted(limits.items()))
    internal_note = (f"The instances' internal power sums to {internal(before):.3f} mW before and "
                     f"{internal(after):.3f} mW after, against sign-off's internal_power_mw of "
                     f"{before['report']['internal_power_mw']:.3f} and {after['report']['internal_power_mw']:.3f} mW.")
    notes = [
        f"The fixed macro power ({fixed}, [power] macro_mw) is not in the macro rows of instances.tsv. "
        f"Sign-off adds it to power_mw and macro_power_mw only. The macro rows sum to "
        f"{macro_rows(before):.3f} mW before and {macro_rows(after):.3f} mW after, and with the fixed "
        f"{before['power']['macro_fixed']:.3f} mW they give macro_power_mw. {internal_note}",
        "The macro clock pin power (1.345 pJ on each clock edge in the kit's views) cannot be separated. "
        "instances.tsv gives one internal power per instance and none per pin, so 'macros, internal power' "
        "holds the clock pin together with the other input pins, and no split is estimated here.",
        "The clock network is the macro clock gates (ICGs inside the SRAM wrappers), the other clock gates, "
        "the clock tree buffers and the test clock muxes with the divider's output buffer. The divider flop "
        "counts as sequential, as it does in sign-off. Counts in parentheses are before and after.",
    ]
    for note in notes:
        lines.extend(wrap(note))
        lines.append("")
    return lines[:-1]


def wrap(text, width=110):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines


def macro_table(before, after, macro_mw):
    def macro_power(side, name):
        cell, _, _, _, total = side["macros"][name]
        return 1000.0 * total + macro_mw[cell]

    def gate_power(side, name):
        return 1000.0 * side["gates"].get(name, 0.0)

    width = max(len(name) for name in before["macros"])
    lines = wrap("Power by macro, mW, with the fixed macro power. The internal saving is that of the macro's own "
                 "internal power, clock pin included. The gate is the wrapper's clock gate.")
    lines += [f"{'macro':<{width}} {'cell':<17} {'before':>8} {'after':>8} {'saving':>8} {'internal':>9} "
             f"{'gate':>7} {'gate':>7}",
             f"{'':<{width}} {'':<17} {'':>8} {'':>8} {'':>8} {'saving':>9} {'before':>7} {'after':>7}"]
    for group, prefix, _ in GROUPS:
        for name in sorted(name for name in before["macros"] if name.startswith(prefix)):
            internal_saving = 1000.0 * (before["macros"][name][1] - after["macros"][name][1])
            lines.append(f"{name:<{width}} {before['macros'][name][0]:<17} {macro_power(before, name):>8.3f} "
                         f"{macro_power(after, name):>8.3f} "
                         f"{macro_power(before, name) - macro_power(after, name):>+8.3f} {internal_saving:>+9.3f} "
                         f"{gate_power(before, name):>7.3f} {gate_power(after, name):>7.3f}")
    lines.append("")

    lines.append(f"{'Power by group, mW':<18} {'macros':>6} {'before':>9} {'after':>9} {'saving':>9} "
                 f"{'gates':>9} {'net saving':>11}")
    everything = [0.0, 0.0, 0.0, 0]
    for group, prefix, _ in GROUPS:
        names = [name for name in before["macros"] if name.startswith(prefix)]
        power_before = sum(macro_power(before, name) for name in names)
        power_after = sum(macro_power(after, name) for name in names)
        gates = sum(gate_power(after, name) - gate_power(before, name) for name in names)
        lines.append(f"{group:<18} {len(names):>6} {power_before:>9.3f} {power_after:>9.3f} "
                     f"{power_before - power_after:>+9.3f} {gates:>+9.3f} {power_before - power_after - gates:>+11.3f}")
        everything = [everything[0] + power_before, everything[1] + power_after, everything[2] + gates,
                      everything[3] + len(names)]
    power_before, power_after, gates, count = everything
    lines.append(f"{'all macros':<18} {count:>6} {power_before:>9.3f} {power_after:>9.3f} "
                 f"{power_before - power_after:>+9.3f} {gates:>+9.3f} {power_before - power_after - gates:>+11.3f}")
    lines.append("")
    lines.extend(wrap("The gates column is the added power of the wrappers' clock gates (after less before), "
                      "and the net saving takes it off the group's saving."))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder of the earlier release")
    parser.add_argument("--after", required=True, help="sign-off folder of the later release")
    parser.add_argument("--limits", required=True, help="limits with the [power] macro_mw of both sign-offs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro_mw = read_macro_power(args.limits)
        before = load("before", args.before, macro_mw)
        after = load("after", args.after, macro_mw)
        compare_macros(before, after)
        reconcile(before)
        reconcile(after)
        lines = [f"# Written by `make gated-power-table` from the sign-off reports in {args.before} (before) and "
                 f"{args.after} (after); do not edit", ""]
        lines.extend(class_table(before, after, macro_mw))
        lines.append("")
        lines.extend(macro_table(before, after, macro_mw))
    except InputError as error:
        print(f"FAIL  power table: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    print(f"PASS  power table: both sides reconcile with power_mw within {TOLERANCE_MW} mW, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
