#!/usr/bin/env python3
"""Writes the front cluster's unit bench cases: stimulus, commands and expected loads."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import front_golden as golden  # noqa: E402

# Bench commands, opcode in [31:27]
END, SEND, WAIT_SENT, EST, WAIT_EST, WAIT, ALLOW, WAIT_LOADS, WAIT_STARTS = range(9)
RESET_CORE, RESET_FE, NCP, WAIT_WORDS = range(9, 13)

# A load holds its slot for about 820 cycles, 200 to 400 stream words at the bench's rates
RELEASE_WORDS = 300
AMBIGUOUS = (120, 560)


class Ambiguous(Exception):
    pass


class Scenario:
    """Builds one bench run and follows the store and estimate queue at the level of the specification."""

    def __init__(self, name, fft_par, seed):
        self.name = name
        self.fft_par = fft_par
        self.rng = random.Random(seed)
        self.stream = []
        self.estimates = []
        self.commands = []
        self.sent = 0
        self.processed = 0
        self.sent_estimates = 0
        # model state
        self.mode = "drop"
        self.count = 0
        self.filling = None
        self.waiting = []
        self.queue = []
        self.pending_loads = []
        self.allowed = False
        self.n_cp = 144
        self.n_cp_long = 272
        self.events = dict(frame=0, overflow=0, estimate_error=0, symbol_drop=0, estimate_drop=0, sat=0)
        self.loads = []
        self.last_start_word = -10 ** 9
        self.tail()

    # Stimulus
    def sample(self, level):
        return (self.rng.randint(-level, level), self.rng.randint(-level, level))

    def coefficients(self, full_scale=False):
        if full_scale:
            return [(32767, 0), (1024, 0), (0, 0), (1024, 0), (0, 0)]
        import cmath
        c0 = cmath.rect(self.rng.uniform(20000, 28000), self.rng.uniform(-3.14159, 3.14159))
        result = [(int(c0.real), int(c0.imag))]
        for _ in range(4):
            result.append((self.rng.randint(-800, 800), self.rng.randint(-800, 800)))
        return result

    def symbol(self, number, kind="ok", length=None, level=20000, gaps=True, full_scale=False):
        """Appends a symbol's words to the stream. kind: ok, early, late, missing."""
        if length is None:
            length = {"ok": 2048, "early": 1001, "late": 2051, "missing": 2048}[kind]
        words = []
        for n in range(length):
            if full_scale:
                value = (self.rng.choice((-30000, 30000)), self.rng.choice((-30000, 30000)))
            else:
                value = self.sample(level)
            last = n == length - 1 and kind != "missing"
            gap = self.rng.choice((0, 0, 0, 0, 1, 2, 3, 7)) if gaps else 0
            words.append(dict(value=value, user=number & 255, last=last, gap=gap))
        start = len(self.stream)
        self.stream.extend(words)
        return start

    def command(self, opcode, argument=0):
        assert 0 <= argument < (1 << 27)
        self.commands.append(opcode << 27 | argument)

    # Commands with their effect on the model
    def tail(self):
        """The end of a symbol, which the store drops after a reset."""
        self.send((0xEE, dict(kind="early", length=5)))

    def send(self, *symbols):
        """symbols: (number, kind) pairs or numbers; queues their words to the sender."""
        first = len(self.stream)
        for item in symbols:
            if isinstance(item, tuple):
                self.symbol(item[0], **item[1])
            else:
                self.symbol(item)
        count = len(self.stream) - first
        self.command(SEND, count)
        self.sent += count
        return first

    def process_to(self, target):
        while self.processed < target:
            self.word(self.stream[self.processed])
            self.processed += 1

    def wait_sent(self):
        self.command(WAIT_SENT)
        self.process_to(self.sent)
        self.release_all()

    def wait_words(self, position):
        assert position <= self.sent
        self.command(WAIT_WORDS, position)
        self.process_to(position)

    def estimate(self, *records):
        for record in records:
            symbol, options = (record, {}) if not isinstance(record, tuple) else record
            coefficients = options.get("coefficients") or self.coefficients(options.get("full_scale", False))
            estimate = dict(symbol=symbol & 255, last=options.get("last", False),
                            long_cp=options.get("long_cp", False), coefficients=coefficients)
            self.estimates.append(estimate)
            self.queue.append(estimate)
            self.pair()
        self.command(EST, len(records))

    def wait_estimates(self):
        self.command(WAIT_EST)

    def wait(self, cycles):
        self.command(WAIT, cycles)
        if cycles >= 2000:
            self.release_all()

    def allow(self, value):
        self.command(ALLOW, int(value))
        self.allowed = value
        self.pair()

    def completed(self):
        return sum(1 for load in self.loads if not load["aborted"])

    def wait_loads(self, count):
        self.command(WAIT_LOADS, count)
        while self.completed() < count and self.processed < self.sent:
            self.word(self.stream[self.processed])
            self.processed += 1
        assert self.completed() >= count, f"{self.name}: the model has fewer loads"
        self.release_all()

    def wait_starts(self, count):
        self.command(WAIT_STARTS, count)
        while len(self.loads) < count and self.processed < self.sent:
            self.word(self.stream[self.processed])
            self.processed += 1
        assert len(self.loads) >= count, f"{self.name}: the model has fewer starts"

    def set_cp(self, n_cp, n_cp_long):
        self.command(NCP, n_cp | n_cp_long << 9)
        self.n_cp = n_cp
        self.n_cp_long = n_cp_long

    def reset_core(self, cycles, abort_load=False):
        self.command(RESET_CORE, cycles)
        if abort_load:
            self.loads[-1]["aborted"] = True
        self.mode = "drop"
        self.filling = None
        self.waiting = []
        self.queue = []
        self.pending_loads = []

    def reset_fe(self, cycles):
        self.command(RESET_FE, cycles)
        self.mode = "drop"
        self.filling = None

    def release_all(self):
        self.pending_loads = []
        self.last_start_word = -10 ** 9

    # Store at the level of the specification
    def word(self, word):
        self.pending_loads = [w for w in self.pending_loads if w > self.processed]
        if self.mode == "drop":
            if word["last"]:
                self.mode = "start"
        elif self.mode == "start":
            for release in self.pending_loads:
                age = self.processed - (release - RELEASE_WORDS)
                if AMBIGUOUS[0] <= age <= AMBIGUOUS[1]:
                    raise Ambiguous(f"{self.name}: sample 0 at word {self.processed} is {age} words after a start")
            if len(self.waiting) + len(self.pending_loads) >= 3:
                self.events["overflow"] += 1
                self.events["symbol_drop"] += 1
                self.mode = "start" if word["last"] else "drop"
            elif word["last"]:
                self.events["frame"] += 1
            else:
                self.filling = dict(number=word["user"], samples=[word["value"]])
                self.count = 1
                self.mode = "fill"
        else:
            index = self.count
            self.filling["samples"].append(word["value"])
            self.count += 1
            if word["last"] and index == 2047:
                self.waiting.append(self.filling)
                self.filling = None
                self.mode = "start"
                self.pair()
            elif word["last"]:
                self.events["frame"] += 1
                self.filling = None
                self.mode = "start"
            elif index == 2047:
                self.events["frame"] += 1
                self.filling = None
                self.mode = "drop"

    def pair(self):
        while self.waiting and self.queue:
            symbol = self.waiting[0]
            estimate = self.queue[0]
            difference = (estimate["symbol"] - symbol["number"]) & 255
            if difference >= 128:
                self.queue.pop(0)
                self.events["estimate_error"] += 1
                self.events["estimate_drop"] += 1
                continue
            if difference > 0:
                self.waiting.pop(0)
                self.events["estimate_error"] += 1
                self.events["symbol_drop"] += 1
                continue
            if not (estimate["last"] or len(self.queue) >= 2):
                return
            if not self.allowed:
                return
            bridge = None
            if not estimate["last"] and self.queue[1]["symbol"] == (symbol["number"] + 1) & 255:
                bridge = self.queue[1]
            long_cp = bridge is not None and bridge["long_cp"]
            length = 32 + (self.n_cp_long if long_cp else self.n_cp)
            self.loads.append(dict(symbol=symbol["number"], samples=symbol["samples"], estimate=estimate,
                                   bridge=bridge, length=length, aborted=False))
            start_word = max(self.processed, self.last_start_word + RELEASE_WORDS)
            self.last_start_word = start_word
            self.pending_loads.append(start_word + RELEASE_WORDS)
            self.waiting.pop(0)
            self.queue.pop(0)

    # Output
    def finish(self, directory):
        self.command(END)
        self.process_to(self.sent)
        os.makedirs(directory, exist_ok=True)
        words = []
        for load in self.loads:
            if load["aborted"]:
                continue
            bridge = load["bridge"]["coefficients"] if load["bridge"] else None
            load_words, clamps = golden.load_symbol(load["samples"], load["estimate"]["coefficients"], bridge,
                                                    load["length"], self.fft_par)
            load["words"] = load_words
            self.events["sat"] += clamps
            words.extend(load_words)
        with open(os.path.join(directory, "stream.hex"), "w") as f:
            for w in self.stream:
                value = golden.pack(w["value"]) | w["user"] << 32 | int(w["last"]) << 40 | w["gap"] << 41
                f.write(f"{value:011x}\n")
        with open(os.path.join(directory, "est.hex"), "w") as f:
            for e in self.estimates:
                data = 0
                for k, c in enumerate(e["coefficients"]):
                    data |= golden.pack(c) << (32 * k)
                value = data | e["symbol"] << 160 | int(e["last"]) << 168 | int(e["long_cp"]) << 169
                f.write(f"{value:043x}\n")
        with open(os.path.join(directory, "cmd.hex"), "w") as f:
            f.writelines(f"{c:08x}\n" for c in self.commands)
        with open(os.path.join(directory, "expect_words.hex"), "w") as f:
            f.writelines(f"{w:016x}\n" for w in words)
        with open(os.path.join(directory, "expect_loads.hex"), "w") as f:
            f.writelines(f"{int(load['aborted']) << 8 | load['symbol']:03x}\n" for load in self.loads)
        with open(os.path.join(directory, "expect_events.hex"), "w") as f:
            for key in ("frame", "overflow", "estimate_error", "symbol_drop", "estimate_drop", "sat"):
                f.write(f"{self.events[key]:08x}\n")
        with open(os.path.join(directory, "sizes.hex"), "w") as f:
            for size in (len(self.stream), len(self.estimates), len(self.commands), len(words), len(self.loads)):
                f.write(f"{size:08x}\n")
        return self


