#!/usr/bin/env python3
"""Write the testbench case files: scenario, bus actions with expected reads, and windows."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import params, scenario as sc, stimulus as st  # noqa: E402
from model.aligner import UPDATE_MARGIN, Model  # noqa: E402

HERE = Path(__file__).resolve().parent
MAGIC = 0x53414331
HEADER_WORDS = 16
CARRIER_WORDS = 12
ACTION_WORDS = 16
WINDOW_WORDS = 8
Q12 = st.DELAY_FRACTION
ALL = 0xFFFF
HALF = params.SEARCH_LAGS // 2

# Alternation data: bit 0 is the repeated sample's rx_sop and bits [15:8] the idle cycles ahead of
# it. With REPEAT_CHOSEN set, bit 2 names the carrier that repeats, otherwise the last one sent does.
REPEAT_CHOSEN = 0x2


def q12(samples):
    return int(round(samples * Q12))


def base(name, seed, symbols, rho=0xF000, kp=None, ki=None, threshold=None, enable=ALL, gap=0,
         ecp_mask=0):
    spec = st.StreamSpec(seed=seed, symbols=symbols, ecp_mask=ecp_mask)
    scn = sc.Scenario(name, spec, gap_permille=gap)
    scn.add(sc.SETUP, sc.WRITE, params.CONTROL, enable)
    if rho is not None:
        scn.add(sc.SETUP, sc.WRITE, params.RHO, rho)
    if kp is not None:
        scn.add(sc.SETUP, sc.WRITE, params.KP, kp)
    if ki is not None:
        scn.add(sc.SETUP, sc.WRITE, params.KI, ki)
    if threshold is not None:
        scn.add(sc.SETUP, sc.WRITE, params.ENERGY_THRESHOLD, threshold)
    return scn


def state_reads(scn, symbol, carriers, phase=600):
    for q in carriers:
        scn.add(scn.at(symbol, phase), sc.STATE, extra=q, slack=3000)


def status_reads(scn, symbol, phase=2300, registers=(params.LANE_STATUS, params.LIMIT_STATUS)):
    for address in registers:
        scn.add(scn.at(symbol, phase), sc.READ, address, slack=1500)


def resync(scn, symbol, q, timing, phase_value, offset, phase=1500):
    register = params.carrier_register
    scn.add(scn.at(symbol, phase), sc.WRITE, register(params.TIMING_INT, q), timing & 0x3FF)
    scn.add(scn.at(symbol, phase), sc.WRITE, register(params.TIMING_FRAC, q), phase_value)
    scn.add(scn.at(symbol, phase), sc.WRITE, register(params.OFFSET, q), offset & params.MASK32)


def half_sample(scn, symbol, carriers, phase=100):
    """Half-sample phase and no drift, written after the boundary's update and before the load."""
    for q in carriers:
        scn.add(scn.at(symbol, phase), sc.WRITE, params.carrier_register(params.TIMING_FRAC, q), 0x800000)
        scn.add(scn.at(symbol, phase), sc.WRITE, params.carrier_register(params.OFFSET, q), 0)


# Scenarios
def workload():
    rng = random.Random(11)
    scn = base("workload", 101, 7, rho=0xE000)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-2.5, 2.5))
        cs.drift = rng.choice((-1, 1)) * q12(rng.uniform(0.01, 0.08))
    state_reads(scn, 3, range(16))
    state_reads(scn, 6, range(16))
    status_reads(scn, 6)
    return scn


def boundary16():
    rng = random.Random(12)
    scn = base("boundary16", 102, 6, rho=None, gap=75)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-3.0, 2.5))
        cs.drift = q12(rng.uniform(-0.05, 0.05))
    for symbol in range(2, 6):
        state_reads(scn, symbol, range(16))
    status_reads(scn, 5)
    return scn


def extended_prefix():
    rng = random.Random(13)
    scn = base("extended_prefix", 103, 6, ecp_mask=0b001001)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-2.0, 2.0))
        cs.drift = q12(rng.uniform(-0.04, 0.04))
    for symbol in range(2, 6):
        state_reads(scn, symbol, range(16))
    # One window per lane read at exactly half a sample, where the Horner products end in zero bits
    for symbol, carriers in ((2, (0, 5)), (3, (8, 13)), (4, (2, 7)), (5, (10, 15))):
        half_sample(scn, symbol, carriers)
    return scn


