import numpy as np

from sdm import CLASS_LEVELS, Sums, slice_table


def draw(rng, cls, count, amplitude=1.0, noise=0.0, phase=0.0):
    levels = CLASS_LEVELS[cls]
    m_i = 2 * rng.integers(0, levels, count) - levels + 1
    m_q = 2 * rng.integers(0, levels, count) - levels + 1
    point = 16.0 * amplitude * (m_i + 1j * m_q)
    if phase:
        point = point * np.exp(1j * rng.normal(0.0, phase, count))
    x_i = point.real
    x_q = point.imag
    if noise:
        x_i = x_i + rng.normal(0.0, noise, count)
        x_q = x_q + rng.normal(0.0, noise, count)
    x_i = np.clip(np.rint(x_i), -128, 127).astype(np.int64)
    x_q = np.clip(np.rint(x_q), -128, 127).astype(np.int64)
    return x_i, x_q


def window_sums(cls, gain, x_i, x_q):
    ys, ms = slice_table(gain, CLASS_LEVELS[cls])
    sums = Sums()
    sums.add(ys[x_i & 255], ys[x_q & 255], ms[x_i & 255], ms[x_q & 255])
    return sums
