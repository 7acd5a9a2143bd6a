Symbol aligner interface
========================

This document gives what is seen at the ports of ``symbol_aligner`` and of its
lane partition ``aligner_lane``, and the register map. It is the reference for
the testbench and the reference model. Sizes and clocking are derived in the
design plan.

Sample format and symbols
-------------------------

A sample is 32 bits: I in bits [31:16] and Q in bits [15:0], both two's
complement. Each lane carries two interleaved carriers. Carrier ``c`` of lane
``l`` is carrier number ``2l + c`` (0 to 15) in the register map.

A symbol is a cyclic prefix followed by a 4,096-sample body. The prefix is
288 samples (symbol length 4,384) or, when extended, 544 samples (symbol
length 4,640). The prefix is a copy of the last samples of the body.

``SEARCH_LAGS`` (written L below) is the number of lags of the timing search.
It is set once for the whole design in the package ``aligner_pkg`` and is 8
(the design plan gives the reason). The lane accepts any even value from 8 to
32.

Top-level ports
---------------

Lane ``l`` uses bits [32l+31:32l] of the data buses and bit ``l`` of the
tags and of ``scan_in``/``scan_out`` groups as noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_core``
     - in
     -
     - 1.0625 GHz datapath clock, southwest corner
   * - ``rst_n``
     - in
     - async
     - datapath reset, active low
   * - ``rx_valid[7:0]``
     - in
     - clk_core
     - a sample is presented
   * - ``rx_carrier[7:0]``
     - in
     - clk_core
     - carrier of the sample (0 or 1)
   * - ``rx_sop[7:0]``
     - in
     - clk_core
     - first prefix sample of a symbol at the deframer's nominal timing
   * - ``rx_ecp[7:0]``
     - in
     - clk_core
     - with ``rx_sop``: the symbol has an extended prefix
   * - ``rx_data[255:0]``
     - in
     - clk_core
     - samples
   * - ``fft_valid[7:0]``
     - out
     - clk_core
     - a window sample is presented
   * - ``fft_carrier[7:0]``
     - out
     - clk_core
     - carrier of the sample
   * - ``fft_sop[7:0]``
     - out
     - clk_core
     - first sample of an FFT window
   * - ``fft_ecp[7:0]``
     - out
     - clk_core
     - with ``fft_sop``: the window's symbol had an extended prefix
   * - ``fft_data[255:0]``
     - out
     - clk_core
     - resampled window samples
   * - ``clk_ahb``
     - in
     -
     - 250 MHz register bus clock, asynchronous to ``clk_core``
   * - ``ahb_hresetn``
     - in
     - async
     - register bus reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - clk_ahb
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - clk_ahb
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     -
     - 100 MHz shift clock
   * - ``test_mode``
     - in
     - static
     - selects ``scan_clk`` for every functional clock
   * - ``scan_en``
     - in
     - scan_clk
     - shift enable
   * - ``scan_in[77:0]``, ``scan_out[77:0]``
     - in, out
     - scan_clk
     - chains; bits [9l+8:9l] belong to lane ``l``, bits [77:72] to the top

``scan_out`` is driven low in the RTL. The chains are stitched in the layout.
A chain holds at most 1,000 flops. With 8,242 scan flops in a lane and 5,619
of the top's own, eight chains a lane and four at the top came to 1,031 and
1,405 flops (the chain reports of lane-route-4 and top-route-6), so a lane has
nine chains and the top six, 78 in all.

The block has no at-speed capture. A capture pulse is a ``scan_clk`` edge
with ``test_mode`` high and ``scan_en`` low. In functional operation
``test_mode``, ``scan_en`` and ``scan_in`` must be held low.

Deframer input
--------------

A sample is accepted in a ``clk_core`` cycle in which ``rx_valid`` is high and
the datapath is out of reset. ``rx_carrier`` must alternate between accepted
samples. A valid sample whose carrier equals that of the previous accepted
sample is dropped and sets the lane's alternation error bit, which stays set
until ``rst_n``. The lane sustains a valid sample on every cycle.

