"""Bit-exact reference model of the Barbtail-DPA data path, from the interface specification."""

import cmath
import math
import struct
import zlib


# Number helpers

def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bitrev8(index):
    result = 0
    for bit in range(8):
        if index >> bit & 1:
            result |= 1 << (7 - bit)
    return result


# Symbol numbering

SYMBOLS_PER_FRAME = 1120


def symbol_fields(linear):
    """Frame, subframe, slot and symbol numbers of a linear symbol count."""
    linear %= 256 * SYMBOLS_PER_FRAME
    frame_id, rest = divmod(linear, SYMBOLS_PER_FRAME)
    subframe, rest = divmod(rest, 112)
    slot, symbol = divmod(rest, 14)
    return frame_id, subframe, slot, symbol


def symbol_tag(frame_id, subframe, slot, symbol):
    return (frame_id * 96 + subframe * 112 + slot * 14 + symbol) % 256


# Frame building

ETHERTYPE_ECPRI = 0xAEFE
ETHERTYPE_VLAN = 0x8100


def pack_mantissas(values, width):
    """Pack signed values MSB first with no padding."""
    bits = 0
    for value in values:
        bits = (bits << width) | (value & ((1 << width) - 1))
    count = len(values) * width
    return bits.to_bytes(count // 8, "big")


def build_section(section_id, start_prb, prbs, width):
    """prbs: list of (exponent, [(i, q)] * 12), mantissas already w-bit."""
    header = bytes([
        section_id >> 4 & 0xFF,
        (section_id & 0xF) << 4 | (start_prb >> 8 & 0x3),
        start_prb & 0xFF,
        len(prbs),
        (width % 16) << 4 | 1,
        0,
    ])
    body = bytearray(header)
    for exponent, reserved, pairs in prbs:
        body.append((reserved & 0xF) << 4 | exponent)
        flat = []
        for i_value, q_value in pairs:
            flat += [i_value, q_value]
        body += pack_mantissas(flat, width)
    return bytes(body)


def build_frame(eaxc, linear_symbol, sections, vlan=None, sequence=0):
    """Ethernet frame without its FCS. sections: list of section byte strings."""
    frame_id, subframe, slot, symbol = symbol_fields(linear_symbol)
    frame = bytearray(b"\x02\x00\x00\x00\x00\x01" + b"\x02\x00\x00\x00\x00\x02")
    if vlan is not None:
        frame += struct.pack(">HH", ETHERTYPE_VLAN, vlan)
    frame += struct.pack(">H", ETHERTYPE_ECPRI)
    payload = b"".join(sections)
    payload_size = 4 + 4 + len(payload)
    frame += bytes([0x10, 0x00]) + struct.pack(">H", payload_size)
    frame += struct.pack(">HH", eaxc, sequence & 0xFFFF)
    frame += bytes([0x90, frame_id, subframe << 4 | slot >> 2, (slot & 3) << 6 | symbol])
    frame += payload
    return bytes(frame)


def fcs_bytes(body):
    return struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


# Frame parsing (the parser's rules, used to cross-check the builder)

class FormatError(Exception):
    pass


def mantissa_to_14(value, width):
    if width >= 14:
        return value >> (width - 14)
    return value << (14 - width)


def unpack_mantissas(data, width, count):
    bits = int.from_bytes(data, "big")
    total = len(data) * 8
    values = []
    for index in range(count):
        shift = total - (index + 1) * width
        raw = bits >> shift & ((1 << width) - 1)
        values.append(wrap(raw, width))
    return values


def parse_frame(frame, lane_map, stream_configs):
    """Returns (kind, stream, tag, {comb position: (exponent, i14, q14)}).

    kind is 'ok', 'ignored', 'unmatched', 'format' or 'fcs'. lane_map maps eAxC ID to stream.
    """
    body, fcs = frame[:-4], frame[-4:]
    offset = 12
    ethertype = struct.unpack(">H", body[12:14])[0]
    if ethertype == ETHERTYPE_VLAN:
        offset = 16
        ethertype = struct.unpack(">H", body[16:18])[0]
    if ethertype != ETHERTYPE_ECPRI:
        return "ignored", None, None, {}
    base = offset + 2
    if body[base + 1] != 0:
        return "ignored", None, None, {}
    eaxc = struct.unpack(">H", body[base + 4:base + 6])[0]
    if eaxc not in lane_map:
        return "unmatched", None, None, {}
    stream = lane_map[eaxc]
    start, stride, width = stream_configs[stream]
    try:
        if body[base] >> 4 != 1 or body[base] & 1:
            raise FormatError("revision")
        if body[base + 8] >> 4 & 7 != 1:
            raise FormatError("payload version")
        frame_id = body[base + 9]
        subframe = body[base + 10] >> 4
        slot = (body[base + 10] & 0xF) << 2 | body[base + 11] >> 6
        symbol = body[base + 11] & 0x3F
        if symbol >= 14 or slot >= 8:
            raise FormatError("symbol or slot")
        tag = symbol_tag(frame_id, subframe, slot, symbol)
        position = base + 12
        carriers = {}
        while position < len(body):
            if position + 6 > len(body):
                raise FormatError("section header")
            header = body[position:position + 6]
            rb = header[1] >> 3 & 1
            sym_inc = header[1] >> 2 & 1
            start_prb = (header[1] & 3) << 8 | header[2]
            count = header[3]
            iq_width = header[4] >> 4 or 16
            method = header[4] & 0xF
            if rb or sym_inc or count == 0 or method != 1 or iq_width != width:
                raise FormatError("section header field")
            prb_bytes = 1 + 3 * width
            if position + 6 + count * prb_bytes > len(body):
                raise FormatError("section beyond frame")
            cursor = position + 6
            for prb in range(start_prb, start_prb + count):
                exponent = body[cursor] & 0xF
                values = unpack_mantissas(body[cursor + 1:cursor + prb_bytes], width, 24)
                for tone in range(12):
                    carrier = 12 * prb + tone
                    delta = carrier - start
                    if delta < 0 or delta % stride:
                        continue
                    comb = delta // stride
                    if comb >= 256:
                        continue
                    carriers[comb] = (exponent,
                                      mantissa_to_14(values[2 * tone], width),
                                      mantissa_to_14(values[2 * tone + 1], width))
                cursor += prb_bytes
            position = cursor
    except FormatError:
        return "format", stream, None, {}
    if fcs_bytes(body) != fcs:
        return "fcs", stream, tag, {}
    return "ok", stream, tag, carriers


# Analysis path

def normalize(half):
    """half: 256 entries of (exponent, i14, q14) -> 256 (i, q) 12-bit."""
    largest = max(entry[0] for entry in half)
    result = []
    for exponent, i_value, q_value in half:
        shift = largest - exponent + 2
        result.append((saturate(round_shift(i_value, shift), 12),
                       saturate(round_shift(q_value, shift), 12)))
    return result


def cross_spectrum(stream, reference):
    result = []
    for (xi, xq), (ri, rq) in zip(stream, reference):
        zi = xi * ri + xq * rq
        zq = xq * ri - xi * rq
        result.append((saturate(round_shift(zi, 9), 15), saturate(round_shift(zq, 9), 15)))
    return result


def twiddle(angle_fraction):
    angle = 2 * math.pi * angle_fraction
    return round_away(16384 * math.cos(angle)), round_away(16384 * math.sin(angle))


class TransformStats:
    def __init__(self):
        self.saturations = 0
        self.largest_stage1 = 0


def _transform_block(block, size, width, stats):
    half = size // 2
    quarter = size // 4
    first = [None] * size
    for n in range(half):
        (pi, pq), (si, sq) = block[n], block[n + half]
        first[n] = (pi + si, pq + sq)
        first[n + half] = (pi - si, pq - sq)
    if size == 256 and stats is not None:
        stats.largest_stage1 = max(stats.largest_stage1,
                                   max(max(abs(i), abs(q)) for i, q in first))
    width += 1
    second = [None] * size
    for h in (0, 1):
        base = h * half
        for n in range(quarter):
            ai, aq = first[base + n]
            bi, bq = first[base + n + quarter]
            if h == 1:
                bi, bq = -bq, bi
            second[base + n] = (ai + bi, aq + bq)
            second[base + n + quarter] = (ai - bi, aq - bq)
    width += 1
    if size == 4:
        return second
    output = []
    for q_index, rotation in enumerate((0, 2, 1, 3)):
        part = second[q_index * quarter:(q_index + 1) * quarter]
        rotated = []
        for n, (pi, pq) in enumerate(part):
            if rotation == 0 or n == 0:
                rotated.append((pi, pq))
                continue
            cos_value, sin_value = twiddle(n * rotation / size)
            real = round_shift(pi * cos_value - pq * sin_value, 14)
            imag = round_shift(pi * sin_value + pq * cos_value, 14)
            if stats is not None and (saturate(real, width) != real or saturate(imag, width) != imag):
                stats.saturations += 1
            rotated.append((saturate(real, width), saturate(imag, width)))
        output += _transform_block(rotated, quarter, width, stats)
    return output


def ifft256(spectrum, stats=None):
    """Returns the 256 outputs in output order (index j carries y[bitrev8(j)])."""
    assert len(spectrum) == 256
    return _transform_block(list(spectrum), 256, 15, stats)


def ifft256_natural(spectrum, stats=None):
    ordered = ifft256(spectrum, stats)
    natural = [None] * 256
    for index, value in enumerate(ordered):
        natural[bitrev8(index)] = value
    return natural


def dft_inverse(spectrum):
    size = len(spectrum)
    table = [cmath.exp(2j * math.pi * m / size) for m in range(size)]
    values = [complex(i_value, q_value) for i_value, q_value in spectrum]
    return [sum(value * table[n * k % size] for k, value in enumerate(values)) for n in range(size)]


def magnitude(i_value, q_value):
    a_value, b_value = abs(i_value), abs(q_value)
    small, large = min(a_value, b_value), max(a_value, b_value)
    return large + (small >> 2) + (small >> 3)


def compress(mag):
    exponent = max(0, mag.bit_length() - 8)
    mantissa = mag >> exponent
    return exponent, mantissa, mantissa << exponent


def peak_search(bins):
    """bins: 256 (i, q) in natural delay order."""
    compressed = [compress(magnitude(i, q)) for i, q in bins]
    values = [entry[2] for entry in compressed]
    peak = max(range(256), key=lambda k: (values[k], -k))
    left, centre, right = values[(peak - 1) % 256], values[peak], values[(peak + 1) % 256]
    denominator = 2 * centre - left - right
    if denominator == 0:
        fraction = 0
    else:
        difference = right - left
        sign = 1 if difference > 0 else -1 if difference < 0 else 0
        fraction = sign * (abs(difference) * 128 // denominator)
        fraction = max(-128, min(128, fraction))
    signed_bin = peak if peak < 128 else peak - 256
    delay = saturate(signed_bin * 256 + fraction, 16)
    exponent, mantissa, _ = compress(magnitude(*bins[peak]))
    ties = sum(1 for value in values if value == centre)
    return {"bin": peak, "frac": fraction, "delay": delay, "i": bins[peak][0], "q": bins[peak][1],
            "mag_exp": exponent, "mag_mant": mantissa, "ties": ties}


def ideal_phase(i_value, q_value):
    turns = math.atan2(q_value, i_value) / (2 * math.pi)
    return wrap(math.floor(turns * 65536 + 0.5), 16)


def centre_phase(i_value, q_value, peak_bin):
    """Phase of the peak referred to comb position 127.5: the bin's linear term, 32640 x m with m signed, removed."""
    signed_bin = peak_bin if peak_bin < 128 else peak_bin - 256
    return wrap(ideal_phase(i_value, q_value) - 32640 * signed_bin, 16)


def analyse(stream_half, reference_half):
    """Both halves: 256 (exponent, i14, q14). Returns the result fields."""
    spectrum = cross_spectrum(normalize(stream_half), normalize(reference_half))
    stats = TransformStats()
    bins = ifft256_natural(spectrum, stats)
    result = peak_search(bins)
    result["phase"] = centre_phase(result["i"], result["q"], result["bin"])
    result["spectrum"] = spectrum
    result["bins"] = bins
    result["stats"] = stats
    return result


# Tracker

class Tracker:
    def __init__(self, alpha_phase, alpha_delay):
        self.alpha_phase = alpha_phase
        self.alpha_delay = alpha_delay
        self.valid = False
        self.phase = 0
        self.unwrapped = 0
        self.filtered = 0
        self.filtered_delay = 0

    def update(self, phase, delay):
        if not self.valid:
            self.unwrapped = phase
            self.filtered = phase
            self.filtered_delay = delay
            self.valid = True
        else:
            step = wrap(phase - self.phase, 16)
            self.unwrapped = wrap(self.unwrapped + step, 32)
            self.filtered = wrap(self.filtered + ((self.unwrapped - self.filtered) >> self.alpha_phase), 32)
            self.filtered_delay = wrap(self.filtered_delay
                                       + ((delay - self.filtered_delay) >> self.alpha_delay), 16)
        self.phase = phase
        return self.unwrapped, self.filtered, self.filtered_delay


# Result record

def record_words(stream, tag, status, result, tracker_state):
    unwrapped, filtered, filtered_delay = tracker_state
    word0 = (0x20 << 56 | (stream & 0xF) << 48 | (tag & 0xFF) << 40 | (status & 0xFF) << 32
             | (result["bin"] & 0xFF) << 16 | (result["frac"] & 0x1FF))
    word1 = (result["i"] & 0xFFFFFFFF) << 32 | (result["q"] & 0xFFFFFFFF)
    word2 = ((result["delay"] & 0xFFFF) << 48 | (result["phase"] & 0xFFFF) << 32
             | (result["mag_exp"] & 0xF) << 24 | (result["mag_mant"] & 0xFF) << 16
             | (filtered_delay & 0xFFFF))
    word3 = (unwrapped & 0xFFFFFFFF) << 32 | (filtered & 0xFFFFFFFF)
    return [word0, word1, word2, word3]


# Command stream and registers

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02
STATUS_BAD_PACKET = 0x01
STATUS_ADDRESS = 0x02
STATUS_REJECTED = 0x04
CONTROL_RESET = 1115 << 16


def register_kind(address, streams):
    """Access type and write mask of a register, or None for an unlisted address."""
    if address == 0x0000:
        return "RO", 0
    if address == 0x0001:
        return "RW", 0xFFFF77F1
    if address == 0x0002:
        return "RW", (1 << streams) - 1
    if address == 0x0003:
        return "RO", 0
    if 0x0010 <= address < 0x0010 + streams:
        return "CONFIG", 0xF3FFF
    if 0x0020 <= address < 0x0030:
        return "RW", 0x800FFFFF
    if 0x0040 <= address < 0x0044:
        return "RO", 0
    if 0x0044 <= address < 0x0050:
        return "RC", 0
    if 0x0050 <= address < 0x0050 + streams or 0x0060 <= address < 0x0060 + streams:
        return "RC", 0
    if 0x0070 <= address < 0x0070 + streams or address == 0x0080:
        return "RC", 0
    return None


def stream_config_valid(value):
    width_code = value >> 16 & 0xF
    stride_code = value >> 12 & 0x3
    if width_code != 0 and not 9 <= width_code <= 15:
        return False
    width = width_code or 16
    return not (stride_code == 0 and width < 13)


class Registers:
    """Register map as seen through the command stream, with no traffic on the lanes."""

    def __init__(self, streams=16):
        self.streams = streams
        self.values = {}

    def read(self, address):
        kind = register_kind(address, self.streams)
        if kind is None:
            return 0, STATUS_ADDRESS
        if address == 0x0000:
            return 0x42445041 << 32 | self.streams << 8 | 0x01, 0
        default = CONTROL_RESET if address == 0x0001 else 0
        return self.values.get(address, default), 0

    def write(self, address, value):
        kind = register_kind(address, self.streams)
        if kind is None or kind[0] == "RO":
            return STATUS_ADDRESS
        access, mask = kind
        if access == "RC":
            self.values[address] = 0
            return 0
        if access == "CONFIG" and not stream_config_valid(value):
            return STATUS_REJECTED
        self.values[address] = value & mask
        return 0

    def packet(self, words):
        """Carries out one command packet and returns its reply words."""
        header = words[0]
        opcode, sequence, count, address = header >> 56, header >> 48 & 0xFF, header >> 40 & 0xFF, header & 0xFFFF
        reply = [(0x80 | opcode) << 56 | sequence << 48 | count << 40]
        good_write = opcode == OPCODE_WRITE and 1 <= count <= 16 and len(words) == count + 1
        good_read = opcode == OPCODE_READ and count >= 1 and len(words) == 1
        if not (good_write or good_read):
            reply[0] |= STATUS_BAD_PACKET
            return reply
        status = 0
        data = []
        for index in range(count):
            target = (address + index) & 0xFFFF
            if good_write:
                status |= self.write(target, words[1 + index])
            else:
                value, flags = self.read(target)
                status |= flags
                data.append(value)
        reply[0] |= status
        return reply + data
