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


def test_special_records():
    state = loop.CarrierState(tau=5 << 24, nu=1234)
    edge_low = search.Record(0, 0, 0, 1000, 900, 5000, 3, 0)
    edge_high = replace(edge_low, peak=L - 1)
    assert loop.update(state, edge_low, 0x2000, 0x400, 0).tau == (3 - L // 2) << 24
    assert loop.update(state, edge_high, 0x2000, 0x400, 0).tau == (3 + L // 2) << 24
    assert loop.update(state, edge_low, 0x2000, 0x400, 0).nu == 1234
    flat = search.Record(0, 5, 1000, 1000, 1000, 5000, 0, 0)
    assert loop.interpolate(flat) == (0, True)
    assert loop.update(state, flat, 0x2000, 0x400, 0).last_peak & 0x200
    for held in (replace(flat, extended=1), replace(flat, energy=10)):
        after = loop.update(state, held, 0x2000, 0x400, 100)
        assert (after.tau, after.nu, after.count) == (state.tau, state.nu, state.count)
    for edge, step in ((edge_high, 1), (edge_low, -1)):
        # An edge step onto the limit is not clamped, one past it is
        start = step * (params.T_LIMIT - L // 2)
        onto = loop.update(loop.CarrierState(tau=start << 24), replace(edge, timing=start), 0x2000, 0, 0)
        past = loop.update(loop.CarrierState(tau=start << 24), replace(edge, timing=start + step), 0x2000, 0, 0)
        assert (onto.tau, onto.limit) == (step * params.T_LIMIT << 24, False)
        assert (past.tau, past.limit) == (step * params.T_LIMIT << 24, True)
    held_edge = loop.update(state, replace(edge_low, extended=1), 0x2000, 0x400, 0)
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
