#!/usr/bin/env python3
# ============================================================================
# mos_model.py    Bit-exact reference model of alsephina_mos
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field
from typing import Dict, List, Optional, Sequence, Tuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mos_arith import (FETCH_OK, Pixel, fetch_position, project,  # noqa: E402
                       test_statistic, to_signed, unpack_pixel)
from mos_label import label_frame  # noqa: E402

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_CONTROL = 0x000
REG_STATUS = 0x001
REG_FRAME_SIZE = 0x002
REG_THRESHOLD = 0x003
REG_REFUSED_COUNT = 0x004
REG_DROP_COUNT = 0x005
REG_FRAME_COUNT = 0x006
REG_COEF = 0x010
REG_WEIGHT = 0x020
COEF_COUNT = 12
WEIGHT_COUNT = 32

STATUS_CUR_LINE_ERR = 1 << 1
STATUS_CUR_SOF_ERR = 1 << 2
STATUS_PRI_LINE_ERR = 1 << 3
STATUS_PRI_SOF_ERR = 1 << 4

CLASS_STATIC = 0
CLASS_MOVING = 1
CLASS_UNKNOWN = 2

DEFAULT_WIDTH = 1280
DEFAULT_HEIGHT = 720


@dataclass
class RegisterSet:
    coefs: List[int] = field(default_factory=lambda: [0] * COEF_COUNT)
    weights: List[int] = field(default_factory=lambda: [0] * WEIGHT_COUNT)
    threshold: int = 0

    def copy(self) -> "RegisterSet":
        return RegisterSet(list(self.coefs), list(self.weights), self.threshold)

    def signed_coefs(self) -> List[int]:
        return [to_signed(value, 20) for value in self.coefs]

    def writes(self) -> List[Tuple[int, int]]:
        pairs = [(REG_COEF + index, value & 0xFFFFF) for index, value in enumerate(self.coefs)]
        pairs += [(REG_WEIGHT + index, value) for index, value in enumerate(self.weights)]
        pairs.append((REG_THRESHOLD, self.threshold))
        return pairs

    def write(self, index: int, value: int) -> bool:
        if REG_COEF <= index < REG_COEF + COEF_COUNT:
            self.coefs[index - REG_COEF] = value & 0xFFFFF
        elif REG_WEIGHT <= index < REG_WEIGHT + WEIGHT_COUNT:
            self.weights[index - REG_WEIGHT] = value & 0xFFFFFFFF
        elif index == REG_THRESHOLD:
            self.threshold = value & 0xFFFFFF
        else:
            return False
        return True


def frame_size_word(width: int, height: int) -> int:
    return (width & 0x7FF) | (height & 0x3FF) << 16


def set_writes(previous: RegisterSet, new: RegisterSet) -> List[Tuple[int, int]]:
    """Shadow writes that turn the previous shadow contents into a new set."""
    old = dict(previous.writes())
    return [(index, value) for index, value in new.writes() if old[index] != value]


# ----------------------------------------------------------------------------
# Stream framing
# ----------------------------------------------------------------------------


@dataclass
class Framing:
    frames: List[list]
    dropped: int
    sof_error: bool
    line_error: bool
    partial: int


def frame_stream(beats: Sequence[tuple], row_beats: int, rows: int) -> Framing:
    """Split (tuser, tlast, data) beats into frames with the block's own counters."""
    frames, current = [], None
    dropped, sof_error, line_error = 0, False, False
    for user, last, data in beats:
        if current is None:
            if not user:
                dropped += 1
                continue
            current = []
        elif user:
            sof_error = True
        if bool(last) != (len(current) % row_beats == row_beats - 1):
            line_error = True
        current.append(data)
        if len(current) == row_beats * rows:
            frames.append(current)
            current = None
    return Framing(frames, dropped, sof_error, line_error,
                   0 if current is None else len(current))


def prior_rows(beats: Sequence[int], width: int, height: int) -> List[List[int]]:
    rows = []
    per_row = width // 8
    for y in range(height):
        row = []
        for word in beats[y * per_row:(y + 1) * per_row]:
            row.extend((word >> (8 * lane)) & 0xFF for lane in range(8))
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Pixel classification
# ----------------------------------------------------------------------------


@dataclass
class PixelResult:
    klass: int
    disparity: int
    statistic: int
    reason: str


