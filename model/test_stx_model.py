#!/usr/bin/env python3
# ============================================================================
# test_stx_model.py: unit tests of the reference model and cases
# ============================================================================

import itertools
import os
import random
import re
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import stx_model as m  # noqa: E402
import gen_cases  # noqa: E402

FLAT_DISPARITIES = (0, 24, 640, 2047)
MAX_PRIOR = (1 << 20) - 1


def flat_entry(length, disparity):
    return m.PrefixEntry((0,) * 6, length, length * disparity,
                         length * disparity * disparity, 0, 0)


def random_column(rng, valid_rate=0.85, disparities=2048):
    cells = [m.pack_cell(rng.randrange(disparities), rng.random() < valid_rate,
                         [rng.randrange(32) for _ in range(6)]) for _ in range(m.ROWS)]
    ground = [rng.randrange(2048) for _ in range(m.ROWS)]
    return cells, ground


def random_settings(rng, hmax):
    return m.Settings(hmax, rng.randrange(4096),
                      tuple(rng.randrange(1 << rng.choice((4, 10, 20))) for _ in range(6)),
                      tuple(tuple(rng.randrange(1 << rng.choice((4, 8, 16))) for _ in range(3))
                            for _ in range(3)))


def segments_of(cells, ground, settings):
    solution = m.solve_column(m.prefix_column(cells, ground), settings)
    return solution, m.backtrack(solution.records)


def uniform_cells(score=5):
    return [m.pack_cell(0, 1, [score] * 6) for _ in range(m.ROWS)], [0] * m.ROWS


# ============================================================================
# Formats
# ============================================================================

