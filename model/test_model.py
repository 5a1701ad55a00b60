#!/usr/bin/env python3
"""Self-test of the reference model: python3 model/test_model.py"""

import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ids_model as model


def noise_plane(seed, width, lines):
    values = []
    state = seed
    for _ in range(lines):
        row = []
        for _ in range(width):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            row.append(1 + (state >> 16) % 254)
        values.append(row)
    return values


def shifted_pair(width, lines, dx, dy, seed=5):
    """Planes A and B where B at p + d equals A at p - d for every p inside."""
    margin_x = abs(dx)
    margin_y = abs(dy)
    scene = noise_plane(seed, width + 4 * margin_x, lines + 4 * margin_y)
    before = [[scene[y + 2 * margin_y + dy][x + 2 * margin_x + dx] for x in range(width)]
              for y in range(lines)]
    after = [[scene[y + 2 * margin_y - dy][x + 2 * margin_x - dx] for x in range(width)]
             for y in range(lines)]
    return before, after


def direct_search(before, after, width, lines, r, c, parallel):
    """The search rule read literally: scan order, strict compare on (SAD, distance)."""
    reach = 16 * parallel
    order = [(dx, dy) for dy in range(-8, 9) for dx in range(-reach, reach)]
    order += [(reach, dy) for dy in range(-8, 9)]
    best = None
    for dx, dy in order:
        if abs(dx) > min(8 * c, width - 8 - 8 * c) or abs(dy) > min(4 * r, lines - 4 - 4 * r):
            continue
        sad = 0
        for k in range(4):
            for u in range(8):
                sad += abs(before[4 * r + k - dy][8 * c + u - dx] - after[4 * r + k + dy][8 * c + u + dx])
        if best is None or (sad, abs(dx) + abs(dy)) < (best[2], abs(best[0]) + abs(best[1])):
            best = (dx, dy, sad)
    return best


