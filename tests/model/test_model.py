"""Checks of the reference model and of the committed case files."""

import filecmp
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
from model import loop, params, resampler, search, stimulus as st  # noqa: E402

L = params.SEARCH_LAGS
KP = 0x2000
KI = 0x0400


def carrier_stream(offset, repeat=True, symbols=9):
    spec = st.StreamSpec(seed=7, symbols=symbols)
    spec.carriers[0].tau0 = int(round(offset * st.DELAY_FRACTION))
    spec.carriers[0].repeat = repeat
    return spec, st.CarrierStream(spec, 0)


def centred_update(state, record, kp, centre_q24):
    """Proportional update with the lag centre given in 2^-24 samples, for a deliberately wrong model."""
    delta, _ = loop.interpolate(record)
    measured = ((record.timing + record.peak) << 24) - centre_q24 + (delta << 12)
    return replace(state, tau=state.tau + ((kp * (measured - state.tau)) >> 16))


def track(offset, centre_q24=None, kp=0xC000):
    """Loop estimates after each symbol; a capture latches the state of two symbols before."""
    spec, stream = carrier_stream(offset)
    state = loop.CarrierState()
    history = [state, state]
    for symbol in range(1, spec.symbols - 1):
        timing = history[-2].timing
        record = search.capture_record(stream.i, stream.q, 0, spec.start(symbol), timing, 0, 0xF000)
        if centre_q24 is None:
            state = loop.update(state, record, kp, 0, 0)
        else:
            state = centred_update(state, record, kp, centre_q24)
        history.append(state)
    return [s.tau / 2 ** 24 for s in history[2:]]


def check_settled(estimates, true_start, tolerance=0.4):
    assert abs(estimates[-1] - true_start) <= tolerance, "settled at %.3f, true start %.3f" % (
        estimates[-1], true_start)
    assert abs(estimates[-1] - estimates[-2]) < 1e-3, "still moving"


def gaussian_stream(seed, symbols, start, drift, deviation=6000.0, pre=300, noise=0.0):
    """Gaussian I and Q with exact-copy prefixes. Symbol s starts start + s * drift samples after its
    nominal start, as a phase ramp over the body's bins, so the copy holds for any delay. Noise of
    standard deviation `noise` on I and Q is added after the copy."""
    rng = np.random.default_rng(seed)
    length = pre + (symbols + 1) * params.SYMBOL_NORMAL
    samples = np.zeros(length, dtype=complex)
    bins = np.fft.fftfreq(params.BODY) * params.BODY
    for symbol in range(-1, symbols + 1):
        begin = pre + symbol * params.SYMBOL_NORMAL + start + symbol * drift
        whole = int(np.floor(begin))
        spectrum = rng.standard_normal(params.BODY) + 1j * rng.standard_normal(params.BODY)
        spectrum *= np.exp(-2j * np.pi * bins * (begin - whole) / params.BODY)
        body = np.fft.ifft(spectrum) * np.sqrt(params.BODY) * deviation
        n = np.arange(max(int(np.ceil(begin)), 0), min(int(np.ceil(begin + params.SYMBOL_NORMAL + drift)), length))
        samples[n] = body[(n - whole - params.CP_NORMAL) % params.BODY]
    if noise:
        samples += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    quantized = [np.clip(np.round(part), -32768, 32767).astype(np.int64) for part in (samples.real, samples.imag)]
    return quantized[0], quantized[1], pre


def follow(seed, symbols, start, drift, noise=0.0):
    """(symbol, estimate minus true start, OFFSET) in samples after each update, at the reset gains."""
    stream_i, stream_q, pre = gaussian_stream(seed, symbols, start, drift, noise=noise)
    state = loop.CarrierState()
    history = [state, state]
    rows = []
    for symbol in range(1, symbols):
        record = search.capture_record(stream_i, stream_q, 0, pre + symbol * params.SYMBOL_NORMAL,
                                       history[-2].timing, 0, params.RESET_VALUES[params.RHO])
        state = loop.update(state, record, KP, KI, 0)
        history.append(state)
        truth = start + (symbol + 1) * drift
        rows.append((symbol + 1, state.tau / 2 ** 24 - truth, state.nu / 2 ** 24))
    return rows


def check_followed(rows, drift, settled):
    """From symbol `settled` on, within two samples of the true start and OFFSET within 0.1 of the drift."""
    late = [row for row in rows if row[0] >= settled]
    worst = max(abs(error) for _, error, _ in late)
    assert worst <= 2.0, "%.2f samples from the true start after symbol %d" % (worst, settled)
    offset = np.mean([nu for _, _, nu in late])
    assert abs(offset - drift) <= 0.1, "mean OFFSET %.3f for a drift of %.4f" % (offset, drift)


