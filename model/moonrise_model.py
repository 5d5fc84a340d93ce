"""Bit-exact reference model of Moonrise-ME."""

import math
from dataclasses import dataclass, field
from typing import Callable, Optional, Sequence, Union

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

MB_SIZE = 16
PAD_Y = 16
PAD_X = 24
COST_MAX = (1 << 18) - 1
COUNT_MAX = (1 << 24) - 1
SUM_MAX = (1 << 32) - 1

PREVIOUS, BACKGROUND, SKIP, INTRA = range(4)
MODE_NAMES = ("previous", "background", "skip", "intra")

# Background skip is a decision of its own but goes out as mode background
# with bg_skip set, so it has no code in the mode field.
BACKGROUND_SKIP = 4

DISTANCE_LIMIT = 1 << 7
BG_SKIP_BIT = 52


# revisions
@dataclass(frozen=True)
class Revision:
    tie_break: bool = False
    background_skip: bool = False


BASE = Revision()
TIEBREAK = Revision(tie_break=True)
ECO = Revision(tie_break=True, background_skip=True)
REVISIONS = {"base": BASE, "tiebreak": TIEBREAK, "eco": ECO}


# lambda by QP
LAMBDA_TABLE = (
    (1,) * 17 + (2,) * 4 + (3,) * 3 + (4, 4, 5, 5, 6, 7, 7)
    + (8, 9, 10, 12, 13, 15, 17, 19, 21, 23, 26, 30, 33, 37, 42, 47, 53, 59, 66, 74, 83)
)


def lambda_formula(qp):
    return max(1, math.floor(math.sqrt(0.85 * 2 ** ((qp - 12) / 3)) + 0.5))


assert len(LAMBDA_TABLE) == 52
assert all(LAMBDA_TABLE[qp] == lambda_formula(qp) for qp in range(52)), \
    "lambda table and lambda formula disagree"


# vector cost
def code_length(d):
    k = 2 * d - 1 if d > 0 else -2 * d
    return 2 * ((k + 1).bit_length() - 1) + 1


def vector_bits(vector, pred):
    return code_length(vector[0] - pred[0]) + code_length(vector[1] - pred[1])


def median3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


# settings registers
REG_ID, REG_FRAME_SIZE, REG_QP_CTRL, REG_RC_LAG = 0x00, 0x01, 0x02, 0x03
REG_BUDGET_P, REG_BUDGET_BG, REG_SKIP_MULT = 0x04, 0x05, 0x06
REG_COMMIT, REG_STATUS, REG_FRAME_COUNT, REG_ZSAD_P, REG_ZSAD_B = 0x08, 0x09, 0x0A, 0x0B, 0x0C
SETTINGS_MASKS = {
    REG_FRAME_SIZE: 0x0000FFFF,
    REG_QP_CTRL: 0x1F3F3F3F,
    REG_RC_LAG: 0x0000000F,
    REG_BUDGET_P: 0xFFFFFFFF,
    REG_BUDGET_BG: 0xFFFFFFFF,
    REG_SKIP_MULT: 0x000000FF,
}
BG_SKIP_MASKS = {**SETTINGS_MASKS, REG_SKIP_MULT: 0xFFFF00FF}


@dataclass(frozen=True)
class Settings:
    width: int = 168
    height: int = 95
    qp_base: int = 28
    qp_min: int = 10
    qp_max: int = 51
    rc_shift: int = 10
    rc_lag: int = 4
    budget_p: int = 0x00060000
    budget_bg: int = 0x00200000
    skip_mult: int = 16
    bg_skip_threshold: int = 0

    def registers(self):
        return {
            REG_FRAME_SIZE: (self.width - 1) | (self.height - 1) << 8,
            REG_QP_CTRL: self.qp_base | self.qp_min << 8 | self.qp_max << 16 | self.rc_shift << 24,
            REG_RC_LAG: self.rc_lag,
            REG_BUDGET_P: self.budget_p,
            REG_BUDGET_BG: self.budget_bg,
            REG_SKIP_MULT: self.skip_mult | self.bg_skip_threshold << 16,
        }

    @classmethod
    def from_registers(cls, registers):
        size = registers[REG_FRAME_SIZE]
        qp = registers[REG_QP_CTRL]
        return cls(
            width=(size & 0xFF) + 1,
            height=(size >> 8 & 0xFF) + 1,
            qp_base=qp & 0x3F,
            qp_min=qp >> 8 & 0x3F,
            qp_max=qp >> 16 & 0x3F,
            rc_shift=qp >> 24 & 0x1F,
            rc_lag=registers[REG_RC_LAG] & 0xF,
            budget_p=registers[REG_BUDGET_P],
            budget_bg=registers[REG_BUDGET_BG],
            skip_mult=registers[REG_SKIP_MULT] & 0xFF,
            bg_skip_threshold=registers[REG_SKIP_MULT] >> 16 & 0xFFFF,
        )


