"""Exhaustive check of the FFT store layout, access orders and twiddle addressing."""
import argparse
import random
import sys
from collections import Counter

import numpy

from fft_layout import (BAD_PASS0_LAYOUT, PASS0_LAYOUT, PASS1_LAYOUT, access_twiddles, butterfly_legs,
                        cycle_butterflies, load_words, output_words, pass_accesses, read_layout)
from pnc_model import FFT_SIZE, TWIDDLES, bin_position, twiddle_direct, twiddle_lookup


class Checker:
    def __init__(self, verbose):
        self.verbose = verbose
        self.results = {}

    def expect(self, name, condition, detail=""):
        failures, first = self.results.get(name, (0, ""))
        if not condition:
            failures += 1
            first = first or detail
        self.results[name] = (failures, first)

    def report(self):
        for name, (failures, first) in self.results.items():
            if failures:
                print(f"FAIL  {name}  ({failures}x, first {first})")
            elif self.verbose:
                print(f"pass  {name}")
        failed = sum(1 for failures, _ in self.results.values() if failures)
        return len(self.results) - failed, failed


def distinct(values):
    return len(set(values)) == len(values)


def true_exponent(s, base, k):
    return k * (base % (FFT_SIZE // 4 ** (s + 1))) * 4 ** s % FFT_SIZE


def butterfly_float(s, legs, values, twiddles):
    a = [values[n] for n in legs]
    if s == 5:
        return [a[0] + a[1], a[0] - a[1]]
    y = [sum(a[d] * (1, -1j, -1, 1j)[k * d % 4] for d in range(4)) for k in range(4)]
    return [y[0]] + [y[k] * twiddles[k - 1] for k in (1, 2, 3)]


def check_store(parallelism, pass0_layout, own_exponent, checker, data):
    tag = f"P={parallelism}"
    memory = {"A": {}, "B": {}}

    # Layouts
    for layout in (pass0_layout, PASS1_LAYOUT):
        places = [layout.place(n) for n in layout.words()]
        checker.expect(f"{tag} {layout.name} layout is one to one",
                       distinct(places) and all(b in range(4) and a in range(256) for b, a in places))

    # Load and interpolator states
    words = load_words()
    per_beat = parallelism // 2
    states = ([], [])
    for start in range(0, len(words), per_beat):
        beat = words[start:start + per_beat]
        checker.expect(f"{tag} load beat in distinct banks", distinct([pass0_layout.bank(n) for n in beat]),
                       f"words {beat}")
        for state, offset in ((0, 0), (1, 256)):
            samples = [n + offset for n in beat]
            checker.expect(f"{tag} interpolator beat is one run in one segment",
                           samples == list(range(samples[0], samples[0] + per_beat))
                           and len({n >> 5 for n in samples}) == 1, f"samples {samples}")
            states[state].extend(samples)
        for n in beat:
            memory["A"][pass0_layout.place(n)] = ((n, n + 256), (data[n], data[n + 256]))
    for state, offset in ((0, 0), (1, 256)):
        sequence = states[state]
        jumps = [b for a, b in zip(sequence, sequence[1:]) if b != a + 1]
        checker.expect(f"{tag} interpolator state {state} order and reloads",
                       sequence == [n for n in range(FFT_SIZE) if n & 256 == offset]
                       and jumps == [offset + 512, offset + 1024, offset + 1536], f"jumps {jumps}")
    checker.expect(f"{tag} load covers each sample once", sorted(states[0] + states[1]) == list(range(FFT_SIZE)))

    # Passes
    current, other = "A", "B"
    for s in range(6):
        read, write = read_layout(s, pass0_layout), PASS1_LAYOUT
        reads, writes = Counter(), Counter()
        for words, butterflies in pass_accesses(s):
            places = [read.place(n) for n in words]
            checker.expect(f"{tag} pass {s} read banks distinct", distinct([b for b, _ in places]), f"words {words}")
            values = {}
            for n, place in zip(words, places):
                tags, pair = memory[current].get(place, (None, (None, None)))
                checker.expect(f"{tag} pass {s} reads the layout the previous step wrote", tags == read.samples(n),
                               f"word {n} at {place} holds {tags}")
                for sample, value in zip(read.samples(n), pair):
                    values[sample] = value
                    reads[sample] += 1
            legs = [butterfly_legs(s, b) for b in butterflies]
            checker.expect(f"{tag} pass {s} access holds whole butterflies",
                           sorted(n for group in legs for n in group) == sorted(values), f"words {words}")

            # Cycles
            for group in cycle_butterflies(s, butterflies, parallelism):
                samples = [n for b in group for n in butterfly_legs(s, b)]
                banks = Counter(read.bank(read.word(n)) for n in samples)
                limit = 1 if parallelism == 4 else 2
                checker.expect(f"{tag} pass {s} cycle takes at most {limit} sample(s) per bank",
                               max(banks.values()) <= limit, f"butterflies {group}")

            # Twiddles
            leg_twiddles = {b: [] for b in butterflies}
            if s < 5:
                for k in (1, 2, 3):
                    addresses = access_twiddles(s, butterflies, k, own_exponent)
                    checker.expect(f"{tag} pass {s} both butterflies in one twiddle word",
                                   addresses[0][0] == addresses[1][0], f"butterflies {butterflies} leg {k}")
                    for b, address in zip(butterflies, addresses):
                        value = twiddle_lookup(*address, TWIDDLES)
                        checker.expect(f"{tag} pass {s} twiddle equals W^x",
                                       value == twiddle_direct(true_exponent(s, b, k)),
                                       f"butterfly {b} leg {k}: {address} for x = {true_exponent(s, b, k)}")
                        leg_twiddles[b].append(complex(*value) / 32767)

            # Butterflies and writes
            outputs = {}
            for b in butterflies:
                legs = butterfly_legs(s, b)
                outputs.update(zip(legs, butterfly_float(s, legs, values, leg_twiddles[b])))
            out_words = sorted({write.word(n) for n in outputs})
            checker.expect(f"{tag} pass {s} writes four whole words",
                           len(out_words) == 4 and all(set(write.samples(n)) <= set(outputs) for n in out_words),
                           f"outputs {sorted(outputs)}")
            checker.expect(f"{tag} pass {s} write banks distinct", distinct([write.bank(n) for n in out_words]),
                           f"words {out_words}")
            for n in out_words:
                memory[other][write.place(n)] = (write.samples(n), tuple(outputs.get(i) for i in write.samples(n)))
                writes.update(write.samples(n))
        checker.expect(f"{tag} pass {s} reads each sample once",
                       sorted(reads) == list(range(FFT_SIZE)) and set(reads.values()) == {1})
        checker.expect(f"{tag} pass {s} writes each sample once",
                       sorted(writes) == list(range(FFT_SIZE)) and set(writes.values()) == {1})
        current, other = other, current
    checker.expect(f"{tag} result ends in the loaded set", current == "A")

    # Output
    bins = [0] * FFT_SIZE
    word_reads = Counter()
    for pair in range(FFT_SIZE // 4):
        words = output_words(pair)
        checker.expect(f"{tag} two bank reads serve two beats",
                       len(words) == 2 and distinct([PASS1_LAYOUT.bank(n) for n in words]), f"beat pair {pair}")
        word_reads.update(words)
        for k in range(4 * pair, 4 * pair + 4):
            place = PASS1_LAYOUT.place(PASS1_LAYOUT.word(bin_position(k)))
            tags, pair_values = memory[current][place]
            bins[k] = pair_values[tags.index(bin_position(k))]
    for b in range(FFT_SIZE // 2):
        banks = [PASS1_LAYOUT.bank(PASS1_LAYOUT.word(bin_position(k))) for k in (2 * b, 2 * b + 1)]
        checker.expect(f"{tag} beat words in distinct banks", distinct(banks), f"beat {b}")
    checker.expect(f"{tag} output reads each word once",
                   len(word_reads) == FFT_SIZE // 2 and set(word_reads.values()) == {1})

    reference = numpy.fft.fft(numpy.array(data))
    error = numpy.max(numpy.abs(numpy.array(bins) - reference)) / numpy.sqrt(numpy.mean(numpy.abs(reference) ** 2))
    checker.expect(f"{tag} transform through the store equals the DFT", error < 1e-3, f"error {error:.3g} of rms")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parallelism", type=int, choices=(4, 8), action="append")
    parser.add_argument("--bad-bank-map", action="store_true", help="pass-0 bank from n[10:9] alone")
    parser.add_argument("--bad-twiddle-rule", action="store_true",
                        help="second butterfly's twiddle at a fixed offset from the first")
    parser.add_argument("--verbose", action="store_true", help="list passing checks too")
    args = parser.parse_args()

    generator = random.Random(2048)
    data = [complex(generator.uniform(-1, 1), generator.uniform(-1, 1)) for _ in range(FFT_SIZE)]
    checker = Checker(args.verbose)
    for parallelism in args.parallelism or (4, 8):
        check_store(parallelism, BAD_PASS0_LAYOUT if args.bad_bank_map else PASS0_LAYOUT,
                    not args.bad_twiddle_rule, checker, data)
    passed, failed = checker.report()
    print(f"check_layout: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