# Cases
def case_stream(fft_par):
    """Six symbols across the 8-bit wrap, estimates ahead, one long prefix, hold at the end."""
    s = Scenario("stream", fft_par, 1)
    s.allow(True)
    s.send(254, 255, 0, 1, 2, 3)
    s.estimate(254, 255, (0, dict(long_cp=True)), 1)
    s.wait_loads(2)
    s.estimate(2, (3, dict(last=True)))
    s.wait_sent()
    s.wait_loads(6)
    return s


def case_pairing(fft_par):
    """Estimates behind (d < 0), a symbol without estimate (d > 0), a bridge to a wrong number
    (hold), bridges with a long prefix, est_last, and prefix lengths changed between symbols."""
    s = Scenario("pairing", fft_par, 2)
    s.set_cp(100, 300)
    s.send(10, 11, 12)
    s.wait_sent()
    s.estimate(8, 9, 10, 12)
    s.wait_estimates()
    s.wait(200)
    s.allow(True)
    s.wait_loads(1)
    s.send(13)
    s.wait_sent()
    s.estimate((13, dict(long_cp=True)))
    s.wait_starts(2)
    s.set_cp(0, 511)
    s.estimate((14, dict(long_cp=True)))
    s.wait_loads(3)
    s.send(14)
    s.wait_sent()
    s.estimate((15, dict(last=True)))
    s.wait_loads(4)
    return s


