# Copy of the RTL folder with one mutation from the description applied
import argparse
import os
import shutil
import sys
import tomllib


class MutationError(Exception):
    pass


def load(path):
    with open(path, "rb") as stream:
        mutants = tomllib.load(stream).get("mutant", [])
    if not mutants:
        raise MutationError(f"{path}: no mutations")
    names = [mutant.get("name") for mutant in mutants]
    for mutant in mutants:
        for key in ("name", "file", "find", "replace", "method"):
            if key not in mutant:
                raise MutationError(f"{path}: a mutation without {key}")
        if names.count(mutant["name"]) != 1:
            raise MutationError(f"{path}: {names.count(mutant['name'])} mutations named {mutant['name']}")
        if mutant["find"] == mutant["replace"]:
            raise MutationError(f"{mutant['name']}: the replacement changes nothing")
    return mutants


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise MutationError(f"{where} holds the text to change {count} times, wanted once: {old!r}")
    start = text.index(old) + len(old) - len(old.lstrip("\n"))
    return text.replace(old, new), text[:start].count("\n") + 1


def make_copy(mutant, rtl, out):
    """Copies rtl to out with the mutation applied; returns the changed file and its line."""
    source = os.path.join(rtl, os.path.relpath(mutant["file"], "rtl"))
    if not os.path.isfile(source):
        raise MutationError(f"{mutant['name']}: no file {source}")
    text, line = replace_once(open(source).read(), mutant["find"], mutant["replace"], f"{mutant['name']}: {source}")

    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    target = os.path.join(out, os.path.relpath(source, rtl))
    with open(target, "w") as stream:
        stream.write(text)

    changed = [name for name in sorted(os.listdir(rtl))
               if open(os.path.join(rtl, name)).read() != open(os.path.join(out, name)).read()]
    if changed != [os.path.basename(source)]:
        raise MutationError(f"{mutant['name']}: the copy differs in {changed}")
    return target, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", default="checks/mutants.toml", help="the mutations")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", help="folder for the copy, replaced if it exists")
    parser.add_argument("--list", action="store_true", help="print each mutation's name and method")
    parser.add_argument("name", nargs="?")
    args = parser.parse_args()

    try:
        mutants = load(args.mutants)
        if args.list:
            for mutant in mutants:
                print(mutant["name"], mutant["method"])
            return 0
        chosen = [mutant for mutant in mutants if mutant["name"] == args.name]
        if not chosen or not args.out:
            raise MutationError("give a mutation's name from the description and --out")
        target, line = make_copy(chosen[0], args.rtl, args.out)
    except (MutationError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"{args.name}: {target} changed at line {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
