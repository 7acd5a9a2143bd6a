Model pull-in 1
===============

The tracking loop's pull-in from a start beyond the search window in the
reference model, at L = 8 and the reset gains, for the design plan's
Tracking range table of starts at -10 and +10. Made at commit e8cb868 with
Python 3.11.7 and numpy 2.4.6 by ``tests/model/settling.py pullin``, which
runs the model test's ``follow`` at zero drift: Gaussian symbols (standard
deviation 6000 on I and Q) with exact-copy prefixes, the carrier enabled with
``tau = 0`` and ``nu = 0``, and the estimate that the window of each symbol
uses compared with the true start. The second command adds noise of standard
deviation 200 on I and Q to every sample after the prefix copy, on the same
symbol data. Both outputs were made twice, once in the working tree and once
from an archive of the commit, and the two agree.

The plan had given a start 10 samples out as settling in about 40 symbols
after one overshoot of up to 4.5 samples, without its side or its scatter
over the data.

Commands::

  python3 tests/model/settling.py pullin --seeds 8192 --symbols 120 --seed-base 500000 --jobs 12
  python3 tests/model/settling.py pullin --seeds 8192 --symbols 120 --seed-base 500000 --jobs 12 --noise 200

Output (median / 95th percentile / 99th percentile / largest over seeds)::

  pullin: starts -10 +10 at zero drift, noise 0 on I and Q, 8192 seeds each (from 500000), symbols 2 to 120; median / 95th percentile / 99th percentile / largest over seeds
    start -10: within two samples from symbol 38 / 42 / 44 / 63, overshoot 3.59 / 4.36 / 4.76 / 6.26 samples at symbol 27 / 30 / 32 / 35, swing back after it 0.98 / 1.47 / 1.71 / 2.21 samples, 0 runs not settled
    start +10: within two samples from symbol 36 / 39 / 40 / 45, overshoot 2.66 / 3.12 / 3.35 / 3.86 samples at symbol 30 / 33 / 34 / 38, swing back after it 0.75 / 1.18 / 1.4 / 1.87 samples, 0 runs not settled
  pullin: starts -10 +10 at zero drift, noise 200 on I and Q, 8192 seeds each (from 500000), symbols 2 to 120; median / 95th percentile / 99th percentile / largest over seeds
    start -10: within two samples from symbol 37 / 41 / 43 / 59, overshoot 3.56 / 4.28 / 4.72 / 6.25 samples at symbol 27 / 30 / 32 / 35, swing back after it 0.96 / 1.41 / 1.65 / 2.07 samples, 0 runs not settled
    start +10: within two samples from symbol 36 / 39 / 40 / 61, overshoot 2.65 / 3.07 / 3.3 / 3.76 samples at symbol 30 / 33 / 34 / 37, swing back after it 0.71 / 1.13 / 1.36 / 2.01 samples, 0 runs not settled

Every run settles within its 120 symbols. From -10 the old bound of 4.5
samples lies between the 95th percentile (4.36) and the 99th (4.76), so
between one run in 100 and one in 20 passes it, and the largest overshoot
over these seeds is 6.26 samples. From -10 the overshoot is about a sample larger than from +10,
because the start then lies beyond the window's late edge, which reaches 3
samples against 4 on the early side. The swing back after the overshoot is
under 2.5 samples in every run, so there is one overshoot. Noise of 200
moves the percentiles by at most one symbol and 0.08 sample.

Two smaller sets of 4,096 seeds each (from 500000 and from 600000) gave
percentiles within 0.05 sample and one symbol of these, and largest
overshoots of 5.55 and 5.69 samples.

The plan's Tracking range now gives the median and the 95th and 99th
percentiles of this run for both sides, with the largest overshoot.
