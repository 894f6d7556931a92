# ============================================================================
# mos_label.py    Union-find labeling, blob records and descriptor reads
# ============================================================================

from dataclasses import dataclass, field
from typing import List, Optional, Sequence

FREE = "free"
OPEN = "open"
ABSORBED = "absorbed"

TSUM_MAX = (1 << 24) - 1
READ_SPACING = 3
FIRST_FLUSH_READ = 5
WORDS = 2

# Transaction kinds in the step trace
UNION = "U"
RUN_END = "E"
ROW_END = "R"
FRAME_END = "F"


# ----------------------------------------------------------------------------
# Blob record
# ----------------------------------------------------------------------------


@dataclass
class Record:
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    count: int
    dmax: int
    tsum: int

    @classmethod
    def of_pixel(cls, x: int, y: int, disparity: int, statistic: int) -> "Record":
        return cls(x, x, y, y, 1, disparity, min(statistic >> 4, TSUM_MAX))

    def merge(self, other: "Record") -> None:
        self.xmin = min(self.xmin, other.xmin)
        self.xmax = max(self.xmax, other.xmax)
        self.ymin = min(self.ymin, other.ymin)
        self.ymax = max(self.ymax, other.ymax)
        self.count += other.count
        self.dmax = max(self.dmax, other.dmax)
        self.tsum = min(self.tsum + other.tsum, TSUM_MAX)

    def beats(self) -> List[int]:
        return [self.xmin | self.xmax << 11 | self.ymin << 22,
                self.ymax | self.count << 10,
                self.dmax | self.tsum << 8]


@dataclass
class Waiting:
    record: Record
    word: int
    ready: int


# ----------------------------------------------------------------------------
# Step trace
# ----------------------------------------------------------------------------


@dataclass
class Step:
    index: int
    x: Optional[int]
    y: Optional[int]
    flush: int = 0
    transaction: Optional[str] = None
    label: int = 0
    allocated: int = 0
    word: int = 0
    skipped: List[int] = field(default_factory=list)
    refused: bool = False
    union: Optional[tuple] = None
    read: int = 0
    read_word: int = 0
    closed: List[int] = field(default_factory=list)
    freed: List[int] = field(default_factory=list)


@dataclass
class FrameLabels:
    labels: List[int]
    descriptors: List[tuple]
    refused: int
    steps: List[Step]
    peak_in_use: int
    peak_waiting: int


# ----------------------------------------------------------------------------
# Labeler
# ----------------------------------------------------------------------------