class SearchTest(unittest.TestCase):
    def test_agrees_with_direct_search(self):
        width, lines = 144, 20
        before = [[v % 3 for v in row] for row in noise_plane(7, width, lines)]
        after = [[v % 3 for v in row] for row in noise_plane(8, width, lines)]
        tables = model.field_sad_tables(before, after, width, lines)
        for parallel in (2, 3, 4):
            vectors = model.search_field(before, after, width, lines, parallel, 40, tables)
            for r in range(lines // 4):
                for c in range(0, width // 8, 2):
                    expected = direct_search(before, after, width, lines, r, c, parallel)
                    self.assertEqual(vectors[r][c][:3], expected, (parallel, r, c))

    def test_planted_shift_is_found(self):
        width, lines = 96, 16
        before, after = shifted_pair(width, lines, 5, -2)
        vectors = model.search_field(before, after, width, lines, 4, 1024)
        for r, row in enumerate(vectors):
            for c, vector in enumerate(row):
                if model.is_valid(5, -2, width, lines, r, c, 64):
                    self.assertEqual((vector.dx, vector.dy, vector.sad), (5, -2, 0))
                else:
                    self.assertNotEqual((vector.dx, vector.dy), (5, -2))
        self.assertEqual(vectors[1][4].poor, False)

    def test_edge_rule(self):
        self.assertEqual(model.candidate_range(64, 12, 0, 0, 64), (0, 0))
        self.assertEqual(model.candidate_range(64, 12, 1, 3, 64), (24, 4))
        self.assertEqual(model.candidate_range(64, 12, 1, 4, 64), (24, 4))
        self.assertEqual(model.candidate_range(160, 24, 2, 8, 64), (64, 8))
        self.assertEqual(model.candidate_range(160, 24, 2, 8, 32), (32, 8))
        self.assertEqual(model.candidate_range(1920, 540, 60, 120, 64), (64, 8))
        before = noise_plane(1, 64, 8)
        after = noise_plane(2, 64, 8)
        table = model.block_sads(before, after, 64, 8, 0, 1, 64)
        self.assertEqual(set(table), {(dx, 0) for dx in range(-8, 9)})

    def test_tie_goes_to_distance_then_scan_order(self):
        table = {(0, 0): 50, (2, 0): 10, (1, 1): 10, (-1, -1): 10, (0, -3): 10, (-2, 0): 10}
        vector = model.pick_vector(table, 4, 1024)
        self.assertEqual((vector.dx, vector.dy), (-1, -1))
        table = {(0, 0): 50, (2, 1): 10, (-2, 1): 10, (1, 2): 10}
        vector = model.pick_vector(table, 4, 1024)
        self.assertEqual((vector.dx, vector.dy), (-2, 1))

    def test_column_pass_comes_last(self):
        for parallel in (2, 3, 4):
            reach = 16 * parallel
            table = {(0, 0): 9, (reach, -8): 3, (-reach, 8): 3}
            vector = model.pick_vector(table, parallel, 1024)
            self.assertEqual((vector.dx, vector.dy), (-reach, 8))
            table = {(0, 0): 9, (reach, 0): 3, (reach - 1, 1): 3}
            vector = model.pick_vector(table, parallel, 1024)
            self.assertEqual((vector.dx, vector.dy), (reach - 1, 1))
            table = {(0, 0): 9, (reach, -1): 3, (reach, 1): 3, (-reach, 2): 3}
            vector = model.pick_vector(table, parallel, 1024)
            self.assertEqual((vector.dx, vector.dy), (reach, -1))
            self.assertEqual(model.scan_index(reach, 8, reach), 17 * 2 * reach + 16)
            self.assertEqual(model.scan_index(-reach, -8, reach), 0)

    def test_range_follows_parallel(self):
        table = {(0, 0): 100, (40, 0): 0}
        self.assertEqual(model.pick_vector(table, 2, 1024)[:2], (0, 0))
        self.assertEqual(model.pick_vector(table, 3, 1024)[:2], (40, 0))

    def test_poor_flag_is_strict(self):
        self.assertFalse(model.pick_vector({(0, 0): 300}, 4, 300).poor)
        self.assertTrue(model.pick_vector({(0, 0): 301}, 4, 300).poor)


def grid(rows, columns, vector):
    return [[vector for _ in range(columns)] for _ in range(rows)]


class MedianTest(unittest.TestCase):
    def test_median_of_known_vectors(self):
        values = [(-3, 2), (7, -1), (4, 4), (1, 0), (2, 2), (9, -3), (-5, 1), (6, 0), (0, -2)]
        vectors = [[model.Vector(dx, dy, 0, False) for dx, dy in values[3 * r:3 * r + 3]]
                   for r in range(3)]
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][1], (2, 0))
        vectors[1][1] = model.Vector(-8, 5, 0, False)
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][1], (1, 0))

    def test_poor_enters_as_zero(self):
        good = model.Vector(6, 2, 10, False)
        poor = model.Vector(6, 2, 9000, True)
        vectors = grid(3, 3, good)
        for r, c in ((0, 0), (0, 1), (0, 2), (1, 0)):
            vectors[r][c] = poor
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][1], (6, 2))
        vectors[1][2] = poor
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][1], (0, 0))

    def test_clamped_neighbours(self):
        vectors = grid(2, 2, model.Vector(0, 0, 0, False))
        vectors[0][0] = model.Vector(0, 0, 0, False)
        vectors[0][1] = model.Vector(8, 0, 0, False)
        vectors[1][0] = model.Vector(8, 0, 0, False)
        vectors[1][1] = model.Vector(8, 0, 0, False)
        # corner (0, 0) sees itself four times: 0,0,8,0,0,8,8,8,8 -> 8
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[0][0], (0, 0))
        vectors[0][1] = model.Vector(8, 0, 0, False)
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][1], (8, 0))

    def test_invalid_median_falls_back_to_own(self):
        vectors = grid(3, 3, model.Vector(16, 0, 0, False))
        vectors[1][0] = model.Vector(3, 0, 0, False)
        smoothed = model.smooth_vectors(vectors, 640, 64, 4)
        self.assertEqual(smoothed[1][0], (3, 0))
        vectors[1][0] = model.Vector(3, 0, 5000, True)
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][0], (0, 0))
        self.assertEqual(model.smooth_vectors(vectors, 640, 64, 4)[1][2], (16, 0))


