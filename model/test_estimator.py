import numpy as np

from channel import draw, window_sums
from harness import run_tests
from sdm import CLASS_M2, PILOT, QAM16, QAM64, QPSK, Sums, estimate_entry, weight_fields


def settle(cls, amplitude, gain, windows, rng, noise=1.0, phase=0.0, count=4096):
    trace = []
    for _ in range(windows):
        x_i, x_q = draw(rng, cls, count, amplitude, noise, phase)
        result = estimate_entry(cls, gain, window_sums(cls, gain, x_i, x_q))
        if result is not None:
            gain = result[0]
        trace.append(amplitude * gain / 1024)
    return gain, trace


def test_noise_and_kappa_are_recovered():
    rng = np.random.default_rng(11)
    for cls in (QPSK, QAM16, QAM64, PILOT):
        for noise, phase in ((2.0, 0.0), (2.0, 0.03), (3.0, 0.02)):
            x_i, x_q = draw(rng, cls, 200000, 1.0, noise, phase)
            detail = {}
            gain, _ = estimate_entry(cls, 1024, window_sums(cls, 1024, x_i, x_q), detail)
            sigma2 = noise * noise + 1 / 12
            kappa = 256 * phase * phase
            assert abs(detail["noise"] / 256 - sigma2) < 0.05 * sigma2, (cls, detail)
            assert abs(detail["kappa"] / 256 - kappa) < 0.1 * kappa + 0.01 * sigma2, (cls, detail)
            assert abs(gain - 1024) <= 4


def test_weights_follow_variance():
    rng = np.random.default_rng(12)
    x_i, x_q = draw(rng, QAM16, 100000, 1.0, 6.0, 0.0)
    result = estimate_entry(QAM16, 1024, window_sums(QAM16, 1024, x_i, x_q))
    weights = weight_fields(result[1])
    assert all(abs(w - 2048 / 36) <= 3 for w in weights), weights
    x_i, x_q = draw(rng, QAM64, 100000, 1.0, 6.0, 0.02)
    weights = weight_fields(estimate_entry(QAM64, 1024, window_sums(QAM64, 1024, x_i, x_q))[1])
    assert weights[0] > weights[1] > weights[2] > weights[3], weights


def test_gain_step_settles():
    rng = np.random.default_rng(13)
    for cls in (QPSK, QAM16, QAM64):
        gain, trace = settle(cls, 1.0, 1024, 3, rng)
        assert abs(trace[-1] - 1) < 0.01
        for step in (0.8, 1.12):
            _, trace = settle(cls, step, gain, 3, rng)
            assert abs(trace[1] - 1) < 0.02, (cls, step, trace)
            assert abs(trace[2] - 1) < 0.02, (cls, step, trace)


def test_qam64_from_three_quarters_converges():
    rng = np.random.default_rng(14)
    x_i, x_q = draw(rng, QAM64, 4096, 0.75, 1.0)
    detail = {}
    gain, _ = estimate_entry(QAM64, 1024, window_sums(QAM64, 1024, x_i, x_q), detail)
    assert not detail["reliable"]
    assert 0.94 < 0.75 * gain / 1024 < 0.98
    for amplitude in (0.5, 0.6, 0.7, 0.75, 0.8, 0.85, 0.9, 0.95):
        _, trace = settle(QAM64, amplitude, 1024, 5, rng)
        assert abs(trace[-1] - 1) < 0.01, (amplitude, trace)
        assert abs(trace[-2] - 1) < 0.01, (amplitude, trace)


def test_zero_variance_gives_top_weight():
    rng = np.random.default_rng(15)
    for cls in (QPSK, QAM16, QAM64):
        x_i, x_q = draw(rng, cls, 4096)
        detail = {}
        gain, register = estimate_entry(cls, 1024, window_sums(cls, 1024, x_i, x_q), detail)
        assert detail["noise"] == 0 and detail["kappa"] == 0
        assert gain == 1024
        assert weight_fields(register) == (63, 63, 63, 63)


def test_negative_phase_excess_gives_no_kappa():
    sums = Sums()
    sums.count = 1000
    sums.d2 = 10000
    sums.a = 0
    sums.a2 = 2000000
    sums.p2 = 1500000
    detail = {}
    gain, register = estimate_entry(QAM16, 1024, sums, detail)
    assert detail["kappa"] == 0
    assert detail["noise"] == 51200
    assert gain == 1024 and detail["change"] == 65536
    assert weight_fields(register) == (10, 10, 10, 10)


def test_low_snr_weight_clamps_to_one():
    # qpsk at an eighth of its size and 0 dB after the gain
    rng = np.random.default_rng(16)
    x_i, x_q = draw(rng, QPSK, 4096, 1.0, 16.0)
    detail = {}
    gain, register = estimate_entry(QPSK, 128, window_sums(QPSK, 128, x_i, x_q), detail)
    assert gain > 700
    h = detail["change"]
    unclamped = [(16 * h + v) // (2 * v) for v in (detail["noise"] + m * m * detail["kappa"] for m in (1, 3, 5, 7))]
    assert min(unclamped) == 0
    assert min(weight_fields(register)) == 1


def test_zero_divisor_keeps_entry():
    zeros = np.zeros(4096, dtype=np.int64)
    assert estimate_entry(QPSK, 1024, window_sums(QPSK, 1024, zeros, zeros)) is None
    assert estimate_entry(PILOT, 700, window_sums(PILOT, 700, zeros, zeros)) is None
    gain, register = estimate_entry(QAM16, 1024, window_sums(QAM16, 1024, zeros, zeros))
    assert gain == 2048
    assert weight_fields(register) == (1, 1, 1, 1)
    gain, _ = estimate_entry(QAM64, 3000, window_sums(QAM64, 3000, zeros, zeros))
    assert gain == 4095


def test_reliability_bounds():
    # D on T - T/8 and T + T/8 is reliable, one step of 8 outside is not
    for cls in (QAM16, QAM64):
        count = 32
        target = count * CLASS_M2[cls]
        bound = target // 8
        for d2, reliable in ((target - bound - 8, False), (target - bound, True),
                             (target + bound, True), (target + bound + 8, False)):
            sums = Sums()
            sums.count = count
            sums.d2 = d2
            sums.y2 = 4 * d2
            sums.a2 = d2
            sums.p2 = d2
            detail = {}
            gain, _ = estimate_entry(cls, 1024, sums, detail)
            assert detail["reliable"] == reliable, (cls, d2)
            assert gain == (1024 if reliable else 8 * 1024 * target // (4 * target + 4 * d2)), (cls, d2, gain)


def test_empty_class_keeps_entry():
    assert estimate_entry(QAM64, 1024, Sums()) is None


def test_zero_gain_goes_to_one():
    rng = np.random.default_rng(17)
    x_i, x_q = draw(rng, QAM16, 1024, 1.0, 2.0)
    gain, register = estimate_entry(QAM16, 0, window_sums(QAM16, 0, x_i, x_q))
    assert gain == 1
    assert weight_fields(register) == (1, 1, 1, 1)


if __name__ == "__main__":
    run_tests(globals())