def tracking():
    # Reset gains and RHO. Starts and drifts (samples, samples per symbol): fixed starts, drifts of
    # either sign, then starts beyond the window at both ends.
    scn = base("tracking", 113, 32, rho=None)
    plan = [(-2.0, 0.0), (-1.0, 0.0), (0.0, 0.0), (1.0, 0.0), (2.0, 0.0), (0.5, 0.0),
            (0.0, 0.0625), (0.0, -0.0625), (0.0, 0.25), (0.0, -0.25), (0.0, 0.5), (0.0, -0.5),
            (-10.0, 0.0), (-4.5, 0.0), (4.0, 0.0), (10.0, 0.0)]
    for cs, (offset, drift) in zip(scn.stream.carriers, plan):
        cs.tau0 = q12(offset)
        cs.drift = q12(drift)
    for symbol in range(2, scn.stream.symbols):
        state_reads(scn, symbol, range(16))
    return scn


def realign_edges():
    scn = base("realign_edges", 105, 7)
    register = params.carrier_register
    plan = {0: (220, 226.3), 1: (220, 232.0), 2: (-220, -227.2), 3: (-220, -235.0),
            4: (200, 203.6), 5: (-200, -197.5), 6: (224, 224.0), 7: (-224, -226.0),
            8: (224, 229.5), 9: (-224, -229.5)}
    for q, (start, offset) in plan.items():
        scn.stream.carriers[q].tau0 = q12(offset)
        scn.add(sc.SETUP, sc.WRITE, register(params.TIMING_INT, q), start & 0x3FF)
    # T holds to 224 with any mu, so the high edge peak needs a fraction to start from
    scn.add(sc.SETUP, sc.WRITE, register(params.TIMING_FRAC, 8), 0xC00000)
    for q in range(10, 16):
        scn.stream.carriers[q].tau0 = q12(0.5 * (q - 12))

    # Drift held to one sample per symbol, by a write and by the integrator
    scn.stream.carriers[11].tau0 = q12(2.0)
    scn.stream.carriers[12].tau0 = q12(-2.0)
    scn.add(sc.SETUP, sc.WRITE, register(params.OFFSET, 10), 0x7FFFFFFF)
    scn.add(sc.SETUP, sc.WRITE, register(params.OFFSET, 11), 0x00FFF000)
    scn.add(sc.SETUP, sc.WRITE, register(params.OFFSET, 12), -0x00FFF000 & params.MASK32)
    scn.add(sc.SETUP, sc.STATE, extra=10)

    for symbol in range(2, 7):
        state_reads(scn, symbol, range(16))
        status_reads(scn, symbol, registers=(params.LIMIT_STATUS,))

    # Clear two limit bits while their carriers stay clamped, and move one carrier back
    scn.add(scn.at(3, 2600), sc.WRITE, params.LIMIT_STATUS, 0x0180)
    scn.add(scn.at(3, 2700), sc.READ, params.LIMIT_STATUS)
    scn.add(scn.at(4, 2600), sc.WRITE, register(params.TIMING_INT, 6), 0)
    scn.add(scn.at(4, 2700), sc.WRITE, params.LIMIT_STATUS, 0xFFFF)
    scn.add(scn.at(4, 2800), sc.READ, params.LIMIT_STATUS)
    state_reads(scn, 4, (6,), phase=2900)

    # Timing writes beyond the limit, and an offset write beyond one sample
    scn.add(scn.at(5, 2600), sc.WRITE, register(params.TIMING_INT, 13), 300)
    scn.add(scn.at(5, 2600), sc.WRITE, register(params.TIMING_INT, 14), -300 & 0x3FF)
    scn.add(scn.at(5, 2600), sc.WRITE, register(params.OFFSET, 15), 0x80000000)
    scn.add(scn.at(5, 2800), sc.READ, params.LIMIT_STATUS)
    state_reads(scn, 5, (13, 14, 15), phase=2900)

    # Timing steps between two latches. From a step of -288 on, the next capture closes inside the
    # previous tail. Carrier 2 steps by -448 and gets an extra rx_sop while its capture waits for the tail.
    steps = [(145, -140), (140, -140), (224, -224), (200, -100), (-100, 100), (180, -120),
             (150, -150), (160, -130), (224, -64), (120, -168), (100, -200), (60, -224),
             (0, -224), (220, -220), (190, -190), (0, 0)]
    # Written after the boundary's updates and ahead of the state reads, which hold the bus past the
    # latch at index 2,048.
    for q, (first, second) in enumerate(steps):
        scn.add(scn.at(4, 560), sc.WRITE, register(params.TIMING_INT, q), first & 0x3FF)
        scn.add(scn.at(5, 560), sc.WRITE, register(params.TIMING_INT, q), second & 0x3FF)
    scn.stream.carriers[2].extra_symbol = 6
    scn.stream.carriers[2].extra_index = 300
    state_reads(scn, 7, range(16))
    return scn


