"""Exact golden of the front cluster: trajectory, interpolation, derotation and load order."""
import math

SAMPLES = 2048


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def clamp16(value):
    return max(-32768, min(32767, value))


def sat16(value):
    """Clamped value and whether it clamped."""
    clamped = clamp16(value)
    return clamped, clamped != value


E_TABLE = [(clamp16(round_away(32768 * math.cos(2 * math.pi * t / 64))),
            clamp16(round_away(32768 * math.sin(2 * math.pi * t / 64)))) for t in range(64)]

ORDERS = (-2, -1, 1, 2)


def trajectory_point(coefficients, i):
    """coefficients: c0, c-2, c-1, c+1, c+2 as (re, im). Returns the point and whether it clamped."""
    acc_re = coefficients[0][0] * 32768
    acc_im = coefficients[0][1] * 32768
    for q, (c_re, c_im) in zip(ORDERS, coefficients[1:]):
        e_re, e_im = E_TABLE[(q * i) % 64]
        acc_re += c_re * e_re - c_im * e_im
        acc_im += c_re * e_im + c_im * e_re
    re, sat_re = sat16((acc_re + 16384) >> 15)
    im, sat_im = sat16((acc_im + 16384) >> 15)
    return (re, im), sat_re or sat_im


def trajectory(coefficients, bridge_coefficients):
    """Points p(0..64) and the number of points that clamped."""
    points = []
    clamps = 0
    for i in range(64):
        point, clamped = trajectory_point(coefficients, i)
        points.append(point)
        clamps += clamped
    if bridge_coefficients is None:
        points.append(points[63])
    else:
        point, clamped = trajectory_point(bridge_coefficients, 0)
        points.append(point)
        clamps += clamped
    return points, clamps


def recip(length):
    return ((1 << 22) // length + 1) >> 1


def phasors(points, length):
    result = []
    for n in range(SAMPLES):
        i, t = n >> 5, n & 31
        phi = []
        for c in (0, 1):
            if i < 63:
                step = (points[i + 1][c] - points[i][c]) * 2048
            else:
                step = ((points[64][c] - points[63][c]) * recip(length)) >> 5
            value = (points[i][c] * 65536 + t * step + 32768) >> 16
            assert -32768 <= value <= 32767
            phi.append(value)
        result.append(tuple(phi))
    return result


def derotate(sample, phi):
    x_re, x_im = sample
    f_re, f_im = phi
    y_re, sat_re = sat16((x_re * f_re + x_im * f_im + 16384) >> 15)
    y_im, sat_im = sat16((x_im * f_re - x_re * f_im + 16384) >> 15)
    return (y_re, y_im), sat_re or sat_im


def pack(value):
    return (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


def unpack(word):
    def signed(v):
        return v - 0x10000 if v & 0x8000 else v
    return signed(word & 0xFFFF), signed(word >> 16 & 0xFFFF)


def load_order():
    """Samples n with bit 8 clear, in the load's order."""
    return [(k & 255) | ((k >> 8) << 9) for k in range(1024)]


def load_symbol(samples, coefficients, bridge_coefficients, length, fft_par):
    """Load words {y[n+256], y[n]} in load order, the derotator's saturating beats and the
    trajectory's saturating points."""
    points, trajectory_clamps = trajectory(coefficients, bridge_coefficients)
    phis = phasors(points, length)
    out = []
    clamped = []
    for n in range(SAMPLES):
        y, c = derotate(samples[n], phis[n])
        out.append(y)
        clamped.append(c)
    words = []
    beat_clamps = 0
    lanes = fft_par // 2
    order = load_order()
    for beat in range(1024 // lanes):
        any_clamp = False
        for w in range(lanes):
            n = order[beat * lanes + w]
            words.append(pack(out[n + 256]) << 32 | pack(out[n]))
            any_clamp |= clamped[n] or clamped[n + 256]
        beat_clamps += any_clamp
    return words, trajectory_clamps + beat_clamps
