Symbol aligner design plan
==========================

The symbol aligner sits between the JESD204C deframer and the FFT of an FR2
radio unit. It takes eight receive lanes, each carrying two interleaved
400 MHz carriers of 16-bit I/Q at 983.04 Msps, finds the start of every OFDM
symbol on all 16 carriers, corrects timing and sampling-clock offset, and
hands each FFT a 4,096-sample window. It is built on ASAP7 for 1.0625 GHz at
SS, 0.63 V, 100 C.

The top level ``symbol_aligner`` holds eight copies of the hardened lane
partition ``aligner_lane``, 32 single-port SRAM banks (``fakeram_256x64``),
eight bank controllers, one tracking loop, the AHB-Lite register file and the
clock and reset unit. What is seen at the ports and registers is given in the
interface specification. This document gives the structure, the clocking and
the floorplan, and derives the sizes and margins.

Data flow
---------

A lane registers its west port, checks that carriers alternate, and packs two
samples of one carrier into each 64-bit ring word. Every word goes to the
carrier's window bank, which works as a 512-sample delay line, and the words of
a capture window also go to the carrier's capture bank. About 4,096 samples
later the lane reads the capture back in step with the live input and
correlates the two, so each lag accumulates the product of a tail sample and
its prefix sample. The product is the same for every lag, so one complex
multiplier and four squarers serve all lags of a lane, and each lag only owns
its three accumulators.

Each carrier keeps one running sum of the products over its tail, and lag k
is the difference of that sum at pairs k + 287 and k - 1. The start values of
the lags are taken at pairs 0 to L-1 and needed again in the same order at
pairs 287 to 286 + L, so they wait in a clock-gated shift chain. This gives
each lag's window sum exactly, with one adder per sum instead of one per lag.
The energy term is formed as the squared magnitude of the difference of the
two samples plus twice the real product, which equals the sum of both
energies and needs two squarers instead of four.

When the last lag closes, the peak picker computes the metrics one lag per
cycle and sends the peak and its neighbours to the tracking loop. The loop
interpolates the fractional peak, runs a proportional-integral update for that
carrier and returns the integer timing, the fractional phase and the phase
step. The lane keeps them in a shadow register until its delayed stream
reaches a point in the discarded prefix. The Farrow resampler then works at the
new position, and the framer cuts the 4,096-sample window from its output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``lane_input``
     - core
     - registers the west port, checks carrier alternation, drops samples in reset
   * - ``ring_packer``
     - core to half
     - packs two samples of a carrier per word, drives the ring write port
   * - ``cp_correlator``
     - core
     - prefix and tail products, per-lag correlation and energy accumulators
   * - ``peak_picker``
     - core to half
     - lag metrics, peak search, metric port
   * - ``ring_unpacker``
     - half to core
     - capture replay and window samples from the ring read port
   * - ``farrow_resampler``
     - core
     - cubic Lagrange interpolator, 24-bit phase accumulator per carrier
   * - ``fft_framer``
     - core
     - skips the prefix, emits the window with its tags
   * - ``lane_control``
     - core, half
     - configuration copies, update port and shadow registers, status
   * - ``bank_ctrl`` (8)
     - half
     - slot schedule, bank enables and addresses for one lane's four banks
   * - ``bank_ram`` (32)
     - half
     - wrapper of ``fakeram_256x64``
   * - ``tracking_loop``
     - quarter
     - round robin over 16 carriers, interpolation, loop update, carrier state
   * - ``ahb_regs``
     - ahb, quarter
     - AHB-Lite slave and register map, the only asynchronous crossing
   * - ``clock_reset``
     - core
     - divider, test clock muxes, reset synchronizers and sequencer

Timing search sizes
~~~~~~~~~~~~~~~~~~~

``SEARCH_LAGS`` (L) sets the size of the lane. A capture holds 288 + L - 1
samples, which is 148 words at 8 lags and 160 at 32, so the 256-word capture
bank holds one capture and the start of the next at every accepted L. A lag's
window sums need 41 bits, because a product of two 16-bit samples needs 32
bits and a sum of 288 of them adds 9. Each lag keeps three start values per
carrier in the shift chain.

The plan counts cells at the first synthesis and then sets L, within 8 to 32,
to bring the lane nearest its estimate of 27,000 cells. Most of the lane does
not depend on L, because the multipliers alone (the complex product, the
squarers, six Horner products and the metric weight) come to about 20,000
cells. The first count, with the same Yosys and ABC mapping at each L on the
LVT SS libraries, was:

.. list-table::
   :header-rows: 1

   * - SEARCH_LAGS
     - Cells
     - Flops
   * - 8
     - 45,871
     - 7,923
   * - 16
     - 47,782
     - 9,702
   * - 32
     - 51,164
     - 13,353

So L is 8, set once in ``aligner_pkg``. The search then covers offsets -4 to
+3 around the tracked start, which sets the loop's reach (see Tracking range).
The lane is still far above the estimate of 27,000 cells (the flow's own
synthesis, with its speed mapping, gives more, see Sizes), and the outline is
derived from the synthesized area below rather than from the estimate.

Realignment window
~~~~~~~~~~~~~~~~~~

