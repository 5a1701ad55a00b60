"""Bit-exact reference model of the Cuneo-IDS lane video path and memory image."""

import copy
from collections import namedtuple
from dataclasses import dataclass, field
from operator import sub

# lane register addresses
CTRL = 0x00
STATUS = 0x01
SEARCH_MAX = 0x02
IN_WIDTH = 0x03
IN_LINES = 0x04
OUT_WIDTH = 0x05
OUT_LINES = 0x06
H_STEP = 0x07
V_STEP = 0x08
RING_BASE = 0x09
TILE_BASE0 = 0x0A
TILE_BASE1 = 0x0B
TILE_STRIDE = 0x0C
POOR_SAD = 0x0D
FIELD_INFO = 0x0E
HCOEF = 0x20
VCOEF = 0x40

# memory layout
BEAT_BYTES = 16
YC_LINE_BEATS = 320
SEARCH_PAIR_BEATS = 240
SEARCH_OFFSET = 0x30_0000
RING_BUFFER_BYTES = 1 << 22
FULL_STROBE = 0xFFFF

# video words
BLANK_WORD = (0x040 << 10) | 0x200
SEARCH_LINES = 8
MAX_REACH = 64

Vector = namedtuple("Vector", "dx dy sad poor")


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def default_hcoef():
    return [[0, 0, 0, 64, 0, 0, 0, 0] for _ in range(16)]


def default_vcoef():
    return [[0, 64, 0, 0] for _ in range(16)]


@dataclass
class LaneConfig:
    in_width: int = 1920
    in_lines: int = 540
    out_width: int = 960
    out_lines: int = 540
    h_step: int = 0x2000
    v_step: int = 0x2000
    ring_base: int = 0
    tile_base: list = field(default_factory=lambda: [0, 0])
    tile_stride: int = 160
    poor_sad: int = 1024
    hcoef: list = field(default_factory=default_hcoef)
    vcoef: list = field(default_factory=default_vcoef)

    def register_writes(self):
        writes = [
            (IN_WIDTH, self.in_width),
            (IN_LINES, self.in_lines),
            (OUT_WIDTH, self.out_width),
            (OUT_LINES, self.out_lines),
            (H_STEP, self.h_step),
            (V_STEP, self.v_step),
            (RING_BASE, self.ring_base),
            (TILE_BASE0, self.tile_base[0]),
            (TILE_BASE1, self.tile_base[1]),
            (TILE_STRIDE, self.tile_stride),
            (POOR_SAD, self.poor_sad),
        ]
        for phase in range(16):
            for half in range(2):
                taps = self.hcoef[phase][4 * half:4 * half + 4]
                writes.append((HCOEF + 2 * phase + half, pack_taps(taps)))
        for phase in range(16):
            writes.append((VCOEF + phase, pack_taps(self.vcoef[phase])))
        return writes

    def write(self, address, value):
        value &= 0xFFFF_FFFF
        if address == IN_WIDTH:
            self.in_width = value & 0x7FF
        elif address == IN_LINES:
            self.in_lines = value & 0x3FF
        elif address == OUT_WIDTH:
            self.out_width = value & 0x3FF
        elif address == OUT_LINES:
            self.out_lines = value & 0x3FF
        elif address == H_STEP:
            self.h_step = value & 0xFFFF
        elif address == V_STEP:
            self.v_step = value & 0xFFFF
        elif address == RING_BASE:
            self.ring_base = value & 0xFFFF
        elif address in (TILE_BASE0, TILE_BASE1):
            self.tile_base[address - TILE_BASE0] = value & 0xFFF_FFFF
        elif address == TILE_STRIDE:
            self.tile_stride = value & 0xFFF
        elif address == POOR_SAD:
            self.poor_sad = value & 0x1FFF
        elif HCOEF <= address < HCOEF + 32:
            phase, half = divmod(address - HCOEF, 2)
            self.hcoef[phase][4 * half:4 * half + 4] = unpack_taps(value)
        elif VCOEF <= address < VCOEF + 16:
            self.vcoef[address - VCOEF] = unpack_taps(value)
        else:
            return False
        return True


