Model settling 2
================

A second sweep of the tracking loop in the reference model, with seeds that
model-settling-1 did not use, made after symbol 35 had been chosen from
model-settling-1 and not used to choose it. Same script and commit (11369ba),
Python 3.11.7 and numpy 2.4.6; made twice, and the two
agree (the first lacked the columns for symbols 20 and 25 in the table by
start range).

Command::

  python3 tests/model/settling.py sweep --jobs 12 --seed-base 200000

Output::

  sweep: 32544 runs, starts -4 to +3 in steps of 0.0625, drifts -0.25 -0.1875 -0.125 -0.0625 +0 +0.0625 +0.125 +0.1875 +0.25, 32 seeds each (from 200000), symbols 2 to 120
  from   runs over two samples    windows over two samples       worst      OFFSET average off the drift, worst
  20     796 of 32544             2023 of 3286944 (615.5 per million) 3.015      0.0259
  25     154 of 32544             313 of 3124224 (100.2 per million) 2.715      0.0223
  28     59 of 32544              122 of 3026592 (40.3 per million) 2.609      0.0231
  30     36 of 32544              76 of 2961504 (25.7 per million) 2.609      0.0226
  32     25 of 32544              49 of 2896416 (16.9 per million) 2.440      0.0218
  35     9 of 32544               20 of 2798784 (7.1 per million) 2.440      0.0196
  40     4 of 32544               12 of 2636064 (4.6 per million) 2.440      0.0197
  50     3 of 32544               10 of 2310624 (4.3 per million) 2.440      0.0200
  60     2 of 32544               4 of 1985184 (2.0 per million) 2.237      0.0198
  80     0 of 32544               0 of 1334304 (0.0 per million) 1.981      0.0342
  windows over two samples per million, by start at symbol 0 (rows) and first symbol (columns):
    start             20        25        28        30        32        35        40
    [-4,-3)         40.8      13.6       7.0       7.2       7.3       7.6       8.0
    [-3,-2)          6.4       2.3       2.3       2.4       2.4       2.5       0.0
    [-2,-1)          0.0       0.0       0.0       0.0       0.0       0.0       0.0
    [-1,+0)          2.1       0.0       0.0       0.0       0.0       0.0       0.0
    [+0,+1)         45.1      24.9      25.7      23.8      19.5      20.2      21.4
    [+1,+2)        391.1      36.2      14.0      11.9       7.3       2.5       0.0
    [+2,+3)       3530.2     547.1     198.3     116.9      70.7      15.1       2.7
    +3            5294.3    1338.3     597.4     305.3     195.1      40.4       0.0

From symbol 35 on, 20 windows of 2.8 million lie beyond two samples (7.1 in a
million, against 7.9 in model-settling-1), none more than 2.44 samples off,
from 9 runs. From symbol 20 on, 796 runs have a window beyond two samples, up
to 3.02 samples. OFFSET's average is within 0.035 of the drift from any listed
symbol on. The interface specification's sentence, about one window in
100,000 beyond two samples from symbol 35 on and none beyond 2.5, holds on
these seeds too.