The resampler reads the delay line at ``256 - T`` samples behind the write
position. We keep 32 samples clear at each end of the 512-sample window for
the interpolator's four taps and the read latency, so ``T`` is held to
plus or minus 224. A constant sampling-clock offset moves the true start by
``491.52e6 x offset`` samples per second, so at 10 ppm the timing walks 224
samples in about 46 ms. The loop then clamps and sets the carrier's
``LIMIT_STATUS`` bit, and the radio unit's software must move the deframer's
symbol reference by whole samples (or write the timing registers) before the
clamp is reached. We did not put an automatic re-centring in the block,
because it needs the deframer's reference to move with it.

Update timing
~~~~~~~~~~~~~

Symbol n's last lag closes about L/2 samples after the boundary, and the loop
result reaches the lane's shadow within 10 ``clk_quarter`` cycles (37.6 ns,
about 19 samples of one carrier). The shadow is applied when the delayed
stream reaches output 144 of the next symbol, which is 400 input samples
(0.81 us) after the boundary. That point is later than the 600 ns deadline for
all 16 updates, later than the end of the previous window, and earlier than
the next window start (288 at least) with its three samples of filter history.
A capture latches its timing at sample 2,048 of the symbol before, so symbol
n's result first moves the capture of symbol n+2, and the loop forms its error
against its own current estimate, never against the capture's timing alone.

Tracking range
~~~~~~~~~~~~~~

The loop is a proportional-integral loop on the measured start, with KP = 1/8
and KI = 1/64 at reset. Its two poles lie at a radius of 0.94, so an offset
decays with a time constant of about 17 symbols, and a constant drift is
followed with no standing error once ``nu`` equals it.

Neighbouring lags differ by one pair in 288, so the peak of one symbol moves
by a lag or two with the data. At eight lags a few percent of the peaks land
on lag 0 or lag 7 while the start lies well inside the window. We take such
an edge peak as a measurement at its own lag, without interpolation, and give
it the normal update, so that this noise averages out like any other. A start
beyond the window peaks on its edge at every symbol, which holds the error to
3 or 4 samples. The loop still gets there at its own rate, and the integrator
then carries the estimate past the start once. The overshoot is larger for an
early start, because the start then lies beyond the late edge, which holds the
error to 3 samples while ``OFFSET`` still drives the estimate down.

.. list-table::
   :header-rows: 1

   * - Start at symbol 0
     - Within two samples from symbol
     - Overshoot (samples)
   * - -10
     - 38 / 42 / 44
     - 3.6 / 4.4 / 4.8 (largest 6.3)
   * - +10
     - 36 / 39 / 40
     - 2.7 / 3.1 / 3.4 (largest 3.9)

Each cell gives the median and the 95th and 99th percentiles over 8,192 runs
of the reference model at each start (run model-pullin-1: Gaussian symbols of
standard deviation 6000 with exact-copy prefixes, no drift, the carrier
enabled with ``tau = 0`` and ``nu = 0``). The overshoot peaks around symbol 27
from -10 and symbol 30 from +10. The slowest run is within two samples from
symbol 63 on. Noise of standard deviation 200 on every sample moves none of
the percentiles by more than one symbol or 0.1 sample.

A capture uses the timing of the symbol before, so a drifting start lies
about one symbol's drift past ``T_cap`` even when the loop has caught up.
The window reaches 3 samples late and 4 early, which leaves less room for a
start that moves late. While the loop catches up with such a start, the
error that it sees is held to about 3 samples less the drift, so ``nu`` grows
slowly, and at the clamp ``nu`` can't pass the drift to make up the lag.

A start away from the centre of the window settles later. The loop starts
from ``tau = 0`` and ``nu = 0``, so the first errors, all of the start's
sign, drive ``nu`` that way: a start in the upper half that moves early is
followed upward while ``nu`` grows, and is reached late once ``nu`` has
turned. A start at the top edge that moves late leaves the window at once
and is held to the edge error.

The reference model gives the symbol from which the estimate stays within
two samples of the true start (run model-settling-1: Gaussian symbols of
standard deviation 6000 with exact-copy prefixes, 64 seeds of 200 symbols,
the carrier enabled with ``tau = 0`` and ``nu = 0``). Each cell is the
median and the 95th percentile over the seeds, first for a true start of 0
at the seeding ``rx_sop``, then for the later of the window's two edges,
starts of -4 and +3. Symbol 2 is the first that has a measured estimate.

.. list-table::
   :header-rows: 1

   * - Drift (sample per symbol)
     - Offset (ppm)
     - Start 0, moving late
     - Start 0, moving early
     - Start -4 or +3, moving late
     - Start -4 or +3, moving early
   * - 0.25
     - 57
     - 2 / 2
     - 2 / 2
     - 4 / 21 (-4)
     - 20 / 24 (+3)
   * - 0.5
     - 114
     - 16 / 21
     - 15 / 18
     - 30 / 52 (-4)
     - 21 / 23 (+3)
   * - 0.75
     - 171
     - 42 / 65
     - 20 / 22
     - 50 / 74 (-4)
     - 24 / 27 (+3)
   * - 1
     - 228
     - 104 / 119
     - 26 / 29
     - 117 / 133 (-4)
     - 32 / 36 (-4)

Over every start of the window in steps of 1/16 sample and drifts up to a
quarter sample per symbol either way, with a seed for each run (32 seeds,
32,544 runs of 120 symbols), the estimate is within two samples from symbol
35 on in all but 22 of 2.8 million windows, none more than 2.25 samples off.
Those 22 come from 12 runs spread over the whole range of starts, at 0 to 15
in a million in each whole-sample range of starts, and one among the 288 runs
from +3. From symbol 20 on, 728 runs have a window beyond two samples, up to
2.85 samples off, at 378 to 4,917 in a million for starts of +1 or more and
4 to 19 in a million below. A second sweep with other seeds, not used to
choose symbol 35, gives 20 windows from symbol 35 on, none more than 2.44
samples off (run model-settling-2).

