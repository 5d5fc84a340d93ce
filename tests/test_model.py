"""Unit tests of the Moonrise-ME reference model."""

import collections
import itertools
import os
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases  # noqa: E402
import moonrise_model as model  # noqa: E402
from moonrise_model import BACKGROUND, INTRA, PREVIOUS, SKIP, Best, Settings  # noqa: E402


def test_vector_bits():
    assert [model.code_length(d) for d in (0, 1, -1, 2, -2, 3, 4, -4, 23, -24)] == [1, 3, 3, 5, 5, 5, 7, 7, 11, 11]
    assert model.vector_bits((3, -2), (1, 1)) == 5 + 5
    assert model.vector_bits((-24, -16), (23, 15)) == 13 + 11
    assert model.vector_bits((0, 0), (0, 0)) == 2


def test_lambda_table():
    assert len(model.LAMBDA_TABLE) == 52
    assert [model.LAMBDA_TABLE[qp] for qp in (0, 16, 17, 21, 24, 28, 30, 31, 51)] == [1, 1, 2, 3, 4, 6, 7, 8, 83]
    assert all(model.LAMBDA_TABLE[qp] == model.lambda_formula(qp) for qp in range(52))


def test_median():
    for a, b, c in itertools.permutations((-5, 0, 9)):
        assert model.median3(a, b, c) == 0
    assert model.median3(4, 4, -1) == 4
    blocks = {(0, 0): ((3, 2),) * 4, (1, 0): ((4, 1),) * 4}
    assert model.predicted_vector(blocks, 0, 1, 2) == (3, 1)
    assert model.predicted_vector(blocks, 1, 0, 2) == (0, 0)
    assert model.predicted_vector({(0, 0): ((7, -5),) * 4}, 0, 1, 1) == (0, 0)


def mb_result(mode, part8x8=False, vector=(0, 0), pred=(0, 0), parts=((0, 0),) * 4, bg_refresh=False):
    return model.MBResult(mb_x=0, mb_y=0, frame_start=False, bg_refresh=bg_refresh, qp=30, lam=7, mode=mode,
                          part8x8=part8x8, cost=0, vector=vector, pred=pred, sad=0, part_vectors=parts,
                          cost_prev=0, cost_bg=0, cost_intra=0)


def test_neighbour_blocks():
    parts = ((-10, 4), (3, 1), (-9, 4), (2, 1))
    assert model.block_vectors(mb_result(PREVIOUS, True, (-7, 3), (1, 1), parts)) == parts
    assert model.block_vectors(mb_result(PREVIOUS, False, (-7, 3), (1, 1), parts)) == ((-7, 3),) * 4
    assert model.block_vectors(mb_result(SKIP, False, (5, -2), (5, -2), ((5, -2),) * 4)) == ((5, -2),) * 4
    assert model.block_vectors(mb_result(BACKGROUND, True, (6, 2), (1, 1), parts)) == ((0, 0),) * 4
    assert model.block_vectors(mb_result(INTRA, pred=(4, 4))) == ((0, 0),) * 4
    assert model.block_vectors(mb_result(INTRA, bg_refresh=True)) == ((0, 0),) * 4


def test_predictor_uses_partition_blocks():
    # the left MB gives its block 1, whatever its 16x16 best was
    parts = ((-10, 4), (3, 1), (-9, 4), (2, 1))
    left = model.block_vectors(mb_result(PREVIOUS, True, (-10, 4), (0, 0), parts))
    upper = ((10, 10), (10, 10), (10, 10), (10, 10))
    upper_right = ((-10, -10), (-10, -10), (-10, -10), (-10, -10))
    assert model.predicted_vector({(0, 1): left, (1, 0): upper, (2, 0): upper_right}, 1, 1, 4) == (3, 1)

    # the MBs above give their block 2
    upper = ((1, 1), (2, 2), (6, -3), (7, 7))
    upper_right = ((1, 1), (2, 2), (8, -1), (7, 7))
    blocks = {(0, 1): left, (1, 0): upper, (2, 0): upper_right}
    assert model.predicted_vector(blocks, 1, 1, 4) == (6, -1)
    assert model.predicted_vector(blocks, 1, 1, 2) == (3, 0)


