# ============================================================================
# test_mos_model.py    Unit tests of the reference model
# ============================================================================

import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mos_arith import (FETCH_BAND, FETCH_IMAGE, FETCH_OK, SEED, Pixel,  # noqa: E402
                       fetch_position, pack_pixel, project, reciprocal, rhu, sat10,
                       test_statistic, unpack_pixel)
from mos_label import (ROW_END, RUN_END, UNION, FRAME_END, OPEN, Labeler,  # noqa: E402
                       Record, Waiting, label_frame)
from mos_model import (CLASS_MOVING, CLASS_STATIC, CLASS_UNKNOWN,  # noqa: E402
                       REG_CONTROL, REG_FRAME_SIZE, RegisterSet, classify,
                       frame_size_word, frame_stream, run, set_writes)

ONE = 1 << 16


def scaled_identity(scale, shift_x=0, shift_y=0):
    coefs = [0] * 12
    coefs[0] = coefs[5] = coefs[11] = scale
    coefs[3] = shift_x
    coefs[7] = shift_y
    return coefs


def check_identity(coefs):
    """x_hat = 4x, y_hat = 4y and d_hat = 2D over the whole frame range."""
    for x in range(1280):
        assert project(coefs, x, 0, 1).x_hat == 4 * x, f"x_hat at x = {x}"
    for y in range(720):
        assert project(coefs, 0, y, 1).y_hat == 4 * y, f"y_hat at y = {y}"
    for disparity in range(1, 256):
        assert project(coefs, 0, 0, disparity).d_hat == 2 * disparity, f"d_hat at D = {disparity}"


def mask_frame(rows, width, height):
    """Moving mask from text rows ('#' moving), padded with static pixels."""
    moving = [False] * (width * height)
    for y, text in enumerate(rows):
        for x, char in enumerate(text):
            moving[y * width + x] = char == "#"
    return moving


def label_mask(rows, width=16, height=12, labels=128):
    moving = mask_frame(rows, width, height)
    return label_frame(width, height, labels, moving, [10] * len(moving), [32] * len(moving))


def step_of(frame, x, y):
    return next(step for step in frame.steps if step.x == x and step.y == y)


def isolated_row(width, count, start):
    """count one-pixel blobs in every other column from start."""
    text = ["."] * width
    for index in range(count):
        text[start + 2 * index] = "#"
    return "".join(text)


def flush_steps(frame):
    return sum(1 for step in frame.steps if step.flush)


# ----------------------------------------------------------------------------
# Rounding, saturation and fields
# ----------------------------------------------------------------------------


class RoundingTest(unittest.TestCase):

    def test_rhu_ties_go_up(self):
        self.assertEqual(rhu(6, 2), 2)
        self.assertEqual(rhu(5, 2), 1)
        self.assertEqual(rhu(-6, 2), -1)
        self.assertEqual(rhu(-2, 2), 0)
        self.assertEqual(rhu(-3, 2), -1)
        self.assertEqual(rhu(128, 8), 1)
        self.assertEqual(rhu(127, 8), 0)

    def test_sat10(self):
        self.assertEqual(sat10(511), 511)
        self.assertEqual(sat10(512), 511)
        self.assertEqual(sat10(-512), -512)
        self.assertEqual(sat10(-513), -512)

    def test_pixel_fields_round_trip(self):
        for disparity, flow_x, flow_y in ((0, 0, 0), (255, -1024, 1023), (17, 5, -6)):
            word = pack_pixel(disparity, flow_x, flow_y)
            self.assertEqual(unpack_pixel(word), Pixel(disparity, flow_x, flow_y))
        self.assertEqual(unpack_pixel(0xC0000000), Pixel(0, 0, 0))


# ----------------------------------------------------------------------------
# Fetch
# ----------------------------------------------------------------------------


