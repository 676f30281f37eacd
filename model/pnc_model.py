"""Bit-exact reference model of labasa_pnc, one function per unit."""
import math
from dataclasses import dataclass, field

FFT_SIZE = 2048
ORDERS = (0, -2, -1, 1, 2)
UNITS = ("trajectory", "derotator", "fft")


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def clamp16(value):
    return max(-32768, min(32767, value))


def rsh(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


class Saturation:
    def __init__(self):
        self.counts = dict.fromkeys(UNITS, 0)

    def __bool__(self):
        return any(self.counts.values())

    def __repr__(self):
        return " ".join(f"{unit} {count}" for unit, count in self.counts.items())

    def sat16(self, unit, value):
        if -32768 <= value <= 32767:
            return value
        self.counts[unit] += 1
        return clamp16(value)


# Tables
E_TABLE = [(clamp16(round_away(32768 * math.cos(2 * math.pi * t / 64))),
            clamp16(round_away(32768 * math.sin(2 * math.pi * t / 64)))) for t in range(64)]


def twiddle_direct(x):
    angle = 2 * math.pi * x / FFT_SIZE
    return round_away(32767 * math.cos(angle)), round_away(-32767 * math.sin(angle))


TWIDDLES = [twiddle_direct(r) for r in range(512)]


@dataclass
class Estimate:
    coefficients: list          # c0, c-2, c-1, c+1, c+2, each (re, im)
    symbol: int = 0
    last: bool = False
    long_cp: bool = False


@dataclass
class Registers:
    scale: int = 0x6AA
    n_cp: int = 144
    n_cp_long: int = 272
    twiddles: list = field(default_factory=lambda: TWIDDLES)


# Trajectory
def trajectory_point(coefficients, i, saturation):
    acc_re = coefficients[0][0] << 15
    acc_im = coefficients[0][1] << 15
    for q, (c_re, c_im) in zip(ORDERS[1:], coefficients[1:]):
        e_re, e_im = E_TABLE[(q * i) % 64]
        acc_re += c_re * e_re - c_im * e_im
        acc_im += c_re * e_im + c_im * e_re
    return (saturation.sat16("trajectory", (acc_re + 16384) >> 15),
            saturation.sat16("trajectory", (acc_im + 16384) >> 15))


def trajectory(estimate, bridge, saturation):
    points = [trajectory_point(estimate.coefficients, i, saturation) for i in range(64)]
    points.append(trajectory_point(bridge.coefficients, 0, saturation) if bridge else points[63])
    return points


# Interpolator
def recip(length):
    return ((1 << 22) // length + 1) >> 1


def bridge_length(bridge, registers):
    long_cp = bridge is not None and bridge.long_cp
    return 32 + (registers.n_cp_long if long_cp else registers.n_cp)


def segment_step(points, i, length):
    if i < 63:
        return tuple((points[i + 1][c] - points[i][c]) << 11 for c in (0, 1))
    return tuple(((points[64][c] - points[63][c]) * recip(length)) >> 5 for c in (0, 1))


def phasor(points, n, step):
    i, t = n >> 5, n & 31
    return tuple(((points[i][c] << 16) + t * step[c] + (1 << 15)) >> 16 for c in (0, 1))


def phasors(points, length):
    steps = [segment_step(points, i, length) for i in range(64)]
    return [phasor(points, n, steps[n >> 5]) for n in range(FFT_SIZE)]


# Derotator
def derotate_sample(sample, phi, saturation):
    x_re, x_im = sample
    f_re, f_im = phi
    y_re = x_re * f_re + x_im * f_im
    y_im = x_im * f_re - x_re * f_im
    return (saturation.sat16("derotator", (y_re + 16384) >> 15),
            saturation.sat16("derotator", (y_im + 16384) >> 15))


def derotate(samples, phis, saturation):
    return [derotate_sample(x, phi, saturation) for x, phi in zip(samples, phis)]


# FFT
def scale_shifts(scale):
    return [(scale >> (2 * s)) & 3 for s in range(6)]


def twiddle_exponent(s, j, k):
    return (k * (j & ((1 << (9 - 2 * s)) - 1)) << (2 * s)) & (FFT_SIZE - 1)


def twiddle_address(x):
    return x & 255, (x >> 8) & 1, (x >> 9) & 3


def rotate(value, quadrant):
    re, im = value
    return ((re, im), (im, -re), (-re, -im), (-im, re))[quadrant]


def twiddle_lookup(word, half, quadrant, twiddles):
    return rotate(twiddles[word + 256 * half], quadrant)


def butterfly4(a):
    (a0r, a0i), (a1r, a1i), (a2r, a2i), (a3r, a3i) = a
    sum02 = (a0r + a2r, a0i + a2i)
    sum13 = (a1r + a3r, a1i + a3i)
    dif02 = (a0r - a2r, a0i - a2i)
    dif13 = (a1r - a3r, a1i - a3i)
    return [(sum02[0] + sum13[0], sum02[1] + sum13[1]),
            (dif02[0] + dif13[1], dif02[1] - dif13[0]),
            (sum02[0] - sum13[0], sum02[1] - sum13[1]),
            (dif02[0] - dif13[1], dif02[1] + dif13[0])]


def radix4_pass(x, s, shift, twiddles, saturation):
    span = 1 << (9 - 2 * s)
    sat16 = saturation.sat16
    rounding = 1 << (14 + shift)
    for block in range(0, FFT_SIZE, 4 * span):
        for m in range(span):
            j = block + m
            y = butterfly4([x[j + d * span] for d in range(4)])
            x[j] = (sat16("fft", rsh(y[0][0], shift)), sat16("fft", rsh(y[0][1], shift)))
            for k in (1, 2, 3):
                exponent = (k * m << (2 * s)) & (FFT_SIZE - 1)
                t_re, t_im = twiddles[exponent & 511]
                y_re, y_im = y[k]
                r_re, r_im = rotate((y_re * t_re - y_im * t_im, y_re * t_im + y_im * t_re), exponent >> 9)
                x[j + k * span] = (sat16("fft", (r_re + rounding) >> (15 + shift)),
                                   sat16("fft", (r_im + rounding) >> (15 + shift)))


def radix2_pass(x, shift, saturation):
    sat16 = saturation.sat16
    for n in range(0, FFT_SIZE, 2):
        (a_re, a_im), (b_re, b_im) = x[n], x[n + 1]
        x[n] = (sat16("fft", rsh(a_re + b_re, shift)), sat16("fft", rsh(a_im + b_im, shift)))
        x[n + 1] = (sat16("fft", rsh(a_re - b_re, shift)), sat16("fft", rsh(a_im - b_im, shift)))


def bin_position(k):
    return ((k & 3) << 9 | (k >> 2 & 3) << 7 | (k >> 4 & 3) << 5 | (k >> 6 & 3) << 3
            | (k >> 8 & 3) << 1 | (k >> 10 & 1))


def fft_store(samples, scale, twiddles, saturation):
    x = list(samples)
    shifts = scale_shifts(scale)
    for s in range(5):
        radix4_pass(x, s, shifts[s], twiddles, saturation)
    radix2_pass(x, shifts[5], saturation)
    return x


def fft(samples, scale, twiddles, saturation):
    store = fft_store(samples, scale, twiddles, saturation)
    return [store[bin_position(k)] for k in range(FFT_SIZE)]


# Words and beats
def pack(value):
    return (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


def unpack(word):
    def signed(v):
        return v - 0x10000 if v & 0x8000 else v
    return signed(word & 0xFFFF), signed(word >> 16 & 0xFFFF)


def beats(bins):
    return [pack(bins[2 * b + 1]) << 32 | pack(bins[2 * b]) for b in range(FFT_SIZE // 2)]


# Whole symbol
def process_symbol(samples, estimate, bridge, registers):
    """Bridge None means hold. Returns the 1024 output beats and the saturation counts."""
    saturation = Saturation()
    points = trajectory(estimate, bridge, saturation)
    phis = phasors(points, bridge_length(bridge, registers))
    derotated = derotate(samples, phis, saturation)
    bins = fft(derotated, registers.scale, registers.twiddles, saturation)
    return beats(bins), saturation
