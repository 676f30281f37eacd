# Kills and proofs of the mutants in a description
import argparse
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutant_copy  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--mutants", default="checks/mutants.toml")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", default="build/mutants")
parser.add_argument("--sim", required=True,
                    help="four-state simulator run with {files}, {top}, {seed} and {plusargs} to fill in")
parser.add_argument("--sim-param", required=True, help="its parameter option, with {value} for FFT_PAR")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--sby", default="sby")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seeds", default="1,2")
parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
parser.add_argument("--only", help="one mutation by name")
args = parser.parse_args()

seeds = [int(seed) for seed in args.seeds.split(",")]
lines = []


def report(line):
    print(line, flush=True)
    lines.append(line)


def run(command, log, cwd=None):
    """Runs command into log; returns the exit code, or None after the time limit."""
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def bench_result(code, log):
    """pass, fail, or None where the run was cut off or never printed its result"""
    if code is None:
        return None
    ends = [line.strip() for line in open(log, errors="replace") if line.startswith("BENCH ")]
    if not ends:
        return None
    if ends[-1] == "BENCH PASS":
        return "pass" if code == 0 else None
    return "fail" if ends[-1].startswith("BENCH FAIL") else None


def rtl_folder(mutant):
    return mutant.get("rtl", args.rtl)


def file_list(mutant, rtl, path):
    with open(path, "w") as stream:
        for entry in mutant["files"]:
            if entry.startswith("rtl/"):
                entry = os.path.join(rtl, os.path.relpath(entry, "rtl"))
            stream.write(entry + "\n")
        if "force_low" in mutant:
            stream.write(force_file(mutant, os.path.dirname(path)) + "\n")


# Inputs that a bench leaves unconnected float in the four-state simulator and start random in Verilator, so a
# module bound into the bench holds the named ones low from the start
def force_file(mutant, folder):
    path = os.path.join(folder, "force_low.sv")
    with open(path, "w") as stream:
        stream.write("module mutant_force_low;\n\n  initial begin\n")
        for signal in mutant["force_low"]:
            stream.write(f"    force {mutant['top']}.{signal} = '0;\n")
        stream.write("  end\n\nendmodule\n\n")
        stream.write(f"bind {mutant['top']} mutant_force_low u_mutant_force_low ();\n")
    return path


# A unit mutant is killed when its bench passes on the RTL and fails on the copy in every run; a bench that
# ends without its result line counts as neither
def unit(mutant, folder, copy):
    killed = True
    for parallelism in mutant.get("parallelism") or [None]:
        suffix = f"_p{parallelism}" if parallelism else ""
        label = f"FFT_PAR={parallelism} " if parallelism else ""
        for design, rtl in (("rtl", rtl_folder(mutant)), ("mutated", copy)):
            files = os.path.join(folder, f"{design}.f")
            file_list(mutant, rtl, files)
            wanted = "pass" if design == "rtl" else "fail"

            # Four-state simulator
            for seed in seeds:
                plusargs = args.sim_param.format(value=parallelism) if parallelism else ""
                command = shlex.split(args.sim.format(files=files, top=mutant["top"], seed=seed, plusargs=plusargs))
                log = os.path.join(folder, f"sim_{design}{suffix}_{seed}.log")
                code, seconds = run(command, log)
                result = bench_result(code, log)
                killed &= verdict(mutant, f"{label}four-state seed {seed} on the {design}", result, wanted,
                                  seconds, log)

            # Verilator, two states from a random start
            build = os.path.join(folder, f"verilator_{design}{suffix}")
            command = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--x-assign", "unique",
                       "--x-initial", "unique", "-f", files, "--top-module", mutant["top"], "-Mdir", build, "-o",
                       "sim"]
            if parallelism:
                command.insert(1, f"-GFFT_PAR={parallelism}")
            code, seconds = run(command, build + ".log")
            if code != 0:
                killed &= verdict(mutant, f"{label}Verilator build of the {design}", None, wanted, seconds,
                                  build + ".log")
                continue
            for seed in seeds:
                log = os.path.join(folder, f"verilator_{design}{suffix}_{seed}.log")
                code, seconds = run([os.path.join(build, "sim"), "+verilator+rand+reset+2",
                                     f"+verilator+seed+{seed}"], log)
                result = bench_result(code, log)
                killed &= verdict(mutant, f"{label}Verilator seed {seed} on the {design}", result, wanted,
                                  seconds, log)
    return killed


def verdict(mutant, what, result, wanted, seconds, log):
    if result == wanted:
        report(f"  ok    {mutant['name']}: {mutant['top']} {what}: bench {result} ({seconds:.1f} s)")
        return True
    if result is None:
        report(f"  FAIL  {mutant['name']}: {mutant['top']} {what}: no bench result ({seconds:.1f} s), see {log}")
    elif wanted == "pass":
        report(f"  FAIL  {mutant['name']}: {mutant['top']} {what}: bench fails on the RTL, see {log}")
    else:
        report(f"  FAIL  {mutant['name']}: {mutant['top']} {what}: bench passes, the mutant survives, see {log}")
    return False