class FormatTests(unittest.TestCase):

    def test_constants_match_package(self):
        path = os.path.join(ROOT, "rtl", "stx_pkg.sv")
        with open(path) as handle:
            text = handle.read()
        values = {}
        pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
        for name, expression in pattern.findall(text):
            expression = re.sub(r"\d+'h([0-9A-Fa-f]+)", r"0x\1", expression)
            expression = re.sub(r"\d+'d(\d+)", r"\1", expression).replace("/", "//")
            values[name] = eval(expression, {"__builtins__": {}}, dict(values))
        checked = 0
        for name, value in values.items():
            if name in ("CREDITS", "SCAN_CHAINS"):
                continue
            with self.subTest(name=name):
                self.assertEqual(getattr(m, name), value)
                checked += 1
        self.assertGreater(checked, 40)

    def test_cell_layout(self):
        word = m.pack_cell(0x5A5, 1, [1, 2, 3, 4, 5, 31])
        expected = (0x5A5 | 1 << 11 | 1 << 12 | 2 << 17 | 3 << 22 | 4 << 27
                    | 5 << 32 | 31 << 37)
        self.assertEqual(word, expected)
        self.assertLess(word.bit_length(), 43)
        self.assertEqual(m.unpack_cell(word | 0x3F << 58), m.Cell(0x5A5, 1, (1, 2, 3, 4, 5, 31)))

    def test_beat_halves(self):
        cells = list(range(10, 10 + m.ROWS))
        beats = m.column_beats(cells)
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[3] & (1 << 64) - 1, cells[6])
        self.assertEqual(beats[3] >> 64, cells[7])
        self.assertEqual(m.beats_to_cells(beats), cells)

    def test_entry_layout(self):
        self.assertEqual(m.pack_entry(m.PrefixEntry((0, 0, 0, 0, 0, 1), 0, 0, 0, 0, 0)), 1 << 65)
        self.assertEqual(m.pack_entry(m.PrefixEntry((0,) * 6, 1, 0, 0, 0, 0)), 1 << 78)
        self.assertEqual(m.pack_entry(m.PrefixEntry((0,) * 6, 0, 1, 0, 0, 0)), 1 << 87)
        self.assertEqual(m.pack_entry(m.PrefixEntry((0,) * 6, 0, 0, 1, 0, 0)), 1 << 106)
        self.assertEqual(m.pack_entry(m.PrefixEntry((0,) * 6, 0, 0, 0, 1, 0)), 1 << 136)
        self.assertEqual(m.pack_entry(m.PrefixEntry((0,) * 6, 0, 0, 0, 0, 1)), 1 << 152)
        full = m.PrefixEntry((8191,) * 6, 511, (1 << 19) - 1, (1 << 30) - 1, 65535, 65535)
        self.assertEqual(m.pack_entry(full), (1 << 168) - 1)
        self.assertEqual(m.unpack_entry(m.pack_entry(full)), full)
        with self.assertRaises(ValueError):
            m.pack_entry(m.PrefixEntry((8192,) + (0,) * 5, 0, 0, 0, 0, 0))

    def test_prefix_word(self):
        rng = random.Random(11)
        entries = m.prefix_column(*random_column(rng))
        words = m.prefix_words(entries)
        self.assertEqual(len(words), 32)
        self.assertEqual((words[5] >> (168 * 3)) & (1 << 168) - 1, m.pack_entry(entries[43]))
        self.assertEqual(m.unpack_prefix_word(words[31]), entries[248:256])
        self.assertLessEqual(max(w.bit_length() for w in words), 1344)

    def test_candidate_state_layout(self):
        pairs = [(0, 0)] * 5 + [(0xABCDE, 0x9C)]
        self.assertEqual(m.pack_candidate(pairs), 0xABCDE << 140 | 0x9C << 160)
        self.assertEqual(m.unpack_candidate(m.pack_candidate(pairs)), pairs)
        self.assertEqual(m.pack_state([0, 0, 1, 0, 0, 0xFFFFF]), 1 << 40 | 0xFFFFF << 100)
        self.assertEqual(m.unpack_state(m.pack_state([1, 2, 3, 4, 5, 6])), [1, 2, 3, 4, 5, 6])

    def test_record_layout(self):
        word = m.pack_record([0, 0, 0, 0, 0, 255], [0, 0, 0, 0, 0, 5], 5, (1 << 19) - 1, 256)
        self.assertEqual(word, 255 << 55 | 5 << 63 | 5 << 66 | ((1 << 19) - 1) << 69 | 256 << 88)
        self.assertLess(word.bit_length(), 98)
        record = m.unpack_record(word)
        self.assertEqual((record.starts[5], record.preds[5], record.best), (255, 5, 5))

    def test_stixel_layout(self):
        stixel = m.Stixel(3, 200, 5, 2047, 256, 959, 1)
        word = m.pack_stixel(stixel)
        self.assertEqual(word, 3 | 200 << 8 | 5 << 16 | 2047 << 19 | 256 << 30 | 959 << 39 | 1 << 49)
        self.assertEqual(m.unpack_stixel(word), stixel)

    def test_settings_bank(self):
        settings = m.Settings(511, 0xFFF, (MAX_PRIOR,) * 6, ((0xFFFF,) * 3,) * 3)
        self.assertEqual(m.pack_settings(settings), (1 << 285) - 1)
        settings = m.Settings(7, 0x954, (1, 2, 3, 4, 5, 6), ((1, 2, 3), (4, 5, 6), (7, 8, 9)))
        word = m.pack_settings(settings)
        self.assertEqual((word >> 21) & 0xFFFFF, 1)
        self.assertEqual((word >> (141 + 16 * 5)) & 0xFFFF, 6)
        self.assertEqual(m.unpack_settings(word), settings)


# ============================================================================
# Arithmetic
# ============================================================================

