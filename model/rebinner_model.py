#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

VIEWS = 16
CHANNELS = 64
ROWS = 4
ROW_PAIRS = 2
ANGLES = 16
ANGLE_PAIRS = 8
RAYS = 64
VIRTUAL_ROWS = 4
TILE_BEATS = 2048
BANKS = 4
BANK_WORDS = 512
TABLE_WORDS = 256

ONE_Q16 = 1 << 16
ONE_Q15 = 1 << 15
ONE_Q14 = 1 << 14
LAST_POSITION = (VIEWS - 1) * ONE_Q16
LATENCY_BASE = 13
COMMIT_DELAY = 8

RESET_GEOMETRY = (0, ONE_Q16, 0)

TAP_TABLE = 0x000
ROW_TABLE = 0x100
GEOMETRY_BASE = 0x200
GEOMETRY_ANGLE_STEP = 0x201
GEOMETRY_CHANNEL_STEP = 0x202
GEOMETRY_COMMIT = 0x203
ACTIVE_BASE = 0x204
ACTIVE_ANGLE_STEP = 0x205
ACTIVE_CHANNEL_STEP = 0x206
STATUS = 0x207
CONFIG = 0x208

OP_NONE = 0
OP_READ = 1
OP_WRITE = 2
OP_CLEAR_ERROR = 3
STATUS_SUCCESS = 0
STATUS_ERROR = 2
STATUS_BUSY = 3
RING_BITS = 44


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate16(value):
    return min(max(value, -32768), 32767)


def check_taps(taps):
    if taps not in (2, 3, 4):
        raise ValueError("TAPS must be 2, 3 or 4, not %r" % (taps,))


def latency(taps):
    check_taps(taps)
    return LATENCY_BASE + taps


# input order and storage

def input_beat_index(view, channel, pair):
    return (view * CHANNELS + channel) * ROW_PAIRS + pair


def input_beat_position(index):
    view, rest = divmod(index, CHANNELS * ROW_PAIRS)
    channel, pair = divmod(rest, ROW_PAIRS)
    return view, channel, pair


def bank_of(view, pair):
    return 2 * (view % 2) + pair