def classify(x: int, y: int, pixel: Pixel, prior: List[List[int]],
             active: RegisterSet, width: int, height: int) -> PixelResult:
    position = fetch_position(x, y, pixel.flow_x, pixel.flow_y, width, height)
    prior_disparity = prior[position.y][position.x] if position.status == FETCH_OK else 0
    projection = project(active.signed_coefs(), x, y, pixel.disparity)

    if pixel.disparity == 0:
        return PixelResult(CLASS_UNKNOWN, pixel.disparity, 0, "disparity")
    if position.status != FETCH_OK:
        return PixelResult(CLASS_UNKNOWN, pixel.disparity, 0, position.status)
    if prior_disparity == 0:
        return PixelResult(CLASS_UNKNOWN, pixel.disparity, 0, "prior")
    if not projection.valid:
        return PixelResult(CLASS_UNKNOWN, pixel.disparity, 0, "denominator")

    weight = active.weights[pixel.disparity >> 3]
    residuals = test_statistic(x, y, pixel, prior_disparity, projection, weight)
    moving = residuals.statistic > active.threshold
    return PixelResult(CLASS_MOVING if moving else CLASS_STATIC, pixel.disparity,
                       residuals.statistic, "moving" if moving else "static")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


@dataclass
class FrameResult:
    active: RegisterSet
    pixels: List[PixelResult]
    labels: object


@dataclass
class RunResult:
    width: int
    height: int
    labels: int
    cls: List[tuple]
    dsc: List[tuple]
    refused_count: int
    drop_count: int
    status: int
    frame_count: int
    frames: List[FrameResult]


def saturate(value: int, bits: int) -> int:
    return min(value, (1 << bits) - 1)


def run(labels: int, config: Sequence[tuple], cur_beats: Sequence[tuple],
        pri_beats: Sequence[tuple]) -> RunResult:
    """config: (frame, index, value) writes made before that frame starts."""
    writes: Dict[int, list] = {}
    for frame, index, value in config:
        writes.setdefault(frame, []).append((index, value))

    width, height = DEFAULT_WIDTH, DEFAULT_HEIGHT
    for index, value in writes.get(0, []):
        if index == REG_FRAME_SIZE:
            width, height = value & 0x7FF, (value >> 16) & 0x3FF
    if width % 8 or not 16 <= width <= 1280 or not 12 <= height <= 720:
        raise ValueError(f"frame size {width} x {height} outside the specification")

    current = frame_stream(cur_beats, width, height)
    prior = frame_stream(pri_beats, width // 8, height)
    if current.partial:
        raise ValueError(f"current stream ends {current.partial} pixels into a frame")
    if prior.partial or len(prior.frames) != len(current.frames):
        raise ValueError(f"{len(current.frames)} current frames against "
                         f"{len(prior.frames)} prior frames and {prior.partial} beats")

    shadow, active = RegisterSet(), RegisterSet()
    cls, dsc, frames = [], [], []
    refused = 0
    for number, pixels in enumerate(current.frames):
        commit = False
        for index, value in writes.get(number, []):
            if index == REG_CONTROL:
                commit = commit or bool(value & 1)
            elif index == REG_FRAME_SIZE:
                if number:
                    raise ValueError("FRAME_SIZE is written only before frame 0")
            elif not shadow.write(index, value):
                raise ValueError(f"config write to index 0x{index:03x} is not modeled")
        if commit:
            active = shadow.copy()

        rows = prior_rows(prior.frames[number], width, height)
        results = []
        for position, word in enumerate(pixels):
            x, y = position % width, position // width
            results.append(classify(x, y, unpack_pixel(word), rows, active, width, height))

        moving = [result.klass == CLASS_MOVING for result in results]
        frame_labels = label_frame(width, height, labels, moving,
                                   [result.disparity for result in results],
                                   [result.statistic for result in results])
        for position, result in enumerate(results):
            x = position % width
            data = frame_labels.labels[position] | result.klass << 8
            cls.append((int(position == 0), int(x == width - 1), data))
        for _, record in frame_labels.descriptors:
            beats = record.beats()
            dsc.extend((int(beat == 2), word) for beat, word in enumerate(beats))
        refused += frame_labels.refused
        frames.append(FrameResult(active.copy(), results, frame_labels))

    extra = [frame for frame in writes if frame >= len(current.frames)]
    if extra:
        raise ValueError(f"config writes for frames {extra} that never start")

    status = ((STATUS_CUR_LINE_ERR if current.line_error else 0)
              | (STATUS_CUR_SOF_ERR if current.sof_error else 0)
              | (STATUS_PRI_LINE_ERR if prior.line_error else 0)
              | (STATUS_PRI_SOF_ERR if prior.sof_error else 0))
    drop = saturate(current.dropped, 16) | saturate(prior.dropped, 16) << 16
    return RunResult(width, height, labels, cls, dsc, saturate(refused, 20), drop,
                     status, len(current.frames) & 0xFFFF, frames)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASE_FILES = {
    "config": 16,
    "cur": 9,
    "pri": 17,
    "cls": 5,
    "dsc": 9,
    "expect": 8,
}

EXPECT_FIELDS = (
    "cur beats",
    "pri beats",
    "cls beats",
    "dsc beats",
    "config writes",
    "REFUSED_COUNT",
    "DROP_COUNT",
    "STATUS & 0x1e",
    "FRAME_COUNT",
    "LABELS",
    "width",
    "height",
    "frames",
)


def read_hex(path: str) -> List[int]:
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path: str, digits: int, words: Sequence[int], header: Sequence[str]) -> None:
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n" if line else "//\n")
        for word in words:
            if word < 0 or word >> (4 * digits):
                raise ValueError(f"{path}: word {word:x} wider than {digits} digits")
            handle.write(f"{word:0{digits}x}\n")