def zero_flat():
    scn = base("zero_flat", 106, 7)
    carriers = scn.stream.carriers
    for q in range(0, 4):
        carriers[q].mode = st.MODE_ZERO
    for q in range(4, 8):
        carriers[q].mode = st.MODE_DC
        carriers[q].dc = (1000, -1000, 12000, -700)[q - 4]
    for q in range(8, 12):
        carriers[q].mode = st.MODE_DC
        carriers[q].dc = 1000
        # The bump joins the lags from 3 + q - 8 on, which gives interior peaks
        carriers[q].bump_position = params.CP_NORMAL - HALF + 2 + (q - 8)
        carriers[q].bump_delta = 1
    carriers[12].amp_shift = 6
    carriers[12].tau0 = q12(1.5)
    # Full-scale square wave read at half a sample: the resampler output saturates
    carriers[13].mode = st.MODE_SQUARE
    carriers[13].dc = 30000
    scn.add(sc.SETUP, sc.WRITE, params.carrier_register(params.TIMING_FRAC, 13), 0x800000)
    # The same square wave in lane 7 sets bit 28 of E(p) >>> 10 (0x3C598620)
    carriers[14].mode = st.MODE_SQUARE
    carriers[14].dc = 30000
    carriers[15].tau0 = q12(2.1)
    for symbol in range(2, 7):
        state_reads(scn, symbol, range(16))
    # Zero input steps the timing like any flat metric until the threshold holds it
    scn.add(scn.at(4, 3100), sc.WRITE, params.ENERGY_THRESHOLD, 100000)
    scn.add(scn.at(4, 3200), sc.READ, params.ENERGY_THRESHOLD)
    status_reads(scn, 6)
    # A threshold just under the square waves' energy holds every other carrier
    scn.add(scn.at(6, 3000), sc.WRITE, params.ENERGY_THRESHOLD, 0x30000000)
    state_reads(scn, 7, range(12, 16))
    return scn


def settle():
    scn = base("settle", 107, 7, kp=0xC000, ki=0)
    offsets = [0.3, 0.3, -0.3, 1.3, 2.2, -1.7, 0.3, 0.3,
               0.3, 0.55, -0.45, 0.3, -3.3, -2.3, 0.3, 0.3]
    for cs, offset in zip(scn.stream.carriers, offsets):
        cs.repeat = True
        cs.tau0 = q12(offset)
    for symbol in range(2, 7):
        state_reads(scn, symbol, range(16))
    return scn


