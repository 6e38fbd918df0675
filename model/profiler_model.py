#!/usr/bin/env python3
"""Bit-exact reference model of the Conchos-SJP profiler and its lane."""

import argparse
import math
import sys

WINDOW = 32
TILE = 64
SAMPLES = 32
LINES = (-1, 0, 1)
POSITION_MAX = 1983

SINE_TABLE = [math.floor(16384 * math.sin(math.pi * k / 128) + 0.5) for k in range(65)]
TAN_TABLE = [math.floor(256 * math.tan(math.radians((k + 1) * 90 / 64)) + 0.5) for k in range(63)]

ID_VALUE = 0x534A5001

REG_ID = 0x000
REG_STATUS = 0x004
REG_DROPPED_TILES = 0x008
REG_MISMATCHED_LEADS = 0x00C
REG_LEADS_DONE = 0x010
REG_LATERAL_OFFSET = 0x020
REG_PASS_LIMIT = 0x024
REG_BRIDGE_LEVEL = 0x028
REG_HEIGHT_SCALE = 0x02C
REG_BREAKPOINTS = 0x030

SETTING_MASKS = {
    REG_LATERAL_OFFSET: 0x3F,
    REG_PASS_LIMIT: 0x3,
    REG_BRIDGE_LEVEL: 0xFFFF,
    REG_HEIGHT_SCALE: 0xFFFF,
    REG_BREAKPOINTS: 0xFFFF,
}

SETTING_RESETS = {
    REG_LATERAL_OFFSET: 0x20,
    REG_PASS_LIMIT: 3,
    REG_BRIDGE_LEVEL: 0x0200,
    REG_HEIGHT_SCALE: 0x0CCD,
    REG_BREAKPOINTS: 0xB050,
}

RESP_OKAY = 0
RESP_SLVERR = 2