@dataclass
class Case:
    labels: int
    config: List[tuple]
    cur: List[tuple]
    pri: List[tuple]


def encode(case: Case, result: RunResult) -> Dict[str, List[int]]:
    files = {
        "config": [frame << 48 | index << 32 | value for frame, index, value in case.config],
        "cur": [user << 33 | last << 32 | data for user, last, data in case.cur],
        "pri": [user << 65 | last << 64 | data for user, last, data in case.pri],
        "cls": [user << 17 | last << 16 | data for user, last, data in result.cls],
        "dsc": [last << 32 | data for last, data in result.dsc],
    }
    files["expect"] = [
        len(case.cur), len(case.pri), len(result.cls), len(result.dsc), len(case.config),
        result.refused_count, result.drop_count, result.status, result.frame_count,
        case.labels, result.width, result.height, len(result.frames),
    ]
    return files


def read_case(directory: str) -> Tuple[Case, Dict[str, List[int]]]:
    stored = {name: read_hex(os.path.join(directory, name + ".hex")) for name in CASE_FILES}
    if len(stored["expect"]) != len(EXPECT_FIELDS):
        raise ValueError(f"{directory}: expect.hex holds {len(stored['expect'])} words")
    case = Case(
        stored["expect"][9],
        [(word >> 48, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF) for word in stored["config"]],
        [(word >> 33 & 1, word >> 32 & 1, word & 0xFFFFFFFF) for word in stored["cur"]],
        [(word >> 65 & 1, word >> 64 & 1, word & (1 << 64) - 1) for word in stored["pri"]],
    )
    return case, stored


def check_case(directory: str) -> List[str]:
    case, stored = read_case(directory)
    result = run(case.labels, case.config, case.cur, case.pri)
    fresh = encode(case, result)
    problems = []
    for name in CASE_FILES:
        if fresh[name] == stored[name]:
            continue
        if len(fresh[name]) != len(stored[name]):
            problems.append(f"{name}.hex: {len(stored[name])} lines, model gives {len(fresh[name])}")
            continue
        line = next(n for n, pair in enumerate(zip(fresh[name], stored[name])) if pair[0] != pair[1])
        problems.append(f"{name}.hex: first difference at data line {line}: "
                        f"{stored[name][line]:x}, model gives {fresh[name][line]:x}")
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(argv: Optional[Sequence[str]] = None) -> int:
    parser = argparse.ArgumentParser(
        description="Recompute the expected outputs of test cases and compare them.")
    parser.add_argument("cases", nargs="+", help="case folders (tests/cases/<case>)")
    args = parser.parse_args(argv)

    failed = 0
    for directory in args.cases:
        try:
            problems = check_case(directory)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        name = os.path.basename(os.path.normpath(directory))
        if problems:
            failed += 1
            print(f"FAIL  {name}")
            for problem in problems:
                print(f"      {problem}")
        else:
            print(f"PASS  {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