def periodic_search(lam):
    rng = np.random.default_rng(1)
    pattern = rng.integers(0, 256, (32, 8))
    reference = np.tile(pattern, (1, 6)).astype(np.uint8)
    cur = np.tile(np.roll(pattern, -4, axis=1)[16:32], (1, 2)).astype(np.uint8)
    padded = model.pad_reference(reference)
    return model.search(cur, padded, 1, 1, model.PREVIOUS_RANGE, (0, 0), lam)


def test_tie_takes_earliest_candidate():
    result = periodic_search(lam=2)
    assert result.sad_at((-4, 0)) == result.sad_at((4, 0)) == 0
    assert result.best16.vector == (-4, 0)
    assert result.best16.cost == 2 * (7 + 1)
    assert all(b.vector == (-4, 0) for b in result.best8)
    assert not result.part8x8


def test_mode_decision_ties():
    def reference(cost):
        return model.SearchResult(model.PREVIOUS_RANGE, Best(cost, (0, 0), cost), [], cost, False, None)

    assert model.decide(reference(50), reference(50), 100, 50, 0, 1) == PREVIOUS
    assert model.decide(reference(51), reference(50), 100, 50, 0, 1) == BACKGROUND
    assert model.decide(reference(51), reference(50), 100, 49, 0, 1) == INTRA
    assert model.decide(reference(51), reference(50), 19, 0, 10, 2) == SKIP
    assert model.decide(reference(51), reference(50), 20, 0, 10, 2) == INTRA


def test_rate_control_qp():
    settings = Settings(width=2, height=2, qp_base=30, qp_min=10, qp_max=45, rc_shift=2, rc_lag=0,
                        budget_p=1000, budget_bg=0)
    counts = [350, 50, 0, 0]
    assert [model.rate_qp(settings, n, counts, False) for n in range(4)] == [30, 30, 45, 10]
    assert model.rate_qp(settings, 3, [0, 0], True) == 30

    big = [(1 << 24) + 5, 0]
    assert model.rate_qp(Settings(width=1, height=1, qp_base=0, qp_min=0, qp_max=51, rc_shift=19,
                                  rc_lag=2, budget_p=0), 2, big, False) == 31
    assert model.rate_qp(Settings(width=1, height=1, qp_base=63, qp_min=0, qp_max=63, rc_shift=0,
                                  rc_lag=2, budget_p=1000), 2, [0], False) == 0
    assert model.rate_qp(Settings(width=1, height=1, qp_base=20, qp_min=0, qp_max=51, rc_shift=31,
                                  rc_lag=2, budget_p=5), 2, [4], False) == 19
    assert model.rate_qp(Settings(width=1, height=1, qp_base=20, qp_min=40, qp_max=30, rc_shift=0,
                                  rc_lag=2), 0, [], False) == 30
    assert model.rate_qp(Settings(width=1, height=1, qp_base=60, qp_min=0, qp_max=63, rc_shift=0,
                                  rc_lag=15), 0, [], False) == 51
    assert model.rate_qp(Settings(width=4, height=4, qp_base=40, qp_min=2, qp_max=51, rc_shift=20,
                                  rc_lag=2, budget_p=0xFFFFFFFF), 3, [0, 0], False) == 40 - 32


