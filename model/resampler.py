"""Farrow resampler and FFT framer."""

import numpy as np

from model import params


def cubic(a, b, c, d, m):
    c3 = (d - a) + 3 * (b - c)
    c2 = 3 * (a + c) - 6 * b
    c1 = 6 * c - 2 * a - 3 * b - d
    t3 = (c3 * m) >> 16
    t2 = ((t3 + c2) * m) >> 16
    t1 = ((t2 + c1) * m) >> 16
    return np.clip(b + ((t1 * 10923) >> 16), -32768, 32767)


def positions(cp, timing, phase, step):
    """Integer sample offset and filter phase m of window outputs j = cp .. cp + 4095."""
    j = np.arange(cp, cp + params.BODY, dtype=np.int64)
    total = (int(timing) << 24) + int(phase) + (j - params.LOAD_INDEX) * int(step)
    return j + (total >> 24), (total & params.MASK24) >> 8


def window(stream_i, stream_q, sop, cp, timing, phase, step):
    """Window samples of the symbol whose (delayed) rx_sop is at sample `sop`."""
    offset, m = positions(cp, timing, phase, step)
    r = sop + offset
    out = []
    for stream in (stream_i, stream_q):
        out.append(cubic(stream[r - 1], stream[r], stream[r + 1], stream[r + 2], m))
    return out[0], out[1]


def pack(sample_i, sample_q):
    return ((np.asarray(sample_i, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(sample_q, dtype=np.int64) & 0xFFFF)
