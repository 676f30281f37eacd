# The kit's DRC deck on single windows of the final layout, against the same windows of a reference layout
# or, for a new layout, against the classes that sign-off's own windows show
import argparse
import math
import os
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb


def read_die(path):
    """DEF units and die area, read from the header only."""
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError(f"no UNITS before DIEAREA in {path}")
                return units, [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no rectangular DIEAREA in {path}")


# DEF orientations as KLayout's fixpoint transformations
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}


def read_outlines(paths):
    """Each master's outline in um, (origin x, origin y, width, height), from LEF."""
    outlines = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                # The property definitions name MACRO too, followed by a type
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    outlines[master] = [0.0, 0.0, None, None]
                elif master and words[0] == "ORIGIN":
                    outlines[master][0:2] = [float(words[1]), float(words[2])]
                elif master and words[0] == "SIZE":
                    outlines[master][2:4] = [float(words[1]), float(words[3])]
                elif master and words[:2] == ["END", master]:
                    if None in outlines[master]:
                        raise ValueError(f"{path}: no SIZE for {master}")
                    master = None
    return outlines


class Instance:
    """One placed component: its outline in database units and its cell's transformation."""

    def __init__(self, name, master, outline, trans):
        self.name = name
        self.master = master
        self.outline = outline
        self.trans = trans

    def label(self):
        return f"{self.name} ({self.master})"