def config_change():
    scn = base("config_change", 108, 8, enable=0x7DFF, gap=40)
    carriers = scn.stream.carriers
    rng = random.Random(14)
    for cs in carriers:
        cs.tau0 = q12(rng.uniform(-2.5, 2.5))
        cs.drift = q12(rng.uniform(-0.03, 0.03))
    carriers[5].missing_mask = 1 << 3
    carriers[12].extra_symbol = 2
    carriers[12].extra_index = 1500

    scn.add(scn.at(1, 600), sc.PROCEDURE, extra=sc.PROC_REGISTERS, slack=600)
    scn.add(scn.at(1, 3100), sc.WRITE, params.CONTROL, 0xFFFF7FFF, slack=700)
    scn.add(scn.at(1, 3200), sc.READ, params.CONTROL, slack=700)
    status_reads(scn, 1, phase=3300)

    # Carrier 0 goes off alone in lane 0, before carrier 1 latches its timing
    scn.add(scn.at(2, 1500), sc.WRITE, params.CONTROL, 0x7FF2)
    scn.add(scn.at(2, 1600), sc.READ, params.LANE_STATUS)
    scn.add(scn.at(2, 2500), sc.ALTERNATION, extra=1, data=0)
    scn.add(scn.at(2, 2600), sc.ALTERNATION, extra=6, data=1)
    # A repeat after five idle cycles is still a repeat
    scn.add(scn.at(2, 2700), sc.ALTERNATION, extra=3, data=5 << 8)
    # Carrier 14 repeats halfway through a checked window. The dropped sample must not advance its
    # stream address, or every later read of the window lands one sample off.
    scn.add(scn.at(2, 2550), sc.ALTERNATION, extra=7, data=REPEAT_CHOSEN)
    scn.add(scn.at(2, 2800), sc.PROCEDURE, extra=sc.PROC_ERRORS, slack=600)
    scn.add(scn.at(3, 2500), sc.WRITE, params.CONTROL, 0x7FFF)
    scn.add(scn.at(3, 2600), sc.READ, params.LANE_STATUS)

    # Gains and threshold between updates
    scn.add(scn.at(3, 1200), sc.WRITE, params.KP, 0x4000)
    scn.add(scn.at(3, 1250), sc.WRITE, params.KI, 0x0800)
    scn.add(scn.at(3, 1300), sc.WRITE, params.ENERGY_THRESHOLD, 5)
    scn.add(scn.at(3, 1350), sc.READ, params.KP)
    scn.add(scn.at(3, 1400), sc.READ, params.KI)

    # RHO changes while the lags of symbol 4 close
    scn.add(scn.at(5, -150), sc.WRITE, params.RHO, 0x9000, slack=40)
    # Every permitted record is checked on eight carriers; all timings are set
    # again before the next latch and the rest of the state after it
    state_reads(scn, 5, range(4))
    for q in range(15):
        scn.add(scn.at(5, 1250), sc.WRITE, params.carrier_register(params.TIMING_INT, q), 0, slack=200)
    for q in range(15):
        scn.add(scn.at(5, 2300), sc.WRITE, params.carrier_register(params.TIMING_FRAC, q), 0x400000)
        scn.add(scn.at(5, 2300), sc.WRITE, params.carrier_register(params.OFFSET, q), 0x20000)

    # Carriers 3, 7, 9, 11 and 13, the second carrier of their lanes, are switched off after the last tail
    # sample of the capture from symbol 5 and before its last lag leaves the correlator. Only the
    # capture-complete flag can then hold the record back. T is 0 on all of them at that latch, and their
    # tails end in the same cycle. The time is exact to the bus cycle. A bus cycle earlier the write cuts
    # the tail of carrier 7 short, and a bus cycle later carriers 9 and 11 have already sent their records.
    scn.add(scn.at(7, -8), sc.WRITE, params.CONTROL, 0x7FFF & ~0x2A88, slack=40)

    # Carriers 5 and 12 lost their reference: set their state before the next latch
    for q in (5, 12):
        resync(scn, 4, q, 1, 0x100000, 0, phase=1600)
    for symbol in (6, 7):
        state_reads(scn, symbol, range(15))
        status_reads(scn, symbol)
    return scn


def write_collide():
    scn = base("write_collide", 109, 7)
    rng = random.Random(15)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-2.5, 2.5))
        cs.drift = q12(rng.uniform(-0.03, 0.03))
    register = params.carrier_register
    bursts = [(2, 1, params.TIMING_FRAC, 0x123456), (3, 6, params.TIMING_INT, 2),
              (4, 11, params.OFFSET, 0x00031000), (5, 15, params.TIMING_FRAC, 0xFEDCBA)]
    for symbol, q, base_address, value in bursts:
        start = scn.at(symbol, -60)
        scn.add(start, sc.BURST, register(base_address, q), value, extra=scn.at(symbol, 340), slack=40)
        state_reads(scn, symbol, (q,), phase=600)
        resync(scn, symbol, q, 1, 0x200000, 0x8000, phase=800)
    for symbol in range(2, 7):
        state_reads(scn, symbol, [q for q in range(16) if q not in (1, 6, 11, 15)], phase=1000)
    return scn