class FilterTest(unittest.TestCase):
    def test_unit_coefficients_keep_samples(self):
        line = [4 * x + 7 for x in range(64)]
        hcoef = model.default_hcoef()
        self.assertEqual(model.polyphase(line, 32, 0x1000, hcoef, 3), line[:32])
        self.assertEqual(model.polyphase(line, 32, 0x2000, hcoef, 3), line[0::2])
        vcoef = model.default_vcoef()
        self.assertEqual(model.polyphase(line, 20, 0x3000, vcoef, 1), line[0:60:3])

    def test_unit_frame_scaling(self):
        config = model.LaneConfig(in_width=16, in_lines=4, out_width=8, out_lines=4)
        luma = [[(37 * x + 101 * y) % 1024 for x in range(16)] for y in range(8)]
        chroma = [[(53 * x + 7 * y) % 1024 for x in range(16)] for y in range(8)]
        out_luma, out_chroma = model.scale_frame(luma, chroma, config)
        self.assertEqual(out_luma, [row[0::2] for row in luma[0::2]])
        expected = [[row[4 * (j >> 1) + (j & 1)] for j in range(8)] for row in chroma[0::2]]
        self.assertEqual(out_chroma, expected)

    def test_phase_taps_and_clamp(self):
        hcoef = [[0] * 8 for _ in range(16)]
        hcoef[8] = [1, 2, 3, 4, 5, 6, 7, 36]
        line = [64 * (x + 1) for x in range(8)]
        out = model.polyphase(line, 2, 0x1800, hcoef, 3)
        # output 1 sits at 1.5: taps reach pixels -2..5, clamped to 0..5
        total = sum(t * line[min(max(1 + k - 3, 0), 7)] for k, t in enumerate(hcoef[8]))
        self.assertEqual(out[1], min((total + 32) >> 6, 1023))
        self.assertEqual(out[0], 0)

    def test_rounding_and_clipping(self):
        coefficients = [[0, -64, 0, 0] for _ in range(16)]
        self.assertEqual(model.polyphase([5, 5, 5], 1, 0x2000, coefficients, 1), [0])
        coefficients = [[0, 127, 0, 0] for _ in range(16)]
        self.assertEqual(model.polyphase([600], 1, 0x2000, coefficients, 1), [1023])
        coefficients = [[0, 1, 0, 0] for _ in range(16)]
        self.assertEqual(model.polyphase([31, 32, 95, 96], 4, 0x1000, coefficients, 1), [0, 1, 1, 2])
        coefficients = [[0, -1, 0, 0] for _ in range(16)]
        self.assertEqual(model.polyphase([32, 33], 2, 0x1000, coefficients, 1), [0, 0])

    def test_coefficient_registers(self):
        config = model.LaneConfig()
        config.hcoef[5] = [-128, 127, -1, 1, 2, -2, 64, 0]
        config.vcoef[15] = [-3, 70, -2, -1]
        copy = model.LaneConfig()
        for address, value in config.register_writes():
            self.assertTrue(copy.write(address, value))
        self.assertEqual(copy, config)
        self.assertEqual(dict(config.register_writes())[0x20 + 10], 0x01FF7F80)