Once settled, ``OFFSET`` averages to the drift within 0.03 sample per symbol
in every run of the table, over the rest of its 200 symbols. So the loop
follows any drift up to its clamp, and at the reset gains and up to half a
sample per symbol either way it settles within about 20 symbols from a start
at the centre of the window and about 50 from its edges in 95% of runs. The
10 ppm of the realignment window is 0.044 sample per symbol.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Loads
   * - ``clk_core``
     - port, southwest corner
     - 941 ps
     - 30 / 10 ps
     - lane datapath, divider
   * - ``clk_half``
     - divider
     - 1,882 ps
     - 55 / 10 ps
     - banks, bank controllers, lane ring, metric and update ports
   * - ``clk_quarter``
     - divider
     - 3,764 ps
     - 110 / 10 ps
     - tracking loop, quarter side of ``ahb_regs``
   * - ``clk_ahb``
     - port, north
     - 4,000 ps
     - 120 / 10 ps
     - bus side of ``ahb_regs``
   * - ``scan_clk``
     - port, south
     - 10 ns
     - 120 / 10 ps
     - every scan flop in mode shift

The modes are ``func`` and ``shift``. The divider is a two-bit counter at the
clock root in the centre of the bank band. Its outputs are inverted so that
both divided clocks rise when the counter wraps from 3 to 0, and ``clk_core``
leaves the root through a stage matched to the divider's output stage. Each
functional clock then passes a clock mux that selects ``scan_clk`` when
``test_mode`` is high. The SDC creates ``clk_half`` and ``clk_quarter`` as
generated clocks on the cells after the divider flops. Every path among
``clk_core``, ``clk_half`` and ``clk_quarter`` is timed, with no exception.
``clk_ahb`` is asynchronous. Its crossings carry a maximum delay of one
``clk_quarter`` period, ignoring clock latency, and no hold check.

The divider runs through reset. It is cleared in the first ``clk_core`` cycle
of a datapath reset and while ``test_mode`` is high, and ``test_mode`` reaches
it through a ``clk_core`` synchronizer, so the release is a timed synchronous
clear and both divided clocks restart on the same edge after reset and after
scan shift.

The counter is held twice. Two named kit flops (DFFHQNx3, used nowhere else)
make the divided clocks from their QN pins, and an ordinary two-bit copy
beside them gives their next state and the phase flag for the reset
sequencer. No logic reads the clock flops, so the copy and the flag are
clocked and padded like the top's other registers, and the flag's path to the
reset sequencer is an ordinary one-cycle path. In simulation the clock flops
have a model of their own that takes the new value in the clock's own step,
as the matched root stages do in silicon, so the divided clocks move together
with ``clk_core`` before any other flop's update. With an ordinary flop model,
the divided clocks rose one step late on the netlists and every crossing from
``clk_core`` caught the value launched on the same edge, so the half and
quarter resets never released.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The targets, from the ``clk_core`` pin, are an insertion delay of at most
595 ps for ``clk_core`` and 714 ps for the divided clocks, 100 ps of skew
within a domain, and 100 ps between ``clk_core`` and a divided clock at
crossing flops. On the die that the lane's area gives, the trunk runs about
450 um from the corner to the root at the centre of the band and 290 um more
to the farthest lane's clock pin. At 35 to 43 ps per 100 um of buffered M7 at
SS, 60 to 90 ps at the root and 180 ps inside a lane, ``clk_core`` lands at
500 to 590 ps. The margin is thin. The trunk is still the tree builder's,
with the resizer's long-wire buffers, and reaches the root in about 260 ps
at SS (run top-cts-2). A trunk with a BUFx12 every 45 um was slower, so the
scripted trunk needs larger buffers at a wider spacing.

Every sink of the three synchronous clocks, at the top and in the lanes,
shares one arrival target of about 500 ps at SS, because flops at the centre
exchange data with flops deep in the lanes. The short trees near the root are
padded to it. Of the 100 ps between ``clk_core`` and a divided clock, 30 ps is
allowed between lane pins at the top and 70 ps inside a lane.

A lane times its crossings between ``clk_core`` and ``clk_half`` from its two
pins, but at the top the two pins hang from separate branches below the
divider, about 600 ps at SS and 360 ps at FF. Read flat, the 5% early and
late derates on those branches take 0.1 x 600 = 60 ps from every such path at
SS and 36 ps at FF, and the pins' padding leaves up to 10 ps between them.
Flat, the lane's core-to-half hold fell by 72 ps at SS and 41 ps at FF and its
setup by 72 ps (top-scripts-6 against lane-scripts-4). The lane's constraints
therefore carry a share of 70 ps on setup between the two clocks and of 45 ps
on hold. The hold share follows the FF figure, because hold is repaired at
FF, and a delay cell that adds 45 ps there adds about 75 ps at SS. A shorter
tree at the top shrinks both shares.

In mode shift ``scan_clk`` enters every clock mux on its test input and
skips the divider, whose delay the lane pins' padding makes up for in mode
func. So that the two pins of a lane still see the clock together, the half
and quarter muxes' test inputs are padded by the divider's delay, measured
as the difference between the divided clocks' and ``clk_core``'s arrival at
the muxes' functional inputs.