class FetchTest(unittest.TestCase):

    def test_flow_rounding(self):
        self.assertEqual(fetch_position(8, 8, -2, 2, 64, 16)[1:], (8, 9))
        self.assertEqual(fetch_position(8, 8, -6, -7, 64, 16)[1:], (7, 6))

    def test_band_limits(self):
        self.assertEqual(fetch_position(0, 8, 0, -22, 64, 16).status, FETCH_OK)
        self.assertEqual(fetch_position(0, 8, 0, -23, 64, 16).status, FETCH_BAND)
        self.assertEqual(fetch_position(0, 8, 0, 21, 64, 16).status, FETCH_OK)
        self.assertEqual(fetch_position(0, 8, 0, 22, 64, 16).status, FETCH_BAND)

    def test_band_is_checked_before_image(self):
        self.assertEqual(fetch_position(0, 0, 0, -24, 64, 16).status, FETCH_BAND)

    def test_image_limits(self):
        self.assertEqual(fetch_position(0, 0, -2, 0, 64, 16).status, FETCH_OK)
        self.assertEqual(fetch_position(0, 0, -3, 0, 64, 16).status, FETCH_IMAGE)
        self.assertEqual(fetch_position(63, 15, 1, 1, 64, 16).status, FETCH_OK)
        self.assertEqual(fetch_position(63, 15, 2, 0, 64, 16).status, FETCH_IMAGE)
        self.assertEqual(fetch_position(63, 15, 0, 2, 64, 16).status, FETCH_IMAGE)


# ----------------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------------


class ReciprocalTest(unittest.TestCase):

    def test_seed_table(self):
        self.assertEqual(len(SEED), 128)
        self.assertEqual(SEED[0], 2040)
        self.assertEqual(SEED[127], 1026)
        for index, seed in enumerate(SEED):
            exact = Fraction(1, 1) / (1 + Fraction(2 * index + 1, 256)) * 2048
            self.assertEqual(seed, int(exact + Fraction(1, 2)), f"seed {index}")
        self.assertTrue(all(a >= b for a, b in zip(SEED, SEED[1:])))

    def test_unit_denominator(self):
        # 2040 x 1052672 / 2^14 is exactly 131070, so 1/1 comes out 2 LSB low
        recip = reciprocal(1 << 27)
        self.assertEqual(recip, (0, 65536, 0, 2040, 1044480, 1052672, 131070))

    def test_newton_step_accuracy(self):
        for mantissa in range(1 << 16, 1 << 17, 37):
            recip = reciprocal(mantissa << 11)
            exact = Fraction(1 << 33, mantissa)
            self.assertLess(abs(recip.value - exact), 4, f"m = {mantissa}")

    def test_denominator_range(self):
        coefs = [0] * 12
        for denominator, valid, shift in (((1 << 26) - 1, False, None),
                                          (1 << 26, True, 1),
                                          ((1 << 27) - 1, True, 1),
                                          (1 << 27, True, 0),
                                          ((1 << 28) - 1, True, 0),
                                          (1 << 28, False, None),
                                          (0, False, None),
                                          (-(1 << 27), False, None)):
            # P(2,2) x D alone sets S_2 here
            coefs[10] = denominator
            result = project(coefs, 0, 0, 1)
            self.assertEqual(result.valid, valid, hex(denominator))
            if valid:
                self.assertEqual(result.recip.shift, shift)


