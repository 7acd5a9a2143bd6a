"""Settling of the tracking loop in the reference model, over starts, drifts and seeds.

Each run is the model test's `follow`: Gaussian symbols (standard deviation 6000 on I and Q) with
exact-copy prefixes, a carrier enabled with tau = 0 and nu = 0 at the reset gains, L = 8, and the
estimate that the window of each symbol uses compared with that symbol's true start. Symbol 0 is
the one whose rx_sop seeds the carrier, and symbol 2 is the first with a measured estimate.

  sweep   true starts over the search window (-L/2 to L/2 - 1 at symbol 0) and drifts up to a
          quarter sample per symbol either way, every run with a seed of its own. For each first
          symbol N: the runs and the windows from N on that lie more than two samples off, the
          worst error from N on, and the worst distance of OFFSET's average from the drift; then
          the windows more than two samples off by start range.
  table   the design plan's Tracking range table at one start: for each drift, the symbol from
          which the estimate stays within two samples, as the median and the 95th percentile
          over seeds.
  pullin  fixed starts beyond the window (-10 and +10 by default), with optional noise added to
          every sample after the prefix copy: the symbol from which the estimate stays within two
          samples, the overshoot past the true start with the symbol of its peak, and the largest
          swing back after that peak, as the median, the 95th and 99th percentiles and the largest
          over seeds.

The figures are printed, not checked; the documents cite the run that printed them.
"""

import argparse
import itertools
import os
import sys
from concurrent.futures import ProcessPoolExecutor

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import test_model  # noqa: E402

L = test_model.L
FIRST_SYMBOLS = (20, 25, 28, 30, 32, 35, 40, 50, 60, 80)
TOLERANCE = 2.0


def settled(over):
    """The symbol from which a run stays within two samples (symbol 2 is the first measured)."""
    return max([symbol + 1 for symbol, _ in over] + [2])


def one_run(job):
    """(start, drift, seed, [(symbol, error) over two samples], {N: worst error}, {N: OFFSET error},
    OFFSET error from the run's own settled symbol on)."""
    seed, symbols, start, drift = job
    rows = test_model.follow(seed, symbols, start, drift)
    over = [(symbol, error) for symbol, error, _ in rows if abs(error) > TOLERANCE]
    worst, offset = {}, {}
    for first in FIRST_SYMBOLS:
        late = [row for row in rows if row[0] >= first]
        if late:
            worst[first] = max(abs(error) for _, error, _ in late)
            offset[first] = abs(np.mean([nu for _, _, nu in late]) - drift)
    late = [nu for symbol, _, nu in rows if symbol >= settled(over)]
    own = abs(np.mean(late) - drift) if late else float("inf")
    return start, drift, seed, over, worst, offset, own


def run_all(jobs, workers, task=one_run):
    with ProcessPoolExecutor(workers) as pool:
        return list(pool.map(task, jobs, chunksize=8))


def pull_in_run(job):
    """(start, settled symbol, overshoot, symbol of the overshoot's peak, largest swing back after
    it) of one run at zero drift."""
    seed, symbols, start, noise = job
    rows = test_model.follow(seed, symbols, start, 0.0, noise)
    over = [(symbol, error) for symbol, error, _ in rows if abs(error) > TOLERANCE]
    # The error starts at -start, so an overshoot is an error of the start's own sign
    past = [(np.sign(start) * error, symbol) for symbol, error, _ in rows]
    overshoot, peak = max(past)
    back = max([-error for error, symbol in past if symbol > peak] + [0.0])
    return start, settled(over), max(overshoot, 0.0), peak, back