At the top, each clock mux drives two branches, one to the eight lanes'
clock pins and one to the top's own registers and banks, and the divider's
synchronizers leave the trunk on a branch of their own. The tree builder
balances each branch by itself. Each lane pin then gets a driver of its own
in the channel beside it, and all sixteen lane pins of both clocks are padded
to the latest of them, because each lane balances ``clk_half`` to
``clk_core`` at its pins and times the crossings between them from there.
Every register branch is padded at its root until its mean arrival
is the lanes' pin arrival plus their internal latency, which the lanes'
views give (about 240 ps at SS). Only the divider's two clock flops stay at
the end of the trunk, because they make the divided clocks. The tree builder's own
handling of macro latency is switched off, because it delays the divider
itself along with everything below it.

With the nets named, the tree builder does not balance a clock gate's branch
against the ungated registers on the same net, which then see the clock about
100 ps early. Each ungated leaf of the ``clk_half`` and ``clk_quarter``
register branches is padded to the gated registers' mean before the branch
itself is padded. The banks keep their early clock, because their inputs need
50 ps of hold. A leaf whose registers spread over more than 60 um (the loop's
update registers, which sit between the loop and each lane's pins) is cut by
position into parts, each behind a buffer of its own, so that the clock pins
stay under the 60 ps slew limit at TT. Leaves of banks and clock gates are
cut the same way.

Hold is repaired in a timing session that loads the fast corner alone. With
the slow and fast corners in one session, the timer takes a divided clock's
late source latency at the fast corner from the slow one, and because there
is no common path credit between clocks, every hold check between
``clk_core`` and a divided clock then loses about 170 ps that sign-off, which
times each corner on its own, does not see. The top's flow stages load the
slow corner alone for the same reason.

In mode shift every register runs on ``scan_clk``, and the bus registers and
the loop side of the register block then meet through the ``clk_ahb`` and
``clk_quarter`` trees, which end about 600 ps apart. The hold delay that
bridges them is repaired on placement parasitics, and routed it came out
79 ps short at FF (run top-signoff-5), so the loop side's registers are
repaired 100 ps deeper, and so is every other ``clk_quarter`` register that
takes data from a bus register (about 1,600 in all, most of them in the
tracking loop).

Latency budget by level
~~~~~~~~~~~~~~~~~~~~~~~

The three attempts on the insertion delay so far each moved one part of the
tree (the stock builder, a scripted trunk, branch wires repeated every
100 um) and none moved it by much (850.6 ps for ``clk_core`` at SS, run
top-scripts-10). The fourth attempt budgets every level at once. The
figures are late arrivals at SS with the 5% derate, measured on
top-route-12's final extraction (the flow's) along the clock path to
lane 3's ``clk_core`` pin, and on lane-route-5 inside the lane.

.. list-table::
   :header-rows: 1

   * - Level
     - top-route-12 and lane-route-5
     - Budget
     - How
   * - trunk, corner pin to the clock mux output
     - 230 ps: port 11, two long-wire buffers of the repair 74, root BUFx8 62,
       first level 29, mux 55
     - 150 ps
     - SLVT BUFx16f or BUFx24 drivers every 120 um or so on M7, built before
       the tree builder runs; the mux stays
   * - divider and divided-clock mux (``clk_half`` and ``clk_quarter``), which
       the ``clk_core`` lane pins are padded to
     - 70 to 95 ps of padding on each ``clk_core`` lane pin
     - 100 ps
     - unchanged: the lanes take both clocks within 30 ps of each other
   * - band distribution, mux or divider to the lane pins
     - 230 to 255 ps: split 36, root 34, one BUFx12 for four lane drivers
       57, its wire to them 110 to 135, lane driver 20
     - 120 ps
     - one SLVT driver for each pair of lanes, so that no stage drives more
       than about 150 um
   * - lane tree, pin to sinks
     - 279 ps at the latest ``clk_core`` register, 259 ps mean (lane-route-5,
       on lane-signoff-5's extraction)
     - 200 ps
     - SLVT BUFx16f leaves of up to 30 registers within 40 um, and the clock
       gates as ICGx2 in SLVT: on the placed lane the mean went from 289 to
       209 ps and the latest from 305 to 221 ps (run lane-cts-2)
   * - total to the latest lane register
     - about 850 ps
     - 570 ps
     -

The top's own registers then no longer need a chain of padding buffers to
reach the lanes' arrival (22 BUFx4 on the ``clk_core`` register branch of
top-route-12): they are tapped from the band distribution at the lane pins'
level and given a tree of the lane tree's depth. The lane part is built
first (lane-cts-2), since its views set what the top balances to.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port
registers, not from the edge at the ``clk_core`` pin. Measured from the pin, an
``fft_`` output would have to be valid 941 - 30 - 420 = 491 ps after the edge,
before its own flop is clocked at about 500 ps. The budgets close only if the
deframer's launching flops and the FFT's capturing flops are clocked at the
same arrival as the block's port registers. This is an integration requirement
for the clock owner: the neighbours' registers must be clocked within 30 ps of
the mean arrival that the insertion-delay report gives for each corner, early
and late. The SDC applies the same reference through the sign-off tool's mean
arrival procedure.

Lane port budgets
~~~~~~~~~~~~~~~~~

