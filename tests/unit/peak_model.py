#!/usr/bin/env python3
"""Bit-exact model of peak_search and phase_tracker, and the unit-test vector writer."""

import argparse
import math
import os
import random

BINS = 256
FULL_SCALE = 1 << 22

# CORDIC of the RTL: guard bits on x and y, guard bits on the angle, iterations
CORDIC_GUARD = 2
ANGLE_GUARD = 3
CORDIC_STEPS = 16
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << (16 + ANGLE_GUARD)))
              for i in range(CORDIC_STEPS)]


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Peak search

def magnitude(i, q):
    a, b = abs(i), abs(q)
    large, small = max(a, b), min(a, b)
    return large + (small >> 2) + (small >> 3)


def compress(mag):
    exponent = max(0, mag.bit_length() - 8)
    return exponent, mag >> exponent


def expand(exponent, mant):
    return mant << exponent


def find_peak(bins):
    """bins: 256 (i, q) pairs in bin order. Returns the peak bundle as a dict."""
    packed = [compress(magnitude(i, q)) for i, q in bins]
    values = [expand(e, m) for e, m in packed]
    k = max(range(BINS), key=lambda n: (values[n], -n))
    a = values[(k - 1) % BINS]
    b = values[k]
    d = values[(k + 1) % BINS]
    den = 2 * b - a - d
    if den == 0:
        frac = 0
    else:
        sign = (d > a) - (d < a)
        frac = sign * ((abs(d - a) * 128) // den)
        frac = max(-128, min(128, frac))
    signed_bin = k if k < 128 else k - 256
    delay = max(-32768, min(32767, signed_bin * 256 + frac))
    return {"bin": k, "frac": frac, "delay": delay, "i": bins[k][0], "q": bins[k][1],
            "exp": packed[k][0], "mant": packed[k][1]}


# Phase

def ideal_phase(i, q):
    return wrap(round(math.atan2(q, i) / (2 * math.pi) * 65536), 16)


def cordic_phase(i, q):
    """Vectoring CORDIC exactly as cordic_vector computes it."""
    a, b = abs(i), abs(q)
    if a == 0 and b == 0:
        a = 1
    for _ in range(22):
        if not ((a | b) >> 22) & 1:
            a <<= 1
            b <<= 1
    x = a << CORDIC_GUARD
    y = b << CORDIC_GUARD
    flip = (i < 0) != (q < 0)
    angle_bits = 16 + ANGLE_GUARD
    z = (1 << (angle_bits - 1) if i < 0 else 0) + (1 << (ANGLE_GUARD - 1))
    for step in range(CORDIC_STEPS):
        toward = (y >= 0) != flip
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        z += ATAN_TABLE[step] if toward else -ATAN_TABLE[step]
    return wrap(z >> ANGLE_GUARD, 16)


def centre_offset(bin_index):
    """Removes the transform's linear phase of bin m, 32640 x m in 2^-16 turn with m signed."""
    signed_bin = bin_index if bin_index < 128 else bin_index - 256
    return wrap(-32640 * signed_bin, 16)


def phase_error(measured, ideal):
    return wrap(measured - ideal, 16)


# Tracker

class Tracker:
    def __init__(self, streams=16):
        self.state = [None] * streams

    def disable(self, stream):
        self.state[stream] = None

    def update(self, stream, phase, delay, alpha_phase, alpha_delay, store, error=False):
        held = self.state[stream]
        if error and held is not None:
            return held[1], held[2], held[3]
        if held is None:
            unwrapped = phase
            filtered = unwrapped
            filtered_delay = delay
        else:
            last_phase, last_unwrapped, last_filtered, last_delay = held
            step = wrap(phase - last_phase, 16)
            unwrapped = wrap(last_unwrapped + step, 32)
            filtered = wrap(last_filtered + (wrap(unwrapped - last_filtered, 32) >> alpha_phase), 32)
            filtered_delay = last_delay + ((delay - last_delay) >> alpha_delay)
        if store:
            self.state[stream] = (phase, unwrapped, filtered, filtered_delay)
        return unwrapped, filtered, filtered_delay


# Frames

def output_order(bins):
    return [bins[bitrev8(j)] for j in range(BINS)]


def polar(radius, turns):
    angle = 2 * math.pi * turns
    i = int(round(radius * math.cos(angle)))
    q = int(round(radius * math.sin(angle)))
    return max(-FULL_SCALE, min(FULL_SCALE - 1, i)), max(-FULL_SCALE, min(FULL_SCALE - 1, q))


def noise_frame(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(BINS)]


def shaped_frame(rng, peak, peak_value, left_scale, right_scale, noise=2000):
    bins = noise_frame(rng, noise)
    radius = math.hypot(*peak_value)
    turns = math.atan2(peak_value[1], peak_value[0]) / (2 * math.pi)
    bins[peak] = peak_value
    bins[(peak - 1) % BINS] = polar(radius * left_scale, turns + rng.random())
    bins[(peak + 1) % BINS] = polar(radius * right_scale, turns + rng.random())
    return bins


def comb_response(delay, turns, amplitude):
    """Transform output of a flat 256-position comb that lags by delay bins, with phase turns at position 0."""
    rotation = complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
    bins = []
    for m in range(BINS):
        angles = [2 * math.pi * k * (m - delay) / BINS for k in range(BINS)]
        total = sum(complex(math.cos(angle), math.sin(angle)) for angle in angles)
        bins.append(amplitude * rotation * total)
    return bins


def half_bin_frames(rng, count):
    """A constant delay of 10.5 bins with slight noise, so that the arg-max alternates between 10 and 11."""
    clean = comb_response(10.5, 0.2, 0.7 * FULL_SCALE / 163)
    frames = []
    for _ in range(count):
        frame = []
        for value in clean:
            noisy = value + complex(rng.gauss(0, 20000), rng.gauss(0, 20000))
            frame.append((int(round(noisy.real)), int(round(noisy.imag))))
        frames.append(frame)
    return frames


def build_cases(seed):
    rng = random.Random(seed)
    frames = []

    def add(bins, stream=0, tag=None, error=0, alpha_phase=2, alpha_delay=3, enable=0xFFFF, gap=8, steady=False):
        frames.append({"bins": bins, "stream": stream, "tag": len(frames) & 0xFF if tag is None else tag,
                       "error": error, "alpha_phase": alpha_phase, "alpha_delay": alpha_delay,
                       "enable": enable, "gap": gap, "steady": steady})

    big = 3_000_000

    # even and odd peaks, both signs of fraction
    add(shaped_frame(rng, 10, polar(big, 0.1), 0.3, 0.7), stream=1, gap=40)
    add(shaped_frame(rng, 77, polar(big, 0.35), 0.8, 0.2), stream=2)
    add(shaped_frame(rng, 200, polar(big, -0.2), 0.1, 0.1), stream=1)
    add(shaped_frame(rng, 33, polar(big, -0.4), 0.5, 0.9), stream=2)

    # wrap-around neighbours and the ends of each half
    add(shaped_frame(rng, 0, polar(big, 0.05), 0.6, 0.3), stream=4)
    add(shaped_frame(rng, 255, polar(big, 0.45), 0.4, 0.7), stream=4)
    add(shaped_frame(rng, 127, polar(big, -0.05), 0.2, 0.5), stream=4)
    add(shaped_frame(rng, 128, polar(big, 0.2), 0.9, 0.1), stream=4)
    add(shaped_frame(rng, 128, polar(big, 0.21), 0.1, 0.9), stream=4)
    add(shaped_frame(rng, 1, polar(big, 0.3), 0.7, 0.2), stream=4)
    add(shaped_frame(rng, 254, polar(big, -0.3), 0.3, 0.8), stream=4)
    add(shaped_frame(rng, 129, polar(big, 0.6), 0.5, 0.6), stream=4)

    # ties: equal compressed values go to the lower bin
    bins = noise_frame(rng, 1000)
    bins[128] = (2_000_000, 0)
    bins[64] = (0, -2_000_000)
    add(bins, stream=6)
    bins = noise_frame(rng, 1000)
    bins[200] = (1_500_000, 10)
    bins[3] = (1_500_000, -10)
    add(bins, stream=6)
    bins = noise_frame(rng, 1000)
    bins[91] = (1_000_003, 0)
    bins[17] = (1_000_000, 0)
    bins[173] = (-1_000_001, 0)
    add(bins, stream=6)
    bins = noise_frame(rng, 1000)
    bins[41] = (2_400_000, 5)
    bins[42] = (2_400_001, 0)
    bins[40] = (1_000_000, 0)
    add(bins, stream=6)
    bins = noise_frame(rng, 1000)
    bins[0] = (2_400_000, 0)
    bins[255] = (0, 2_400_000)
    bins[1] = (900_000, 0)
    add(bins, stream=6)

    # flat tops give den = 0
    add([(0, 0)] * BINS, stream=7)
    add([(-700, 700)] * BINS, stream=7)

    # full scale values
    bins = noise_frame(rng, 1000)
    bins[60] = (-FULL_SCALE, -FULL_SCALE)
    bins[59] = (FULL_SCALE - 1, FULL_SCALE - 1)
    bins[61] = (-FULL_SCALE, 0)
    add(bins, stream=8)
    bins = noise_frame(rng, FULL_SCALE // 4)
    bins[131] = (FULL_SCALE - 1, -FULL_SCALE)
    add(bins, stream=8)

    # odd peak beside the best even bin, and far from it
    bins = noise_frame(rng, 1000)
    bins[50] = (2_000_000, 0)
    bins[51] = (2_100_000, 0)
    bins[52] = (300_000, 0)
    add(bins, stream=9)
    bins = noise_frame(rng, 1000)
    bins[40] = (2_000_000, 0)
    bins[201] = (2_200_000, 0)
    bins[200] = (100_000, 0)
    bins[202] = (700_000, 0)
    add(bins, stream=9)

    # phase at half a turn and in every quadrant
    for value in [(-big, 0), (-big, -1), (-big, 1), (big, 0), (0, big), (0, -big),
                  (5, 3), (-5, 3), (-5, -3), (5, -3), (-1, 0), (1, 1)]:
        add(shaped_frame(rng, rng.randrange(BINS), value, 0.3, 0.4, noise=0), stream=10)

    # unwrapping over several turns, both directions, alpha 0 and 7
    for n in range(10):
        add(shaped_frame(rng, 20 + n, polar(big, 0.1 + 0.31 * n), 0.4, 0.5), stream=3,
            alpha_phase=0 if n < 5 else 7, alpha_delay=7 if n < 5 else 0)
        add(shaped_frame(rng, 240 - n, polar(big, -0.2 - 0.37 * n), 0.5, 0.3), stream=5,
            alpha_phase=7 if n % 2 else 1, alpha_delay=n % 8)

    # an errored result leaves the tracker as it was
    add(shaped_frame(rng, 99, polar(big, 0.77), 0.2, 0.3), stream=3, error=1, alpha_phase=3)
    add(shaped_frame(rng, 100, polar(big, 0.8), 0.2, 0.3), stream=3, alpha_phase=3)

    # a disabled stream is cleared and starts again when enabled
    add(shaped_frame(rng, 70, polar(big, 0.1), 0.2, 0.3), stream=3, enable=0xFFF7, alpha_phase=3)
    add(shaped_frame(rng, 71, polar(big, 0.4), 0.2, 0.3), stream=3, alpha_phase=3)
    add(shaped_frame(rng, 72, polar(big, 0.7), 0.2, 0.3), stream=3, alpha_phase=3)
    add(shaped_frame(rng, 73, polar(big, 0.05), 0.3, 0.3), stream=5, enable=0xFFDF, alpha_phase=4)
    add(shaped_frame(rng, 74, polar(big, 0.55), 0.3, 0.3), stream=5, alpha_phase=4)

    # half-bin delay: the peak alternates between two bins and the unwrapped phase must hold still
    for bins in half_bin_frames(rng, 12):
        add(bins, stream=11, alpha_phase=0, steady=True)

    # random frames on every stream
    for _ in range(24):
        scale = rng.choice([1 << 8, 1 << 15, 1 << 20, FULL_SCALE])
        bins = noise_frame(rng, scale - 1)
        add(bins, stream=rng.randrange(16), error=int(rng.random() < 0.2),
            alpha_phase=rng.randrange(8), alpha_delay=rng.randrange(8), gap=rng.choice([8, 8, 9, 30]))
    return frames


def evaluate(frames):
    tracker = Tracker()
    worst = 0
    results = []
    for frame in frames:
        for stream in range(16):
            if not (frame["enable"] >> stream) & 1:
                tracker.disable(stream)
        peak = find_peak(frame["bins"])
        offset = centre_offset(peak["bin"])
        phase = wrap(cordic_phase(peak["i"], peak["q"]) + offset, 16)
        ideal = wrap(ideal_phase(peak["i"], peak["q"]) + offset, 16)
        worst = max(worst, abs(phase_error(phase, ideal)))
        store = not frame["error"] and (frame["enable"] >> frame["stream"]) & 1
        unwrapped, filtered, filtered_delay = tracker.update(
            frame["stream"], phase, peak["delay"], frame["alpha_phase"], frame["alpha_delay"], store,
            bool(frame["error"]))
        results.append(dict(peak, phase=phase, ideal=ideal, unwrapped=unwrapped, filtered=filtered,
                            fd=filtered_delay))
    check_steady(frames, results)
    return results, worst


def check_steady(frames, results):
    """A constant true phase must give a constant unwrapped phase, whichever bin wins."""
    steady = [result for frame, result in zip(frames, results) if frame["steady"]]
    peaks = {result["bin"] for result in steady}
    spread = max(wrap(r["unwrapped"] - steady[0]["unwrapped"], 32) for r in steady) \
        - min(wrap(r["unwrapped"] - steady[0]["unwrapped"], 32) for r in steady)
    assert peaks == {10, 11}, f"half-bin frames peak at {sorted(peaks)}, not at both 10 and 11"
    assert spread < 2000, f"unwrapped phase spreads over {spread} LSB at a constant half-bin delay"
    return spread


def pack(fields):
    value = 0
    for number, bits in fields:
        value = (value << bits) | to_unsigned(number, bits)
    return value


def write_vectors(folder, seed):
    frames = build_cases(seed)
    results, worst = evaluate(frames)
    if worst > 4:
        raise SystemExit(f"CORDIC error {worst} LSB exceeds 4")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "count.hex"), "w") as out:
        out.write(f"{len(frames):x}\n")
    with open(os.path.join(folder, "bins.hex"), "w") as out:
        for frame in frames:
            for i, q in output_order(frame["bins"]):
                out.write(f"{pack([(i, 23), (q, 23)]):012x}\n")
    with open(os.path.join(folder, "control.hex"), "w") as out:
        for frame in frames:
            value = pack([(frame["gap"], 16), (frame["stream"], 4), (frame["tag"], 8), (frame["error"], 1),
                          (frame["alpha_phase"], 3), (frame["alpha_delay"], 3), (frame["enable"], 16)])
            out.write(f"{value:016x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for frame, result in zip(frames, results):
            value = pack([(frame["stream"], 4), (frame["tag"], 8), (frame["error"], 8),
                          (result["bin"], 8), (result["frac"], 9), (result["i"], 23), (result["q"], 23),
                          (result["delay"], 16), (result["phase"], 16), (result["exp"], 4),
                          (result["mant"], 8), (result["fd"], 16), (result["unwrapped"], 32),
                          (result["filtered"], 32), (result["ideal"], 16)])
            out.write(f"{value:064x}\n")
    return len(frames), worst


def self_check():
    """A few hand-worked values of the contract's formulas."""
    assert magnitude(-8, 16) == 16 + 2 + 1
    assert compress(300) == (1, 150) and expand(1, 150) == 300
    assert compress(255) == (0, 255)
    assert compress((1 << 23) - 1) == (15, 255)
    assert [bitrev8(j) for j in (0, 1, 2, 127, 128, 255)] == [0, 128, 64, 254, 1, 255]
    bins = [(0, 0)] * BINS
    bins[5] = (1000, 0)
    bins[4] = (500, 0)
    bins[6] = (250, 0)
    peak = find_peak(bins)
    # den = 2000 - 500 - 250 = 1250, |d - a| = 250, frac = -(32000 // 1250) = -25
    assert (peak["bin"], peak["frac"], peak["delay"]) == (5, -25, 5 * 256 - 25)
    assert ideal_phase(-5, 0) == -32768 and ideal_phase(0, 5) == 16384
    tracker = Tracker()
    assert tracker.update(0, 30000, 100, 0, 0, True) == (30000, 30000, 100)
    assert tracker.update(0, -30000, 120, 1, 1, True) == (35536, 32768, 110)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="where the vector files are written")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    self_check()
    count, worst = write_vectors(args.folder, args.seed)
    print(f"{count} frames written to {args.folder}, largest CORDIC error {worst} LSB")
