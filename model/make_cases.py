#!/usr/bin/env python3
"""Writes the testbench's frames, configuration and expected results into tests/cases."""

import argparse
import cmath
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import barbtail_model as model  # noqa: E402

SCRIPT = "model/make_cases.py"
VARIANTS = 3
REFERENCE = 6
SECOND_REFERENCE = 0
WIDTH_CODES = {16: 0}

# Streams: lane, eAxC ID, start, stride code, width, VLAN tag, sections per frame,
# delay in bins, phase in turns, top exponent, gain profile, echo (delay, gain), noise
STREAMS = {
    0: dict(lane=0, eaxc=0x0100, start=0, stride=2, width=9, vlan=None, parts=[1, 1, 1],
            delay=1.0, phase=0.05, exponent=14, profile="full", split=[33, 60]),
    1: dict(lane=1, eaxc=0x0101, start=7, stride=0, width=16, vlan=None, parts=[2, 1],
            delay=10.5, phase=0.20, exponent=11, profile="gentle", reserved=True, tie=True),
    2: dict(lane=2, eaxc=0x0202, start=3, stride=1, width=10, vlan=None, parts=[1, 1, 1],
            delay=-3.3, phase=0.31, exponent=10, profile="gentle", extra_after=True),
    3: dict(lane=3, eaxc=0x0303, start=31, stride=0, width=13, vlan=None, parts=[1, 2],
            delay=127.6, phase=0.62, exponent=13, profile="flat"),
    4: dict(lane=1, eaxc=0x8404, start=100, stride=3, width=9, vlan=None, parts=[1, 1, 1, 1],
            delay=64.25, phase=0.77, exponent=9, profile="gentle"),
    5: dict(lane=0, eaxc=0x0505, start=2, stride=0, width=14, vlan=0x0005, parts=[1, 1],
            delay=0.0, phase=0.12, exponent=8, profile="flat"),
    6: dict(lane=1, eaxc=0x0606, start=0, stride=1, width=12, vlan=None, parts=[1, 1, 1],
            delay=0.0, phase=0.0, exponent=12, profile="reference"),
    7: dict(lane=2, eaxc=0x0707, start=5, stride=0, width=15, vlan=0x2007, parts=[1, 1, 1],
            delay=127.3, phase=0.44, exponent=12, profile="gentle"),
    8: dict(lane=2, eaxc=0x0808, start=600, stride=1, width=11, vlan=None, parts=[1, 1],
            delay=33.33, phase=0.58, exponent=7, profile="gentle", echo=(40.0, 0.5)),
    9: dict(lane=3, eaxc=0x0909, start=13, stride=2, width=9, vlan=None, parts=[1, 1, 1],
            delay=200.0, phase=0.91, exponent=6, profile="flat", extra_before=True),
    10: dict(lane=0, eaxc=0xF00A, start=1000, stride=0, width=16, vlan=None, parts=[3],
             delay=255.5, phase=0.03, exponent=15, profile="gentle"),
    11: dict(lane=3, eaxc=0x0B0B, start=45, stride=1, width=9, vlan=None, parts=[1, 1],
             delay=5.7, phase=0.27, exponent=5, profile="steep"),
    12: dict(lane=1, eaxc=0x0C0C, start=3, stride=0, width=13, vlan=0x0FFF, parts=[1, 1],
             delay=17.77, phase=0.69, exponent=4, profile="gentle", noise=0.1),
    13: dict(lane=2, eaxc=0x0D0D, start=200, stride=1, width=16, vlan=None, parts=[1, 1],
             delay=-64.4, phase=0.83, exponent=3, profile="full", clip=8191.9),
    14: dict(lane=0, eaxc=0x0E0E, start=9, stride=0, width=14, vlan=None, parts=[1],
             delay=99.9, phase=0.38, exponent=15, profile="notch", noise=0.3),
    15: dict(lane=3, eaxc=0x0F0F, start=333, stride=2, width=9, vlan=None, parts=[1, 1, 1],
             delay=0.5, phase=0.49, exponent=2, profile="gentle"),
}


def stream_config_word(config):
    width_code = WIDTH_CODES.get(config["width"], config["width"])
    return config["start"] | config["stride"] << 12 | width_code << 16