def default_registers():
    return dict(Settings().registers())


def write_register(registers, address, value, revision=BASE):
    """Live register write; other addresses (COMMIT included) leave the settings alone."""
    masks = BG_SKIP_MASKS if revision.background_skip else SETTINGS_MASKS
    if address in masks:
        registers[address] = value & masks[address]


# rate control
def rate_qp(settings, n, counts, bg_refresh):
    lag = max(settings.rc_lag, 2)
    if n < lag:
        deviation = 0
    else:
        seen = n - lag + 1
        budget = settings.budget_bg if bg_refresh else settings.budget_p
        target = min(budget // (settings.width * settings.height), COUNT_MAX)
        spent = sum(min(count, COUNT_MAX) for count in counts[:seen])
        deviation = spent - seen * target
    dq = max(-63, min(63, deviation >> settings.rc_shift))
    return min(min(max(settings.qp_base + dq, settings.qp_min), settings.qp_max), 51)


# search
@dataclass(frozen=True)
class SearchRange:
    vx_first: int
    vy_first: int
    groups: int
    rows: int

    @property
    def columns(self):
        return 16 * self.groups

    def candidate_order(self):
        """(vy index, vx index) arrays in candidate order: passes by vy, then group, then column."""
        order = [(row, 16 * group + column)
                 for row in range(self.rows)
                 for group in range(self.groups)
                 for column in range(16)]
        return np.array([o[0] for o in order]), np.array([o[1] for o in order])


BACKGROUND_RANGE = SearchRange(vx_first=-8, vy_first=-4, groups=1, rows=8)
PREVIOUS_RANGE = SearchRange(vx_first=-24, vy_first=-16, groups=3, rows=32)
CANDIDATE_ORDER = {r: r.candidate_order() for r in (BACKGROUND_RANGE, PREVIOUS_RANGE)}


@dataclass
class Best:
    cost: int
    vector: tuple
    sad: int
    distance: int = 0


@dataclass
class SearchResult:
    search_range: SearchRange
    best16: Best
    best8: list
    cost8: int
    part8x8: bool
    sad16: np.ndarray
    sad8: Optional[np.ndarray] = None

    @property
    def cost(self):
        return self.cost8 if self.part8x8 else self.best16.cost

    def sad_at(self, vector):
        y, x = vector[1] - self.search_range.vy_first, vector[0] - self.search_range.vx_first
        assert 0 <= y < self.search_range.rows and 0 <= x < self.search_range.columns
        return int(self.sad16[y, x])


def _track_best(search_range, sad, vector_cost, distance, tie_break):
    # np.argmin keeps the first minimum, which is what strict-less-than tracking
    # in candidate order gives. With the tie-break the distance joins the cost
    # as its low bits.
    cost = np.minimum(sad + vector_cost, COST_MAX)
    key = cost * DISTANCE_LIMIT + distance if tie_break else cost
    order_y, order_x = CANDIDATE_ORDER[search_range]
    index = int(np.argmin(key[order_y, order_x]))
    y, x = int(order_y[index]), int(order_x[index])
    return Best(int(cost[y, x]), (x + search_range.vx_first, y + search_range.vy_first), int(sad[y, x]),
                int(distance[y, x]))


def vector_costs(search_range, pred, lam):
    """Vector cost and distance to the predictor of every candidate, indexed (vy, vx)."""
    vx = np.arange(search_range.columns) + search_range.vx_first
    vy = np.arange(search_range.rows) + search_range.vy_first
    bits_x = np.array([code_length(int(d)) for d in vx - pred[0]])
    bits_y = np.array([code_length(int(d)) for d in vy - pred[1]])
    distance = np.abs(vy - pred[1])[:, None] + np.abs(vx - pred[0])[None, :]
    assert distance.max() < DISTANCE_LIMIT
    return lam * (bits_y[:, None] + bits_x[None, :]), distance


def track(search_range, sad8, pred, lam, tie_break=False):
    """Bests of one search from its partition SADs, indexed (vy, vx, partition)."""
    vector_cost, distance = vector_costs(search_range, pred, lam)
    sad16 = sad8.sum(axis=2)
    best16 = _track_best(search_range, sad16, vector_cost, distance, tie_break)
    best8 = [_track_best(search_range, sad8[:, :, k], vector_cost, distance, tie_break) for k in range(4)]
    cost8 = min(sum(b.cost for b in best8), COST_MAX)
    return SearchResult(search_range, best16, best8, cost8, cost8 < best16.cost, sad16, sad8)


def search(cur_mb, padded_ref, mb_x, mb_y, search_range, pred, lam, tie_break=False):
    rows, columns = search_range.rows, search_range.columns
    top = PAD_Y + MB_SIZE * mb_y + search_range.vy_first
    left = PAD_X + MB_SIZE * mb_x + search_range.vx_first
    area = padded_ref[top:top + rows + 15, left:left + columns + 15].astype(np.int32)

    blocks = sliding_window_view(area, (MB_SIZE, MB_SIZE))
    difference = np.abs(blocks - cur_mb.astype(np.int32))
    sad8 = difference.reshape(rows, columns, 2, 8, 2, 8).sum(axis=(3, 5)).reshape(rows, columns, 4)
    return track(search_range, sad8, pred, lam, tie_break)


def decide(prev, bg, skip_sad, intra_cost, skip_mult, lam, bg_skip_threshold=0):
    if skip_sad < skip_mult * lam:
        return SKIP
    if bg_skip_threshold > 0 and bg.sad_at((0, 0)) < bg_skip_threshold:
        return BACKGROUND_SKIP
    mode, cost = PREVIOUS, prev.cost
    if bg.cost < cost:
        mode, cost = BACKGROUND, bg.cost
    if intra_cost < cost:
        mode = INTRA
    return mode


# results
def _s8(value):
    return value & 0xFF


def _from_s8(value):
    return value - 256 if value & 0x80 else value


@dataclass
class MBResult:
    mb_x: int
    mb_y: int
    frame_start: bool
    bg_refresh: bool
    qp: int
    lam: int
    mode: int
    part8x8: bool
    cost: int
    vector: tuple
    pred: tuple
    sad: int
    part_vectors: tuple
    cost_prev: int
    cost_bg: int
    cost_intra: int
    bg_skip: bool = False

    def beats(self):
        beat0 = (self.mode | int(self.part8x8) << 2 | self.qp << 3 | self.mb_x << 9 | self.mb_y << 17
                 | int(self.frame_start) << 25 | int(self.bg_refresh) << 26 | self.cost << 27
                 | self.lam << 45 | int(self.bg_skip) << BG_SKIP_BIT)
        beat1 = (_s8(self.vector[0]) | _s8(self.vector[1]) << 8 | _s8(self.pred[0]) << 16
                 | _s8(self.pred[1]) << 24 | self.sad << 32)
        beat2 = 0
        for k, (vx, vy) in enumerate(self.part_vectors):
            beat2 |= _s8(vx) << 16 * k | _s8(vy) << 16 * k + 8
        beat3 = self.cost_prev | self.cost_bg << 18 | self.cost_intra << 36
        return [beat0, beat1, beat2, beat3]

    @classmethod
    def from_beats(cls, beats):
        beat0, beat1, beat2, beat3 = beats
        return cls(
            mb_x=beat0 >> 9 & 0xFF,
            mb_y=beat0 >> 17 & 0xFF,
            frame_start=bool(beat0 >> 25 & 1),
            bg_refresh=bool(beat0 >> 26 & 1),
            qp=beat0 >> 3 & 0x3F,
            lam=beat0 >> 45 & 0x7F,
            mode=beat0 & 3,
            part8x8=bool(beat0 >> 2 & 1),
            cost=beat0 >> 27 & COST_MAX,
            vector=(_from_s8(beat1 & 0xFF), _from_s8(beat1 >> 8 & 0xFF)),
            pred=(_from_s8(beat1 >> 16 & 0xFF), _from_s8(beat1 >> 24 & 0xFF)),
            sad=beat1 >> 32 & 0xFFFF,
            part_vectors=tuple((_from_s8(beat2 >> 16 * k & 0xFF), _from_s8(beat2 >> 16 * k + 8 & 0xFF))
                               for k in range(4)),
            cost_prev=beat3 & COST_MAX,
            cost_bg=beat3 >> 18 & COST_MAX,
            cost_intra=beat3 >> 36 & COST_MAX,
            bg_skip=bool(beat0 >> BG_SKIP_BIT & 1),
        )

    def describe(self):
        vectors = " ".join(f"({vx},{vy})" for vx, vy in self.part_vectors)
        mode = MODE_NAMES[self.mode] + (" skip" if self.bg_skip else "")
        return (f"MB ({self.mb_x},{self.mb_y}) {mode} part8x8={int(self.part8x8)} "
                f"qp={self.qp} lambda={self.lam} cost={self.cost:#x}\n"
                f"  vector=({self.vector[0]},{self.vector[1]}) pred=({self.pred[0]},{self.pred[1]}) "
                f"sad={self.sad}\n"
                f"  partitions {vectors}\n"
                f"  cost_prev={self.cost_prev:#x} cost_bg={self.cost_bg:#x} cost_intra={self.cost_intra:#x}"
                f"{'  frame_start' if self.frame_start else ''}{'  bg_refresh' if self.bg_refresh else ''}")


# frames
IntraSource = Union[Sequence[int], Callable]


@dataclass
class Frame:
    settings: Settings
    cur: np.ndarray
    ref_p: Optional[np.ndarray]
    ref_b: Optional[np.ndarray]
    intra: IntraSource
    bg_refresh: bool = False


@dataclass
class FrameOutcome:
    results: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    searches: list = field(default_factory=list)
    zsad_p: int = 0
    zsad_b: int = 0


def pad_reference(image):
    return np.pad(image, ((PAD_Y, PAD_Y), (PAD_X, PAD_X)), mode="edge")


def block_vectors(result):
    """Vectors that an MB leaves to its neighbours' predictor, one for each 8x8 block."""
    if result.bg_refresh or result.mode in (BACKGROUND, INTRA):
        return ((0, 0),) * 4
    if result.mode == SKIP:
        return (result.pred,) * 4
    if result.part8x8:
        return tuple(result.part_vectors)
    return (result.vector,) * 4


def predicted_vector(blocks, mb_x, mb_y, width):
    """Median of the left MB's block 1 and block 2 of the MBs above and above right."""
    def block(x, y, k):
        return blocks.get((x, y), ((0, 0),) * 4)[k] if 0 <= x < width and y >= 0 else (0, 0)

    a, b, c = block(mb_x - 1, mb_y, 1), block(mb_x, mb_y - 1, 2), block(mb_x + 1, mb_y - 1, 2)
    return (median3(a[0], b[0], c[0]), median3(a[1], b[1], c[1]))


def run_frame(frame, coder, revision=BASE):
    """Runs one frame; coder(n, result) returns the bit count of MB n."""
    settings = frame.settings
    width, height = settings.width, settings.height
    assert frame.cur.shape == (MB_SIZE * height, MB_SIZE * width)
    if not frame.bg_refresh:
        padded_p = pad_reference(frame.ref_p)
        padded_b = pad_reference(frame.ref_b)
    outcome = FrameOutcome()
    blocks = {}

    for n in range(width * height):
        mb_x, mb_y = n % width, n // width
        qp = rate_qp(settings, n, outcome.counts, frame.bg_refresh)
        lam = LAMBDA_TABLE[qp]
        common = dict(mb_x=mb_x, mb_y=mb_y, frame_start=n == 0, bg_refresh=frame.bg_refresh, qp=qp, lam=lam)

        if frame.bg_refresh:
            intra = _intra_cost(frame.intra, n, None, None, None)
            result = MBResult(**common, mode=INTRA, part8x8=False, cost=intra, vector=(0, 0), pred=(0, 0),
                              sad=0, part_vectors=((0, 0),) * 4, cost_prev=COST_MAX, cost_bg=COST_MAX,
                              cost_intra=intra)
            outcome.searches.append(None)
        else:
            cur_mb = frame.cur[MB_SIZE * mb_y:MB_SIZE * (mb_y + 1), MB_SIZE * mb_x:MB_SIZE * (mb_x + 1)]
            pred = predicted_vector(blocks, mb_x, mb_y, width)
            bg = search(cur_mb, padded_b, mb_x, mb_y, BACKGROUND_RANGE, (0, 0), lam, revision.tie_break)
            prev = search(cur_mb, padded_p, mb_x, mb_y, PREVIOUS_RANGE, pred, lam, revision.tie_break)
            skip_sad = prev.sad_at(pred)
            intra = _intra_cost(frame.intra, n, prev, bg, pred)
            bg_skip_threshold = settings.bg_skip_threshold if revision.background_skip else 0
            mode = decide(prev, bg, skip_sad, intra, settings.skip_mult, lam, bg_skip_threshold)
            result = _mode_result(common, mode, prev, bg, pred, skip_sad, intra)
            outcome.searches.append((prev, bg))
            outcome.zsad_p = min(outcome.zsad_p + prev.sad_at((0, 0)), SUM_MAX)
            outcome.zsad_b = min(outcome.zsad_b + bg.sad_at((0, 0)), SUM_MAX)

        blocks[(mb_x, mb_y)] = block_vectors(result)
        outcome.results.append(result)
        outcome.counts.append(coder(n, result))
    return outcome


def _intra_cost(source, n, prev, bg, pred):
    cost = source(n, prev, bg, pred) if callable(source) else source[n]
    assert 0 <= cost <= COST_MAX
    return cost


def _mode_result(common, mode, prev, bg, pred, skip_sad, intra):
    costs = dict(cost_prev=prev.cost, cost_bg=bg.cost, cost_intra=intra)
    if mode in (PREVIOUS, BACKGROUND):
        chosen = prev if mode == PREVIOUS else bg
        return MBResult(**common, **costs, mode=mode, part8x8=chosen.part8x8, cost=chosen.cost,
                        vector=chosen.best16.vector, pred=pred, sad=chosen.best16.sad,
                        part_vectors=tuple(b.vector for b in chosen.best8))
    if mode == BACKGROUND_SKIP:
        zero_sad = bg.sad_at((0, 0))
        return MBResult(**common, **costs, mode=BACKGROUND, part8x8=False, cost=zero_sad, vector=(0, 0),
                        pred=pred, sad=zero_sad, part_vectors=((0, 0),) * 4, bg_skip=True)
    if mode == SKIP:
        return MBResult(**common, **costs, mode=SKIP, part8x8=False, cost=skip_sad, vector=pred, pred=pred,
                        sad=skip_sad, part_vectors=(pred,) * 4)
    return MBResult(**common, **costs, mode=INTRA, part8x8=False, cost=intra, vector=(0, 0), pred=pred,
                    sad=0, part_vectors=((0, 0),) * 4)


# scene statistics
def frame_statistics(outcomes):
    """(FRAME_COUNT, ZSAD_P, ZSAD_B) after each frame, counting from a core reset."""
    return [((index + 1) & 0xFFFF, o.zsad_p, o.zsad_b) for index, o in enumerate(outcomes)]


# fetch stream
def fetch_order(width, height):
    """(window, MB row, stripe) of every stripe of one frame in stream order."""
    order = [("B", 0, 0), ("P", 0, 0)]
    for my in range(height):
        order += [("B", my, s) for s in (1, 2, 3)] + [("P", my, s) for s in (1, 2, 3)]
        for mx in range(width):
            if mx < width - 1:
                order += [("B", my, mx + 4), ("P", my, mx + 4)]
            elif my < height - 1:
                order += [("B", my + 1, 0), ("P", my + 1, 0)]
    return order


def stripe_pixels(padded_ref, mb_y, stripe):
    top = PAD_Y + MB_SIZE * mb_y - 16
    left = PAD_X + MB_SIZE * stripe - 24
    return padded_ref[top:top + 48, left:left + MB_SIZE]


def fetch_beats(frame):
    """(fetch_first, fetch_data) of every fetch beat of a frame; none for a refresh frame."""
    if frame.bg_refresh:
        return []
    padded = {"P": pad_reference(frame.ref_p), "B": pad_reference(frame.ref_b)}
    beats = []
    for window, mb_y, stripe in fetch_order(frame.settings.width, frame.settings.height):
        for row in stripe_pixels(padded[window], mb_y, stripe):
            beats.append((not beats, pixels_word(row)))
    return beats


def pixels_word(pixels):
    return int.from_bytes(np.asarray(pixels, dtype=np.uint8).tobytes(), "little")
