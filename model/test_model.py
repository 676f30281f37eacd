"""Self-test of the reference model against floating point and worked examples."""
import cmath
import math
import random
import sys

import numpy

from pnc_model import (E_TABLE, FFT_SIZE, ORDERS, TWIDDLES, Estimate, Registers, Saturation, bin_position,
                       bridge_length, derotate_sample, fft, phasors, process_symbol, recip, rotate, trajectory,
                       twiddle_address, twiddle_direct, twiddle_lookup)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def fixed_fft_error(samples):
    bins = fft(samples, 0x6AA, TWIDDLES, Saturation())
    reference = numpy.fft.fft([complex(*x) for x in samples]) / FFT_SIZE
    return numpy.max(numpy.abs(numpy.array([complex(*b) for b in bins]) - reference))


@test
def fft_impulse():
    for position, value in ((0, (16384, 0)), (5, (30000, -20000)), (1234, (-32768, 32767))):
        samples = [(0, 0)] * FFT_SIZE
        samples[position] = value
        error = fixed_fft_error(samples)
        assert error <= 1.5, f"impulse at {position}: error {error:.2f} LSB"


@test
def fft_random():
    generator = random.Random(1)
    for level in (1000, 8000, 16000):
        samples = [(generator.randint(-level, level), generator.randint(-level, level)) for _ in range(FFT_SIZE)]
        error = fixed_fft_error(samples)
        assert error <= 3, f"level {level}: error {error:.2f} LSB"


@test
def trajectory_against_idft():
    generator = random.Random(2)
    for _ in range(20):
        coefficients = [(generator.randint(-3000, 3000), generator.randint(-3000, 3000)) for _ in ORDERS]
        coefficients[0] = (generator.randint(-20000, 20000), generator.randint(-20000, 20000))
        bridge = Estimate([(generator.randint(-20000, 20000), 0)] + [(100, -100)] * 4)
        points = trajectory(Estimate(coefficients), bridge, Saturation())
        for i in range(64):
            ideal = sum(complex(*c) * cmath.exp(2j * math.pi * q * i / 64) for q, c in zip(ORDERS, coefficients))
            assert abs(complex(*points[i]) - ideal) <= 1.5, f"point {i}: {points[i]} against {ideal:.1f}"
        assert points[64] == trajectory(bridge, None, Saturation())[0]
        assert trajectory(Estimate(coefficients), None, Saturation())[64] == points[63]


@test
def interpolation_endpoints():
    generator = random.Random(3)
    for n_cp in (0, 100, 144, 272, 511):
        registers = Registers(n_cp=n_cp, n_cp_long=n_cp)
        points = [(generator.randint(-30000, 30000), generator.randint(-30000, 30000)) for _ in range(65)]
        length = bridge_length(Estimate([], long_cp=False), registers)
        phis = phasors(points, length)
        assert all(phis[32 * i] == points[i] for i in range(64))
        for c in (0, 1):
            assert abs(phis[31][c] - (points[0][c] + 31 * (points[1][c] - points[0][c]) / 32)) <= 0.5
            ideal = points[63][c] + 31 * (points[64][c] - points[63][c]) / length
            assert abs(phis[2047][c] - ideal) <= 1, f"N_CP {n_cp}: {phis[2047][c]} against {ideal:.2f}"

    # With no prefix the bridge segment steps like any other
    points = [(0, 0)] * 65
    points[11] = points[64] = (1000, -1000)
    phis = phasors(points, 32)
    assert phis[2016:] == phis[320:352] and phis[2047] == (969, -969)


@test
def recip_examples():
    assert recip(176) == 11916
    assert recip(32) == 65536
    assert recip(304) == 6899
    assert all(abs(recip(length) - 2 ** 21 / length) <= 0.5 for length in range(32, 544))


@test
def rotation_rule():
    for value in ((3, 4), (-5, 7), (32767, -32768)):
        for quadrant in range(4):
            assert complex(*rotate(value, quadrant)) == complex(*value) * (-1j) ** quadrant
    for x in range(FFT_SIZE):
        assert twiddle_lookup(*twiddle_address(x), TWIDDLES) == twiddle_direct(x), f"x = {x}"
    assert twiddle_address(1068) == (44, 0, 2)


@test
def derotation_examples():
    saturation = Saturation()
    assert derotate_sample((1000, 0), (0, 32767), saturation) == (0, -1000)
    assert derotate_sample((1000, 2000), (32767, 0), saturation) == (1000, 2000)
    assert not saturation
    assert derotate_sample((30000, 30000), (23170, 23170), saturation) == (32767, 0)
    assert saturation.counts == {"trajectory": 0, "derotator": 1, "fft": 0}


@test
def trajectory_saturation():
    saturation = Saturation()
    points = trajectory(Estimate([(32767, 0), (0, 0), (0, 0), (1024, 0), (0, 0)]), None, saturation)
    assert points[0] == (32767, 0) and saturation.counts["trajectory"] >= 1


@test
def bin_positions():
    def reversed_digits(k):
        digits = [k >> 2 * d & 3 for d in range(5)] + [k >> 10]
        weights = [512, 128, 32, 8, 2, 1]
        return sum(d * w for d, w in zip(digits, weights))
    assert sorted(bin_position(k) for k in range(FFT_SIZE)) == list(range(FFT_SIZE))
    assert all(bin_position(k) == reversed_digits(k) for k in range(FFT_SIZE))
    assert bin_position(1) == 512 and bin_position(4) == 128 and bin_position(1024) == 1


@test
def tables_clear_of_rounding_ties():
    products = [32768 * f(2 * math.pi * t / 64) for t in range(64) for f in (math.cos, math.sin)]
    products += [32767 * f(2 * math.pi * r / FFT_SIZE) for r in range(512) for f in (math.cos, math.sin)]
    assert all(abs(abs(p) % 1 - 0.5) > 1e-6 for p in products)
    assert E_TABLE[0] == (32767, 0) and E_TABLE[16] == (0, 32767) and E_TABLE[32] == (-32768, 0)
    assert TWIDDLES[0] == (32767, 0) and TWIDDLES[256] == (23170, -23170)


@test
def whole_symbol_hold_and_bridge():
    generator = random.Random(4)
    samples = [(generator.randint(-4000, 4000), generator.randint(-4000, 4000)) for _ in range(FFT_SIZE)]
    estimate = Estimate([(29000, 3000), (10, 20), (-300, 100), (200, 50), (-5, 5)])
    bridge = Estimate([(28000, 6000), (0, 0), (0, 0), (0, 0), (0, 0)], long_cp=True)
    beats_bridge, saturation = process_symbol(samples, estimate, bridge, Registers())
    beats_hold, _ = process_symbol(samples, estimate, None, Registers())
    assert len(beats_bridge) == 1024 and not saturation and beats_bridge != beats_hold
    assert all(0 <= beat < 1 << 64 for beat in beats_bridge)


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
            print(f"pass  {function.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {function.__name__}  {error}")
    print(f"test_model: {len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
