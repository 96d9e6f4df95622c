from builder import Builder, control_word, pattern_words
from sdm import (COMMAND, CONTROL, ESTIMATE_DELAY, GAIN, PARAM, PATTERN, PILOT, QAM16, QAM64, QPSK,
                 STATUS, WEIGHT, weight_fields, weight_register)

MIXED = [PILOT if s % 8 == 0 else (QPSK, QAM16, QAM64)[s % 3] for s in range(64)]
NO_PILOT = [(QPSK, QAM16, QAM64)[s % 3] for s in range(64)]
TABLE = list(range(GAIN, GAIN + 8)) + list(range(WEIGHT, WEIGHT + 8))


def effective(b, cls, pol=0):
    return b.channel[(cls, pol)][0] * b.model.force.gain[2 * cls + pol] / 1024


def random_table(b):
    gains = [int(g) for g in b.rng.integers(0, 4096, 8)]
    weights = [int(w) for w in b.rng.integers(0, 1 << 24, 8)]
    return gains, weights


def random_pattern(b):
    return [int(c) for c in b.rng.integers(0, 4, 64)]


def workload(b):
    b.reset(4)
    b.set_channel(QPSK, 0.9, 9.0, 0.02)
    b.set_channel(QAM16, 1.1, 7.0, 0.02, pol=0)
    b.set_channel(QAM16, 1.05, 7.0, 0.02, pol=1)
    b.set_channel(QAM64, 0.92, 4.5, 0.04)
    b.set_channel(PILOT, 0.95, 10.0, 0.0)
    b.stage(pattern=MIXED, control=control_word(exponent=3, llr_scale=8, estimation=1))
    b.apply()
    b.until_commit(frame=True)
    before = list(b.model.force.gain), list(b.model.force.weight)
    for _ in range(2):
        b.until_window_end(frame=True)
        b.until_commit(limit=ESTIMATE_DELAY + 64, frame=True)
    b.symbols(256, frame=True)
    b.drain()
    assert b.model.commits == 3 and b.model.misaligned == 0
    changed_gains = sum(g != h for g, h in zip(before[0], b.model.force.gain))
    changed_weights = sum(w != v for w, v in zip(before[1], b.model.force.weight))
    assert changed_gains == 8 and changed_weights >= 6, (changed_gains, changed_weights)
    b.note(f"gains {b.model.force.gain}")
    b.note(f"weights {[weight_fields(w) for w in b.model.force.weight]}")