def address_of(view, channel):
    return (view // 2) * CHANNELS + channel


def pack_beat(low, high):
    return (to_unsigned(high, 16) << 16) | to_unsigned(low, 16)


def unpack_beat(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def tile_to_beats(samples):
    beats = []
    for index in range(TILE_BEATS):
        view, channel, pair = input_beat_position(index)
        rows = samples[view][channel]
        beats.append(pack_beat(rows[2 * pair], rows[2 * pair + 1]))
    return beats


def beats_to_tile(beats):
    samples = [[[0] * ROWS for _ in range(CHANNELS)] for _ in range(VIEWS)]
    for index, word in enumerate(beats):
        view, channel, pair = input_beat_position(index)
        low, high = unpack_beat(word)
        samples[view][channel][2 * pair] = low
        samples[view][channel][2 * pair + 1] = high
    return samples


class TransposeBuffer:
    def __init__(self):
        self.banks = [[[None] * BANK_WORDS for _ in range(BANKS)] for _ in range(2)]

    def write(self, buffer, index, word):
        view, channel, pair = input_beat_position(index)
        self.banks[buffer][bank_of(view, pair)][address_of(view, channel)] = word

    def write_tile(self, buffer, beats):
        for index, word in enumerate(beats):
            self.write(buffer, index, word)

    def fetch(self, buffer, view, channel):
        # one word from each bank
        places = [(bank_of(v, pair), address_of(v, channel)) for v in (view, view + 1) for pair in (0, 1)]
        if len({bank for bank, _ in places}) != BANKS:
            raise AssertionError("bank conflict at view %d channel %d" % (view, channel))
        rows = []
        for bank, address in places:
            word = self.banks[buffer][bank][address]
            if word is None:
                raise ValueError("read of an unwritten word, buffer %d bank %d address %d"
                                 % (buffer, bank, address))
            rows.extend(unpack_beat(word))
        return rows[0:4], rows[4:8]


# output order

def output_beat_index(pair, ray, row):
    return pair * RAYS * VIRTUAL_ROWS + ray * VIRTUAL_ROWS + row


def output_beat_position(index):
    pair, rest = divmod(index, RAYS * VIRTUAL_ROWS)
    ray, row = divmod(rest, VIRTUAL_ROWS)
    return pair, ray, row


# table words

def tap_entry(words, taps):
    check_taps(taps)
    first = to_signed(words[0], 8)
    weights = [
        to_signed(words[0] >> 16, 16),
        to_signed(words[1], 16),
        to_signed(words[1] >> 16, 16),
        to_signed(words[2], 16),
        to_signed(words[2] >> 16, 16),
        to_signed(words[3], 16),
    ]
    return first, weights[:taps]


def tap_word(first, weights):
    fields = list(weights) + [0] * (6 - len(weights))
    return [
        (to_unsigned(fields[0], 16) << 16) | to_unsigned(first, 8),
        (to_unsigned(fields[2], 16) << 16) | to_unsigned(fields[1], 16),
        (to_unsigned(fields[4], 16) << 16) | to_unsigned(fields[3], 16),
        to_unsigned(fields[5], 16),
    ]


def tap_channel(first, tap):
    return min(max(first + tap, 0), CHANNELS - 1)


def row_entry(word):
    lower = word & 3
    if lower == 3:
        lower = 2
    weight = min((word >> 16) & 0xFFFF, ONE_Q15)
    return lower, weight


def row_word(lower, weight):
    return (to_unsigned(weight, 16) << 16) | (lower & 3)


# arithmetic

def azimuthal_position(geometry, angle, channel):
    base, angle_step, channel_step = geometry
    position = base + angle * angle_step - channel * channel_step
    saturated = min(max(position, 0), LAST_POSITION)
    view = min(saturated >> 16, VIEWS - 2)
    weight = (saturated - view * ONE_Q16) >> 1
    return view, weight


def interpolate_views(lower, upper, weight):
    # python >> on a negative int is a floor, as the datapath's arithmetic shift
    return lower + (((upper - lower) * weight) >> 15)


def radial_sum(samples, weights):
    return sum(weight * sample for weight, sample in zip(weights, samples)) >> 14


def interpolate_rows(radial, lower, weight):
    difference = radial[lower + 1] - radial[lower]
    return saturate16(radial[lower] + ((difference * weight + ONE_Q14) >> 15))


def rebin_ray(fetch, tap_words, geometry, angle, taps):
    first, weights = tap_entry(tap_words, taps)
    window = []
    for tap in range(taps):
        channel = tap_channel(first, tap)
        view, weight = azimuthal_position(geometry, angle, channel)
        lower, upper = fetch(view, channel)
        window.append([interpolate_views(lower[q], upper[q], weight) for q in range(ROWS)])
    return [radial_sum([window[tap][q] for tap in range(taps)], weights) for q in range(ROWS)]


def rebin(fetch, tap_table, row_table, geometry, taps):
    check_taps(taps)
    outputs = [0] * TILE_BEATS
    for pair in range(ANGLE_PAIRS):
        for ray in range(RAYS):
            tap_words = tap_table[4 * ray:4 * ray + 4]
            lanes = []
            for angle in (2 * pair, 2 * pair + 1):
                radial = rebin_ray(fetch, tap_words, geometry, angle, taps)
                lanes.append([interpolate_rows(radial, *row_entry(row_table[4 * ray + row]))
                              for row in range(VIRTUAL_ROWS)])
            for row in range(VIRTUAL_ROWS):
                outputs[output_beat_index(pair, ray, row)] = pack_beat(lanes[0][row], lanes[1][row])
    return outputs


def rebin_tile(beats, tap_table, row_table, geometry, taps=4, buffer=0, store=None):
    store = store or TransposeBuffer()
    store.write_tile(buffer, beats)
    return rebin(lambda view, channel: store.fetch(buffer, view, channel), tap_table, row_table, geometry, taps)


def rebin_samples(samples, tap_table, row_table, geometry, taps=4):
    def fetch(view, channel):
        return samples[view][channel], samples[view + 1][channel]
    return rebin(fetch, tap_table, row_table, geometry, taps)


# ring data register

def ring_command(op, address, data):
    return (to_unsigned(address, 10) << 34) | (to_unsigned(data, 32) << 2) | (op & 3)


def ring_fields(word):
    return (word >> 34) & 0x3FF, (word >> 2) & 0xFFFFFFFF, word & 3


# stream model

class Rebinner:
    # tables are read when a tile's last beat is accepted. a tile whose read phase overlaps
    # a table write may see the old or the new word, so compare such a tile against both.

    def __init__(self, taps=4):
        check_taps(taps)
        self.taps = taps
        self.store = TransposeBuffer()
        self.tap_table = [0] * TABLE_WORDS
        self.row_table = [0] * TABLE_WORDS
        self.reset()

    def reset(self):
        self.beat_index = 0
        self.write_buffer = 0
        self.tile_count = 0
        self.staging = list(RESET_GEOMETRY)
        self.commits = [(None, tuple(RESET_GEOMETRY))]
        self.outputs = []
        self.last_beat_edges = []

    def geometry_at(self, edge):
        chosen = self.commits[0][1]
        for commit_edge, geometry in self.commits[1:]:
            if commit_edge <= edge:
                chosen = geometry
        return chosen

    def geometry_for_tile(self, last_edge):
        return self.geometry_at(last_edge - COMMIT_DELAY)

    def accept(self, edge, word):
        self.store.write(self.write_buffer, self.beat_index, word)
        self.beat_index += 1
        if self.beat_index < TILE_BEATS:
            return
        buffer = self.write_buffer
        geometry = self.geometry_for_tile(edge)
        words = rebin(lambda view, channel: self.store.fetch(buffer, view, channel),
                      self.tap_table, self.row_table, geometry, self.taps)
        first = edge + latency(self.taps)
        self.outputs.extend((first + offset, word) for offset, word in enumerate(words))
        self.last_beat_edges.append(edge)
        self.beat_index = 0
        self.write_buffer ^= 1
        self.tile_count = (self.tile_count + 1) % 65536

    def read_active(self, edge):
        # a read's edge is its acknowledge, which ends the cycle it returns. the last output beat is
        # registered at edge last + L + 2047 and stays on the port until the next edge.
        return any(last < edge <= last + latency(self.taps) + TILE_BEATS for last in self.last_beat_edges)

    def read_register(self, address, edge=0):
        if TAP_TABLE <= address < ROW_TABLE:
            return self.tap_table[address - TAP_TABLE], False
        if ROW_TABLE <= address < GEOMETRY_BASE:
            return self.row_table[address - ROW_TABLE], False
        if GEOMETRY_BASE <= address <= GEOMETRY_CHANNEL_STEP:
            return to_unsigned(self.staging[address - GEOMETRY_BASE], 32), False
        if address == GEOMETRY_COMMIT:
            return 0, False
        if ACTIVE_BASE <= address <= ACTIVE_CHANNEL_STEP:
            return to_unsigned(self.geometry_at(edge)[address - ACTIVE_BASE], 32), False
        if address == STATUS:
            return (self.tile_count << 16) | (int(self.read_active(edge)) << 11) | self.beat_index, False
        if address == CONFIG:
            return (latency(self.taps) << 8) | self.taps, False
        return 0, True

    def write_register(self, address, data, edge=0):
        data = to_unsigned(data, 32)
        if TAP_TABLE <= address < ROW_TABLE:
            self.tap_table[address - TAP_TABLE] = data
        elif ROW_TABLE <= address < GEOMETRY_BASE:
            self.row_table[address - ROW_TABLE] = data
        elif GEOMETRY_BASE <= address <= GEOMETRY_CHANNEL_STEP:
            self.staging[address - GEOMETRY_BASE] = to_signed(data, 32)
        elif address == GEOMETRY_COMMIT:
            self.commits.append((edge, tuple(self.staging)))
        else:
            return True
        return False


# test vectors

def to_q16(value):
    return int(round(value * ONE_Q16))


def quantize_weights(values, one):
    weights = [int(round(value * one)) for value in values]
    largest = max(range(len(weights)), key=lambda index: abs(values[index]))
    weights[largest] += one - sum(weights)
    return weights


def channel_position(ray):
    # parallel ray to fan channel, reaching a little past both detector ends
    spread = (ray - (RAYS - 1) / 2) / ((RAYS - 1) / 2)
    return (CHANNELS - 1) / 2 + 29.2 * math.asin(0.9 * spread)


def radial_taps(position, taps):
    if taps == 2:
        first = math.floor(position)
        offset = position - first
        return first, [1 - offset, offset]
    if taps == 3:
        nearest = round(position)
        offset = position - nearest
        return nearest - 1, [offset * (offset - 1) / 2, 1 - offset * offset, offset * (offset + 1) / 2]
    first = math.floor(position) - 1
    t = position - math.floor(position)
    return first, [
        -0.5 * t ** 3 + t ** 2 - 0.5 * t,
        1.5 * t ** 3 - 2.5 * t ** 2 + 1,
        -1.5 * t ** 3 + 2 * t ** 2 + 0.5 * t,
        0.5 * t ** 3 - 0.5 * t ** 2,
    ]


def make_tap_table(rng, taps):
    table = []
    for ray in range(RAYS):
        first, values = radial_taps(channel_position(ray), taps)
        weights = quantize_weights(values, ONE_Q14)
        words = tap_word(first, weights + [rng.getrandbits(16) for _ in range(6 - taps)])
        # unused fields carry noise so that a datapath reading them shows up
        words[0] |= rng.getrandbits(8) << 8
        words[3] |= rng.getrandbits(16) << 16
        table.extend(words)
    return table


def make_row_table(rng):
    table = []
    for ray in range(RAYS):
        tilt = 0.95 + 0.08 * math.cos(math.pi * (ray - (RAYS - 1) / 2) / (RAYS - 1))
        for row in range(VIRTUAL_ROWS):
            height = min(max(1.5 + (row - 1.5) * tilt, 0.0), 3.0)
            lower = min(int(height), 2)
            weight = int(round((height - lower) * ONE_Q15))
            code = lower
            if row == VIRTUAL_ROWS - 1 and ray % 16 == 5:
                code, weight = 3, ONE_Q15
            elif row == VIRTUAL_ROWS - 1 and ray % 16 == 11:
                weight = 0x8000 + rng.randrange(1, 0x8000)
            table.append(row_word(code, weight) | (rng.getrandbits(14) << 2))
    return table


def make_samples(rng):
    samples = [[[0] * ROWS for _ in range(CHANNELS)] for _ in range(VIEWS)]
    for view in range(VIEWS):
        for channel in range(CHANNELS):
            for row in range(ROWS):
                smooth = 14000 * math.sin(0.11 * channel + 0.37 * view + 0.5 * row) \
                    + 9000 * math.cos(0.05 * channel * channel / 8 - 0.21 * view)
                value = int(smooth) + rng.randrange(-300, 301)
                if rng.random() < 0.015:
                    value = rng.choice((-32768, 32767))
                samples[view][channel][row] = saturate16(value)

    # alternating extremes make the cubic overshoot and saturate both ways
    for view in range(4, 10):
        for channel, value in ((30, -32768), (31, 32767), (32, 32767), (33, -32768)):
            samples[view][channel] = [value] * ROWS
    for view in range(9, 14):
        for channel, value in ((40, 32767), (41, -32768), (42, -32768), (43, 32767)):
            samples[view][channel] = [value] * ROWS
    return samples


def make_case(seed, taps=4):
    rng = random.Random(seed)
    geometry = (to_q16(2.3), to_q16(0.9), to_q16(0.039))
    tap_table = make_tap_table(rng, taps)
    row_table = make_row_table(rng)
    samples = make_samples(rng)
    beats = tile_to_beats(samples)
    expected = rebin_tile(beats, tap_table, row_table, geometry, taps)
    return {
        "geometry": geometry,
        "tap_table": tap_table,
        "row_table": row_table,
        "beats": beats,
        "expected": expected,
    }


def case_statistics(case, taps=4):
    geometry = case["geometry"]
    tap_table = case["tap_table"]
    clamped_low = clamped_high = clamped_channels = 0
    for ray in range(RAYS):
        first, weights = tap_entry(tap_table[4 * ray:4 * ray + 4], taps)
        clamped_channels += sum(1 for tap in range(taps) if not 0 <= first + tap < CHANNELS)
        for angle in range(ANGLES):
            for tap in range(taps):
                channel = tap_channel(first, tap)
                base, angle_step, channel_step = geometry
                position = base + angle * angle_step - channel * channel_step
                clamped_low += position < 0
                clamped_high += position > LAST_POSITION
    negative_weights = sum(1 for ray in range(RAYS)
                           for weight in tap_entry(tap_table[4 * ray:4 * ray + 4], taps)[1] if weight < 0)
    samples = [value for word in case["expected"] for value in unpack_beat(word)]
    return {
        "positions below view 0": clamped_low,
        "positions above view 15": clamped_high,
        "taps clamped to channel 0 or 63": clamped_channels,
        "negative weights": negative_weights,
        "outputs at 32767": samples.count(32767),
        "outputs at -32768": samples.count(-32768),
    }


def write_hex(path, header, words):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for word in words:
            handle.write("%08x\n" % to_unsigned(word, 32))


def write_case(directory, seed, taps, command):
    case = make_case(seed, taps)
    os.makedirs(directory, exist_ok=True)
    header = "generated by %s" % command
    write_hex(os.path.join(directory, "input.hex"), header, case["beats"])
    write_hex(os.path.join(directory, "tap_table.hex"), header, case["tap_table"])
    write_hex(os.path.join(directory, "row_table.hex"), header, case["row_table"])
    write_hex(os.path.join(directory, "geometry.hex"), header, case["geometry"])
    write_hex(os.path.join(directory, "expected.hex"), header, case["expected"])
    return case


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def check_case(directory, taps):
    geometry = tuple(to_signed(word, 32) for word in read_hex(os.path.join(directory, "geometry.hex")))
    beats = read_hex(os.path.join(directory, "input.hex"))
    tap_table = read_hex(os.path.join(directory, "tap_table.hex"))
    row_table = read_hex(os.path.join(directory, "row_table.hex"))
    expected = read_hex(os.path.join(directory, "expected.hex"))
    actual = rebin_tile(beats, tap_table, row_table, geometry, taps)
    mismatches = [index for index in range(TILE_BEATS) if actual[index] != expected[index]]
    return len(beats), len(expected), mismatches


# self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, actual, expected):
        self.checks += 1
        if actual != expected:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, actual, expected))

    def raises(self, name, function, *arguments):
        self.checks += 1
        try:
            function(*arguments)
        except ValueError:
            return
        self.failures += 1
        print("FAIL %s: no error raised" % name)