def lane_entries():
    """Map entries in lane order: (lane, index, stream)."""
    entries = []
    for lane in range(4):
        streams = [s for s in sorted(STREAMS) if STREAMS[s]["lane"] == lane]
        assert len(streams) == 4
        for index, stream in enumerate(streams):
            entries.append((lane, index, stream))
    return entries


# Signal synthesis

def reference_symbols(variant):
    rng = random.Random(1000 + variant)
    return [cmath.exp(1j * math.pi * (0.25 + 0.5 * rng.randrange(4))) for _ in range(256)]


def gain_profile(kind, rng):
    if kind in ("flat", "full", "reference"):
        return [1.0] * 256
    if kind == "notch":
        return [2.0 ** -14 if 100 <= k < 130 else 1.0 for k in range(256)]
    if kind == "steep":
        return [2.0 ** (-6 * abs(math.sin(math.pi * k / 256 * 1.7))) for k in range(256)]
    knots = [rng.uniform(0.25, 1.0) for _ in range(9)]
    knots[rng.randrange(9)] = 1.0
    gains = []
    for k in range(256):
        position = k / 32
        low = int(position)
        fraction = position - low
        high = min(low + 1, 8)
        gains.append(knots[low] * (1 - fraction) + knots[high] * fraction)
    return gains


def comb_values(stream, variant, delay_offset=0.0):
    """Complex comb values in 14-bit mantissa units at the stream's top exponent."""
    config = STREAMS[stream]
    reference = reference_symbols(variant)
    full_scale = 8188 * math.sqrt(2)
    if config["profile"] == "reference":
        return [complex(8188 if v.real > 0 else -8192, 8188 if v.imag > 0 else -8192) for v in reference]
    rng = random.Random(stream * 100 + variant)
    gains = gain_profile(config["profile"], rng)
    rotation = cmath.exp(2j * math.pi * (config["phase"] + variant / 3))
    echo_delay, echo_gain = config.get("echo", (0.0, 0.0))
    noise = config.get("noise", 0.02)
    amplitude = full_scale if config["profile"] == "full" else 0.7 * full_scale
    values = []
    for k in range(256):
        path = cmath.exp(-2j * math.pi * k * (config["delay"] + delay_offset) / 256)
        path += echo_gain * cmath.exp(-2j * math.pi * k * echo_delay / 256 + 1j)
        disturbance = complex(rng.gauss(0, noise), rng.gauss(0, noise))
        value = amplitude * gains[k] * (reference[k] * rotation * path + disturbance)
        if config["profile"] == "full":
            clip = config.get("clip", 8188)
            value = complex(max(-clip, min(clip, value.real)), max(-clip, min(clip, value.imag)))
        values.append(value)
    return values


def encode_prb(values, top_exponent, width, forced_exponent=None):
    """Block floating point: the largest shift that keeps every w-bit mantissa in range."""
    limit = (1 << (width - 1)) - 1

    def mantissas(shift):
        scale = 2.0 ** (shift + width - 14)
        return [(round(v.real * scale), round(v.imag * scale)) for v in values]

    if forced_exponent is not None:
        pairs = mantissas(top_exponent - forced_exponent)
        pairs = [(max(-limit - 1, min(limit, i)), max(-limit - 1, min(limit, q))) for i, q in pairs]
        return forced_exponent, pairs
    shift = 0
    while shift < top_exponent:
        trial = mantissas(shift + 1)
        if max(max(abs(i), abs(q)) for i, q in trial) > limit:
            break
        shift += 1
    pairs = mantissas(shift)
    pairs = [(max(-limit - 1, min(limit, i)), max(-limit - 1, min(limit, q))) for i, q in pairs]
    return top_exponent - shift, pairs


def comb_position(config, carrier):
    stride = 1 << config["stride"]
    delta = carrier - config["start"]
    if delta < 0 or delta % stride:
        return None
    position = delta // stride
    return position if position < 256 else None


def prb_range(config):
    stride = 1 << config["stride"]
    first = config["start"] // 12
    last = (config["start"] + 255 * stride) // 12
    return first, last


def first_position_in(config, prb):
    for carrier in range(12 * prb, 12 * prb + 12):
        position = comb_position(config, carrier)
        if position is not None:
            return position
    return None