``rx_sop`` marks a symbol's first prefix sample and ``rx_ecp`` is read only
with it. The deframer is expected to mark every symbol. The first ``rx_sop``
of an enabled carrier seeds that carrier's symbol reference. An ``rx_sop``
that arrives where the reference does not predict it (the previous
``rx_sop`` plus that symbol's length) re-seeds the reference and abandons a
capture in progress. A capture that has latched its timing but not yet opened
is dropped as well. A capture that has already closed is kept and sends its
record. A missing ``rx_sop`` also re-seeds at the next one that arrives.

Timing state
------------

Each carrier has a timing estimate held by the tracking loop: a signed integer
timing ``T`` (samples, 10 bits), a fractional phase ``mu`` (24 bits, unit
2^-24 sample) and a phase step ``step`` (signed 24 bits, unit 2^-24 sample
per sample). ``T + mu`` is the offset of the symbol's true start from the
deframer's nominal ``rx_sop``. ``T`` is held to -224 to +224. An estimate or a
``TIMING_INT`` write that would leave that range is clamped to the limit with
``mu = 0``, and the carrier's bit in ``LIMIT_STATUS`` is set. Past that point the 512-sample realignment window cannot follow a
further drift, and the carrier's windows stay at the limit until software
moves the deframer's reference or writes the timing registers.

Each lane keeps a shadow copy of its carriers' ``T``, ``mu`` and ``step``,
written by the update port. All three are zero after reset.

Timing search
-------------

For symbol n+1 the lane latches the shadow ``T`` as ``T_cap`` one ``clk_core``
cycle after carrier sample index 2,048 of symbol n is accepted. A value that a
write or an update puts in the shadow by the edge that accepts that sample is
latched, and a later one first reaches the capture of symbol n+2. The capture
of symbol n+1 opens at index ``T_cap - L/2`` relative to symbol n+1's
``rx_sop``. A negative index is
counted back from the predicted ``rx_sop``. The capture holds ``288 + L - 1``
samples ``x[s0 + i]``, where ``s0`` is the opening sample. The tail starts
4,096 samples after the opening, and tail sample ``x[s0 + 4096 + i]`` is paired
with capture sample ``x[s0 + i]`` for ``i`` from 0 to ``288 + L - 2``.

For each pair, with tail ``t`` and capture ``s``::

    z_re(i) = t.I * s.I + t.Q * s.Q
    z_im(i) = t.Q * s.I - t.I * s.Q
    e(i)    = t.I^2 + t.Q^2 + s.I^2 + s.Q^2

Lag ``k`` (0 to L-1) sums pairs ``i = k`` to ``k + 287`` into ``P_re(k)``,
``P_im(k)`` and ``E(k)``, at full precision. Its metric is::

    mag(k) = max(|P_re|, |P_im|) + (min(|P_re|, |P_im|) >> 2) + (min(|P_re|, |P_im|) >> 3)
    M(k)   = mag(k) - ((RHO * E(k)) >> 17)

with ``RHO`` the 16-bit register. Shifts are arithmetic and round toward minus
infinity. The peak ``p`` is the lag of the largest ``M``, the lowest lag on a
tie. Lag ``k`` stands for a start offset of ``k - L/2`` samples from ``T_cap``.

A metric record is sent only when the capture was written whole since the
last reset and the last change of the carrier's enable bit (the
capture-complete flag), so that no unwritten word is correlated. The record
holds the carrier, ``p``, ``M(p-1)``, ``M(p)``, ``M(p+1)``, ``E(p)``, ``T_cap``
and the extended-prefix flag of symbol n+1. Metrics and energy are sent as
``value >>> 10`` in 32 bits. A neighbour that does not exist (``p = 0`` or
``p = L-1``) is sent as 0.