def test_result_beats_round_trip():
    result = model.MBResult(mb_x=255, mb_y=3, frame_start=True, bg_refresh=False, qp=51, lam=83, mode=SKIP,
                            part8x8=False, cost=0x3FFFF, vector=(-24, 15), pred=(-24, 15), sad=65280,
                            part_vectors=((-24, 15),) * 4, cost_prev=1, cost_bg=0x3FFFF, cost_intra=7)
    beats = result.beats()
    assert beats[0] == 2 | 51 << 3 | 255 << 9 | 3 << 17 | 1 << 25 | 0x3FFFF << 27 | 83 << 45
    assert beats[1] & 0xFFFF == 0x0FE8
    assert model.MBResult.from_beats(beats) == result


def test_fetch_order_example():
    names = [f"{window}{stripe}" for window, _, stripe in model.fetch_order(2, 2)]
    assert " ".join(names) == "B0 P0 B1 B2 B3 P1 P2 P3 B4 P4 B0 P0 B1 B2 B3 P1 P2 P3 B4 P4"
    assert len(model.fetch_order(5, 3)) == 3 * (2 * 5 + 6)


def run_bank_map(*options):
    return subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "check_bank_map.py"), *options],
                          capture_output=True, text=True, timeout=600)


def test_bank_map_real_passes():
    run = run_bank_map()
    assert run.returncode == 0, run.stdout + run.stderr
    assert "pass" in run.stdout


def test_bank_map_broken_fails():
    run = run_bank_map("--broken")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "FAIL" in run.stdout


@pytest.mark.parametrize("name", ["extremes", "restart", "cfg_race"])
def test_case_self_checks(name, tmp_path):
    sys.path.insert(0, os.path.join(REPOSITORY, "model"))
    import gen_cases

    outcomes = gen_cases.write_case(name, gen_cases.CASES[name](), str(tmp_path))
    committed = os.path.join(REPOSITORY, "tests", "cases", name)
    for kind in ("meta", "pix", "fetch", "bits", "res", "cfg", "stats"):
        with open(tmp_path / name / f"{kind}.hex") as fresh, open(os.path.join(committed, f"{kind}.hex")) as old:
            assert fresh.read() == old.read(), f"{kind}.hex differs from the committed case"
    assert len(outcomes) == len(gen_cases.CASES[name]().frames)


def read_case(name, kind):
    with open(os.path.join(REPOSITORY, "tests", "cases", name, f"{kind}.hex")) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def test_case_framing():
    # bits_first on the first count of every frame, frame numbers on both streams in step
    for name in ("workload", "rate", "restart"):
        pix, fetch, bits = read_case(name, "pix"), read_case(name, "fetch"), read_case(name, "bits")
        headers = [int(line, 16) for line in pix if line[0] == "1"]
        starts = [h for h in headers if h >> 18 & 1]
        assert [int(line[0], 16) for line in bits] == [h >> 18 & 1 for h in headers]
        numbers = [h >> 20 & 0xF for h in starts]
        assert all((b - a) % 16 == 1 for a, b in zip(numbers, numbers[1:]))
        fetch_numbers = [int(line[0], 16) for line in fetch if line[1] == "1"]
        ordinary = [n for h, n in zip(starts, numbers) if not h >> 19 & 1]
        assert fetch_numbers == ordinary
    assert [int(line[0], 16) for line in read_case("restart", "fetch") if line[1] == "1"][:3] == [14, 15, 0]


# equal-cost tie-break
def candidate_vectors(search_range):
    """Vectors in candidate order: passes by vy, and vx ascending within a pass."""
    vx_range = range(search_range.vx_first, search_range.vx_first + search_range.columns)
    vy_range = range(search_range.vy_first, search_range.vy_first + search_range.rows)
    return [(vx, vy) for vy in vy_range for vx in vx_range]


def sequential_best(search_range, sad, pred, lam, tie_break):
    """One candidate at a time, as the tracker's update loop sees them."""
    best = None
    for vector in candidate_vectors(search_range):
        y, x = vector[1] - search_range.vy_first, vector[0] - search_range.vx_first
        cost = min(int(sad[y, x]) + lam * model.vector_bits(vector, pred), model.COST_MAX)
        distance = abs(vector[0] - pred[0]) + abs(vector[1] - pred[1])
        if best is None or cost < best[0] or (tie_break and cost == best[0] and distance < best[1]):
            best = (cost, distance, vector)
    return best