class ArithmeticTests(unittest.TestCase):

    def test_reciprocal_values(self):
        expected = {0: 0, 1: 65536, 2: 32768, 3: 21845, 6: 10923, 7: 9362,
                    40: 1638, 255: 257, 256: 256}
        for n, value in expected.items():
            self.assertEqual(m.reciprocal(n), value, n)
            self.assertEqual(m.reciprocal(n, 16), value, n)
        self.assertTrue(all(m.reciprocal(n) < 1 << 17 for n in range(257)))

    def test_mean_reciprocal_values(self):
        expected = {0: 0, 1: 16777216, 2: 8388608, 3: 5592405, 6: 2796203,
                    7: 2396745, 40: 419430, 255: 65793, 256: 65536}
        for n, value in expected.items():
            self.assertEqual(m.reciprocal(n, 24), value, n)
        self.assertTrue(all(m.reciprocal(n, 24) < 1 << 25 for n in range(257)))
        self.assertEqual(m.MEAN_RECIPROCAL, [m.reciprocal(n, 24) for n in range(257)])
        self.assertEqual(m.COST_RECIPROCAL, [m.reciprocal(n) for n in range(257)])

    def test_reciprocal_has_no_half(self):
        for fraction in (16, 24):
            twice = 1 << (fraction + 1)
            for n in range(1, 257):
                self.assertFalse(twice % n == 0 and (twice // n) % 2 == 1, (fraction, n))

    def test_row_quantities(self):
        q = m.row_quantities(m.pack_cell(100, 1, [1, 2, 3, 4, 5, 6]), 40 | 0xFFFFF800)
        self.assertEqual(q, m.RowQuantities((1, 2, 3, 4, 5, 6), 1, 100, 10000, 15, 25))
        q = m.row_quantities(m.pack_cell(3, 1, [0] * 6), 2047)
        self.assertEqual((q.rg, q.rs), (255, 0))
        q = m.row_quantities(m.pack_cell(2047, 1, [0] * 6), 0)
        self.assertEqual((q.rg, q.rs, q.sq), (255, 255, 4190209))
        q = m.row_quantities(m.pack_cell(900, 0, [9] * 6), 0)
        self.assertEqual(q, m.RowQuantities((9,) * 6, 0, 0, 0, 0, 0))

    def test_data_cost(self):
        # Rows at 0 and 2.0 px: W = 2 * 1024 - 32 * 32, object term 8.
        q = m.PrefixEntry((10, 11, 12, 13, 14, 15), 2, 32, 1024, 7, 3)
        self.assertEqual(m.signed_variance(q), 1024)
        self.assertEqual(m.data_cost(q, 0x954), [17, 19, 20, 21, 22, 18])
        self.assertEqual(m.data_cost(q, 0xFFF), [18, 19, 20, 21, 22, 23])
        self.assertEqual(m.data_cost(q, [2, 0, 1, 3, 2, 0]), [13, 18, 20, 21, 17, 22])
        q = m.PrefixEntry((10,) * 6, 2, 30, 500, 0, 0)
        self.assertEqual((m.signed_variance(q), m.object_term(q)), (100, 0))

        # Rows at 0, 1.0 and 3.0 px: W = 3 * 2560 - 64 * 64, 3584 * 21845 / 2^22.
        q = m.PrefixEntry((0,) * 6, 3, 64, 2560, 0, 0)
        self.assertEqual((m.signed_variance(q), m.object_term(q)), (3584, 18))
        big = m.PrefixEntry((7936,) * 6, 256, 256 * 1024, 256 * 2047 * 2047, 65280, 65280)
        self.assertEqual(m.data_cost(big, 0x954), [73216, m.COST_SAT, m.COST_SAT,
                                                   m.COST_SAT, m.COST_SAT, 73216])

    def test_mean_disparity(self):
        self.assertEqual(m.mean_disparity(0, 0), 0)
        self.assertEqual(m.mean_disparity(30, 2), 15)
        self.assertEqual(m.mean_disparity(31, 2), 16)
        self.assertEqual(m.mean_disparity(2047, 1), 2047)
        self.assertEqual(m.mean_disparity(6 * 2047, 6), 2047)
        self.assertEqual(m.mean_disparity(7, 3), 2)
        self.assertEqual(m.mean_disparity(8, 3), 3)
        self.assertEqual(m.mean_disparity(2048, 1), 2047)
        self.assertEqual(m.mean_disparity(3 * 2048, 3), 2047)

    def test_effective_height(self):
        for hmax, height in ((0, 1), (1, 1), (4, 4), (255, 255), (256, 256),
                             (257, 256), (511, 256)):
            self.assertEqual(m.effective_height(hmax), height, hmax)

    def test_issue_schedule(self):
        issues = m.issue_schedule(19, 4)
        self.assertEqual([w for w, _, _, _ in issues], [0, 1, 2])
        self.assertEqual([(f, l) for _, f, l, _ in issues], [(1, 0), (0, 0), (0, 1)])
        self.assertEqual([mask for _, _, _, mask in issues], [0xFF, 0xFF, 0xF0])
        self.assertEqual(m.issue_schedule(0, 256), [(0, True, True, 0xFE)])


# ============================================================================
# Flat segments (DR-1)
# ============================================================================

class FlatSegmentTests(unittest.TestCase):

    def test_six_rows_at_40px(self):
        q = flat_entry(6, 640)
        self.assertEqual(m.signed_variance(q), 0)
        self.assertEqual(m.object_term(q), 0)

    def test_three_rows_at_full_scale(self):
        q = flat_entry(3, 2047)
        self.assertEqual(m.signed_variance(q), 0)
        self.assertEqual(m.object_term(q), 0)

    def test_flat_variance_exactly_zero(self):
        for length in range(1, 257):
            for disparity in FLAT_DISPARITIES:
                self.assertEqual(m.signed_variance(flat_entry(length, disparity)), 0,
                                 (length, disparity))

    def test_dr1_flat_object_term_zero(self):
        failures = [(length, disparity)
                    for length in range(1, 257) for disparity in FLAT_DISPARITIES
                    if m.object_term(flat_entry(length, disparity)) != 0]
        self.assertEqual(failures, [])

    def test_flat_mean_is_disparity(self):
        failures = [(length, disparity)
                    for length in range(1, 257) for disparity in FLAT_DISPARITIES
                    if m.mean_disparity(length * disparity, length) != disparity]
        self.assertEqual(failures, [])

    def test_variance_never_negative(self):
        # N * W is the sum of (N * d - SD)^2 over the valid rows, which
        # checks W exactly without the prefix arithmetic.
        rng = random.Random(13)
        negative, inexact = [], []
        for trial in range(12):
            base = rng.choice((0, 640, 1900))
            width = rng.choice((1, 4, 148))
            valid_rate = rng.choice((0.5, 0.85, 1.0))
            rows = [m.Cell(base + rng.randrange(width), int(rng.random() < valid_rate), (0,) * 6)
                    for _ in range(m.ROWS)]
            prefix = m.prefix_column(rows, [0] * m.ROWS)
            for _ in range(150):
                u = rng.randrange(m.ROWS)
                v = rng.randrange(u, min(m.ROWS, u + rng.choice((2, 8, 256))))
                q = m.entry_difference(prefix[v + 1], prefix[u])
                w = m.signed_variance(q)
                spread = sum((q.N * row.disparity - q.SD) ** 2
                             for row in rows[u:v + 1] if row.valid)
                if w < 0 or m.object_term(q) < 0:
                    negative.append((trial, u, v, w))
                if q.N * w != spread:
                    inexact.append((trial, u, v, w))
        self.assertEqual(negative, [])
        self.assertEqual(inexact, [])

    def test_flat_through_prefix(self):
        for disparity in FLAT_DISPARITIES:
            cells = [m.pack_cell(disparity, 1, [0] * 6) for _ in range(m.ROWS)]
            prefix = m.prefix_column(cells, [0] * m.ROWS)
            for length in (1, 2, 6, 38, 256):
                q = m.entry_difference(prefix[length], prefix[0])
                self.assertEqual(q, flat_entry(length, disparity)._replace(
                    S=(0,) * 6, G=length * min(disparity // 4, 255),
                    K=length * min(disparity // 4, 255)))


# ============================================================================
# Field widths
# ============================================================================

class WidthTests(unittest.TestCase):

    def check_column(self, cells, ground, settings):
        prefix = m.prefix_column(cells, ground)
        for entry in prefix:
            self.assertEqual(m.unpack_entry(m.pack_entry(entry)), entry)
        total = prefix[-1]
        self.assertLess((total.SD * total.SD).bit_length(), 39)
        solution = m.solve_column(prefix, settings)
        self.assertEqual(solution.state[0], list(settings.start_prior))
        for row in solution.cost + solution.state[1:]:
            self.assertTrue(all(0 <= cost <= m.COST_SAT for cost in row))
        segments = m.backtrack(solution.records)
        for word in m.stixel_words(segments, 1023):
            self.assertLess(word.bit_length(), 51)
        return prefix

    def test_all_max_column(self):
        cells = [m.pack_cell(2047, 1, [31] * 6) for _ in range(m.ROWS)]
        settings = m.Settings(511, 0x954, (MAX_PRIOR,) * 6, ((0xFFFF,) * 3,) * 3)
        total = self.check_column(cells, [0] * m.ROWS, settings)[-1]
        self.assertEqual(total, m.PrefixEntry((7936,) * 6, 256, 524032, 1072693504, 65280, 65280))

    def test_max_ground_residual(self):
        cells = [m.pack_cell(0, 1, [31] * 6) for _ in range(m.ROWS)]
        total = self.check_column(cells, [0xFFFFFFFF] * m.ROWS, m.Settings())[-1]
        self.assertEqual((total.G, total.K, total.SQ), (65280, 0, 0))


# ============================================================================
# Heights and saturation (DR-4)
# ============================================================================

class HeightTests(unittest.TestCase):

    def check_tiling(self, segments, height):
        self.assertEqual(segments[0].end, 255)
        self.assertEqual(segments[-1].start, 0)
        for upper, lower in zip(segments, segments[1:]):
            self.assertEqual(lower.end, upper.start - 1)
        for segment in segments:
            self.assertLessEqual(segment.start, segment.end)
            self.assertLessEqual(segment.end - segment.start + 1, height)

    def test_dr4_saturated_priors_hmax4(self):
        rng = random.Random(4)
        for _ in range(3):
            cells, ground = random_column(rng)
            settings = m.Settings(4, rng.randrange(4096), (MAX_PRIOR,) * 6,
                                  tuple(tuple(rng.randrange(65536) for _ in range(3))
                                        for _ in range(3)))
            solution, segments = segments_of(cells, ground, settings)
            self.check_tiling(segments, 4)
            self.assertEqual([(s.start, s.cls) for s in segments],
                             [(252 - 4 * i, 0) for i in range(64)])
            self.assertTrue(all(c == m.COST_SAT for row in solution.cost for c in row))

    def test_hmax0_acts_as_1(self):
        rng = random.Random(5)
        cells, ground = random_column(rng)
        settings = random_settings(rng, 0)
        zero, segments = segments_of(cells, ground, settings)
        settings.hmax = 1
        one, _ = segments_of(cells, ground, settings)
        self.assertEqual(zero.records, one.records)
        self.assertEqual([(s.start, s.end) for s in segments],
                         [(v, v) for v in range(255, -1, -1)])

    def test_hmax_above_rows(self):
        rng = random.Random(6)
        cells, ground = random_column(rng, disparities=200)
        settings = random_settings(rng, 256)
        settings.trans = ((5, 9, 30), (40, 2, 7), (60, 50, 3))
        reference, segments = segments_of(cells, ground, settings)
        for hmax in (257, 300, 511):
            settings.hmax = hmax
            self.assertEqual(segments_of(cells, ground, settings)[0].records, reference.records)
        cells, ground = uniform_cells()
        for hmax, start in ((255, 1), (256, 0), (511, 0)):
            solution, _ = segments_of(cells, ground, m.Settings(hmax))
            self.assertEqual(solution.start[255], [start] * 6, hmax)

    def test_heights_bounded(self):
        rng = random.Random(7)
        for hmax in (2, 3, 9, 17):
            cells, ground = random_column(rng, disparities=64)
            settings = random_settings(rng, hmax)
            settings.trans = ((9000,) * 3,) * 3
            _, segments = segments_of(cells, ground, settings)
            self.check_tiling(segments, hmax)
            self.assertEqual(max(s.end - s.start + 1 for s in segments), hmax)

    def test_random_columns_tile(self):
        rng = random.Random(8)
        for index in range(6):
            hmax = rng.choice((1, 5, 40, 256, 400))
            cells, ground = random_column(rng, disparities=rng.choice((64, 2048)))
            settings = random_settings(rng, hmax)
            _, segments = segments_of(cells, ground, settings)
            self.check_tiling(segments, m.effective_height(hmax))
            words = m.stixel_words(segments, index)
            stixels = [m.unpack_stixel(w) for w in words]
            self.assertEqual([s.last for s in stixels], [0] * (len(stixels) - 1) + [1])
            self.assertTrue(all(s.column == index for s in stixels))
            self.assertEqual(sum(s.count for s in stixels),
                             sum(m.unpack_cell(c).valid for c in cells))


# ============================================================================
# Ties
# ============================================================================

class TieTests(unittest.TestCase):

    def test_uniform_column_is_one_stixel(self):
        cells, ground = uniform_cells()
        solution, segments = segments_of(cells, ground, m.Settings(256, 0x954, (3,) * 6))
        self.assertEqual(segments, [m.Segment(0, 255, 0, 0, 256)])
        self.assertTrue(all(row == [0] * 6 for row in solution.start))
        self.assertTrue(all(row == [0] * 6 for row in solution.pred))

    def test_lowest_legal_start(self):
        cells, ground = uniform_cells()
        solution, _ = segments_of(cells, ground, m.Settings(5, 0x954))
        for v in range(m.ROWS):
            self.assertEqual(solution.start[v], [max(0, v - 4)] * 6, v)

    def test_lower_class(self):
        cells = [m.pack_cell(0, 1, [9, 9, 1, 1, 9, 9]) for _ in range(m.ROWS)]
        solution, segments = segments_of(cells, [0] * m.ROWS, m.Settings(256, 0x555))
        self.assertEqual(solution.best, 2)
        self.assertEqual(segments, [m.Segment(0, 255, 2, 0, 256)])

    def test_lower_predecessor(self):
        # Classes 1 and 2 cost the same below row 128, so E[128] of class 4
        # is reached from both and must name class 1.
        cells = [m.pack_cell(0, 1, [20, 1, 1, 20, 20, 20]) for _ in range(128)]
        cells += [m.pack_cell(0, 1, [20, 20, 20, 20, 1, 20]) for _ in range(128)]
        settings = m.Settings(256, 0x555, (0,) * 6, ((7,) * 3,) * 3)
        solution, segments = segments_of(cells, [0] * m.ROWS, settings)
        self.assertEqual(solution.pred[127][4], 1)
        self.assertEqual([(s.start, s.end, s.cls) for s in segments],
                         [(128, 255, 4), (0, 127, 1)])

    def test_boundary_tie_takes_lower_start(self):
        # Neutral rows 100 to 119 fit either neighbour at the same cost.
        rows = [[1, 30, 30, 30, 30, 30]] * 100 + [[4] * 6] * 20 + [[30, 30, 30, 1, 30, 30]] * 136
        cells = [m.pack_cell(0, 1, scores) for scores in rows]
        solution, segments = segments_of(cells, [0] * m.ROWS, m.Settings(256, 0x555))
        self.assertEqual([(s.start, s.end, s.cls) for s in segments],
                         [(100, 255, 3), (0, 99, 0)])

    def test_tile_keeps_first_masked_row(self):
        cells, ground = uniform_cells()
        settings = m.Settings(4, 0x954, (MAX_PRIOR,) * 6)
        prefix = m.prefix_column(cells, ground)
        solution = m.solve_column(prefix, settings)
        self.assertEqual(m.tile_candidate(0, 255, prefix, solution.state, settings),
                         [(m.COST_MASK, 0)] * 6)
        self.assertEqual(m.tile_candidate(5, 255, prefix, solution.state, settings),
                         [(m.COST_SAT, 253)] * 6)
        self.assertEqual(m.tile_candidate(3, 0, prefix, solution.state, settings),
                         [(m.COST_MASK, 3)] * 6)

    def test_tile_tie_keeps_first_issue(self):
        cells, ground = uniform_cells()
        settings = m.Settings(256, 0x954)
        prefix = m.prefix_column(cells, ground)
        solution = m.solve_column(prefix, settings)
        candidates = [m.tile_candidate(k, 200, prefix, solution.state, settings)
                      for k in range(8)]
        self.assertEqual([c[0][1] for c in candidates], list(range(8)))
        self.assertEqual(m.reduce_candidates(candidates), [(5 * 201, 0)] * 6)


# ============================================================================
# Recursion
# ============================================================================

def brute_force(prefix, settings):
    rows = len(prefix) - 1
    height = m.effective_height(settings.hmax, rows)
    kinds = [m.effective_kind(k) for k in settings.kinds]
    best = None
    for cuts in itertools.product((0, 1), repeat=rows - 1):
        bounds = [0] + [r + 1 for r, cut in enumerate(cuts) if cut] + [rows]
        spans = list(zip(bounds, bounds[1:]))
        if any(b - a > height for a, b in spans):
            continue
        costs = [m.data_cost(m.entry_difference(prefix[b], prefix[a]), settings.kinds)
                 for a, b in spans]
        for classes in itertools.product(range(6), repeat=len(spans)):
            total = settings.start_prior[classes[0]] + sum(costs[i][c] for i, c in enumerate(classes))
            total += sum(settings.trans[kinds[a]][kinds[b]] for a, b in zip(classes, classes[1:]))
            best = total if best is None else min(best, total)
    return best


class RecursionTests(unittest.TestCase):

    def test_two_row_column_by_hand(self):
        cells = [m.pack_cell(0, 1, [1, 31, 31, 31, 31, 4]),
                 m.pack_cell(0, 1, [5, 31, 31, 31, 31, 1])]
        trans = ((0, 0, 1), (0, 0, 0), (0, 0, 0))
        solution = m.solve_column(m.prefix_column(cells, [0, 0]), m.Settings(256, 0x954, (0,) * 6, trans))
        self.assertEqual(solution.cost, [[1, 31, 31, 31, 31, 4], [6, 32, 32, 32, 32, 3]])
        self.assertEqual(solution.start, [[0] * 6, [0, 1, 1, 1, 1, 1]])
        self.assertEqual(solution.state, [[0] * 6, [1, 1, 1, 1, 1, 2]])
        self.assertEqual(solution.best, 5)
        self.assertEqual(solution.records[1], (1 << 11 | 1 << 22 | 1 << 33 | 1 << 44 | 1 << 55
                                               | 5 << 66 | 2 << 88))
        segments = m.backtrack(solution.records)
        self.assertEqual(segments, [m.Segment(1, 1, 5, 0, 1), m.Segment(0, 0, 0, 0, 1)])

    def test_against_brute_force(self):
        rng = random.Random(9)
        for trial in range(12):
            rows = rng.choice((3, 4, 5))
            cells = [m.pack_cell(rng.randrange(300), rng.random() < 0.8,
                                 [rng.randrange(32) for _ in range(6)]) for _ in range(rows)]
            ground = [rng.randrange(300) for _ in range(rows)]
            settings = random_settings(rng, rng.choice((0, 1, 2, 3, 8)))
            settings.start_prior = tuple(rng.randrange(200) for _ in range(6))
            settings.trans = tuple(tuple(rng.randrange(100) for _ in range(3)) for _ in range(3))
            prefix = m.prefix_column(cells, ground)
            solution = m.solve_column(prefix, settings)
            with self.subTest(trial=trial):
                self.assertEqual(solution.cost[-1][solution.best], brute_force(prefix, settings))
                segments = m.backtrack(solution.records)
                self.assertEqual(segments[-1].start, 0)

    def test_transition(self):
        settings = m.Settings(256, 0xFF4, (0,) * 6, ((1, 2, 3), (4, 5, 6), (7, 8, 9)))
        state, preds = m.transition([10, 20, 30, 5, 50, 60], settings)
        self.assertEqual(state, [9, 10, 10, 10, 10, 10])
        self.assertEqual(preds, [3] * 6)
        state, preds = m.transition([8, 20, 30, 5, 50, 60], settings)
        self.assertEqual(state, [9, 10, 10, 10, 10, 10])
        self.assertEqual(preds, [0] * 6)
        state, _ = m.transition([m.COST_SAT] * 6, settings)
        self.assertEqual(state, [m.COST_SAT] * 6)

    def test_tiles_reduce_to_solution(self):
        rng = random.Random(10)
        for hmax in (3, 20, 256):
            cells, ground = random_column(rng, disparities=500)
            settings = random_settings(rng, hmax)
            prefix = m.prefix_column(cells, ground)
            solution = m.solve_column(prefix, settings)
            for v in range(m.ROWS):
                candidates = [m.tile_candidate(k, v, prefix, solution.state, settings)
                              for k in range(8)]
                self.assertEqual(m.reduce_candidates(candidates),
                                 list(zip(solution.cost[v], solution.start[v])), (hmax, v))

    def test_records_carry_prefix(self):
        rng = random.Random(12)
        cells, ground = random_column(rng)
        prefix = m.prefix_column(cells, ground)
        solution = m.solve_column(prefix, random_settings(rng, 30))
        for v in (0, 100, 255):
            record = m.unpack_record(solution.records[v])
            self.assertEqual((record.disparity_sum, record.count), (prefix[v + 1].SD, prefix[v + 1].N))
            self.assertEqual(record.best, solution.best if v == 255 else 0)
        self.assertEqual(m.unpack_record(solution.records[255]).preds, [0] * 6)


# ============================================================================
# Cases on disk
# ============================================================================

class CaseTests(unittest.TestCase):

    def test_cases_are_current(self):
        for name, build in gen_cases.CASES.items():
            files = gen_cases.render(build())
            for file_name, text in files.items():
                with self.subTest(case=name, file=file_name):
                    with open(os.path.join(gen_cases.CASES_DIR, name, file_name)) as handle:
                        self.assertEqual(handle.read(), text)

    def test_cases_decode(self):
        for name in gen_cases.CASES:
            folder = os.path.join(gen_cases.CASES_DIR, name)
            files = {f: gen_cases.read_hex(os.path.join(folder, f), w)
                     for f, w in gen_cases.FILE_WIDTHS.items()}
            columns, count, frame_cols, zero = files["meta.hex"]
            with self.subTest(case=name):
                self.assertEqual((frame_cols, zero), (columns, 0))
                self.assertEqual(len(files["ground.hex"]), 256)
                self.assertEqual(len(files["settings.hex"]), 20 * columns)
                self.assertEqual(len(files["beats.hex"]), 128 * columns)
                self.assertEqual(len(files["expect.hex"]), count)
                size = sum(os.path.getsize(os.path.join(folder, f)) for f in files)
                self.assertLess(size, 600 * 1024)
                expect = []
                for index in range(columns):
                    beats = files["beats.hex"][128 * index:128 * (index + 1)]
                    words = files["settings.hex"][20 * index:20 * (index + 1)]
                    self.assertEqual(words[17:], [0, 0, 0])
                    settings = gen_cases.settings_from_words(words)
                    expect += m.run_column(m.beats_to_cells(beats), files["ground.hex"],
                                           settings, index)
                self.assertEqual(files["expect.hex"], expect)


if __name__ == "__main__":
    unittest.main(verbosity=1)
