#!/usr/bin/env python3
# ============================================================================
# generate.py    Generator of the directed and random test cases
# ============================================================================

import argparse
import math
import os
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from typing import Callable, List, Optional

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from mos_arith import (FETCH_OK, fetch_position, pack_pixel, project,  # noqa: E402
                       rhu, unpack_pixel)
from mos_model import (CASE_FILES, CLASS_MOVING, CLASS_STATIC,  # noqa: E402
                       CLASS_UNKNOWN, EXPECT_FIELDS, REG_CONTROL, REG_FRAME_SIZE,
                       Case, RegisterSet, encode, frame_size_word, run, set_writes,
                       write_hex)

ONE = 1 << 16
INTENT_CLASS = {"S": CLASS_STATIC, "M": CLASS_MOVING, "U": CLASS_UNKNOWN}

# ----------------------------------------------------------------------------
# Register sets
# ----------------------------------------------------------------------------


def ego_motion(scale=1.0, zoom=0.0, center=(0.0, 0.0), shift=(0.0, 0.0)):
    """Coefficients of forward motion, c = scale x (1 + zoom x D).

    A static point at (x, y) was at center + (position - center) / c + shift in
    the prior frame. The overall scale leaves positions alone and divides the
    predicted disparity, which moves the denominator across the reciprocal's
    range.
    """
    center_x, center_y = center
    shift_x, shift_y = shift
    row_x = [1.0, 0.0, 2 * (center_x + shift_x) * zoom, shift_x / 1024]
    row_y = [0.0, 1.0, 2 * (center_y + shift_y) * zoom, shift_y / 1024]
    row_c = [0.0, 0.0, 2048 * zoom, 1.0]
    coefs = [round(value * scale * ONE) for value in row_x + row_y + row_c]
    for value in coefs:
        if not -(1 << 19) <= value < 1 << 19:
            raise ValueError(f"coefficient {value} outside S4.16")
    return coefs


def identity():
    return ego_motion()


def weights(flow, disparity, slope=0):
    return [flow | min(disparity + slope * n, 0xFFFF) << 16 for n in range(32)]


def register_set(coefs, weight_table, threshold):
    return RegisterSet([value & 0xFFFFF for value in coefs], list(weight_table), threshold)


# ----------------------------------------------------------------------------
# Scene frame
# ----------------------------------------------------------------------------