def reset_datapath():
    scn = base("reset_datapath", 110, 8, gap=20)
    rng = random.Random(16)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-2.5, 2.5))
    # Plain reset in mid-traffic, then one in each cycle of a datapath transfer. After
    # each a lane repeats a carrier, so every one checks when samples are taken again.
    scn.add(scn.at(1, 800), sc.RESET_CORE, data=sc.PLAIN, extra=7, slack=400)
    for cycle in range(14):
        scn.add(scn.at(1, 1300 + 260 * cycle), sc.RESET_CORE, data=cycle, extra=cycle % params.LANES,
                slack=400)
    for cycle in (1, 2):
        scn.add(scn.at(2, 400 + 300 * cycle), sc.RESET_CORE, data=sc.EARLY + cycle, extra=cycle + 3, slack=400)
    scn.add(scn.at(2, 1500), sc.WRITE, params.CONTROL, ALL)
    scn.add(scn.at(2, 1550), sc.WRITE, params.RHO, 0xF000)
    status_reads(scn, 2, phase=1600)
    for symbol in (4, 5):
        state_reads(scn, symbol, range(16))
        status_reads(scn, symbol, phase=3000)

    # Late plain reset, with every register and loop state away from its reset value
    register = params.carrier_register
    scn.add(scn.at(6, 450), sc.WRITE, params.ENERGY_THRESHOLD, 0x00C0FFEE)
    scn.add(scn.at(6, 450), sc.WRITE, params.KP, 0x3456)
    scn.add(scn.at(6, 450), sc.WRITE, params.KI, 0x0123)
    scn.add(scn.at(6, 450), sc.WRITE, register(params.TIMING_INT, 6), 300)
    scn.add(scn.at(6, 450), sc.WRITE, register(params.OFFSET, 9), 0x00400000)
    scn.add(scn.at(6, 650), sc.READ, params.LIMIT_STATUS)
    scn.add(scn.at(6, 850), sc.RESET_CORE, data=sc.PLAIN, extra=2)
    for address in (params.ENERGY_THRESHOLD, params.KI, params.LIMIT_STATUS):
        scn.add(scn.at(6, 1150), sc.READ, address)
    scn.add(scn.at(6, 1350), sc.WRITE, params.CONTROL, ALL)
    scn.add(scn.at(6, 1400), sc.WRITE, params.RHO, 0xF000)
    state_reads(scn, 7, range(16))
    status_reads(scn, 7, phase=3000)
    return scn


def reset_ahb():
    # The largest energy weight puts the neighbours of a peak below zero
    scn = base("reset_ahb", 111, 5, rho=0xFFFF, threshold=3)
    rng = random.Random(17)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-2.5, 2.5))
        cs.drift = q12(rng.uniform(-0.03, 0.03))
    # One carrier per lane a few LSBs above zero, where the low bits of the lag sums pick the peak
    for cs in scn.stream.carriers[::2]:
        cs.amp_shift = 10
    # Transfers at the end of a bus reset, and datapath accesses cut by one, before the stream starts
    scn.add(sc.SETUP, sc.PROCEDURE, extra=sc.PROC_BUS_RELEASE)
    scn.add(sc.SETUP, sc.PROCEDURE, extra=sc.PROC_BUS_CUT)
    scn.add(scn.at(2, 700), sc.RESET_AHB, data=sc.PLAIN, slack=400)
    for cycle in range(14):
        scn.add(scn.at(2, 1000 + 300 * cycle), sc.RESET_AHB, data=cycle, slack=400)
    scn.add(scn.at(3, 1000), sc.READ, params.ENERGY_THRESHOLD, slack=1000)
    scn.add(scn.at(3, 1050), sc.READ, params.RHO, slack=1000)
    for symbol in (3, 4):
        state_reads(scn, symbol, range(16), phase=1100)
        status_reads(scn, symbol, phase=3000)
    return scn


