#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's, endpoint by endpoint, per mode and corner."""

import argparse
import math
import os
import sys

SCENES = {
    "slow": ("func", "SS"),
    "fast": ("func", "FF"),
    "shift_slow": ("shift", "SS"),
    "shift_fast": ("shift", "FF"),
}
FLOW_HEADER = ["scene", "endpoint", "slack_ps"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: not a finite number: {text!r}")
    return value


def read_flow(path):
    if not os.path.isfile(path):
        raise InputError(f"missing flow table {path}")
    slacks = {scene: {} for scene in SCENES}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != FLOW_HEADER:
        raise InputError(f"{path}:1: expected the header {' '.join(FLOW_HEADER)}")
    for line_number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{where}: expected 3 fields, found {len(fields)}: {line!r}")
        scene, endpoint, slack = fields
        if scene not in SCENES:
            raise InputError(f"{where}: unknown scene {scene!r}")
        if not endpoint or endpoint in slacks[scene]:
            raise InputError(f"{where}: empty or repeated endpoint {endpoint!r}")
        slacks[scene][endpoint] = number(slack, where)
    return slacks


# Sign-off's rows: slack, side, check role, port flag, slack in ns, endpoint, startpoint
def read_signoff(path):
    if not os.path.isfile(path):
        raise InputError(f"missing sign-off table {path}")
    slacks = {}
    worst = None
    ended = False
    with open(path) as table:
        for line_number, line in enumerate(table, start=1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] == "worst" and len(fields) > 1 and fields[1] == "min":
                if len(fields) != 3:
                    raise InputError(f"{where}: cannot read the worst hold slack: {line.strip()!r}")
                worst = 1000 * number(fields[2], where)
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) != 7 or fields[3] not in ("0", "1") or not fields[5]:
                raise InputError(f"{where}: cannot read the hold slack row {line.strip()!r}")
            slack = 1000 * number(fields[4], where)
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not ended:
        raise InputError(f"{path}: no closing 'end' row, so the table is cut short")
    if not slacks:
        raise InputError(f"{path}: no hold slack rows")
    if worst is None:
        raise InputError(f"{path}: no worst hold slack row")
    # The summary row must agree with the rows read, or some were missed
    if abs(worst - min(slacks.values())) > 0.0015:
        raise InputError(f"{path}: worst hold slack {worst:.3f} ps, but the rows read give {min(slacks.values()):.3f} ps")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(flow, signoff, endpoints):
    if not endpoints:
        return {"count": 0}
    differences = sorted((flow[name] - signoff[name], name) for name in endpoints)
    values = [difference for difference, _ in differences]
    return {
        "count": len(values),
        "low": differences[0],
        "high": differences[-1],
        "p1": percentile(values, 0.01),
        "p50": percentile(values, 0.50),
        "p99": percentile(values, 0.99),
    }


def spread_line(label, figures):
    if not figures["count"]:
        return f"  {label:<24} no endpoints"
    return (f"  {label:<24} {figures['count']:6d} {figures['low'][0]:8.2f} {figures['p1']:8.2f} "
            f"{figures['p50']:8.2f} {figures['p99']:8.2f} {figures['high'][0]:8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="table of the flow's hold slacks (scene, endpoint, ps)")
    parser.add_argument("--signoff-dir", required=True, help="sign-off's folder of the block")
    parser.add_argument("--window", type=float, default=30.0,
                        help="critical endpoints are within this many ps of the worst slack of either side")
    parser.add_argument("--max-unmatched", type=float, default=0.01,
                        help="largest share of a scene's endpoints found on one side only")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        lines = [f"Hold slack, flow ({args.flow}) less sign-off ({args.signoff_dir}), in ps",
                 f"Critical: endpoints within {args.window:g} ps of the worst slack of the flow or of sign-off",
                 ""]
        header = (f"  {'':<24} {'Count':>6} {'Lowest':>8} {'1%':>8} {'Median':>8} {'99%':>8} {'Highest':>8}")
        failures = []
        for scene, (mode, corner) in SCENES.items():
            signoff = read_signoff(os.path.join(args.signoff_dir, "timing", mode, corner, "sta.tsv"))
            ours = flow[scene]
            if not ours:
                raise InputError(f"{args.flow}: no rows for scene {scene}")
            joined = sorted(set(ours) & set(signoff))
            only_flow = sorted(set(ours) - set(signoff))
            only_signoff = sorted(set(signoff) - set(ours))
            if not joined:
                raise InputError(f"{scene}: no endpoint is in both tables; first flow name {next(iter(ours))!r}, "
                                 f"first sign-off name {next(iter(signoff))!r}")
            unmatched = (len(only_flow) + len(only_signoff)) / (len(joined) + len(only_flow) + len(only_signoff))
            if unmatched > args.max_unmatched:
                failures.append(f"{scene}: {100 * unmatched:.2f}% of endpoints on one side only, more than "
                                f"{100 * args.max_unmatched:g}% (first: "
                                f"{(only_flow or only_signoff)[0]!r})")
            flow_worst = min(ours[name] for name in joined)
            signoff_worst = min(signoff[name] for name in joined)
            critical = [name for name in joined if ours[name] <= flow_worst + args.window
                        or signoff[name] <= signoff_worst + args.window]
            # Output ports have no '/' in their names
            ports = [name for name in joined if "/" not in name]
            everything = spread(ours, signoff, joined)
            near = spread(ours, signoff, critical)
            at_ports = spread(ours, signoff, ports)
            inside = spread(ours, signoff, [name for name in critical if "/" in name])
            lines.append(f"{scene} ({mode} {corner}): {len(joined)} joined, {len(only_flow)} in the flow only, "
                         f"{len(only_signoff)} in sign-off only; worst slack flow {flow_worst:.2f}, "
                         f"sign-off {signoff_worst:.2f}")
            lines.append(header)
            lines.append(spread_line("all endpoints", everything))
            lines.append(spread_line("critical", near))
            lines.append(spread_line("critical, cell pins", inside))
            lines.append(spread_line("output ports", at_ports))
            for label, figures in (("all", everything), ("critical", near)):
                if figures["count"]:
                    for end, word in (("low", "lowest"), ("high", "highest")):
                        difference, name = figures[end]
                        lines.append(f"  {label} {word}: {difference:+.2f} at {name} "
                                     f"(flow {ours[name]:.2f}, sign-off {signoff[name]:.2f})")
            for name in only_flow[:3]:
                lines.append(f"  flow only: {name}")
            for name in only_signoff[:3]:
                lines.append(f"  sign-off only: {name}")
            lines.append("")
    except InputError as error:
        print(f"compare_hold: error: {error}", file=sys.stderr)
        return 1

    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as out:
            out.write(report + "\n")
    if failures:
        for failure in failures:
            print(f"compare_hold: error: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
