import numpy as np

from builder import Builder, control_word, pattern_words
from sdm import (APPLY_DELAY, CLASS_M2, COMMAND, CONTROL, ESTIMATE_DELAY, GAIN, PARAM, PATTERN, PILOT, QAM16,
                 QAM64, QPSK, STATUS, WEIGHT, scale, slice_index, weight_fields, weight_register)

MIXED = [PILOT if s % 8 == 0 else (QPSK, QAM16, QAM64)[s % 3] for s in range(64)]
NO_PILOT = [(QPSK, QAM16, QAM64)[s % 3] for s in range(64)]
TABLE = list(range(GAIN, GAIN + 8)) + list(range(WEIGHT, WEIGHT + 8))

# two slots each of 16QAM and 64QAM, so that every lane carries two symbols of each in a one-period window
BOUNDS_SLOTS = {3: QAM16, 35: QAM16, 29: QAM64, 61: QAM64}
BOUNDS = [BOUNDS_SLOTS.get(s, PILOT if s % 8 == 0 else QPSK) for s in range(64)]


def effective(b, cls, pol=0):
    return b.channel[(cls, pol)][0] * b.model.force.gain[2 * cls + pol] / 1024


def random_table(b):
    gains = [int(g) for g in b.rng.integers(0, 4096, 8)]
    weights = [int(w) for w in b.rng.integers(0, 1 << 24, 8)]
    return gains, weights


def random_pattern(b):
    return [int(c) for c in b.rng.integers(0, 4, 64)]


def commit_next(b):
    model = b.model
    return model.apply is not None and model.next_slot == 0 and b.now >= model.apply[0] + APPLY_DELAY


# crafted windows for the reliability test and the power-matching step

def input_codes(gain, levels):
    # an input code for each pair of scaled magnitude and level magnitude
    codes = {}
    for x in range(-128, 128):
        y = scale(x, gain)
        codes.setdefault((abs(y), abs(2 * slice_index(y, levels) - levels + 1)), x)
    return codes


def magnitudes(codes, gain):
    return np.abs(np.vectorize(lambda x: scale(int(x), gain))(codes))


def y2_sum(values):
    return int(((values[..., 0] ** 2 + values[..., 1] ** 2) >> 6).sum())


def stuck(values, bit, level):
    return values | (1 << bit) if level else values & ~(1 << bit)