A lane's ``rx_`` and ``fft_`` budgets are the top's plus the top's own wire
to the farthest lane. Lane 3's ``rx_`` nets and lane 0's ``fft_`` nets cross
three lanes and three channels, about 450 um, with a repeater in each channel
and a port buffer beside the die edge. On the placed top (run top-place-2) a
crossing took about 66 ps at SS, an ``rx_`` net 240 to 280 ps from its port to
its lane pin, and an ``fft_`` net 270 to 290 ps the other way.

Inside the lane, the ``rx_`` port buffers first stood up to 120 um from
their pins, so the top's driver saw about 23 fF at a lane pin, and the
carrier check behind them needed about 310 ps before its registers. The
lane's port buffers now stand beside their pins, as the top's do, and the
lane takes 630 ps of input delay. The carrier check holds the last accepted
carrier one-hot, so each address counter's enable is one gate from the pins,
where it had been five (run lane-signoff-3, -27 ps at SS). An ``fft_`` flop
needs about 190 ps to its pin.

.. list-table:: ``clk_core`` port budgets, from the mean arrival
   :header-rows: 1

   * - Ports
     - Top
     - Top's wire
     - Lane
     - Left inside the lane
   * - ``rx_`` (input delay)
     - 380 ps
     - 250 ps
     - 630 ps
     - 281 ps to the first flop
   * - ``fft_`` (output delay)
     - 420 ps
     - 280 ps
     - 700 ps
     - 211 ps from the last flop

The table leaves out what the derates take from the reference. An ``rx_``
path launches at the reference register's late arrival and is captured at the
lane pin's early arrival plus the lane's own tree, and the timer gives no
reconvergence credit between a reference pin and a lane pin. With about
900 ps of tree on both sides, the 5% derates cost about 90 ps. After the tree
of top-route-7, at SS, an ``rx_`` path into lane 3 launched at 1,013 ps and
lane 3's pin saw the edge at 652 ps. Its crossing took 227 ps, within the
250 ps share, yet ``rx_carrier`` and ``rx_valid``, whose checks inside the
lane are the longest, missed by 77 and 58 ps and the data pins by 14 to
23 ps. The ``fft_`` outputs of lanes 0 and 4 cross the same way in the other
direction. Less tree (see Insertion delay and skew) or a faster crossing
closes these, and a new budget split does not.

A crossing is a port buffer at the die edge and a BUFx12f in every channel
that the net passes, so a repeater every 150 um (one lane and one channel).
A stage took 66 ps at SS in top-route-7, 42 ps of it in the repeater, which
drives 28 fF. Coupling to the two neighbours on M6 is 85% of that load
(design review). The ``rx_`` port buffers of the inner lanes are BUFx12f,
which drive the first stage's 38 fF at about half the slew of a BUFx6f.

Over a lane only M6 runs horizontally, at a 0.064 um pitch less the power
straps. Until top-route-10 the 108 ``rx_`` crossings of a lane row all ran
within the 17 um of the lanes' ``rx_`` pins, and the global router ran out of
tracks there and took some crossings down beside the lanes onto M2 or M4,
where a stage's wire took 60 to 107 ps instead of about 25 ps. Taking those
layers away beside the lanes moved the detours to other nets (top-grt-11),
and a wider spacing rule on these nets had not fitted in that band in three
earlier trials.

The crossings are therefore planned in bands over the lane's height. A
lane row has four: the span of the lanes' ``rx_`` pins, the span of their
``fft_data`` pins, and the two halves of the height between those spans
(the ``rx_`` half and the ``fft_`` half), each about 17 to 19 um high. Each
inner lane's ``rx_`` ports and each ``fft_`` group that crosses a lane
take one band on their die edge, and over every lane the three groups of
nets that cross it hold three different bands:

.. list-table:: Crossing bands of a lane row, west to east
   :header-rows: 1

   * - Group
     - Band
     - Jog in the channel beside
   * - ``rx_`` into lane 1
     - ``fft_`` half
     - lane 1
   * - ``rx_`` into lane 2
     - ``rx_`` half
     - lane 2
   * - ``rx_`` into lane 3
     - ``rx_`` span
     - none
   * - ``fft_`` of lane 0
     - ``fft_data`` span
     - none
   * - ``fft_`` of lane 1
     - ``fft_`` half
     - lane 1
   * - ``fft_`` of lane 2
     - ``rx_`` half
     - lane 2

The longest crossings keep their pins' height. Every repeater stands at its
port's height, and a net jogs to its lane pin in the channel beside the
lane, on the stub after the last repeater of an ``rx_`` net or before the
first of an ``fft_`` net, whose lane is at most two lanes from its port. The
outer lanes' own ports take the band that no crossing uses on their edge:
lane 0's ``rx_`` ports the ``fft_data`` span of the west edge and lane 3's
``fft_`` ports the ``rx_`` span of the east edge; those nets cross no lane
and jog beside it. The south row is the same, mirrored.

With a band to each group, 36 nets share a band's 17 to 19 um, and each
band's ports stand evenly over it, in the order of their lane pins, on M6
tracks clear of the power straps (about 0.5 um apart), so that the
repeaters, which stand at their ports' height, are spread as well. Packed
at the IO placer's minimum distance, a band's ports had taken 4.6 um.