RANGES = {"previous": model.PREVIOUS_RANGE, "background": model.BACKGROUND_RANGE}
FILL = 5000


def planted_sads(search_range, planted, partition=None):
    """Partition SADs of FILL, with a SAD planted at some vectors for the 16x16 MB or one partition."""
    sad8 = np.full((search_range.rows, search_range.columns, 4), FILL, dtype=np.int64)
    for vector, sad in planted.items():
        y, x = vector[1] - search_range.vy_first, vector[0] - search_range.vx_first
        if partition is None:
            assert sad % 4 == 0
            sad8[y, x, :] = sad // 4
        else:
            sad8[y, x, partition] = sad
    return sad8


# tie-break examples A to D, with the variants of A and C
SPEC_EXAMPLES = [
    ("previous", None, (2, -1), 4, {(2, -6): 500, (-3, -1): 500, (6, -1): 500}, 532, (2, -6), (6, -1)),
    ("previous", None, (2, -1), 4, {(2, -6): 500, (-3, -1): 500}, 532, (2, -6), (2, -6)),
    ("previous", 2, (2, -1), 4, {(2, -4): 120, (2, 1): 120}, 144, (2, -4), (2, 1)),
    ("background", None, (0, 0), 4, {(-6, 0): 300, (5, 0): 300}, 332, (-6, 0), (5, 0)),
    ("background", None, (0, 0), 4, {(2, -3): 292, (-6, 0): 300, (5, 0): 300}, 332, (2, -3), (2, -3)),
    ("background", 1, (0, 0), 2, {(7, -1): 40, (-4, 1): 40}, 60, (7, -1), (-4, 1)),
]


@pytest.mark.parametrize("example", range(len(SPEC_EXAMPLES)))
def test_tie_break_examples(example):
    name, partition, pred, lam, planted, cost, base_pick, tie_pick = SPEC_EXAMPLES[example]
    search_range = RANGES[name]
    sad8 = planted_sads(search_range, planted, partition)
    for tie_break, pick in ((False, base_pick), (True, tie_pick)):
        result = model.track(search_range, sad8, pred, lam, tie_break)
        best = result.best16 if partition is None else result.best8[partition]
        assert (best.cost, best.vector) == (cost, pick)
        assert best.sad == planted[pick]
        assert best.distance == abs(pick[0] - pred[0]) + abs(pick[1] - pred[1])


def test_distance_width():
    corners = [(x, y) for x in (-24, 23) for y in (-16, 15)]
    largest = max(int(model.vector_costs(model.PREVIOUS_RANGE, pred, 1)[1].max()) for pred in corners)
    assert largest == 78 < model.DISTANCE_LIMIT == 128
    assert int(model.vector_costs(model.BACKGROUND_RANGE, (0, 0), 1)[1].max()) == 12


@pytest.mark.parametrize("name", ["previous", "background"])
def test_ties_at_several_distances(name):
    # SADs from a few values in steps of 2 lambda tie often, and a raised area
    # around the predictor moves the ties away from it
    search_range = RANGES[name]
    rng = np.random.default_rng(5)
    lam = 2
    decided = collections.Counter()
    for trial in range(12):
        pred = (0, 0) if name == "background" else (int(rng.integers(-24, 24)), int(rng.integers(-16, 16)))
        _, distance = model.vector_costs(search_range, pred, lam)
        sad8 = 40 + 2 * lam * rng.integers(0, 3, (search_range.rows, search_range.columns, 4))
        sad8 += 200 * (distance < trial % 4 * 2)[:, :, None]
        for tie_break in (False, True):
            result = model.track(search_range, sad8, pred, lam, tie_break)
            sads = [result.sad16] + [sad8[:, :, k] for k in range(4)]
            for index, (sad, best) in enumerate(zip(sads, [result.best16] + result.best8)):
                cost, distance, vector = sequential_best(search_range, sad, pred, lam, tie_break)
                assert (best.cost, best.distance, best.vector) == (cost, distance, vector)
                if tie_break and vector != sequential_best(search_range, sad, pred, lam, False)[2]:
                    decided[index, distance] += 1
    assert {index for index, _ in decided} == set(range(5))
    assert len({distance for _, distance in decided}) >= 4


