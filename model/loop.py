"""Tracking loop: parabolic peak interpolation and the second-order update."""

from dataclasses import dataclass, replace

from model import params

LOW_LIMIT = -params.T_LIMIT << 24
HIGH_LIMIT = params.T_LIMIT << 24


@dataclass(frozen=True)
class CarrierState:
    tau: int = 0
    nu: int = 0
    last_peak: int = 0
    count: int = 0
    limit: bool = False
    kind: str = "none"

    @property
    def timing(self):
        return self.tau >> 24

    @property
    def phase(self):
        return self.tau & params.MASK24

    @property
    def step(self):
        return (self.nu * params.STEP_FACTOR) >> 26

    def registers(self):
        return (self.timing & 0x3FF, self.phase, self.nu & params.MASK32, self.last_peak)


def clamp_offset(nu):
    return max(-params.OFFSET_LIMIT, min(params.OFFSET_LIMIT, nu))


def interpolate(record):
    """Return (delta in 2^-12 samples, den >= 0)."""
    den = record.previous - 2 * record.metric + record.following
    num = record.previous - record.following
    if den >= 0:
        return 0, True
    magnitude = (abs(num) << 12) // abs(2 * den)
    delta = magnitude if (num < 0) == (den < 0) else -magnitude
    return max(-2048, min(2048, delta)), False


def clamp(state, tau):
    timing = tau >> 24
    if timing > params.T_LIMIT:
        return replace(state, tau=HIGH_LIMIT, limit=True)
    if timing < -params.T_LIMIT:
        return replace(state, tau=LOW_LIMIT, limit=True)
    return replace(state, tau=tau)


def update(state, record, kp, ki, threshold, lags=params.SEARCH_LAGS):
    """Apply one metric record; returns the new carrier state."""
    edge = record.peak in (0, lags - 1)
    delta, flat = interpolate(record)
    low = (record.energy & params.MASK32) < threshold
    flags = (record.peak | (edge << 8) | (flat << 9) | (record.extended << 10) | (low << 11))
    if record.extended or low:
        kind = "hold"
        new = state
    else:
        kind = "normal"
        # An edge peak has one neighbour, so it is taken at its own lag
        if edge:
            delta = 0
        measured = ((record.timing + record.peak - lags // 2) << 24) + (delta << 12)
        error = measured - state.tau
        tau = state.tau + state.nu + ((kp * error) >> 16)
        nu = clamp_offset(state.nu + ((ki * error) >> 16))
        new = clamp(replace(state, nu=nu, count=state.count + 1), tau)
    return replace(new, last_peak=flags | ((new.count & 0xFFFF) << 16), kind=kind)


def write(state, address_offset, value):
    """Write of TIMING_INT, TIMING_FRAC or OFFSET (offset 0, 4 or 8 in the carrier block)."""
    if address_offset == 0:
        return clamp(state, (params.signed(value, 10) << 24) | state.phase)
    if address_offset == 4:
        return replace(state, tau=(state.timing << 24) | (value & params.MASK24))
    if address_offset == 8:
        return replace(state, nu=clamp_offset(params.signed(value, 32)))
    raise ValueError(address_offset)