def config(b):
    b.reset(3)
    b.read_all()

    # staged writes with a read of the same register right behind each
    gains, weights = random_table(b)
    pattern = random_pattern(b)
    words = pattern_words(pattern)
    for group in range(8):
        b.write(PATTERN + group, words[group] | 0xAB0000)
        b.read(PATTERN + group)
    for entry in range(8):
        b.write(GAIN + entry, gains[entry] | 0x5A5000)
        b.read(GAIN + entry)
        b.write(WEIGHT + entry, weights[entry])
        b.read(WEIGHT + entry)
    b.write(CONTROL, 0xFFFE07)
    b.read(CONTROL)

    # ignored writes, opcodes and a command without APPLY
    for address in (STATUS, PARAM, 0x1C, 0x1D, 0x1E, 0x1F):
        b.write(address, int(b.rng.integers(1 << 24)))
        b.read(address)
    for opcode in (0, 3, 4, 5, 6, 7):
        b.word(opcode, COMMAND, 0xFFFFFF)
        b.word(opcode, GAIN, 0x123)
        b.word(opcode, STATUS, 0)
    b.write(COMMAND, 0xFFFFFE)
    b.read(STATUS)
    b.read(GAIN)

    # APPLY with its commit exactly 64 cycles later
    b.symbols(1, sof_first=1)
    b.apply()
    b.read(STATUS)
    b.idle(3, junk=True)
    commit = b.until_commit(random=True)
    b.read(STATUS)
    b.read_all()
    b.symbols(130, random=True)

    # no commit on the slot 0 that falls 63 cycles after APPLY
    b.stage(pattern=random_pattern(b), control=control_word(exponent=3, llr_scale=5))
    apply = b.align_apply(offset=63)
    b.symbols(63, random=True)
    assert b.model.commits == 1
    b.read(STATUS)
    commit = b.until_commit(random=True)
    assert commit == apply + 128
    b.read(STATUS)
    b.read(CONTROL)

    # a second APPLY replaces the first, and later writes wait for the next one
    gains, weights = random_table(b)
    b.stage(gains=gains, control=control_word(exponent=2, llr_scale=11))
    b.apply()
    b.symbols(20, random=True)
    b.stage(weights=weights, pattern=random_pattern(b))
    second = b.apply()
    b.write(GAIN + 3, 0x0FF)
    b.write(PATTERN, 0)
    b.symbols(50, random=True)
    assert b.model.commits == 2
    commit = b.until_commit(random=True)
    assert commit >= second + 64
    b.read_all(TABLE + [PATTERN, PATTERN + 1, CONTROL, STATUS])
    b.symbols(100, random=True)

    # a misaligned sof does not cancel a pending APPLY, which commits on the realigned slots
    b.stage(gains=random_table(b)[0])
    apply = b.apply()
    b.symbols(20, random=True)
    realigned = b.symbols(1, sof_first=1, random=True)
    commit = b.until_commit(random=True)
    assert commit == realigned + 64, (apply, realigned, commit)
    b.read(STATUS)

    # window status, APPLY over a pending estimate, misaligned count
    b.stage(control=control_word(exponent=0, llr_scale=8, estimation=1))
    b.apply()
    b.until_commit(random=True)
    b.read(STATUS)
    b.symbols(20)
    b.read(STATUS)
    b.until_window_end()
    b.read(STATUS)
    b.symbols(40)
    b.stage(control=control_word(exponent=0, llr_scale=9, estimation=0))
    b.apply()
    b.read(STATUS)
    b.until_commit(random=True)
    b.read(STATUS)
    b.symbols(1, sof_first=1)
    for _ in range(300):
        b.symbols(1, sof_first=1, random=True)
    b.read(STATUS)
    b.read_all()
    b.drain()
    assert b.model.commits == 6
    assert b.model.misaligned == 255


def reset(b):
    # power-up reset with junk on the inputs, an APPLY word in E, a read in E + 1
    b.reset(20, busy=True)
    b.read(STATUS)
    b.read_all()
    b.symbols(100, random=True)

    # random start state with estimation running, reset of minimum length mid-traffic
    for round in range(3):
        gains, weights = random_table(b)
        b.stage(pattern=random_pattern(b), gains=gains, weights=weights,
                control=control_word(exponent=int(b.rng.integers(0, 2)), llr_scale=int(b.rng.integers(16)),
                                     estimation=1))
        b.apply()
        b.until_commit(random=True)
        b.symbols(int(b.rng.integers(20, 200)), random=True)
        for offset in range(12):
            b.read(STATUS) if offset % 3 == 0 else b.symbols(1, random=True)
        b.note("reset of 2 cycles")
        b.reset(2, busy=True)
        if round == 0:
            b.symbols(1, random=True)
        elif round == 1:
            b.read(GAIN + 5)
        else:
            b.apply()
        b.read_all([STATUS, CONTROL, GAIN, WEIGHT + 7, PATTERN + 4])
        b.symbols(70, random=True)
        b.read(STATUS)

    # reset while an APPLY commit is pending
    b.stage(gains=random_table(b)[0])
    b.apply()
    b.symbols(30, random=True)
    b.reset(2, busy=True)
    b.read(STATUS)
    b.symbols(150, random=True)
    b.read_all([STATUS, GAIN + 1])

    # reset on the cycle before a commit and on the cycle after one
    for after in (False, True):
        b.stage(gains=random_table(b)[0])
        b.align_apply(offset=64)
        b.symbols(63 + int(after), random=True)
        if after:
            assert b.model.commits == 1
        b.reset(2)
        b.symbols(140, random=True)
        b.read(STATUS)

    # reset while the estimator computes and loads
    b.set_channel(QAM16, 0.8, 3.0)
    b.set_channel(QAM64, 0.9, 2.0)
    b.stage(pattern=MIXED, control=control_word(exponent=0, estimation=1))
    b.apply()
    b.until_commit()
    end = b.until_window_end()
    b.symbols(300)
    b.idle(end + 1200 - b.now)
    b.reset(2)
    b.symbols(64, random=True)
    b.idle(end + ESTIMATE_DELAY - b.now)
    b.symbols(200, random=True)
    b.read_all([STATUS, GAIN + 2, GAIN + 4, WEIGHT + 4])
    assert b.model.commits == 0

    # back-to-back resets, misaligned count cleared, then a long reset in traffic
    b.symbols(10, sof_first=1, random=True)
    b.symbols(1, sof_first=1, random=True)
    b.reset(2, busy=True)
    b.symbols(1, random=True)
    b.reset(3, busy=True)
    b.read(STATUS)
    b.symbols(40, random=True)
    b.reset(50, busy=True)
    b.symbols(1, random=True)
    b.read_all([STATUS, PATTERN, CONTROL])
    b.symbols(30, random=True)
    b.drain()