def clamp(value, low, high):
    return max(low, min(high, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    return clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


# angle tables

def sine(angle):
    angle &= 255
    if angle <= 64:
        return SINE_TABLE[angle]
    if angle <= 128:
        return SINE_TABLE[128 - angle]
    if angle <= 192:
        return -SINE_TABLE[angle - 128]
    return -SINE_TABLE[256 - angle]


def cosine(angle):
    return sine((angle + 64) & 255)


# window placement

def window_origin(center):
    """Origin of the window on one axis and the window-relative center (u5.4)."""
    origin = clamp((center >> 4) - 16, 0, TILE - WINDOW)
    return origin, center - 16 * origin


def cut_window(tile, origin_x, origin_y):
    return [tile[origin_y + row][origin_x:origin_x + WINDOW] for row in range(WINDOW)]


# lane header and window link

class Settings:
    def __init__(self, offset=0x20, pass_limit=3, bridge=0x0200, scale=0x0CCD, b1=0x50, b2=0xB0):
        self.offset = offset
        self.pass_limit = pass_limit
        self.bridge = bridge
        self.scale = scale
        self.b1 = b1
        self.b2 = b2

    @classmethod
    def from_registers(cls, registers):
        breakpoints = registers[REG_BREAKPOINTS]
        return cls(offset=registers[REG_LATERAL_OFFSET],
                   pass_limit=registers[REG_PASS_LIMIT],
                   bridge=registers[REG_BRIDGE_LEVEL],
                   scale=registers[REG_HEIGHT_SCALE],
                   b1=breakpoints & 0xFF,
                   b2=breakpoints >> 8)

    def copy(self):
        return Settings(self.offset, self.pass_limit, self.bridge, self.scale, self.b1, self.b2)


class Header:
    def __init__(self, cx, cy, angle, length, tag, tile, settings):
        self.cx = cx
        self.cy = cy
        self.angle = angle
        self.length = length
        self.tag = tag
        self.tile = tile
        self.passes = settings.pass_limit + 1
        self.offset = settings.offset
        self.bridge = settings.bridge
        self.scale = settings.scale
        self.b1 = settings.b1
        self.b2 = settings.b2

    def beats(self):
        beat0 = (self.cx | self.cy << 9 | self.angle << 18 | self.length << 26
                 | self.tag << 32 | self.tile << 48 | (self.passes - 1) << 52)
        beat1 = (self.offset | self.bridge << 6 | self.scale << 22 | self.b1 << 38 | self.b2 << 46)
        return beat0, beat1

    @classmethod
    def from_beats(cls, beat0, beat1):
        settings = Settings(offset=field(beat1, 0, 6), pass_limit=field(beat0, 52, 2),
                            bridge=field(beat1, 6, 16), scale=field(beat1, 22, 16),
                            b1=field(beat1, 38, 8), b2=field(beat1, 46, 8))
        return cls(field(beat0, 0, 9), field(beat0, 9, 9), field(beat0, 18, 8), field(beat0, 26, 6),
                   field(beat0, 32, 16), field(beat0, 48, 4), settings)


def window_beats(window):
    beats = []
    for n in range(256):
        row, word = n >> 3, n & 7
        beats.append(sum(window[row][4 * word + m] << (16 * m) for m in range(4)))
    return beats


def window_from_beats(beats):
    window = [[0] * WINDOW for _ in range(WINDOW)]
    for n, beat in enumerate(beats):
        row, word = n >> 3, n & 7
        for m in range(4):
            window[row][4 * word + m] = field(beat, 16 * m, 16)
    return window


# address stepper

def sample_positions(header):
    """Clamped sample positions (xs, ys) in 2^-6 pixel for j = -1, 0, +1, and the clamp flag."""
    s = sine(header.angle)
    c = cosine(header.angle)
    step_x = (header.length * c) >> 5
    step_y = (header.length * s) >> 5
    offset_x = -((header.offset * s) >> 4)
    offset_y = (header.offset * c) >> 4
    positions = {}
    clamped = False
    for j in LINES:
        line = []
        for i in range(SAMPLES):
            x = (header.cx << 10) + j * offset_x - ((31 * step_x) >> 1) + i * step_x
            y = (header.cy << 10) + j * offset_y - ((31 * step_y) >> 1) + i * step_y
            xs = x >> 8
            ys = y >> 8
            if not 0 <= xs <= POSITION_MAX or not 0 <= ys <= POSITION_MAX:
                clamped = True
            line.append((clamp(xs, 0, POSITION_MAX), clamp(ys, 0, POSITION_MAX)))
        positions[j] = line
    return positions, clamped


# bilinear resampler

def resample(window, xs, ys):
    x0, fx = xs >> 6, xs & 63
    y0, fy = ys >> 6, ys & 63
    top = window[y0][x0] * (64 - fx) + window[y0][x0 + 1] * fx
    bottom = window[y0 + 1][x0] * (64 - fx) + window[y0 + 1][x0 + 1] * fx
    value = top * (64 - fy) + bottom * fy
    return (value + 2048) >> 12


# weighted least-squares accumulator

def memberships(i, b1, b2):
    r1 = clamp(8 * i - b1 + 4, 0, 8)
    r2 = clamp(8 * i - b2 + 4, 0, 8)
    return 8 - r1, r1 - r2, r2


def walk(samples, b1, b2, segments):
    """One walk of the three lines: sums [W, S1, S2, H, SH] for the given segments."""
    sums = {k: [0, 0, 0, 0, 0] for k in segments}
    for j in LINES:
        line_weight = 2 if j == 0 else 1
        for i in range(SAMPLES):
            h = samples[j][i]
            share = memberships(i, b1, b2)
            for k in segments:
                w = line_weight * share[k]
                total = sums[k]
                total[0] += w
                total[1] += w * i
                total[2] += w * i * i
                total[3] += w * h
                total[4] += w * i * h
    return sums


def accumulate(samples, b1, b2, accum_segments):
    """Sums of the three segments for one pass, walked as the lane's ACCUM_SEGMENTS allows."""
    if accum_segments == 3:
        walks = [(0, 1, 2)]
    elif accum_segments == 2:
        walks = [(0, 1), (2,)]
    else:
        raise ValueError("ACCUM_SEGMENTS must be 2 or 3")
    sums = {}
    for segments in walks:
        sums.update(walk(samples, b1, b2, segments))
    return [sums[k] for k in range(3)]


def bridge_gaps(samples, level):
    minus = sum(1 for h in samples[-1] if h < level)
    plus = sum(1 for h in samples[1] if h < level)
    return minus, plus


# breakpoint solver

def determinants(total):
    w, s1, s2, h, sh = total
    d = w * s2 - s1 * s1
    na = s2 * h - s1 * sh
    nb = w * sh - s1 * h
    return d, na, nb


def normalize(d, na, nb):
    largest = max(abs(d), abs(na), abs(nb))
    shift = max(0, largest.bit_length() - 23)
    return d >> shift, na >> shift, nb >> shift


def breakpoint_quotient(first, second):
    """Intersection of two normalized lines: (num, den) with den made non-negative."""
    d0, na0, nb0 = first
    d1, na1, nb1 = second
    num = na0 * d1 - na1 * d0
    den = nb1 * d0 - nb0 * d1
    if den < 0:
        num, den = -num, -den
    return num, den


def solve(sums, b1, b2):
    """New breakpoints for the next pass, or None where the update is rejected."""
    raw = [determinants(total) for total in sums]
    lines = [normalize(*triple) for triple in raw]
    num1, den1 = breakpoint_quotient(lines[0], lines[1])
    num2, den2 = breakpoint_quotient(lines[1], lines[2])
    if any(triple[0] <= 0 for triple in raw):
        return None
    if den1 == 0 or den2 == 0 or num1 < 0 or num2 < 0:
        return None
    q1 = (8 * num1) // den1
    q2 = (8 * num2) // den2
    if q1 > 255 or q2 > 255 or q1 >= q2:
        return None
    return q1, q2


# feature extractor

def fillet_slope(d1, nb1):
    magnitude = (16 * abs(nb1)) // d1
    return saturate(-magnitude if nb1 < 0 else magnitude, 16)


def wetting_code(slope, scale, length):
    strength = abs(slope) * scale
    return sum(1 for k in range(63) if strength >= TAN_TABLE[k] * length * 128)


# lane

class LeadResult:
    def __init__(self, tag, tile):
        self.tag = tag
        self.tile = tile
        self.error = 0
        self.clamp = 0
        self.invalid = 0
        self.passes = 0
        self.angle_code = 0
        self.height = 0
        self.slope = 0
        self.b1 = 0
        self.b2 = 0
        self.gap_minus = 0
        self.gap_plus = 0

    def beats(self):
        beat0 = (self.tag | self.tile << 16 | self.error << 20 | self.clamp << 21 | self.invalid << 22
                 | self.passes << 23 | self.angle_code << 26 | (self.height & 0xFFFF) << 32
                 | (self.slope & 0xFFFF) << 48)
        beat1 = self.b1 | self.b2 << 8 | self.gap_minus << 16 | self.gap_plus << 22
        return beat0, beat1

    @classmethod
    def from_beats(cls, beat0, beat1):
        result = cls(field(beat0, 0, 16), field(beat0, 16, 4))
        result.error = field(beat0, 20, 1)
        result.clamp = field(beat0, 21, 1)
        result.invalid = field(beat0, 22, 1)
        result.passes = field(beat0, 23, 3)
        result.angle_code = field(beat0, 26, 6)
        result.height = signed(field(beat0, 32, 16), 16)
        result.slope = signed(field(beat0, 48, 16), 16)
        result.b1 = field(beat1, 0, 8)
        result.b2 = field(beat1, 8, 8)
        result.gap_minus = field(beat1, 16, 6)
        result.gap_plus = field(beat1, 22, 6)
        return result

    def describe(self):
        return ("tag=%04x tile=%d err=%d clamp=%d invalid=%d passes=%d angle=%d height=%d slope=%d "
                "b1=%d b2=%d gaps=%d/%d" % (self.tag, self.tile, self.error, self.clamp, self.invalid,
                                           self.passes, self.angle_code, self.height, self.slope,
                                           self.b1, self.b2, self.gap_minus, self.gap_plus))


def error_result(tag, tile):
    result = LeadResult(tag, tile)
    result.error = 1
    return result


def run_lead(header, window, accum_segments=3, trace=None):
    positions, clamped = sample_positions(header)
    samples = {j: [resample(window, xs, ys) for xs, ys in positions[j]] for j in LINES}

    result = LeadResult(header.tag, header.tile)
    result.clamp = int(clamped)
    b1, b2 = header.b1, header.b2
    invalid = False
    sums = None
    for number in range(1, header.passes + 1):
        sums = accumulate(samples, b1, b2, accum_segments)
        update = solve(sums, b1, b2)
        result.passes = number
        if trace is not None:
            trace.append((number, b1, b2, sums, update))
        if update is None:
            invalid = True
            break
        if update == (b1, b2):
            break
        b1, b2 = update

    d1, _, nb1 = determinants(sums[1])
    if d1 == 0:
        invalid = True
    if not invalid:
        result.slope = fillet_slope(d1, nb1)
        result.height = saturate((result.slope * (b2 - b1)) >> 7, 16)
        result.angle_code = wetting_code(result.slope, header.scale, header.length)
    result.invalid = int(invalid)
    result.b1 = b1
    result.b2 = b2
    result.gap_minus, result.gap_plus = bridge_gaps(samples, header.bridge)
    return result


def lane(header_beats, data_beats, accum_segments=3):
    """The lane alone: two header beats and 256 window beats in, two result beats out."""
    header = Header.from_beats(*header_beats)
    window = window_from_beats(data_beats)
    return run_lead(header, window, accum_segments).beats()


# descriptors

class Descriptor:
    def __init__(self, cx, cy, angle, length, tag, tile, last=False, reserved=0):
        self.cx = cx
        self.cy = cy
        self.angle = angle
        self.length = length
        self.tag = tag
        self.tile = tile
        self.last = last
        self.reserved = reserved

    def word(self):
        return (self.cx | self.cy << 10 | self.angle << 20 | self.length << 28 | self.tag << 34
                | self.tile << 50 | self.reserved << 54)

    @classmethod
    def from_word(cls, word, last):
        return cls(field(word, 0, 10), field(word, 10, 10), field(word, 20, 8), field(word, 28, 6),
                   field(word, 34, 16), field(word, 50, 4), last, field(word, 54, 10))


def make_header(descriptor, settings):
    origin_x, center_x = window_origin(descriptor.cx)
    origin_y, center_y = window_origin(descriptor.cy)
    header = Header(center_x, center_y, descriptor.angle, descriptor.length, descriptor.tag,
                    descriptor.tile, settings)
    return header, origin_x, origin_y


# registers

class Registers:
    def __init__(self):
        self.settings = dict(SETTING_RESETS)

    def reset(self):
        self.settings = dict(SETTING_RESETS)

    def current(self):
        return Settings.from_registers(self.settings)


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)


# top level

class Tile:
    def __init__(self, number, heights, lost=0):
        self.number = number & 15
        self.heights = heights
        self.lost = lost & 15


TILE_BEATS = TILE * TILE // 4


class Beat:
    """One accepted s_tile beat: s_tile_tuser[4], s_tile_tlast, s_tile_tuser[3:0], and where its heights come from."""

    def __init__(self, start, last, user=0, heights=None, index=0):
        self.start = bool(start)
        self.last = bool(last)
        self.user = user & 15
        self.heights = heights
        self.index = index


class TileInput:
    """The sensor side at the beat level: which accepted beats make a tile, and which tiles are kept or dropped.

    A tile starts only on a beat with s_tile_tuser[4] high.  Beats outside a tile are discarded and not
    counted.  A tile is dropped when its tlast comes before beat 1,024, when it reaches beat 1,024 without
    tlast, or when a start of tile arrives before it has ended; that start of tile starts the next tile.
    After every reset of the sensor or core domain, the power-up one included, beats are discarded up to
    the next start of tile, and a tile cut by the reset is aborted without counting.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.count = 0
        self.number = 0
        self.heights = None
        self.contiguous = True

    def beat(self, beat):
        """Takes one accepted beat; returns the events it causes: ("complete", number, heights) or ("dropped",)."""
        events = []
        if beat.start:
            if self.open:
                events.append(("dropped",))
            self.open = True
            self.count = 0
            self.number = beat.user
            self.heights = beat.heights
            self.contiguous = beat.index == 0
        elif not self.open:
            return events
        elif beat.heights is not self.heights or beat.index != self.count:
            self.contiguous = False
        self.count += 1
        if beat.last:
            if self.count == TILE_BEATS:
                if not self.contiguous or self.heights is None:
                    raise ValueError("a complete tile whose beats are not one tile's 1,024 beats in order")
                events.append(("complete", self.number, self.heights))
            else:
                events.append(("dropped",))
            self.open = False
        elif self.count == TILE_BEATS:
            events.append(("dropped",))
            self.open = False
        return events


class Profiler:
    """Logical model of the top: tiles and descriptors in order, results and counters out."""

    def __init__(self, accum_segments=3):
        self.accum_segments = accum_segments
        self.registers = Registers()
        self.tile_input = TileInput()
        self.tiles = []
        self.current = None
        self.results = []
        self.reset_core()

    def reset_core(self):
        """core_rst_n: tiles, descriptors, status and counts, and the sensor side up to the next start of tile."""
        self.tile_input.reset()
        self.tiles = []
        self.current = None
        self.lost = 0
        self.previous = None
        self.status = 0
        self.dropped = 0
        self.mismatched = 0
        self.done = 0

    def reset_sensor(self):
        """sensor_rst_n: the tile being written is aborted without counting; stored tiles stay.

        The aborted tile still counts as lost.  The model takes its first beat to have reached the writer,
        so plans cut a tile well after its start."""
        if self.tile_input.open:
            self.lost += 1
        self.tile_input.reset()

    def tile_beats(self, beats):
        """Accepted s_tile beats in order; returns the numbers of the tiles they complete."""
        completed = []
        for beat in beats:
            for event in self.tile_input.beat(beat):
                if event[0] == "complete":
                    self.tile_complete(event[1], event[2])
                    completed.append(event[1])
                else:
                    self.tile_dropped()
        return completed

    def reset_ctrl(self):
        self.registers.reset()

    def write(self, address, data, strobe=0xF):
        mask = strobe_mask(strobe)
        if address in SETTING_MASKS:
            value = (self.registers.settings[address] & ~mask) | (data & mask)
            self.registers.settings[address] = value & SETTING_MASKS[address]
            return RESP_OKAY
        if address == REG_STATUS:
            self.status &= ~(data & mask & 0x3)
            return RESP_OKAY
        if address in (REG_ID, REG_DROPPED_TILES, REG_MISMATCHED_LEADS, REG_LEADS_DONE):
            return RESP_OKAY
        return RESP_SLVERR

    def read(self, address):
        if address in SETTING_MASKS:
            return self.registers.settings[address], RESP_OKAY
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: self.status,
            REG_DROPPED_TILES: self.dropped,
            REG_MISMATCHED_LEADS: self.mismatched,
            REG_LEADS_DONE: self.done,
        }
        if address in values:
            return values[address], RESP_OKAY
        return 0, RESP_SLVERR

    def tile_complete(self, number, heights):
        # the gap in the numbers also holds tiles whose start mark never arrived
        if self.previous is None:
            lost = self.lost
        else:
            lost = number - self.previous - 1
        self.tiles.append(Tile(number, heights, lost))
        self.previous = number & 15
        self.lost = 0

    def tile_dropped(self):
        self.lost += 1
        self.dropped = min(self.dropped + 1, 0xFFFF)
        self.status |= 2

    def descriptor(self, descriptor, settings=None):
        """Process one descriptor in order; returns the LeadResult or None."""
        if settings is None:
            settings = self.registers.current()
        while True:
            if self.current is None:
                if not self.tiles:
                    raise RuntimeError("descriptor for tile %d waits for a tile that never comes"
                                       % descriptor.tile)
                self.current = self.tiles.pop(0)
            distance = (descriptor.tile - self.current.number) & 15
            # the tiles lost just ahead of this one are older, as are those 8 or more behind it
            older = distance >= 8 or distance + self.current.lost >= 16
            if distance == 0:
                result = None
                if descriptor.length:
                    header, origin_x, origin_y = make_header(descriptor, settings)
                    window = cut_window(self.current.heights, origin_x, origin_y)
                    result = run_lead(header, window, self.accum_segments)
                    self.done = (self.done + 1) & 0xFFFFFFFF
                if descriptor.last:
                    self.current = None
                break
            if not older:
                self.current = None
                continue
            # a zero-length descriptor raises the count and the status bit too, but returns no result
            result = error_result(descriptor.tag, descriptor.tile) if descriptor.length else None
            self.mismatched = min(self.mismatched + 1, 0xFFFF)
            self.status |= 1
            break
        if result is not None:
            self.results.append(result)
        return result


# self test

def flat_window(level):
    return [[level] * WINDOW for _ in range(WINDOW)]


def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    check("T[32]", SINE_TABLE[32], 11585)
    check("T[64]", SINE_TABLE[64], 16384)
    check("T[1]", SINE_TABLE[1], 402)
    check("S(200)", sine(200), -SINE_TABLE[56])
    check("C(0)", cosine(0), 16384)
    check("C(128)", cosine(128), -16384)
    check("C(96)", cosine(96), -11585)
    check("TAN[31]", TAN_TABLE[31], 256)
    check("TAN[62]", TAN_TABLE[62], 10428)
    for k in range(65):
        exact = 16384 * math.sin(math.pi * k / 128) + 0.5
        if abs(exact - round(exact)) < 1e-6:
            failures.append("sine table entry %d sits on a rounding edge" % k)

    check("origin 3.5", window_origin(0x038), (0, 0x038))
    check("origin 20.25", window_origin(0x144), (4, 0x104))
    check("origin 60.0", window_origin(0x3C0), (32, 0x1C0))
    check("origin 63.9375", window_origin(0x3FF), (32, 0x1FF))

    check("resample corner", resample(flat_window(700), 0, 0), 700)
    ramp = [[16 * column for column in range(WINDOW)] for _ in range(WINDOW)]
    check("resample half", resample(ramp, (3 << 6) | 32, 0), 56)

    settings = Settings()
    header = Header(0x100, 0x100, 0, 20, 0x1234, 5, settings)
    result = run_lead(header, flat_window(1000))
    check("flat invalid", result.invalid, 1)
    check("flat passes", result.passes, 1)
    check("flat slope", (result.slope, result.height, result.angle_code), (0, 0, 0))
    check("flat breakpoints", (result.b1, result.b2), (0x50, 0xB0))
    check("flat gaps", (result.gap_minus, result.gap_plus), (0, 0))
    result = run_lead(header, flat_window(100))
    check("low gaps", (result.gap_minus, result.gap_plus), (32, 32))

    header = Header(0x1F0, 0x100, 0, 40, 1, 0, settings)
    check("clamp at right edge", sample_positions(header)[1], True)
    positions, _ = sample_positions(header)
    check("clamped position", positions[0][31][0], POSITION_MAX)
    header = Header(0x010, 0x100, 128, 10, 1, 0, settings)
    check("clamp at left edge", sample_positions(header)[1], True)

    # the largest reach of the specification stays unclamped for every angle
    for angle in range(256):
        for offset in range(0, 64, 7):
            length = (224 - offset) // 8
            for cx, cy in ((256, 256), (271, 271), (256, 271), (271, 256)):
                reach = Header(cx, cy, angle, length, 0, 0, Settings(offset=offset))
                if sample_positions(reach)[1]:
                    failures.append("clamped inside the free reach: angle %d L %d d %d center %d,%d"
                                    % (angle, length, offset, cx, cy))

    window = ramp_fillet_window()
    for angle in (0, 64):
        header = Header(0x100, 0x100, angle, 24, 7, 3, settings)
        rotated = window if angle == 0 else [list(row) for row in zip(*window)]
        results = [run_lead(header, rotated, segments).beats() for segments in (2, 3)]
        check("segments 2 and 3 at angle %d" % angle, results[0], results[1])
        fit = LeadResult.from_beats(*results[1])
        check("fillet valid at angle %d" % angle, fit.invalid, 0)
        if not fit.slope > 0 or not fit.angle_code > 0:
            failures.append("fillet at angle %d has no slope: %s" % (angle, fit.describe()))

    beats = window_beats(window)
    header = Header(0x100, 0x100, 0, 24, 7, 3, settings)
    check("lane beats", lane(header.beats(), beats), run_lead(header, window).beats())
    check("header round trip", Header.from_beats(*header.beats()).beats(), header.beats())

    check("slope rounds toward zero", fillet_slope(3, -1), -5)
    check("slope saturates", fillet_slope(1, 5000), 32767)

    model = Profiler()
    check("register reset", model.read(REG_BREAKPOINTS), (0xB050, RESP_OKAY))
    check("unmapped", model.read(0x014), (0, RESP_SLVERR))
    model.write(REG_LATERAL_OFFSET, 0xFFFFFFFF, 0x1)
    check("setting mask", model.read(REG_LATERAL_OFFSET), (0x3F, RESP_OKAY))
    model.tile_complete(3, [[500] * TILE for _ in range(TILE)])
    model.tile_complete(4, [[500] * TILE for _ in range(TILE)])
    check("older descriptor", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 9, 2)).error, 1)
    check("mismatch count", (model.mismatched, model.status), (1, 1))
    check("older zero-length descriptor", model.descriptor(Descriptor(0x200, 0x200, 0, 0, 9, 2, True)), None)
    check("zero-length mismatch count", (model.mismatched, model.current.number), (2, 3))
    check("newer descriptor", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 9, 4)).error, 0)
    check("current tile", model.current.number, 4)

    # dropped tiles just ahead of a complete tile, where the plain difference reads as newer
    model = Profiler()
    for _ in range(9):
        model.tile_dropped()
    model.tile_complete(9, [[500] * TILE for _ in range(TILE)])
    check("dropped tile ahead", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 1, 0, True)).error, 1)
    check("tile after the drops", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 2, 9, True)).error, 0)
    for _ in range(16):
        model.tile_dropped()
    model.tile_complete(10, [[500] * TILE for _ in range(TILE)])
    check("sixteen drops read as none", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 3, 10, True)).error, 0)

    # tiles lost to a sensor reset or a missing start mark, counted by the gap after a complete tile
    model = Profiler()
    model.tile_complete(0, [[500] * TILE for _ in range(TILE)])
    for _ in range(8):
        model.tile_dropped()
    model.tile_complete(10, [[500] * TILE for _ in range(TILE)])
    check("gap after a complete tile", model.tiles[-1].lost, 9)
    check("tile 0", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 4, 0, True)).error, 0)
    check("first lost tile", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 5, 1, True)).error, 1)
    check("tile after the lost ones", model.descriptor(Descriptor(0x200, 0x200, 0, 20, 6, 10, True)).error, 0)

    # start of tile
    heights = [[500] * TILE for _ in range(TILE)]

    def stream(count, start=True, last_at=None, number=0, first=0):
        return [Beat(start and n == 0, n + 1 == last_at, number if n == 0 else 15 - number, heights, first + n)
                for n in range(count)]

    model = Profiler()
    check("unmarked beats", model.tile_beats(stream(20, start=False, last_at=20) + stream(TILE_BEATS, False,
                                             TILE_BEATS)), [])
    check("unmarked beats not counted", (model.dropped, model.status), (0, 0))
    check("first tile after power-up", model.tile_beats(stream(TILE_BEATS, last_at=TILE_BEATS, number=3)), [3])
    check("one-beat tile", model.tile_beats(stream(1, last_at=1, number=4)), [])
    check("one-beat tile dropped", (model.dropped, model.status), (1, 2))
    check("start inside a tile", model.tile_beats(stream(300, number=5) + stream(TILE_BEATS, last_at=TILE_BEATS,
                                                                                  number=6)), [6])
    check("start inside a tile dropped", model.dropped, 2)
    check("start at beat 1,024", model.tile_beats(stream(TILE_BEATS - 1, number=7)
                                                   + stream(TILE_BEATS, last_at=TILE_BEATS, number=8)), [8])
    check("no tlast at beat 1,024", model.tile_beats(stream(TILE_BEATS + 40, last_at=TILE_BEATS + 40, number=9)
                                                      + stream(TILE_BEATS, last_at=TILE_BEATS, number=10)), [10])
    check("dropped so far", model.dropped, 4)
    check("one-beat tile inside a tile", model.tile_beats(stream(10, number=11) + stream(1, last_at=1)), [])
    check("short tile", model.tile_beats(stream(TILE_BEATS - 1, last_at=TILE_BEATS - 1)), [])
    check("dropped in all", model.dropped, 7)
    model.tile_beats(stream(500, number=12))
    model.reset_sensor()
    check("tile cut by a reset", model.tile_beats(stream(TILE_BEATS - 500, False, TILE_BEATS - 500, first=500)
                                                   + stream(TILE_BEATS, last_at=TILE_BEATS, number=13)), [13])
    check("cut tile not counted", model.dropped, 7)
    check("stored tiles", [tile.number for tile in model.tiles], [3, 6, 8, 10, 13])

    # before the first complete tile the writer's own count, after it the gap
    model = Profiler()
    model.tile_beats(stream(1, last_at=1, number=3) + stream(500, number=4))
    model.reset_sensor()
    model.tile_beats(stream(TILE_BEATS, last_at=TILE_BEATS, number=5))
    check("dropped and cut before the first complete tile", model.tiles[-1].lost, 2)
    model.tile_beats(stream(TILE_BEATS, False, TILE_BEATS, number=6)
                     + stream(TILE_BEATS, last_at=TILE_BEATS, number=7))
    check("unmarked tile in the gap", model.tiles[-1].lost, 1)

    for line in failures:
        print("FAIL " + line)
    print("selftest %s (%d failures)" % ("passed" if not failures else "failed", len(failures)))
    return 0 if not failures else 1


def ramp_fillet_window():
    """A fillet rising along +x: toe 800 to x = 12, ramp of 40 a pixel to x = 20, top beyond."""
    window = []
    for _ in range(WINDOW):
        row = []
        for column in range(WINDOW):
            position = clamp(column - 12, 0, 8)
            row.append(800 + 40 * position * 4)
        window.append(row)
    return window


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values")
    parser.add_argument("--segments", type=int, default=3, choices=(2, 3), help="ACCUM_SEGMENTS")
    parser.add_argument("--header", nargs=2, metavar="BEAT", help="two header beats in hex")
    parser.add_argument("--window", metavar="FILE", help="256 window beats in hex, one a line")
    args = parser.parse_args(argv)
    if args.selftest:
        return selftest()
    if args.header and args.window:
        with open(args.window) as handle:
            words = [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]
        beats = lane((int(args.header[0], 16), int(args.header[1], 16)), words, args.segments)
        print("%016x\n%016x" % beats)
        print(LeadResult.from_beats(*beats).describe(), file=sys.stderr)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
