"""Carrier signal generator shared by the model and the testbench.

Every symbol is a sum of complex tones at whole bins of the 4,096-point body,
so the prefix is a copy of the body end for any delay. The delay is applied
as tone phase in 2^-12 sample steps, which keeps all arithmetic integer and
lets the testbench produce the same samples bit for bit.
"""

import math
from dataclasses import dataclass, field

import numpy as np

from model import params

SINE_SIZE = 4096
SINE_BITS = 12
LFSR_TAPS = 0x80200003
DELAY_FRACTION = 4096

MODE_TONES = 0
MODE_ZERO = 1
MODE_DC = 2
MODE_SQUARE = 3


def sine_table():
    return [int(math.floor(32767 * math.sin(2 * math.pi * i / SINE_SIZE) + 0.5))
            for i in range(SINE_SIZE)]


SINE = np.array(sine_table(), dtype=np.int64)
COSINE = np.roll(SINE, -SINE_SIZE // 4)


def lfsr_next(state):
    for _ in range(32):
        if state & 1:
            state = (state >> 1) ^ LFSR_TAPS
        else:
            state >>= 1
    return state


def symbol_state(seed, carrier, symbol):
    state = seed ^ ((carrier * 0x9E3779B9) & params.MASK32)
    state ^= ((symbol & params.MASK32) * 0x85EBCA6B) & params.MASK32
    state &= params.MASK32
    return state if state else 1


def symbol_tones(seed, carrier, symbol, count, amp_shift):
    state = lfsr_next(symbol_state(seed, carrier, symbol))
    tones = []
    for _ in range(count):
        state = lfsr_next(state)
        word = state
        bin_index = ((word >> 4) & 0x7FF) - 1024
        amplitude = (1024 + ((word >> 20) & 0x7FF)) >> amp_shift
        state = lfsr_next(state)
        tones.append((bin_index, amplitude, state))
    return tones


@dataclass
class CarrierSpec:
    mode: int = MODE_TONES
    tone_count: int = 8
    amp_shift: int = 0
    repeat: bool = False
    tau0: int = 0
    drift: int = 0
    dc: int = 0
    bump_position: int = -1
    bump_delta: int = 0
    missing_mask: int = 0
    extra_symbol: int = -1
    extra_index: int = 0


@dataclass
class StreamSpec:
    seed: int = 1
    pre: int = 256
    symbols: int = 6
    tail: int = 1400
    ecp_mask: int = 0
    carriers: list = field(default_factory=lambda: [CarrierSpec() for _ in range(params.CARRIERS)])

    def ecp(self, symbol):
        return (self.ecp_mask >> symbol) & 1 if 0 <= symbol < 32 else 0

    def length(self, symbol):
        return params.SYMBOL_EXTENDED if self.ecp(symbol) else params.SYMBOL_NORMAL

    def cp(self, symbol):
        return params.CP_EXTENDED if self.ecp(symbol) else params.CP_NORMAL

    def start(self, symbol):
        if symbol < 0:
            return self.pre + symbol * params.SYMBOL_NORMAL
        position = self.pre
        for index in range(symbol):
            position += self.length(index)
        return position

    def stream_length(self):
        return self.start(self.symbols) + self.tail

    def symbol_count(self):
        """Symbols whose start lies inside the stream."""
        count = 0
        while self.start(count) < self.stream_length():
            count += 1
        return count


class CarrierStream:
    """Samples of one carrier, indexed from the first presented sample."""

    def __init__(self, spec: StreamSpec, carrier: int):
        self.spec = spec
        self.carrier = carrier
        self.carrier_spec = spec.carriers[carrier]
        self.length = spec.stream_length()
        self.i, self.q = self._generate()

    def sops(self):
        """Marked rx_sop positions with their extended-prefix flag."""
        marks = []
        cs = self.carrier_spec
        for symbol in range(self.spec.symbol_count()):
            if symbol < 32 and (cs.missing_mask >> symbol) & 1:
                continue
            marks.append((self.spec.start(symbol), self.spec.ecp(symbol), False))
        if cs.extra_symbol >= 0:
            marks.append((self.spec.start(cs.extra_symbol) + cs.extra_index, 0, True))
        return sorted(marks)

    def true_start(self, symbol):
        cs = self.carrier_spec
        return self.spec.start(symbol) * DELAY_FRACTION + cs.tau0 + symbol * cs.drift

    def _generate(self):
        cs = self.carrier_spec
        n_total = self.length
        out_i = np.zeros(n_total, dtype=np.int64)
        out_q = np.zeros(n_total, dtype=np.int64)
        if cs.mode == MODE_ZERO:
            return out_i, out_q
        if cs.mode == MODE_SQUARE:
            # Full-scale square wave at a quarter of the sample rate: the interpolator overshoots it
            n = np.arange(n_total, dtype=np.int64)
            out_i = np.where((n & 2) == 0, cs.dc, -cs.dc)
            return out_i, -out_i
        if cs.mode == MODE_DC:
            out_i[:] = cs.dc
            if cs.bump_delta and cs.bump_position >= 0:
                for symbol in range(self.spec.symbol_count()):
                    position = self.spec.start(symbol) + cs.bump_position
                    if position < n_total:
                        out_i[position] += cs.bump_delta
            return np.clip(out_i, -32768, 32767), out_q
        last = self.spec.symbol_count() + 1
        for symbol in range(-1, last):
            low = -((-self.true_start(symbol)) // DELAY_FRACTION)
            high = -((-self.true_start(symbol + 1)) // DELAY_FRACTION)
            low, high = max(low, 0), min(high, n_total)
            if low >= high:
                continue
            n = np.arange(low, high, dtype=np.int64)
            body = n * DELAY_FRACTION - self.true_start(symbol) - self.spec.cp(symbol) * DELAY_FRACTION
            content = 0 if cs.repeat else symbol
            acc_i = np.zeros(high - low, dtype=np.int64)
            acc_q = np.zeros(high - low, dtype=np.int64)
            for bin_index, amplitude, theta in symbol_tones(self.spec.seed, self.carrier, content,
                                                            cs.tone_count, cs.amp_shift):
                phase = (theta + bin_index * body * 256) & params.MASK32
                index = phase >> (32 - SINE_BITS)
                acc_i += (amplitude * COSINE[index]) >> 15
                acc_q += (amplitude * SINE[index]) >> 15
            out_i[low:high] = acc_i
            out_q[low:high] = acc_q
        return np.clip(out_i, -32768, 32767), np.clip(out_q, -32768, 32767)