def sof(b):
    b.reset(2)
    clean = {QPSK: (1.05, 6.0, 0.01), QAM16: (0.95, 5.0, 0.02), QAM64: (1.0, 3.0, 0.02), PILOT: (1.0, 6.0, 0.0)}
    bad = {cls: (0.6, 25.0, 0.3) for cls in clean}

    def channel(table):
        for cls, values in table.items():
            b.set_channel(cls, *values)

    channel(bad)
    b.stage(pattern=MIXED, control=control_word(exponent=1, estimation=1))
    b.apply()
    b.symbols(30)
    realigned = b.symbols(1, sof_first=1)
    assert b.until_commit() == realigned + 64 and b.model.state == "window"

    # early sof in the first pass
    b.symbols(40)
    b.symbols(1, sof_first=1)
    assert b.model.state == "restart"
    b.read(STATUS)

    # window completes, misaligned sof in the drain
    b.symbols(64)
    b.until_window_end()
    b.symbols(5)
    b.symbols(1, sof_first=1)
    assert b.model.state == "restart"

    # late sof, six symbols after slot 0
    b.symbols_until(lambda: b.model.state == "window", 200)
    b.symbols(63)
    b.symbols(6)
    b.symbols(1, sof_first=1)
    assert b.model.state == "restart" and b.model.misaligned == 4

    # aligned sof has no effect, back-to-back sof cancels
    b.symbols_until(lambda: b.model.state == "window", 200)
    b.symbols(63)
    b.symbols(1, sof_first=1)
    assert b.model.state == "window"
    b.symbols(1, sof_first=1)
    assert b.model.state == "restart" and b.model.misaligned == 5

    # a window completes, misaligned sof while the estimate is loaded
    b.symbols_until(lambda: b.model.state == "window", 200)
    end = b.until_window_end()
    b.symbols(200)
    b.idle(end + 3000 - b.now)
    b.symbols(10)
    b.symbols(1, sof_first=1)
    assert b.model.state == "restart"
    b.read(STATUS)

    # clean window after the restart, with no commit on the slot 0 at W + 6143
    channel(clean)
    b.symbols_until(lambda: b.model.state == "window", 200)
    end = b.until_window_end()
    b.symbols(255)
    b.idle(end + ESTIMATE_DELAY - 1 - 64 - b.now)
    b.symbols(64)
    assert b.now == end + ESTIMATE_DELAY - 1 and b.model.commits == 1
    commit = b.until_commit(limit=200)
    assert commit == end + ESTIMATE_DELAY + 63
    for entry, detail in enumerate(b.model.details):
        assert detail["reliable"], (entry, detail)
    b.read_all([STATUS] + TABLE)
    b.symbols(200)
    b.drain()
    assert b.model.misaligned == 6