@pytest.mark.parametrize("tie_break", [False, True])
def test_flat_mb(tie_break):
    # every candidate has the same SAD, so the vector cost alone picks the predictor
    cur = np.full((16, 16), 90, dtype=np.uint8)
    padded = model.pad_reference(np.full((48, 64), 90, dtype=np.uint8))
    for search_range, pred in ((model.PREVIOUS_RANGE, (5, -3)), (model.BACKGROUND_RANGE, (0, 0))):
        result = model.search(cur, padded, 1, 1, search_range, pred, 3, tie_break)
        assert int(result.sad16.max()) == 0
        for best in [result.best16] + result.best8:
            assert (best.vector, best.cost, best.distance) == (pred, 3 * 2, 0)


@pytest.mark.parametrize("name", ["previous", "background"])
@pytest.mark.parametrize("partition", range(4))
def test_every_candidate_ties(name, partition):
    # SAD that cancels the vector cost: one 16x16 cost and one partition cost everywhere
    search_range = RANGES[name]
    pred = (-7, 9) if name == "previous" else (0, 0)
    lam = 5
    vector_cost, _ = model.vector_costs(search_range, pred, lam)
    top = int(vector_cost.max())
    sad8 = np.full((search_range.rows, search_range.columns, 4), top, dtype=np.int64)
    sad8[:, :, partition] = top - vector_cost
    first = candidate_vectors(search_range)[0]
    for tie_break, pick in ((False, first), (True, pred)):
        result = model.track(search_range, sad8, pred, lam, tie_break)
        for best in (result.best16, result.best8[partition]):
            assert best.vector == pick
        assert result.best16.cost == 4 * top and result.best8[partition].cost == top
        others = [result.best8[k] for k in range(4) if k != partition]
        assert all(b.vector == pred and b.cost == top + 2 * lam for b in others)


def test_tie_break_keeps_costs():
    rng = np.random.default_rng(8)
    moved = 0
    for trial in range(8):
        for search_range, pred in ((model.PREVIOUS_RANGE, (3, -2)), (model.BACKGROUND_RANGE, (0, 0))):
            sad8 = 30 + 4 * rng.integers(0, 3, (search_range.rows, search_range.columns, 4))
            base = model.track(search_range, sad8, pred, 2)
            tied = model.track(search_range, sad8, pred, 2, tie_break=True)
            assert [b.cost for b in [base.best16] + base.best8] == [b.cost for b in [tied.best16] + tied.best8]
            assert (base.cost8, base.part8x8) == (tied.cost8, tied.part8x8)
            moved += sum(a.vector != b.vector for a, b in zip([base.best16] + base.best8, [tied.best16] + tied.best8))
    assert moved >= 10


# background skip
def searches_with_zero_sads(cost_prev, cost_bg, zero_sad):
    def reference(search_range, cost, zero):
        sad16 = np.full((search_range.rows, search_range.columns), 9999)
        sad16[-search_range.vy_first, -search_range.vx_first] = zero
        return model.SearchResult(search_range, Best(cost, (0, 0), cost), [], cost, False, sad16)

    return reference(model.PREVIOUS_RANGE, cost_prev, 9999), reference(model.BACKGROUND_RANGE, cost_bg, zero_sad)