class ProjectionTest(unittest.TestCase):

    def test_identity_is_exact(self):
        check_identity(scaled_identity(ONE))

    def test_identity_below_one_is_exact(self):
        # c = 1 - 2^-16 takes the other normalization (e = 1)
        check_identity(scaled_identity(ONE - 1))

    def test_wrong_identity_is_caught(self):
        # P(0,0) 2^-10 too large moves x_hat by one LSB from x = 160 on
        coefs = scaled_identity(ONE)
        coefs[0] += 64
        with self.assertRaises(AssertionError):
            check_identity(coefs)

    def test_scaled_identity_keeps_position(self):
        for scale in (ONE // 2, ONE // 2 + 1, 40000, 98304, 120000, 2 * ONE - 1):
            coefs = scaled_identity(scale)
            for x in range(0, 1280, 7):
                self.assertEqual(project(coefs, x, 0, 9).x_hat, 4 * x)

    def test_hand_computed_scale_one_and_a_half(self):
        # S_2 = 2048 x 98304 = 1.5 x 2^27, e = 0, m = 98304, i = 64, q = 385
        # r0 = floor(1048961 / 770) = 1362, t = 98304 x 1362 / 128 = 1046016
        # k = 2097152 - 1046016 = 1051136, r1 = rhu(1431647232, 14) = 87381
        # A_0 = 19660800 / 8192 = 2400, x_hat = rhu(209714400, 19) = 400
        # d_hat = rhu(60 x 87381, 16) = rhu(5242860, 16) = 80
        result = project(scaled_identity(98304), 100, 50, 60)
        self.assertEqual(result.sums, (19660800, 9830400, 201326592))
        self.assertEqual(result.recip, (0, 98304, 64, 1362, 1046016, 1051136, 87381))
        self.assertEqual((result.x_hat, result.y_hat, result.d_hat), (400, 200, 80))

        # rx = 6, ry = -3, rd = 2 x 43 - 80 = 6, F = 45, G = 36, n = 7
        # rhu(384 x 45, 8) = rhu(17280, 8) = 68 (67.5 rounds up), rhu(64 x 36, 8) = 9
        weight = 0x0040 << 16 | 0x0180
        residuals = test_statistic(100, 50, Pixel(60, 6, -3), 43, result, weight)
        self.assertEqual(residuals, (6, -3, 6, 45, 36, 77))

    def test_hand_computed_negative_translation(self):
        # p(0,3) = -1/1024 is -1 pixel, S_0 = 2048 x -64 = -131072, A_0 = -16
        # x_hat = rhu(-16 x 131070, 19) = floor(-1834976 / 524288) = -4
        result = project(scaled_identity(ONE, shift_x=-64), 0, 0, 10)
        self.assertEqual(result.x_hat, -4)
        self.assertEqual(result.d_hat, 20)

    def test_output_widths(self):
        generator = random.Random(5)
        extremes = (-(1 << 19), (1 << 19) - 1)
        for trial in range(20000):
            coefs = [generator.choice(extremes) if trial % 3 == 0
                     else generator.randint(*extremes) for _ in range(12)]
            # S_2 forced into range so that the reciprocal runs
            coefs[8:11] = [0, 0, 0]
            coefs[11] = generator.randint(1 << 15, (1 << 17) - 1)
            x = generator.choice((0, 1279, generator.randint(0, 1279)))
            y = generator.choice((0, 719, generator.randint(0, 719)))
            disparity = generator.choice((1, 255, generator.randint(1, 255)))
            result = project(coefs, x, y, disparity)
            self.assertTrue(result.valid)
            self.assertTrue(-(1 << 23) <= result.x_hat < 1 << 23)
            self.assertTrue(-(1 << 23) <= result.y_hat < 1 << 23)
            self.assertTrue(0 <= result.d_hat < 1 << 11)


# ----------------------------------------------------------------------------
# Test statistic and class
# ----------------------------------------------------------------------------


class ClassTest(unittest.TestCase):

    def setUp(self):
        self.active = RegisterSet(scaled_identity(ONE), [0x0100 << 16 | 0x0100] * 32, 64)
        self.prior = [[20] * 16 for _ in range(12)]

    def classify(self, x, y, disparity, flow_x, flow_y):
        return classify(x, y, Pixel(disparity, flow_x, flow_y), self.prior, self.active, 16, 12)

    def test_threshold_is_strict(self):
        self.assertEqual(self.classify(4, 4, 20, 8, 0).klass, CLASS_STATIC)
        self.assertEqual(self.classify(4, 4, 20, 8, 1).klass, CLASS_MOVING)
        self.assertEqual(self.classify(4, 4, 20, 8, 1).statistic, 65)

    def test_unknown_rules(self):
        self.prior[4][6] = 0
        self.assertEqual(self.classify(4, 4, 0, 0, 0).reason, "disparity")
        self.assertEqual(self.classify(4, 4, 20, 0, 24).reason, FETCH_BAND)
        self.assertEqual(self.classify(0, 4, 20, -4, 0).reason, FETCH_IMAGE)
        self.assertEqual(self.classify(4, 4, 20, 8, 0).reason, "prior")
        self.assertEqual(self.classify(4, 4, 20, 8, 0).klass, CLASS_UNKNOWN)
        self.active.coefs[11] = 0
        self.assertEqual(self.classify(5, 5, 20, 0, 0).reason, "denominator")
        self.assertEqual(self.classify(5, 5, 20, 0, 0).klass, CLASS_UNKNOWN)

    def test_weight_index(self):
        # WD = n / 256 in table entry n, WF = 0
        self.active.weights = [n << 16 for n in range(32)]
        self.prior[4][4] = 21
        for disparity, n in ((15, 1), (16, 2), (23, 2), (255, 31)):
            rd = min(42 - 2 * disparity, 511) if disparity < 200 else -468
            result = self.classify(4, 4, disparity, 0, 0)
            self.assertEqual(result.statistic, rhu(n * rd * rd, 8))

    def test_statistic_saturates(self):
        self.active.weights = [0xFFFF << 16 | 0xFFFF] * 32
        self.active.threshold = (1 << 24) - 2
        far = classify(8, 6, Pixel(200, -30, 20), [[1] * 16 for _ in range(12)],
                       self.active, 16, 12)
        self.assertEqual(far.statistic, (1 << 24) - 1)
        self.assertEqual(far.klass, CLASS_MOVING)


# ----------------------------------------------------------------------------
# Labeling
# ----------------------------------------------------------------------------


class LabelingTest(unittest.TestCase):

    def test_review_r6_pattern(self):
        frame = label_mask([".#.#",
                            "#.#.",
                            "........#"])
        self.assertEqual(frame.labels[0:4], [0, 1, 0, 2])
        self.assertEqual(frame.labels[16:20], [1, 0, 1, 0])
        self.assertEqual([step_of(frame, x, 1).transaction for x in range(4)],
                         [None, RUN_END, UNION, RUN_END])
        self.assertEqual(step_of(frame, 2, 1).union, (1, 2))

        # label 2 is freed by the end of row 1 and taken again in row 2
        self.assertEqual(step_of(frame, 0, 2).freed, [2])
        self.assertEqual(frame.labels[32 + 8], 2)
        self.assertEqual(step_of(frame, 0, 3).closed, [1])

        label, record = frame.descriptors[0]
        self.assertEqual(label, 1)
        self.assertEqual((record.xmin, record.xmax, record.ymin, record.ymax, record.count),
                         (0, 3, 0, 1, 4))
        self.assertEqual(step_of(frame, 1, 3).read, 1)

    def test_u_merge(self):
        frame = label_mask(["#...#",
                            "#...#",
                            "#####"])
        self.assertEqual(frame.labels[0:5], [1, 0, 0, 0, 2])
        self.assertEqual(frame.labels[32:37], [1, 1, 1, 1, 1])
        self.assertEqual(step_of(frame, 3, 2).union, (1, 2))
        self.assertEqual(len(frame.descriptors), 1)
        self.assertEqual(frame.descriptors[0][1].count, 9)

    def test_survivor_is_west_side_not_lowest(self):
        frame = label_mask([".....#",
                            "#....#",
                            "######"])
        self.assertEqual(step_of(frame, 4, 2).union, (2, 1))
        self.assertEqual(frame.labels[32:38], [2] * 6)
        self.assertEqual(frame.descriptors[0][0], 2)

    def test_north_west_side(self):
        frame = label_mask(["#.#",
                            ".#."])
        self.assertEqual(step_of(frame, 1, 1).union, (1, 2))
        self.assertEqual(frame.labels[17], 1)

    def test_comb(self):
        frame = label_mask(["#.#.#.#.#.#",
                            "#.#.#.#.#.#",
                            "###########"])
        unions = [step.union for step in frame.steps if step.union]
        self.assertEqual(unions, [(1, label) for label in range(2, 7)])
        self.assertEqual([step.x for step in frame.steps if step.union], [1, 3, 5, 7, 9])
        self.assertEqual(step_of(frame, 0, 3).freed, [2, 3, 4, 5, 6])
        self.assertEqual(len(frame.descriptors), 1)
        self.assertEqual(frame.descriptors[0][1].count, 6 * 2 + 11)

    def test_ring_meets_one_root_twice(self):
        frame = label_mask([".###.",
                            "#...#",
                            "#...#",
                            ".###."])
        self.assertEqual(set(frame.labels) - {0}, {1})
        self.assertFalse(any(step.union for step in frame.steps))
        self.assertEqual(frame.labels[3 * 16 + 3], 1)

    def test_spiral_is_one_blob(self):
        rows = ["#########",
                "#.......#",
                "#.#####.#",
                "#.#...#.#",
                "#.#.#.#.#",
                "#.#.###.#",
                "#.#.....#",
                "#.#######"]
        frame = label_mask(rows)
        self.assertEqual([step.union for step in frame.steps if step.union], [(3, 2), (3, 1)])
        self.assertEqual(len(frame.descriptors), 1)
        self.assertEqual(frame.descriptors[0][1].count, sum(row.count("#") for row in rows))

    def test_freed_label_serves_pixel_zero(self):
        frame = label_mask(["..#.#",
                            "..###",
                            "#.....#"])
        self.assertEqual(step_of(frame, 3, 1).union, (1, 2))
        self.assertEqual(step_of(frame, 0, 2).freed, [2])
        self.assertEqual(step_of(frame, 0, 2).allocated, 2)
        self.assertEqual(frame.labels[32], 2)
        self.assertEqual(frame.labels[38], 3)

    def test_row_end_transaction(self):
        frame = label_mask(["...............#",
                            "#..............."])
        self.assertEqual(step_of(frame, 0, 1).transaction, ROW_END)
        self.assertEqual(frame.steps[16 * 12].transaction, None)

    def test_frame_end_transaction_and_flush_reads(self):
        rows = [""] * 11 + ["#.#.#.#........#"]
        frame = label_mask(rows)
        flush = [step for step in frame.steps if step.flush]
        self.assertEqual(flush[0].transaction, FRAME_END)
        self.assertEqual([step.flush for step in flush if step.read], [5, 8, 11, 14, 17])
        self.assertEqual([step.read for step in flush if step.read], [1, 2, 3, 4, 5])

    def test_reads_are_lowest_first_and_spaced(self):
        frame = label_mask(["#.#.#.#.#.#",
                            "",
                            "",
                            "",
                            "#.#.#.#.#"])
        reads = [(step.index, step.read) for step in frame.steps if step.read]
        self.assertEqual([label for _, label in reads[:6]], [1, 2, 3, 4, 5, 6])
        self.assertEqual(reads[0][0], 2 * 16 + 1)
        self.assertTrue(all(b[0] - a[0] >= 3 for a, b in zip(reads, reads[1:])))

        # reads skip the run-end steps of row 4 and reuse labels from the next step
        for step in frame.steps:
            if step.read:
                self.assertIsNone(step.transaction)
        self.assertEqual(frame.labels[4 * 16:4 * 16 + 9:2], [1, 2, 3, 4, 5])

    def test_label_exhaustion(self):
        frame = label_mask(["#.#.#.#.#.#.",
                            "",
                            "#...#...#...#"], labels=4)
        self.assertEqual(frame.labels[0:12:2], [1, 2, 3, 4, 0, 0])
        self.assertEqual(frame.refused, 2)

        # every label closes at the end of row 1 and serves row 2 at once,
        # while the reads of the row-0 records follow the run ends
        self.assertEqual(frame.labels[32:45:4], [1, 2, 3, 4])
        self.assertEqual([step.word for step in frame.steps if step.y == 2 and step.allocated],
                         [1, 1, 1, 1])
        self.assertEqual([(step.x, step.read) for step in frame.steps if step.y == 2 and step.read],
                         [(2, 1), (6, 2), (10, 3), (14, 4)])
        self.assertEqual([label for label, _ in frame.descriptors], [1, 2, 3, 4, 1, 2, 3, 4])
        self.assertEqual(frame.peak_in_use, 4)

    def test_random_masks_match_flood_fill(self):
        generator = random.Random(11)
        for trial in range(60):
            width, height = 16 * generator.randint(1, 3), generator.randint(12, 20)
            density = generator.uniform(0.2, 0.6)
            moving = [generator.random() < density for _ in range(width * height)]
            disparity = [generator.randint(1, 255) for _ in moving]
            statistic = [generator.randint(0, (1 << 24) - 1) for _ in moving]
            frame = label_frame(width, height, 192, moving, disparity, statistic)
            self.assertEqual(frame.refused, 0)

            # components by flood fill
            seen = set()
            expected = []
            for start in range(width * height):
                if not moving[start] or start in seen:
                    continue
                stack, members = [start], []
                seen.add(start)
                while stack:
                    index = stack.pop()
                    members.append(index)
                    x, y = index % width, index // width
                    for dx in (-1, 0, 1):
                        for dy in (-1, 0, 1):
                            nx, ny = x + dx, y + dy
                            other = ny * width + nx
                            if 0 <= nx < width and 0 <= ny < height and moving[other] \
                                    and other not in seen:
                                seen.add(other)
                                stack.append(other)
                xs = [index % width for index in members]
                ys = [index // width for index in members]
                tsum = min(sum(statistic[index] >> 4 for index in members), (1 << 24) - 1)
                expected.append((min(xs), max(xs), min(ys), max(ys), len(members),
                                 max(disparity[index] for index in members), tsum))
            found = [(r.xmin, r.xmax, r.ymin, r.ymax, r.count, r.dmax, r.tsum)
                     for _, r in frame.descriptors]
            self.assertEqual(sorted(found), sorted(expected), f"trial {trial}")

            # read steps
            reads = [step for step in frame.steps if step.read]
            for step in reads:
                self.assertIsNone(step.transaction)
                self.assertTrue(step.flush == 0 or step.flush >= 5)
            for first, second in zip(reads, reads[1:]):
                self.assertGreaterEqual(second.index - first.index, 3)

    def test_record_merge_saturates(self):
        record = Record(1, 2, 3, 4, 5, 6, (1 << 24) - 10)
        record.merge(Record(0, 9, 3, 3, 1, 7, 20))
        self.assertEqual(record.tsum, (1 << 24) - 1)
        self.assertEqual(record.beats(), [0 | 9 << 11 | 3 << 22, 4 | 6 << 10,
                                          7 | ((1 << 24) - 1) << 8])


# ----------------------------------------------------------------------------
# Closed records
# ----------------------------------------------------------------------------


class ClosedRecordTest(unittest.TestCase):

    LABELS = 96
    WIDTH = 200

    def wide_frame(self, rows):
        return label_mask(rows, width=self.WIDTH, labels=self.LABELS)

    def test_closed_labels_are_free_at_once(self):
        frame = self.wide_frame([isolated_row(self.WIDTH, self.LABELS, 0), "", ".#"])
        self.assertEqual(frame.labels[0:2 * self.LABELS:2], list(range(1, self.LABELS + 1)))
        self.assertEqual(step_of(frame, 0, 2).closed, list(range(1, self.LABELS + 1)))

        # no blob is open at the end of row 1, so the new blob takes label 1
        # in the word that its row-0 record does not hold
        self.assertEqual(frame.labels[2 * self.WIDTH + 1], 1)
        self.assertEqual(step_of(frame, 1, 2).word, 1)
        self.assertEqual(frame.refused, 0)

        blobs = sum(1 for step in frame.steps if step.allocated)
        self.assertEqual(blobs, self.LABELS + 1)
        self.assertEqual(len(frame.descriptors), blobs)
        row_two = [(label, record.xmin, record.count)
                   for label, record in frame.descriptors if record.ymin == 2]
        self.assertEqual(row_two, [(1, 1, 1)])

    def test_closed_label_serves_pixel_zero(self):
        # every label is taken when row 1 ends, and every blob closes there
        frame = self.wide_frame([isolated_row(self.WIDTH, self.LABELS, 0), "", "#.#"])
        start = step_of(frame, 0, 2)
        self.assertEqual(start.closed, list(range(1, self.LABELS + 1)))
        self.assertFalse(start.refused)
        self.assertEqual((start.allocated, start.word), (1, 1))
        self.assertEqual(frame.labels[2 * self.WIDTH:2 * self.WIDTH + 3], [1, 0, 2])
        self.assertEqual(frame.refused, 0)

        # the records closed there are read from pixel (1, 2) on
        self.assertEqual(start.read, 0)
        self.assertEqual(step_of(frame, 1, 2).transaction, RUN_END)
        self.assertEqual(step_of(frame, 2, 2).read, 1)

    def test_read_at_row_end_pixel_releases_closing_label(self):
        labeler = self.held_record(ready=15)
        for x in range(16):
            labeler.pixel(x, 0, False, 10, 32)
        labeler.pixel(0, 1, True, 10, 32)
        last, start = labeler.steps[15], labeler.steps[16]

        # the older record leaves at pixel (15, 0), so the closing blob's
        # record is the only one that label 1 holds at pixel (0, 1)
        self.assertEqual((last.read, last.read_word), (1, 0))
        self.assertEqual(start.closed, [1])
        self.assertEqual((start.allocated, start.word, start.skipped), (1, 0, []))

    def test_closing_label_with_older_record_is_skipped(self):
        labeler = self.held_record(ready=16)
        for x in range(16):
            labeler.pixel(x, 0, False, 10, 32)
        labeler.pixel(0, 1, True, 10, 32)
        start = labeler.steps[16]

        # the older record is read at pixel (0, 1) itself, after allocation
        self.assertEqual(start.closed, [1])
        self.assertEqual((start.allocated, start.skipped), (2, [1]))
        self.assertEqual((start.read, start.read_word), (1, 0))

    @staticmethod
    def held_record(ready):
        """Label 1 open in word 1, its older record waiting in word 0 from step ready."""
        labeler = Labeler(16, 12, 3)
        labeler.state[1] = OPEN
        labeler.parent[1] = 1
        labeler.word[1] = 1
        labeler.records[1] = Record.of_pixel(7, 0, 10, 32)
        labeler.waiting[1] = [Waiting(Record.of_pixel(3, 0, 10, 32), 0, ready)]
        return labeler

    def test_label_with_two_records_is_skipped(self):
        # The state is set up directly, because no frame tried brings an
        # allocation to a label while it holds two records.
        labeler = Labeler(16, 12, 3)
        labeler.state[1] = OPEN
        labeler.parent[1] = 1
        older = Record.of_pixel(3, 0, 10, 32)
        newer = Record.of_pixel(5, 0, 10, 32)
        labeler.waiting[2] = [Waiting(older, 0, 0), Waiting(newer, 1, 0)]
        labeler.last_read = -1
        for x, moving in enumerate((True, False, True, False, True)):
            labeler.pixel(x, 0, moving, 10, 32)
        steps = labeler.steps

        self.assertEqual((steps[0].allocated, steps[0].skipped), (3, [2]))
        self.assertEqual(labeler.peak_in_use, 3)
        self.assertTrue(steps[2].refused)
        self.assertEqual(steps[2].skipped, [2])
        self.assertEqual((steps[2].read, steps[2].read_word), (2, 0))
        self.assertEqual(labeler.descriptors, [(2, older)])

        # allocatable from the step after the read, in the word just read
        self.assertEqual((steps[4].allocated, steps[4].word, steps[4].skipped), (2, 0, []))

    def test_two_records_of_one_label_leave_older_first(self):
        frame = label_mask(["#.#.#.#.#.#.#.#.",
                            "",
                            ".#.#.#.#.#.#.#.#",
                            "#.#.#..#.#..#..."], labels=8)
        self.assertEqual(frame.labels[14], 8)
        self.assertEqual(frame.labels[2 * 16 + 15], 8)

        # the unions of row 3 hold reads back, so the row-0 record of label 8
        # still waits when the end of row 3 closes its row-2 blob
        close = step_of(frame, 0, 4)
        self.assertEqual(close.closed, [8])
        reads = [(step.index, step.read_word) for step in frame.steps if step.read == 8]
        self.assertEqual([word for _, word in reads], [0, 1])
        self.assertGreater(reads[0][0], close.index)
        records = [(record.xmin, record.ymin) for label, record in frame.descriptors if label == 8]
        self.assertEqual(records, [(14, 0), (15, 2)])

    def test_flush_bound(self):
        # 96 blobs close at the end of row 10 and 96 more at the frame end,
        # while row 11 reads only about half of the first ones
        rows = [""] * 9 + [isolated_row(self.WIDTH, self.LABELS, 0), "",
                           isolated_row(self.WIDTH, self.LABELS, 1)]
        frame = self.wide_frame(rows)
        self.assertGreater(flush_steps(frame), 3 * self.LABELS + 24)
        self.assertLessEqual(flush_steps(frame), 6 * self.LABELS + 24)
        self.assertEqual(len(frame.descriptors), 2 * self.LABELS)

        # F1 to F4 hold no read, then one read every three steps
        waiting = frame.peak_waiting
        self.assertGreater(waiting, self.LABELS)
        self.assertEqual(flush_steps(frame), 3 * waiting + 2)

        others = [self.wide_frame([isolated_row(self.WIDTH, self.LABELS, 0), "", ".#"]),
                  label_mask(["#.#.#.#.#.#.#.#.", "", ".#.#.#.#.#.#.#.#", "#.#.#..#.#..#..."],
                             labels=8)]
        for other, labels in zip(others, (self.LABELS, 8)):
            self.assertLessEqual(flush_steps(other), 6 * labels + 24)


# ----------------------------------------------------------------------------
# Streams and registers
# ----------------------------------------------------------------------------


class StreamTest(unittest.TestCase):

    def beats(self, width, height, user=True):
        out = []
        for index in range(width * height):
            out.append((int(user and index == 0), int(index % width == width - 1), index))
        return out

    def test_drop_before_start(self):
        beats = [(0, 1, 7)] * 3 + self.beats(16, 12)
        framing = frame_stream(beats, 16, 12)
        self.assertEqual((framing.dropped, len(framing.frames)), (3, 1))
        self.assertFalse(framing.sof_error or framing.line_error)

    def test_user_in_frame_is_a_pixel(self):
        beats = self.beats(16, 12)
        beats[40] = (1, 0, 40)
        framing = frame_stream(beats, 16, 12)
        self.assertTrue(framing.sof_error)
        self.assertEqual(framing.frames[0][40], 40)

    def test_long_line_leaves_a_dropped_beat(self):
        beats = self.beats(16, 12)
        beats.insert(20, (0, 0, 999))
        framing = frame_stream(beats, 16, 12)
        self.assertTrue(framing.line_error)
        self.assertEqual((framing.dropped, framing.partial), (1, 0))
        self.assertEqual(framing.frames[0][20], 999)

    def test_run_uses_committed_set(self):
        width, height = 16, 12
        active = RegisterSet(scaled_identity(ONE), [0x100] * 32, 0)
        config = [(0, REG_FRAME_SIZE, frame_size_word(width, height))]
        config += [(0, index, value) for index, value in set_writes(RegisterSet(), active)]
        config.append((0, REG_CONTROL, 1))
        moved = active.copy()
        moved.threshold = 1000
        config += [(1, index, value) for index, value in set_writes(active, moved)]

        cur, pri = [], []
        for _ in range(2):
            for index in range(width * height):
                x = index % width
                flow = 4 if x == 3 else 0
                cur.append((int(index == 0), int(x == width - 1), pack_pixel(10, flow, 0)))
            for index in range(height * width // 8):
                pri.append((int(index == 0), int(index % 2 == 1), 0x0A0A0A0A0A0A0A0A))

        result = run(128, config, cur, pri)
        classes = [[(data >> 8) & 3 for _, _, data in result.cls[k * 192:(k + 1) * 192]]
                   for k in range(2)]
        self.assertEqual(classes[0][3], CLASS_MOVING)
        # frame 1 has no commit, so the raised threshold is only in the shadow copy
        self.assertEqual(classes[1], classes[0])
        self.assertEqual(result.frame_count, 2)
        self.assertEqual(len(result.dsc), 2 * 3)


if __name__ == "__main__":
    unittest.main()