def plan_sections(stream):
    """Split the stream's PRBs into frames and sections, preferring odd first comb positions."""
    config = STREAMS[stream]
    first, last = prb_range(config)
    if config.get("extra_before"):
        first -= 1
    if config.get("extra_after"):
        last += 1
    chunks = sum(config["parts"])
    if "split" in config:
        edges = [first] + config["split"] + [last + 1]
    else:
        edges = [first]
        for index in range(1, chunks):
            target = first + round(index * (last + 1 - first) / chunks)
            best = target
            for offset in (0, 1, -1, 2, -2, 3, -3):
                position = first_position_in(config, target + offset)
                if position is not None and position % 2 == 1:
                    best = target + offset
                    break
            edges.append(best)
        edges.append(last + 1)
    assert len(edges) == chunks + 1 and edges == sorted(edges)
    sections = [(edges[i], edges[i + 1] - edges[i]) for i in range(chunks)]
    frames = []
    cursor = 0
    for count in config["parts"]:
        frames.append(sections[cursor:cursor + count])
        cursor += count
    return frames


def stream_prbs(stream, variant, delay_offset=0.0):
    """Encoded PRBs of one stream and variant: {prb: (exponent, reserved, pairs)}."""
    config = STREAMS[stream]
    comb = comb_values(stream, variant, delay_offset)
    rng = random.Random(5000 + stream * 10 + variant)
    first, last = prb_range(config)
    prbs = {}
    plan = [prb for frame in plan_sections(stream) for start, count in frame
            for prb in range(start, start + count)]
    for prb in plan:
        values = []
        local = [abs(comb[p]) for p in (comb_position(config, c) for c in range(12 * prb, 12 * prb + 12))
                 if p is not None]
        level = max(local) if local else 3000.0
        for carrier in range(12 * prb, 12 * prb + 12):
            position = comb_position(config, carrier)
            if position is not None:
                values.append(comb[position])
            else:
                spread = level * (1.3 if rng.random() < 0.2 else 0.6)
                if config["profile"] == "reference":
                    spread = level * 0.7
                values.append(complex(rng.uniform(-spread, spread), rng.uniform(-spread, spread)) / math.sqrt(2))
        forced = 15 if prb < first or prb > last else None
        exponent, pairs = encode_prb(values, config["exponent"], config["width"], forced)
        reserved = rng.randrange(1, 16) if config.get("reserved") and prb % 3 == 0 else 0
        prbs[prb] = (exponent, reserved, pairs)
    return prbs


# Frames

def build_stream_frames(stream, variant, delay_offset=0.0):
    config = STREAMS[stream]
    prbs = stream_prbs(stream, variant, delay_offset)
    frames = []
    for part, sections in enumerate(plan_sections(stream)):
        encoded = []
        for index, (start, count) in enumerate(sections):
            section_id = (stream * 64 + part * 4 + index) & 0xFFF
            encoded.append(model.build_section(section_id, start, [prbs[p] for p in range(start, start + count)],
                                               config["width"]))
        body = model.build_frame(config["eaxc"], 0, encoded, config["vlan"], sequence=part)
        frames.append(dict(stream=stream, variant=variant, part=part, parts=len(config["parts"]),
                           sections=len(sections), body=body))
    return frames


def parse_halves(frames_by_stream):
    """Runs the parser model over every frame and assembles each stream's half."""
    configs = {s: (c["start"], 1 << c["stride"], c["width"]) for s, c in STREAMS.items()}
    halves = {}
    for stream, frames in frames_by_stream.items():
        lane_map = {STREAMS[s]["eaxc"]: s for s in STREAMS if STREAMS[s]["lane"] == STREAMS[stream]["lane"]}
        half = {}
        for frame in frames:
            kind, parsed_stream, tag, carriers = model.parse_frame(frame["body"] + model.fcs_bytes(frame["body"]),
                                                                 lane_map, configs)
            assert kind == "ok" and parsed_stream == stream and tag == 0, (stream, kind)
            assert not set(carriers) & set(half), "comb position sent twice"
            half.update(carriers)
        assert sorted(half) == list(range(256)), f"stream {stream} comb incomplete"
        halves[stream] = [half[k] for k in range(256)]
    return halves