Every capture written whole sends its record, whatever the step of ``T``
between two latches. A step of -288 or less closes the next capture before the
tail of the previous one ends, and the tail then runs to its end first.

For a symbol with an extended prefix the capture lies inside the extended
prefix, whose lags all correlate a true copy. The flag is only known at that
symbol's ``rx_sop``, which may come after the capture opens, so the capture is
not moved and its record is flagged instead.

Tracking loop
-------------

The loop takes one record at a time, round robin over the 16 carriers, and
forms, with 24 fraction bits:

* ``den = M(p-1) - 2 M(p) + M(p+1)`` and ``num = M(p-1) - M(p+1)``.
* ``delta = num / (2 den)`` to 12 fraction bits, truncated toward zero, and
  clamped to plus or minus one half. ``delta = 0`` when ``den >= 0``.
* The measured start ``m = T_cap + (p - L/2) + delta``.
* The error ``e = m - tau``, where ``tau = T + mu`` is the loop's current
  estimate, not the one that the capture used.
* ``tau = tau + nu + (KP * e) >>> 16`` and ``nu = nu + (KI * e) >>> 16``,
  where ``nu`` (register ``OFFSET``, signed, 24 fraction bits) is the drift
  per symbol. The ``tau`` update uses ``nu`` from before this update.
* ``nu`` is clamped to plus or minus 2^24 (one sample of drift per symbol,
  about 228 ppm), so that the resampler never drifts more than one sample
  inside a window. A write to ``OFFSET`` is clamped the same way.
* ``step = (nu * 15308) >>> 26``, the drift per sample (15308 is
  2^26 / 4384 rounded).

Three cases differ from an interpolated measurement:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``p = 0`` or ``p = L-1``
     - ``delta = 0``, then the normal update
   * - ``den >= 0``
     - ``delta = 0``, then the normal update
   * - ``E(p) < ENERGY_THRESHOLD``, or the extended-prefix flag
     - no update; ``tau`` and ``nu`` unchanged

An edge peak has only one neighbour, so it is taken at its own lag. Noise
moves the peak of one symbol by a lag or two, and an edge peak from a start
inside the window is then averaged like any other measurement. A start that
lies beyond the window peaks on that edge at every symbol and is approached
at the loop's rate.

At the reset gains, take a carrier that is enabled with ``tau = 0`` and
``nu = 0``, whose true start lies -L/2 to L/2 - 1 samples from ``rx_sop`` and drifts
by at most a quarter sample per symbol (57 ppm), and whose symbols are
noise-like with a prefix that is an exact copy. Counting the symbol whose
``rx_sop`` seeds the carrier as symbol 0, the estimate that the window of
symbol 35 or any later symbol uses lies within two samples of the true start,
about the scatter of one measurement, and ``OFFSET`` over those symbols
averages to within 0.1 sample per symbol of the drift. That scatter comes
from the data: over this range of starts and drifts the reference model puts
about one of these windows in 100,000 further off, in its runs none by more
than 2.5 samples. Larger drifts up to the clamp are followed too, but settle later
(design plan, Tracking range).

After an update, ``T``, ``mu`` and ``step`` are sent to the lane. The path
from the ``clk_half`` edge that presents the record to the ``clk_core`` edge at
which the lane's shadow holds the result takes at most 10 ``clk_quarter``
cycles without contention. The loop accepts a record every 2 ``clk_quarter``
cycles, so all 16 records of one symbol boundary land within 40 cycles
(150 ns).

Resampler and framer
--------------------