def test_prefix_is_a_copy_of_the_body_end():
    for offset in (0.0, 3.0, 0.3, -2.7):
        spec, stream = carrier_stream(offset, repeat=False)
        start = -((-stream.true_start(2)) // st.DELAY_FRACTION)
        prefix = np.arange(start, start + params.CP_NORMAL - 1)
        assert np.array_equal(stream.i[prefix], stream.i[prefix + params.BODY])
        assert np.array_equal(stream.q[prefix], stream.q[prefix + params.BODY])


def test_search_finds_a_whole_sample_start():
    spec, stream = carrier_stream(3.0, repeat=False)
    for symbol in (1, 2, 3):
        record = search.capture_record(stream.i, stream.q, 0, spec.start(symbol), 0, 0, 0xF000)
        assert record.peak == L // 2 + 3


def test_loop_settles_on_the_true_start():
    estimates = track(2.0)
    check_settled(estimates, 2.0)
    distances = [abs(e - estimates[-1]) for e in estimates]
    assert all(b <= a for a, b in zip(distances, distances[1:])), "the estimate oscillates"


def test_centre_of_the_lag_entries_is_caught():
    # The centre of the L entries, (L - 1) / 2, instead of L/2 leaves the window half a sample late
    assert abs(track(2.0, centre_q24=(L // 2) << 24)[-1] - track(2.0)[-1]) < 1e-6
    with pytest.raises(AssertionError):
        check_settled(track(2.0, centre_q24=(L - 1) << 23), 2.0)


def test_gaussian_stream_has_exact_copies():
    stream_i, stream_q, pre = gaussian_stream(3, 3, 2.0, 0.0)
    start = pre + params.SYMBOL_NORMAL + 2
    prefix = np.arange(start, start + params.CP_NORMAL)
    assert np.array_equal(stream_i[prefix], stream_i[prefix + params.BODY])
    assert np.array_equal(stream_q[prefix], stream_q[prefix + params.BODY])
    assert 5700 < np.std(stream_i[pre:]) < 6300


@pytest.mark.parametrize("start", [-2.0, -1.0, 0.0, 1.0, 2.0])
def test_fixed_start_is_held(start):
    # Noise puts about one peak in 40 on an edge lag while the start lies well inside the window
    for seed in range(8):
        check_followed(follow(100 + seed, 60, start, 0.0), 0.0, 20)


@pytest.mark.parametrize("drift", [0.0625, -0.0625, 0.25, -0.25])
def test_drift_is_followed(drift):
    for seed in range(8):
        check_followed(follow(200 + seed, 60, 0.0, drift), drift, 20)


@pytest.mark.parametrize("start", [-4.0, 2.9375, 3.0])
@pytest.mark.parametrize("drift", [-0.25, 0.0, 0.25])
def test_start_at_the_window_edges_settles(start, drift):
    # The interface specification's figure covers every start in the window: an upper start that
    # moves early is followed upward first, and one at the top edge that moves late leaves at once
    for seed in range(4):
        check_followed(follow(600 + seed, 70, start, drift), drift, 35)


@pytest.mark.parametrize("drift, settled", [(0.5, 30), (-0.5, 30), (0.75, 80), (-0.75, 30), (1.0, 130), (-1.0, 40)])
def test_drift_up_to_the_clamp_is_followed(drift, settled):
    # The window reaches 3 samples late and 4 early and the capture's timing is a symbol old, so a
    # late-moving start settles more slowly
    for seed in range(4):
        check_followed(follow(300 + seed, settled + 30, 0.0, drift), drift, settled)


@pytest.mark.parametrize("start", [-10.0, 10.0])
def test_start_beyond_the_window_is_approached(start):
    for seed in range(4):
        rows = follow(400 + seed, 80, start, 0.0)
        errors = [abs(error) for _, error, _ in rows]
        assert all(b < a for a, b in zip(errors[:6], errors[1:6])), "no steady approach: %s" % errors[:6]
        check_followed(rows, 0.0, 50)


def test_special_records():
    # An edge peak is an ordinary measurement at its own lag, without interpolation
    state = loop.CarrierState(tau=5 << 24, nu=1234)
    edge_low = search.Record(0, 0, 0, 1000, 900, 5000, 3, 0)
    edge_high = replace(edge_low, peak=L - 1)
    assert loop.interpolate(edge_low)[0] != 0
    for edge, lag_offset in ((edge_low, -L // 2), (edge_high, L // 2 - 1)):
        error = ((3 + lag_offset) << 24) - state.tau
        after = loop.update(state, edge, KP, KI, 0)
        assert after.tau == state.tau + state.nu + ((KP * error) >> 16)
        assert after.nu == state.nu + ((KI * error) >> 16)
        assert after.count == 1 and after.last_peak & 0x1FF == 0x100 | edge.peak
    flat = search.Record(0, 5, 1000, 1000, 1000, 5000, 0, 0)
    assert loop.interpolate(flat) == (0, True)
    assert loop.update(state, flat, KP, KI, 0).last_peak & 0x200
    for held in (replace(flat, extended=1), replace(flat, energy=10)):
        after = loop.update(state, held, KP, KI, 100)
        assert (after.tau, after.nu, after.count) == (state.tau, state.nu, state.count)
    # At half gain from one sample inside the limit, an edge measurement two samples out lands on
    # the limit, and one that leaves T beyond it is clamped with mu = 0
    limit = params.T_LIMIT
    for edge, step, onto_timing, past_timing in ((edge_high, 1, limit - 2, limit), (edge_low, -1, 3 - limit, 2 - limit)):
        inside = loop.CarrierState(tau=step * (limit - 1) << 24)
        onto = loop.update(inside, replace(edge, timing=onto_timing), 0x8000, 0, 0)
        past = loop.update(inside, replace(edge, timing=past_timing), 0x8000, 0, 0)
        assert (onto.tau, onto.limit) == (step * limit << 24, False)
        assert (past.tau, past.limit) == (step * limit << 24, True)
    held_edge = loop.update(state, replace(edge_low, extended=1), KP, KI, 0)
    assert (held_edge.tau, held_edge.nu, held_edge.count) == (state.tau, state.nu, state.count)


def test_loop_update_and_clamps():
    # tau moves by the old nu; nu then takes the integral step and is held to one sample
    record = search.Record(0, L // 2 + 1, 800, 1000, 800, 5000, 0, 0)
    near = (1 << 24) - 100
    for nu in (near, -near):
        state = loop.CarrierState(tau=0, nu=nu)
        after = loop.update(state, record, 0x2000, 0x4000, 0)
        error = 1 << 24
        assert after.tau == nu + ((0x2000 * error) >> 16)
        expected = nu + ((0x4000 * error) >> 16)
        assert after.nu == max(-(1 << 24), min(1 << 24, expected))
    assert loop.update(loop.CarrierState(nu=near), record, 0x2000, 0x4000, 0).nu == 1 << 24
    assert loop.update(loop.CarrierState(nu=-near), replace(record, peak=L // 2 - 1), 0x2000, 0x4000, 0).nu == -1 << 24

    # Writes: TIMING_INT beyond 224 clamps with mu = 0 and the limit bit, OFFSET beyond one sample clamps
    state = loop.CarrierState(tau=(5 << 24) | 0x123456)
    for value, timing, limit in ((224, 224, False), (225, 224, True), (-225 & 0x3FF, -224, True),
                                 (-224 & 0x3FF, -224, False), (0x1FF, 224, True)):
        written = loop.write(state, 0, value)
        assert (written.timing, written.limit) == (timing, limit)
        assert written.phase == (0 if limit else 0x123456)
    for value, nu in ((0x7FFFFFFF, 1 << 24), (0x80000000, -1 << 24), (0x01000000, 1 << 24),
                      (0xFEFFFFFF, -1 << 24), (0x00FFFFFF, 0x00FFFFFF)):
        assert loop.write(state, 8, value).nu == nu


def test_resampler_is_exact_at_zero_phase_and_close_between_samples():
    n = np.arange(6000, dtype=np.int64)
    tone = np.round(20000 * np.cos(2 * np.pi * 40 * n / 4096)).astype(np.int64)
    zero_i, _ = resampler.window(tone, tone, 300, params.CP_NORMAL, 2, 0, 0)
    assert np.array_equal(zero_i, tone[300 + params.CP_NORMAL + 2:300 + params.CP_NORMAL + 2 + params.BODY])
    half_i, _ = resampler.window(tone, tone, 300, params.CP_NORMAL, 2, 1 << 23, 0)
    j = np.arange(params.CP_NORMAL, params.CP_NORMAL + params.BODY) + 302.5
    ideal = 20000 * np.cos(2 * np.pi * 40 * j / 4096)
    assert np.max(np.abs(half_i - ideal)) < 4


def test_settle_scenario_converges_without_oscillation():
    scn = generate.settle()
    scn.actions.sort(key=lambda a: a.time)
    generate.Model(scn).run()
    generate.check_settling(scn)


def test_case_files_are_current(tmp_path):
    for make in generate.SCENARIOS:
        generate.write_case(make(), tmp_path)
    generate.write_sine(tmp_path)
    for path in tmp_path.glob("*.hex"):
        assert filecmp.cmp(path, ROOT / "tests" / "cases" / path.name, shallow=False), path.name