def pack_taps(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * index)
    return word


def unpack_taps(word):
    return [signed8(word >> (8 * index)) for index in range(4)]


# sdi stream

def trs_xyz(parity, vertical, horizontal):
    protection = ((vertical ^ horizontal) << 3) | ((parity ^ horizontal) << 2)
    protection |= ((parity ^ vertical) << 1) | (parity ^ vertical ^ horizontal)
    return 0x200 | (parity << 8) | (vertical << 7) | (horizontal << 6) | (protection << 2)


def trs_words(parity, vertical, horizontal):
    xyz = trs_xyz(parity, vertical, horizontal)
    return [0xFFFFF, 0, 0, (xyz << 10) | xyz]


def stream_line(parity, vertical, pixels, total):
    words = trs_words(parity, vertical, 1)
    words += [BLANK_WORD] * (total - 8 - len(pixels))
    words += trs_words(parity, vertical, 0)
    words += pixels
    return words


def make_stream(fields, active_width, total, vblank):
    """fields: (parity, rows of {Y, C} words); every row has active_width words."""
    words = []
    blank_row = [BLANK_WORD] * active_width
    for parity, rows in fields:
        for _ in range(vblank):
            words += stream_line(parity, 1, blank_row, total)
        for row in rows:
            words += stream_line(parity, 0, row, total)
    next_parity = 1 - fields[-1][0]
    for _ in range(vblank):
        words += stream_line(next_parity, 1, blank_row, total)
    return words


def parse_stream(words):
    """Yield ('field', parity) at each field start and ('line', pixels) per active line.

    The stream is taken to begin at a reset of the vin domain, which forgets the TRSs before it.
    """
    history = [None, None, None]
    active = False
    pixels = []
    started = False
    pending = False
    last_parity = None
    for word in words:
        luma = word >> 10
        if history == [0x3FF, 0, 0]:
            if active:
                del pixels[-3:]
                yield ("line", pixels)
                active = False
                pixels = []
            trs_parity = (luma >> 8) & 1
            vertical = (luma >> 7) & 1
            horizontal = (luma >> 6) & 1
            if vertical or (last_parity is not None and trs_parity != last_parity):
                pending = True
            last_parity = trs_parity
            if not horizontal and not vertical:
                if pending:
                    pending = False
                    started = True
                    yield ("field", trs_parity)
                active = started
        elif active:
            pixels.append(word)
        history = [history[1], history[2], luma]
    if active:
        yield ("line", pixels)


# memory layout and image

def ring_address(ring_base, buffer):
    return (ring_base << 24) + buffer * RING_BUFFER_BYTES


def tile_address(tile_base):
    return tile_base << 12


