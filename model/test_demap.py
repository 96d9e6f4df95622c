import random

from harness import run_tests
from sdm import (LLR_LIMIT, demap, demap_table, gray, pack_llrs, round_llr, scale, signed,
                 slice_index)

FLAT = (32, 32, 32, 32)


def test_gain_truncates_toward_minus_infinity():
    assert scale(-128, 4095) == -512
    assert scale(127, 4095) == 507
    assert scale(-1, 1) == -1
    assert scale(1, 1023) == 0
    assert scale(-3, 1536) == -5
    assert scale(100, 1024) == 100


def test_slice_goes_up_at_midpoint_and_clamps():
    assert slice_index(0, 2) == 1
    assert slice_index(-1, 2) == 0
    assert slice_index(0, 4) == 2
    assert slice_index(-1, 4) == 1
    assert slice_index(31, 4) == 2
    assert slice_index(32, 4) == 3
    assert slice_index(-33, 4) == 0
    assert slice_index(-512, 8) == 0
    assert slice_index(507, 8) == 7
    assert [slice_index(16 * m, 8) for m in (-7, -5, -3, -1, 1, 3, 5, 7)] == list(range(8))


def test_decision_is_gray_code_in_low_bits():
    assert [gray(k) for k in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    for m, code in zip((-7, -5, -3, -1, 1, 3, 5, 7), (0, 1, 3, 2, 6, 7, 5, 4)):
        assert demap(16 * m, 1024, FLAT, 8, 8, 6)[0] == code
    assert demap(-20, 1024, FLAT, 8, 2, 6)[0] == 0
    assert demap(20, 1024, FLAT, 8, 2, 6)[0] == 1
    assert demap(40, 1024, FLAT, 8, 4, 6)[0] == 2


def test_rounding_half_away_from_zero():
    half = 1 << 13
    unit = 1 << 14
    assert round_llr(half, 1) == 1
    assert round_llr(half - 1, 1) == 0
    assert round_llr(-half, 1) == -1
    assert round_llr(-half + 1, 1) == 0
    assert round_llr(3 * unit - half, 1) == 3
    assert round_llr(-3 * unit + half, 1) == -3
    assert round_llr(0, 15) == 0
    assert round_llr(12345, 0) == 0


def test_saturation_edges():
    unit = 1 << 14
    assert round_llr(30 * unit + unit // 2 - 1, 1) == 30
    assert round_llr(30 * unit + unit // 2, 1) == 31
    assert round_llr(31 * unit + unit // 2 - 1, 1) == 31
    assert round_llr(31 * unit + unit // 2, 1) == 31
    assert round_llr(-(31 * unit + unit // 2), 1) == -31
    assert round_llr(10 ** 9, 15) == LLR_LIMIT
    assert round_llr(-(10 ** 9), 15) == -LLR_LIMIT


def test_llr_rounding_through_the_demapper():
    # qpsk r = -64 y w, so y = 1 and w = 16 give r = -1024
    weights = (16, 0, 0, 0)
    assert demap(1, 1024, weights, 8, 2, 6)[1] == [-1, 0, 0]
    assert demap(1, 1024, weights, 7, 2, 6)[1] == [0, 0, 0]
    assert demap(-1, 1024, weights, 8, 2, 6)[1] == [1, 0, 0]
    assert demap(-1, 1024, weights, 15, 2, 6)[1] == [1, 0, 0]
    assert demap(-2, 1024, weights, 15, 2, 6)[1] == [2, 0, 0]
    assert demap(-128, 1024, (63, 0, 0, 0), 15, 2, 6)[1] == [31, 0, 0]


def test_missing_label_gives_saturated_llr():
    assert demap(-112, 1024, FLAT, 8, 8, 4)[1][2] == 31
    assert demap(112, 1024, FLAT, 8, 8, 4)[1][2] == -31
    for candidates in range(4, 9):
        for x in range(-128, 128):
            llrs = demap(x, 1024, FLAT, 8, 8, candidates)[1]
            assert all(-31 <= v <= 31 for v in llrs)


def test_zero_weight_scores_zero():
    # with the weight of magnitude 3 at 0, a noiseless symbol on level 1 loses both bits
    decision, llrs = demap(16, 1024, (32, 0, 32, 32), 8, 4, 6)
    assert decision == 3
    assert llrs == [0, 0, 0]
    assert demap(16, 1024, (32, 1, 32, 32), 8, 4, 6)[1] == [-1, -2, 0]


def test_unused_bits_are_zero():
    for x in range(-128, 128):
        decision, llrs = demap(x, 1024, FLAT, 8, 2, 6)
        assert decision < 2 and llrs[1] == 0 and llrs[2] == 0
        decision, llrs = demap(x, 1024, FLAT, 8, 4, 6)
        assert decision < 4 and llrs[2] == 0


def test_tables_match_scalar_demapper():
    rng = random.Random(5)
    for _ in range(40):
        gain = rng.randrange(4096)
        weights = tuple(rng.randrange(64) for _ in range(4))
        llr_scale = rng.randrange(16)
        levels = rng.choice((2, 4, 8))
        candidates = rng.randrange(4, 9)
        decisions, fields = demap_table(gain, weights, llr_scale, levels, candidates)
        for code in rng.sample(range(256), 32):
            decision, llrs = demap(signed(code, 8), gain, weights, llr_scale, levels, candidates)
            assert decisions[code] == decision
            assert fields[code] == pack_llrs(llrs)


if __name__ == "__main__":
    run_tests(globals())
