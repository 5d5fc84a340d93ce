"""Unit tests of the Moonrise-ME reference model."""

import itertools
import os
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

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