def pack_yc_beat(pixels):
    data = 0
    for slot, pixel in enumerate(pixels):
        data |= (pixel & 0xFFFFF) << (64 * (slot // 3) + 20 * (slot % 3))
    return data


def unpack_yc_beat(data):
    return [(data >> (64 * (slot // 3) + 20 * (slot % 3))) & 0xFFFFF for slot in range(6)]


def strobe_mask(strobe):
    mask = 0
    for index in range(16):
        if strobe >> index & 1:
            mask |= 0xFF << (8 * index)
    return mask


class MemoryImage:
    """Byte-addressed memory of 16-byte beats with byte strobes."""

    def __init__(self):
        self.beats = {}

    def write(self, address, data, strobe=FULL_STROBE):
        assert address % BEAT_BYTES == 0
        mask = strobe_mask(strobe)
        old = self.beats.get(address >> 4, 0)
        self.beats[address >> 4] = (old & ~mask) | (data & mask)

    def read(self, address):
        return self.beats.get(address >> 4, 0)

    def apply(self, writes):
        for address, strobe, data in writes:
            self.write(address, data, strobe)


def line_writes(base, line, pixels):
    """Write beats of one field line: YC plane, then search plane."""
    yc = []
    for beat in range((len(pixels) + 5) // 6):
        address = base + BEAT_BYTES * (YC_LINE_BEATS * line + beat)
        yc.append((address, FULL_STROBE, pack_yc_beat(pixels[6 * beat:6 * beat + 6])))
    search = []
    odd = line & 1
    strobe = 0xFF00 if odd else 0x00FF
    for beat in range((len(pixels) + 7) // 8):
        data = 0
        for offset, pixel in enumerate(pixels[8 * beat:8 * beat + 8]):
            data |= (pixel >> 12) << (8 * (offset + 8 * odd))
        pair = line >> 1
        address = base + SEARCH_OFFSET + BEAT_BYTES * (SEARCH_PAIR_BEATS * pair + beat)
        search.append((address, strobe, data))
    return yc, search


def read_yc_plane(memory, base, width, lines):
    luma = []
    chroma = []
    for line in range(lines):
        row = []
        for beat in range((width + 5) // 6):
            row += unpack_yc_beat(memory.read(base + BEAT_BYTES * (YC_LINE_BEATS * line + beat)))
        luma.append([pixel >> 10 for pixel in row[:width]])
        chroma.append([pixel & 0x3FF for pixel in row[:width]])
    return luma, chroma


def read_search_plane(memory, base, width, lines):
    plane = []
    for line in range(lines):
        row = []
        shift = 64 * (line & 1)
        for beat in range(width // 8):
            address = base + SEARCH_OFFSET + BEAT_BYTES * (SEARCH_PAIR_BEATS * (line >> 1) + beat)
            data = memory.read(address) >> shift
            row += [(data >> (8 * offset)) & 0xFF for offset in range(8)]
        plane.append(row)
    return plane


def write_regions(config):
    """Byte ranges [start, end) that a lane with this working set writes."""
    regions = []
    yc_bytes = BEAT_BYTES * (YC_LINE_BEATS * (config.in_lines - 1) + (config.in_width + 5) // 6)
    pairs = (config.in_lines + 1) // 2
    search_bytes = BEAT_BYTES * (SEARCH_PAIR_BEATS * (pairs - 1) + config.in_width // 8)
    for buffer in range(4):
        base = ring_address(config.ring_base, buffer)
        regions.append((base, base + yc_bytes))
        regions.append((base + SEARCH_OFFSET, base + SEARCH_OFFSET + search_bytes))
    tile_bytes = BEAT_BYTES * (config.tile_stride * (config.out_lines - 1) + (config.out_width + 5) // 6)
    for tile_base in config.tile_base:
        base = tile_address(tile_base)
        regions.append((base, base + tile_bytes))
    return regions


# search

def candidate_range(width, lines, row, column, reach):
    x_range = min(8 * column, width - 8 - 8 * column, reach)
    y_range = min(4 * row, lines - 4 - 4 * row, SEARCH_LINES)
    return x_range, y_range


def block_sads(before, after, width, lines, row, column, reach=MAX_REACH):
    """SAD of every valid candidate of one block with |dx| <= reach."""
    x_range, y_range = candidate_range(width, lines, row, column, reach)
    x0 = 8 * column
    y0 = 4 * row
    table = {}
    for dy in range(-y_range, y_range + 1):
        rows = [(before[y0 + k - dy], after[y0 + k + dy]) for k in range(4)]
        for dx in range(-x_range, x_range + 1):
            a0 = x0 - dx
            b0 = x0 + dx
            total = 0
            for line_a, line_b in rows:
                total += sum(map(abs, map(sub, line_a[a0:a0 + 8], line_b[b0:b0 + 8])))
            table[(dx, dy)] = total
    return table


def scan_index(dx, dy, reach):
    if dx < reach:
        return (dy + SEARCH_LINES) * 2 * reach + dx + reach
    return (2 * SEARCH_LINES + 1) * 2 * reach + dy + SEARCH_LINES


def search_key(dx, dy, sad, reach):
    return (sad, abs(dx) + abs(dy), scan_index(dx, dy, reach))


def pick_vector(table, parallel, poor_sad):
    reach = 16 * parallel
    best = None
    for (dx, dy), sad in table.items():
        if abs(dx) > reach:
            continue
        key = search_key(dx, dy, sad, reach)
        if best is None or key < best[0]:
            best = (key, dx, dy, sad)
    _, dx, dy, sad = best
    return Vector(dx, dy, sad, sad > poor_sad)


def search_field(before, after, width, lines, parallel, poor_sad, tables=None):
    rows = lines // 4
    columns = width // 8
    if tables is None:
        tables = field_sad_tables(before, after, width, lines, 16 * parallel)
    return [[pick_vector(tables[r][c], parallel, poor_sad) for c in range(columns)] for r in range(rows)]


def field_sad_tables(before, after, width, lines, reach=MAX_REACH):
    return [[block_sads(before, after, width, lines, r, c, reach) for c in range(width // 8)]
            for r in range(lines // 4)]


# vector median

def is_valid(dx, dy, width, lines, row, column, reach):
    x_range, y_range = candidate_range(width, lines, row, column, reach)
    return abs(dx) <= x_range and abs(dy) <= y_range


def smooth_vectors(vectors, width, lines, parallel):
    rows = len(vectors)
    columns = len(vectors[0])
    reach = 16 * parallel
    smoothed = []
    for r in range(rows):
        out_row = []
        for c in range(columns):
            xs = []
            ys = []
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    vector = vectors[clamp(r + i, 0, rows - 1)][clamp(c + j, 0, columns - 1)]
                    xs.append(0 if vector.poor else vector.dx)
                    ys.append(0 if vector.poor else vector.dy)
            dx = sorted(xs)[4]
            dy = sorted(ys)[4]
            if not is_valid(dx, dy, width, lines, r, c, reach):
                own = vectors[r][c]
                dx, dy = (0, 0) if own.poor else (own.dx, own.dy)
            out_row.append((dx, dy))
        smoothed.append(out_row)
    return smoothed


# interpolator

def build_frame(before, after, luma, chroma, used, used_sad, parity, poor_sad):
    """Frame of 2 lines per field line; used[r][c] = (dx, dy), used_sad[r][c] its SAD."""
    lines = len(luma)
    width = len(luma[0])
    frame_luma = [None] * (2 * lines)
    frame_chroma = [None] * (2 * lines)
    for y in range(lines):
        frame_luma[2 * y + parity] = list(luma[y])
        frame_chroma[2 * y + parity] = list(chroma[y])
    for y in range(lines):
        r = y // 4
        above = clamp(y - parity, 0, lines - 1)
        below = clamp(y + 1 - parity, 0, lines - 1)
        row_luma = []
        row_chroma = []
        for x in range(width):
            c = x // 8
            dx, dy = used[r][c]
            mean = 2 * (before[y - dy][x - dx] + after[y + dy][x + dx])
            if used_sad[r][c] > poor_sad:
                mean = sorted((luma[above][x], luma[below][x], mean))[1]
            row_luma.append(mean)
            row_chroma.append((chroma[above][x] + chroma[below][x] + 1) >> 1)
        frame_luma[2 * y + 1 - parity] = row_luma
        frame_chroma[2 * y + 1 - parity] = row_chroma
    return frame_luma, frame_chroma


# filters

def polyphase(samples, count, step, coefficients, centre):
    last = len(samples) - 1
    taps = len(coefficients[0])
    out = []
    for index in range(count):
        position = index * step
        base = position >> 12
        phase = (position >> 8) & 15
        total = 0
        for tap in range(taps):
            total += coefficients[phase][tap] * samples[clamp(base + tap - centre, 0, last)]
        out.append(clamp((total + 32) >> 6, 0, 1023))
    return out


def horizontal_filter(luma_line, chroma_line, out_width, step, coefficients):
    luma = polyphase(luma_line, out_width, step, coefficients, 3)
    blue = polyphase(chroma_line[0::2], out_width // 2, step, coefficients, 3)
    red = polyphase(chroma_line[1::2], out_width // 2, step, coefficients, 3)
    chroma = [(red if j & 1 else blue)[j >> 1] for j in range(out_width)]
    return luma, chroma


def vertical_filter(lines, out_lines, step, coefficients):
    """lines: rows of samples; filters every column."""
    columns = list(zip(*lines))
    filtered = [polyphase(list(column), out_lines, step, coefficients, 1) for column in columns]
    return [list(row) for row in zip(*filtered)]


def scale_frame(frame_luma, frame_chroma, config):
    h_luma = []
    h_chroma = []
    for luma_line, chroma_line in zip(frame_luma, frame_chroma):
        luma, chroma = horizontal_filter(luma_line, chroma_line, config.out_width,
                                         config.h_step, config.hcoef)
        h_luma.append(luma)
        h_chroma.append(chroma)
    out_luma = vertical_filter(h_luma, config.out_lines, config.v_step, config.vcoef)
    out_chroma = vertical_filter(h_chroma, config.out_lines, config.v_step, config.vcoef)
    return out_luma, out_chroma


def tile_writes(out_luma, out_chroma, tile_base, stride):
    writes = []
    base = tile_address(tile_base)
    for line, (luma, chroma) in enumerate(zip(out_luma, out_chroma)):
        pixels = [(y << 10) | c for y, c in zip(luma, chroma)]
        for beat in range((len(pixels) + 5) // 6):
            address = base + BEAT_BYTES * (line * stride + beat)
            writes.append((address, FULL_STROBE, pack_yc_beat(pixels[6 * beat:6 * beat + 6])))
    return writes


# rebuild of one field

@dataclass
class RebuildResult:
    vectors: list
    used: list
    used_sad: list
    frame_luma: list
    frame_chroma: list
    out_luma: list
    out_chroma: list
    tables: list
    tile: list = field(default_factory=list)


def rebuild(before, after, luma, chroma, parity, config, parallel, tables=None):
    width = config.in_width
    lines = config.in_lines
    if tables is None:
        tables = field_sad_tables(before, after, width, lines, 16 * parallel)
    vectors = search_field(before, after, width, lines, parallel, config.poor_sad, tables)
    used = smooth_vectors(vectors, width, lines, parallel)
    used_sad = [[tables[r][c][used[r][c]] for c in range(len(used[0]))] for r in range(len(used))]
    frame_luma, frame_chroma = build_frame(before, after, luma, chroma, used, used_sad,
                                           parity, config.poor_sad)
    out_luma, out_chroma = scale_frame(frame_luma, frame_chroma, config)
    return RebuildResult(vectors, used, used_sad, frame_luma, frame_chroma,
                         out_luma, out_chroma, tables)


# lane sequencing

@dataclass
class BufferState:
    complete: bool = False
    sequence: int = 0
    parity: int = 0


@dataclass
class CapturedField:
    sequence: int
    parity: int
    buffer: int
    yc: list = field(default_factory=list)
    search: list = field(default_factory=list)
    lines: int = 0
    short: bool = False
    complete: bool = False


@dataclass
class LaneRebuild:
    sequence: int
    tile_buffer: int
    results: dict


class Lane:
    """One lane: registers, field capture into the ring, rebuilds and tile buffers.

    Write bursts complete at once and a rebuild ends before the next field
    start, so the model gives the outcome of a run without stalls.
    """

    def __init__(self, parallel_values=(4,)):
        self.parallel_values = tuple(parallel_values)
        self.shadow = LaneConfig()
        self.working = LaneConfig()
        self.enable = False
        self.commit_pending = False
        self.sequence = 0
        self.started = 0
        self.buffers = [BufferState() for _ in range(4)]
        self.tile = 0
        self.completed = 0
        self.failed = 0
        self.last_failed = False
        self.memory = MemoryImage()
        self.tile_memory = {p: MemoryImage() for p in self.parallel_values}
        self.fields = []
        self.rebuilds = []
        self.capture = None

    def write_register(self, address, value):
        if address == CTRL:
            if self.enable and not value & 1:
                self.sequence = (self.sequence + 1) & 0xFF
            self.enable = bool(value & 1)
            if value & 2:
                self.commit_pending = True
        else:
            self.shadow.write(address, value)

    def status(self):
        word = int(self.commit_pending) | (int(self.last_failed) << 1) | (self.tile << 2)
        return word | ((self.completed & 0xFF) << 8) | ((self.failed & 0xFF) << 16)

    def field_info(self):
        if not self.fields:
            return 0
        last = self.fields[-1]
        return last.sequence | (last.parity << 8)

    def run(self, words):
        for kind, value in parse_stream(words):
            if kind == "field":
                self.field_start(value)
            else:
                self.line(value)

    def field_start(self, parity):
        if not self.enable:
            self.capture = None
            return
        if self.commit_pending:
            self.commit_pending = False
            self.working = copy.deepcopy(self.shadow)
            for buffer in self.buffers:
                buffer.complete = False
        if self.started >= 2:
            self.try_rebuild((self.sequence - 2) & 0xFF)
        buffer = self.sequence % 4
        self.buffers[buffer] = BufferState(False, self.sequence, parity)
        self.capture = CapturedField(self.sequence, parity, buffer)
        self.fields.append(self.capture)
        self.sequence = (self.sequence + 1) & 0xFF
        self.started += 1

    def line(self, pixels):
        capture = self.capture
        if capture is None or capture.lines >= self.working.in_lines:
            return
        stored = pixels[:self.working.in_width]
        if len(stored) < self.working.in_width:
            capture.short = True
        base = ring_address(self.working.ring_base, capture.buffer)
        yc, search = line_writes(base, capture.lines, stored)
        self.memory.apply(yc + search)
        capture.yc += yc
        capture.search += search
        capture.lines += 1
        if capture.lines == self.working.in_lines and not capture.short:
            capture.complete = True
            self.buffers[capture.buffer].complete = True

    def try_rebuild(self, current):
        previous = self.buffers[(current - 1) % 4]
        middle = self.buffers[current % 4]
        following = self.buffers[(current + 1) % 4]
        usable = previous.complete and middle.complete and following.complete
        usable = usable and previous.sequence == (current - 1) & 0xFF
        usable = usable and middle.sequence == current
        usable = usable and following.sequence == (current + 1) & 0xFF
        usable = usable and previous.parity != middle.parity and following.parity != middle.parity
        if not usable:
            self.failed += 1
            self.last_failed = True
            return
        config = self.working
        width = config.in_width
        lines = config.in_lines
        before = read_search_plane(self.memory, ring_address(config.ring_base, (current - 1) % 4),
                                   width, lines)
        after = read_search_plane(self.memory, ring_address(config.ring_base, (current + 1) % 4),
                                  width, lines)
        luma, chroma = read_yc_plane(self.memory, ring_address(config.ring_base, current % 4),
                                     width, lines)
        reach = 16 * max(self.parallel_values)
        tables = field_sad_tables(before, after, width, lines, reach)
        target = 1 - self.tile
        results = {}
        for parallel in self.parallel_values:
            result = rebuild(before, after, luma, chroma, middle.parity, config, parallel, tables)
            result.tile = tile_writes(result.out_luma, result.out_chroma,
                                      config.tile_base[target], config.tile_stride)
            self.tile_memory[parallel].apply(result.tile)
            results[parallel] = result
        self.rebuilds.append(LaneRebuild(current, target, results))
        self.tile = target
        self.completed += 1
        self.last_failed = False
