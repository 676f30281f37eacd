# Every DRC window of a new layout with the draw that checked it: sign-off's own or the kit's deck alone
import argparse
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from window_drc import ORIENTATIONS, WindowGrid, read_outlines, read_report  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die and the macros")
parser.add_argument("--lef", action="append", required=True, help="LEF files with the macros' outlines")
parser.add_argument("--macros", default=r"fakeram.*", help="masters that stand in the GDS as abstracts only")
parser.add_argument("--drc", required=True, help="sign-off's drc folder")
parser.add_argument("--signoff-log", help="sign-off's log, where the folder has no report.json beside it yet")
parser.add_argument("--drawn", required=True, help="the windows of sign-off's draw, from checks/drc_windows.py")
parser.add_argument("--unchecked", required=True, help="the windows it left out, from checks/drc_windows.py")
parser.add_argument("--window-drc", required=True, help="the report of checks/window_drc.py on those windows")
parser.add_argument("--window-size", type=float, default=10.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  drc window table: {message}")
    sys.exit(1)


def read_list(path):
    windows = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if not re.fullmatch(r"\d+ \d+", line):
            fail(f"{path}: cannot read the line {line!r}")
        windows.append(tuple(int(value) for value in line.split()))
    return windows


grid = WindowGrid(args.def_file, args.window_size)
every = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
drawn = read_list(args.drawn)
listed = read_list(args.unchecked)
if sorted(drawn + listed) != sorted(every):
    fail(f"{args.drawn} and {args.unchecked} together are not the die's {len(every)} windows once each")

# Sign-off's verdict on its draw
report_path = os.path.join(os.path.dirname(os.path.normpath(args.drc)), "report.json")
if os.path.isfile(report_path):
    try:
        check = json.load(open(report_path))["checks"]["drc"]
        status = check["status"]
        items = [(item["name"], item["status"], item.get("text", "")) for item in check["items"]]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the drc check in {report_path}: {error}")
    source = report_path
elif args.signoff_log:
    text = open(args.signoff_log).read()
    section = re.search(r"^(\w+)\s+drc\s.*?(?=^\S)", text, re.M | re.S)
    if not section:
        fail(f"no drc check in {args.signoff_log} yet")
    status = section.group(1).lower()
    items = [(name, kind, rest) for kind, name, rest in re.findall(r"^\s+(fail|error)\s+(\S+):\s*(.*)$",
                                                                   section.group(0), re.M)]
    source = args.signoff_log
else:
    fail(f"no {report_path} and no --signoff-log")
if status not in ("pass", "fail"):
    fail(f"sign-off's drc check says {status} in {source}")
bad_items = [(name, text) for name, kind, text in items if kind != "pass"]
failing_rules = {name.split("/", 1)[1] for name, _ in bad_items if name.startswith("rule/")}
if status == "fail" and not bad_items:
    fail(f"sign-off's drc check failed in {source} without a failing item")

# Classes of sign-off's markers on its draw, stock ones included
violations_path = os.path.join(args.drc, "violations.txt")
if not os.path.isfile(violations_path):
    fail(f"no {violations_path}")
signoff_classes = {line.split()[0] for line in open(violations_path) if line.strip()}

# Sign-off's windows, from the box of each window's GDS as checks/drc_windows.py finds it
files = {}
for name in sorted(os.listdir(args.drc)):
    if not re.fullmatch(r"window\d+\.gds", name):
        continue
    layout = db.Layout()
    layout.read(os.path.join(args.drc, name))
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        layer_box = top.dbbox_per_layer(layer)
        if not layer_box.empty() and layer_box.width() < 1.5 * grid.step_x / grid.units \
                and layer_box.height() < 1.5 * grid.step_y / grid.units:
            box += layer_box
    column = min(grid.columns - 1, max(0, int((box.center().x * grid.units - grid.die[0]) // grid.step_x)))
    row = min(grid.rows - 1, max(0, int((box.center().y * grid.units - grid.die[1]) // grid.step_y)))
    files[(column, row)] = name[:-len(".gds")]
    dbu = layout.dbu
if sorted(files) != sorted(drawn):
    fail(f"the window files of {args.drc} are not the windows of {args.drawn}")

signoff_rows = {}
for window, stem in files.items():
    report = os.path.join(args.drc, stem + ".lyrdb")
    if not os.path.isfile(report):
        fail(f"no {report}")
    core = grid.box(*window).to_itype(dbu)
    marks = [rule for rule, box in read_report(report, dbu) if db.Box(*box).touches(core)]
    broken = sorted(set(marks) & failing_rules)
    if status == "pass":
        result = "PASS"
    elif broken:
        result = "FAIL"
    elif failing_rules:
        result = "PASS"
    else:
        result = "FAIL"
    note = f"{stem}, sign-off's drc check {status}ed"
    if broken:
        note += ": " + ", ".join(broken)
    elif status == "fail" and not failing_rules:
        note += ": " + "; ".join(f"{name} {text}" for name, text in bad_items)
    signoff_rows[window] = (len(marks), result, note)

# The kit's deck on the windows alone
text = open(args.window_drc).read().splitlines()
if not text or text[-1] not in ("WINDOW DRC PASS", "WINDOW DRC FAIL"):
    fail(f"{args.window_drc} has no verdict")
header = []
for line in text:
    if line == "":
        break
    header.append(line)
deck_rows = {}
for line in text:
    match = re.fullmatch(r"\((\d+),(\d+)\)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(PASS|FAIL|sign-off)\s+(\d+)", line)
    if match:
        window = (int(match.group(1)), int(match.group(2)))
        deck_rows[window] = match.groups()[2:]
# The report must be of this die, judge the listed windows and take its bar from sign-off's
grid_line = f"grid: {grid.columns} x {grid.rows} windows on the die of {args.def_file},"
if not any(line.startswith(grid_line) for line in header):
    fail(f"{args.window_drc} is not of the die of {args.def_file} ({grid.columns} x {grid.rows})")
if f"reference: none, the bar is taken from the windows in {args.drawn}" not in header:
    fail(f"{args.window_drc} does not take its bar from the windows in {args.drawn}")
judged = sorted(window for window in deck_rows if window not in drawn)
calibrated = sorted(window for window in deck_rows if window in drawn)
if judged != sorted(listed):
    fail(f"{args.window_drc} judges {len(judged)} windows, {args.unchecked} lists {len(listed)}")
if calibrated != sorted(drawn):
    fail(f"{args.window_drc} ran {len(calibrated)} of sign-off's windows, {args.drawn} lists {len(drawn)}")
# A window of sign-off's without a result leaves the bar short of its classes
bar_missing = [window for window in calibrated if deck_rows[window][4] != "sign-off"]
errors = {}
failing_marks = {}
details = text[text.index("failing violations and errors:") + 1:-1] if "failing violations and errors:" in text else []
if not details and "WINDOW DRC FAIL" == text[-1] and not deck_rows:
    fail(f"{args.window_drc} stopped before any window: {text[0]}")
for line in details:
    match = re.match(r"\((\d+),(\d+)\) (.*)$", line)
    if not match:
        continue
    window = (int(match.group(1)), int(match.group(2)))
    if re.match(r"(final|\S+ alone): ", match.group(3)):
        errors.setdefault(window, []).append(match.group(3))
    else:
        failing_marks.setdefault(window, []).append(match.group(3))

# Macros that the GDS holds as abstracts only
outlines = read_outlines(args.lef)
macros = []
with open(args.def_file) as stream:
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and re.fullmatch(args.macros, match.group(2)):
                name, master = match.group(1), match.group(2)
                origin_x, origin_y, width, height = outlines[master]
                shape = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
                turned = db.DTrans(ORIENTATIONS[match.group(5)]) * shape
                x, y = int(match.group(3)) / grid.units, int(match.group(4)) / grid.units
                macros.append((name, master, turned.moved(db.DVector(x - turned.left, y - turned.bottom))))

rows = []
wholly = 0
partly = 0
counts = {"sign-off": 0, "window-drc": 0, "unchecked": 0}
failed = []
unchecked = []
for window in every:
    name = f"({window[0]},{window[1]})"
    box = grid.box(*window)
    covered = [(macro, (macro_box & box).area() / box.area()) for macro, _, macro_box in macros
               if (macro_box & box).area() > 0]
    share = sum(part for _, part in covered)
    wholly += share > 0.999
    partly += 0 < share <= 0.999
    macro_note = "; ".join(f"{share:.0%} under {macro} (abstract only)" for macro, share in covered)
    if window in signoff_rows:
        marks, result, note = signoff_rows[window]
        if window in bar_missing:
            note += "; the kit's deck gave no result on its clip, so the bar lacks its classes: " \
                + "; ".join(errors.get(window, []))
            result = "FAIL"
        how = "sign-off's draw"
        counts["sign-off"] += 1
    elif window in listed and deck_rows[window][4] in ("PASS", "FAIL") and deck_rows[window][0] != "-":
        marks_text, listed_text, own_text, fails_text, result, seconds = deck_rows[window]
        marks = int(marks_text)
        how = "window-drc"
        counts["window-drc"] += 1
        note = f"{listed_text} of the bar's classes, {own_text} cells' own, {fails_text} failing; deck {seconds} s"
        if result == "FAIL":
            note += ": " + "; ".join(failing_marks.get(window, []))
    else:
        marks = "-"
        how = "none"
        result = "UNCHECKED"
        counts["unchecked"] += 1
        if window in errors:
            note = "the kit's deck gave no result: " + "; ".join(errors[window])
        elif window in listed:
            note = f"listed in {args.unchecked} but without a row in {args.window_drc}"
        else:
            note = "in no draw and not listed"
        unchecked.append(f"{name} {note}")
    if result == "FAIL":
        failed.append(name)
    if macro_note:
        note += "; " + macro_note
    rows.append(f"{name:<9} {how:<15} {marks!s:>6}  {result:<9}  {note}")

lines = [f"# Written by checks/drc_window_table.py from {args.drc}, {args.window_drc} and the die of "
         f"{args.def_file}; do not edit",
         f"windows on the die: {len(every)} ({grid.columns} x {grid.rows}, "
         f"{grid.step_x / grid.units:.3f} x {grid.step_y / grid.units:.3f} um each)",
         f"checked by sign-off's draw: {counts['sign-off']}, whose drc check {status}ed ({source})",
         f"checked by the kit's deck on the window alone: {counts['window-drc']}, "
         f"{sum(1 for window in listed if deck_rows[window][4] == 'FAIL' and deck_rows[window][0] != '-')} failing",
         f"unchecked: {counts['unchecked']}",
         f"failing windows: {', '.join(failed) or 'none'}",
         f"windows under a macro, which the GDS holds as its abstract only: {wholly} wholly, {partly} in part",
         "",
         "the kit's deck on the windows alone:"]
lines += ["  " + line for line in header]
bar = next((line.split(": ", 1)[1] for line in header if line.startswith("classes in sign-off's windows: ")), "")
bar = set(bar.split(", ")) - {"none", ""}
lines += [f"  of those classes, sign-off's own markers on its draw ({violations_path}) show "
          f"{', '.join(sorted(bar & signoff_classes)) or 'none'}, and only the clips "
          f"{', '.join(sorted(bar - signoff_classes)) or 'none'}"]
lines += ["", f"{'window':<9} {'checked by':<15} {'marks':>6}  {'result':<9}  note"] + rows
lines += ["", "unchecked windows:"] + (unchecked or ["(none)"])
lines.append("DRC WINDOWS FAIL" if failed or unchecked else "DRC WINDOWS PASS")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:8]))
print(lines[-1])
sys.exit(1 if failed or unchecked else 0)