The resampler works on a delayed copy of each carrier's input, 256 samples
behind. Its output ``j`` (counted from the carrier's delayed ``rx_sop``) is the
input interpolated at position ``j + I + phi / 2^24``, where ``I`` and ``phi``
are its integer offset and phase. Output ``j`` leaves the FFT port 14
``clk_core`` cycles after input sample ``j + 256`` of its carrier is accepted.
When ``j = 144``, ``I``, ``phi`` and the active step are loaded from the shadow
``T``, ``mu`` and ``step``, two ``clk_core`` cycles after input sample 400 is
accepted. A value that a write or an update puts in the shadow by the edge
after the one that accepts that sample is applied to this symbol's window, and
a later one to the next symbol's. After each
later output, ``phi = phi + step`` as a 24-bit add with wrap, and a carry or
borrow moves ``I`` by one. Output 144 lies in the discarded prefix, after the
previous window's last sample and before the next window's first sample and
its filter history, so no parameter changes inside an FFT window.

The interpolator is a cubic Lagrange filter in Horner form over ``a = x[r-1]``,
``b = x[r]``, ``c = x[r+1]``, ``d = x[r+2]``, with ``r = j + I`` and
``m = phi[23:8]``, for I and Q alike::

    C3 = (d - a) + 3 (b - c)
    C2 = 3 (a + c) - 6 b
    C1 = 6 c - 2 a - 3 b - d
    t3 = (C3 * m) >>> 16
    t2 = ((t3 + C2) * m) >>> 16
    t1 = ((t2 + C1) * m) >>> 16
    y  = b + ((t1 * 10923) >>> 16), saturated to 16 bits

With ``m = 0`` the output equals ``b`` exactly.

The framer sends outputs ``j = cp`` to ``cp + 4095`` of each symbol on the FFT
port, with ``cp`` 288 or 544 by the symbol's extended-prefix flag. The first
carries ``fft_sop``, and ``fft_ecp`` with it. A carrier sends windows only while
it is enabled and seeded. A window in flight is cut short when its carrier is
disabled or an ``rx_sop`` of the carrier arrives before the predicted one, so
the FFT can see fewer than 4,096 samples before the next ``fft_sop``.
``fft_valid`` is low in every other cycle, and
``fft_data``, ``fft_sop`` and ``fft_ecp`` are then zero. A disabled carrier is
still written to its window bank and stepped through the resampler, but gets
no capture and no window.

Clocks, resets and their lengths
--------------------------------

``rst_n`` resets the datapath: the lanes, the bank controllers, the loop, the
clock divider sequencing and every register of the register map but ``ID``.
It must stay low for at least 32 ``clk_core`` cycles, with ``clk_core``
running. The reset reaches the lanes through a synchronizer and one register
stage in each, so ``fft_valid`` is low from the fourth ``clk_core`` edge after
``rst_n`` falls. Samples are accepted again at most 10 ``clk_core`` cycles
after ``rst_n`` rises. Until then they are dropped, and ``fft_valid`` is low.

The clock divider has no reset. It is cleared in the first ``clk_core`` cycle
in which the synchronized datapath reset is seen, and while ``test_mode`` is
high. In silicon any start state gives valid divided clocks. In a four-state
simulation the divided clocks are unknown until that first clear, so a
simulation must hold ``rst_n`` high, or ``test_mode`` high, for at least 4
``clk_core`` cycles before the first reset.

``ahb_hresetn`` resets the register bus interface alone. It must stay low for
at least 8 ``clk_ahb`` cycles, with ``clk_ahb`` and ``clk_core`` running, and
it rises just after a ``clk_ahb`` rising edge, as AHB-Lite requires. It
clears both ends of the handshake into the datapath, so an access that was
waiting is either done in full at its own address or not at all, and never
repeated. Transfers presented while it is low do nothing. The datapath keeps
running and keeps its configuration.

The slave leaves reset through a two-stage synchronizer, which ends the reset
at the second ``clk_ahb`` edge after ``ahb_hresetn`` rises. That is also the
edge that samples the master's first address phase: with ``ahb_hresetn``
rising after edge 0, the master sees it high at edge 1 and starts a transfer
in the cycle from edge 1, and the slave takes that transfer at edge 2 and
serves it like any other. A transfer sampled at edge 1 is ignored, as in
reset.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - ``rst_n`` low, or within 10 ``clk_core`` cycles after it rises
     - ``rx_`` samples dropped, ``fft_valid`` low
   * - datapath in reset, seen on the bus clock
     - an access to a datapath register ends with ERROR
   * - ``rst_n`` falls while a datapath access waits
     - that access ends with ERROR within 8 ``clk_ahb`` cycles, or with OKAY if its answer reached the bus side before the reset status did
   * - ``ahb_hresetn`` low, or a transfer sampled at the first ``clk_ahb`` edge after it rises
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, no access done
   * - a transfer sampled at the second ``clk_ahb`` edge after ``ahb_hresetn`` rises
     - served

The datapath's reset status reaches the bus clock within 6 ``clk_ahb``
cycles of ``rst_n`` rising. An access that starts in that time may end with
ERROR or be served. Later accesses are served.

Register bus
------------

The slave answers transfers with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. Only 32-bit transfers (``ahb_hsize = 2``) to
word-aligned addresses are served. Other sizes, unmapped addresses and
datapath registers during a datapath reset end with the two-cycle ERROR
response. Writes to read-only registers are ignored, and bits not listed read
as zero (``TIMING_INT`` reads back zero-extended). Datapath registers
insert wait states while the access crosses into ``clk_quarter``. The slave
holds ``ahb_hreadyout`` low only in the data phase of a transfer that it has
taken, so an IDLE or BUSY transfer ends at once with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO, bus side
     - 0x53410100
     - identification
   * - 0x004
     - ``RESET_STATUS``
     - RO, bus side
     - 1
     - [0] datapath in reset; ``ahb_hresetn`` does not change it
   * - 0x010
     - ``CONTROL``
     - RW
     - 0
     - [15:0] carrier enable
   * - 0x014
     - ``RHO``
     - RW
     - 0x8000
     - [15:0] metric energy weight, unsigned, unit 2^-16
   * - 0x018
     - ``ENERGY_THRESHOLD``
     - RW
     - 0
     - [31:0] least ``E(p) >>> 10`` that gives an update, unsigned
   * - 0x01C
     - ``KP``
     - RW
     - 0x2000
     - [15:0] proportional gain, unit 2^-16
   * - 0x020
     - ``KI``
     - RW
     - 0x0400
     - [15:0] integral gain, unit 2^-16
   * - 0x024
     - ``LIMIT_STATUS``
     - RW1C
     - 0
     - [15:0] timing clamped, per carrier
   * - 0x028
     - ``LANE_STATUS``
     - RO
     - 0
     - [15:0] capture complete, per carrier; [23:16] alternation error, per lane
   * - 0x100 + 16 n
     - ``TIMING_INT`` (carrier n)
     - RW
     - 0
     - [9:0] ``T``, signed
   * - 0x104 + 16 n
     - ``TIMING_FRAC`` (carrier n)
     - RW
     - 0
     - [23:0] ``mu``
   * - 0x108 + 16 n
     - ``OFFSET`` (carrier n)
     - RW
     - 0
     - [31:0] ``nu``, signed, unit 2^-24 sample per symbol
   * - 0x10C + 16 n
     - ``LAST_PEAK`` (carrier n)
     - RO
     - 0
     - [4:0] ``p``; [8] edge peak; [9] ``den >= 0``; [10] extended prefix; [11] low energy; [31:16] count of updates made (normal and edge)

A write to ``TIMING_INT``, ``TIMING_FRAC`` or ``OFFSET`` sets the loop's state
and sends the carrier's ``T``, ``mu`` and ``step`` to its lane, as an update
does. The lane's shadow holds the written value by the time the bus transfer
ends. If such a write and a loop update of the same carrier take effect in the
same ``clk_quarter`` cycle, the write wins and the update is dropped.
``LAST_PEAK`` shows the dropped record's ``p`` and flags, and its count does
not advance. An update in any later cycle starts from the written value.
Writes to ``RHO`` and
``CONTROL`` take effect in the lanes within 4 ``clk_quarter`` cycles. A change
of ``RHO`` in the middle of a tail changes that symbol's metric, which is
taken as an ordinary measurement. Each lag's metric uses the ``RHO`` that the
lane holds when that lag closes. A change of a carrier's enable bit clears its
capture-complete flag and its symbol reference.

Lane partition ports
--------------------

``aligner_lane`` has the same ``rx_`` and ``fft_`` ports as one lane of the top,
and these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_core``, ``clk_half``
     - in
     -
     - from the top's clock muxes
   * - ``rst_core_n``, ``rst_half_n``
     - in
     - own clock
     - synchronous resets, released together
   * - ``ring_wr_valid``, ``ring_wr_carrier``, ``ring_wr_win_addr[7:0]``, ``ring_wr_cap``, ``ring_wr_cap_addr[7:0]``, ``ring_wr_data[63:0]``
     - out
     - clk_half
     - write of one word to the carrier's window bank, and to its capture bank when ``ring_wr_cap`` is high
   * - ``ring_rd_valid``, ``ring_rd_carrier``, ``ring_rd_win_addr[7:0]``, ``ring_rd_cap``, ``ring_rd_cap_addr[7:0]``
     - out
     - clk_half
     - read of the carrier's window bank, and of its capture bank when ``ring_rd_cap`` is high
   * - ``ring_rsp_valid``, ``ring_rsp_carrier``, ``ring_rsp_cap``, ``ring_rsp_win_data[63:0]``, ``ring_rsp_cap_data[63:0]``
     - in
     - clk_half
     - read data, in request order per carrier
   * - ``metric_req``, ``metric_carrier``, ``metric_lag[4:0]``, ``metric_prev[31:0]``, ``metric_peak[31:0]``, ``metric_next[31:0]``, ``metric_energy[31:0]``, ``metric_timing[9:0]``, ``metric_ecp``
     - out
     - clk_half
     - metric record; ``metric_req`` toggles when a new one is presented
   * - ``metric_ack``
     - in
     - clk_quarter phase
     - equals ``metric_req`` once the record is taken
   * - ``update_req``, ``update_carrier``, ``update_timing[9:0]``, ``update_phase[23:0]``, ``update_step[23:0]``
     - in
     - clk_quarter phase
     - loop result; ``update_req`` toggles with each new one
   * - ``cfg_enable[1:0]``, ``cfg_rho[15:0]``
     - in
     - quasi-static
     - configuration copies
   * - ``status_capture_complete[1:0]``, ``status_alternation``
     - out
     - clk_core
     - status
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - scan_clk
     - nine chains

A ring word holds two consecutive samples of one carrier, the earlier in bits
[31:0]. Each carrier owns two banks of its lane: its window bank and its
capture bank (banks ``4l``, ``4l+1`` for carrier 0 and ``4l+2``, ``4l+3`` for
carrier 1). The lane issues at most one write and one read per carrier in any
two ``clk_half`` cycles. The bank controller holds one request of each kind
per carrier and runs a slot schedule: in each ``clk_half`` cycle one carrier's
write and the other carrier's read reach the banks, alternating every cycle.
A bank therefore never sees two accesses in one cycle, and a read and a write
can never meet on one bank. Read data is taken from the bank in the cycle
after the read and returned on ``ring_rsp_`` in the next cycle.

The capture write address runs on from one capture to the next, modulo 256,
and each replay reads from its own capture's first address. The replay of
symbol n and the capture of symbol n+1 overlap for L - 1 samples at each
boundary, on different addresses and in different slots.

The metric and update handshakes cross between ``clk_half`` and
``clk_quarter``, which rise together, so both ends sample on aligned edges and
no synchronizer is used. The lane presents the next record only after
``metric_ack`` equals ``metric_req``. The loop sends at most one update to a
lane in each ``clk_quarter`` cycle, and the lane takes every one.