def weights(b):
    b.reset(2)
    b.set_channel(QPSK, 1.0, 16.0, 0.0, pol=0)
    b.set_channel(QPSK, 1.0, 0.0, 0.0, pol=1)
    b.set_channel(QAM16, 1.0, 7.0, 0.03, pol=1)
    b.set_channel(QAM64, 1.0, 4.0, 0.04)
    gains = [128, 1024, 1024, 1024, 1024, 1024, 0x3FF, 0x555]
    table = [(32, 32, 32, 32), (32, 32, 32, 32), (20, 20, 20, 20), (40, 30, 20, 10),
             (0, 40, 0, 20), (50, 0, 50, 0), (1, 1, 1, 1), (63, 0, 63, 0)]
    b.stage(pattern=NO_PILOT, gains=gains, weights=table, control=control_word(exponent=0, llr_scale=12, estimation=1))
    b.apply()
    b.until_commit()

    # amplitude-only error on 16QAM X, so that P2 is below A2
    while b.model.state == "window":
        cls = b.model.next_class(0)
        data = b.symbol_data(cls)
        if cls == QAM16:
            scale = 1.0 + 0.25 * b.rng.standard_normal(16)
            x = data.view("int8").reshape(16, 4).astype(float)
            x[:, 0] = x[:, 0] * scale
            x[:, 1] = x[:, 1] * scale
            data = (x.clip(-128, 127).round().astype("int64") & 255).astype("uint8").reshape(64)
        b.symbol(data=data)
    assert b.model.state == "estimate"
    b.wait_estimate(after=200, before=200)
    details = b.model.details
    b.read_all([STATUS] + TABLE)
    b.symbols(300)
    b.drain()

    qpsk_x = details[0]
    unclamped = (16 * qpsk_x["change"] + qpsk_x["noise"]) // (2 * qpsk_x["noise"])
    assert unclamped == 0 and weight_fields(b.model.force.weight[0])[0] == 1
    assert b.model.force.weight[1] == weight_register((63, 63, 63, 63))
    assert details[2]["kappa"] == 0 and details[2]["noise"] > 0
    assert b.model.force.gain[6:] == gains[6:]
    assert b.model.force.weight[6:] == [weight_register(table[6]), weight_register(table[7])]


def zero(b):
    b.reset(2)
    gains = [1024, 700, 3000, 1024, 2500, 0, 777, 1500]
    table = [(10, 20, 30, 40)] * 8
    b.stage(pattern=MIXED, gains=gains, weights=table, control=control_word(exponent=0, llr_scale=7, estimation=1))
    b.apply()
    b.until_commit(zero=True)
    b.until_window_end(zero=True)
    b.wait_estimate(after=150, before=150, random=True)
    b.read_all([STATUS] + TABLE)
    b.symbols(200, random=True)
    b.drain()
    force = b.model.force
    assert force.gain[0:2] == gains[0:2] and force.gain[6:8] == gains[6:8]
    assert force.gain[2:6] == [4095, 2048, 4095, 1]
    assert force.weight[0] == weight_register(table[0])
    assert force.weight[5] == weight_register((1, 1, 1, 1))