def test_background_skip_threshold():
    prev, bg = searches_with_zero_sads(300, 400, 99)
    assert model.decide(prev, bg, 500, 350, 16, 6, 100) == model.BACKGROUND_SKIP
    prev, bg = searches_with_zero_sads(300, 400, 100)
    assert model.decide(prev, bg, 500, 350, 16, 6, 100) == PREVIOUS
    prev, bg = searches_with_zero_sads(300, 400, 101)
    assert model.decide(prev, bg, 500, 350, 16, 6, 100) == PREVIOUS

    # threshold 0 is off, even at SAD 0
    prev, bg = searches_with_zero_sads(300, 400, 0)
    assert model.decide(prev, bg, 500, 350, 16, 6, 0) == PREVIOUS
    assert model.decide(prev, bg, 500, 350, 16, 6, 1) == model.BACKGROUND_SKIP
    assert model.decide(prev, bg, 500, 350, 16, 6, 0xFFFF) == model.BACKGROUND_SKIP


def test_background_skip_precedence():
    prev, bg = searches_with_zero_sads(300, 400, 10)
    assert model.decide(prev, bg, 95, 350, 16, 6, 100) == SKIP
    assert model.decide(prev, bg, 96, 350, 16, 6, 100) == model.BACKGROUND_SKIP
    assert model.decide(prev, bg, 96, 0, 16, 6, 100) == model.BACKGROUND_SKIP
    assert model.decide(prev, bg, 96, 0, 16, 6, 10) == INTRA
    prev, bg = searches_with_zero_sads(300, 20, 10)
    assert model.decide(prev, bg, 96, 350, 16, 6, 11) == model.BACKGROUND_SKIP
    assert model.decide(prev, bg, 96, 350, 16, 6, 10) == BACKGROUND


def one_mb_frame(bg_refresh=False, intra=0, threshold=0x1000):
    rng = np.random.default_rng(3)
    cur = rng.integers(0, 256, (16, 16)).astype(np.uint8)
    ref_p = rng.integers(0, 256, (16, 16)).astype(np.uint8)
    settings = Settings(width=1, height=1, qp_base=28, qp_min=28, qp_max=28, bg_skip_threshold=threshold)
    if bg_refresh:
        return model.Frame(settings, cur, None, None, [intra], bg_refresh=True)
    return model.Frame(settings, cur, ref_p, cur.copy(), [intra])


def test_background_skip_result():
    result = model.run_frame(one_mb_frame(), lambda n, r: 0, model.ECO).results[0]
    plain = model.run_frame(one_mb_frame(), lambda n, r: 0, model.TIEBREAK).results[0]
    assert plain.mode == INTRA and not plain.bg_skip
    assert (result.mode, result.bg_skip, result.part8x8) == (BACKGROUND, True, False)
    assert (result.cost, result.sad, result.vector) == (0, 0, (0, 0))
    assert result.part_vectors == ((0, 0),) * 4 and result.pred == (0, 0)
    assert (result.cost_prev, result.cost_bg, result.cost_intra) == (plain.cost_prev, plain.cost_bg, 0)
    assert model.block_vectors(result) == ((0, 0),) * 4

    beats = result.beats()
    assert beats[0] >> 52 == 1
    assert model.MBResult.from_beats(beats) == result
    # a reader that knows only the base fields sees a background MB at (0, 0)
    base_view = model.MBResult.from_beats([beats[0] & ((1 << 52) - 1)] + beats[1:])
    assert (base_view.mode, base_view.vector, base_view.bg_skip) == (BACKGROUND, (0, 0), False)

    # the base revision ignores the threshold
    assert model.run_frame(one_mb_frame(), lambda n, r: 0).results[0] == plain


def test_background_skip_refresh_frame():
    frame = one_mb_frame(bg_refresh=True, intra=77, threshold=0xFFFF)
    result = model.run_frame(frame, lambda n, r: 0, model.ECO).results[0]
    assert (result.mode, result.bg_skip, result.cost) == (INTRA, False, 77)


