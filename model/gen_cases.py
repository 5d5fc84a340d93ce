#!/usr/bin/env python3
"""Writes the testbench cases of Moonrise-ME from the reference model."""

import argparse
import collections
import os
import sys
from dataclasses import dataclass, field
from typing import Callable

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import moonrise_model as model  # noqa: E402
from moonrise_model import (  # noqa: E402
    BACKGROUND, COST_MAX, INTRA, MB_SIZE, MODE_NAMES, PREVIOUS, SKIP,
    REG_BUDGET_BG, REG_BUDGET_P, REG_COMMIT, REG_FRAME_SIZE, REG_QP_CTRL, REG_RC_LAG, REG_SKIP_MULT,
    Frame, MBResult, Settings,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")
CYCLES_PER_MB = 1700
CYCLE_LIMIT = 60000


@dataclass
class Case:
    frames: list
    writes: list
    coder: Callable
    seed: int
    expected: list = field(default_factory=list)
    conditions: list = field(default_factory=list)
    first_number: int = 0
    revision: str = "base"


# register writes
def all_settings(settings):
    return list(settings.registers().items())


def qp_ctrl(qp_base, qp_min, qp_max, rc_shift):
    return qp_base | qp_min << 8 | qp_max << 16 | rc_shift << 24


def frame_size(width, height):
    return (width - 1) | (height - 1) << 8


def settings_per_frame(writes, revision=model.BASE):
    registers = model.default_registers()
    result = []
    for frame_writes in writes:
        for address, value in frame_writes:
            model.write_register(registers, address, value, revision)
        result.append(Settings.from_registers(registers))
    return result


# synthetic pictures
def clip8(values):
    return np.clip(np.rint(values), 0, 255).astype(np.uint8)


class Scene:
    """Textured background with moving textured objects, noise and one-frame flashes."""

    def __init__(self, seed, width, height, objects=3, flashes=(), speed=(14, 9)):
        rng = np.random.default_rng(seed)
        self.seed = seed
        self.width, self.height = width, height
        yy, xx = np.mgrid[0:height, 0:width]
        smooth = 120 + 50 * np.sin(xx / 9.0 + rng.uniform(0, 6)) * np.cos(yy / 7.0 + rng.uniform(0, 6))
        self.background = clip8(smooth + 18 * np.sin((xx + 2 * yy) / 3.0) + rng.normal(0, 12, (height, width)))

        self.objects = []
        for _ in range(objects):
            h, w = (int(v) for v in rng.integers(14, 34, 2))
            oy, ox = np.mgrid[0:h, 0:w]
            texture = clip8(rng.integers(40, 215) + 35 * np.sign(np.sin(ox / rng.uniform(1.5, 4)))
                            + rng.normal(0, 22, (h, w)))
            position = (int(rng.integers(-8, width)), int(rng.integers(-8, height)))
            velocity = (int(rng.integers(-speed[0], speed[0] + 1)), int(rng.integers(-speed[1], speed[1] + 1)))
            self.objects.append((texture, position, velocity))

        levels = rng.choice([0, 0, 1, 1, 2, 3], size=(height // MB_SIZE + 1, width // MB_SIZE + 1))
        self.noise_level = np.kron(levels, np.ones((MB_SIZE, MB_SIZE), dtype=int))[:height, :width]
        self.flashes = list(flashes)

    def render(self, t):
        image = self.background.astype(np.int32)
        for texture, (x0, y0), (vx, vy) in self.objects:
            _paste(image, texture, x0 + vx * t, y0 + vy * t)
        for when, x0, y0, w, h, level in self.flashes:
            if when == t:
                oy, ox = np.mgrid[0:h, 0:w]
                _paste(image, level + ox // 2 + oy // 3, x0, y0)
        rng = np.random.default_rng([self.seed, t + 1000])
        noise = rng.integers(-3, 4, image.shape)
        return clip8(image + np.clip(noise, -self.noise_level, self.noise_level))

    def coded_background(self):
        rng = np.random.default_rng([self.seed, 999])
        return clip8(self.background.astype(np.int32) + rng.integers(-1, 2, self.background.shape))


def _paste(image, patch, x0, y0):
    h, w = patch.shape
    top, left = max(y0, 0), max(x0, 0)
    bottom, right = min(y0 + h, image.shape[0]), min(x0 + w, image.shape[1])
    if top < bottom and left < right:
        image[top:bottom, left:right] = patch[top - y0:bottom - y0, left - x0:right - x0]


def intra_estimate(cur, rng):
    """Upstream intra cost stand-in: deviation from 4x4 block means, plus an offset."""
    height, width = cur.shape[0] // MB_SIZE, cur.shape[1] // MB_SIZE
    blocks = cur.astype(np.int32).reshape(height, MB_SIZE, width, MB_SIZE)
    costs = []
    for my in range(height):
        for mx in range(width):
            mb = blocks[my, :, mx, :].reshape(4, 4, 4, 4).transpose(0, 2, 1, 3).reshape(16, 16)
            activity = int(np.abs(mb - mb.mean(axis=1, keepdims=True).astype(np.int32)).sum())
            costs.append(min(activity + 40 + int(rng.integers(0, 64)), COST_MAX))
    return costs


def natural_coder(seed):
    rng = np.random.default_rng(seed)

    def coder(frame_index, n, result):
        if result.mode == SKIP or result.bg_skip:
            return int(rng.integers(1, 4))
        return int(20 + (result.cost * 32 >> (result.qp // 4 + 2)) + rng.integers(0, 40))

    return coder


def listed_coder(counts):
    return lambda frame_index, n, result: counts[frame_index][n]


def scene_case(seed, writes, refresh=(), flashes=(), objects=3, speed=(14, 9), first_number=0):
    settings = settings_per_frame(writes)
    width = MB_SIZE * max(s.width for s in settings)
    height = MB_SIZE * max(s.height for s in settings)
    scene = Scene(seed, width, height, objects, flashes, speed)
    rng = np.random.default_rng(seed + 100)
    background = scene.coded_background()
    frames = []
    for index, s in enumerate(settings):
        h, w = MB_SIZE * s.height, MB_SIZE * s.width
        cur = scene.render(index)[:h, :w]
        if index in refresh:
            frames.append(Frame(s, cur, None, None, intra_estimate(cur, rng), bg_refresh=True))
            background = scene.render(index)
        else:
            frames.append(Frame(s, cur, scene.render(index - 1)[:h, :w], background[:h, :w],
                                intra_estimate(cur, rng)))
    return Case(frames, writes, natural_coder(seed + 200), seed, first_number=first_number)


# predictor coverage
def whole_mb_vector(result):
    if result.bg_refresh or result.mode in (BACKGROUND, INTRA):
        return (0, 0)
    return result.vector


def partition_predictions(frames, outcomes):
    """MBs whose predictor differs from the median of whole-MB vectors, so that neighbour blocks matter."""
    found = []
    for index, (frame, outcome) in enumerate(zip(frames, outcomes)):
        if frame.bg_refresh:
            continue
        whole = {(r.mb_x, r.mb_y): (whole_mb_vector(r),) * 4 for r in outcome.results}
        for n, result in enumerate(outcome.results):
            if model.predicted_vector(whole, result.mb_x, result.mb_y, frame.settings.width) != result.pred:
                found.append((index, n))
    return found


def with_partition_predictions(case):
    def partition_neighbours(outcomes):
        return len(partition_predictions(case.frames, outcomes)) > 0

    case.conditions.append(partition_neighbours)
    return case


# cases
def case_workload():
    first = Settings(width=4, height=2, qp_base=26, qp_min=10, qp_max=45, rc_shift=5, rc_lag=3,
                     budget_p=8 * 260, budget_bg=0x200000, skip_mult=16)
    writes = [all_settings(first), [(REG_SKIP_MULT, 20)]]
    return with_partition_predictions(
        scene_case(11, writes, flashes=[(0, 40, 2, 16, 14, 60), (1, 8, 18, 22, 12, 200)]))


def case_stalls():
    first = Settings(width=2, height=2, qp_base=24, qp_min=8, qp_max=40, rc_shift=4, rc_lag=3,
                     budget_p=4 * 300, budget_bg=0x40000, skip_mult=16)
    writes = [all_settings(first), []]
    return scene_case(12, writes, flashes=[(1, 0, 16, 16, 16, 30)], first_number=6)


RESET_SETTINGS = Settings(width=3, height=2, qp_base=27, qp_min=10, qp_max=48, rc_shift=5, rc_lag=4,
                          budget_p=6 * 250, budget_bg=0x10000, skip_mult=18)


def case_reset_a():
    return scene_case(13, [all_settings(RESET_SETTINGS)], flashes=[(0, 16, 16, 16, 16, 80)], first_number=3)


def case_reset_b():
    return scene_case(14, [all_settings(RESET_SETTINGS), []], flashes=[(1, 32, 0, 16, 16, 220)], first_number=4)


def case_commit():
    first = Settings(width=4, height=2, qp_base=30, qp_min=12, qp_max=40, rc_shift=6, rc_lag=0,
                     budget_p=8 * 600, budget_bg=0x200000, skip_mult=24)
    writes = [
        all_settings(first),
        [
            (REG_QP_CTRL, qp_ctrl(50, 50, 50, 0)),
            (REG_COMMIT, 0),
            (REG_QP_CTRL, qp_ctrl(20, 40, 30, 2) | 0xC0C0C0C0),
            (REG_RC_LAG, 0xFFFFFFF5),
            (REG_SKIP_MULT, 0x00000108),
            (0x07, 0xDEADBEEF),
            (REG_BUDGET_P, 8 * 300),
        ],
        [
            (REG_QP_CTRL, qp_ctrl(45, 4, 51, 0)),
            (REG_RC_LAG, 3),
            (REG_BUDGET_P, 0xFFFFFFFF),
            (REG_BUDGET_BG, 0x1234),
            (REG_SKIP_MULT, 40),
        ],
    ]
    return with_partition_predictions(
        scene_case(15, writes, flashes=[(1, 20, 4, 16, 16, 40), (2, 48, 16, 16, 16, 190)], first_number=9))


def case_widths():
    first = Settings(width=1, height=2, qp_base=25, qp_min=10, qp_max=45, rc_shift=5, rc_lag=2,
                     budget_p=2 * 300, budget_bg=0x10000, skip_mult=16)
    writes = [
        all_settings(first),
        [(REG_FRAME_SIZE, frame_size(2, 2)), (REG_BUDGET_P, 4 * 300), (REG_QP_CTRL, qp_ctrl(29, 10, 45, 5))],
        [(REG_FRAME_SIZE, frame_size(3, 2)), (REG_BUDGET_P, 6 * 300), (REG_SKIP_MULT, 30)],
        [(REG_FRAME_SIZE, frame_size(4, 2)), (REG_BUDGET_P, 8 * 300), (REG_RC_LAG, 3)],
        [(REG_FRAME_SIZE, frame_size(5, 2)), (REG_BUDGET_P, 10 * 300), (REG_QP_CTRL, qp_ctrl(22, 10, 45, 4))],
    ]
    return scene_case(16, writes, flashes=[(2, 16, 0, 16, 16, 50), (4, 56, 16, 20, 16, 210)])


def case_refresh():
    first = Settings(width=3, height=2, qp_base=26, qp_min=10, qp_max=45, rc_shift=5, rc_lag=2,
                     budget_p=6 * 300, budget_bg=6 * 1500, skip_mult=16)
    writes = [all_settings(first), [(REG_QP_CTRL, qp_ctrl(22, 10, 45, 6))], [(REG_SKIP_MULT, 12)]]
    return with_partition_predictions(
        scene_case(17, writes, refresh=(1,), flashes=[(2, 0, 16, 16, 16, 70)], first_number=5))


def case_rate():
    rng = np.random.default_rng(19)
    writes = [
        all_settings(Settings(width=3, height=2, qp_base=30, qp_min=5, qp_max=51, rc_shift=0, rc_lag=2,
                              budget_p=6 * 1000, budget_bg=0x200000, skip_mult=16)),
        [(REG_FRAME_SIZE, frame_size(6, 3)), (REG_QP_CTRL, qp_ctrl(33, 5, 51, 31)), (REG_RC_LAG, 15),
         (REG_BUDGET_P, 18 * 500)],
        [(REG_FRAME_SIZE, frame_size(3, 2)), (REG_QP_CTRL, qp_ctrl(20, 5, 51, 1)), (REG_RC_LAG, 1),
         (REG_BUDGET_P, 0x00100000), (REG_BUDGET_BG, 0)],
        [(REG_FRAME_SIZE, frame_size(2, 2)), (REG_QP_CTRL, qp_ctrl(24, 5, 51, 0)), (REG_RC_LAG, 0),
         (REG_BUDGET_P, 0), (REG_BUDGET_BG, 0x00100000)],
    ]
    counts = [
        [1010, 985, 0x01000005, 1000, 0xFFFFFFFF, 990],
        [600] + [int(c) for c in rng.integers(100, 300, 17)],
        [int(c) for c in rng.integers(0, 20, 6)],
        [3, 7, 1, 2],
    ]
    case = scene_case(18, writes, refresh=(2,), flashes=[(1, 40, 20, 16, 16, 60)], first_number=12)
    case.coder = listed_coder(counts)
    return case


def case_extremes():
    rng = np.random.default_rng(20)
    width, height = 4, 2
    shape = (MB_SIZE * height, MB_SIZE * width)
    writes = [
        all_settings(Settings(width=width, height=height, qp_base=63, qp_min=0, qp_max=63, rc_shift=31,
                              rc_lag=2, budget_p=0x1000, budget_bg=0x200000, skip_mult=0)),
        [(REG_QP_CTRL, qp_ctrl(0, 0, 51, 31))],
        [(REG_QP_CTRL, qp_ctrl(20, 20, 20, 31)), (REG_SKIP_MULT, 10)],
        [(REG_FRAME_SIZE, frame_size(2, 1))],
    ]
    settings = settings_per_frame(writes)

    def texture():
        return clip8(rng.normal(128, 110, shape))

    def place(cur, ref, n, vector, quadrant=None):
        mx, my = n % width, n // width
        padded = model.pad_reference(ref)
        top, left = model.PAD_Y + MB_SIZE * my + vector[1], model.PAD_X + MB_SIZE * mx + vector[0]
        block = padded[top:top + MB_SIZE, left:left + MB_SIZE]
        rows, columns = slice(MB_SIZE * my, MB_SIZE * (my + 1)), slice(MB_SIZE * mx, MB_SIZE * (mx + 1))
        if quadrant is None:
            cur[rows, columns] = block
        else:
            qy, qx = divmod(quadrant, 2)
            cur[rows, columns][8 * qy:8 * qy + 8, 8 * qx:8 * qx + 8] = block[8 * qy:8 * qy + 8, 8 * qx:8 * qx + 8]

    expected = []
    frames = []

    # QP 51, vectors at the corners of both ranges
    ref_p, ref_b = texture(), texture()
    cur = texture()
    corners = [("P", (23, 15)), ("B", (7, 3)), ("P", (-24, 15)), ("B", (-8, 3)),
               ("P", (23, -16)), ("B", (7, -4)), ("P", (-24, -16)), ("B", (-8, -4))]
    for n, (window, vector) in enumerate(corners):
        place(cur, ref_p if window == "P" else ref_b, n, vector)
        expected.append((0, n, PREVIOUS if window == "P" else BACKGROUND, vector, False))
    frames.append(Frame(settings[0], cur, ref_p, ref_b, [COST_MAX] * 8))

    # QP 0, both references equal, intra equal to the winner
    ref = texture()
    cur = texture()
    tie_vectors = [(3, 2), (4, 1), (-5, -3), (0, 0), (0, 0), (7, 3), (-8, -4), (-20, -12)]
    for n, vector in enumerate(tie_vectors):
        place(cur, ref, n, vector)
        expected.append((1, n, BACKGROUND if n == 4 else PREVIOUS, vector, False))
    frames.append(Frame(settings[1], cur, ref, ref.copy(),
                        lambda n, prev, bg, pred: min(prev.cost, bg.cost)))

    # skip threshold, intra 0 and 3FFFF, tie of two candidates, 8x8 partitions
    ref_p, ref_b = texture(), texture()
    pattern = rng.integers(0, 256, (MB_SIZE, 8))
    for y in range(16, 32):
        for x in range(12, 36):
            ref_p[y, x] = ref_b[y, x] = pattern[y - 16, x % 8]
    cur = texture()
    for n, changed in ((0, 19), (1, 20)):
        place(cur, ref_p, n, (0, 0))
        mb = cur[0:16, 16 * n:16 * n + 16]
        for index in rng.choice(256, changed, replace=False):
            y, x = divmod(int(index), 16)
            mb[y, x] = mb[y, x] + 1 if mb[y, x] < 255 else 254
    cur[0:16, 32:48] = 255
    place(cur, ref_p, 3, (0, 0))
    for quadrant, vector in enumerate([(3, -12), (-5, -10), (6, -16), (-2, -16)]):
        place(cur, ref_p, 4, vector, quadrant)
    for y in range(16, 32):
        for x in range(16, 32):
            cur[y, x] = pattern[y - 16, (x + 4) % 8]
    for quadrant, vector in enumerate([(5, -4), (-3, -2), (7, 1), (-4, 3)]):
        place(cur, ref_b, 6, vector, quadrant)
    place(cur, ref_b, 7, (-6, 2))
    intra_rule = {1: lambda prev, bg: prev.cost, 2: lambda prev, bg: 0, 3: lambda prev, bg: 0,
                  7: lambda prev, bg: bg.cost}
    frames.append(Frame(settings[2], cur, ref_p, ref_b,
                        lambda n, prev, bg, pred: intra_rule.get(n, lambda p, b: COST_MAX)(prev, bg)))
    expected += [(2, 0, SKIP, (0, 0), False), (2, 1, PREVIOUS, (0, 0), False), (2, 2, INTRA, (0, 0), False),
                 (2, 3, SKIP, (0, 0), False), (2, 4, PREVIOUS, None, True), (2, 5, PREVIOUS, (-4, 0), False),
                 (2, 6, BACKGROUND, None, True), (2, 7, BACKGROUND, (-6, 2), False)]

    # white MBs against near-black references, so that both stored costs use their top bits in both result entries
    small = (MB_SIZE, 2 * MB_SIZE)
    frames.append(Frame(settings[3], np.full(small, 255, dtype=np.uint8), np.zeros(small, dtype=np.uint8),
                        np.full(small, 8, dtype=np.uint8), [COST_MAX] * 2))
    expected += [(3, 0, BACKGROUND, (0, 0), False), (3, 1, BACKGROUND, (0, 0), False)]

    # the ties and thresholds this case exists for
    def pixel_extremes(outcomes):
        pixels = np.concatenate([f.cur.ravel() for f in frames])
        return pixels.min() == 0 and pixels.max() == 255

    def three_way_tie(outcomes):
        r = outcomes[1].results[0]
        return r.cost_prev == r.cost_bg == r.cost_intra

    def background_intra_tie(outcomes):
        return all(outcomes[f].results[n].cost_bg == outcomes[f].results[n].cost_intra
                   < outcomes[f].results[n].cost_prev for f, n in ((1, 4), (2, 7)))

    def skip_threshold(outcomes):
        below, at = outcomes[2].results[0], outcomes[2].results[1]
        return (below.sad == 19 and outcomes[2].searches[1][0].sad_at(at.pred) == 20 == 10 * at.lam
                and at.cost_prev == at.cost_intra)

    def large_costs(outcomes):
        results = outcomes[3].results
        return len(results) == 2 and all(min(r.cost_prev, r.cost_bg) >= 1 << 15 for r in results)

    def candidate_tie(outcomes):
        prev, bg = outcomes[2].searches[5]
        r = outcomes[2].results[5]
        return (r.pred == (0, 0) and prev.sad_at((4, 0)) == prev.sad_at((-4, 0)) == 0
                and bg.sad_at((4, 0)) == 0 and r.cost_prev == r.cost_bg)

    case = Case(frames, writes, natural_coder(21), 20, first_number=8)
    case.expected = expected
    case.conditions = [pixel_extremes, three_way_tie, background_intra_tie, skip_threshold, candidate_tie,
                       large_costs]
    return case


# Frames 0 to 7 are numbered 14, 15, 0 to 5, so the pixel-ahead restart on frame 2
# compares across the wrap. Frame 5 is cut by a reset while its large counts are
# still on their way, frame 6 codes as skip throughout and frame 7 is a refresh
# frame whose settings are committed just before a core reset.
RESTART_SETTINGS = Settings(width=2, height=2, qp_base=30, qp_min=8, qp_max=48, rc_shift=3, rc_lag=2,
                            budget_p=4 * 400, budget_bg=4 * 3000, skip_mult=16)
RESTART_SKIP_COUNTS = [0, 3, 0, 1]


def case_restart():
    writes = [all_settings(RESTART_SETTINGS), [], [], [], [], [], [],
              [(REG_QP_CTRL, qp_ctrl(40, 35, 45, 4)), (REG_BUDGET_BG, 4 * 2500), (REG_SKIP_MULT, 20)]]
    case = scene_case(22, writes, refresh=(7,), flashes=[(2, 16, 0, 16, 16, 90), (4, 0, 16, 16, 16, 170)],
                      first_number=14)
    skip_frame = case.frames[6]
    case.frames[6] = Frame(skip_frame.settings, skip_frame.cur, skip_frame.cur.copy(), skip_frame.ref_b,
                           skip_frame.intra)
    natural = case.coder

    def coder(frame_index, n, result):
        if frame_index == 5:
            return 0x00C00000 + 1000 * n
        if frame_index == 6:
            return RESTART_SKIP_COUNTS[n]
        return natural(frame_index, n, result)

    def numbers_wrap(outcomes):
        return frame_numbers(case)[1:3] == [15, 0]

    def all_skip(outcomes):
        return all(r.mode == SKIP for r in outcomes[6].results)

    def old_counts_visible(outcomes):
        # the QPs of frame 6 change if frame 5's counts are charged to it
        settings = case.frames[6].settings
        wrong = outcomes[5].counts
        return any(model.rate_qp(settings, n, wrong, False) != r.qp for n, r in enumerate(outcomes[6].results))

    def refresh_settings_visible(outcomes):
        qp = outcomes[7].results[0].qp
        others = (Settings(), case.frames[6].settings)
        return all(model.rate_qp(s, 0, [], True) != qp for s in others)

    case.coder = coder
    case.conditions = [numbers_wrap, all_skip, old_counts_visible, refresh_settings_visible]
    return case


# Frames 0 to 2 serve the statistics copy, whose figures must tell them apart.
# Frames 2 and 10 are 8 numbers apart.
def case_statcopy():
    settings = Settings(width=1, height=1, qp_base=26, qp_min=10, qp_max=45, rc_shift=5, rc_lag=2,
                        budget_p=600, budget_bg=0x10000, skip_mult=4)
    case = scene_case(23, [all_settings(settings)] + [[]] * 10, first_number=7)

    def distinct_figures(outcomes):
        sums_p = [o.zsad_p for o in outcomes[:3]]
        sums_b = [o.zsad_b for o in outcomes[:3]]
        return 0 not in sums_p + sums_b and len(set(sums_p)) == len(set(sums_b)) == 3

    case.conditions = [distinct_figures]
    return case


# A refresh frame of more MBs than the queue and the result buffer hold
# together, for a restart in which it arrives before the streams are matched.
# Every MB has its own intra cost, so a header written over a waiting MB shows.
def case_queue_fill():
    settings = Settings(width=4, height=2, qp_base=28, qp_min=10, qp_max=46, rc_shift=4, rc_lag=2,
                        budget_p=8 * 300, budget_bg=8 * 1200, skip_mult=16)
    case = scene_case(25, [all_settings(settings)], refresh=(0,), first_number=3)

    def distinct_intra(outcomes):
        costs = [r.cost_intra for r in outcomes[0].results]
        return len(costs) == 8 and len(set(costs)) == 8

    case.conditions = [distinct_intra]
    return case


# Frames of 3 x 2 MBs for a coder that takes no result while its count waits:
# a refresh and an ordinary frame at rc_lag 4 (the default), an ordinary frame
# at rc_lag 5 whose MB 5 takes its QP from count 0, and both kinds at rc_lag 15.
def case_coder_wait():
    writes = [[(REG_FRAME_SIZE, frame_size(3, 2))], [],
              [(REG_RC_LAG, 5), (REG_QP_CTRL, qp_ctrl(28, 10, 51, 4)), (REG_BUDGET_P, 6 * 300)],
              [(REG_RC_LAG, 15)], []]
    case = scene_case(30, writes, refresh=(0, 3), flashes=[(2, 16, 0, 16, 16, 60)], first_number=1)

    def lags(outcomes):
        return [f.settings.rc_lag for f in case.frames] == [4, 4, 5, 15, 15]

    def count_visible(outcomes):
        settings = case.frames[2].settings
        return model.rate_qp(settings, 5, [0] * 6, False) != outcomes[2].results[5].qp

    case.conditions = [lags, count_visible]
    return case


# Fifteen frames of 2 x 1 MBs at QP 25, which the testbench streams four times
# over with the frame numbers counting on. Frame i + 16 of that stream is case
# frame i + 1, so a frame searched in the references of the frame 16 before it
# must come out different from one searched in its own. A flash in every frame
# keeps the references of neighbouring frames apart.
def case_reset_storm():
    frames = 15
    writes = [[(REG_FRAME_SIZE, frame_size(2, 1)), (REG_QP_CTRL, qp_ctrl(25, 25, 25, 10))]] + [[]] * (frames - 1)
    rng = np.random.default_rng(131)
    flashes = [(t, int(rng.integers(0, 24)), int(rng.integers(0, 8)), 10, 8, int(rng.integers(20, 230)))
               for t in range(-1, frames)]
    case = scene_case(31, writes, flashes=flashes, objects=4, speed=(3, 2))

    def fixed_qp(outcomes):
        return all(r.qp == 25 for o in outcomes for r in o.results)

    def foreign_references(outcomes):
        for index, frame in enumerate(case.frames):
            other = case.frames[index - 1]
            crossed = Frame(frame.settings, frame.cur, other.ref_p, other.ref_b, frame.intra)
            if model.run_frame(crossed, lambda n, result: 0).results == outcomes[index].results:
                return False
        return True

    case.conditions = [fixed_qp, foreign_references]
    return case


# One-MB frames: two at QP 30 (lambda 7), then a refresh frame and an ordinary
# frame at QP 40 (lambda 23), whose set is committed during a core reset.
def case_double_reset():
    writes = [[(REG_FRAME_SIZE, frame_size(1, 1)), (REG_QP_CTRL, qp_ctrl(30, 30, 30, 10))], [],
              [(REG_QP_CTRL, qp_ctrl(40, 40, 40, 10))], []]
    case = scene_case(32, writes, refresh=(2,), first_number=5)

    def sets_apart(outcomes):
        return ([(o.results[0].qp, o.results[0].lam) for o in outcomes]
                == [(30, 7), (30, 7), (40, 23), (40, 23)])

    case.conditions = [sets_apart]
    return case


# One picture coded under two settings sets, so that a run can accept either set
# and nothing else. A mixture that takes one register from the other set or from
# the defaults changes the results, except for BUDGET_BG, which only a refresh
# frame reads. MB 0's skip SAD of 55 lies between the two sets' skip thresholds.
RACE_SETTINGS = (
    Settings(width=4, height=1, qp_base=34, qp_min=30, qp_max=40, rc_shift=4, rc_lag=2,
             budget_p=4 * 300, budget_bg=0x30000, skip_mult=3),
    Settings(width=4, height=1, qp_base=18, qp_min=14, qp_max=24, rc_shift=5, rc_lag=3,
             budget_p=4 * 700, budget_bg=0x8000, skip_mult=40),
)
RACE_COUNTS = [760, 150, 900, 400]
RACE_SKIP_SAD = 55


def race_frame(settings):
    scene = Scene(24, 4 * MB_SIZE, MB_SIZE, objects=2, speed=(10, 6))
    cur, ref_p = scene.render(1), scene.render(0)
    cur[:, :MB_SIZE] = ref_p[:, :MB_SIZE]
    rng = np.random.default_rng(124)
    for index in rng.choice(MB_SIZE * MB_SIZE, RACE_SKIP_SAD, replace=False):
        y, x = divmod(int(index), MB_SIZE)
        cur[y, x] = cur[y, x] + 1 if cur[y, x] < 255 else 254
    intra = intra_estimate(cur, rng)
    return Frame(settings, cur, ref_p, scene.coded_background(), intra)


def race_results(settings, revision=model.BASE):
    return model.run_frame(race_frame(settings), lambda n, result: RACE_COUNTS[n], revision).results


def case_cfg_race():
    frames = [race_frame(s) for s in RACE_SETTINGS]
    writes = [all_settings(s) for s in RACE_SETTINGS]
    case = Case(frames, writes, listed_coder([RACE_COUNTS, RACE_COUNTS]), 24, first_number=11)

    def sets_apart(outcomes):
        first, second = (o.results for o in outcomes)
        default_qp = model.rate_qp(Settings(), 0, [], False)
        return (len({first[0].qp, second[0].qp, default_qp}) == 3
                and outcomes[0].searches[0][0].sad_at((0, 0)) == RACE_SKIP_SAD)

    def mixtures_visible(outcomes):
        whole = [o.results for o in outcomes]
        registers = [s.registers() for s in RACE_SETTINGS]
        defaults = Settings().registers()
        for own, other in ((0, 1), (1, 0)):
            for address in registers[own]:
                if address in (REG_FRAME_SIZE, REG_BUDGET_BG):
                    continue
                for source in (registers[other], defaults):
                    mixed = dict(registers[own])
                    mixed[address] = source[address]
                    if race_results(Settings.from_registers(mixed), model.REVISIONS[case.revision]) in whole:
                        return False
        return True

    case.conditions = [sets_apart, mixtures_visible]
    return case


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "reset_a": case_reset_a,
    "reset_b": case_reset_b,
    "commit": case_commit,
    "widths": case_widths,
    "refresh": case_refresh,
    "extremes": case_extremes,
    "rate": case_rate,
    "restart": case_restart,
    "statcopy": case_statcopy,
    "queue_fill": case_queue_fill,
    "cfg_race": case_cfg_race,
    "coder_wait": case_coder_wait,
    "reset_storm": case_reset_storm,
    "double_reset": case_double_reset,
}


# ECO cases
def periodic_picture(rng, shape, period):
    """Random picture repeating every period = (rows, columns) pixels."""
    pattern = rng.integers(0, 256, period)
    yy, xx = np.mgrid[0:shape[0], 0:shape[1]]
    return pattern[yy % period[0], xx % period[1]].astype(np.uint8)


def copy_block(cur, ref, width, n, vector, quadrants=range(4)):
    """Copies quadrants of MB n of cur from ref displaced by vector, edge padding included."""
    mx, my = n % width, n // width
    padded = model.pad_reference(ref)
    top, left = model.PAD_Y + MB_SIZE * my + vector[1], model.PAD_X + MB_SIZE * mx + vector[0]
    for quadrant in quadrants:
        qy, qx = divmod(quadrant, 2)
        rows = slice(MB_SIZE * my + 8 * qy, MB_SIZE * my + 8 * qy + 8)
        columns = slice(MB_SIZE * mx + 8 * qx, MB_SIZE * mx + 8 * qx + 8)
        cur[rows, columns] = padded[top + 8 * qy:top + 8 * qy + 8, left + 8 * qx:left + 8 * qx + 8]


def shown_searches(outcomes):
    """(reference, search, predictor, lambda) of every search whose bests a result beat carries."""
    for outcome in outcomes:
        for result, searches in zip(outcome.results, outcome.searches):
            if searches is None or result.bg_skip:
                continue
            if result.mode == PREVIOUS:
                yield "previous", searches[0], result.pred, result.lam
            elif result.mode == BACKGROUND:
                yield "background", searches[1], (0, 0), result.lam


def tie_records(outcomes):
    """(reference, best, distance, base pick differs, tie left to candidate order) of every shown best.

    Best 0 is the 16x16 best and 1 to 4 are partitions 0 to 3."""
    records = []
    for reference, found, pred, lam in shown_searches(outcomes):
        base = model.track(found.search_range, found.sad8, pred, lam)
        vector_cost, distance = model.vector_costs(found.search_range, pred, lam)
        sads = [found.sad16] + [found.sad8[:, :, k] for k in range(4)]
        bests = [found.best16] + found.best8
        base_bests = [base.best16] + base.best8
        for index, (sad, best, base_best) in enumerate(zip(sads, bests, base_bests)):
            cost = np.minimum(sad + vector_cost, COST_MAX)
            equal = int(np.count_nonzero((cost == best.cost) & (distance == best.distance)))
            records.append((reference, index, best.distance, best.vector != base_best.vector, equal > 1))
    return records


# The references of frame 0 repeat every 11 columns (and every 9 or 5 rows), so
# nearly every MB finds several candidates of one cost, at distances that differ
# by the period. Frame 1 repeats every 8 columns, which gives ties at equal
# distance.
def case_ties():
    width, height = 4, 2
    shape = (MB_SIZE * height, MB_SIZE * width)
    rng = np.random.default_rng(26)
    writes = [
        all_settings(Settings(width=width, height=height, qp_base=28, qp_min=28, qp_max=28, rc_shift=10,
                              rc_lag=2, budget_p=8 * 400, budget_bg=0x10000, skip_mult=0)),
        [(REG_QP_CTRL, qp_ctrl(20, 20, 20, 10))],
    ]
    settings = settings_per_frame(writes)
    frames = []
    for index, (period_p, period_b) in enumerate((((9, 11), (5, 11)), ((9, 8), (5, 8)))):
        ref_p = periodic_picture(rng, shape, period_p)
        ref_b = periodic_picture(rng, shape, period_b)
        cur = rng.integers(0, 256, shape).astype(np.uint8)
        copy_block(cur, ref_p, width, 1, (4, 0))
        copy_block(cur, ref_b, width, 2, (5, -1))
        copy_block(cur, ref_p, width, 5, (-3, 2))
        for quadrant, vector in enumerate([(5, -1), (4, 1), (-2, 2), (6, -3)]):
            copy_block(cur, ref_b, width, 6, vector, [quadrant])
        frames.append(Frame(settings[index], cur, ref_p, ref_b, [COST_MAX] * (width * height)))
    case = Case(frames, writes, natural_coder(27), 26, first_number=2, revision="tiebreak")

    def distance_decides(outcomes):
        changed = {(reference, index) for reference, index, _, differs, _ in tie_records(outcomes) if differs}
        return all((reference, index) in changed for reference in ("previous", "background") for index in range(5))

    def several_distances(outcomes):
        return len({distance for _, _, distance, differs, _ in tie_records(outcomes) if differs}) >= 4

    def order_decides(outcomes):
        left = {reference for reference, _, _, _, equal in tie_records(outcomes[1:]) if equal}
        return left == {"previous", "background"}

    case.conditions = [distance_decides, several_distances, order_decides]
    return case


def near_copy(block, changes, rng):
    """block with changes pixels moved by one, so that its SAD to block is changes."""
    result = block.copy()
    for index in rng.choice(block.size, changes, replace=False):
        y, x = divmod(int(index), block.shape[1])
        result[y, x] = block[y, x] + 1 if block[y, x] < 255 else 254
    return result


# Background zero-vector SADs of frame 0 against a threshold of 100: MBs 0 to 2
# sit at 99, 100 and 101, MB 3 would be previous, MB 4 is a skip and MB 5 would
# be intra. MB 3's vector reaches MB 7's predictor through MB 6. Frame 1 turns
# the threshold off, frame 2 sets it to its top value, and frame 3 is a refresh
# frame under that value.
BG_SKIP_THRESHOLD = 100
BG_SKIP_SADS = {0: 99, 1: 100, 2: 101, 3: 80, 4: 10, 5: 20}
BG_SKIP_VECTORS = {3: (-5, 3), 4: (0, 0), 6: (-4, -2), 7: (-6, -1)}


def case_bg_skip():
    width, height = 4, 2
    shape = (MB_SIZE * height, MB_SIZE * width)
    rng = np.random.default_rng(28)
    first = Settings(width=width, height=height, qp_base=28, qp_min=28, qp_max=28, rc_shift=10, rc_lag=2,
                     budget_p=8 * 400, budget_bg=8 * 1500, skip_mult=16, bg_skip_threshold=BG_SKIP_THRESHOLD)
    writes = [all_settings(first), [(REG_SKIP_MULT, 16)], [(REG_SKIP_MULT, 0xFFFFFF10)], []]
    settings = settings_per_frame(writes, model.ECO)

    ref_p = clip8(rng.normal(128, 70, shape))
    ref_b = clip8(rng.normal(128, 70, shape))
    cur = clip8(rng.normal(128, 70, shape))
    for n, vector in BG_SKIP_VECTORS.items():
        copy_block(cur, ref_p, width, n, vector)
    for n, changes in BG_SKIP_SADS.items():
        mx, my = n % width, n // width
        rows, columns = slice(MB_SIZE * my, MB_SIZE * (my + 1)), slice(MB_SIZE * mx, MB_SIZE * (mx + 1))
        ref_b[rows, columns] = near_copy(cur[rows, columns], changes, rng)
    intra = [COST_MAX] * 5 + [0] + [COST_MAX] * 2
    frames = [Frame(s, cur, ref_p, ref_b, intra) for s in settings[:3]]
    frames.append(Frame(settings[3], cur, None, None, intra, bg_refresh=True))
    case = Case(frames, writes, natural_coder(29), 28, first_number=13, revision="eco")

    def without_bg_skip(index):
        return model.run_frame(frames[index], lambda n, result: 0, model.TIEBREAK).results

    def zero_sads(outcome):
        return [bg.sad_at((0, 0)) for _, bg in outcome.searches]

    def threshold_edges(outcomes):
        results = outcomes[0].results
        return (zero_sads(outcomes[0])[:3] == [99, 100, 101]
                and [r.bg_skip for r in results[:3]] == [True, False, False]
                and results[1].mode == results[2].mode == BACKGROUND)

    def precedence(outcomes):
        plain = without_bg_skip(0)
        results = outcomes[0].results
        return (plain[3].mode == PREVIOUS and results[3].bg_skip
                and results[4].mode == SKIP and zero_sads(outcomes[0])[4] < BG_SKIP_THRESHOLD
                and plain[5].mode == INTRA and results[5].bg_skip)

    def neighbour_vector(outcomes):
        return without_bg_skip(0)[7].pred != outcomes[0].results[7].pred

    def threshold_off(outcomes):
        return outcomes[1].results == without_bg_skip(1)

    def threshold_top(outcomes):
        return [r.bg_skip for r in outcomes[2].results] == [n != 4 for n in range(8)]

    def refresh_intra(outcomes):
        return all(r.mode == INTRA and not r.bg_skip for r in outcomes[3].results)

    case.conditions = [threshold_edges, precedence, neighbour_vector, threshold_off, threshold_top,
                       refresh_intra]
    return case


REVISION_CASES = {
    "tiebreak": {"ties": case_ties},
    "eco": {"ties": case_ties, "bg_skip": case_bg_skip},
}


# case files
def header_word(frame, n, intra, number, rng):
    ignored = int.from_bytes(rng.bytes(14), "little") & ((1 << 108) - 1)
    refresh = frame.bg_refresh if n == 0 else bool(rng.integers(0, 2))
    if n == 0:
        ignored = ignored & ~0xF | number
    return intra | int(n == 0) << 18 | int(refresh) << 19 | ignored << 20


def frame_numbers(case):
    return [(case.first_number + index) % 16 for index in range(len(case.frames))]


def run_case(case):
    revision = model.REVISIONS[case.revision]
    outcomes = []
    for index, frame in enumerate(case.frames):
        outcomes.append(model.run_frame(frame, lambda n, result, index=index: case.coder(index, n, result),
                                        revision))
    return outcomes


def check_expected(name, case, outcomes):
    for frame_index, n, mode, vector, part8x8 in case.expected:
        result = outcomes[frame_index].results[n]
        assert result.mode == mode, f"{name} frame {frame_index} MB {n}: {MODE_NAMES[result.mode]}"
        assert vector is None or result.vector == vector, f"{name} frame {frame_index} MB {n}: {result.vector}"
        assert result.part8x8 == part8x8, f"{name} frame {frame_index} MB {n}: part8x8"
    for condition in case.conditions:
        assert condition(outcomes), f"{name}: {condition.__name__} does not hold"


def write_hex(path, name, lines, revision="base"):
    label = name if revision == "base" else f"{name}, revision {revision}"
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_cases.py (case {label}), do not edit\n")
        handle.write("".join(line + "\n" for line in lines))


def write_case(name, case, root):
    outcomes = run_case(case)
    check_expected(name, case, outcomes)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    header_rng = np.random.default_rng(case.seed + 300)

    # fetch_frame is read only with fetch_first, so the other beats carry noise there
    fetch_rng = np.random.default_rng(case.seed + 400)
    numbers = frame_numbers(case)
    pix, fetch, bits, res, cfg = [], [], [], [], []
    for index, (frame, outcome) in enumerate(zip(case.frames, outcomes)):
        for n, result in enumerate(outcome.results):
            intra = result.cost_intra
            pix.append(f"1{header_word(frame, n, intra, numbers[index], header_rng):032x}")
            rows = frame.cur[MB_SIZE * result.mb_y:MB_SIZE * (result.mb_y + 1),
                             MB_SIZE * result.mb_x:MB_SIZE * (result.mb_x + 1)]
            pix += [f"0{model.pixels_word(row):032x}" for row in rows]
            bits.append(f"{int(n == 0)}{outcome.counts[n] & 0xFFFFFFFF:08x}")
            beats = result.beats()
            res += [f"{int(k == 3)}{beat:016x}" for k, beat in enumerate(beats)]
        for first, data in model.fetch_beats(frame):
            number = numbers[index] if first else int(fetch_rng.integers(0, 16))
            fetch.append(f"{number:x}{int(first)}{data:032x}")
        cfg += [f"{index:04x}{address:02x}{value & 0xFFFFFFFF:08x}" for address, value in case.writes[index]]

    stats = [f"{count:04x}{zsad_p:08x}{zsad_b:08x}" for count, zsad_p, zsad_b in model.frame_statistics(outcomes)]
    meta = [f"{value:08x}" for value in (len(pix), len(fetch), len(bits), len(res), len(cfg), len(outcomes))]
    for kind, lines in (("meta", meta), ("pix", pix), ("fetch", fetch), ("bits", bits), ("res", res),
                        ("cfg", cfg), ("stats", stats)):
        write_hex(os.path.join(folder, f"{kind}.hex"), name, lines, case.revision)
    return outcomes


def summarize(name, outcomes):
    results = [r for o in outcomes for r in o.results]
    modes = collections.Counter(r.mode for r in results)
    parts = sum(r.part8x8 for r in results)
    cycles = CYCLES_PER_MB * len(results)
    sizes = " ".join(f"{o.results[-1].mb_x + 1}x{o.results[-1].mb_y + 1}" for o in outcomes)
    histogram = " ".join(f"{MODE_NAMES[m]} {modes[m]}" for m in range(4))
    qps = sorted({r.qp for r in results})
    print(f"{name:9s} {len(results):3d} MBs {cycles:6d} cycles  frames {sizes:20s} {histogram}  "
          f"part8x8 {parts}  qp {qps[0]}..{qps[-1]}")
    assert cycles < CYCLE_LIMIT, f"{name} is too long for simulation"
    return modes, parts, len(results) - parts


# decoding
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def show(root, name, mb):
    res = read_hex(os.path.join(root, name, "res.hex"))
    beats = [beat & ((1 << 64) - 1) for beat in res[4 * mb:4 * mb + 4]]
    if len(beats) != 4:
        sys.exit(f"{name} has {len(res) // 4} MBs")
    print(f"{name} MB {mb}: " + " ".join(f"{b:016x}" for b in beats))
    print(MBResult.from_beats(beats).describe())


def revision_folder(root, revision):
    return root if revision == "base" else os.path.join(root, revision)


def write_revision(revision_name, names, root):
    revision = model.REVISIONS[revision_name]
    available = {**CASES, **REVISION_CASES.get(revision_name, {})}
    folder = revision_folder(root, revision_name)
    total_modes = collections.Counter()
    part_values = [0, 0]
    partition_mbs = 0
    for name in names or list(available):
        case = available[name]()
        case.revision = revision_name
        assert settings_per_frame(case.writes, revision) == [f.settings for f in case.frames], \
            f"{name}: the register writes give other settings in revision {revision_name}"
        outcomes = write_case(name, case, folder)
        modes, with_parts, without_parts = summarize(name, outcomes)
        total_modes.update(modes)
        part_values[0] += without_parts
        part_values[1] += with_parts
        partition_mbs += len(partition_predictions(case.frames, outcomes))
    print(f"{partition_mbs} MBs whose predictor depends on a neighbour's 8x8 block")
    if not names:
        missing = [MODE_NAMES[m] for m in range(4) if total_modes[m] == 0]
        assert not missing, f"no case covers mode {', '.join(missing)}"
        assert all(part_values), "part8x8 does not take both values"
        assert partition_mbs >= 8, "too few MBs whose predictor depends on a neighbour's 8x8 block"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASE_ROOT,
                        help="case folder root; the cases of a revision other than base go in a folder of its name")
    parser.add_argument("--revision", choices=list(model.REVISIONS),
                        help="write the cases of this revision only, its own cases included (every revision by default)")
    parser.add_argument("--show", nargs=2, metavar=("CASE", "MB"), help="decode the expected result of one MB")
    parser.add_argument("--decode", nargs=4, metavar="BEAT", help="decode four result beats given in hex")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    args = parser.parse_args()

    if args.show:
        show(revision_folder(args.out, args.revision or "base"), args.show[0], int(args.show[1]))
        return
    if args.decode:
        print(MBResult.from_beats([int(b, 16) for b in args.decode]).describe())
        return

    revisions = [args.revision] if args.revision else list(model.REVISIONS)
    known = set(CASES).union(*(REVISION_CASES.get(name, {}) for name in revisions))
    unknown = [name for name in args.cases if name not in known]
    if unknown:
        sys.exit(f"no case {', '.join(unknown)} in revision {', '.join(revisions)}")
    for revision_name in revisions:
        available = {**CASES, **REVISION_CASES.get(revision_name, {})}
        names = [name for name in args.cases if name in available]
        if args.cases and not names:
            continue
        print(f"revision {revision_name}")
        write_revision(revision_name, names, args.out)


if __name__ == "__main__":
    main()