def case_errors(fft_par):
    """Early, late and missing tlast, tlast on sample 0, and overflow with all slots waiting."""
    s = Scenario("errors", fft_par, 3)
    s.send((20, dict(kind="early")), 21, (22, dict(kind="late")), (23, dict(kind="missing")), 24, 25, 26, 27,
           (28, dict(kind="early", length=1)))
    s.wait_sent()
    s.estimate(21, 25, (26, dict(last=True)))
    s.wait_estimates()
    s.allow(True)
    s.wait_loads(3)
    s.send((29, dict(kind="early", length=1)), 30)
    s.wait_sent()
    s.estimate((30, dict(last=True)))
    s.wait_loads(4)
    return s


def case_resets(fft_par):
    """fe reset alone mid-symbol with a load running, then all three slots filled; core reset
    alone mid-symbol; core reset during a load; transfers waiting on both interfaces as each
    reset ends."""
    s = Scenario("resets", fft_par, 4)
    s.allow(True)
    s.estimate(40, 41)
    first = s.send(40, 41)
    s.wait_words(first + 2048 + 150)
    s.reset_fe(8)
    s.wait_sent()
    s.send(42, 43, 44)
    s.wait_sent()
    s.estimate(42, 43)
    s.wait_loads(2)
    first = s.send(45)
    s.wait_words(first + 1200)
    s.reset_core(24)
    first = s.send(46, 47)
    s.wait_words(first + 2048)
    s.estimate(46, (47, dict(last=True)))
    s.wait_sent()
    s.wait_loads(4)
    s.allow(False)
    s.send(48, 49)
    s.wait_sent()
    s.estimate(48, 49)
    s.wait_estimates()
    s.allow(True)
    s.wait_starts(5)
    s.wait(150)
    s.reset_core(24, abort_load=True)
    s.wait(100)
    s.tail()
    s.send(50)
    s.estimate((50, dict(last=True)))
    s.wait_sent()
    s.wait_loads(5)
    return s