def uniform_tables(first, weights, lower=0, weight=0):
    tap_table = []
    for _ in range(RAYS):
        tap_table.extend(tap_word(first, weights))
    row_table = [row_word(lower, weight)] * TABLE_WORDS
    return tap_table, row_table


def tile_of(function):
    return [[[function(view, channel, row) for row in range(ROWS)] for channel in range(CHANNELS)]
            for view in range(VIEWS)]


def lane_sample(outputs, angle, ray, row):
    word = outputs[output_beat_index(angle // 2, ray, row)]
    return unpack_beat(word)[angle % 2]


def run_selftest():
    test = SelfTest()

    # storage order and bank mapping
    for (view, channel, pair), place in {
            (0, 0, 0): (0, 0), (0, 0, 1): (1, 0), (1, 0, 0): (2, 0), (1, 63, 1): (3, 63),
            (2, 0, 0): (0, 64), (6, 5, 1): (1, 197), (7, 5, 0): (2, 197),
            (14, 63, 0): (0, 511), (15, 63, 1): (3, 511)}.items():
        test.equal("bank of word %r" % ((view, channel, pair),),
                   (bank_of(view, pair), address_of(view, channel)), place)
    test.equal("beat index of (0, 0, 1)", input_beat_index(0, 0, 1), 1)
    test.equal("beat index of (0, 1, 0)", input_beat_index(0, 1, 0), 2)
    test.equal("beat index of (1, 0, 0)", input_beat_index(1, 0, 0), 128)
    test.equal("beat index of (15, 63, 1)", input_beat_index(15, 63, 1), 2047)
    store = TransposeBuffer()
    store.write_tile(1, list(range(TILE_BEATS)))
    test.equal("last beat in bank 3 address 511", store.banks[1][3][511], 2047)
    test.equal("beat 129 in bank 3 address 0", store.banks[1][3][0], 129)
    test.equal("buffer A untouched", store.banks[0][0][0], None)
    conflicts = 0
    for view in range(VIEWS - 1):
        banks = {bank_of(v, pair) for v in (view, view + 1) for pair in (0, 1)}
        conflicts += len(banks) != BANKS
    test.equal("fetches without bank conflict", conflicts, 0)

    # output order
    test.equal("output beat 0", output_beat_position(0), (0, 0, 0))
    test.equal("output beat 1", output_beat_position(1), (0, 0, 1))
    test.equal("output beat 4", output_beat_position(4), (0, 1, 0))
    test.equal("output beat 256", output_beat_position(256), (1, 0, 0))
    test.equal("output beat 2047", output_beat_position(2047), (7, 63, 3))
    tap_table, row_table = uniform_tables(20, [ONE_Q14, 0, 0, 0])
    outputs = rebin_tile(tile_to_beats(tile_of(lambda v, c, q: 1000 * v)), tap_table, row_table, RESET_GEOMETRY)
    test.equal("beat 0 lanes at angles 0 and 1", outputs[0], pack_beat(0, 1000))
    test.equal("beat 1797 lanes at angles 14 and 15", outputs[7 * 256 + 5], pack_beat(14000, 15000))

    # azimuthal position, saturated before the split
    for base, place in ((-16384, (0, 0)), (0, (0, 0)), (15 * 65536, (14, 0x8000)),
                        (16 * 65536 + 16384, (14, 0x8000)), (7 * 65536 + 32768, (7, 0x4000)),
                        (65535, (0, 0x7FFF))):
        test.equal("position %d/65536" % base, azimuthal_position((base, 0, 0), 0, 0), place)
    stepped = (65536, 32768, 16384)
    test.equal("angle 3 channel 10 at position 0", azimuthal_position(stepped, 3, 10), (0, 0))
    test.equal("angle 15 channel 0 at position 8.5", azimuthal_position(stepped, 15, 0), (8, 0x4000))
    test.equal("angle 0 channel 63 below view 0", azimuthal_position(stepped, 0, 63), (0, 0))

    views = tile_to_beats(tile_of(lambda v, c, q: 1000 * v - 5 * c + 7 * q))
    tap_table, row_table = uniform_tables(10, [ONE_Q14, 0, 0, 0])
    for base, value in ((-16384, -50), (0, -50), (15 * 65536, 14950), (16 * 65536 + 16384, 14950),
                        (7 * 65536 + 32768, 7450)):
        outputs = rebin_tile(views, tap_table, row_table, (base, 0, 0))
        test.equal("sample at position %d/65536" % base, lane_sample(outputs, 0, 0, 0), value)
    steps = tile_to_beats(tile_of(lambda v, c, q: 10 if v <= 7 else 7))
    outputs = rebin_tile(steps, tap_table, row_table, (7 * 65536 + 32768, 0, 0))
    test.equal("azimuthal floor of -1.5", lane_sample(outputs, 0, 0, 0), 8)

    # taps clamped at channels 0 and 63
    ramp = tile_to_beats(tile_of(lambda v, c, q: -5 * c))
    quarter = [0x1000] * 4
    tap_table = tap_word(-2, quarter) + tap_word(62, quarter) + tap_word(-128, [ONE_Q14, 0, 0, 0]) \
        + tap_word(127, [ONE_Q14, 0, 0, 0])
    tap_table += [0] * (TABLE_WORDS - len(tap_table))
    row_table = [row_word(0, 0)] * TABLE_WORDS
    outputs = rebin_tile(ramp, tap_table, row_table, RESET_GEOMETRY)
    test.equal("first tap at channel -2", lane_sample(outputs, 0, 0, 0), -2)
    test.equal("first tap at channel 62", lane_sample(outputs, 0, 1, 0), -314)
    test.equal("first tap at channel -128", lane_sample(outputs, 0, 2, 0), 0)
    test.equal("first tap at channel 127", lane_sample(outputs, 0, 3, 0), -315)
    outputs = rebin_tile(ramp, tap_table, row_table, RESET_GEOMETRY, taps=2)
    test.equal("two taps from channel 62", lane_sample(outputs, 1, 1, 2), -157)
    test.equal("tap word fields", tap_entry([0xC000ABFE, 0x00030002, 0x00050004, 0x7FFF0006], 4),
               (-2, [-16384, 2, 3, 4]))

    # row weights, including row 3.0 with weight 1.0
    rows = tile_to_beats(tile_of(lambda v, c, q: 100 * q + 1))
    tap_table, _ = uniform_tables(5, [ONE_Q14, 0, 0, 0])
    row_table = [0] * TABLE_WORDS
    row_table[0:4] = [0x8000FFFE, 0x80000003, 0xFFFF0002, row_word(1, 0x4000)]
    outputs = rebin_tile(rows, tap_table, row_table, RESET_GEOMETRY)
    test.equal("row 3.0 as row 2 weight 1.0", lane_sample(outputs, 0, 0, 0), 301)
    test.equal("lower row code 3", lane_sample(outputs, 0, 0, 1), 301)
    test.equal("row weight above 1.0", lane_sample(outputs, 0, 0, 2), 301)
    test.equal("row 1.5", lane_sample(outputs, 0, 0, 3), 151)
    halves = tile_to_beats(tile_of(lambda v, c, q: (0, 1, 0, -1)[q]))
    row_table[0:3] = [row_word(0, 0x4000), row_word(2, 0x4000), row_word(1, 0x4000)]
    outputs = rebin_tile(halves, tap_table, row_table, RESET_GEOMETRY)
    test.equal("half rounds up from 0", lane_sample(outputs, 0, 0, 0), 1)
    test.equal("half rounds up from -0.5", lane_sample(outputs, 0, 0, 1), 0)
    test.equal("half rounds up from 0.5", lane_sample(outputs, 0, 0, 2), 1)

    # radial range and output saturation
    test.equal("radial sum at the top", radial_sum([32767] * 4, [32767] * 4), 262128)
    test.equal("radial sum at the bottom", radial_sum([32767] * 4, [-32768] * 4), -262136)
    test.equal("radial sum past 19 bits", radial_sum([-32768] * 4, [-32768] * 4), 262144)
    test.equal("radial floor", radial_sum([-5, 0, 0, 0], [4096, 0, 0, 0]), -2)
    test.equal("row result 32768 saturates", interpolate_rows([32767, 32768, 0, 0], 0, 0x8000), 32767)
    test.equal("row result -32769 saturates", interpolate_rows([-32768, -32769, 0, 0], 0, 0x8000), -32768)
    test.equal("row result 32767 passes", interpolate_rows([32766, 32768, 0, 0], 0, 0x4000), 32767)
    full = tile_to_beats(tile_of(lambda v, c, q: 32767))
    empty = tile_to_beats(tile_of(lambda v, c, q: -32768))
    tap_table = tap_word(0, [0x7FFF] * 4) + tap_word(0, [-32768] * 4)
    tap_table += [0] * (TABLE_WORDS - len(tap_table))
    row_table = [row_word(0, 0)] * TABLE_WORDS
    outputs = rebin_tile(full, tap_table, row_table, RESET_GEOMETRY)
    test.equal("positive saturation", lane_sample(outputs, 0, 0, 0), 32767)
    test.equal("negative saturation", lane_sample(outputs, 1, 1, 0), -32768)
    outputs = rebin_tile(empty, tap_table, row_table, RESET_GEOMETRY)
    test.equal("saturation from 262144", lane_sample(outputs, 0, 1, 0), 32767)

    # bank path against direct indexing
    rng = random.Random(3)
    noise = tile_of(lambda v, c, q: rng.randrange(-32768, 32768))
    tap_table = [rng.getrandbits(32) for _ in range(TABLE_WORDS)]
    row_table = [rng.getrandbits(32) for _ in range(TABLE_WORDS)]
    geometry = (to_q16(1.7), to_q16(0.85), to_q16(0.061))
    for taps in (2, 3, 4):
        test.equal("bank path at TAPS %d" % taps,
                   rebin_tile(tile_to_beats(noise), tap_table, row_table, geometry, taps),
                   rebin_samples(noise, tap_table, row_table, geometry, taps))

    # tap count and latency
    test.equal("latency at TAPS 2, 3, 4", [latency(2), latency(3), latency(4)], [15, 16, 17])
    test.raises("TAPS 5 rejected", latency, 5)
    test.raises("TAPS 6 rejected", check_taps, 6)

    # stream: buffers, latency from the last beat, commit rule
    rebinner = Rebinner()
    tap_table, row_table = uniform_tables(0, [ONE_Q14, 0, 0, 0])
    rebinner.tap_table[:] = tap_table
    rebinner.row_table[:] = row_table
    beats = tile_to_beats(tile_of(lambda v, c, q: v))
    for index, word in enumerate(beats[:-1]):
        rebinner.accept(3 + index, word)
    rebinner.accept(3 + TILE_BEATS - 1 + 5, beats[-1])
    test.equal("first output edge after a stall", rebinner.outputs[0][0], 2050 + 5 + 17)
    test.equal("buffer after one tile", rebinner.write_buffer, 1)
    test.equal("tile A last word", rebinner.store.banks[0][3][511], beats[-1])
    rebinner.write_register(GEOMETRY_BASE, to_q16(2.0))
    rebinner.write_register(GEOMETRY_COMMIT, 1, edge=3000)
    test.equal("staging alone changes nothing", rebinner.read_register(ACTIVE_BASE, 2999), (0, False))
    test.equal("active base after commit", rebinner.read_register(ACTIVE_BASE, 3000), (to_q16(2.0), False))
    test.equal("tile 7 cycles after commit", rebinner.geometry_for_tile(3007), RESET_GEOMETRY)
    test.equal("tile 8 cycles after commit", rebinner.geometry_for_tile(3008), (to_q16(2.0), ONE_Q16, 0))
    test.equal("commit reads 0", rebinner.read_register(GEOMETRY_COMMIT), (0, False))
    test.equal("config at TAPS 4", rebinner.read_register(CONFIG), (0x1104, False))
    test.equal("status after one tile", rebinner.read_register(STATUS, 10000), (0x10000, False))
    last_output = rebinner.outputs[-1][0]
    test.equal("status flag at the last beat's edge", rebinner.read_register(STATUS, 2055), (0x10000, False))
    test.equal("status flag after the last beat", rebinner.read_register(STATUS, 2056), (0x10800, False))
    test.equal("status flag with the last output beat on the port", rebinner.read_register(STATUS, last_output + 1),
               (0x10800, False))
    test.equal("status flag after the last output beat", rebinner.read_register(STATUS, last_output + 2),
               (0x10000, False))
    test.equal("write to a read-only register", rebinner.write_register(ACTIVE_BASE, 1), True)
    test.equal("read of 0x209", rebinner.read_register(0x209), (0, True))
    test.equal("read of 0x3ff", rebinner.read_register(0x3FF), (0, True))
    rebinner.reset()
    test.equal("geometry after core reset", rebinner.read_register(ACTIVE_ANGLE_STEP), (ONE_Q16, False))
    test.equal("tables survive core reset", rebinner.read_register(TAP_TABLE), (tap_table[0], False))

    # ring data register layout
    test.equal("ring write of commit", ring_command(OP_WRITE, GEOMETRY_COMMIT, 0xDEADBEEF), 0x80F7AB6FBBE)
    test.equal("ring fields", ring_fields(0x80F7AB6FBBE), (0x203, 0xDEADBEEF, 2))

    print("%d checks, %d failed" % (test.checks, test.failures))
    print("selftest %s" % ("FAIL" if test.failures else "PASS"))
    return 1 if test.failures else 0


def main(arguments):
    parser = argparse.ArgumentParser(description="Reference model of the rebinner slice.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="run the hand-computed cases")
    vectors = commands.add_parser("vectors", help="write one tile of test vectors")
    vectors.add_argument("directory")
    vectors.add_argument("--seed", type=int, required=True)
    vectors.add_argument("--taps", type=int, default=4, choices=(2, 3, 4))
    check = commands.add_parser("check", help="recompute expected.hex of a case directory")
    check.add_argument("directory")
    check.add_argument("--taps", type=int, default=4, choices=(2, 3, 4))
    options = parser.parse_args(arguments)

    if options.command == "selftest":
        return run_selftest()

    if options.command == "vectors":
        command = "python3 model/rebinner_model.py vectors %s --seed %d" % (options.directory, options.seed)
        if options.taps != 4:
            command += " --taps %d" % options.taps
        case = write_case(options.directory, options.seed, options.taps, command)
        for name, count in case_statistics(case, options.taps).items():
            print("%-34s %d" % (name, count))
        return 0

    beats, expected, mismatches = check_case(options.directory, options.taps)
    print("%d input beats, %d expected beats, %d mismatches" % (beats, expected, len(mismatches)))
    return 0 if beats == TILE_BEATS and expected == TILE_BEATS and not mismatches else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