def reset_min():
    scn = base("reset_min", 112, 6, gap=10)
    rng = random.Random(18)
    for cs in scn.stream.carriers:
        cs.tau0 = q12(rng.uniform(-2.5, 2.5))
    for cycle in range(14):
        scn.add(scn.at(1, 600 + 260 * cycle), sc.RESET_BOTH, data=cycle, extra=(cycle + 3) % params.LANES,
                slack=400)
    scn.add(scn.at(2, 300), sc.RESET_BOTH, data=sc.PLAIN, extra=sc.NO_LANE, slack=400)
    scn.add(scn.at(2, 800), sc.RESET_BOTH, data=sc.TEST_MODE, extra=5, slack=400)
    scn.add(scn.at(2, 1500), sc.WRITE, params.CONTROL, ALL)
    scn.add(scn.at(2, 1550), sc.WRITE, params.RHO, 0xF000)
    status_reads(scn, 2, phase=1600)
    for symbol in (4, 5):
        state_reads(scn, symbol, range(16))
        status_reads(scn, symbol, phase=3000)
    return scn


SCENARIOS = [workload, boundary16, extended_prefix, tracking, realign_edges, zero_flat,
             settle, config_change, write_collide, reset_datapath, reset_ahb, reset_min]


# Output
def words(scn, model):
    header = [0] * HEADER_WORDS
    carriers = []
    for cs in scn.stream.carriers:
        carriers += [cs.mode, cs.tone_count, cs.amp_shift, int(cs.repeat), cs.tau0, cs.drift, cs.dc,
                     cs.bump_position, cs.bump_delta, cs.missing_mask, cs.extra_symbol, cs.extra_index]
    actions, alternatives = [], []
    for action in scn.actions:
        index = len(alternatives) // 4
        for alternative in action.alternatives:
            alternatives += list(alternative)
        actions += [action.time, action.kind, action.address, action.data, action.extra, action.slack,
                    action.expected, action.mask, len(action.alternatives), index, *action.masks, 0, 0]
    windows = []
    for window in model.window_list():
        flags = window.cp | (window.extended << 16) | (int(window.required) << 17) | (int(window.check) << 18)
        windows += [window.carrier, window.sop, flags, window.timing, window.phase, window.step, 0, 0]
    carrier_offset = HEADER_WORDS
    action_offset = carrier_offset + len(carriers)
    window_offset = action_offset + len(actions)
    alternative_offset = window_offset + len(windows)
    header[:15] = [MAGIC, params.SEARCH_LAGS, scn.stream.seed, scn.stream.pre, scn.stream.stream_length(),
                   scn.gap_permille, scn.stream.ecp_mask, scn.stream.symbol_count(),
                   len(scn.actions), action_offset, len(windows) // WINDOW_WORDS, window_offset,
                   alternative_offset, carrier_offset, scn.stream.symbols]
    return header + carriers + actions + windows + alternatives


# Purpose checks: each fails the generation if a scenario no longer does its job
def loop_reads(scn, q):
    """(tau in 2^-24 samples, nu, LAST_PEAK) of each state read of carrier q."""
    reads = []
    for action in scn.actions:
        if action.kind == sc.STATE and action.extra == q:
            timing, phase, offset, peak = action.alternatives[0]
            reads.append(((params.signed(timing, 10) << 24) + phase, params.signed(offset, 32), peak))
    return reads


def check_settling(scn):
    """The loop state of every carrier approaches its final value and crosses it at most once. The
    one crossing comes from edge peaks in the captures in flight, which can't be interpolated."""
    for q in range(params.CARRIERS):
        taus = [tau for tau, _, _ in loop_reads(scn, q)]
        final = taus[-1]
        distances = [tau - final for tau in taus]
        signs = [d > 0 for d in distances if d]
        if sum(a != b for a, b in zip(signs, signs[1:])) > 1:
            raise SystemExit("settle: carrier %d crosses its final value: %s" % (q, distances))
        if any(abs(b) > abs(a) for a, b in zip(distances, distances[1:])):
            raise SystemExit("settle: carrier %d moves away from its final value" % q)


def check_tracking(scn):
    """Noise puts peaks on the edge lags while the start lies inside the window, and a start beyond
    the window first peaks on its own edge."""
    edges = 0
    for q, cs in enumerate(scn.stream.carriers):
        offset = cs.tau0 / Q12
        peaks = [peak & 0x1FF for _, _, peak in loop_reads(scn, q)]
        if -HALF <= offset < HALF:
            edges += sum(p >> 8 for p in peaks[8:])
        elif (0x100 if offset < 0 else 0x100 | (params.SEARCH_LAGS - 1)) not in peaks[:3]:
            raise SystemExit("tracking: carrier %d at %.2f never peaks on its edge" % (q, offset))
    if edges < 3:
        raise SystemExit("tracking: only %d edge peaks with the start inside the window" % edges)