class SceneFrame:
    """Current pixels and prior disparities built against one register set."""

    def __init__(self, width, height, active: RegisterSet, background=40):
        self.width = width
        self.height = height
        self.coefs = active.signed_coefs()
        self.words = [[0] * width for _ in range(height)]
        self.intent = [[None] * width for _ in range(height)]
        self.prior = [[None] * width for _ in range(height)]
        self.holes = []
        self.background = background

    def _flow(self, x, y, disparity, delta):
        projection = project(self.coefs, x, y, disparity)
        if not projection.valid:
            return None, 0, 0
        return (projection,
                projection.x_hat - 4 * x + delta[0],
                projection.y_hat - 4 * y + delta[1])

    def _store(self, x, y, disparity, flow_x, flow_y, intent):
        flow_x = max(-1024, min(1023, flow_x))
        flow_y = max(-1024, min(1023, flow_y))
        self.words[y][x] = pack_pixel(disparity, flow_x, flow_y)
        self.intent[y][x] = intent
        return fetch_position(x, y, flow_x, flow_y, self.width, self.height)

    def static(self, x, y, disparity, jitter=(0, 0), prior_jitter=0, intent="S"):
        projection, flow_x, flow_y = self._flow(x, y, disparity, jitter)
        if projection is None:
            self._store(x, y, disparity, 0, 0, "U")
            return
        target = self._store(x, y, disparity, flow_x, flow_y, intent)
        if target.status != FETCH_OK:
            self.intent[y][x] = "U"
            return
        value = rhu(projection.d_hat, 1) + prior_jitter
        if not 1 <= value <= 255:
            self.intent[y][x] = None
            value = max(1, min(255, value))
        if self.prior[target.y][target.x] is None:
            self.prior[target.y][target.x] = value

    def moving(self, x, y, disparity, delta, intent="M", prior=False):
        projection, flow_x, flow_y = self._flow(x, y, disparity, delta)
        if projection is None:
            self._store(x, y, disparity, delta[0], delta[1], "U")
            return
        target = self._store(x, y, disparity, flow_x, flow_y, intent)
        if target.status != FETCH_OK:
            if intent:
                self.intent[y][x] = "U"
        elif prior and self.prior[target.y][target.x] is None:
            self.prior[target.y][target.x] = max(1, min(255, rhu(projection.d_hat, 1)))

    def invalid(self, x, y, flow=(0, 0)):
        self._store(x, y, 0, flow[0], flow[1], "U")

    def hole(self, x, y, disparity):
        """A pixel whose fetched prior disparity is 0."""
        self.static(x, y, disparity)
        projection, flow_x, flow_y = self._flow(x, y, disparity, (0, 0))
        if projection is None:
            return
        target = fetch_position(x, y, flow_x, flow_y, self.width, self.height)
        if target.status == FETCH_OK:
            self.holes.append((target.x, target.y))
            self.intent[y][x] = "U"

    def prior_rows(self):
        rows = []
        for y in range(self.height):
            row = []
            for x in range(self.width):
                value = self.prior[y][x]
                if value is None:
                    value = self.background(x, y) if callable(self.background) else self.background
                row.append(value)
            rows.append(row)
        for x, y in self.holes:
            rows[y][x] = 0
        return rows

    def current_words(self):
        return [word for row in self.words for word in row]

    def prior_words(self):
        words = []
        for row in self.prior_rows():
            for beat in range(self.width // 8):
                words.append(sum(row[8 * beat + lane] << (8 * lane) for lane in range(8)))
        return words

    def intents(self):
        """Intended classes, with pixels that fetch a hole made unknown."""
        holes = set(self.holes)
        out = []
        for y in range(self.height):
            for x in range(self.width):
                intent = self.intent[y][x]
                pixel = unpack_pixel(self.words[y][x])
                target = fetch_position(x, y, pixel.flow_x, pixel.flow_y, self.width, self.height)
                if intent in ("S", "M") and (target.x, target.y) in holes \
                        and target.status == FETCH_OK and pixel.disparity:
                    intent = "U"
                out.append(intent)
        return out


def standard_beats(words, row_beats):
    return [(int(index == 0), int(index % row_beats == row_beats - 1), word)
            for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Mask scenes
# ----------------------------------------------------------------------------


def paint(canvas, pattern, left, top):
    for dy, text in enumerate(pattern):
        for dx, char in enumerate(text):
            if char != " ":
                canvas[top + dy][left + dx] = char


def blank(width, height):
    return [["."] * width for _ in range(height)]


def mask_scene(width, height, active, canvas, disparity=40, speed=8):
    """'#' moving, '.' static, 'o' invalid disparity, 'h' prior hole."""
    depth = disparity if callable(disparity) else (lambda x, y: disparity)
    scene = SceneFrame(width, height, active, background=depth)
    for y in range(height):
        for x in range(width):
            char = canvas[y][x]
            if char == "#":
                direction = speed if x + 3 < width else -speed
                scene.moving(x, y, depth(x, y), (direction, 0))
            elif char == "o":
                scene.invalid(x, y)
            elif char == "h":
                scene.hole(x, y, depth(x, y))
            else:
                scene.static(x, y, depth(x, y))
    return scene


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------


@dataclass
class CaseBuild:
    name: str
    title: str
    width: int
    height: int
    labels: int
    sets: List[Optional[RegisterSet]] = field(default_factory=list)
    scenes: List[SceneFrame] = field(default_factory=list)
    cur: List[tuple] = field(default_factory=list)
    pri: List[tuple] = field(default_factory=list)
    strict: bool = True
    checks: List[Callable] = field(default_factory=list)

    def add_frame(self, active: Optional[RegisterSet], scene: SceneFrame, cur=None, pri=None):
        self.sets.append(active)
        self.scenes.append(scene)
        self.cur += cur if cur is not None else standard_beats(scene.current_words(), self.width)
        self.pri += pri if pri is not None else standard_beats(scene.prior_words(), self.width // 8)

    def config(self):
        writes = [(0, REG_FRAME_SIZE, frame_size_word(self.width, self.height))]
        shadow = RegisterSet()
        for frame, active in enumerate(self.sets):
            if active is None:
                continue
            writes += [(frame, index, value) for index, value in set_writes(shadow, active)]
            writes.append((frame, REG_CONTROL, 1))
            shadow = active.copy()
        return writes


def check_intent(build, result):
    misses = Counter()
    for frame, scene in enumerate(build.scenes):
        classes = [pixel.klass for pixel in result.frames[frame].pixels]
        for position, intent in enumerate(scene.intents()):
            if intent is not None and INTENT_CLASS[intent] != classes[position]:
                misses[(frame, intent, classes[position])] += 1
    if misses and build.strict:
        raise AssertionError(f"{build.name}: classes differ from the scene: {dict(misses)}")
    return sum(misses.values())


# ----------------------------------------------------------------------------
# Coverage of the labeling schedule
# ----------------------------------------------------------------------------

PAIRS_ONE = {"EU", "UE", "RE", "RU"}
PAIRS_TWO = {"EE", "EU", "UE", "UU", "ER", "UR", "RE", "RU", "EF", "UF"}


def schedule_events(result):
    pairs = {1: Counter(), 2: Counter()}
    read_next = Counter()
    for frame in result.frames:
        steps = frame.labels.steps
        for index, step in enumerate(steps):
            for distance in (1, 2):
                if index + distance >= len(steps):
                    continue
                later = steps[index + distance]
                if step.transaction and later.transaction:
                    pairs[distance][step.transaction + later.transaction] += 1
            if index + 1 < len(steps):
                later = steps[index + 1]
                if step.read and later.transaction:
                    read_next["read>" + later.transaction] += 1
                if step.transaction and later.read:
                    read_next[step.transaction + ">read"] += 1
    return pairs, read_next


def row_closings(frame_result, width):
    return [len(step.closed) for step in frame_result.labels.steps if step.x == 0 and step.y]


# ----------------------------------------------------------------------------
# workload: one cropped frame of a street scene
# ----------------------------------------------------------------------------


# Under the camera pitch a background pixel of row y finds its prior position
# two rows up, in the band macro that takes the refill of row y+6, so word
# reuse decides whether refill keeps up. The background keeps its horizontal
# flow jitter and a mover at the left edge, as a street scene has them. With
# these the frozen RTL misses one pixel per cycle: the refill of a row comes as
# a burst at the row start, and the 4-entry refill buffer fills after the
# fourth word miss on its macro.
def case_workload(labels):
    width, height = 128, 32
    rng = random.Random(101)
    active = register_set(ego_motion(zoom=0.0004, center=(64, 10), shift=(-0.5, -2.0)),
                          weights(0x0100, 0x0040, 6), 48)
    build = CaseBuild("workload", "street scene under forward ego-motion and camera pitch",
                      width, height, labels, strict=False)

    def ground(x, y):
        if y < 12:
            return 20 + (3 * x) // 64
        return 24 + 2 * (y - 12)

    movers = [
        # left, top, right, bottom, disparity, delta
        (14, 13, 37, 24, 96, (-10, 0)),
        (74, 9, 79, 26, 84, (8, -2)),
        (96, 12, 115, 17, 48, (9, 0)),
        (122, 14, 125, 22, 70, (-9, 1)),
        (58, 3, 61, 6, 60, (0, 26)),
        (0, 20, 5, 27, 100, (-28, 0)),
    ]
    parked = (48, 17, 66, 25, 110)

    scene = SceneFrame(width, height, active, background=ground)
    for y in range(height):
        for x in range(width):
            disparity = ground(x, y)
            mover = next((m for m in movers if m[0] <= x <= m[2] and m[1] <= y <= m[3]), None)
            if parked[0] <= x <= parked[2] and parked[1] <= y <= parked[3]:
                disparity = parked[4]
            if y == 0 or (y == 1 and rng.random() < 0.5) or rng.random() < 0.02:
                scene.invalid(x, y, (rng.randint(-8, 8), rng.randint(-8, 8)))
            elif mover:
                scene.moving(x, y, mover[4] + rng.randint(-2, 2), mover[5])
            elif rng.random() < 0.01:
                scene.hole(x, y, disparity)
            else:
                scene.static(x, y, disparity, (rng.randint(-1, 1), rng.randint(-1, 1)),
                             rng.randint(-1, 1))
    build.add_frame(active, scene)

    def pitch(result):
        offsets = Counter()
        for y in range(height):
            for x in range(width):
                pixel = unpack_pixel(scene.words[y][x])
                offsets[rhu(pixel.flow_y, 2)] += 1
        if offsets[-2] < 0.8 * width * height:
            raise AssertionError(f"workload: row offsets {dict(offsets)}, most should be -2")
    build.checks.append(pitch)
    return build


# ----------------------------------------------------------------------------
# shapes: directed labeling shapes
# ----------------------------------------------------------------------------

SHAPE_U = ["#...#",
           "#...#",
           "#####"]
SHAPE_COMB = ["#.#.#.#.#.#",
              "#.#.#.#.#.#",
              "###########"]
SHAPE_SURVIVOR = [".....#",
                  "#....#",
                  "######"]
SHAPE_R6 = [".#.#",
            "#.#."]
SHAPE_UNION_THEN_END = ["#.#",
                        "##."]
SHAPE_VEE = ["#.#",
             ".#."]
SHAPE_RING = [".###.",
              "#...#",
              "#...#",
              ".###."]
SHAPE_STAIRS = ["...#",
                "..#.",
                ".#..",
                "#..."]
SHAPE_W = ["#...#...#",
           ".#.#.#.#.",
           "..#...#.."]
SHAPE_SPIRAL = ["#########",
                "#.......#",
                "#.#####.#",
                "#.#...#.#",
                "#.#.#.#.#",
                "#.#.###.#",
                "#.#.....#",
                "#.#######"]
SHAPE_BROKEN = ["#o#o##",
                "##o.h#"]


def shapes_frames(width, height, seed):
    frames = []

    canvas = blank(width, height)
    paint(canvas, SHAPE_U, 0, 0)
    paint(canvas, SHAPE_COMB, 7, 0)
    paint(canvas, SHAPE_SURVIVOR, 20, 0)
    paint(canvas, SHAPE_RING, 0, 5)
    paint(canvas, SHAPE_VEE, 7, 5)
    paint(canvas, SHAPE_STAIRS, 12, 5)
    paint(canvas, SHAPE_W, 18, 5)
    # row end followed by a run end, then by a union one and two pixels later
    paint(canvas, ["#.#" + "." * (width - 4) + "#",
                   "##." + "." * (width - 4) + "#",
                   "#.#.#" + "." * (width - 6) + "#",
                   ".#.#." + "." * (width - 6) + ".",
                   ], 0, 10)
    # run end two pixels before the frame end
    paint(canvas, ["#.#"], width - 3, height - 1)
    frames.append(canvas)

    canvas = blank(width, height)
    paint(canvas, SHAPE_R6, 0, 0)
    paint(canvas, SHAPE_UNION_THEN_END, 6, 0)
    paint(canvas, [".#.#.#.#", "#.#.#.#."], 11, 0)
    paint(canvas, SHAPE_BROKEN, 22, 0)
    # union and run end two pixels before the row end
    paint(canvas, ["....#", "..#.#", "#..##"], width - 5, 3)
    paint(canvas, ["...#", "##..", "...."], width - 4, 7)
    paint(canvas, ["#..", ".#.", "..#"], 0, 7)
    paint(canvas, ["#.#..#", "#.#.##", "####.#"], 4, 9)
    # row end, then a union two pixels later
    paint(canvas, ["#..#", ".##."], 0, 12)
    paint(canvas, ["#"], width - 1, 12)
    # union two pixels before the frame end
    paint(canvas, ["..#", "#.#", "###"], width - 3, height - 3)
    frames.append(canvas)

    canvas = blank(width, height)
    paint(canvas, SHAPE_SPIRAL, 0, 0)
    paint(canvas, ["#...#...#...#", "#.#.#.#.#.#.#", "#############"], 11, 0)
    paint(canvas, SHAPE_SURVIVOR, 25, 4)
    # sixteen blobs wait while the dense rows below run their transactions
    paint(canvas, ["#." * (width // 2)], 0, 9)
    rng = random.Random(seed)
    for y in range(11, height):
        for x in range(width):
            canvas[y][x] = "#" if rng.random() < 0.45 else ("o" if rng.random() < 0.05 else ".")
    frames.append(canvas)
    return frames


# Seed of the dense rows, one that covers every schedule pair checked below
SHAPES_SEED = 309


def case_shapes(labels):
    width, height = 32, 16
    active = register_set(identity(), weights(0x0100, 0x0100), 16)
    build = CaseBuild("shapes", "U merge, comb, R6 pairs, spiral, W and random windows",
                      width, height, labels)
    for number, canvas in enumerate(shapes_frames(width, height, SHAPES_SEED)):
        build.add_frame(active if number == 0 else None,
                        mask_scene(width, height, active, canvas))

    def coverage(result):
        pairs, read_next = schedule_events(result)
        missing = sorted(PAIRS_ONE - set(pairs[1])) + sorted(p + "2" for p in PAIRS_TWO - set(pairs[2]))
        missing += [kind for kind in ("read>U", "read>E", "read>R", "U>read", "E>read", "R>read")
                    if not read_next[kind]]
        if missing:
            raise AssertionError(f"shapes: schedule pairs not covered: {missing}")
    build.checks.append(coverage)
    return build


# ----------------------------------------------------------------------------
# random: random moving masks for the stall runs
# ----------------------------------------------------------------------------


def random_scene(width, height, active, rng, max_disparity):
    salt = rng.randint(0, 1 << 16)
    scene = SceneFrame(width, height, active,
                       background=lambda x, y: 8 + (37 * x + 91 * y + salt) % (max_disparity - 8))
    blobs = []
    for _ in range(rng.randint(5, 8)):
        center_x, center_y = rng.uniform(0, width), rng.uniform(0, height)
        radius_x, radius_y = rng.uniform(1.0, 7.0), rng.uniform(1.0, 5.0)
        speed = rng.choice((-1, 1)) * rng.randint(8, 20)
        delta = (speed, rng.randint(-4, 4)) if rng.random() < 0.7 else (rng.randint(-4, 4), speed)
        blobs.append((center_x, center_y, radius_x, radius_y, delta, rng.randint(8, max_disparity)))
    base = rng.randint(10, max_disparity // 2)
    for y in range(height):
        for x in range(width):
            blob = next((b for b in blobs
                         if ((x - b[0]) / b[2]) ** 2 + ((y - b[1]) / b[3]) ** 2 <= 1.0), None)
            roll = rng.random()
            if roll < 0.03:
                scene.invalid(x, y, (rng.randint(-40, 40), rng.randint(-40, 40)))
            elif blob:
                scene.moving(x, y, blob[5], blob[4])
            elif roll < 0.07:
                delta = (rng.choice((-1, 1)) * rng.randint(8, 16), rng.randint(-8, 8))
                scene.moving(x, y, rng.randint(8, max_disparity), delta)
            elif roll < 0.08:
                scene.hole(x, y, base + y // 2)
            else:
                scene.static(x, y, base + y // 2, (rng.randint(-1, 1), rng.randint(-1, 1)),
                             rng.randint(-1, 1))
    return scene


def sweep_scene(width, height, active, rng, max_disparity):
    scene = SceneFrame(width, height, active, background=lambda x, y: 1 + (x * 7 + y * 13) % 200)
    for y in range(height):
        for x in range(width):
            if rng.random() < 0.02:
                scene.invalid(x, y)
            else:
                scene.static(x, y, rng.randint(8, max_disparity))
    return scene


# Scale and zoom of the sweep frames: c = scale x (1 + zoom x D) runs from
# 0.5 to 2 over the six frames, with D drawn per pixel.
SWEEP_FRAMES = ((0.5, 0.0011), (0.62, 0.0013), (0.8, 0.0012), (1.0, 0.0012), (1.25, 0.0012),
                (1.55, 0.0011))


def case_random(labels):
    width, height = 48, 24
    rng = random.Random(202)
    build = CaseBuild("random", "random masks, then reciprocal sweeps at a hair-trigger threshold",
                      width, height, labels, strict=False)
    for scale, max_disparity in ((rng.uniform(0.52, 0.8), 110), (rng.uniform(1.5, 1.98), 250)):
        coefs = ego_motion(scale=scale, zoom=rng.uniform(-0.0003, 0.0006),
                           center=(rng.uniform(0, width), rng.uniform(0, height)),
                           shift=(rng.uniform(-1.5, 1.5), rng.uniform(-1.0, 1.0)))
        active = register_set(coefs, weights(rng.randint(0x80, 0x200), rng.randint(0x20, 0x100),
                                             rng.randint(0, 8)),
                              rng.randint(32, 96))
        build.add_frame(active, random_scene(width, height, active, rng, max_disparity))

    # Static pixels without jitter have F = 0, so with a threshold of 0 a
    # predicted position one quarter pixel off makes the pixel moving. The
    # disparity weight just under one half lets G = 1 pass and G = 4 fail.
    for scale, zoom in SWEEP_FRAMES:
        coefs = ego_motion(scale=scale, zoom=zoom, center=(width / 2, height / 2))
        active = register_set(coefs, weights(0x0100, 0x007F), 0)
        # the predicted prior disparity D / c must stay within a byte
        max_disparity = max(d for d in range(8, 251) if d <= 250 * scale * (1 + zoom * d))
        build.add_frame(active, sweep_scene(width, height, active, rng, max_disparity))

    def sweep(result):
        ratios, seeds, static, pixels = [], set(), 0, 0
        for frame, scene in list(enumerate(build.scenes))[2:]:
            for position, word in enumerate(scene.current_words()):
                pixel = unpack_pixel(word)
                projection = project(scene.coefs, position % width, position // width, pixel.disparity)
                if projection.valid:
                    ratios.append(projection.sums[2] / (1 << 27))
                    seeds.add(projection.recip.index)
                static += result.frames[frame].pixels[position].klass == CLASS_STATIC
                pixels += 1
        if min(ratios) > 0.55 or max(ratios) < 1.9 or len(seeds) < 128:
            raise AssertionError("random: the sweep frames miss part of the reciprocal's range")
        if static < pixels // 2:
            raise AssertionError(f"random: {static} of {pixels} sweep pixels static, too few on the hair trigger")
    build.checks.append(sweep)
    return build


# ----------------------------------------------------------------------------
# exhaust: more one-pixel blobs than labels
# ----------------------------------------------------------------------------


def most_waiting(frame_labels):
    """Largest number of closed records that one label holds at once."""
    pending = Counter()
    most = 0
    for step in frame_labels.steps:
        for label in step.closed:
            pending[label] += 1
            most = max(most, pending[label])
        if step.read:
            pending[step.read] -= 1
    return most


def case_exhaust(labels):
    width = 8 * math.ceil((2 * labels + 8) / 8)
    height = 12
    active = register_set(identity(), weights(0x0100, 0x0100), 16)
    build = CaseBuild("exhaust", f"{width // 2} one-pixel blobs closing at once, "
                      "then labels taken again while their records wait",
                      width, height, labels)
    every_other = "#." * (width // 2)
    every_fourth = "#..." * (width // 4)
    every_third = ("#.." * width)[:width]
    rows = [every_other, "", every_fourth, "", "", every_other, "#" * width, "",
            every_third, "", every_other, every_other]
    canvas = blank(width, height)
    for y, text in enumerate(rows):
        paint(canvas, [text], 0, y)
    build.add_frame(active, mask_scene(width, height, active, canvas))

    # Every label closes at the end of row 1 with no blob open. Pixel (0, 2)
    # takes label 1 again in its second word, and the rest of row 2 takes
    # every label again. The unions of row 3 hold reads back, so the highest labels hold
    # two records at the end of row 3. Rows 9 to 11 leave about 1.5 x LABELS
    # records for the flush.
    rows = ["#." * labels,
            "",
            "##." + "#." * (labels - 1),
            ".." + "#." * (labels // 2),
            "." * (labels + 2) + "#." * ((width - labels - 2) // 2),
            "", "", "", "",
            "#." * labels,
            "",
            ".#" * labels]
    canvas = blank(width, height)
    for y, text in enumerate(rows):
        paint(canvas, [text], 0, y)
    build.add_frame(None, mask_scene(width, height, active, canvas))

    def exhausted(result):
        frame = result.frames[0].labels
        if frame.peak_in_use != labels or not frame.refused:
            raise AssertionError("exhaust: the label table never ran out")

    def reused(result):
        frame = result.frames[1].labels
        start = 2 * width
        first = frame.steps[start]
        if len(first.closed) != labels or (first.allocated, first.word) != (1, 1) \
                or frame.labels[start:start + 2] != [1, 1]:
            raise AssertionError(f"exhaust: row 2 starts with labels {frame.labels[start:start + 2]}")
        if most_waiting(frame) != 2:
            raise AssertionError("exhaust: no label holds two closed records")
        flush = sum(1 for step in frame.steps if step.flush)
        if not 3 * labels + 24 < flush <= 6 * labels + 24:
            raise AssertionError(f"exhaust: flush of {flush} steps")
    build.checks += [exhausted, reused]
    return build


# ----------------------------------------------------------------------------
# malformed: stream errors and dropped beats
# ----------------------------------------------------------------------------


def case_malformed(labels):
    width, height = 16, 12
    active = register_set(identity(), weights(0x0100, 0x0080), 16)
    build = CaseBuild("malformed", "short, long and missing lines, SOF errors, prior line error",
                      width, height, labels, strict=False)
    pixels = width * height
    row_beats = width // 8

    def scene(shift):
        canvas = blank(width, height)
        paint(canvas, ["##..#", "##..#", "....#"], 1 + shift, 1)
        paint(canvas, ["###", "#.#", "###"], 9 - shift, 6)
        paint(canvas, ["o..h"], 3, 10)
        return mask_scene(width, height, active, canvas)

    def rows_of(words):
        return [words[y * width:(y + 1) * width] for y in range(height)]

    def beats_from_rows(rows):
        beats = []
        for row in rows:
            for index, word in enumerate(row):
                beats.append((int(not beats), int(index == len(row) - 1), word))
        return beats

    # frame 0: row 3 short by one pixel, row 8 long by one
    first = scene(0)
    rows = rows_of(first.current_words())
    rows[3] = rows[3][:-1]
    rows[8] = rows[8] + [rows[8][0]]
    cur = [(0, index % 3 == 2, 0x1234 + index) for index in range(5)]
    cur += beats_from_rows(rows)
    pri = [(0, 1, 0x0101010101010101 * (index + 1)) for index in range(3)]
    pri += standard_beats(first.prior_words(), row_beats)
    build.add_frame(active, first, cur, pri)

    # frame 1: start of frame on pixel (5, 4), row 10 long, prior tlast errors
    second = scene(2)
    rows = rows_of(second.current_words())
    rows[10] = rows[10] + [rows[10][3]]
    cur = beats_from_rows(rows)
    cur[4 * width + 5] = (1,) + cur[4 * width + 5][1:]
    pri = standard_beats(second.prior_words(), row_beats)
    pri[2 * row_beats + 1] = (0, 0, pri[2 * row_beats + 1][2])
    pri[5 * row_beats] = (0, 1, pri[5 * row_beats][2])
    pri += [(0, 0, 0xFFFFFFFFFFFFFFFF), (0, 1, 0x0F0F0F0F0F0F0F0F)]
    build.add_frame(None, second, cur, pri)

    # a frame that lost its start: every beat dropped, no prior frame for it
    lost = scene(1)
    build.cur += [(0, last, word) for _, last, word in standard_beats(lost.current_words(), width)]

    third = scene(3)
    build.add_frame(None, third)

    def drops(result):
        expected = (5 + 1 + pixels) | (3 + 2) << 16
        if result.drop_count != expected or result.status != 0b01110:
            raise AssertionError(f"malformed: drop {result.drop_count:x}, status {result.status:x}")
    build.checks.append(drops)
    return build


# ----------------------------------------------------------------------------
# swap: a new register set before each of three frames
# ----------------------------------------------------------------------------


def case_swap(labels):
    width, height = 32, 12
    build = CaseBuild("swap", "three register sets across the reciprocal's range",
                      width, height, labels)

    # c from 0.5 at x = 16 upward, so columns 0 to 15 have an invalid denominator
    low = [0] * 12
    low[0] = low[5] = ONE // 2
    low[8] = 256
    low[11] = ((1 << 26) - 2 * 256 * 16) // 2048
    low_set = register_set(low, weights(0x0100, 0x0080), 4)

    # c just below 2 for every disparity
    high = [0] * 12
    high[0] = high[5] = 2 * ONE - 1
    high[10] = 8
    high[11] = 2 * ONE - 1
    high_set = register_set(high, weights(0x0100, 0x0020, 4), 16)

    # c crosses 1 at D = 128, so both normalizations occur, one pixel shift in x
    unit = [0] * 12
    unit[0] = unit[5] = ONE
    unit[3] = 64
    unit[10] = 16
    unit[11] = ONE - 1
    unit_set = register_set(unit, weights(0x0200, 0x0100, 2), 12)

    for number, active in enumerate((low_set, high_set, unit_set)):
        scene = SceneFrame(width, height, active, background=60)
        for y in range(height):
            for x in range(width):
                disparity = 40 + 6 * y if number < 2 else 100 + 4 * y
                if 18 <= x <= 23 and 2 <= y <= 8:
                    scene.moving(x, y, disparity, (12, -8))
                elif 26 <= x <= 29 and 3 <= y <= 6:
                    # marginal movers (F = 9) are moving under sets 0 and 2, static under set 1
                    scene.moving(x, y, disparity, (3, 0), intent=None, prior=True)
                elif (x + y) % 11 == 0:
                    scene.invalid(x, y)
                else:
                    scene.static(x, y, disparity)
        build.add_frame(active, scene)

    def swapped(result):
        marginal = [[result.frames[k].pixels[4 * width + 27].klass] for k in range(3)]
        if marginal != [[CLASS_MOVING], [CLASS_STATIC], [CLASS_MOVING]]:
            raise AssertionError(f"swap: marginal pixels {marginal}")
        shifts = {result.frames[2].pixels[position].disparity >= 128
                  for position in range(width * height)
                  if result.frames[2].pixels[position].reason in ("static", "moving")}
        if shifts != {False, True}:
            raise AssertionError("swap: frame 2 misses one normalization")
        left = {result.frames[0].pixels[y * width + x].reason for y in range(height) for x in range(16)}
        if left - {"denominator", "disparity"}:
            raise AssertionError(f"swap: frame 0 left columns {left}")
    build.checks.append(swapped)
    return build


# ----------------------------------------------------------------------------
# band: refilled band words and waiting records
# ----------------------------------------------------------------------------


def band_read(x, y, frame, height, word):
    """Absolute prior row, macro and word of a pixel's band read."""
    row = frame * height + y
    slot = row % 12
    return row, slot % 4, (slot // 4) * 160 + word


def case_band(labels):
    width, height = 16, 16
    active = register_set(identity(), weights(0x0100, 0x0100), 32)
    build = CaseBuild("band", "refilled band slot read at one word, records with blobs waiting",
                      width, height, labels)
    last = width - 1
    readers = {(0, last, 6): -20, (0, last, 8): 20, (0, last, 15): -20, (1, last, 1): 20}

    frames = []
    for number in range(2):
        canvas = blank(width, height)
        blob_rows = range(9, 15) if number == 0 else range(3, 15)
        for y in blob_rows:
            phase = (y - blob_rows[0]) % 4
            text = ["#." * 7 + "..", "", "##.##.#..###.#..", ".#.#..##.#.#...."][phase]
            paint(canvas, [text], 0, y)
        # disparity by row, so stale and fresh copies of a refilled word differ in every byte
        def depth(x, y, number=number):
            return 30 + 2 * y + 5 * number

        scene = mask_scene(width, height, active, canvas, disparity=depth)
        for (frame, x, y), flow_y in readers.items():
            if frame == number:
                scene.moving(x, y, depth(x, y), (0, flow_y))
        frames.append(scene)
    frames[0].holes += [(last, 1), (last, 10)]

    for number, scene in enumerate(frames):
        build.add_frame(active if number == 0 else None, scene)

    def reuse(result):
        reads = []
        for frame, scene in enumerate(frames):
            for y in range(height):
                for x in range(width):
                    pixel = unpack_pixel(scene.words[y][x])
                    target = fetch_position(x, y, pixel.flow_x, pixel.flow_y, width, height)
                    if target.status == FETCH_OK:
                        reads.append(((frame, x, y),
                                      band_read(target.x, target.y, frame, height, target.x // 8)))
        for first, second in (((0, last, 6), (0, last, 8)), ((0, last, 15), (1, last, 1))):
            start = next(n for n, r in enumerate(reads) if r[0] == first)
            end = next(n for n, r in enumerate(reads) if r[0] == second)
            row, macro, word = reads[start][1]
            if reads[end][1] != (row + 12, macro, word):
                raise AssertionError(f"band: {second} reads {reads[end][1]}")
            between = [r for r in reads[start + 1:end] if r[1][1] == macro]
            if between:
                raise AssertionError(f"band: macro {macro} read between {first} and {second}")
        classes = [result.frames[frame].pixels[y * width + x].klass
                   for frame, x, y in ((0, last, 6), (0, last, 8), (0, last, 15), (1, last, 1))]
        if classes != [CLASS_UNKNOWN, CLASS_MOVING, CLASS_UNKNOWN, CLASS_MOVING]:
            raise AssertionError(f"band: reader classes {classes}")
    build.checks.append(reuse)
    return build


# ----------------------------------------------------------------------------
# bound: closings per row at and above floor(W/3)
# ----------------------------------------------------------------------------


def case_bound(labels):
    width, height = 48, 12
    bound = width // 3
    active = register_set(identity(), weights(0x0100, 0x0100), 16)
    build = CaseBuild("bound", f"rows of one-pixel blobs closing {bound}, then {width // 2} at once",
                      width, height, labels)
    for count in (bound, width // 2):
        canvas = blank(width, height)
        for top in (0, 3, 6, 9):
            paint(canvas, ["#." * count], 0, top)
        build.add_frame(active if count == bound else None, mask_scene(width, height, active, canvas))

    def closings(result):
        at_bound = row_closings(result.frames[0], width)
        above = row_closings(result.frames[1], width)
        if max(at_bound) != bound or max(above) != width // 2:
            raise AssertionError(f"bound: closings {at_bound} and {above}")
        last_reads = [step.y for step in result.frames[0].labels.steps
                      if step.read and step.y is not None]
        if any(y % 3 != 2 for y in last_reads):
            raise AssertionError("bound: reads at the bound spill out of their row")
    build.checks.append(closings)
    return build


# ----------------------------------------------------------------------------
# restart: frames paired by their starts after a core reset
# ----------------------------------------------------------------------------


def case_restart(labels):
    width, height = 16, 12
    active = register_set(identity(), weights(0x0100, 0x0100), 16)
    build = CaseBuild("restart", "four frames, each prior frame at its own depth",
                      width, height, labels)
    shapes = [
        (["##", "##"], 2, 2), (["#.#", ".#."], 9, 1), (["###"], 4, 8), (["#", "#", "#"], 13, 6),
        ([".#.", "###"], 1, 5), (["#..#"], 10, 9), (["##."], 6, 0), (["#", "#"], 0, 10),
    ]
    for number in range(4):
        canvas = blank(width, height)
        for pattern, left, top in shapes[number::4] + shapes[(number + 1) % 4::4][:1]:
            paint(canvas, pattern, (left + 3 * number) % (width - len(pattern[0]) + 1), top)
        build.add_frame(active if number == 0 else None,
                        mask_scene(width, height, active, canvas, disparity=30 + 9 * number))

    # Every current frame must come out otherwise with the prior frame
    # before or after its own, so that a wrong pairing shows in the class
    # beats.
    def pairing(result):
        pixels = width * height
        for shift in (-1, 1):
            frames = [k for k in range(4) if 0 <= k + shift < 4]
            cur = [beat for k in frames
                   for beat in standard_beats(build.scenes[k].current_words(), width)]
            pri = [beat for k in frames
                   for beat in standard_beats(build.scenes[k + shift].prior_words(), width // 8)]
            other = run(labels, build.config(), cur, pri)
            for index, k in enumerate(frames):
                own = result.cls[k * pixels:(k + 1) * pixels]
                moved = other.cls[index * pixels:(index + 1) * pixels]
                if sum(a != b for a, b in zip(own, moved)) < pixels // 2:
                    raise AssertionError(f"restart: frame {k} with prior frame {k + shift} "
                                         "differs in too few class beats")

    # The bench's first passes run at the reset frame size, on rows of
    # disparity 40 with zero flow against prior rows of the same disparity.
    # Under this set every such pixel is static with label 0, shown here on
    # twelve rows of the full width.
    def full_width(result):
        full = 1280
        cur = [(int(i == 0), int(i % full == full - 1), pack_pixel(40, 0, 0)) for i in range(12 * full)]
        pri = [(int(i == 0), int(i % (full // 8) == full // 8 - 1), 0x2828282828282828)
               for i in range(12 * full // 8)]
        config = [(0, REG_FRAME_SIZE, frame_size_word(full, 12))]
        config += [write for write in build.config() if write[1] != REG_FRAME_SIZE]
        uniform = run(labels, config, cur, pri)
        if any(data & 0xFFFF for _, _, data in uniform.cls):
            raise AssertionError("restart: a uniform row of the full width is not static with label 0")
    build.checks += [pairing, full_width]
    return build


# ----------------------------------------------------------------------------
# stall: a descriptor every few steps
# ----------------------------------------------------------------------------


def case_stall(labels):
    width, height = 128, 16
    active = register_set(identity(), weights(0x0100, 0x0100), 16)
    build = CaseBuild("stall", "one-pixel blobs at every even x of every even row, "
                      "then speckle and odd columns", width, height, labels)
    rng = random.Random(404)

    def grid(offset):
        canvas = blank(width, height)
        for y in range(0, height, 2):
            for x in range(offset, width, 2):
                canvas[y][x] = "#"
        return canvas

    speckle = blank(width, height)
    for y in range(height):
        for x in range(width):
            if rng.random() < 0.22:
                speckle[y][x] = "#"

    for number, canvas in enumerate((grid(0), grid(0), grid(0), speckle, grid(1))):
        build.add_frame(active if number == 0 else None, mask_scene(width, height, active, canvas))

    def no_refusal(result):
        if result.refused_count or len(result.dsc) < 3 * 4 * (width // 2) * (height // 2):
            raise AssertionError(f"stall: {result.refused_count} refused, {len(result.dsc) // 3} descriptors")
    build.checks.append(no_refusal)
    return build


CASES = {
    "workload": case_workload,
    "shapes": case_shapes,
    "random": case_random,
    "exhaust": case_exhaust,
    "malformed": case_malformed,
    "swap": case_swap,
    "band": case_band,
    "bound": case_bound,
    "restart": case_restart,
    "stall": case_stall,
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

FILE_FORMATS = {
    "config": "[63:48] frame, [47:32] register index, [31:0] value",
    "cur": "[33] tuser, [32] tlast, [31:0] tdata",
    "pri": "[65] tuser, [64] tlast, [63:0] tdata",
    "cls": "[17] tuser, [16] tlast, [15:0] tdata",
    "dsc": "[32] tlast, [31:0] tdata",
    "expect": "one 32-bit word per line: " + ", ".join(EXPECT_FIELDS),
}


def write_case(build, result, directory):
    os.makedirs(directory, exist_ok=True)
    case = Case(build.labels, build.config(), build.cur, build.pri)
    files = encode(case, result)
    for name, digits in CASE_FILES.items():
        header = ["Generated by tests/cases/generate.py, do not edit",
                  f"{build.name}: {build.title}, LABELS = {build.labels}",
                  FILE_FORMATS[name]]
        write_hex(os.path.join(directory, name + ".hex"), digits, files[name], header)


def summary(build, result, misses):
    classes = Counter((data >> 8) & 3 for _, _, data in result.cls)
    steps = [step for frame in result.frames for step in frame.labels.steps]
    closings = max((max(row_closings(frame, build.width), default=0) for frame in result.frames))
    return (f"{build.name:<10} {build.width:>4} x {build.height:<3} {len(result.frames):>2} "
            f"{len(result.cls):>6} {len(build.cur):>6} "
            f"{classes[CLASS_STATIC]:>6} {classes[CLASS_MOVING]:>6} {classes[CLASS_UNKNOWN]:>6} "
            f"{len(result.dsc) // 3:>5} {sum(1 for s in steps if s.union):>5} "
            f"{result.refused_count:>5} {closings:>4} {result.drop_count:>8x} "
            f"{result.status:>4x} {misses:>5}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--labels", type=int, default=128, help="label-table entries, 96 to 192")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that receives one folder per case")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="write only this case (repeatable)")
    args = parser.parse_args(argv)
    if not 96 <= args.labels <= 192:
        parser.error("LABELS must be within 96 to 192")

    print(f"{'case':<10} {'size':>10} {'n':>2} {'pixels':>6} {'beats':>6} "
          f"{'static':>6} {'moving':>6} {'unkn':>6} {'blobs':>5} {'union':>5} "
          f"{'refus':>5} {'clos':>4} {'drop':>8} {'stat':>4} {'miss':>5}")
    for name in args.case or CASES:
        build = CASES[name](args.labels)
        case = Case(build.labels, build.config(), build.cur, build.pri)
        result = run(case.labels, case.config, case.cur, case.pri)
        misses = check_intent(build, result)
        for check in build.checks:
            check(result)
        write_case(build, result, os.path.join(args.out, name))
        print(summary(build, result, misses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