def sweep(args):
    count = int(round((L - 1) / args.start_step)) + 1
    starts = [-L // 2 + k * args.start_step for k in range(count)]
    drifts = sorted({sign * k * 0.0625 for k in range(5) for sign in (1, -1)})
    # Every run has a seed of its own, so that no symbol data is shared between runs
    jobs = [(args.seed_base + index, args.symbols, start, drift) for index, (start, drift, _) in
            enumerate(itertools.product(starts, drifts, range(args.seeds)))]
    results = run_all(jobs, args.jobs)
    last_symbol = args.symbols
    print("sweep: %d runs, starts %+g to %+g in steps of %g, drifts %s, %d seeds each (from %d), "
          "symbols 2 to %d" % (len(results), starts[0], starts[-1], args.start_step,
                               " ".join("%+g" % d for d in drifts), args.seeds, args.seed_base, last_symbol))
    print("%-6s %-24s %-30s %-10s %s" % ("from", "runs over two samples", "windows over two samples",
                                         "worst", "OFFSET average off the drift, worst"))
    for first in FIRST_SYMBOLS:
        if first > last_symbol:
            continue
        runs = sum(1 for r in results if any(symbol >= first for symbol, _ in r[3]))
        windows = sum(sum(1 for symbol, _ in r[3] if symbol >= first) for r in results)
        observed = len(results) * (last_symbol - first + 1)
        worst = max(r[4][first] for r in results)
        offset = max(r[5][first] for r in results)
        print("%-6d %-24s %-30s %-10.3f %.4f" % (first, "%d of %d" % (runs, len(results)),
                                                "%d of %d (%.1f per million)" % (windows, observed,
                                                                                   1e6 * windows / observed),
                                                worst, offset))
    print("windows over two samples per million, by start at symbol 0 (rows) and first symbol (columns):")
    columns = [first for first in (20, 25, 28, 30, 32, 35, 40) if first <= last_symbol]
    print("  %-10s" % "start" + "".join("%10d" % first for first in columns))
    edges = list(range(-L // 2, L // 2))
    for low in edges:
        chosen = [r for r in results if (low <= r[0] < low + 1) or (low == edges[-1] and r[0] >= low)]
        cells = []
        for first in columns:
            windows = sum(sum(1 for symbol, _ in r[3] if symbol >= first) for r in chosen)
            cells.append("%10.1f" % (1e6 * windows / (len(chosen) * (last_symbol - first + 1))))
        label = "[%+d,%+d)" % (low, low + 1) if low < edges[-1] else "%+d" % low
        print("  %-10s" % label + "".join(cells))


def table(args):
    drifts = [0.25, 0.5, 0.75, 1.0]
    jobs = [(args.seed_base + index, args.symbols, args.start, sign * drift) for index, (drift, sign, _) in
            enumerate(itertools.product(drifts, (1, -1), range(args.seeds)))]
    results = run_all(jobs, args.jobs)
    print("table: start %+g at symbol 0, %d seeds each (from %d), symbols 2 to %d; symbol from which the "
          "estimate stays within two samples, median and 95th percentile over seeds, and the worst "
          "distance of OFFSET's average from the drift from there on"
          % (args.start, args.seeds, args.seed_base, args.symbols))
    for drift in drifts:
        cells = []
        for sign in (1, -1):
            chosen = [r for r in results if r[1] == sign * drift]
            values = sorted(settled(r[3]) for r in chosen)
            cells.append("%d / %d (OFFSET %.4f)" % (int(np.median(values)),
                                                    values[int(np.ceil(0.95 * len(values))) - 1],
                                                    max(r[6] for r in chosen)))
        print("  drift %-5g moving late %-24s moving early %s" % (drift, cells[0], cells[1]))


def spread(values):
    values = sorted(values)
    rank = [values[int(np.ceil(share * len(values))) - 1] for share in (0.95, 0.99)]
    return "%g / %g / %g / %g" % (np.median(values), rank[0], rank[1], values[-1])


def pull_in(args):
    starts = [float(value) for value in args.starts.split(",")]
    jobs = [(args.seed_base + index, args.symbols, start, args.noise) for index, (start, _) in
            enumerate(itertools.product(starts, range(args.seeds)))]
    results = run_all(jobs, args.jobs, pull_in_run)
    print("pullin: starts %s at zero drift, noise %g on I and Q, %d seeds each (from %d), symbols 2 to %d; "
          "median / 95th percentile / 99th percentile / largest over seeds"
          % (" ".join("%+g" % start for start in starts), args.noise, args.seeds, args.seed_base, args.symbols))
    for start in starts:
        chosen = [r for r in results if r[0] == start]
        late = sum(1 for r in chosen if r[1] > args.symbols)
        print("  start %+g: within two samples from symbol %s, overshoot %s samples at symbol %s, "
              "swing back after it %s samples, %d runs not settled"
              % (start, spread(r[1] for r in chosen), spread(round(r[2], 2) for r in chosen),
                 spread(r[3] for r in chosen), spread(round(r[4], 2) for r in chosen), late))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=("sweep", "table", "pullin"))
    parser.add_argument("--seeds", type=int, default=32)
    parser.add_argument("--seed-base", type=int, default=100000)
    parser.add_argument("--symbols", type=int, default=120)
    parser.add_argument("--start-step", type=float, default=0.0625)
    parser.add_argument("--start", type=float, default=0.0)
    parser.add_argument("--starts", default="-10,10")
    parser.add_argument("--noise", type=float, default=0.0)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    {"sweep": sweep, "table": table, "pullin": pull_in}[args.mode](args)


if __name__ == "__main__":
    main()