class BoxIndex:
    """Boxes sorted into square bins, to find those that touch a given box."""

    def __init__(self, boxes, limit=None):
        self.boxes = list(boxes)
        self.limit = limit
        self.size = max([max(box.width(), box.height()) for box in self.boxes] + [1])
        if limit is not None:
            self.size = max(1, min(self.size, max(limit.width(), limit.height()) // 16))
        self.bins = {}
        for number, box in enumerate(self.boxes):
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(number)

    def keys(self, box):
        left, bottom, right, top = box.left, box.bottom, box.right, box.top
        if self.limit is not None:
            left, bottom = max(left, self.limit.left), max(bottom, self.limit.bottom)
            right, top = min(right, self.limit.right), min(top, self.limit.top)
        for x in range(left // self.size, right // self.size + 1):
            for y in range(bottom // self.size, top // self.size + 1):
                yield x, y

    def touching(self, box):
        """The numbers of the boxes that touch box, in their order."""
        numbers = set()
        for key in self.keys(box):
            numbers.update(self.bins.get(key, ()))
        return [number for number in sorted(numbers) if self.boxes[number].touches(box)]


def read_instances(path, units, dbu, outlines, boxes):
    """The DEF's placed components whose outline touches one of the boxes, a list for each box."""
    scale = 1.0 / (units * dbu)

    def to_dbu(value):
        scaled = value * scale
        if abs(scaled - round(scaled)) > 1e-6:
            raise ValueError(f"{value} is off the database grid")
        return round(scaled)

    shapes = {}
    for master, (origin_x, origin_y, width, height) in outlines.items():
        left, bottom = round(-origin_x / dbu), round(-origin_y / dbu)
        shapes[master] = db.Box(left, bottom, left + round(width / dbu), bottom + round(height / dbu))

    found = [[] for _ in boxes]
    index = BoxIndex(boxes)
    declared = None
    count = 0
    statement = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s(.*);\s*$", statement, re.S)
            if not match:
                raise ValueError(f"cannot read the component {statement.strip()!r}")
            statement = ""
            count += 1
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if not place:
                if re.search(r"\+\s*UNPLACED", rest):
                    continue
                raise ValueError(f"cannot read the place of {name}")
            if master not in shapes:
                raise ValueError(f"no LEF outline for {master} ({name})")
            if place.group(3) not in ORIENTATIONS:
                raise ValueError(f"unknown orientation {place.group(3)} of {name}")
            turned = db.Trans(ORIENTATIONS[place.group(3)]) * shapes[master]
            corner = db.Vector(to_dbu(int(place.group(1))) - turned.left, to_dbu(int(place.group(2))) - turned.bottom)
            outline = turned.moved(corner)
            for number in index.touching(outline):
                found[number].append(Instance(name, master, outline, db.Trans(ORIENTATIONS[place.group(3)], corner)))
    if declared is None:
        raise ValueError(f"no COMPONENTS in {path}")
    if count != declared:
        raise ValueError(f"{count} components read, {declared} declared")
    return found


def placed(layout, top, instance):
    """Whether the layout's top cell holds the instance's master at the instance's place."""
    for member in top.each_overlapping_inst(instance.outline):
        if layout.cell(member.cell_index).name == instance.master and not member.is_complex() \
                and instance.trans in list(member.cell_inst.each_trans()):
            return True
    return False


def layer_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            regions[(info.layer, info.datatype)] = region
    return regions


def same_cell(layout, cell, other_layout, other_cell):
    """Whether two cells draw the same polygons on every layer."""
    first = layer_regions(layout, cell)
    second = layer_regions(other_layout, other_cell)
    return first.keys() == second.keys() and all((first[key] ^ second[key]).is_empty() for key in first)


class WindowGrid:
    """Sign-off's windows: the die divided into equal windows of about the given size."""

    def __init__(self, def_path, size=10.0):
        self.units, self.die = read_die(def_path)
        width = self.die[2] - self.die[0]
        height = self.die[3] - self.die[1]
        self.columns = math.ceil(width / (size * self.units))
        self.rows = math.ceil(height / (size * self.units))
        self.step_x = width / self.columns
        self.step_y = height / self.rows

    def box(self, column, row):
        """The window in um."""
        return db.DBox((self.die[0] + column * self.step_x) / self.units,
                       (self.die[1] + row * self.step_y) / self.units,
                       (self.die[0] + (column + 1) * self.step_x) / self.units,
                       (self.die[1] + (row + 1) * self.step_y) / self.units)


def clip(layout, top, box, path):
    """A flat copy of the top cell's shapes inside box (um), as a GDS of one cell."""
    clipped = db.Layout()
    clipped.dbu = layout.dbu
    clipped_top = clipped.create_cell(top.name)
    window = box.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec_touching(index, window)
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        region = db.Region(shapes) & db.Region(window)
        if not region.is_empty():
            clipped_top.shapes(clipped.layer(layout.get_info(index))).insert(region)
    clipped.write(path)


def read_report(path, dbu):
    """Each violation as (rule, box in database units), from a KLayout report database."""
    database = rdb.ReportDatabase("")
    database.load(path)
    violations = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = category.name().strip("' ")
        # In the kit's deck one rule has a blank name, which its description
        # gives, and some lack the comma after the name, which then runs into
        # the description
        if not rule:
            rule = category.description.split(":")[0].strip() or "(unnamed)"
        rule = rule.split(" : ")[0]
        doubled = re.fullmatch(r"(.+)\1", rule)
        if doubled:
            rule = doubled.group(1)
        box = db.DBox()
        for value in item.each_value():
            for kind, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge", "edge"),
                              ("is_edge_pair", "edge_pair"), ("is_path", "path"), ("is_text", "text")):
                if getattr(value, kind)():
                    box += getattr(value, get)().bbox()
                    break
        if box.empty():
            raise ValueError(f"{rule}: an item without geometry")
        corners = (box.left, box.bottom, box.right, box.top)
        violations.append((rule, tuple(round(coordinate / dbu) for coordinate in corners)))
    return violations


def by_rule(counts):
    totals = Counter()
    for (rule, _), count in counts.items():
        totals[rule] += count
    return totals


def main():
    kit_deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the final layout")
    parser.add_argument("--reference", action="append", default=[],
                        help="a layout whose violations are not new; may be given more than once")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the final layout's DEF, for the die and the placed cells")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the outlines of the masters")
    parser.add_argument("--cell-gds", action="append", required=True,
                        help="the cells' layouts, as merged into the final layout")
    parser.add_argument("--window", action="append", default=[], help="C,R: column and row from the die's lower left")
    parser.add_argument("--windows", help="file of windows, one 'C R' or '(C,R)' a line")
    parser.add_argument("--calibration",
                        help="without --reference: file of windows that sign-off's own draw checked and passed on the "
                             "final layout; they are run the same way, and their marks' classes are the bar")
    parser.add_argument("--stock-markers", action="append", default=[],
                        help="without --reference: sign-off's drc/violations.txt of a run on the same kit and cells; "
                             "the rules of its markers, which sign-off reports as those that stock blocks break "
                             "and does not judge, join the bar")
    parser.add_argument("--window-size", type=float, default=10.0, help="about this many um, as sign-off divides the die")
    parser.add_argument("--deck", default=kit_deck)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--halo", type=float, default=0.0,
                        help="um of layout around each window that is checked too; only violations that touch "
                             "the window itself count")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one run of the deck")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "window_drc.rpt")

    def fail(message):
        with open(report_path, "w") as out:
            out.write(f"FAIL  window drc: {message}\nWINDOW DRC FAIL\n")
        print(f"FAIL  window drc: {message}")
        print("WINDOW DRC FAIL")
        sys.exit(1)

    # Windows
    def read_list(path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = []
        for line in lines:
            line = line.split("#")[0].strip()
            if not line:
                continue
            pairs = re.findall(r"\(\s*(\d+)\s*,\s*(\d+)\s*\)", line)
            if pairs and re.fullmatch(r"(\(\s*\d+\s*,\s*\d+\s*\)\s*)+", line):
                found += [f"{column},{row}" for column, row in pairs]
            elif re.fullmatch(r"\d+\s+\d+", line):
                found.append(",".join(line.split()))
            else:
                fail(f"{path}: cannot read the line {line!r}")
        return found

    def to_windows(texts):
        found = []
        for text in texts:
            match = re.fullmatch(r"\(?\s*(\d+)\s*[, ]\s*(\d+)\s*\)?", text.strip())
            if not match:
                fail(f"cannot read the window {text!r}")
            window = (int(match.group(1)), int(match.group(2)))
            if window[0] >= grid.columns or window[1] >= grid.rows:
                fail(f"window ({window[0]},{window[1]}) is off the die's {grid.columns} x {grid.rows} windows")
            if window not in found:
                found.append(window)
        return found

    texts = list(args.window)
    if args.windows:
        texts += read_list(args.windows)
    try:
        grid = WindowGrid(args.def_file, args.window_size)
    except (OSError, ValueError) as error:
        fail(f"no die: {error}")
    windows = to_windows(texts)
    if not windows:
        fail("no window given")
    # Rules that sign-off reports as stock on a run of the same kit and cells
    stock_rules = set()
    for path in args.stock_markers:
        if args.reference:
            fail("--stock-markers widens the bar of sign-off's windows and is not taken with --reference")
        if not os.path.isfile(path):
            fail(f"no file {path}")
        rules = set()
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            try:
                if len(fields) != 5:
                    raise ValueError
                [float(value) for value in fields[1:]]
            except ValueError:
                fail(f"{path}:{number}: not a rule and four coordinates")
            rules.add(fields[0])
        if not rules:
            fail(f"no marker in {path}")
        stock_rules |= rules

    calibration = []
    if args.calibration:
        if args.reference:
            fail("--calibration stands in for a reference layout and is not taken with --reference")
        calibration = to_windows(read_list(args.calibration))
        if not calibration:
            fail(f"no window in {args.calibration}")
        both = [window for window in calibration if window in windows]
        if both:
            fail(f"{len(both)} windows are both judged and in {args.calibration}: "
                 + " ".join(f"({column},{row})" for column, row in both))
    judged = list(windows)
    windows = judged + calibration
    if not os.path.isfile(args.deck):
        fail(f"no deck {args.deck}")

    # Layouts, clipped window by window
    layouts = {}
    references = ["reference"] if len(args.reference) == 1 else \
        [f"reference{number}" for number in range(1, len(args.reference) + 1)]
    for role, path in [("final", args.gds)] + list(zip(references, args.reference)):
        layout = db.Layout()
        try:
            layout.read(path)
        except (RuntimeError, OSError) as error:
            fail(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{len(layout.top_cells())} top cells in {path}")
        layouts[role] = layout
    dbu = layouts["final"].dbu
    if any(abs(layout.dbu - dbu) > 1e-12 for layout in layouts.values()):
        fail("the layouts differ in database units")
    jobs = []
    boxes = []
    for column, row in windows:
        folder = os.path.join(args.out, f"window_{column}_{row}")
        os.makedirs(folder, exist_ok=True)
        box = grid.box(column, row).enlarged(args.halo, args.halo)
        boxes.append(box.to_itype(dbu))
        for role, layout in layouts.items():
            path = os.path.join(folder, f"{role}.gds")
            clip(layout, layout.top_cells()[0], box, path)
            jobs.append((((column, row), role), path))
    clip_seconds = time.time() - started

    # Placed cells
    try:
        outlines = read_outlines(args.lef)
        instances = dict(zip(judged, read_instances(args.def_file, grid.units, dbu, outlines, boxes[:len(judged)])))
    except (OSError, ValueError) as error:
        fail(f"cannot read the placed cells: {error}")
    cores = {window: grid.box(*window).to_itype(dbu) for window in windows}
    window_masters = {window: {instance.master for instance in instances[window]
                               if instance.outline.touches(cores[window])} for window in judged}
    masters = sorted(set().union(*(window_masters[window] for window in judged)))

    # Each master alone, as a flat copy from the cell layouts
    kit = db.Layout()
    for path in args.cell_gds:
        try:
            kit.read(path)
        except (RuntimeError, OSError) as error:
            fail(f"cannot read {path}: {error}")
    if abs(kit.dbu - dbu) > 1e-12:
        fail("the cell layouts and the final layout differ in database units")
    alone_folder = os.path.join(args.out, "masters")
    os.makedirs(alone_folder, exist_ok=True)
    drawn = [master for master in masters if kit.has_cell(master)]
    for master in drawn:
        cell = kit.cell(master)
        path = os.path.join(alone_folder, f"{master}.gds")
        clip(kit, cell, cell.dbbox(), path)
        jobs.append((("alone", master), path))
    prepare_seconds = time.time() - started

    # The deck asks for eight threads of its own, so this process and the
    # deck runs that it starts are held to --threads CPUs
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:max(1, args.threads)])

    def run_deck(job):
        key, gds = job
        gds = os.path.abspath(gds)
        report = gds[:-len(".gds")] + ".lyrdb"
        log = gds[:-len(".gds")] + ".log"
        if os.path.exists(report):
            os.remove(report)
        command = [args.klayout, "-b", "-r", os.path.abspath(args.deck), "-rd", f"in_gds={gds}",
                   "-rd", f"report_file={report}"]
        begin = time.time()
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            try:
                status = subprocess.run(command, cwd=os.path.dirname(gds), stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
                error = None if status.returncode == 0 else f"the deck exited with {status.returncode}, see {log}"
            except subprocess.TimeoutExpired:
                error = f"the deck ran past {args.timeout:.0f} s, see {log}"
            except OSError as failure:
                error = f"cannot run {args.klayout}: {failure}"
        seconds = time.time() - begin
        if error:
            return key, None, error, seconds
        if not os.path.isfile(report):
            return key, None, f"no report {report}", seconds
        try:
            return key, read_report(report, dbu), None, seconds
        except Exception as failure:
            return key, None, f"cannot read {report}: {failure}", seconds

    with ThreadPoolExecutor(max_workers=min(len(jobs), max(1, args.threads))) as pool:
        results = list(pool.map(run_deck, jobs))
    outcome = {key: (violations, error, seconds) for key, violations, error, seconds in results}
    alone_seconds = sum(outcome[("alone", master)][2] for master in drawn)

    # Comparison window by window: a violation is new unless a reference
    # window has the same rule on the same box, or it is a cell's own
    final_layout = layouts["final"]
    final_top = final_layout.top_cells()[0]
    tolerance = round(0.001 / dbu)
    kit_alike = {}

    def own_marks(instance, rule, mark, count, unused):
        """How many of count marks the instance's master alone has, and why the rest are new."""
        label = instance.label()
        if instance.master not in drawn:
            return 0, f"in {label}, a master without a layout in the cell GDS files"
        if not placed(final_layout, final_top, instance):
            return 0, f"in {label}, which the final GDS does not hold at the DEF's place"
        if instance.master not in kit_alike:
            kit_alike[instance.master] = final_layout.has_cell(instance.master) and same_cell(
                final_layout, final_layout.cell(instance.master), kit, kit.cell(instance.master))
        if not kit_alike[instance.master]:
            return 0, f"in {label}, whose layout in the final GDS differs from the cell GDS files"
        if instance.name not in unused:
            unused[instance.name] = [(alone_rule, db.Box(*alone_box).transformed(instance.trans))
                                     for alone_rule, alone_box in outcome[("alone", instance.master)][0]]
        remaining = unused[instance.name]
        owned = 0
        while owned < count:
            match = next((index for index, (alone_rule, alone_box) in enumerate(remaining)
                          if alone_rule == rule and all(abs(a - b) <= tolerance for a, b in zip(
                              (alone_box.left, alone_box.bottom, alone_box.right, alone_box.top),
                              (mark.left, mark.bottom, mark.right, mark.top)))), None)
            if match is None:
                break
            remaining.pop(match)
            owned += 1
        if owned:
            return owned, f"in {label}, whose master alone has {owned} of the {count}"
        return 0, f"in {label}, whose master alone has no {rule} there"

    # Marks and the placed cells they touch
    indexes = {}

    def touching_cells(window, mark):
        if window not in indexes:
            indexes[window] = BoxIndex([instance.outline for instance in instances[window]],
                                       boxes[windows.index(window)])
        return [instances[window][number] for number in indexes[window].touching(mark)]

    # Without a reference the bar is the set of classes that the same clips
    # show on windows that sign-off's own draw passed. Those are stock classes
    # or the clip's own, such as latch-up marks of a clip that holds no tap.
    # A mark of any other class fails unless it is a kit cell's own.
    if not references:
        allowed = set()
        seen = set()
        for window in calibration:
            violations = outcome[(window, "final")][0] or []
            seen |= {rule for rule, box in violations if db.Box(*box).touches(cores[window])}
        allowed = seen | stock_rules
        table = []
        summary = []
        own_table = []
        details = []
        failed = []
        listed_marks = 0
        for window in windows:
            name = f"({window[0]},{window[1]})"
            core = cores[window]
            violations, error, seconds = outcome[(window, "final")]
            errors = [f"{name} final: {error}"] if error else []
            if window in judged:
                errors += [f"{name} {master} alone: {outcome[('alone', master)][1]}"
                           for master in sorted(window_masters[window])
                           if master in drawn and outcome[("alone", master)][1]]
            if errors:
                failed.append(window)
                summary.append(f"{name:<9} {'-':>7} {'-':>7} {'-':>6} {'-':>6}  FAIL      {seconds:.0f}")
                details += errors
                continue
            counts = Counter((rule, box) for rule, box in violations if db.Box(*box).touches(core))
            rules = by_rule(counts)
            if window not in judged:
                summary.append(f"{name:<9} {sum(counts.values()):>7} {'-':>7} {'-':>6} {'-':>6}  sign-off  {seconds:.0f}")
                table += [f"{name:<9} {rule:<24} {rules[rule]:>7} {'-':>7} {'-':>6} {'-':>6}" for rule in sorted(rules)]
                continue

            beyond = Counter()
            own = Counter()
            own_rules = Counter()
            reasons = {}
            unused = {}
            for (rule, box), count in sorted(counts.items()):
                if rule in allowed:
                    continue
                mark = db.Box(*box)
                touching = touching_cells(window, mark)
                owned = 0
                if not touching:
                    reason = "in no placed cell"
                elif len(touching) > 1:
                    reason = f"touches {len(touching)} cells: " \
                        + ", ".join(instance.label() for instance in touching[:3]) + (", ..." if len(touching) > 3 else "")
                elif not mark.inside(touching[0].outline):
                    reason = f"over the edge of {touching[0].label()}"
                else:
                    owned, reason = own_marks(touching[0], rule, mark, count, unused)
                if owned:
                    own[(touching[0].master, rule)] += owned
                    own_rules[rule] += owned
                if count > owned:
                    beyond[(rule, box)] = count - owned
                    reasons[(rule, box)] = reason
            listed = sum(count for (rule, _), count in counts.items() if rule in allowed)
            listed_marks += listed
            if beyond:
                failed.append(window)
            summary.append(f"{name:<9} {sum(counts.values()):>7} {listed:>7} {sum(own.values()):>6} "
                           f"{sum(beyond.values()):>6}  {'FAIL' if beyond else 'PASS':<8}  {seconds:.0f}")
            beyond_rules = by_rule(beyond)
            for rule in sorted(rules):
                table.append(f"{name:<9} {rule:<24} {rules[rule]:>7} {rules[rule] if rule in allowed else 0:>7} "
                             f"{own_rules[rule]:>6} {beyond_rules[rule]:>6}")
            for (master, rule), count in sorted(own.items()):
                own_table.append(f"{name:<9} {master:<24} {rule:<24} {count:>6}")
            for (rule, box), count in sorted(beyond.items()):
                corners = ",".join(f"{value * dbu:.4f}" for value in box)
                details.append(f"{name} {rule} ({corners})" + (f" x{count}" if count > 1 else "")
                               + f", a class beyond sign-off's windows', fails, {reasons[(rule, box)]}")

        judged_failed = [window for window in failed if window in judged]
        lines = [f"windows: {len(judged)} judged, {len(judged_failed)} with a mark of a class beyond sign-off's "
                 f"windows' or without a result",
                 f"sign-off's windows: {len(calibration)} run for the bar, "
                 f"{len(failed) - len(judged_failed)} without a result"
                 + ("" if calibration else ", so every mark that is not a kit cell's own fails"),
                 f"classes in sign-off's windows: {', '.join(sorted(seen)) or 'none'}",
                 f"classes that sign-off names as stock in {', '.join(args.stock_markers) or 'no file'}: "
                 f"{', '.join(sorted(stock_rules)) or 'none'}",
                 f"marks of those classes in the judged windows: {listed_marks}, counted by rule below",
                 f"deck: {args.deck}",
                 f"final: {args.gds}",
                 "reference: none" + (f", the bar is taken from the windows in {args.calibration}"
                                      if calibration else ""),
                 f"grid: {grid.columns} x {grid.rows} windows on the die of {args.def_file}, "
                 f"{grid.step_x / grid.units:.3f} x {grid.step_y / grid.units:.3f} um each",
                 f"halo: {args.halo:.3f} um, and a violation counts when it touches the window itself",
                 f"cells: {sum(len(instances[window]) for window in judged)} placed cells around the judged windows, "
                 f"{len(masters)} masters in them, {len(drawn)} drawn alone from {', '.join(args.cell_gds)}"
                 + (f", without a layout there: {', '.join(sorted(set(masters) - set(drawn)))}"
                    if len(drawn) < len(masters) else ""),
                 f"time: {time.time() - started:.0f} s ({clip_seconds:.0f} s reading and clipping, "
                 f"{prepare_seconds - clip_seconds:.0f} s reading the placed cells and drawing the masters, "
                 f"{alone_seconds:.0f} s of deck runs on the masters alone), {args.threads} threads",
                 "",
                 f"{'window':<9} {'marks':>7} {'listed':>7} {'own':>6} {'fails':>6}  verdict   deck s"]
        lines += summary
        lines += ["", f"{'window':<9} {'rule':<24} {'marks':>7} {'listed':>7} {'own':>6} {'fails':>6}"]
        lines += table or ["(none)"]
        lines += ["", "cells' own violations, inside one placed cell and the same on its master alone:",
                  f"{'window':<9} {'master':<24} {'rule':<24} {'count':>6}"] + (own_table or ["(none)"])
        lines += ["", "failing violations and errors:"] + (details or ["(none)"])
        lines.append("WINDOW DRC FAIL" if failed else "WINDOW DRC PASS")
        with open(report_path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines[:lines.index("") + 1]))
        print(lines[-1])
        sys.exit(1 if failed else 0)

    # Sign-off's bar for this kit is no class of error beyond a stock block's, so
    # a new mark of a rule that the reference windows show too is listed but
    # passes, and a new mark of any other rule fails
    stock = set()
    for window in windows:
        for role in references:
            violations = outcome[(window, role)][0] or []
            stock |= {rule for rule, box in violations if db.Box(*box).touches(cores[window])}

    table = []
    summary = []
    own_table = []
    details = []
    failed = []
    stock_marks = 0
    for window in windows:
        name = f"({window[0]},{window[1]})"
        core = cores[window]
        runs = {role: outcome[(window, role)] for role in ["final"] + references}
        seconds = " / ".join(f"{result[2]:.0f}" for result in runs.values())
        errors = [f"{name} {role}: {result[1]}" for role, result in runs.items() if result[1]]
        errors += [f"{name} {master} alone: {outcome[('alone', master)][1]}"
                   for master in sorted(window_masters[window]) if master in drawn and outcome[("alone", master)][1]]
        if errors:
            failed.append(window)
            summary.append(f"{name:<9} {'-':>7} {'-':>10} {'-':>6} {'-':>6}  FAIL     {seconds}")
            details += errors
            continue
        final = runs["final"][0]
        final_counts = Counter((rule, box) for rule, box in final if db.Box(*box).touches(core))
        # With several references, a violation is known when any of them has it
        reference_counts = Counter()
        for role in references:
            reference_counts |= Counter((rule, box) for rule, box in runs[role][0] if db.Box(*box).touches(core))
        unknown = final_counts - reference_counts

        # A cell's own violation lies inside one placed cell, touches no
        # other, and its master alone has the same rule on the same box
        new = Counter()
        own = Counter()
        own_rules = Counter()
        reasons = {}
        unused = {}
        for (rule, box), count in sorted(unknown.items()):
            mark = db.Box(*box)
            touching = touching_cells(window, mark)
            owned = 0
            if not touching:
                reason = "in no placed cell"
            elif len(touching) > 1:
                reason = f"touches {len(touching)} cells: " + ", ".join(instance.label() for instance in touching[:3]) \
                    + (", ..." if len(touching) > 3 else "")
            elif not mark.inside(touching[0].outline):
                reason = f"over the edge of {touching[0].label()}"
            else:
                owned, reason = own_marks(touching[0], rule, mark, count, unused)
            if owned:
                own[(touching[0].master, rule)] += owned
                own_rules[rule] += owned
            if count > owned:
                new[(rule, box)] = count - owned
                reasons[(rule, box)] = reason
        beyond = {key: count for key, count in new.items() if key[0] not in stock}
        stock_marks += sum(new.values()) - sum(beyond.values())
        if beyond:
            failed.append(window)
        summary.append(f"{name:<9} {sum(final_counts.values()):>7} {sum(reference_counts.values()):>10} "
                       f"{sum(new.values()):>6} {sum(own.values()):>6}  {'FAIL' if beyond else 'PASS':<7}  {seconds}")

        final_rules, reference_rules, new_rules = by_rule(final_counts), by_rule(reference_counts), by_rule(new)
        for rule in sorted(set(final_rules) | set(reference_rules)):
            table.append(f"{name:<9} {rule:<24} {final_rules[rule]:>7} {reference_rules[rule]:>10} "
                         f"{new_rules[rule]:>6} {own_rules[rule]:>6}")
        for (master, rule), count in sorted(own.items()):
            own_table.append(f"{name:<9} {master:<24} {rule:<24} {count:>6}")
        for (rule, box), count in sorted(new.items()):
            corners = ",".join(f"{value * dbu:.4f}" for value in box)
            seen = "a class the reference windows have, listed" if rule in stock else "a class beyond the reference's, fails"
            details.append(f"{name} {rule} ({corners})" + (f" x{count}" if count > 1 else "")
                           + f", {seen}, {reasons[(rule, box)]}")

    lines = [f"windows: {len(windows)}, {len(failed)} with a violation of a class beyond the reference's or without a result",
             f"classes in the reference windows: {', '.join(sorted(stock)) or 'none'}",
             f"new marks of those classes: {stock_marks}, listed below",
             f"deck: {args.deck}",
             f"final: {args.gds}",
             f"reference: {', '.join(args.reference)}",
             f"grid: {grid.columns} x {grid.rows} windows on the die of {args.def_file}, "
             f"{grid.step_x / grid.units:.3f} x {grid.step_y / grid.units:.3f} um each",
             f"halo: {args.halo:.3f} um, and a violation counts when it touches the window itself",
             f"cells: {sum(len(instances[window]) for window in windows)} placed cells around the windows, "
             f"{len(masters)} masters in them, {len(drawn)} drawn alone from {', '.join(args.cell_gds)}"
             + (f", without a layout there: {', '.join(sorted(set(masters) - set(drawn)))}"
                if len(drawn) < len(masters) else ""),
             f"time: {time.time() - started:.0f} s ({clip_seconds:.0f} s reading and clipping, "
             f"{prepare_seconds - clip_seconds:.0f} s reading the placed cells and drawing the masters, "
             f"{alone_seconds:.0f} s of deck runs on the masters alone), {args.threads} threads",
             "",
             f"{'window':<9} {'final':>7} {'reference':>10} {'new':>6} {'own':>6}  verdict  deck s final / reference"
             + ("s" if len(references) > 1 else "")]
    lines += summary
    lines += ["", f"{'window':<9} {'rule':<24} {'final':>7} {'reference':>10} {'new':>6} {'own':>6}"]
    lines += table or ["(none)"]
    lines += ["", "cells' own violations, inside one placed cell and the same on its master alone:",
              f"{'window':<9} {'master':<24} {'rule':<24} {'count':>6}"] + (own_table or ["(none)"])
    lines += ["", "new violations and errors:"] + (details or ["(none)"])
    lines.append("WINDOW DRC FAIL" if failed else "WINDOW DRC PASS")
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