A wider rule was tried on the nets that cross a lane: M6 at 0.16 um, the
next width that the layer's width table allows after 0.032 um, with the
0.072 um of spacing that its spacing table gives that width. At the minimum
width a crossing stage's wire had about 1.9 kohm in top-signoff-11's
extraction, half of the stage's delay, and the wide rule has a fifth of
that. It takes three M6 tracks a net at global route, and the router did not
converge in 30 iterations, with the ports packed or spread over their bands
(top-route-12's first two attempts), so the crossings keep the default rule.

The outer lanes (0 and 4) take their ``rx_`` nets straight from the port
buffers, so those pins need hold delay instead. A pin's hold arc carries the
lane's tree (about 80 ps at FF), and at FF a data pin there was up to 44 ps
short of a 10 ps margin in mode func, while at SS the path from port to pin
had about 190 ps. A delay cell costs 2.1 (HB1xp67) to 2.5 (HB4xp67) times its
fast delay at SS, and 1.1 times more through the derates, so that delay fits
only if each cell drives a short stub. A delay cell that drives a long wire at
SS takes three times its own delay: left to the resizer, an HB4xp67 at the
port end of such a net took 355 ps at SS and ``rx_data[17]`` of lane 4 missed
setup by 148 ps (top-route-7), and placed beside the lane pin, where the rows
were already full of the crossing nets' port buffers, the cells were legalized
up to 22 um away and ``rx_data[2]`` of lane 0 missed by 133.6 ps
(top-route-9).

The outer lane's own ports therefore stand apart from the crossing ports, in
the ``fft_data`` band of the west edge, where the rows hold nothing else. The delay goes between each port and its port buffer,
as HB1xp67 cells in two rows of the net's own, and the port buffer, beside
them, drives the wire to the lane pin. The pins are repaired to 10 ps at FF,
because these nets are local and route as placed: in top-signoff-8 no outer
lane pin had less than 34 ps after a repair to 20 ps. On the placed top of
top-route-10 each outer pin has three to five HB1xp67, 278 in all, the
worst ``rx_`` pin of lanes 0 and 4 has 23.6 ps of setup at SS, and sign-off
passes both setup and hold on them (top-signoff-10).

The ``clk_half`` ports between a lane and the top are registered on both sides,
so each side gets half the ``clk_half`` period.

Lane timing views
~~~~~~~~~~~~~~~~~

The top is timed with each lane as a Liberty view, one a corner, written
from the lane's final database and sign-off's extraction of that corner, each
corner in a session of its own. OpenSTA's model writer sets the block's
derates and port loads aside and writes setup and hold as scalars at the slew
set on the ports, so a lane pin reached at 300 ps of slew was timed as if its
edge were ideal, and the lane's 5% derates were lost. We measure the setup
and hold margin of every data port ourselves, with the derates in place and
the model writer's own definition, at data pin slews of 5, 40, 80, 160 and
320 ps and clock pin slews of 5, 20 and 60 ps, and write them as tables over
both slews. The clock-to-output arcs stay underated, because the top derates
them itself, and come from one model a clock slew, tabulated over clock slew
and load, each with an early twin for the shortest path. The port loads are
cleared before writing, because the model writer otherwise keeps the SDC's
4 fF and reads every output 6.5 ps late.

On top-route-6 the tabulated views of lane-route-4 agree with the flat
reading, each lane read from its own netlist and parasitics, within 2 ps on
every ``rx_``, ``fft_``, ``ring_`` and ``cfg_`` pin compared at SS setup and
FF hold (the table below, in ps). The scalar views had read up to 116 ps
optimistic. Input pins still read up to 2 ps better than flat, because flat
the top's wire and the lane's port wire form one net.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Check
     - Scalar view
     - Tabulated view
     - Flat
   * - lane 3 ``rx_``
     - setup, SS
     - -57.8
     - -76.2
     - -77.3
   * - lane 4 ``rx_``
     - setup, SS
     - -43.3
     - -93.7
     - -94.9
   * - lane 4 ``fft_``
     - setup, SS
     - -71.7
     - -76.7
     - -76.0
   * - lane 7 ``cfg_``
     - setup, SS
     - +118.8
     - +71.8
     - +70.7
   * - lane 4 ``rx_``
     - hold, FF
     - +39.6
     - +36.4
     - +34.5
   * - lane 4 ``ring_wr_``
     - hold, FF
     - +35.6
     - +31.6
     - +31.8

Top timing views
~~~~~~~~~~~~~~~~

The top's views for hand-off are written by the same step, from the routed
top with the lanes as views. Three things differ from the lane. The top's
SDC sets its port drivers whether or not ``timing_model`` is set, and a
driving cell overrides the slews of the sweep, so the step reads the SDC with
``set_driving_cell`` switched off. The resets ``rst_n`` and ``ahb_hresetn``
are bounded by ``set_max_delay -ignore_clock_latency``, which a view can't
carry. As the model writer does, we measure the check at the end of each
bound (the recovery checks of the reset synchronizers and the setup of the
divider's reset synchronizer) against the clock pin, so the view times a reset
as a synchronous input. Read against the top's own bound instead, the view
would be optimistic by the clock latency inside the block (761 ps on
``rst_n`` at SS).

On top-route-6 the views agree with the top's own timing within 3.7 ps on
every ``rx_``, ``fft_`` and ``ahb_`` port at SS setup and FF hold (the table
below, in ps). Each port was read through the view in a one-instance wrapper,
with the SDC's drivers and loads, and with the reference register's clock
arrival added to every port delay. The ``ahb_`` ports differ most, by about
3 ps, because the wrapper's driver sees the ``clk_ahb`` pin as one lumped
18.9 fF where flat it drives the port's wire. ``rst_n`` is read as a
synchronous input with an input delay of 0.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Check
     - View
     - Flat
   * - ``rx_sop[3]``
     - setup, SS
     - -56.9
     - -57.8
   * - ``fft_data[156]``
     - setup, SS
     - -70.7
     - -71.7
   * - ``ahb_haddr[7]``
     - setup, SS
     - +1,087.8
     - +1,084.2
   * - ``ahb_hresp``
     - setup, SS
     - +777.9
     - +781.4
   * - ``rst_n``
     - setup, SS
     - +546.9
     - +546.0
   * - ``rx_ecp[4]``
     - hold, FF
     - +39.4
     - +39.6
   * - ``fft_valid[3]``
     - hold, FF
     - +93.1
     - +92.7
   * - ``ahb_hwdata[14]``
     - hold, FF
     - +19.0
     - +21.5
   * - ``ahb_hrdata[1]``
     - hold, FF
     - +207.0
     - +204.9

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer on
``clk_core``. The core, half and quarter resets are then released together on
a ``clk_core`` edge at which both divided clocks rise. ``ahb_hresetn`` is
synchronized on ``clk_ahb`` in the same way. Every flop except the
synchronizers and the divider has a synchronous reset (the kit's scan flops
have no reset pin), so the clocks must run during reset. Lanes receive
``rst_core_n`` and ``rst_half_n`` already synchronized and register them once
before fanout.

The minimum lengths come from the slowest path that each reset must clear.
``rst_n`` must reach the bus side, so that a waiting access that gets no answer
ends with ERROR.
That takes two ``clk_core`` flops, one register stage and two ``clk_ahb``
flops, or about 3 ns + 8 ns + one bus cycle. It must also give the quarter
domain at least two of its edges. We set 32 ``clk_core`` cycles (30 ns), which
covers both with margin. ``ahb_hresetn`` must reach the quarter side of the
handshake through two ``clk_quarter`` flops (up to 11.3 ns) and clear it, so we
set 8 ``clk_ahb`` cycles (32 ns).

A datapath reset alone clears the lanes, bank controllers, loop and
configuration, while the bus keeps answering. An access to a datapath register
then ends with ERROR, and ``ID`` and ``RESET_STATUS`` still read. A bus reset
alone clears the bus side and the quarter side of the handshake, and the
datapath keeps running with its configuration.

The bus slave must take the master's first transfer, whose address phase is
sampled at the same ``clk_ahb`` edge at which the synchronized bus reset ends.
An AHB-Lite bus does not stall an address phase for a slave in reset, because
``ahb_hready`` then comes from no slave's data phase and is high. So the bus
state is not held idle in the reset. At every edge in the reset it takes the
decoded address phase, and its wait and ERROR outputs are masked while the
synchronized reset is low. A transfer decoded before the last edge of the
reset is then dropped with a zero-wait OKAY, and the one decoded at that edge
goes on. ``ahb_hreadyout`` is low only in the slave's own data phases.

The quarter side clears its end of the handshake up to two ``clk_quarter``
edges after the bus reset falls, and until then a cut access may still be
completed there. The address, direction and write data that the quarter side
reads are therefore loaded only with the request toggle, which the bus reset
blocks, and never by the transfers that the master presents during the reset.

Floorplan
---------

The lane's outline was derived from its synthesized area and is now held
fixed, and the die follows from the lanes. Lanes 0 to 3 form the north row
and lanes 4 to 7 the south row, each from west to east, with 12 um channels
between them and a 2 um margin. The bank band lies between the rows, with the
north lanes' 16 banks in its upper row and the south lanes' in its lower row,
and 12 um channels between each lane row and its bank row and between the
bank rows. With a lane of w x h um the die is 4w + 40 wide and 2h + 124 high
(two rows of 42 um banks and three channels), so a 2:1 die needs w = h + 52.

The lane's synthesis after its pipelining pass gave 6,577 um2 of cells. At
58% starting utilization that needs a core of 11,340 um2, and with a 1.08 um
core inset and w = h + 52 the lane is 137.862 x 85.86 um (57.9% of its
11,358 um2 core, on the row and site grid). The die is then 591.448 x
295.72 um. This is larger than the plan's first estimate of 488 x 244 um,
which assumed a lane of 27,000 cells in 112 x 60 um.

The RTL is frozen at commit b14708d, and the die of the frozen design is
591.448 x 295.72 um, from the lane of 137.862 x 85.86 um at 57.7% starting
utilization (run lane-route-4). Later RTL changes need a reason from a
report, a review finding or a failing test.

The lane's floorplan sets this outline as a constant (``LANE_OUTLINE``), so
later RTL changes do not move the lane's pins or the die. Earlier the outline
followed the synthesized area, and a lane synthesized at 6,562 um2 came out
at 137.592 x 85.59 um (run lane-route-2), which broke the top's LVS against
it. The floorplan check still holds the starting utilization between 57% and
59%.

Each lane's four banks sit in its slot of the band, which is the lane's width
plus one channel (149.862 um). A bank is 16.72 x 42 um with its signal pins
on one 42 um edge on M4, so banks are placed as facing pairs (MY and R0)
around a pin channel. Two pairs and a 9.6 um gap to the next slot fill the
slot, so each pin channel is (149.862 - 9.6 - 4 x 16.72) / 2 = 36.691 um
wide. The pairs then reach 1.2 um past the lane on each side, so the outer
banks of lanes 0, 3, 4 and 7 still end inside the core, which stops 0.54 um
inside the die. The top's logic lives in the 16 pin channels (1,541 um2 each). Each
holds its pair's bank registers, read multiplexers and hold buffers. The four
channels nearest the centre also hold the tracking loop, the AHB slave and
the clock root with the divider. Plain channels (between lanes, between a
lane row and its bank row, between the bank rows, and the gaps between slots)
hold only routing and repeaters, and none is wider than 12 um.

A lane's ``rx_`` pins are on its west edge, its ``fft_`` pins on its east
edge, and the ring, metric, update, configuration, clock and scan pins on the
edge that faces the band, with the clocks at its centre. North lanes are
placed R0 and south lanes MX, so the same edge faces the band in both rows.
Lanes route on M2 to M5 with supply pins on M5. The top routes to M7. The
``rx_`` and ``fft_`` nets of inner lanes cross the lanes on M6, and the AHB
nets come down the centre channel from the north edge.

The lane's pins are placed once by these rules and then kept in a generated
placement file, so a lane rebuild leaves the top's pins valid. The top's
``rx_`` and ``fft_`` ports stand on the die edge in one band of the lane
row's height for each lane, as the crossing plan gives them (see Lane port
budgets).
Every such port has its buffer in the edge rows beside it, and a repeater
stands in each channel that the net crosses, so an inner lane's net crosses
each lane between two buffers. The lanes stand 2 um from the west and east
die edges, and the rows there normally keep 1 um from a macro, which left
rows only 9 sites wide. Beside the outer lanes' west and east edges the rows
and the rails therefore run to two sites from the lane, which gives rows of
26 sites on the west and 23 on the east, with an endcap at each end. Two
BUFx6f port buffers fit side by side in such a row, so each band's 36 port
buffers fit within a few um of edge beside their ports. Before this, the outer lanes' port buffers stood in the north and south edge
rows, up to 81 um from their ports (run top-route-5), and an inner lane's
port buffer stood in the channel nearest the port, so that an ``fft_`` port
was driven across the outer lane at up to 907 ps of slew.

Power
-----

Lanes carry M1 and M2 followpins and M5 straps. The top adds M6 and M7 straps
over lanes, banks and channels, and connects to the lanes' M5 and the banks'
M4 pins. Static IR drop is held to 3% per rail in total, at the workload's
power with 4 mW per bank. The lane takes 1% (6.3 mV) and the top 2%
(12.6 mV), because the two drops add.

Threshold flavours
------------------

Flops and clock buffers are LVT. Synthesis and repair may use RVT and SLVT
cells, and SLVT is held to at most 25% of cells.

Scan
----

Every functional flop is a scan flop (SDFH, swapped by an odb script after
floorplan) except the divider with its own synchronizers, the other
synchronizers' first stages, the reset synchronizers (asynchronous-reset
flops, which have no scan twin) and the clock mux selects, so no scan flop
hangs from the ``clk_core`` trunk above the muxes. The plan gave a lane about 6,000 flops in eight chains, and the
top four chains of its own, each at most 1,000 flops. The lane holds 8,242
flops and the top 5,619 of its own, which came to 1,031 and 1,405 a chain, so
a lane has nine chains (916 flops each) and the top six (937). Every lane
chain reaches its own top pins, so the top has 78 chains. Clock gates take
``scan_en`` on their test enable. Chains are stitched by placement, with a
lockup latch where a chain crosses clock trees, and a scan input that no
cell reads before stitching gets a port buffer of its own. Mode func holds
``scan_en`` and ``scan_in`` constant, and the resizer buffers no constant
net, so the flow lifts that case analysis for its slew and load repair: the
port buffer of the top's first chain had driven its first flop, in lane 4's
bank controller 370 um away, at 666 ps of slew (top-signoff-11).