def find_tie(stream, variant, reference_half):
    """Nudges the delay until the two largest compressed bins are equal, so the tie rule is exercised."""
    for step in range(400):
        offset = (step // 2 + 1) * 0.0005 * (1 if step % 2 else -1)
        frames = build_stream_frames(stream, variant, offset)
        half = parse_halves({stream: frames})[stream]
        if model.analyse(half, reference_half)["ties"] >= 2:
            return frames, half
    raise AssertionError(f"no tie found for stream {stream}")


# Checks

def check_transform(spectra):
    """Compares the fixed-point transform with a floating-point inverse DFT."""
    rounding = 0.5 * math.sqrt(2) * (64 + 16 + 4)
    coefficient = 3 * math.sqrt(2) * 0.5 / 16384
    worst = 0.0
    for spectrum in spectra:
        fixed = model.ifft256_natural(spectrum)
        exact = model.dft_inverse(spectrum)
        bound = rounding + coefficient * sum(abs(complex(*z)) for z in spectrum)
        error = max(abs(complex(*f) - e) for f, e in zip(fixed, exact))
        rms = math.sqrt(sum(abs(complex(*f) - e) ** 2 for f, e in zip(fixed, exact)) / 256)
        assert error <= bound, f"transform error {error:.2f} above bound {bound:.2f}"
        worst = max(worst, error)
        assert rms < 8.0, f"transform RMS error {rms:.2f}"
    return worst


def random_spectra(count):
    rng = random.Random(77)
    spectra = []
    for index in range(count):
        if index == 0:
            spectra.append([(16383, -16384)] * 256)
        elif index == 1:
            spectra.append([(16383 if k % 2 else -16384, 0) for k in range(256)])
        else:
            spectra.append([(rng.randrange(-16384, 16384), rng.randrange(-16384, 16384)) for _ in range(256)])
    return spectra


# Command packets and their replies, from the register model

def command_header(opcode, sequence, count, address):
    return opcode << 56 | (sequence & 0xFF) << 48 | count << 40 | address


def command_cases():
    """Packets over the register map with their expected replies, starting from reset.

    Only addresses and fields that read the same for every stream count from 12 to 16 are used,
    so the vectors hold whatever NUM_STREAMS the design is built with.
    """
    rng = random.Random(4242)
    models = [model.Registers(streams) for streams in range(12, 17)]
    stable = [address for address in list(range(0x0001, 0x0092)) + [0xFFFF]
              if len({str(model.register_kind(address, m.streams)) for m in models}) == 1]
    writable = [0x0001, 0x0002] + list(range(0x0010, 0x001C)) + list(range(0x0020, 0x0030))
    cases = []

    def add(words):
        replies = {tuple(m.packet(words)) for m in models}
        assert len(replies) == 1, f"packet {words[0]:016x} depends on the stream count"
        cases.append((words, list(replies.pop())))

    def block(addresses, largest):
        while True:
            address = rng.choice(addresses)
            count = rng.randint(1, largest)
            if all((address + index) & 0xFFFF in stable for index in range(count)):
                return address, count

    def value_for(address):
        if address == 0x0002:
            return rng.getrandbits(12)
        if 0x0010 <= address < 0x0020:
            width_code = rng.choice([0, 5, 9, 12, 13, 15])
            return rng.getrandbits(64) & ~(0xF << 16) | width_code << 16
        return rng.getrandbits(64)

    for start, end in ((0x0001, 0x001C), (0x0020, 0x005C), (0x0060, 0x006C), (0x0070, 0x007C), (0x0080, 0x0092)):
        add([command_header(model.OPCODE_READ, start, end - start, start)])
    # Every writable register with three patterns, each read back
    for number, pattern in enumerate((0xFFFFFFFFFFFFFFFF, 0xAAAAAAAAAAAAAAAA, 0x5555555555555555)):
        config = pattern & ~(0xF << 16) | (13 if pattern & 0x10000 else pattern >> 16 & 0xF) << 16
        add([command_header(model.OPCODE_WRITE, 0xA0 + number, 2, 0x0001), pattern, pattern & 0xFFF])
        add([command_header(model.OPCODE_WRITE, 0xB0 + number, 12, 0x0010)] + [config] * 12)
        add([command_header(model.OPCODE_WRITE, 0xC0 + number, 16, 0x0020)] + [pattern] * 16)
        for start, end in ((0x0001, 0x001C), (0x0020, 0x0030)):
            add([command_header(model.OPCODE_READ, 0xD0 + number, end - start, start)])

    for sequence in range(1, 90):
        choice = rng.random()
        if choice < 0.45:
            address, count = block(writable + [0x0003, 0x0004, 0x0044, 0x0081], 8)
            add([command_header(model.OPCODE_WRITE, sequence, count, address)]
                + [value_for((address + index) & 0xFFFF) for index in range(count)])
        elif choice < 0.8:
            address, count = block(stable, 20)
            add([command_header(model.OPCODE_READ, sequence, count, address)])
        else:
            kind = rng.randrange(5)
            address = rng.choice(writable)
            if kind == 0:
                add([command_header(rng.choice([0x00, 0x03, 0x81, 0xFF]), sequence, 1, address), 0])
            elif kind == 1:
                add([command_header(model.OPCODE_READ, sequence, 0, address)])
            elif kind == 2:
                add([command_header(model.OPCODE_WRITE, sequence, 3, address), 1, 2])
            elif kind == 3:
                add([command_header(model.OPCODE_WRITE, sequence, 17, address)] + [0] * 17)
            else:
                add([command_header(model.OPCODE_READ, sequence, 2, address), 0])
    add([command_header(model.OPCODE_READ, 90, 0x1B, 0x0001)])
    add([command_header(model.OPCODE_READ, 91, 0x10, 0x0020)])
    return cases


def command_lines(cases):
    """Kind in the top nibble: 0 command word, 1 last command word, 2 reply word, 3 last reply word."""
    lines = []
    for words, reply in cases:
        lines += [(1 if index == len(words) - 1 else 0) << 64 | word for index, word in enumerate(words)]
        lines += [(3 if index == len(reply) - 1 else 2) << 64 | word for index, word in enumerate(reply)]
    lines.append(0xF << 64)
    return lines


# Output

def write_hex(path, lines, width_hex, description):
    with open(path, "w") as handle:
        handle.write(f"// generated by {SCRIPT}: {description}\n")
        for value in lines:
            handle.write(f"{value:0{width_hex}x}\n")


def split_summary():
    """Section edges that fall inside a buffer entry (odd first comb position), within and across frames."""
    within, across = [], []
    for stream in sorted(STREAMS):
        config = STREAMS[stream]
        frames = plan_sections(stream)
        for number, frame in enumerate(frames):
            for index, (start, count) in enumerate(frame):
                if number == 0 and index == 0:
                    continue
                position = first_position_in(config, start)
                if position is not None and position % 2 == 1:
                    (across if index == 0 else within).append((stream, position))
    return within, across


CASE_FILES = ("frames.hex", "frame_index.hex", "expected.hex", "config.hex", "commands.hex")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if the committed files differ")
    arguments = parser.parse_args()
    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            write_cases(folder, verbose=False)
            differing = [name for name in CASE_FILES
                         if not os.path.exists(os.path.join(arguments.out, name))
                         or not filecmp.cmp(os.path.join(folder, name), os.path.join(arguments.out, name),
                                            shallow=False)]
        if differing:
            print("tests/cases differs from its generator: " + ", ".join(differing))
            sys.exit(1)
        print("tests/cases matches its generator")
        return
    write_cases(arguments.out)


def write_cases(out, verbose=True):
    os.makedirs(out, exist_ok=True)

    # Frames and halves
    frames = []
    results = {}
    second_results = {}
    stage1 = {}
    for variant in range(VARIANTS):
        by_stream = {s: build_stream_frames(s, variant) for s in sorted(STREAMS)}
        halves = parse_halves(by_stream)
        for stream in [s for s in STREAMS if STREAMS[s].get("tie")]:
            by_stream[stream], halves[stream] = find_tie(stream, variant, halves[REFERENCE])
        for stream in sorted(STREAMS):
            frames += by_stream[stream]
            result = model.analyse(halves[stream], halves[REFERENCE])
            results[variant, stream] = result
            stage1[variant, stream] = result["stats"].largest_stage1
            second = model.analyse(halves[stream], halves[SECOND_REFERENCE])
            second_results[variant, stream] = second
            stage1[variant, stream, SECOND_REFERENCE] = second["stats"].largest_stage1

    # Transform against a floating-point DFT
    spectra = [results[key]["spectrum"] for key in sorted(results)] + random_spectra(6)
    worst = check_transform(spectra)

    # Tracker steps must stay clear of the half-turn wrap, so that a few LSB of phase error never flips it
    for outcome in (results, second_results):
        for stream in STREAMS:
            for variant in range(VARIANTS):
                step = model.wrap(outcome[(variant + 1) % VARIANTS, stream]["phase"] - outcome[variant, stream]["phase"], 16)
                assert abs(step) < 30000, f"stream {stream} phase step {step}"

    # A short tracker run, as the workload sees it (alpha_phase 3, alpha_delay 2)
    trackers = {s: model.Tracker(3, 2) for s in STREAMS}
    for symbol in range(6):
        for stream in STREAMS:
            result = results[symbol % VARIANTS, stream]
            trackers[stream].update(result["phase"], result["delay"])

    # Frame memory and index
    words = []
    index_lines = []
    for frame in frames:
        body = frame["body"]
        config = STREAMS[frame["stream"]]
        address = len(words)
        padded = body + bytes(-len(body) % 8)
        words += [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]
        fcs = int.from_bytes(model.fcs_bytes(body), "little")
        offset = 23 + (4 if config["vlan"] is not None else 0)
        entry = (address | len(body) << 16 | frame["stream"] << 32 | frame["variant"] << 36
                 | frame["part"] << 40 | frame["parts"] << 44 | offset << 48 | config["lane"] << 56
                 | frame["sections"] << 64 | config["eaxc"] << 80 | fcs << 96)
        index_lines.append(entry)
    assert len(words) < 65536

    expected = []
    for variant in range(VARIANTS):
        for stream in range(16):
            result = results[variant, stream]
            record = model.record_words(stream, 0, 0, result, (0, 0, 0))
            record[3] = result["ties"] << 32 | stage1[variant, stream]
            expected += record

    # The same records with stream 0 as the reference
    for variant in range(VARIANTS):
        for stream in range(16):
            result = second_results[variant, stream]
            record = model.record_words(stream, 0, 0, result, (0, 0, 0))
            record[3] = result["ties"] << 32 | stage1[variant, stream, SECOND_REFERENCE]
            expected += record

    config_words = [stream_config_word(STREAMS[s]) for s in range(16)]
    config_words += [STREAMS[s]["eaxc"] | s << 16 | 1 << 31 for _, _, s in lane_entries()]
    config_words += [REFERENCE]

    write_hex(os.path.join(out, "frames.hex"), words, 16,
              "frame bodies without FCS, 64-bit words, first byte in bits 63:56")
    write_hex(os.path.join(out, "frame_index.hex"), index_lines, 32,
              "one frame a line: fcs, eaxc, sections, lane, symbol offset, parts, part, variant, stream, length, address")
    write_hex(os.path.join(out, "expected.hex"), expected, 16,
              "four words per variant and stream: record words 0 to 2 with tag, status and tracker zero, then ties and stage-1 peak, "
              "first against the reference stream, then against stream 0")
    write_hex(os.path.join(out, "config.hex"), config_words, 16,
              "STREAM_CONFIG 0 to 15, EAXC_MAP 0x20 to 0x2f, reference stream")

    commands = command_cases()
    write_hex(os.path.join(out, "commands.hex"), command_lines(commands), 17,
              "command packets and expected replies, kind in the top digit (0, 1 command, 2, 3 reply, f end)")

    within, across = split_summary()
    assert within and across, "the workload must split entries within and across frames"
    if not verbose:
        return

    # Summary
    loads = [0] * 4
    for frame in frames:
        if frame["variant"] == 0:
            loads[STREAMS[frame["stream"]]["lane"]] += len(frame["body"]) + 4
    print(f"frames {len(frames)}, words {len(words)}, lane bytes per symbol {loads}")
    print(f"transform against DFT: largest error {worst:.2f}")
    for stream in range(16):
        line = []
        for variant in range(VARIANTS):
            result = results[variant, stream]
            line.append(f"bin {result['bin']:3d} frac {result['frac']:4d} delay {result['delay']:6d} "
                        f"phase {result['phase']:6d} ties {result['ties']}")
        print(f"stream {stream:2d}: " + " | ".join(line) + f" | stage1 {stage1[0, stream]}")
    print("tracker after six symbols:", {s: trackers[s].unwrapped for s in (0, 5, 6)})
    print(f"entries split between sections of one frame: {within}")
    print(f"entries split between frames: {across}")
    statuses = [reply[0] & 0xFF for _, reply in commands]
    print(f"command packets {len(commands)}: status 0 x{statuses.count(0)}, bad x{statuses.count(1)}, "
          f"address error x{sum(1 for s in statuses if s & 2)}, rejected x{sum(1 for s in statuses if s & 4)}")


if __name__ == "__main__":
    main()
