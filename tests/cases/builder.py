import numpy as np

from channel import draw
from sdm import (COMMAND, CONTROL, ESTIMATE_DELAY, GAIN, LLR_LATENCY, OP_READ,
                 OP_WRITE, PATTERN, WEIGHT, Sdm, weight_register)

MAX_REPEAT = (1 << 16) - 1
BENCH_DEPTH = 32768
STIM_DATA_WORDS = 8
EXP_DATA_WORDS = 21
MASK = (1 << 64) - 1


def pattern_words(classes):
    words = []
    for group in range(8):
        word = 0
        for i in range(8):
            word |= classes[8 * group + i] << (2 * i)
        words.append(word)
    return words


def control_word(exponent=0, llr_scale=8, estimation=0):
    return exponent | llr_scale << 4 | estimation << 8


class Builder:
    def __init__(self, name, candidates, seed):
        self.name = name
        self.model = Sdm(candidates)
        self.rng = np.random.default_rng(seed)
        self.stimulus = []
        self.expected = []
        self.channel = {}
        self.notes = []
        self.zero = np.zeros(64, dtype=np.uint8)

    @property
    def now(self):
        return self.model.cycle

    def note(self, text):
        self.notes.append(f"{self.now:7d} {text}")

    def noise_bytes(self):
        return self.rng.integers(0, 256, 64, dtype=np.uint8)

    # cycles

    def cycle(self, rst_n=1, valid=0, ovh=0, sof=0, data=None):
        data = self.zero if data is None else data
        self.stimulus.append((rst_n, valid, ovh, sof, data.tobytes()))
        self.expected.append(self.model.step(rst_n, valid, ovh, sof, data).key())
        return self.now - 1

    def reset(self, length=2, busy=False):
        for _ in range(length):
            self.cycle(rst_n=0, **self.junk(busy))
        return self.cycle(**self.junk(busy))

    def junk(self, busy):
        if not busy:
            return {}
        return {"valid": int(self.rng.integers(2)), "ovh": int(self.rng.integers(2)),
                "sof": int(self.rng.integers(2)), "data": self.apply_word_data()}

    def apply_word_data(self):
        data = self.noise_bytes()
        if self.rng.integers(2):
            data[:4] = list((((OP_WRITE << 29) | (COMMAND << 24) | 1) >> (8 * i)) & 255 for i in range(4))
        return data

    def idle(self, count, junk=False):
        for _ in range(count):
            if junk:
                self.cycle(valid=0, ovh=int(self.rng.integers(2)), sof=int(self.rng.integers(2)),
                           data=self.noise_bytes())
            else:
                self.cycle()

    def drain(self):
        self.idle(LLR_LATENCY + 1)

    # configuration

    def word(self, opcode, address, value=0, junk=True):
        word = (opcode << 29) | (address << 24) | (value & 0xFFFFFF)
        data = self.noise_bytes() if junk else np.zeros(64, dtype=np.uint8)
        data[:4] = [(word >> (8 * i)) & 255 for i in range(4)]
        sof = int(self.rng.integers(2)) if junk else 0
        return self.cycle(valid=1, ovh=1, sof=sof, data=data)

    def write(self, address, value):
        return self.word(OP_WRITE, address, value)

    def read(self, address):
        return self.word(OP_READ, address)

    def apply(self):
        cycle = self.write(COMMAND, 1)
        self.note("apply")
        return cycle

    def stage(self, pattern=None, gains=None, weights=None, control=None):
        if pattern is not None:
            for group, word in enumerate(pattern_words(pattern)):
                self.write(PATTERN + group, word)
        if gains is not None:
            for entry, gain in enumerate(gains):
                self.write(GAIN + entry, gain)
        if weights is not None:
            for entry, value in enumerate(weights):
                self.write(WEIGHT + entry, value if isinstance(value, int) else weight_register(value))
        if control is not None:
            self.write(CONTROL, control)

    def read_all(self, addresses=range(32)):
        for address in addresses:
            self.read(address)

    # symbols

    def set_channel(self, cls, amplitude=1.0, noise=0.0, phase=0.0, pol=None):
        for p in ((0, 1) if pol is None else (pol,)):
            self.channel[(cls, p)] = (amplitude, noise, phase)

    def symbol_data(self, cls):
        x = np.zeros((16, 4), dtype=np.int64)
        for pol in range(2):
            amplitude, noise, phase = self.channel.get((cls, pol), (1.0, 0.0, 0.0))
            x_i, x_q = draw(self.rng, cls, 16, amplitude, noise, phase)
            x[:, 2 * pol] = x_i
            x[:, 2 * pol + 1] = x_q
        return (x & 255).astype(np.uint8).reshape(64)

    def symbol(self, sof=0, data=None):
        if data is None:
            data = self.symbol_data(self.model.next_class(sof))
        return self.cycle(valid=1, sof=sof, data=data)

    def symbols(self, count, sof_first=0, random=False, zero=False, frame=False):
        first = None
        for i in range(count):
            data = None
            if random:
                data = self.noise_bytes()
            elif zero:
                data = self.zero
            sof = sof_first if i == 0 else 0
            if frame and self.model.next_slot == 0:
                sof = 1
            cycle = self.symbol(sof=sof, data=data)
            first = cycle if first is None else first
        return first

    def symbols_until(self, condition, limit, **kwargs):
        for _ in range(limit):
            if condition():
                return self.now
            self.symbols(1, **kwargs)
        raise AssertionError(f"{self.name}: condition not reached within {limit} symbol cycles")

    def until_commit(self, limit=4096, **kwargs):
        commits = self.model.commits
        self.symbols_until(lambda: self.model.commits > commits, limit, **kwargs)
        force = self.model.force
        self.note(f"commit {self.model.commits} at {self.now - 1}, bank {self.model.bank}, "
                  f"control {force.control:03x}, gains {force.gain}, "
                  f"weights {[f'{w:06x}' for w in force.weight]}")
        return self.now - 1

    def until_window_end(self, limit=8192, **kwargs):
        self.symbols_until(lambda: self.model.state == "estimate", limit, **kwargs)
        self.note(f"window end at {self.model.window_end}")
        return self.model.window_end

    def wait_estimate(self, after=256, before=256, **kwargs):
        end = self.model.window_end
        self.symbols(after, **kwargs)
        gap = end + ESTIMATE_DELAY - before - self.now
        assert gap >= 0
        self.idle(gap)
        return self.until_commit(limit=before + 2 * 64 + 1, **kwargs)

    def align_apply(self, offset=64):
        # the first slot 0 after the APPLY comes offset cycles later under full traffic
        while (self.model.next_slot + offset - 1) % 64 != 0:
            self.symbols(1)
        cycle = self.apply()
        return cycle

    # output files

    def write_files(self, directory):
        stim_records = compress(self.stimulus)
        exp_records = compress(self.expected)
        assert max(len(stim_records), len(exp_records)) <= BENCH_DEPTH, f"{self.name}: too many records"
        with open(f"{directory}/{self.name}.stim", "w") as handle:
            for count, (rst_n, valid, ovh, sof, data) in stim_records:
                head = count << 48 | rst_n << 3 | valid << 2 | ovh << 1 | sof
                handle.write(record_lines(head, int.from_bytes(data, "little"), STIM_DATA_WORDS))
        with open(f"{directory}/{self.name}.exp", "w") as handle:
            for count, (check, dec_valid, dec_data, llr_valid, llr_resp, llr_data) in exp_records:
                head = count << 48 | check << 3 | dec_valid << 2 | llr_valid << 1 | llr_resp
                handle.write(record_lines(head, dec_data | llr_data << 192, EXP_DATA_WORDS))
        with open(f"{directory}/{self.name}.hdr", "w") as handle:
            for value in (len(stim_records), len(exp_records), len(self.stimulus), self.model.candidates):
                handle.write(f"{value:08x}\n")
        with open(f"{directory}/{self.name}.log", "w") as handle:
            handle.write(f"{self.name}: {len(self.stimulus)} cycles, {len(stim_records)} stimulus and "
                         f"{len(exp_records)} expected records, CANDIDATES {self.model.candidates}\n")
            for cycle, event in self.model.log:
                handle.write(f"{cycle:7d} model {event}\n")
            for line in self.notes:
                handle.write(line + "\n")
        return len(self.stimulus), len(stim_records), len(exp_records)


def record_lines(head, value, count):
    return "".join(f"{word:x}\n" for word in [head] + [(value >> (64 * i)) & MASK for i in range(count)])


def compress(items):
    records = []
    for item in items:
        if records and records[-1][1] == item and records[-1][0] < MAX_REPEAT:
            records[-1][0] += 1
        else:
            records.append([1, item])
    return records