class VideoTest(unittest.TestCase):
    def test_trs_words(self):
        expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
                    (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
        for (parity, vertical, horizontal), xyz in expected.items():
            self.assertEqual(model.trs_xyz(parity, vertical, horizontal), xyz)

    def test_stream_round_trip(self):
        fields = []
        for s in range(3):
            rows = [[((16 + 13 * x + 7 * y + s) << 10) | (64 + x + y) for x in range(24)]
                    for y in range(5)]
            fields.append([(s + 1) & 1, rows])
        words = model.make_stream(fields, 24, 40, 2)
        self.assertEqual(len(words), (3 * 7 + 2) * 40)
        events = list(model.parse_stream(words))
        expected = []
        for parity, rows in fields:
            expected.append(("field", parity))
            expected += [("line", row) for row in rows]
        self.assertEqual(events, expected)

    def test_field_start_on_parity_change(self):
        row = [0x10200] * 8
        words = model.stream_line(0, 1, row, 20)
        words += model.stream_line(0, 0, [0x40000] * 8, 20)
        words += model.stream_line(1, 0, [0x50000] * 8, 20)
        words += model.stream_line(1, 0, [0x60000] * 8, 20)
        kinds = [kind for kind, _ in model.parse_stream(words)]
        self.assertEqual(kinds, ["field", "line", "field", "line", "line"])

    def test_field_start_after_reset(self):
        pixels = [0x40000] * 8
        words = model.stream_line(1, 0, pixels, 20) * 2
        words += model.stream_line(0, 0, pixels, 20) * 2
        kinds = [kind for kind, _ in model.parse_stream(words)]
        self.assertEqual(kinds, ["field", "line", "line"])

    def test_yc_beat_layout(self):
        data = model.pack_yc_beat([0xFFFFF] * 6)
        self.assertEqual(data >> 60 & 0xF, 0)
        self.assertEqual(data >> 124, 0)
        self.assertEqual(model.pack_yc_beat([0, 0, 0, 0xABCDE]), 0xABCDE << 64)
        self.assertEqual(model.pack_yc_beat([0, 0x12345]), 0x12345 << 20)
        self.assertEqual(model.unpack_yc_beat(model.pack_yc_beat(list(range(1, 7)))), list(range(1, 7)))

    def test_search_plane_strobes(self):
        memory = model.MemoryImage()
        even = [(x + 4) << 12 for x in range(16)]
        odd = [(x + 100) << 12 for x in range(16)]
        for line, pixels in ((2, even), (3, odd)):
            yc, search = model.line_writes(0x1000_0000, line, pixels)
            self.assertEqual(len(yc), 3)
            self.assertEqual([w[1] for w in search], [0xFF00 if line & 1 else 0x00FF] * 2)
            self.assertEqual(search[1][0], 0x1000_0000 + 0x30_0000 + 16 * (240 + 1))
            memory.apply(search)
        plane = model.read_search_plane(memory, 0x1000_0000, 16, 4)
        self.assertEqual(plane[2], [x + 4 for x in range(16)])
        self.assertEqual(plane[3], [x + 100 for x in range(16)])

    def test_memory_strobes(self):
        memory = model.MemoryImage()
        memory.write(0x40, (1 << 128) - 1)
        memory.write(0x40, 0, 0x00F0)
        self.assertEqual(memory.read(0x40), ((1 << 128) - 1) ^ (0xFFFFFFFF << 32))

    def test_built_line_from_motion_and_fallback(self):
        before = [[10, 20, 30, 40, 50, 60, 70, 80] for _ in range(4)]
        after = [[11, 21, 31, 41, 51, 61, 71, 81] for _ in range(4)]
        luma = [[200 * (y + 1) + x for x in range(8)] for y in range(4)]
        chroma = [[3 * y + 1 for x in range(8)] for y in range(4)]
        frame_luma, frame_chroma = model.build_frame(before, after, luma, chroma, [[(0, 0)]],
                                                     [[20]], 0, 20)
        self.assertEqual(frame_luma[0], luma[0])
        self.assertEqual(frame_luma[1][2], 2 * (30 + 31))
        self.assertEqual(frame_chroma[1][0], (1 + 4 + 1) // 2)
        self.assertEqual(frame_chroma[7][0], 10)
        frame_luma, _ = model.build_frame(before, after, luma, chroma, [[(0, 0)]], [[21]], 0, 20)
        self.assertEqual(frame_luma[1][2], 202)
        self.assertEqual(frame_luma[7][3], 803)
        frame_luma, _ = model.build_frame(before, after, luma, chroma, [[(0, 0)]], [[21]], 1, 20)
        self.assertEqual(frame_luma[1], luma[0])
        self.assertEqual(frame_luma[0][5], 205)
        self.assertEqual(frame_luma[2][5], 2 * (60 + 61))
        self.assertEqual(frame_luma[6][1], 601)

    def test_built_line_reads_displaced_pixels(self):
        before = [[10 * y + x for x in range(24)] for y in range(12)]
        after = [[100 + 10 * y + x for x in range(24)] for y in range(12)]
        luma = [[0] * 24 for _ in range(12)]
        used = [[(0, 0)] * 3 for _ in range(3)]
        used[1][1] = (-3, 2)
        frame_luma, _ = model.build_frame(before, after, luma, luma, used, [[0] * 3] * 3, 0, 20)
        # built line of field line 5 at x = 10: A[5 - 2][13] and B[5 + 2][7]
        self.assertEqual(frame_luma[11][10], 2 * ((10 * 3 + 13) + (100 + 10 * 7 + 7)))


class LaneTest(unittest.TestCase):
    def test_enable_fall_takes_a_number(self):
        lane = model.Lane()
        lane.write_register(model.CTRL, 1)
        lane.field_start(0)
        lane.write_register(model.CTRL, 0)
        lane.field_start(1)
        lane.write_register(model.CTRL, 1)
        lane.field_start(0)
        self.assertEqual([field.sequence for field in lane.fields], [0, 2])

    def run_lane(self, parities):
        width, lines = 64, 8
        lane = model.Lane((4,))
        config = model.LaneConfig(in_width=width, in_lines=lines, out_width=32, out_lines=8,
                                  ring_base=3, tile_base=[0x100, 0x200], tile_stride=6)
        for address, value in config.register_writes() + [(model.CTRL, 3)]:
            lane.write_register(address, value)
        fields = []
        for s, parity in enumerate(parities):
            plane = noise_plane(s + 1, width, lines)
            fields.append([parity, [[(v << 12) | 0x200 for v in row] for row in plane]])
        lane.run(model.make_stream(fields, width, 90, 2))
        return lane

    def test_tile_buffers_alternate(self):
        lane = self.run_lane([0, 1, 0, 1, 0, 1])
        self.assertEqual([done.sequence for done in lane.rebuilds], [1, 2, 3])
        self.assertEqual([done.tile_buffer for done in lane.rebuilds], [1, 0, 1])
        self.assertEqual(lane.status(), 0x00010304)
        self.assertEqual(lane.field_info(), 0x105)
        self.assertEqual(lane.fields[5].buffer, 1)
        self.assertEqual(lane.rebuilds[1].results[4].tile[0][0], 0x100 << 12)
        self.assertEqual(lane.rebuilds[2].results[4].tile[6][0], (0x200 << 12) + 16 * 6)

    def test_equal_parity_fails(self):
        lane = self.run_lane([0, 1, 1, 0, 1, 0])
        self.assertEqual([done.sequence for done in lane.rebuilds], [3])
        self.assertEqual(lane.completed, 1)
        self.assertEqual(lane.failed, 3)
        self.assertEqual(lane.tile, 1)

    def test_regions_hold_every_write(self):
        lane = self.run_lane([0, 1, 0, 1, 0, 1])
        regions = model.write_regions(lane.working)
        writes = [w for f in lane.fields for w in f.yc + f.search]
        writes += [w for done in lane.rebuilds for w in done.results[4].tile]
        for address, _, _ in writes:
            self.assertTrue(any(start <= address < end for start, end in regions), hex(address))


class CaseFilesTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        committed = os.path.join(root, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(root, "model", "make_cases.py"),
                            "--out", scratch], check=True, stdout=subprocess.DEVNULL)
            compared = 0
            for folder, _, files in os.walk(scratch):
                for name in files:
                    fresh = os.path.join(folder, name)
                    stored = os.path.join(committed, os.path.relpath(fresh, scratch))
                    self.assertTrue(os.path.exists(stored), stored)
                    with open(fresh) as a, open(stored) as b:
                        self.assertEqual(a.readlines()[1:], b.readlines()[1:], stored)
                    compared += 1
            self.assertGreater(compared, 0)


if __name__ == "__main__":
    unittest.main()
