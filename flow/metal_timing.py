# Release 1.4's timing against release 1.3's, pin by pin: each scene's worst
# slack, every start pin's worst setup and hold over the scenes, and the paths
# through the changed pins by name. Fails on a negative slack or a start pin
# without timing.
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--paths", required=True, help="the paths through the changed pins, after the fix")
parser.add_argument("--loss", type=float, default=1.0, help="ps; losses above it are listed")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def load(path):
    scenes, pins = {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "scene":
            scenes[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "pin":
            pins[words[1]] = (float(words[2]), float(words[3]))
        else:
            fail(f"unread line in {path}: {line.strip()}")
    if not scenes or not pins:
        fail(f"no timing in {path}")
    return scenes, pins


scenes_before, before = load(args.before)
scenes_after, after = load(args.after)
if set(scenes_before) != set(scenes_after):
    fail(f"scenes differ: {sorted(scenes_before)} and {sorted(scenes_after)}")

lines = ["Worst slack, ps, release 1.3 then 1.4", f"{'Scene':11s} {'Setup':>9s} {'':>9s} {'Hold':>9s} {'':>9s}"]
negative = []
for scene in sorted(scenes_before):
    setup_before, hold_before = scenes_before[scene]
    setup, hold = scenes_after[scene]
    lines.append(f"{scene:11s} {setup_before:9.2f} {setup:9.2f} {hold_before:9.2f} {hold:9.2f}")
    if setup < 0 or hold < 0:
        negative.append(scene)

missing = [pin for pin in before if pin not in after]
losses = []
for pin, (setup_before, hold_before) in before.items():
    if pin not in after:
        continue
    setup, hold = after[pin]
    loss = 0.0
    for old, new in ((setup_before, setup), (hold_before, hold)):
        if abs(old) < 1e20 and abs(new) < 1e20:
            loss = max(loss, old - new)
    losses.append((loss, pin, setup_before, setup, hold_before, hold))
losses.sort(reverse=True)
over = [row for row in losses if row[0] > args.loss]
lines.append("")
lines.append(f"Start pins timed {len(before)}, {len(missing)} without timing after the fix, "
             f"{len(after) - len(before) + len(missing)} new pins")
lines.append(f"Pins losing more than {args.loss:.1f} ps: {len(over)}, largest {losses[0][0]:.2f} ps at {losses[0][1]}")
lines.append(f"{'Pin':60s} {'Setup':>9s} {'':>9s} {'Hold':>9s} {'':>9s}")
for loss, pin, setup_before, setup, hold_before, hold in over[:40]:
    lines.append(f"{pin:60s} {setup_before:9.1f} {setup:9.1f} {hold_before:9.1f} {hold:9.1f}")
if len(over) > 40:
    lines.append(f"... and {len(over) - 40} more")

lines.append("")
lines.append("Worst path through each changed pin, ps")
worst = {}
for line in open(args.paths):
    words = line.split()
    if len(words) < 4:
        fail(f"unread line in {args.paths}: {line.strip()}")
    if words[3] == "none":
        continue
    key = (words[0], words[2])
    slack = float(words[3])
    if key not in worst or slack < worst[key][0]:
        worst[key] = (slack, words[1], " ".join(words[4:]))
for (pin, side), (slack, scene, path) in sorted(worst.items()):
    lines.append(f"{pin:45s} {'setup' if side == 'max' else 'hold':5s} {slack:9.2f} {scene:10s} {path}")
    if slack < 0:
        negative.append(f"{pin} {side}")

verdict = "PASS"
if missing:
    verdict = "FAIL"
    lines.append(f"FAIL  {len(missing)} start pins lost their timing: {missing[:5]}")
if negative:
    verdict = "FAIL"
    lines.append(f"FAIL  negative slack: {negative}")
lines.append(f"METAL TIMING {verdict}")
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:8] + lines[-3:]))
sys.exit(0 if verdict == "PASS" else 1)