The block has no at-speed capture. A capture pulse is a ``scan_clk`` edge
with ``test_mode`` high and ``scan_en`` low. Mode shift leaves ``scan_en``
free, so it times every scan flop on its shift path and on its capture path,
and the enable's own change between shift and capture. Held at 1, the enable
would stop every clock gate in the timer, since an ASAP7 clock gate whose SE
is held at 1 passes no rising edge there, and the registers behind the gates
(about half of the top's) would have no clock in mode shift. The project's
mode clocks check counts, on both levels' netlists, every register clock pin
that takes no rising edge in a mode, and fails on any. ``scan_in`` is sampled
only while the chains shift. Mode func is functional operation, so it holds
``scan_en`` and ``scan_in`` low at both levels, and mode shift times the
chains from the ports. The scan hops between flops are still timed and repaired at
``clk_core`` in mode func, because the scan flops' SI checks do not depend on
the enable. Held free, ``scan_en`` took the lane's 45 ps crossing share into
every ``clk_half`` flop's SE pin, which the repair could not meet (102
endpoints at FF on the lane's global route).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, plan
     - Ceiling in the limits
     - Main contents
   * - ``aligner_lane``
     - 27,000 (55,445 at synthesis)
     - 54,000
     - four 16 x 16 multipliers and four squarers, 16 lags x 2 carriers x 3 accumulators, six Horner multipliers
   * - ``symbol_aligner`` own logic
     - 17,000 (32,131 at synthesis)
     - 34,000
     - 8 bank controllers, loop with divider and two multipliers, 16 carrier states, AHB
   * - Whole design
     - 233,000 (476,000 at synthesis)
     -
     - plus 32 banks
