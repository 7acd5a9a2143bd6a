"""Timing search: prefix and tail correlation, lag metric and peak record."""

from dataclasses import dataclass

import numpy as np

from model import params


@dataclass(frozen=True)
class Record:
    carrier: int
    peak: int
    previous: int
    metric: int
    following: int
    energy: int
    timing: int
    extended: int


def lag_sums(stream_i, stream_q, opening, lags=params.SEARCH_LAGS):
    """Return P_re, P_im and E of every lag for a capture opening at sample `opening`."""
    pairs = params.CP_NORMAL + lags - 1
    tail = opening + params.BODY
    s_i = stream_i[opening:opening + pairs]
    s_q = stream_q[opening:opening + pairs]
    t_i = stream_i[tail:tail + pairs]
    t_q = stream_q[tail:tail + pairs]
    if len(s_i) != pairs or len(t_i) != pairs or opening < 0:
        raise ValueError("capture outside the stream")
    z_re = t_i * s_i + t_q * s_q
    z_im = t_q * s_i - t_i * s_q
    energy = t_i * t_i + t_q * t_q + s_i * s_i + s_q * s_q
    sums = []
    for series in (z_re, z_im, energy):
        running = np.concatenate(([0], np.cumsum(series)))
        sums.append([int(running[k + params.CP_NORMAL] - running[k]) for k in range(lags)])
    return sums


def magnitude(real, imag):
    larger = max(abs(real), abs(imag))
    smaller = min(abs(real), abs(imag))
    return larger + (smaller >> 2) + (smaller >> 3)


def metrics(p_re, p_im, energy, rho_per_lag):
    return [magnitude(p_re[k], p_im[k]) - ((rho_per_lag[k] * energy[k]) >> 17)
            for k in range(len(energy))]


def pick(carrier, metric_values, energy, timing, extended):
    lags = len(metric_values)
    peak = max(range(lags), key=lambda k: (metric_values[k], -k))
    shift = params.RECORD_SHIFT
    previous = metric_values[peak - 1] >> shift if peak > 0 else 0
    following = metric_values[peak + 1] >> shift if peak < lags - 1 else 0
    return Record(carrier, peak, previous, metric_values[peak] >> shift, following,
                  energy[peak] >> shift, timing, extended)


def capture_record(stream_i, stream_q, carrier, predicted_sop, timing, extended, rho,
                   lags=params.SEARCH_LAGS, rho_after=None, split=None):
    """Record of the capture that opens at timing - L/2 from the predicted rx_sop.

    With rho_after and split given, lags from split on use rho_after, as when
    RHO changes while the lags close.
    """
    opening = predicted_sop + timing - lags // 2
    p_re, p_im, energy = lag_sums(stream_i, stream_q, opening, lags)
    rho_per_lag = [rho] * lags
    if rho_after is not None:
        rho_per_lag = [rho if k < split else rho_after for k in range(lags)]
    return pick(carrier, metrics(p_re, p_im, energy, rho_per_lag), energy, timing, extended)