def symbol_of(scn, time):
    symbol = 0
    while scn.stream.start(symbol + 1) <= time:
        symbol += 1
    return symbol


def latched_writes(scn, q):
    """TIMING_INT writes of carrier q that the next latch takes, by symbol."""
    writes = {}
    for action in scn.actions:
        address = params.carrier_register(params.TIMING_INT, q)
        if action.kind != sc.WRITE or action.address != address or action.time < 0:
            continue
        symbol = symbol_of(scn, action.time)
        phase = action.time - scn.stream.start(symbol)
        if params.T_LIMIT + UPDATE_MARGIN < phase < params.LATCH_INDEX:
            writes[symbol] = params.signed(action.data, 10)
    return writes


def check_realign_edges(scn):
    """Clamps of T and nu, steps of T into the previous tail, and an update from every capture."""
    limit = params.T_LIMIT << 24
    first = {q: loop_reads(scn, q) for q in range(params.CARRIERS)}
    facts = {
        "edge peak clamped": first[8][0][0] == limit and first[9][0][0] == -limit
                             and all(r[2] & 0x100 for r in (first[8][0], first[9][0])),
        "update clamped": first[7][0][0] == -limit,
        "timing writes clamped": [r[0] for r in first[13] if abs(r[0]) == limit] == [limit]
                                 and [r[0] for r in first[14] if abs(r[0]) == limit] == [-limit],
        "offset write clamped": first[10][0][1] == params.OFFSET_LIMIT
                                and -params.OFFSET_LIMIT in [r[1] for r in first[15]],
        "offset update clamped": params.OFFSET_LIMIT in [r[1] for r in first[11][1:]]
                                 and -params.OFFSET_LIMIT in [r[1] for r in first[12][1:]],
    }
    statuses = [a.expected for a in scn.actions if a.kind == sc.READ and a.address == params.LIMIT_STATUS]
    facts["limit bits cleared and set again"] = (0x0200 in statuses and 0 in statuses
                                                 and any(v & 0x6000 == 0x6000 for v in statuses))

    # From a step of -288 on the next capture closes before the previous tail ends
    latched = {q: latched_writes(scn, q) for q in range(params.CARRIERS)}
    steps = [writes[s + 1] - writes[s] for writes in latched.values() for s in writes if s + 1 in writes]
    facts["steps into the previous tail"] = (sum(step <= -288 for step in steps) >= 4
                                             and min(steps) == -2 * params.T_LIMIT)

    # The extra rx_sop must come while the closed capture waits for the tail (512 samples)
    waits = []
    for q, cs in enumerate(scn.stream.carriers):
        timing = latched[q].get(cs.extra_symbol - 1)
        if cs.extra_symbol >= 0 and timing is not None:
            start = scn.stream.start(cs.extra_symbol)
            close = start + timing - HALF + params.CP_NORMAL + params.SEARCH_LAGS - 1
            waits.append(0 < start + cs.extra_index - close < 512)
    facts["rx_sop while a closed capture waits"] = any(waits)
    missing = [name for name, seen in facts.items() if not seen]
    if missing:
        raise SystemExit("realign_edges: not reached: " + ", ".join(missing))

    # One update per symbol between the reads at the same phase
    for q in range(params.CARRIERS):
        counts = [a.alternatives[0][3] >> 16 for a in scn.actions if a.kind == sc.STATE and a.extra == q
                  and a.time >= 0 and a.time - scn.stream.start(symbol_of(scn, a.time)) == 600]
        if counts != list(range(counts[0], counts[0] + len(counts))):
            raise SystemExit("realign_edges: carrier %d update counts %s" % (q, counts))


