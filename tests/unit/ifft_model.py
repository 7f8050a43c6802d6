#!/usr/bin/env python3
"""Bit-exact model of the cross-spectrum and the 256-point inverse transform.

The arithmetic follows the specification's signal processing section. Run as a
script, it checks the transform against a floating-point DFT and writes the
unit-test vectors: ifft_model.py OUTPUT_DIRECTORY.
"""

import cmath
import math
import os
import random
import sys

QUARTER_ROTATION = (0, 2, 1, 3)
INPUT_WIDTH = 15


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(angle_index):
    angle = 2.0 * math.pi * angle_index / 256.0
    return round_away(16384 * math.cos(angle)), round_away(16384 * math.sin(angle))


def cross_spectrum(xi, xq, ri, rq):
    zi_full = xi * ri + xq * rq
    zq_full = xq * ri - xi * rq
    return saturate(round_shift(zi_full, 9), 15), saturate(round_shift(zq_full, 9), 15)


class Statistics:
    def __init__(self):
        self.saturations = {256: 0, 64: 0, 16: 0}
        self.twiddle_peak = {256: 0, 64: 0, 16: 0}


def ifft256(samples, statistics=None):
    """samples: 256 (i, q) pairs in natural order; returns them in output order."""
    data = [tuple(sample) for sample in samples]
    width = INPUT_WIDTH
    for size in (256, 64, 16, 4):
        half = size // 2
        quarter = size // 4
        for base in range(0, 256, size):
            block = data[base:base + size]
            # BF2I
            stage = list(block)
            for n in range(half):
                (pi, pq), (qi, qq) = block[n], block[n + half]
                stage[n] = (pi + qi, pq + qq)
                stage[n + half] = (pi - qi, pq - qq)
            # BF2II, t = +j on the second half
            second = list(stage)
            for h in (0, 1):
                start = h * half
                for n in range(quarter):
                    ai, aq = stage[start + n]
                    bi, bq = stage[start + n + quarter]
                    if h == 1:
                        bi, bq = -bq, bi
                    second[start + n] = (ai + bi, aq + bq)
                    second[start + n + quarter] = (ai - bi, aq - bq)
            data[base:base + size] = second
        width += 2
        if size == 4:
            break
        for base in range(0, 256, size):
            for position in range(size):
                rotation = QUARTER_ROTATION[position // quarter]
                element = position % quarter
                cos_value, sin_value = twiddle(element * rotation * (256 // size))
                p, q = data[base + position]
                real = round_shift(p * cos_value - q * sin_value, 14)
                imag = round_shift(p * sin_value + q * cos_value, 14)
                if statistics is not None:
                    statistics.twiddle_peak[size] = max(statistics.twiddle_peak[size], abs(p), abs(q))
                    if saturate(real, width) != real or saturate(imag, width) != imag:
                        statistics.saturations[size] += 1
                data[base + position] = (saturate(real, width), saturate(imag, width))
    return data


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def float_inverse_dft(samples):
    values = [complex(i, q) for i, q in samples]
    return [sum(values[k] * cmath.exp(2j * math.pi * n * k / 256) for k in range(256)) for n in range(256)]


def error_bound(statistics):
    """Worst-case distance from the exact DFT when no twiddle saturated.

    Each twiddle stage adds at most the rounding (0.5 per component) plus the
    coefficient error (0.5 / 16384 per component) times the sample, and the
    stages after it sum at most 64, 16 or 4 such errors into one output.
    """
    bound = 0.0
    for size, fan_in in ((256, 64), (64, 16), (16, 4)):
        peak = statistics.twiddle_peak[size] * math.sqrt(2.0)
        bound += fan_in * (0.5 * math.sqrt(2.0) + peak * math.sqrt(2.0) * 0.5 / 16384)
    return bound


def check_against_dft(samples, name):
    statistics = Statistics()
    result = ifft256(samples, statistics)
    exact = float_inverse_dft(samples)
    worst = 0.0
    for index in range(256):
        got = complex(*result[index])
        worst = max(worst, abs(got - exact[bit_reverse(index)]))
    bound = error_bound(statistics)
    saturated = sum(statistics.saturations.values())
    if saturated == 0 and worst > bound:
        raise SystemExit(f"{name}: error {worst:.2f} exceeds the bound {bound:.2f}")
    return worst, bound, saturated


# Test frames

def impulse(bin_index, i_value, q_value):
    frame = [(0, 0)] * 256
    frame[bin_index] = (i_value, q_value)
    return frame


def tone(delay, amplitude):
    """Full-scale cross-spectrum of a pure delay: Z[k] = A * exp(-j*2*pi*k*delay/256)."""
    frame = []
    for k in range(256):
        angle = -2.0 * math.pi * k * delay / 256.0
        frame.append((saturate(round(amplitude * math.cos(angle)), 15),
                      saturate(round(amplitude * math.sin(angle)), 15)))
    return frame


def random_frame(generator):
    return [(generator.randint(-16384, 16383), generator.randint(-16384, 16383)) for _ in range(256)]


def square_tone(delay):
    """Signs of a delay tone at full scale on both rails, which saturates every twiddle stage."""
    frame = []
    for k in range(256):
        angle = -2.0 * math.pi * k * delay / 256.0
        frame.append((16383 if math.cos(angle) >= 0 else -16384, 16383 if math.sin(angle) >= 0 else -16384))
    statistics = Statistics()
    ifft256(frame, statistics)
    if not all(statistics.saturations[size] > 0 for size in (256, 64, 16)):
        raise SystemExit(f"square tone at delay {delay} does not saturate every twiddle stage")
    return frame


def write_ifft_vectors(directory, schedule):
    """Stimulus per cycle: {reset, valid, first, i[14:0], q[14:0]}; expected per output sample: {i[22:0], q[22:0]}.

    schedule holds ("idle", cycles), ("frame", samples) and ("reset", cycles, frame, cut) items;
    a reset item drives a frame and asserts the reset for some cycles after sample cut,
    so that frame never comes out.
    """
    stimulus = []
    expected_frames = []

    def sample_word(frame, index):
        i_value, q_value = frame[index]
        first = 1 if index == 0 else 0
        return (1 << 31) | (first << 30) | ((i_value & 0x7FFF) << 15) | (q_value & 0x7FFF)

    for item in schedule:
        if item[0] == "idle":
            stimulus.extend([0] * item[1])
        elif item[0] == "frame":
            stimulus.extend(sample_word(item[1], index) for index in range(256))
            expected_frames.append(item[1])
        else:
            _, cycles, frame, cut = item
            stimulus.extend(sample_word(frame, index) for index in range(cut))
            stimulus.extend([1 << 32] * cycles)
            stimulus.extend(sample_word(frame, index) & ~(1 << 30) for index in range(cut, 256))
    stimulus.extend([0] * 600)
    with open(os.path.join(directory, "ifft_stimulus.hex"), "w") as handle:
        handle.write("\n".join(format(word, "09x") for word in stimulus) + "\n")
    with open(os.path.join(directory, "ifft_expected.hex"), "w") as handle:
        for frame in expected_frames:
            for i_value, q_value in ifft256(frame):
                word = ((i_value & 0x7FFFFF) << 23) | (q_value & 0x7FFFFF)
                handle.write(format(word, "012x") + "\n")
    with open(os.path.join(directory, "ifft_counts.hex"), "w") as handle:
        handle.write(format(len(stimulus), "08x") + "\n" + format(len(expected_frames), "08x") + "\n")


def write_cross_vectors(directory, generator):
    """Stimulus per cycle: {valid, first, xi, xq, ri, rq}; expected per valid sample: {zi, zq}."""
    corners = (-2048, -2047, -1, 0, 1, 2047)
    stimulus = []
    expected = []

    def add(valid, first, xi, xq, ri, rq):
        word = (valid << 49) | (first << 48)
        word |= ((xi & 0xFFF) << 36) | ((xq & 0xFFF) << 24) | ((ri & 0xFFF) << 12) | (rq & 0xFFF)
        stimulus.append(word)
        if valid:
            zi, zq = cross_spectrum(xi, xq, ri, rq)
            expected.append(((zi & 0x7FFF) << 15) | (zq & 0x7FFF))

    # every combination of corner values first, then random frames
    for frame in range(10):
        for index in range(256):
            if frame < 6:
                code = frame * 256 + index
                xi = corners[code % 6]
                xq = corners[(code // 6) % 6]
                ri = corners[(code // 36) % 6]
                rq = corners[(code // 216) % 6]
            else:
                xi, xq, ri, rq = (generator.randint(-2048, 2047) for _ in range(4))
            add(1, 1 if index == 0 else 0, xi, xq, ri, rq)
        for _ in range(8 if frame != 3 else 0):
            # idle cycles carry garbage, which must not reach the output
            add(0, generator.randint(0, 1), *(generator.randint(-2048, 2047) for _ in range(4)))
    for _ in range(16):
        add(0, 0, 0, 0, 0, 0)
    with open(os.path.join(directory, "cross_stimulus.hex"), "w") as handle:
        handle.write("\n".join(format(word, "013x") for word in stimulus) + "\n")
    with open(os.path.join(directory, "cross_expected.hex"), "w") as handle:
        handle.write("\n".join(format(word, "08x") for word in expected) + "\n")
    with open(os.path.join(directory, "cross_counts.hex"), "w") as handle:
        handle.write(format(len(stimulus), "08x") + "\n" + format(len(expected), "08x") + "\n")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: ifft_model.py OUTPUT_DIRECTORY")
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(20261221)

    frames = [
        ("impulse at bin 0", impulse(0, 16383, -16384)),
        ("impulse at bin 37", impulse(37, -16384, 16383)),
        ("full-scale tone, delay 85", tone(85, 16383)),
        ("full-scale tone, delay -1", tone(-1, 16383)),
        ("random full range", random_frame(generator)),
        ("random full range", random_frame(generator)),
        ("square tone, delay 21", square_tone(21)),
        ("random full range", random_frame(generator)),
    ]
    for name, frame in frames:
        worst, bound, saturated = check_against_dft(frame, name)
        note = f"{saturated} saturated" if saturated else f"bound {bound:.1f}"
        print(f"model vs DFT: {name:28s} max error {worst:8.3f} ({note})")

    # 8-cycle gaps (the standard slot), back-to-back frames, a long idle gap,
    # and a reset in the middle of a frame
    samples = [frame for _, frame in frames]
    schedule = [("idle", 3), ("frame", samples[0])]
    for frame in samples[1:4]:
        schedule += [("idle", 8), ("frame", frame)]
    schedule += [("frame", samples[4]), ("idle", 8), ("frame", samples[5])]
    schedule += [("idle", 700), ("frame", samples[6]), ("idle", 8), ("frame", samples[7])]
    schedule += [("idle", 600), ("reset", 3, random_frame(generator), 100), ("idle", 20)]
    schedule += [("frame", samples[2]), ("frame", samples[4]), ("idle", 8), ("frame", samples[6])]
    write_ifft_vectors(directory, schedule)
    write_cross_vectors(directory, generator)
    print(f"vectors written to {directory}")


if __name__ == "__main__":
    main()