# A proof mutant holds when the check, added to its copy, is proved at every parallelism, and the same check
# holds on the unmutated RTL. A failed, cut-off or broken proof fails. The check and what the description drops
# go into check_in, one of the files (the mutated file unless named), so that a harness can hold the check.
def proof(mutant, folder, copy):
    for key in ("check", "files", "top"):
        if key not in mutant:
            raise mutant_copy.MutationError(f"{mutant['name']}: a proof without {key}")
    check_in = mutant.get("check_in", mutant["file"])
    if check_in not in mutant["files"]:
        raise mutant_copy.MutationError(f"{mutant['name']}: {check_in} is not among the proof files")

    proved = True
    for design, rtl in (("mutated", copy), ("rtl", rtl_folder(mutant))):
        # The check before the module's end, without what the description drops
        source = os.path.join(rtl, os.path.relpath(check_in, "rtl")) if check_in.startswith("rtl/") else check_in
        text = open(source).read()
        if "drop" in mutant:
            text, _ = mutant_copy.replace_once(text, mutant["drop"], "\n", f"{mutant['name']}: {source}")
        end = text.rfind("endmodule")
        if end < 0:
            raise mutant_copy.MutationError(f"{mutant['name']}: no endmodule in {source}")
        text = text[:end] + mutant["check"].lstrip("\n") + "\n" + text[end:]
        checked = os.path.join(folder, f"checked_{design}")
        os.makedirs(checked, exist_ok=True)
        with open(os.path.join(checked, os.path.basename(source)), "w") as stream:
            stream.write(text)

        sources = []
        for entry in mutant["files"]:
            if entry == check_in:
                sources.append(os.path.join(checked, os.path.basename(source)))
            elif entry.startswith("rtl/"):
                sources.append(os.path.join(rtl, os.path.relpath(entry, "rtl")))
            else:
                sources.append(entry)
        boxes = mutant.get("boxes", [])
        names = [os.path.basename(path) for path in sources + boxes]
        if len(set(names)) != len(names):
            raise mutant_copy.MutationError(f"{mutant['name']}: two proof files of one name in {names}")

        for parallelism in mutant.get("parallelism") or [None]:
            name = f"proof_{design}_p{parallelism}" if parallelism else f"proof_{design}"
            parameter = f" -G FFT_PAR={parallelism}" if parallelism else ""
            job = os.path.join(folder, name + ".sby")
            with open(job, "w") as stream:
                stream.write("[options]\nmode prove\n")
                # Derived and gated clocks need each clock as a signal
                if mutant.get("multiclock"):
                    stream.write("multiclock on\n")
                stream.write("\n[engines]\nabc pdr\n\n[script]\n")
                for box in boxes:
                    stream.write(f"read_verilog -lib {os.path.basename(box)}\n")
                stream.write(f"read_slang --top {mutant['top']}{parameter} "
                             + " ".join(os.path.basename(path) for path in sources) + "\n")
                stream.write(f"prep -top {mutant['top']}\n")
                # The clock conversion would leave the x bits of shifts and tables, so the words are mapped
                # to gates before undefined bits are made free
                if mutant.get("multiclock"):
                    stream.write("memory_map\nopt_clean\ntechmap\nopt -fast\n")
                # Macros are cut: their read data is free in every cycle
                stream.write("cutpoint -blackbox\nsetundef -anyseq -undriven\n\n[files]\n")
                for path in sources + boxes:
                    stream.write(os.path.abspath(path) + "\n")
            log = os.path.join(folder, name + ".log")
            code, seconds = run([args.sby, "-f", "-d", name, os.path.basename(job)], log, cwd=folder)
            done = [line for line in open(log, errors="replace") if " DONE (" in line]
            label = f"FFT_PAR={parallelism} " if parallelism else ""
            where = "the mutated copy" if design == "mutated" else "the RTL"
            if code == 0 and done and "DONE (PASS" in done[-1]:
                report(f"  ok    {mutant['name']}: {label}check proved from reset on {where} ({seconds:.1f} s)")
            elif done and "DONE (FAIL" in done[-1]:
                report(f"  FAIL  {mutant['name']}: {label}check fails on {where} ({seconds:.1f} s), see {log}")
                proved = False
            else:
                report(f"  FAIL  {mutant['name']}: {label}no proof on {where} ({seconds:.1f} s), see {log}")
                proved = False
    return proved


try:
    mutants = mutant_copy.load(args.mutants)
except (mutant_copy.MutationError, OSError) as error:
    print(f"FAIL  {error}")
    sys.exit(1)
if args.only:
    mutants = [mutant for mutant in mutants if mutant["name"] == args.only]
    if not mutants:
        print(f"FAIL  no mutation named {args.only}")
        sys.exit(1)

failed = []
for mutant in mutants:
    folder = os.path.join(args.out, mutant["name"])
    start = time.time()
    try:
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "rtl")
        target, line = mutant_copy.make_copy(mutant, rtl_folder(mutant), copy)
        report(f"{mutant['name']}: {mutant['method']}, {target} line {line}")
        if mutant["method"] == "unit":
            good = unit(mutant, folder, copy)
        elif mutant["method"] == "proof":
            good = proof(mutant, folder, copy)
        else:
            raise mutant_copy.MutationError(f"{mutant['name']}: no method {mutant['method']}")
    except (mutant_copy.MutationError, OSError, KeyError) as error:
        report(f"  FAIL  {error}")
        good = False
    word = {"unit": "killed", "proof": "proved"}.get(mutant["method"], "checked")
    report(f"{'PASS' if good else 'FAIL'}  {mutant['name']}: {word if good else 'not ' + word} "
           f"in {time.time() - start:.0f} s")
    if not good:
        failed.append(mutant["name"])

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "summary.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
if failed:
    print(f"MUTANTS FAIL: {', '.join(failed)}")
    sys.exit(1)
print(f"MUTANTS PASS: {len(mutants)} of {len(mutants)}")
