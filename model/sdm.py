import functools

import numpy as np

LANES = 16
SLOTS = 64
DEC_LATENCY = 7
LLR_LATENCY = 13
APPLY_DELAY = 64
ESTIMATE_DELAY = 6144

QPSK, QAM16, QAM64, PILOT = 0, 1, 2, 3
CLASS_LEVELS = (2, 4, 8, 2)
CLASS_M2 = (2, 10, 42, 2)
CLASS_M4 = (4, 132, 2436, 4)

LLR_LIMIT = 31
LIMIT_40 = (1 << 40) - 1

# register map
PATTERN = 0x00
GAIN = 0x08
WEIGHT = 0x10
CONTROL = 0x18
STATUS = 0x19
PARAM = 0x1A
COMMAND = 0x1B

OP_WRITE = 1
OP_READ = 2

PATTERN_RESET = 0xAAAA
GAIN_RESET = 0x400
WEIGHT_RESET = 0x820820
CONTROL_RESET = 0x080


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scale(x, gain):
    return (x * gain) >> 10


def level(index, levels):
    return 16 * (2 * index - levels + 1)


def slice_index(y, levels):
    return min(levels - 1, max(0, (y + 16 * levels) // 32))


def gray(index):
    return index ^ (index >> 1)


def weight_fields(register):
    return tuple((register >> (6 * i)) & 63 for i in range(4))


def weight_register(weights):
    return sum((w & 63) << (6 * i) for i, w in enumerate(weights))


def round_llr(raw, llr_scale):
    q = raw * llr_scale
    magnitude = (abs(q) + (1 << 13)) >> 14
    value = -magnitude if q < 0 else magnitude
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def demap(x, gain, weights, llr_scale, levels, candidates):
    y = scale(x, gain)
    k = slice_index(y, levels)
    bits = levels.bit_length() - 1

    n = min(candidates, levels)
    base = min(levels - n, max(0, k - (candidates - 1) // 2))
    metrics = []
    for i in range(base, base + n):
        m = 2 * i - levels + 1
        e = y - level(i, levels)
        metrics.append((gray(i), e * e * weights[(abs(m) - 1) // 2]))

    llrs = [0, 0, 0]
    for j in range(bits):
        ones = [d for label, d in metrics if (label >> j) & 1]
        zeros = [d for label, d in metrics if not (label >> j) & 1]
        if not ones:
            llrs[j] = LLR_LIMIT
        elif not zeros:
            llrs[j] = -LLR_LIMIT
        else:
            llrs[j] = round_llr(min(ones) - min(zeros), llr_scale)
    return gray(k), llrs


def pack_llrs(llrs):
    return sum((v & 63) << (6 * j) for j, v in enumerate(llrs))


@functools.lru_cache(maxsize=4096)
def demap_table(gain, weights, llr_scale, levels, candidates):
    decisions = np.zeros(256, dtype=np.int64)
    fields = np.zeros(256, dtype=np.int64)
    for code in range(256):
        decision, llrs = demap(signed(code, 8), gain, weights, llr_scale, levels, candidates)
        decisions[code] = decision
        fields[code] = pack_llrs(llrs)
    return decisions, fields


@functools.lru_cache(maxsize=4096)
def slice_table(gain, levels):
    ys = np.zeros(256, dtype=np.int64)
    ms = np.zeros(256, dtype=np.int64)
    for code in range(256):
        y = scale(signed(code, 8), gain)
        ys[code] = y
        ms[code] = 2 * slice_index(y, levels) - levels + 1
    return ys, ms


def error_terms(y_i, y_q, m_i, m_q):
    a = np.clip(y_i * m_i + y_q * m_q - 16 * (m_i * m_i + m_q * m_q), -2047, 2047)
    p = np.clip(y_q * m_i - y_i * m_q, -2047, 2047)
    return a, a * a, p * p, m_i * m_i + m_q * m_q, (y_i * y_i + y_q * y_q) >> 6


class Sums:
    __slots__ = ("count", "a", "a2", "p2", "d2", "y2")

    def __init__(self):
        self.count = 0
        self.a = 0
        self.a2 = 0
        self.p2 = 0
        self.d2 = 0
        self.y2 = 0

    def add(self, y_i, y_q, m_i, m_q):
        a, a2, p2, d2, y2 = error_terms(y_i, y_q, m_i, m_q)
        self.count += len(a)
        self.a += int(a.sum())
        self.a2 += int(a2.sum())
        self.p2 += int(p2.sum())
        self.d2 += int(d2.sum())
        self.y2 += int(y2.sum())


def estimate_entry(cls, gain, sums, detail=None):
    # none keeps the entry
    n = sums.count
    if n == 0:
        return None
    t = n * CLASS_M2[cls]
    d = sums.d2
    reliable = abs(d - t) <= t // 8

    if reliable:
        u = 16 * d + sums.a
        if u <= 0:
            return None
        quotient = (16 * gain * d) // u
    else:
        quotient = (8 * gain * t) // (4 * t + sums.y2)
    new_gain = min(4095, max(1, quotient))

    noise = min(LIMIT_40, (256 * sums.a2) // d)
    kappa = min(LIMIT_40, (256 * max(0, sums.p2 - sums.a2)) // (n * CLASS_M4[cls]))
    change = (65536 * gain * gain) // (new_gain * new_gain)

    weights = []
    for m in (1, 3, 5, 7):
        v = noise + m * m * kappa
        if v == 0:
            weights.append(63)
        else:
            weights.append(min(63, max(1, (16 * change + v) // (2 * v))))

    if detail is not None:
        detail.update(reliable=reliable, noise=noise, kappa=kappa, change=change, quotient=quotient)
    return new_gain, weight_register(weights)


class Registers:
    def __init__(self):
        self.pattern = [PATTERN_RESET] * 8
        self.gain = [GAIN_RESET] * 8
        self.weight = [WEIGHT_RESET] * 8
        self.control = CONTROL_RESET

    def copy(self):
        other = Registers()
        other.pattern = list(self.pattern)
        other.gain = list(self.gain)
        other.weight = list(self.weight)
        other.control = self.control
        return other

    def slot_class(self, slot):
        return (self.pattern[slot >> 3] >> (2 * (slot & 7))) & 3

    @property
    def exponent(self):
        return self.control & 7

    @property
    def llr_scale(self):
        return (self.control >> 4) & 15

    @property
    def estimation(self):
        return (self.control >> 8) & 1


class Outputs:
    __slots__ = ("check", "dec_valid", "dec_data", "llr_valid", "llr_resp", "llr_data")

    def __init__(self, check):
        self.check = check
        self.dec_valid = 0
        self.dec_data = 0
        self.llr_valid = 0
        self.llr_resp = 0
        self.llr_data = 0

    def key(self):
        return (self.check, self.dec_valid, self.dec_data, self.llr_valid, self.llr_resp, self.llr_data)


class Sdm:
    def __init__(self, candidates):
        assert 4 <= candidates <= 8
        self.candidates = candidates
        self.cycle = 0
        self.known_from = None
        self.in_reset = False
        self.reset_start = None
        self.dec_queue = {}
        self.llr_queue = {}
        self.log = []
        self.clear()

    def clear(self):
        self.staged = Registers()
        self.force = Registers()
        self.bank = 0
        self.commits = 0
        self.misaligned = 0
        self.next_slot = 0
        self.apply = None
        self.state = "off"
        self.window_start = None
        self.window_periods = 0
        self.window_end = None
        self.restart_at = None
        self.sums = None
        self.update = None

    # register access

    def read(self, address):
        if PATTERN <= address < PATTERN + 8:
            return self.force.pattern[address - PATTERN]
        if GAIN <= address < GAIN + 8:
            return self.force.gain[address - GAIN]
        if WEIGHT <= address < WEIGHT + 8:
            return self.force.weight[address - WEIGHT]
        if address == CONTROL:
            return self.force.control
        if address == STATUS:
            return self.status()
        if address == PARAM:
            return self.candidates | (LANES << 8)
        return 0

    def status(self):
        accumulating = int(self.state == "window")
        pending = int(self.apply is not None or self.state == "estimate")
        return self.bank | accumulating << 1 | pending << 2 | (self.commits & 255) << 8 | self.misaligned << 16

    def write(self, address, data):
        if PATTERN <= address < PATTERN + 8:
            self.staged.pattern[address - PATTERN] = data & 0xFFFF
        elif GAIN <= address < GAIN + 8:
            self.staged.gain[address - GAIN] = data & 0xFFF
        elif WEIGHT <= address < WEIGHT + 8:
            self.staged.weight[address - WEIGHT] = data & 0xFFFFFF
        elif address == CONTROL:
            exponent = min(6, data & 7)
            self.staged.control = exponent | (data & 0x0F0) | (data & 0x100)
        elif address == COMMAND and data & 1:
            self.apply = (self.cycle, self.staged.copy())
            self.cancel()
            self.log.append((self.cycle, "apply"))

    def configure(self, word):
        opcode = word >> 29
        address = (word >> 24) & 31
        data = word & 0xFFFFFF
        if opcode == OP_WRITE:
            self.write(address, data)
        elif opcode == OP_READ:
            response = (OP_READ << 29) | (address << 24) | self.read(address)
            self.llr_queue[self.cycle + LLR_LATENCY] = ("resp", response)

    # windows and commits

    def cancel(self):
        self.state = "off"
        self.sums = None
        self.update = None
        self.restart_at = None

    def start_window(self):
        self.state = "window"
        self.window_start = self.cycle
        self.window_periods = 0
        self.sums = [[Sums(), Sums()] for _ in range(4)]
        self.log.append((self.cycle, "window"))

    def end_window(self):
        self.state = "estimate"
        self.window_end = self.cycle
        self.update = []
        self.details = []
        for entry in range(8):
            cls, pol = entry >> 1, entry & 1
            detail = {}
            result = estimate_entry(cls, self.force.gain[entry], self.sums[cls][pol], detail)
            self.update.append(result)
            self.details.append(detail)
        self.log.append((self.cycle, "end"))

    def commit_estimate(self):
        for entry, result in enumerate(self.update):
            if result is not None:
                self.force.gain[entry], self.force.weight[entry] = result
        self.bank ^= 1
        self.commits += 1
        self.log.append((self.cycle, "estimate commit"))
        self.start_window()

    def commit_apply(self):
        self.force = self.apply[1]
        self.apply = None
        self.bank ^= 1
        self.commits += 1
        self.log.append((self.cycle, "apply commit"))
        if self.force.estimation:
            self.start_window()
        else:
            self.state = "off"

    def next_class(self, sof):
        # class of the next symbol cycle, so that stimulus can follow a pattern change
        slot = 0 if sof else self.next_slot
        registers = self.force
        if slot == 0 and self.apply is not None and self.cycle >= self.apply[0] + APPLY_DELAY:
            registers = self.apply[1]
        return registers.slot_class(slot)

    def sequence(self, sof):
        slot = 0 if sof else self.next_slot
        if sof and self.next_slot != 0:
            self.misaligned = min(255, self.misaligned + 1)
            self.log.append((self.cycle, "misaligned"))
            if self.force.estimation and self.apply is None:
                self.cancel()
                self.state = "restart"
                self.restart_at = self.cycle + APPLY_DELAY
        self.next_slot = (slot + 1) % SLOTS

        if slot == 0:
            if self.apply is not None and self.cycle >= self.apply[0] + APPLY_DELAY:
                self.commit_apply()
            elif self.state == "estimate" and self.cycle >= self.window_end + ESTIMATE_DELAY:
                self.commit_estimate()
            elif self.state == "window" and self.cycle > self.window_start:
                self.window_periods += 1
                if self.window_periods == 1 << self.force.exponent:
                    self.end_window()
            elif self.state == "restart" and self.cycle >= self.restart_at:
                self.start_window()
        return slot

    # datapath

    def symbols(self, data, sof):
        slot = self.sequence(sof)
        cls = self.force.slot_class(slot)
        levels = CLASS_LEVELS[cls]
        x = data.reshape(LANES, 4).astype(np.int64) & 255

        decisions = np.zeros((LANES, 4), dtype=np.int64)
        fields = np.zeros((LANES, 4), dtype=np.int64)
        for pol in range(2):
            entry = 2 * cls + pol
            gain = self.force.gain[entry]
            weights = weight_fields(self.force.weight[entry])
            dec_table, llr_table = demap_table(gain, weights, self.force.llr_scale, levels, self.candidates)
            columns = x[:, 2 * pol:2 * pol + 2]
            decisions[:, 2 * pol:2 * pol + 2] = dec_table[columns]
            fields[:, 2 * pol:2 * pol + 2] = llr_table[columns]

        dec_word = 0
        llr_word = 0
        for value in decisions.reshape(-1)[::-1]:
            dec_word = (dec_word << 3) | int(value)
        for value in fields.reshape(-1)[::-1]:
            llr_word = (llr_word << 18) | int(value)
        self.dec_queue[self.cycle + DEC_LATENCY] = dec_word
        self.llr_queue[self.cycle + LLR_LATENCY] = ("llr", llr_word)

        if self.state == "window":
            for pol in range(2):
                ys, ms = slice_table(self.force.gain[2 * cls + pol], levels)
                i_codes = x[:, 2 * pol]
                q_codes = x[:, 2 * pol + 1]
                self.sums[cls][pol].add(ys[i_codes], ys[q_codes], ms[i_codes], ms[q_codes])
        return slot

    # one clock cycle

    def step(self, rst_n, valid, ovh, sof, data):
        cycle = self.cycle
        if self.known_from is None:
            assert not rst_n, "the first cycle must be in reset"

        if not rst_n:
            if not self.in_reset:
                self.in_reset = True
                self.reset_start = cycle
                cut = cycle + 4
                self.dec_queue = {c: v for c, v in self.dec_queue.items() if c < cut}
                self.llr_queue = {c: v for c, v in self.llr_queue.items() if c < cut}
                if self.known_from is None:
                    self.known_from = cut
                self.log.append((cycle, "reset"))
            self.clear()
        elif self.in_reset:
            assert cycle >= self.reset_start + 2, "reset shorter than 2 cycles"
            self.in_reset = False
        elif valid and ovh:
            word = int(data[0]) | int(data[1]) << 8 | int(data[2]) << 16 | int(data[3]) << 24
            self.configure(word)
        elif valid:
            self.symbols(data, sof)

        out = Outputs(int(self.known_from is not None and cycle >= self.known_from))
        dec = self.dec_queue.pop(cycle, None)
        if dec is not None:
            out.dec_valid = 1
            out.dec_data = dec
        llr = self.llr_queue.pop(cycle, None)
        if llr is not None:
            kind, word = llr
            if kind == "llr":
                out.llr_valid = 1
            else:
                out.llr_resp = 1
            out.llr_data = word
        self.cycle += 1
        return out