class Labeler:
    """One frame of labeling, stepped in raster order and then flushed."""

    def __init__(self, width: int, height: int, labels: int):
        self.width = width
        self.height = height
        self.count = labels
        self.parent = [0] * (labels + 1)
        self.state = [FREE] * (labels + 1)
        self.free_from = [0] * (labels + 1)
        self.word = [WORDS - 1] * (labels + 1)
        self.waiting = [[] for _ in range(labels + 1)]
        self.records = {}
        self.previous_row = [0] * width
        self.current_row = [0] * width
        self.carried = set()
        self.last_read = None
        self.refused = 0
        self.descriptors = []
        self.steps = []
        self.peak_in_use = 0
        self.peak_waiting = 0

    # label states

    def _in_use(self) -> int:
        return sum(1 for label in range(1, self.count + 1)
                   if self.state[label] != FREE or len(self.waiting[label]) == WORDS)

    def _waiting(self) -> int:
        return sum(len(queue) for queue in self.waiting)

    def _allocate(self, step: Step) -> int:
        for label in range(1, self.count + 1):
            if self.state[label] != FREE or self.free_from[label] > step.index:
                continue
            queue = self.waiting[label]
            if len(queue) == WORDS:
                step.skipped.append(label)
                continue
            # Take the word that holds no waiting record. After an absorbed
            # blob, plain alternation would pick the word of the label's
            # older record that still waits.
            if queue:
                word = WORDS - 1 - queue[0].word
            else:
                word = WORDS - 1 - self.word[label]
            self.word[label] = word
            self.state[label] = OPEN
            self.parent[label] = label
            step.word = word
            return label
        return 0

    def _absorb(self, survivor: int, absorbed: int) -> None:
        for label in range(1, self.count + 1):
            if self.state[label] != FREE and self.parent[label] == absorbed:
                self.parent[label] = survivor
        self.state[absorbed] = ABSORBED
        self.records[survivor].merge(self.records.pop(absorbed))

    def _close(self, step: Step, label: int, ready: int, free: int) -> None:
        queue = self.waiting[label]
        if any(entry.word == self.word[label] for entry in queue):
            raise AssertionError(f"label {label} closes into word {self.word[label]}, "
                                 "which holds a waiting record")
        queue.append(Waiting(self.records.pop(label), self.word[label], ready))
        self.state[label] = FREE
        self.free_from[label] = free
        step.closed.append(label)

    # The labels that the end of row y frees serve pixel (0, y+1) itself,
    # while the records it closes wait for the step after.
    def _row_end(self, step: Step) -> None:
        for label in range(1, self.count + 1):
            if label in self.carried:
                continue
            if self.state[label] == OPEN:
                self._close(step, label, step.index + 1, step.index)
            elif self.state[label] == ABSORBED:
                self.state[label] = FREE
                self.free_from[label] = step.index
                step.freed.append(label)
        self.carried = set()

    def _frame_end(self, step: Step) -> None:
        for label in range(1, self.count + 1):
            if self.state[label] == OPEN:
                self._close(step, label, step.index, step.index + 1)
            elif self.state[label] == ABSORBED:
                self.state[label] = FREE
                self.free_from[label] = step.index + 1
                step.freed.append(label)

    # A label whose older record is read here can be allocated from the next
    # step, because allocation runs before the read within a step.
    def _read(self, step: Step) -> None:
        if step.transaction is not None:
            return
        if self.last_read is not None and step.index - self.last_read < READ_SPACING:
            return
        if step.flush and step.flush < FIRST_FLUSH_READ:
            return
        ready = [label for label in range(1, self.count + 1)
                 if self.waiting[label] and self.waiting[label][0].ready <= step.index]
        if not ready:
            return
        label = ready[0]
        entry = self.waiting[label].pop(0)
        self.descriptors.append((label, entry.record))
        self.last_read = step.index
        step.read = label
        step.read_word = entry.word

    # neighbors

    def _neighbor(self, x: int, previous: bool) -> int:
        if x < 0 or x >= self.width:
            return 0
        return self.previous_row[x] if previous else self.current_row[x]

    def _take(self, step: Step, x: int, y: int) -> int:
        north = self._neighbor(x, True) if y > 0 else 0
        if north:
            return self.parent[north]

        west = self._neighbor(x - 1, False)
        north_west = self._neighbor(x - 1, True) if y > 0 else 0
        north_east = self._neighbor(x + 1, True) if y > 0 else 0
        side_a = self.parent[west] if west else (self.parent[north_west] if north_west else 0)
        side_b = self.parent[north_east] if north_east else 0

        if side_a and side_b and side_a != side_b:
            self._absorb(side_a, side_b)
            step.union = (side_a, side_b)
            step.transaction = UNION
            return side_a
        if side_a or side_b:
            return side_a or side_b

        label = self._allocate(step)
        if label:
            step.allocated = label
        else:
            step.refused = True
            self.refused += 1
        return label

    # stepping

    def pixel(self, x: int, y: int, moving: bool, disparity: int, statistic: int) -> int:
        step = Step(len(self.steps), x, y)

        if x == 0 and y > 0:
            self._row_end(step)
            if self.current_row[self.width - 1]:
                step.transaction = ROW_END
            self.previous_row = self.current_row
            self.current_row = [0] * self.width

        label = self._take(step, x, y) if moving else 0
        if label:
            pixel_record = Record.of_pixel(x, y, disparity, statistic)
            if label in self.records:
                self.records[label].merge(pixel_record)
            else:
                self.records[label] = pixel_record
            self.carried.add(label)
        self.current_row[x] = label
        step.label = label

        if x > 0 and not label and self.current_row[x - 1]:
            step.transaction = RUN_END

        self._read(step)
        self.peak_in_use = max(self.peak_in_use, self._in_use())
        self.peak_waiting = max(self.peak_waiting, self._waiting())
        self.steps.append(step)
        return label

    def flush(self) -> None:
        number = 1
        while True:
            step = Step(len(self.steps), None, None, flush=number)
            if number == 1:
                self._frame_end(step)
                if self.current_row[self.width - 1]:
                    step.transaction = FRAME_END
            elif not self._waiting():
                break
            self.peak_waiting = max(self.peak_waiting, self._waiting())
            self._read(step)
            self.steps.append(step)
            number += 1


def label_frame(width: int, height: int, labels: int, moving: Sequence[bool],
                disparity: Sequence[int], statistic: Sequence[int]) -> FrameLabels:
    labeler = Labeler(width, height, labels)
    out = []
    for y in range(height):
        for x in range(width):
            index = y * width + x
            out.append(labeler.pixel(x, y, moving[index], disparity[index], statistic[index]))
    labeler.flush()
    return FrameLabels(out, labeler.descriptors, labeler.refused,
                       labeler.steps, labeler.peak_in_use, labeler.peak_waiting)