def gain(b):
    b.reset(2)
    b.set_channel(QPSK, 0.95, 3.0, 0.01)
    b.set_channel(QAM16, 1.05, 2.5, 0.01)
    b.set_channel(QAM64, 0.75, 1.5, 0.005)
    b.set_channel(PILOT, 0.95, 3.0, 0.0)
    b.stage(pattern=MIXED, control=control_word(exponent=1, llr_scale=8, estimation=1))
    b.apply()
    b.until_commit()

    # 64QAM from 0.75 of its size, and a gain step while the first estimate is pending
    b.until_window_end()
    b.symbols(100)
    b.set_channel(QPSK, 1.12, 3.0, 0.01)
    b.set_channel(QAM16, 0.8, 2.0, 0.01)
    b.wait_estimate(after=100, before=200)
    assert not b.model.details[4]["reliable"]
    assert effective(b, QAM64) > 0.9, effective(b, QAM64)
    b.read_all(TABLE[:8])

    b.until_window_end()
    b.wait_estimate(after=200, before=200)
    b.read_all(TABLE[:8])
    for cls in (QPSK, QAM16, QAM64):
        b.note(f"class {cls} settles at {effective(b, cls):.4f}")
        assert abs(effective(b, cls) - 1) < 0.02, (cls, effective(b, cls))
    b.symbols(200)
    b.drain()


def apply(b):
    b.reset(2)
    gains, weights = random_table(b)
    b.stage(pattern=MIXED, gains=gains, weights=weights, control=control_word(llr_scale=8))
    b.apply()
    b.until_commit(random=True)

    # symbol cycles next to overhead and idle cycles
    for i in range(120):
        b.symbols(1, random=True)
        if i % 3 == 0:
            b.word(0, 0, int(b.rng.integers(1 << 24)))
        elif i % 3 == 1:
            b.idle(1, junk=True)
        else:
            b.read(STATUS)

    # LLR scale changes in mid-traffic
    for llr_scale in (3, 15, 0, 1, 8):
        b.stage(control=control_word(llr_scale=llr_scale))
        b.apply()
        b.until_commit(random=True)
        b.symbols(8, random=True)

    # APPLY late in a period, right after slot 0, and 63 cycles before a slot 0
    for offset in (10, 64, 63, 1):
        gains, weights = random_table(b)
        b.stage(pattern=random_pattern(b), gains=gains, weights=weights)
        apply = b.align_apply(offset=offset)
        commit = b.until_commit(random=True)
        assert commit == apply + (offset if offset == 64 else offset + 64)
        b.symbols(4, random=True)

    # writes during a window wait for APPLY, and the estimate folds by the pattern in force
    b.set_channel(QPSK, 1.1, 8.0, 0.02)
    b.set_channel(QAM16, 0.9, 6.0, 0.02)
    b.set_channel(QAM64, 1.05, 4.0, 0.03)
    b.set_channel(PILOT, 1.2, 8.0, 0.0)
    b.stage(pattern=MIXED, gains=[1024] * 8, weights=[weight_register((32, 32, 32, 32))] * 8,
            control=control_word(exponent=2, llr_scale=8, estimation=1))
    b.apply()
    b.until_commit()
    b.symbols(70)
    staged_gains, staged_weights = random_table(b)
    b.stage(pattern=NO_PILOT[::-1], gains=staged_gains, weights=staged_weights,
            control=control_word(exponent=0, llr_scale=4, estimation=0))
    b.read_all(list(range(PATTERN, PATTERN + 8)) + TABLE + [CONTROL, STATUS])
    end = b.until_window_end()

    # the estimator commit falls exactly on W + 6144
    b.symbols(256)
    b.idle(ESTIMATE_DELAY - 256 - 320)
    commit = b.until_commit(limit=400)
    assert commit == end + ESTIMATE_DELAY
    b.read_all([STATUS, PATTERN, CONTROL] + TABLE)
    b.symbols(64)
    b.apply()
    b.until_commit(random=True)
    b.read_all([STATUS, PATTERN, CONTROL, GAIN, WEIGHT + 7])
    b.symbols(64, random=True)
    b.drain()
    assert b.model.force.gain == staged_gains


RUNS = {
    "workload": (workload, 1),
    "config": (config, 2),
    "reset": (reset, 3),
    "sof": (sof, 4),
    "weights": (weights, 5),
    "zero": (zero, 6),
    "gain": (gain, 7),
    "apply": (apply, 8),
}


def build(name, candidates):
    function, seed = RUNS[name]
    b = Builder(name, candidates, seed)
    function(b)
    return b
