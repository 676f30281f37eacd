"""Error of the fixed-point chain against floating-point references, in dB."""
import sys

import numpy

from make_cases import ACTIVE_BINS, build_sets
from pnc_model import (FFT_SIZE, ORDERS, Saturation, bridge_length, derotate, fft, phasors, scale_shifts,
                       trajectory)

ACTIVE = numpy.r_[1:ACTIVE_BINS + 1, FFT_SIZE - ACTIVE_BINS:FFT_SIZE]


def as_complex(values):
    return numpy.array([complex(*v) for v in values])


def float_points(estimate, bridge):
    coefficients = as_complex(estimate.coefficients)
    points = [sum(c * numpy.exp(2j * numpy.pi * q * i / 64) for q, c in zip(ORDERS, coefficients)) for i in range(64)]
    points.append(numpy.sum(as_complex(bridge.coefficients)) if bridge else points[63])
    return numpy.array(points)


def float_phasors(points, length):
    n = numpy.arange(FFT_SIZE)
    i, t = n >> 5, n & 31
    span = numpy.where(i < 63, 32, length)
    return points[i] + t / span * (points[i + 1] - points[i])


def idft_phasors(estimate):
    n = numpy.arange(FFT_SIZE)
    coefficients = as_complex(estimate.coefficients)
    return sum(c * numpy.exp(2j * numpy.pi * q * n / FFT_SIZE) for q, c in zip(ORDERS, coefficients))


def snr(reference, value):
    return 10 * numpy.log10(numpy.sum(numpy.abs(reference) ** 2) / numpy.sum(numpy.abs(value - reference) ** 2))


def evm(bins, transmitted):
    received = bins[ACTIVE]
    sent = transmitted[ACTIVE]
    gain = numpy.vdot(sent, received) / numpy.vdot(sent, sent)
    return 10 * numpy.log10(numpy.sum(numpy.abs(received - gain * sent) ** 2) / numpy.sum(numpy.abs(gain * sent) ** 2))


def measure(case, mode):
    registers = case.registers
    divisor = 2.0 ** sum(scale_shifts(registers.scale))
    figures = {key: [] for key in ("fixed", "algorithm", "idft", "front_fixed", "front_float", "fft_float",
                                   "evm_raw", "evm_out")}
    for s, samples in enumerate(case.samples):
        estimate = case.estimates[s]
        bridge = case.estimates[s + 1] if mode == "bridge" else None
        length = bridge_length(bridge, registers)
        saturation = Saturation()
        phis = phasors(trajectory(estimate, bridge, saturation), length)
        derotated = derotate(samples, phis, saturation)
        bins = as_complex(fft(derotated, registers.scale, registers.twiddles, saturation))
        x = as_complex(samples)
        derotated_float = x * numpy.conj(float_phasors(float_points(estimate, bridge), length)) / 32768
        figures["fixed"].append(bins)
        figures["algorithm"].append(numpy.fft.fft(derotated_float) / divisor)
        figures["idft"].append(numpy.fft.fft(x * numpy.conj(idft_phasors(estimate)) / 32768) / divisor)
        figures["front_fixed"].append(as_complex(derotated))
        figures["front_float"].append(derotated_float)
        figures["fft_float"].append(numpy.fft.fft(as_complex(derotated)) / divisor)
        transmitted = numpy.array(case.transmitted[s])
        figures["evm_raw"].append(evm(numpy.fft.fft(x), transmitted))
        figures["evm_out"].append(evm(bins, transmitted))
    joined = {key: numpy.concatenate(value) if key[:3] != "evm" else numpy.array(value)
              for key, value in figures.items()}
    fixed = joined["fixed"]
    return [
        ("whole chain against the float chain", snr(joined["algorithm"], fixed),
         numpy.max(numpy.abs(fixed - joined["algorithm"]))),
        ("FFT against float FFT of the same input", snr(joined["fft_float"], fixed),
         numpy.max(numpy.abs(fixed - joined["fft_float"]))),
        ("derotated samples against float", snr(joined["front_float"], joined["front_fixed"]),
         numpy.max(numpy.abs(joined["front_fixed"] - joined["front_float"]))),
        ("whole chain against IDFT phasor at every sample", snr(joined["idft"], fixed),
         numpy.max(numpy.abs(fixed - joined["idft"]))),
        ("QPSK EVM without derotation", numpy.mean(joined["evm_raw"]), None),
        ("QPSK EVM at the output", numpy.mean(joined["evm_out"]), None),
    ], numpy.sqrt(numpy.mean(numpy.abs(fixed[numpy.abs(fixed) > 0]) ** 2))


def main():
    cases = {case.name: case for case in build_sets()}
    print(f"{'set':<6} {'mode':<7} {'SCALE':<6} {'comparison':<48} {'dB':>7} {'max err':>8}")
    for name, mode in (("base", "bridge"), ("base", "hold"), ("ncp", "bridge"), ("scale", "bridge")):
        case = cases[name]
        rows, level = measure(case, mode)
        for label, decibels, error in rows:
            error_text = f"{error:8.2f}" if error is not None else ""
            print(f"{name:<6} {mode:<7} 0x{case.registers.scale:03X}  {label:<48} {decibels:7.1f} {error_text}")
        print(f"{name:<6} {mode:<7} 0x{case.registers.scale:03X}  {'rms output bin (LSB)':<48} {level:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