def power_gain(gain, target, y2):
    return min(4095, max(1, 8 * gain * target // (4 * target + y2)))


def decision_gain(gain, sums):
    divisor = 16 * sums.d2 + sums.a
    return min(4095, max(1, 16 * gain * sums.d2 // divisor)) if divisor > 0 else None


def y2_blind_spots(values, bits, gain, target):
    # stuck magnitude bits of one lane and dimension that leave the power-matching gain unchanged
    expected = power_gain(gain, target, y2_sum(values))
    missed = []
    for lane in range(values.shape[1]):
        for dim in range(2):
            for bit in bits:
                for level in (0, 1):
                    trial = values.copy()
                    trial[:, lane, dim] = stuck(trial[:, lane, dim], bit, level)
                    if power_gain(gain, target, y2_sum(trial)) == expected:
                        missed.append((lane, dim, bit, level))
    return missed


def power_step_codes(b, gain, outer, lane_y2):
    # 16QAM codes for two symbols per lane, the low five magnitude bits of each dimension complementary
    # between them and `outer` of the 64 dimensions on outer levels; every lane takes pairs near lane_y2
    # among those where a stuck magnitude bit 0 to 4 of either dimension changes its y2
    codes = input_codes(gain, 4)

    # a lane with all four dimensions on inner levels has no such pairs, so every lane gets one outer first
    flags = np.zeros((16, 4), dtype=bool)
    flags[np.arange(16), b.rng.integers(0, 4, 16)] = True
    spare = np.flatnonzero(~flags.reshape(-1))
    flags.reshape(-1)[b.rng.choice(spare, outer - 16, replace=False)] = True
    flags = flags.reshape(16, 2, 2).transpose(1, 0, 2)
    result = np.zeros((2, 16, 2), dtype=np.int64)
    variants = [(bit, level) for bit in range(5) for level in (0, 1)]

    def options(lane, dim):
        found = []
        for low in range(32):
            choices = []
            for symbol, bits in enumerate((low, 31 - low)):
                level = 3 if flags[symbol, lane, dim] else 1
                uppers = (32, 64) if level == 3 else (0,)
                choices.append([(bits + upper, codes[(bits + upper, level)]) for upper in uppers
                                if (bits + upper, level) in codes])
            found += [(first, second) for first in choices[0] for second in choices[1]]
        values = np.array([[first[0], second[0]] for first, second in found])
        inputs = np.array([[first[1], second[1]] for first, second in found])
        stuck_values = np.stack([stuck(values, bit, level) for bit, level in variants], axis=1)
        return values, inputs, stuck_values

    for lane in range(16):
        i_values, i_codes, i_stuck = options(lane, 0)
        q_values, q_codes, q_stuck = options(lane, 1)
        base = ((i_values[:, None, :] ** 2 + q_values[None, :, :] ** 2) >> 6).sum(-1)
        i_moved = ((i_stuck[:, None] ** 2 + q_values[None, :, None] ** 2) >> 6).sum(-1) != base[..., None]
        q_moved = ((i_values[:, None, None] ** 2 + q_stuck[None] ** 2) >> 6).sum(-1) != base[..., None]
        seen = i_moved.all(-1) & q_moved.all(-1)
        candidates = np.flatnonzero(seen)
        assert len(candidates), f"no pairs for lane {lane}"
        near = candidates[np.argsort(np.abs(base.reshape(-1)[candidates] - lane_y2), kind="stable")[:8]]
        first, second = np.unravel_index(int(b.rng.choice(near)), base.shape)
        result[:, lane, 0] = i_codes[first]
        result[:, lane, 1] = q_codes[second]
    return result


def boundary_codes(b, units):
    # 64QAM codes near the levels at gain 1.0, with the sum of (m^2 - 1) / 8 over the 64 dimensions equal to units
    steps = {1: 0, 3: 1, 5: 3, 7: 6}
    level = b.rng.choice([1, 3, 5, 7], 64)
    total = sum(steps[m] for m in level)
    while total != units:
        dim = int(b.rng.integers(64))
        moved = level[dim] + (2 if total < units else -2)
        if moved in steps and abs(total - steps[level[dim]] + steps[moved] - units) < abs(total - units):
            total += steps[moved] - steps[level[dim]]
            level[dim] = moved
    sign = 2 * b.rng.integers(0, 2, 64) - 1
    codes = sign * (16 * level + b.rng.integers(-3, 4, 64))
    return codes.reshape(2, 16, 2)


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

    # one window with D at the reliability bounds: 16QAM 8 below T - T/8 on both polarizations, with a
    # power-matching step steep enough to show one unit of Y, and 64QAM exactly on T - T/8 (X) and T + T/8 (Y)
    gains = [1024, 1024, 3583, 3071, 1024, 1024, 1024, 1024]
    count = 32
    target = {cls: count * CLASS_M2[cls] for cls in (QAM16, QAM64)}
    bound = {cls: target[cls] // 8 for cls in target}
    outside = target[QAM16] - bound[QAM16] - 8
    power = {}
    for pol in range(2):
        entry_gain = gains[2 * QAM16 + pol]

        # Y between a gain step below 4095 and one that moves by at least one per unit of Y
        low = 8 * entry_gain * target[QAM16] // 4095 - 4 * target[QAM16]
        high = int((8 * entry_gain * target[QAM16]) ** 0.5) - 4 * target[QAM16]
        power[pol] = power_step_codes(b, entry_gain, (outside - 2 * count) // 8, (low + high) / 2 / 16)
        values = magnitudes(power[pol], entry_gain)
        missed = y2_blind_spots(values, range(5), entry_gain, target[QAM16])
        assert not missed, (pol, missed)
        upper = y2_blind_spots(values, range(5, 7), entry_gain, target[QAM16])
        b.note(f"16QAM pol {pol}: Y {y2_sum(values)}, stuck magnitude bits 5 and 6 unseen in {len(upper)} of 128")
    level = {0: boundary_codes(b, (target[QAM64] - bound[QAM64] - 2 * count) // 8),
             1: boundary_codes(b, (target[QAM64] + bound[QAM64] - 2 * count) // 8)}
    crafted = {}
    for slot, cls in BOUNDS_SLOTS.items():
        codes = power if cls == QAM16 else level
        x = np.concatenate([codes[0][slot // 32], codes[1][slot // 32]], axis=1)
        crafted[slot] = (x & 255).astype(np.uint8).reshape(64)

    b.stage(pattern=BOUNDS, gains=gains, control=control_word(exponent=0, llr_scale=8, estimation=1))
    b.apply()
    b.symbols_until(lambda: commit_next(b), 200)
    for slot in range(64):
        b.symbol(data=crafted.get(slot))
    b.until_window_end(limit=2)
    sums = b.model.sums
    details = b.model.details
    assert [sums[QAM16][pol].d2 for pol in range(2)] == [outside] * 2
    assert sums[QAM64][0].d2 == target[QAM64] - bound[QAM64]
    assert sums[QAM64][1].d2 == target[QAM64] + bound[QAM64]
    assert [details[entry]["reliable"] for entry in range(2, 6)] == [False, False, True, True]
    for pol in range(2):
        entry = 2 * QAM16 + pol
        assert sums[QAM16][pol].y2 == y2_sum(magnitudes(power[pol], gains[entry]))
        assert b.model.update[entry][0] != decision_gain(gains[entry], sums[QAM16][pol])
        entry = 2 * QAM64 + pol
        assert b.model.update[entry][0] != power_gain(gains[entry], target[QAM64], sums[QAM64][pol].y2)
    b.wait_estimate(after=100, before=150)
    b.note(f"bounds window gains {b.model.force.gain}")
    b.read_all(TABLE)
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
