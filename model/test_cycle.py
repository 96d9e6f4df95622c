import numpy as np

from harness import run_tests
from sdm import (APPLY_DELAY, COMMAND, CONTROL, ESTIMATE_DELAY, GAIN, PARAM, PATTERN, STATUS,
                 WEIGHT, Sdm)

IDLE = np.zeros(64, dtype=np.uint8)


class Driver:
    def __init__(self, candidates=6):
        self.model = Sdm(candidates)
        self.outputs = []

    def cycle(self, rst_n=1, valid=0, ovh=0, sof=0, data=IDLE):
        self.outputs.append(self.model.step(rst_n, valid, ovh, sof, data))
        return self.model.cycle - 1

    def reset(self, length=2):
        for _ in range(length):
            self.cycle(rst_n=0)
        return self.cycle()

    def word(self, opcode, address, value=0):
        word = (opcode << 29) | (address << 24) | (value & 0xFFFFFF)
        data = np.zeros(64, dtype=np.uint8)
        data[:4] = [(word >> (8 * i)) & 255 for i in range(4)]
        return self.cycle(valid=1, ovh=1, data=data)

    def symbols(self, count=1, sof=0, data=None):
        first = None
        for _ in range(count):
            cycle = self.cycle(valid=1, sof=sof, data=IDLE if data is None else data)
            first = cycle if first is None else first
            sof = 0
        return first

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def response(self, cycle):
        out = self.outputs[cycle]
        assert out.llr_resp == 1 and out.llr_valid == 0
        assert out.llr_data >> 32 == 0
        return out.llr_data & 0xFFFFFFFF

    def read(self, address):
        cycle = self.word(2, address)
        self.idle(13)
        word = self.response(cycle + 13)
        assert word >> 24 == (2 << 5) | address
        return word & 0xFFFFFF


def test_latencies_and_idle_outputs():
    drive = Driver()
    drive.reset()
    data = np.full(64, 16, dtype=np.uint8)
    n = drive.symbols(1, data=data)
    drive.idle(20)
    for cycle, out in enumerate(drive.outputs):
        if cycle < 4:
            assert out.check == 0
            continue
        assert out.check == 1
        assert out.dec_valid == int(cycle == n + 7)
        assert out.llr_valid == int(cycle == n + 13)
        assert out.llr_resp == 0
        if cycle != n + 7:
            assert out.dec_data == 0
        if cycle != n + 13:
            assert out.llr_data == 0
    assert drive.outputs[n + 7].dec_data != 0


def test_reads_of_defaults():
    drive = Driver(candidates=5)
    drive.reset()
    assert drive.read(PATTERN + 3) == 0xAAAA
    assert drive.read(GAIN + 7) == 0x400
    assert drive.read(WEIGHT) == 0x820820
    assert drive.read(CONTROL) == 0x080
    assert drive.read(STATUS) == 0
    assert drive.read(PARAM) == 0x1005
    assert drive.read(COMMAND) == 0
    assert drive.read(0x1F) == 0


def test_write_is_staged_until_apply_commit():
    drive = Driver()
    drive.reset()
    drive.word(1, GAIN + 2, 0x123)
    assert drive.read(GAIN + 2) == 0x400
    drive.word(1, CONTROL, 0x1F7)
    n = drive.word(1, COMMAND, 1)
    assert drive.read(STATUS) == 0b100
    drive.idle(n + APPLY_DELAY - 1 - drive.model.cycle)
    drive.symbols(1, sof=1)
    assert drive.model.commits == 0
    drive.symbols(63)
    drive.symbols(1)
    assert drive.model.commits == 1
    assert drive.read(GAIN + 2) == 0x123
    assert drive.read(CONTROL) == 0x1F6
    assert drive.read(STATUS) == (1 << 8) | 0b011


def test_apply_commit_at_first_slot_zero_after_64_cycles():
    drive = Driver()
    drive.reset()
    drive.symbols(1)
    n = drive.word(1, COMMAND, 1)
    drive.symbols(63)
    assert drive.model.cycle == n + 64 and drive.model.next_slot == 0
    c = drive.symbols(1)
    assert c == n + 64 and drive.model.commits == 1 and drive.model.bank == 1


def test_second_apply_replaces_first():
    drive = Driver()
    drive.reset()
    drive.word(1, GAIN, 0x111)
    drive.word(1, COMMAND, 1)
    drive.word(1, GAIN, 0x222)
    drive.symbols(30)
    n = drive.word(1, COMMAND, 1)
    drive.symbols(34)
    drive.symbols(1)
    assert drive.model.commits == 0
    drive.idle(n + 64 - drive.model.cycle)
    drive.symbols(1, sof=1)
    assert drive.model.commits == 1
    assert drive.read(GAIN) == 0x222


def test_reset_rules():
    drive = Driver()
    drive.reset()
    data = np.full(64, 40, dtype=np.uint8)
    drive.symbols(12, data=data)
    r = drive.model.cycle
    drive.cycle(rst_n=0)
    drive.cycle(rst_n=0)
    e = drive.cycle(rst_n=1, valid=1, data=data)
    first = drive.symbols(1, data=data)
    drive.idle(20)
    assert e == r + 2 and first == e + 1
    for cycle in range(r, r + 4):
        assert drive.outputs[cycle].dec_valid == 1
    for cycle in range(r + 4, e + 8):
        out = drive.outputs[cycle]
        assert (out.dec_valid, out.dec_data, out.llr_valid, out.llr_data) == (0, 0, 0, 0)
    assert drive.outputs[e + 8].dec_valid == 1
    assert drive.outputs[e + 14].llr_valid == 1
    assert drive.outputs[r + 3].llr_valid == 1


def test_misaligned_sof_counts_and_saturates():
    drive = Driver()
    drive.reset()
    drive.symbols(1, sof=1)
    drive.symbols(5)
    drive.symbols(1, sof=1)
    assert drive.model.misaligned == 1
    for _ in range(300):
        drive.symbols(1, sof=1)
    assert drive.read(STATUS) >> 16 == 255


def test_window_restart_and_estimator_commit():
    drive = Driver()
    drive.reset()
    drive.word(1, CONTROL, 0x180)
    n = drive.word(1, COMMAND, 1)
    drive.idle(n + 64 - drive.model.cycle)
    start = drive.symbols(1, sof=1)
    assert drive.model.state == "window" and drive.model.window_start == start
    drive.symbols(40)
    m = drive.symbols(1, sof=1)
    assert drive.model.state == "restart"
    drive.symbols(63)
    assert drive.model.state == "restart"
    restart = drive.symbols(1)
    assert restart == m + 64 and drive.model.state == "window"
    drive.symbols(63)
    w = drive.symbols(1)
    assert drive.model.state == "estimate" and drive.model.window_end == w
    drive.symbols(ESTIMATE_DELAY - 1)
    assert drive.model.commits == 1
    c = drive.symbols(1)
    assert c == w + ESTIMATE_DELAY and drive.model.commits == 2
    assert drive.model.state == "window"


if __name__ == "__main__":
    run_tests(globals())