def check_zero_flat(scn):
    """Past the last threshold only the square waves update, and only with bit 28 of their energy."""
    threshold = [a.data for a in scn.actions if a.kind == sc.WRITE and a.address == params.ENERGY_THRESHOLD][-1]
    for q in range(12, 16):
        cs = scn.stream.carriers[q]
        (_, _, before), (_, _, after) = loop_reads(scn, q)[-2:]
        low = (after >> 11) & 1
        if cs.mode != st.MODE_SQUARE:
            if not low:
                raise SystemExit("zero_flat: carrier %d not held by the threshold" % q)
            continue
        energy = (params.CP_NORMAL * 4 * cs.dc * cs.dc) >> params.RECORD_SHIFT
        if not energy >= threshold > energy & ~(1 << 28):
            raise SystemExit("zero_flat: carrier %d energy %08x does not need bit 28 to pass %08x"
                             % (q, energy, threshold))
        if low or (after >> 16) != (before >> 16) + 1:
            raise SystemExit("zero_flat: carrier %d made no update past the threshold" % q)


def check_config_change(scn):
    """Carrier 1 updates at every symbol while carrier 0 beside it is switched off and on."""
    counts = [peak >> 16 for _, _, peak in loop_reads(scn, 1)]
    if counts != list(range(counts[0], counts[0] + len(counts))):
        raise SystemExit("config_change: carrier 1 update counts %s" % counts)
    controls = [a for a in scn.actions if a.kind == sc.WRITE and a.address == params.CONTROL and a.time >= 0]
    if not any((a.data ^ b.data) & 3 == 1 for a, b in zip(controls, controls[1:])):
        raise SystemExit("config_change: carrier 0 never changes alone in lane 0")

    # The late switch-off of odd carriers comes just ahead of the tail end of the capture from symbol 5
    late = controls[-1]
    for q in range(1, params.CARRIERS, 2):
        if (late.data >> q) & 1 or q == 15:
            continue
        tail_end = scn.stream.start(6) - HALF + params.BODY + params.CP_NORMAL + params.SEARCH_LAGS - 2
        if latched_writes(scn, q).get(5) != 0 or not 0 < tail_end - late.time <= 12:
            raise SystemExit("config_change: carrier %d is not switched off at the end of its tail" % q)


CHECKS = {"settle": check_settling, "tracking": check_tracking, "realign_edges": check_realign_edges,
          "zero_flat": check_zero_flat, "config_change": check_config_change}


# Rough bus time of each action in carrier samples, from 36 samples per datapath access
DURATION = {sc.WRITE: 40, sc.READ: 40, sc.STATE: 150, sc.ALTERNATION: 2, sc.RESET_CORE: 300,
            sc.RESET_AHB: 300, sc.RESET_BOTH: 300, sc.PROCEDURE: 2700}


def allow_queueing(scn):
    """Widen each action's slack by the time that the actions queued before it take."""
    busy_until = 0
    for action in scn.actions:
        if action.time < 0:
            continue
        start = max(action.time, busy_until)
        action.slack = max(action.slack, start - action.time + 200)
        duration = action.extra - start if action.kind == sc.BURST else DURATION[action.kind]
        busy_until = start + duration


def write_case(scn, directory):
    scn.actions.sort(key=lambda a: a.time)
    allow_queueing(scn)
    model = Model(scn).run()
    if scn.name in CHECKS:
        CHECKS[scn.name](scn)
    data = words(scn, model)
    path = directory / (scn.name + ".hex")
    with open(path, "w") as handle:
        handle.write("// generated by tests/cases/generate.py, scenario %s, SEARCH_LAGS %d\n"
                     % (scn.name, params.SEARCH_LAGS))
        for word in data:
            handle.write("%08x\n" % (word & params.MASK32))
    return path, model


def write_sine(directory):
    path = directory / "sine_table.hex"
    with open(path, "w") as handle:
        handle.write("// generated by tests/cases/generate.py, 4096-entry sine table, 16-bit signed\n")
        for value in st.sine_table():
            handle.write("%04x\n" % (value & 0xFFFF))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=HERE)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_sine(arguments.out)
    for make in SCENARIOS:
        if arguments.names and make.__name__ not in arguments.names:
            continue
        scn = make()
        path, model = write_case(scn, arguments.out)
        required = sum(w.required for w in model.windows)
        checked = sum(w.check for w in model.windows)
        print("%-16s seed %08x  %6d samples  %3d actions  %3d windows (%d required, %d checked)"
              % (scn.name, scn.stream.seed, scn.stream.stream_length(), len(scn.actions),
                 len(model.windows), required, checked))


if __name__ == "__main__":
    main()