def test_background_skip_register():
    registers = model.default_registers()
    assert Settings.from_registers(registers).bg_skip_threshold == 0
    model.write_register(registers, model.REG_SKIP_MULT, 0xFFFFFF10)
    assert registers[model.REG_SKIP_MULT] == 0x10
    model.write_register(registers, model.REG_SKIP_MULT, 0xFFFFFF10, model.ECO)
    assert registers[model.REG_SKIP_MULT] == 0xFFFF0010
    settings = Settings.from_registers(registers)
    assert (settings.skip_mult, settings.bg_skip_threshold) == (0x10, 0xFFFF)
    assert settings.registers()[model.REG_SKIP_MULT] == 0xFFFF0010
    model.write_register(registers, 0x07, 0x1234, model.ECO)
    assert 0x07 not in registers


# revisions against the committed cases
def case_results(name, revision):
    case = gen_cases.CASES[name]()
    outcomes = []
    for index, frame in enumerate(case.frames):
        outcomes.append(model.run_frame(frame, lambda n, result, index=index: case.coder(index, n, result),
                                        revision))
    return outcomes


def result_lines(outcomes):
    return [f"{int(k == 3)}{beat:016x}" for o in outcomes for r in o.results for k, beat in enumerate(r.beats())]


# The ECO revisions' cases sit in folders of their own under tests/cases, and
# so do the top netlist of the hand-off views' check and the ECO build's bad patch.
COMMITTED = sorted(name for name in os.listdir(os.path.join(REPOSITORY, "tests", "cases"))
                   if name not in model.REVISIONS and name not in ("views", "eco"))


def test_committed_cases_listed():
    assert COMMITTED == sorted(gen_cases.CASES)


@pytest.mark.parametrize("name", COMMITTED)
def test_options_off_give_base(name):
    # background skip on at the threshold's reset value counts as off
    expected = read_case(name, "res")
    assert result_lines(case_results(name, model.BASE)) == expected
    assert result_lines(case_results(name, model.Revision(background_skip=True))) == expected


@pytest.mark.parametrize("name", COMMITTED)
def test_eco_at_reset_gives_tiebreak(name):
    assert result_lines(case_results(name, model.ECO)) == result_lines(case_results(name, model.TIEBREAK))


def test_tie_break_changes_only_vectors():
    def run(revision):
        case = gen_cases.case_ties()
        case.revision = revision
        return gen_cases.run_case(case)

    parted = 0
    for base_frame, tied_frame in zip(run("base"), run("tiebreak")):
        pairs = [(a, b) for a, b in zip(base_frame.results, tied_frame.results) if a != b]
        if not pairs:
            continue
        parted += 1

        # up to the first MB that differs the inputs are alike, so only the bests' vectors and SADs may move
        first_base, first_tied = pairs[0]
        same = ("mode", "part8x8", "cost", "pred", "qp", "cost_prev", "cost_bg", "cost_intra")
        assert all(getattr(first_base, f) == getattr(first_tied, f) for f in same)
        assert first_base.mode in (PREVIOUS, BACKGROUND)
        assert (first_base.vector, first_base.part_vectors) != (first_tied.vector, first_tied.part_vectors)
    assert parted == 2


@pytest.mark.parametrize("name, revision, without", [("ties", "tiebreak", "base"), ("bg_skip", "eco", "tiebreak")])
def test_eco_cases(name, revision, without, tmp_path):
    case = gen_cases.REVISION_CASES[revision][name]()
    case.revision = revision
    gen_cases.write_case(name, case, str(tmp_path))
    with open(tmp_path / name / "res.hex") as handle:
        assert f"revision {revision}" in handle.readline()

    # the case's own checks reject the revision without the change
    case = gen_cases.REVISION_CASES[revision][name]()
    case.revision = without
    with pytest.raises(AssertionError, match="does not hold"):
        gen_cases.write_case(name, case, str(tmp_path / without))
