#!/usr/bin/env python3
"""Write the lane test cases into tests/cases from the reference model."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ids_model as model

FORMAT_VERSION = 1
PARALLEL_VALUES = (2, 3, 4)
VBLANK = 4
FIELDS = 6
MASK64 = (1 << 64) - 1


# deterministic noise

def mix64(value):
    value &= MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def lattice(seed, x, y):
    return mix64(seed * 0x9E3779B97F4A7C15 + (x & 0xFFFFFFFF) * 0xD6E8FEB86659FD93
                 + (y & 0xFFFFFFFF) * 0xA0761D6478BD642F)


class Random:
    def __init__(self, seed):
        self.state = mix64(seed + 1)

    def below(self, limit):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        return mix64(self.state) % limit


def value_noise(seed, x, y, spacing, amplitude):
    """Bilinear lattice noise in 0 .. amplitude."""
    i, fx = divmod(x, spacing)
    j, fy = divmod(y, spacing)
    corners = [lattice(seed, i + a, j + b) % (amplitude + 1) for b in (0, 1) for a in (0, 1)]
    gx = spacing - fx
    gy = spacing - fy
    total = gx * gy * corners[0] + fx * gy * corners[1] + gx * fy * corners[2] + fx * fy * corners[3]
    return total // (spacing * spacing)


def smooth_luma(seed, x, y):
    return 64 + value_noise(seed, x, y, 16, 600) + value_noise(seed + 1, x, y, 4, 260)


def smooth_chroma(seed, x, y):
    plane = seed + 2 + (x & 1)
    return 200 + value_noise(plane, x, y, 16, 600)


def noise_luma(seed, x, y):
    return 16 + lattice(seed, x, y) % 985


def noise_chroma(seed, x, y):
    return 64 + lattice(seed + 7 + (x & 1), x, y) % 897


def pixel(luma, chroma):
    assert 4 <= luma <= 0x3FB and 4 <= chroma <= 0x3FB
    return (luma << 10) | chroma


# case descriptions

class Case:
    def __init__(self, name, width, lines, first_parity=0, extra_pixels=0, extra_lines=0):
        self.name = name
        self.parities = [(first_parity + s) & 1 for s in range(FIELDS)]
        self.config = model.LaneConfig()
        self.config.in_width = width
        self.config.in_lines = lines
        self.config.out_width = width // 2
        self.config.out_lines = lines
        self.first_parity = first_parity
        self.stream_width = width + extra_pixels
        self.stream_lines = lines + extra_lines
        self.total = 10 * width // 8 + 8
        self.vblank = VBLANK
        self.changed_only = False
        self.fields = []

    def parity(self, sequence):
        return self.parities[sequence]

    def scene_fields(self, luma, chroma):
        """Fields of a scene given in frame coordinates, luma(s, x, frame_line)."""
        self.fields = []
        for s in range(FIELDS):
            parity = self.parity(s)
            rows = []
            for y in range(self.stream_lines):
                frame_line = 2 * y + parity
                rows.append([pixel(luma(s, x, frame_line), chroma(s, x, frame_line))
                             for x in range(self.stream_width)])
            self.fields.append([parity, rows])


def set_search_value(row, x, value):
    """Replace Y[9:2] of a pixel, keeping Y[1:0] and chroma."""
    assert 1 <= value <= 254
    row[x] = (value << 12) | (row[x] & 0xFFF)


def search_value(row, x):
    return row[x] >> 12


def smooth_case():
    case = Case("smooth", 128, 16)
    case.config.ring_base = 0x0012
    case.config.tile_base = [0x0200000, 0x0200400]
    motion_x, motion_y = 3, 2
    case.scene_fields(lambda s, x, y: smooth_luma(11, x - s * motion_x, y - s * motion_y),
                      lambda s, x, y: smooth_chroma(11, x - s * motion_x, y - s * motion_y))
    case.expected_vector = (3, 1)
    return case


def texture_case():
    case = Case("texture", 96, 12, first_parity=1, extra_pixels=8, extra_lines=4)
    case.config.ring_base = 0x8001
    case.config.tile_base = [0xC000123, 0xC000200]
    background = (-2, 0)
    square = (5, 2)
    size = 32

    def inside(s, x, y):
        left = 20 + s * square[0]
        top = 4 + s * square[1]
        return left <= x < left + size and top <= y < top + size

    def luma(s, x, y):
        if inside(s, x, y):
            return noise_luma(23, x - s * square[0], y - s * square[1])
        return noise_luma(21, x - s * background[0], y - s * background[1])

    def chroma(s, x, y):
        if inside(s, x, y):
            return noise_chroma(23, x - s * square[0], y - s * square[1])
        return noise_chroma(21, x - s * background[0], y - s * background[1])

    case.scene_fields(luma, chroma)
    return case


def noise_fields(case, seed):
    case.fields = []
    for s in range(FIELDS):
        rows = [[pixel(noise_luma(seed + s, x, y), noise_chroma(seed + s, x, y))
                 for x in range(case.stream_width)] for y in range(case.stream_lines)]
        case.fields.append([case.parity(s), rows])


def extreme_case():
    case = Case("extreme", 160, 24)
    case.config.ring_base = 0x0100
    case.config.tile_base = [0x0300000, 0x0300080]
    noise_fields(case, 31)
    groups = {
        1: {(r, c): (64, 8) for r in (2, 3) for c in range(8, 12)},
        2: {(2, 8): (64, 8), (2, 9): (-64, -8), (2, 10): (64, -8), (2, 11): (-64, 8),
            (3, 8): (-64, 8), (3, 9): (64, -8), (3, 10): (-64, -8), (3, 11): (64, 8)},
        3: {(r, c): (64, -8) for r in (2, 3) for c in range(8, 12)},
    }
    rng = Random(32)
    written = {}
    for current, planted in groups.items():
        before = case.fields[current - 1][1]
        after = case.fields[current + 1][1]
        for (r, c), (dx, dy) in planted.items():
            for k in range(4):
                for u in range(8):
                    ya, xa = 4 * r + k - dy, 8 * c + u - dx
                    yb, xb = 4 * r + k + dy, 8 * c + u + dx
                    for key in ((current - 1, ya, xa), (current + 1, yb, xb)):
                        assert written.setdefault(key, current) == current, "planted blocks overlap"
                    value = 1 + rng.below(254)
                    set_search_value(before[ya], xa, value)
                    set_search_value(after[yb], xb, value)
    case.planted = groups
    return case


def threshold_case():
    case = Case("threshold", 128, 12)
    case.config.ring_base = 0x0044
    case.config.tile_base = [0x0440000, 0x0441000]
    case.config.poor_sad = 300
    motion = (-2, 0)
    case.scene_fields(lambda s, x, y: noise_luma(41, x - s * motion[0], y - s * motion[1]),
                      lambda s, x, y: noise_chroma(41, x - s * motion[0], y - s * motion[1]))
    poor = case.config.poor_sad
    good_targets = [poor, poor - 1, poor, 200, poor - 1, 40]
    poor_targets = [poor + 1, poor + 1, poor + 2, poor + 150]
    dx, dy = motion[0], motion[1] // 2
    width, lines = case.config.in_width, case.config.in_lines
    targets = {}
    for current in range(1, FIELDS - 1):
        before = case.fields[current - 1][1]
        after = case.fields[current + 1][1]
        rng = Random(40 + current)
        count = 0
        for r in range(lines // 4):
            for c in range(width // 8):
                if not model.is_valid(dx, dy, width, lines, r, c, 64):
                    continue
                if (c + 2 * r + current) % 5 == 0:
                    target = poor_targets[count % len(poor_targets)]
                else:
                    target = good_targets[count % len(good_targets)]
                count += 1
                targets[(current, r, c)] = target
                steps = spread(target, 32, rng)
                for index, step in enumerate(steps):
                    k, u = divmod(index, 8)
                    ya, xa = 4 * r + k - dy, 8 * c + u - dx
                    yb, xb = 4 * r + k + dy, 8 * c + u + dx
                    value = search_value(before[ya], xa)
                    value = value - step if value > 127 else value + step
                    set_search_value(after[yb], xb, value)
    case.targets = targets
    case.expected_vector = (dx, dy)
    return case


def spread(total, count, rng):
    steps = [total // count] * count
    for index in range(total % count):
        steps[index] += 1
    for index in range(count - 1, 0, -1):
        other = rng.below(index + 1)
        steps[index], steps[other] = steps[other], steps[index]
    return steps


FILTER_HCOEF = [
    [-1, 0, 17, 32, 17, 0, -1, 0],
    [-1, 0, 16, 30, 19, 1, -1, 0],
    [-1, -1, 14, 32, 20, 1, -1, 0],
    [-1, -1, 13, 31, 21, 2, -1, 0],
    [0, -1, 12, 29, 23, 3, -2, 0],
    [0, -3, 15, 47, 36, 4, -3, 0],
    [0, -2, 9, 30, 25, 4, -2, 0],
    [0, -2, 8, 29, 26, 5, -2, 0],
    [0, -2, 7, 27, 27, 7, -2, 0],
    [1, -3, 8, 127, -128, 64, -6, 1],
    [0, -2, 4, 26, 29, 9, -2, 0],
    [0, -2, 3, 25, 30, 10, -2, 0],
    [0, -2, 3, 22, 30, 12, -1, 0],
    [0, -1, 2, -40, 31, 13, -1, -1],
    [0, -1, 1, 21, 31, 14, -1, -1],
    [0, -1, 1, 17, 32, 16, 0, -1],
]

FILTER_VCOEF = [
    [0, 64, 0, 0],
    [-2, 64, 2, 0],
    [-3, 61, 6, 0],
    [-4, 59, 10, -1],
    [-4, 56, 14, -2],
    [-5, 51, 20, -2],
    [-8, 127, -128, 73],
    [-4, 41, 30, -3],
    [-4, 36, 36, -4],
    [-3, 30, 41, -4],
    [-3, 25, 47, -5],
    [-2, 20, 51, -5],
    [-2, 30, 80, -4],
    [-1, 10, 59, -4],
    [0, 5, 62, -3],
    [0, 3, 63, -2],
]


def filter_case():
    case = Case("filter", 96, 12)
    config = case.config
    config.ring_base = 0x00A0
    config.tile_base = [0x0A00000, 0x0A00010]
    config.out_width = 38
    config.out_lines = 13
    config.h_step = 0x2A3C
    config.v_step = 0x2280
    config.tile_stride = 7
    config.hcoef = [list(row) for row in FILTER_HCOEF]
    config.vcoef = [list(row) for row in FILTER_VCOEF]
    motion = (1, 0)
    case.scene_fields(lambda s, x, y: smooth_luma(51, x - s * motion[0], y - s * motion[1]),
                      lambda s, x, y: smooth_chroma(51, x - s * motion[0], y - s * motion[1]))
    case.expected_vector = (1, 0)
    return case


def tie_case():
    case = Case("tie", 64, 12)
    case.config.ring_base = 0x0070
    case.config.tile_base = [0x0700000, 0x0700100]
    rng = Random(61)
    even_pattern = [[4 + rng.below(240) for _ in range(4)] for _ in range(2)]
    odd_pattern = [[4 + rng.below(240) for _ in range(8)] for _ in range(4)]
    case.fields = []
    for s in range(FIELDS):
        if s % 2 == 0:
            pattern, shift = even_pattern, (2 * (s // 2), 2 * (s // 2))
        else:
            pattern, shift = odd_pattern, (4 * (s // 2), 2 * (s // 2))
        rows = []
        for y in range(case.stream_lines):
            line = pattern[(y - shift[1]) % len(pattern)]
            rows.append([pixel(line[(x - shift[0]) % len(line)] << 2, 0x200 + 3 * ((x + y) % 64))
                         for x in range(case.stream_width)])
        case.fields.append([case.parity(s), rows])
    return case


def stripes_case():
    case = Case("stripes", 64, 8)
    case.config.ring_base = 0x00B0
    case.config.tile_base = [0x0B00000, 0x0B00100]
    # output columns past the frame reach every line-history macro; a 776-column rebuild from
    # 64-pixel lines needs a longer field than the raster gives, hence the long blanking
    case.config.out_width = 776
    case.vblank = 16
    # search values (Y[9:2]) all have bit 1 clear, so an error in that bit of a difference shows
    period = [0x40, 0x140, 0x240, 0x340, 0xC0, 0x1C0]
    motion = 1
    case.fields = []
    for s in range(FIELDS):
        rows = []
        for y in range(case.stream_lines):
            rows.append([pixel(period[(x - s * motion) % len(period)], 0x200 + 5 * ((x + 3 * y) % 48))
                         for x in range(case.stream_width)])
        case.fields.append([case.parity(s), rows])
    case.expected_vector = (motion, 0)
    return case


def parity_case():
    case = Case("parity", 64, 8)
    case.config.ring_base = 0x0090
    case.config.tile_base = [0x0900000, 0x0900040]
    case.parities = [0, 1, 1, 0, 1, 0]
    motion = (2, 0)
    case.scene_fields(lambda s, x, y: smooth_luma(81, x - s * motion[0], y - s * motion[1]),
                      lambda s, x, y: smooth_chroma(81, x - s * motion[0], y - s * motion[1]))
    case.expected_vector = (2, 0)
    return case


def lane_cases():
    cases = []
    for lane in range(8):
        case = Case("lanes/lane%d" % lane, 64, 8, first_parity=lane // 4)
        case.config.ring_base = 0x0200 + 0x10 * lane
        case.config.tile_base = [0x2000000 + 0x1000 * lane, 0x2000800 + 0x1000 * lane]
        motion = (lane - 3, 0)
        seed = 90 + 4 * lane
        case.scene_fields(
            lambda s, x, y, m=motion, k=seed: smooth_luma(k, x - s * m[0], y - s * m[1]),
            lambda s, x, y, m=motion, k=seed: smooth_chroma(k, x - s * m[0], y - s * m[1]))
        case.expected_vector = (motion[0], motion[1] // 2)
        cases.append(case)
    regions = []
    for case in cases:
        for start, end in model.write_regions(case.config):
            for other_start, other_end in regions:
                assert end <= other_start or other_end <= start, "lane regions overlap"
            regions.append((start, end))
    return cases


def top_case():
    case = Case("top", 64, 8)
    case.vblank = 2
    case.changed_only = True
    case.config.ring_base = 0x0300
    case.config.tile_base = [0x3000000, 0x3000800]
    case.config.tile_stride = 12
    case.config.poor_sad = 700
    # phase 0 of both filters is the only one used at the reset steps, so every tap is set there
    case.config.hcoef[0] = [-2, 3, 9, 43, 9, 3, -2, 1]
    case.config.vcoef[0] = [-4, 44, 28, -4]
    motion = (2, 0)
    band = (-1, 0)

    # a textured band moving against the background gives the median windows of mixed vectors
    def inside(s, x):
        return 24 + s * band[0] <= x < 48 + s * band[0]

    def luma(s, x, y):
        if inside(s, x):
            return noise_luma(123, x - s * band[0], y)
        return smooth_luma(121, x - s * motion[0], y - s * motion[1])

    def chroma(s, x, y):
        if inside(s, x):
            return noise_chroma(123, x - s * band[0], y)
        return smooth_chroma(121, x - s * motion[0], y - s * motion[1])

    case.scene_fields(luma, chroma)
    case.expected_vector = motion
    return case


def top_wide_case():
    case = Case("top_wide", 96, 8, first_parity=1)
    case.vblank = 2
    case.changed_only = True
    case.config.ring_base = 0x0380
    case.config.tile_base = [0x3800000, 0x3800800]
    case.config.poor_sad = 700
    case.config.hcoef[0] = [1, -3, 8, 42, 12, 2, -1, 3]
    case.config.vcoef[0] = [-3, 40, 31, -4]
    # twelve words a line, so the search loader walks columns 9 to 11 after the band's
    # first nine, and the background moves down so that the lower block row has
    # candidates that would leave the field
    motion = (3, 2)
    band = (-1, 0)

    def inside(s, x):
        return 40 + s * band[0] <= x < 64 + s * band[0]

    def luma(s, x, y):
        if inside(s, x):
            return noise_luma(131, x - s * band[0], y)
        return smooth_luma(129, x - s * motion[0], y - s * motion[1])

    def chroma(s, x, y):
        if inside(s, x):
            return noise_chroma(131, x - s * band[0], y)
        return smooth_chroma(129, x - s * motion[0], y - s * motion[1])

    case.scene_fields(luma, chroma)
    case.expected_vector = (motion[0], motion[1] // 2)
    return case


def top_poor_case():
    case = Case("top_poor", 64, 8)
    case.vblank = 2
    case.changed_only = True
    case.config.ring_base = 0x0400
    case.config.tile_base = [0x4000000, 0x4000800]
    case.config.tile_stride = 12
    case.config.poor_sad = 1000
    case.config.hcoef[0] = [2, -3, 7, 44, 10, 2, -1, 3]
    case.config.vcoef[0] = [-2, 41, 29, -4]
    motion = (1, 0)

    # random texture moving one pixel a field, kept clear of search values 127 and 128
    def luma(s, x, y):
        value = noise_luma(151, x - s * motion[0], y - s * motion[1])
        return value + 16 if 500 <= value < 524 else value

    case.scene_fields(luma, lambda s, x, y: noise_chroma(151, x - s * motion[0], y - s * motion[1]))

    # line 1 of every block of field n + 1 differs by exactly 128 along the motion, so the
    # least SAD is 1,024, one step over POOR_SAD, and every block is poor. A SAD unit that
    # lost bit 7 of one difference would score it 896.
    dx, dy = motion
    width, lines = case.config.in_width, case.config.in_lines
    for current in range(1, FIELDS - 1):
        before = case.fields[current - 1][1]
        after = case.fields[current + 1][1]
        for r in range(lines // 4):
            for c in range(width // 8):
                if not model.is_valid(dx, dy, width, lines, r, c, 64):
                    continue
                for u in range(8):
                    value = search_value(before[4 * r + 1 - dy], 8 * c + u - dx)
                    value = value - 128 if value > 128 else value + 128
                    set_search_value(after[4 * r + 1 + dy], 8 * c + u + dx, value)
    case.expected_vector = motion
    return case


def top_edge_case():
    case = Case("top_edge", 64, 8)
    case.vblank = 2
    case.changed_only = True
    case.config.ring_base = 0x0480
    case.config.tile_base = [0x4800000, 0x4800800]
    case.config.tile_stride = 12
    case.config.poor_sad = 700
    case.config.hcoef[0] = [-1, 2, 8, 41, 12, 4, -3, 1]
    case.config.vcoef[0] = [-3, 43, 28, -4]
    motion = (2, 0)

    # block row 0 is flat white (search value 254) and block row 1 a texture moving two
    # pixels a field. Window words below the field are never written, so a candidate
    # that read them at dy = -4 or 4 in row 1 would score 32 against memory that starts
    # at all ones, under the least valid SAD of 150 set below, and the median would follow.
    def luma(s, x, y):
        if y < 8:
            return 0x3F9
        return noise_luma(161, x - s * motion[0], y - s * motion[1])

    case.scene_fields(luma, lambda s, x, y: noise_chroma(161, x - s * motion[0], y - s * motion[1]))
    dx, dy = motion
    width, lines = case.config.in_width, case.config.in_lines
    for current in range(1, FIELDS - 1):
        before = case.fields[current - 1][1]
        after = case.fields[current + 1][1]
        rng = Random(160 + current)
        for c in range(width // 8):
            if not model.is_valid(dx, dy, width, lines, 1, c, 64):
                continue
            for index, step in enumerate(spread(150, 32, rng)):
                k, u = divmod(index, 8)
                value = search_value(before[4 + k - dy], 8 * c + u - dx)
                value = value - step if value > 127 else value + step
                set_search_value(after[4 + k + dy], 8 * c + u + dx, value)
    case.expected_vector = motion
    return case


CASES = {
    "smooth": smooth_case,
    "texture": texture_case,
    "extreme": extreme_case,
    "threshold": threshold_case,
    "filter": filter_case,
    "tie": tie_case,
    "stripes": stripes_case,
    "parity": parity_case,
    "lanes": lane_cases,
    "top": top_case,
    "top_wide": top_wide_case,
    "top_poor": top_poor_case,
    "top_edge": top_edge_case,
}


# output files

def write_hex(path, header, records, digits):
    with open(path, "w") as out:
        out.write("// " + header + "\n")
        for record in records:
            assert 0 <= record < 1 << (4 * digits)
            out.write(format(record, "0%dx" % digits) + "\n")


def beat_record(address, strobe, data):
    return (strobe << 176) | (address << 128) | (data & model.strobe_mask(strobe))


def vector_word(dx, dy, flag):
    return ((flag & 1) << 13) | ((dy & 0x1F) << 8) | (dx & 0xFF)


def vector_records(result, poor_sad):
    records = []
    for r, row in enumerate(result.vectors):
        for c, found in enumerate(row):
            dx, dy = result.used[r][c]
            sad = result.used_sad[r][c]
            records.append((vector_word(found.dx, found.dy, found.poor) << 48) | (found.sad << 32)
                           | (vector_word(dx, dy, sad > poor_sad) << 16) | sad)
    return records


def run_case(case, out_dir, header, frames=False):
    config = case.config
    stream = model.make_stream(case.fields, case.stream_width, case.total, case.vblank)
    writes = config.register_writes()
    if case.changed_only:
        reset_values = model.LaneConfig().register_writes()
        writes = [write for write, reset in zip(writes, reset_values) if write != reset]
    writes += [(model.CTRL, 3)]

    lane = model.Lane(PARALLEL_VALUES)
    for address, value in writes:
        lane.write_register(address, value)
    lane.run(stream)

    check_capture(case, lane)
    folder = os.path.join(out_dir, case.name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "regs.hex"), header, [(a << 32) | v for a, v in writes], 10)
    write_hex(os.path.join(folder, "vin.hex"), header, stream, 5)
    ring = []
    for captured in lane.fields:
        ring += [beat_record(*w) for w in captured.yc + captured.search]
    write_hex(os.path.join(folder, "ring.hex"), header, ring, 48)

    first = lane.rebuilds[0]
    per_field = len(lane.fields[0].yc) + len(lane.fields[0].search)
    tile_count = len(first.results[PARALLEL_VALUES[0]].tile)
    for parallel in PARALLEL_VALUES:
        sub = os.path.join(folder, "p%d" % parallel)
        os.makedirs(sub, exist_ok=True)
        vectors = []
        tile = []
        frame = []
        for done in lane.rebuilds:
            result = done.results[parallel]
            vectors += vector_records(result, config.poor_sad)
            tile += [beat_record(*w) for w in result.tile]
            for luma, chroma in zip(result.frame_luma, result.frame_chroma):
                frame += [(y << 10) | c for y, c in zip(luma, chroma)]
        write_hex(os.path.join(sub, "vectors.hex"), header, vectors, 16)
        write_hex(os.path.join(sub, "tile.hex"), header, tile, 48)
        if frames:
            write_hex(os.path.join(sub, "frame.hex"), header, frame, 5)

    info = [
        FORMAT_VERSION,
        config.in_width,
        config.in_lines,
        config.out_width,
        config.out_lines,
        len(writes),
        len(stream),
        case.total,
        case.vblank,
        FIELDS,
        per_field,
        len(lane.fields[0].yc),
        len(lane.rebuilds),
        first.sequence,
        (config.in_width // 8) * (config.in_lines // 4),
        tile_count,
        2 * config.in_lines * config.in_width,
        lane.status(),
        lane.field_info(),
        first.tile_buffer,
        case.first_parity,
        case.stream_width,
        case.stream_lines,
    ]
    write_hex(os.path.join(folder, "info.hex"), header, info, 8)
    return lane, stream


def check_capture(case, lane):
    config = case.config
    assert len(lane.fields) == FIELDS
    for captured, (parity, rows) in zip(lane.fields, case.fields):
        assert captured.complete and captured.parity == parity
        base = model.ring_address(config.ring_base, captured.buffer)
        image = model.MemoryImage()
        image.apply(captured.yc + captured.search)
        luma, chroma = model.read_yc_plane(image, base, config.in_width, config.in_lines)
        plane = model.read_search_plane(image, base, config.in_width, config.in_lines)
        for y in range(config.in_lines):
            for x in range(config.in_width):
                assert luma[y][x] << 10 | chroma[y][x] == rows[y][x]
                assert plane[y][x] == rows[y][x] >> 12
    assert lane.rebuilds


def summary(case, lane):
    lines = []
    for done in lane.rebuilds:
        for parallel in PARALLEL_VALUES:
            result = done.results[parallel]
            found = [v for row in result.vectors for v in row]
            poor = sum(v.poor for v in found)
            fallback = sum(s > case.config.poor_sad for row in result.used_sad for s in row)
            text = "field %d P=%d blocks %d poor %d fallback %d" % (
                done.sequence, parallel, len(found), poor, fallback)
            expected = getattr(case, "expected_vector", None)
            if expected is not None:
                hits = sum((v.dx, v.dy) == expected for v in found)
                text += " at %s %d" % (expected, hits)
            lines.append(text)
    return lines


def check_extreme(case, lane):
    for done in lane.rebuilds:
        result = done.results[4]
        for (r, c), vector in case.planted[done.sequence].items():
            found = result.vectors[r][c]
            assert (found.dx, found.dy, found.sad) == (vector[0], vector[1], 0), (r, c, found)
        if done.sequence != 2:
            for (r, c), vector in case.planted[done.sequence].items():
                if c in (9, 10):
                    assert result.used[r][c] == vector, (r, c, result.used[r][c])


def check_threshold(case, lane):
    for done in lane.rebuilds:
        result = done.results[4]
        for (current, r, c), target in case.targets.items():
            if current != done.sequence:
                continue
            found = result.vectors[r][c]
            assert (found.dx, found.dy, found.sad) == (-2, 0, target), (r, c, found, target)


def tie_counts(lane):
    """Blocks of P = 4 whose least SAD is shared, decided by distance or by scan order."""
    by_distance = by_order = 0
    for done in lane.rebuilds:
        result = done.results[4]
        for r, row in enumerate(result.vectors):
            for c, found in enumerate(row):
                best = [d for d, sad in result.tables[r][c].items() if sad == found.sad]
                if len(best) < 2:
                    continue
                distance = abs(found.dx) + abs(found.dy)
                if sum(abs(dx) + abs(dy) == distance for dx, dy in best) > 1:
                    by_order += 1
                else:
                    by_distance += 1
    return by_distance, by_order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"), help="output folder")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write (default: all)")
    parser.add_argument("--frames", action="store_true",
                        help="also write the rebuilt frames before the filters")
    args = parser.parse_args()
    names = args.case or list(CASES)
    header = " ".join(["generated by model/make_cases.py"] + sys.argv[1:])
    for name in names:
        made = CASES[name]()
        for case in made if isinstance(made, list) else [made]:
            start = time.time()
            lane, stream = run_case(case, args.out, header + " (case %s)" % case.name,
                                    args.frames)
            if name == "extreme":
                check_extreme(case, lane)
            if name == "threshold":
                check_threshold(case, lane)
            print("%s: %d vin words, status 0x%08x, %.1f s" % (
                case.name, len(stream), lane.status(), time.time() - start))
            for line in summary(case, lane):
                print("  " + line)
            if name == "tie":
                print("  ties at P = 4 decided by distance %d, by scan order %d" % tie_counts(lane))


if __name__ == "__main__":
    main()
