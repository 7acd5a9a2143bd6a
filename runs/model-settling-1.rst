Model settling 1
================

The tracking loop's settling in the reference model, over the whole start
range that the interface specification's Tracking loop covers, at L = 8 and
the reset gains. Made at commit 11369ba with Python 3.11.7 and numpy 2.4.6 by
``tests/model/settling.py``, which runs the model test's ``follow``: Gaussian
symbols (standard deviation 6000 on I and Q) with exact-copy prefixes, the
carrier enabled with ``tau = 0`` and ``nu = 0``, and the estimate that the
window of each symbol uses compared with that symbol's true start. Symbol 0
is the one whose ``rx_sop`` seeds the carrier. Every sweep run has a seed of
its own. The runs repeat exactly: each output below was made twice, the
second time from the commit, and the two agree (the first lacked the sweep's
columns for symbols 20 and 25 in its table by start range).

Commands::

  python3 tests/model/settling.py sweep --jobs 12
  python3 tests/model/settling.py table --seeds 64 --symbols 200 --seed-base 300000 --jobs 12
  python3 tests/model/settling.py table --seeds 64 --symbols 200 --seed-base 300000 --start 3 --jobs 12
  python3 tests/model/settling.py table --seeds 64 --symbols 200 --seed-base 300000 --start -4 --jobs 12

Sweep (starts over the window, drifts up to a quarter sample per symbol)::

  sweep: 32544 runs, starts -4 to +3 in steps of 0.0625, drifts -0.25 -0.1875 -0.125 -0.0625 +0 +0.0625 +0.125 +0.1875 +0.25, 32 seeds each (from 100000), symbols 2 to 120
  from   runs over two samples    windows over two samples       worst      OFFSET average off the drift, worst
  20     728 of 32544             1900 of 3286944 (578.0 per million) 2.854      0.0243
  25     141 of 32544             329 of 3124224 (105.3 per million) 2.764      0.0225
  28     55 of 32544              130 of 3026592 (43.0 per million) 2.764      0.0231
  30     34 of 32544              72 of 2961504 (24.3 per million) 2.732      0.0226
  32     20 of 32544              43 of 2896416 (14.8 per million) 2.485      0.0214
  35     12 of 32544              22 of 2798784 (7.9 per million) 2.248      0.0209
  40     8 of 32544               15 of 2636064 (5.7 per million) 2.248      0.0181
  50     5 of 32544               9 of 2310624 (3.9 per million) 2.248      0.0201
  60     4 of 32544               6 of 1985184 (3.0 per million) 2.058      0.0221
  80     4 of 32544               6 of 1334304 (4.5 per million) 2.058      0.0330
  windows over two samples per million, by start at symbol 0 (rows) and first symbol (columns):
    start             20        25        28        30        32        35        40
    [-4,-3)         19.3      11.3      11.7      11.9      12.2      12.6      13.4
    [-3,-2)         10.7       0.0       0.0       0.0       0.0       0.0       0.0
    [-2,-1)         12.9      13.6      14.0      14.3      14.6      15.1      10.7
    [-1,+0)          4.3       4.5       4.7       4.8       4.9       5.0       0.0
    [+0,+1)         12.9       2.3       2.3       2.4       2.4       2.5       2.7
    [+1,+2)        378.2      74.6      28.0      14.3      12.2      10.1      10.7
    [+2,+3)       3336.9     583.2     217.0     109.7      48.8       7.6       2.7
    +3            4916.1     868.1     410.7     228.9     156.1      40.4       0.0

Tables (start 0, +3 and -4 at symbol 0)::

  table: start +0 at symbol 0, 64 seeds each (from 300000), symbols 2 to 200; symbol from which the estimate stays within two samples, median and 95th percentile over seeds, and the worst distance of OFFSET's average from the drift from there on
    drift 0.25  moving late 2 / 2 (OFFSET 0.0070)    moving early 2 / 2 (OFFSET 0.0113)
    drift 0.5   moving late 16 / 21 (OFFSET 0.0166)  moving early 15 / 18 (OFFSET 0.0112)
    drift 0.75  moving late 42 / 65 (OFFSET 0.0270)  moving early 20 / 22 (OFFSET 0.0161)
    drift 1     moving late 104 / 119 (OFFSET 0.0189) moving early 26 / 29 (OFFSET 0.0201)
  table: start +3 at symbol 0, 64 seeds each (from 300000), symbols 2 to 200; symbol from which the estimate stays within two samples, median and 95th percentile over seeds, and the worst distance of OFFSET's average from the drift from there on
    drift 0.25  moving late 9 / 11 (OFFSET 0.0163)   moving early 20 / 24 (OFFSET 0.0233)
    drift 0.5   moving late 25 / 47 (OFFSET 0.0234)  moving early 21 / 23 (OFFSET 0.0125)
    drift 0.75  moving late 50 / 70 (OFFSET 0.0264)  moving early 24 / 27 (OFFSET 0.0178)
    drift 1     moving late 118 / 130 (OFFSET 0.0198) moving early 30 / 32 (OFFSET 0.0201)
  table: start -4 at symbol 0, 64 seeds each (from 300000), symbols 2 to 200; symbol from which the estimate stays within two samples, median and 95th percentile over seeds, and the worst distance of OFFSET's average from the drift from there on
    drift 0.25  moving late 4 / 21 (OFFSET 0.0241)   moving early 9 / 10 (OFFSET 0.0165)
    drift 0.5   moving late 30 / 52 (OFFSET 0.0293)  moving early 13 / 14 (OFFSET 0.0176)
    drift 0.75  moving late 50 / 74 (OFFSET 0.0280)  moving early 19 / 21 (OFFSET 0.0203)
    drift 1     moving late 117 / 133 (OFFSET 0.0198) moving early 32 / 36 (OFFSET 0.0201)

What was read from it:

* From symbol 20 on, 728 of the 32,544 runs have a window more than two
  samples off, up to 2.85 samples, at 378 to 4,917 windows in a million
  for each whole-sample range of starts from +1 up and 4 to 19 below. The
  interface specification's figure from symbol 20 does not hold over the
  upper half of the start range.
* From symbol 35 on, 22 windows of 2.8 million lie beyond two samples, none
  more than 2.25 samples off, from 12 runs. The rate by start range is 0 to
  15 in a million for each whole-sample range from -4 to +2, and one window
  among the 288 runs from +3. From symbol 28 to 32 the upper ranges still
  stand out (48.8 to 410.7 in a million). Symbol 35 is the first of the
  listed symbols from which no range stands out, and the interface
  specification takes it.
* Over the whole sweep OFFSET's average from any listed symbol on is within
  0.034 sample per symbol of the drift, against the specification's 0.1.
* The tables give the design plan's Tracking range table: the median and
  95th percentile of the settling symbol over 64 seeds at a start of 0, and
  the later of the starts -4 and +3. In every table run OFFSET's average from
  its settling symbol on is within 0.03 of the drift.

The sweep's exceedances from symbol 35 on are the scatter of single symbol
data: a run that is settled can still take a window past two samples, and a
longer run finds more of them. The rate is the figure, not a bound. The
design and the bench were not run here; the reference model is the loop
equations that the interface specifies. Symbol 35 was checked on other
seeds in model-settling-2.