def case_fullscale(fft_par):
    """Full-scale coefficients and samples: trajectory and derotator saturate."""
    s = Scenario("fullscale", fft_par, 5)
    s.allow(True)
    s.send((60, dict(full_scale=True)), (61, dict(full_scale=True)))
    s.estimate((60, dict(full_scale=True)), (61, dict(full_scale=True, last=True)))
    s.wait_sent()
    s.wait_loads(2)
    return s


CASES = dict(stream=case_stream, pairing=case_pairing, errors=case_errors, resets=case_resets,
             fullscale=case_fullscale)


def cross_check(scenario):
    """Compares the golden's trajectory, phasors and derotation with model/ for every load."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
    sys.path.insert(0, os.path.join(root, "model"))
    import pnc_model as model
    for load in scenario.loads:
        if load["aborted"]:
            continue
        estimate = model.Estimate([tuple(c) for c in load["estimate"]["coefficients"]])
        bridge = model.Estimate([tuple(c) for c in load["bridge"]["coefficients"]]) if load["bridge"] else None
        saturation = model.Saturation()
        points = model.trajectory(estimate, bridge, saturation)
        phis = model.phasors(points, load["length"])
        derotated = model.derotate(load["samples"], phis, saturation)
        mine, _ = golden.trajectory(load["estimate"]["coefficients"], load["bridge"]["coefficients"]
                                    if load["bridge"] else None)
        assert [tuple(p) for p in points] == mine, f"{scenario.name}: trajectory differs"
        assert [tuple(p) for p in phis] == golden.phasors(mine, load["length"]), f"{scenario.name}: phasors differ"
        expected = [golden.derotate(x, f)[0] for x, f in zip(load["samples"], phis)]
        assert [tuple(y) for y in derotated] == expected, f"{scenario.name}: derotation differs"
    return sum(1 for load in scenario.loads if not load["aborted"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--fft-par", type=int, default=4)
    parser.add_argument("--model", action="store_true", help="also compare with model/")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        scenario = CASES[name](arguments.fft_par).finish(os.path.join(arguments.out, name))
        checked = cross_check(scenario) if arguments.model else 0
        print(f"{name}: {len(scenario.stream)} words, {len(scenario.loads)} loads, events {scenario.events}"
              + (f", {checked} loads equal to model/" if arguments.model else ""))


if __name__ == "__main__":
    main()
