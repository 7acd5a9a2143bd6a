Integration notes
=================

``symbol_aligner`` is delivered as one hard block of 591.448 x 295.72 um on
ASAP7, timed for 1.0625 GHz (``clk_core`` 941 ps) at SS, 0.63 V, 100 C. It
contains eight hardened ``aligner_lane`` partitions in two rows of four, a band
of 32 ``fakeram_256x64`` banks between the rows, and the top's logic (bank
controllers, tracking loop, register bus slave, clock and reset unit) in the
channels between them. Ports, registers and their behaviour are given in the
Symbol aligner interface, and the sizes, clocking and floorplan are derived in
the Symbol aligner design plan. Each figure below names the run that made it,
and the runs are listed in the Runs table. Figures are at SS unless a corner is
named.

The top is signed off on top-route-13 after its two post-route ECO rounds
(top-signoff-17, ``SIGNOFF PASS``, setup +1.2 ps at SS and hold +8.7 ps at
FF), on the current RTL and constraints. The lane is signed off on lane-route-6 (lane-signoff-7,
``SIGNOFF PASS``). The open items are summarized at the end of this page.
Sections that still describe an earlier layout (top-route-8 or top-route-10)
name it.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 0 0 591.448 295.72 um (174,903 um2)
   * - Core (rows and rails)
     - 0.54 um inside the die on the west and south sides, 0.58 um on the east and 0.61 um on the north
   * - Lanes
     - 137.862 x 85.86 um, 1.95 to 2.06 um from the die edge (a 2 um margin on the site grid)
   * - Outer banks
     - 0.864 um from the west edge and 0.754 um from the east edge
   * - Signal pins
     - on the die edge, M6 on the west and east sides, M7 on the north and south sides
   * - Supply pins
     - M7 straps over the whole height of the die
   * - Routing layers
     - M1 to M7, no net above M7 (run top-signoff-8)

The block is built and timed in R0, and the pin map below assumes it. A
mirrored placement keeps the layer directions but exchanges the sides of the
pin map, and no run has checked one. A quarter turn would run the M7 straps and
the M6 pins against the direction of their layers, so it cannot be used.

The block needs no keep-out outside its die. Its cells, rows and supply grid
stay at least 0.5 um inside the die edge (the core is at least 0.54 um
inside, so that the outer rails keep their vias), and only the pins,
0.069 um deep, and the signal wires to them enter that margin. The LEF is
written like the lane's, with each layer that the block occupies blocked
over the whole outline
(``write_abstract_lef -bloat_occupied_layers``), so chip wiring crosses the
block on M8 and above. The soft placement blockages in the plain channels and
the 1 um row halo around the macros are inside the block and are not seen at
the chip level.

Pins
----

Pins are 0.032 um wide and 0.069 um deep, on a 0.128 um pitch. The extents
are taken from the routed database of run top-route-10 and are measured from
the southwest corner, in y on the west and east sides and in x on the north
and south sides.

.. list-table:: Pin groups (run top-route-10)
   :header-rows: 1

   * - Side
     - Layer
     - Ports
     - Pins
     - Extent (um)
   * - West
     - M6
     - ``clk_core``, ``rst_n``
     - 2
     - 1.808 and 1.936
   * - West
     - M6
     - ``rx_`` of lanes 5 to 7
     - 108
     - 3.600 to 20.496
   * - West
     - M6
     - ``rx_`` of lane 4
     - 36
     - 23.568 to 28.048
   * - West
     - M6
     - ``rx_`` of lane 0
     - 36
     - 267.792 to 272.272
   * - West
     - M6
     - ``rx_`` of lanes 1 to 3
     - 108
     - 275.344 to 292.240
   * - East
     - M6
     - ``fft_`` of lanes 4 to 7
     - 144
     - 19.216 to 86.928
   * - East
     - M6
     - ``fft_`` of lanes 0 to 3
     - 144
     - 213.776 to 276.624
   * - North
     - M7
     - ``clk_ahb`` and the 87 ``ahb_`` ports
     - 88
     - 289.808 to 301.712 (``clk_ahb`` at 301.200)
   * - South
     - M7
     - chains of lanes 0 and 4
     - 36
     - 5.904 to 135.696
   * - South
     - M7
     - chains of lanes 1 and 5
     - 36
     - 155.664 to 285.584
   * - South
     - M7
     - chains of lanes 2 and 6
     - 36
     - 305.552 to 435.344
   * - South
     - M7
     - chains of lanes 3 and 7
     - 36
     - 455.440 to 585.232
   * - South
     - M7
     - the top's chains, ``scan_en``, ``scan_clk``, ``test_mode``
     - 15
     - 289.808 to 301.712 (``scan_clk`` and ``test_mode`` at 301.584 and 301.712)

The ``fft_`` groups and the ``rx_`` groups of the inner lanes stand level
with the lanes' pins, and the lanes of a row are interleaved in the group, so
the 36 ports of one lane span nearly the whole group. The ``rx_`` ports of the
outer lanes (0 and 4) stand in groups of their own on the next stretch of the
west edge, away from the lanes' pins, where their hold delay stands (Symbol
aligner design plan, Lane port budgets). The bus and the top's test pins stand above and below
the centre channel between lanes 1 and 2 (x 289.782 to 301.776). The chain pins
of a lane column stand below that column.

The layout of top-route-8 has the 78 chains of the scan revision
(``scan_in[77:0]``), nine for each lane and six for the top. A lane column
holds the 36 chain pins of its two lanes, and the centre group holds the top's
12 chain pins and ``scan_en`` from x 289.808 to 291.344 um, with ``scan_clk``
and ``test_mode`` at its east end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Uncertainty, setup / hold
     - Notes
   * - ``clk_core``
     - west, southwest corner
     - 941 ps
     - 30 / 10 ps
     - datapath, and the source of ``clk_half`` and ``clk_quarter``
   * - ``clk_ahb``
     - north
     - 4 ns (250 MHz)
     - 120 / 10 ps
     - register bus, asynchronous to ``clk_core``
   * - ``scan_clk``
     - south
     - 10 ns (100 MHz)
     - 120 / 10 ps
     - shift only, with ``test_mode`` high

``clk_half`` and ``clk_quarter`` are divided from ``clk_core`` inside the block
and never leave it. ``clk_core`` must keep running in shift as well, because
the divider is cleared through a ``clk_core`` synchronizer.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port
registers, not from the edge at the clock pin (design plan, Port timing
reference). The deframer's launching registers and the FFT's capturing
registers must therefore be clocked at that arrival, measured from the block's
``clk_core`` pin, within 30 ps early and late at every corner. The bus
master's registers are timed in the same way against the arrival of
``clk_ahb``.

.. list-table:: Clock arrival from the block's clock pin (insertion-delay report on top-route-8, reference register from top-signoff-8, ps)
   :header-rows: 1

   * - Corner
     - ``clk_core``, mean of the port registers
     - ``clk_core``, reference register of the SDC
     - ``clk_ahb``, mean
     - ``scan_clk`` in mode shift, mean
   * - SS
     - 852.8
     - 851.4
     - 160.3
     - 781.7
   * - TT
     - 645.6
     - 635.6
     - 117.6
     - 588.2
   * - FF
     - 525.9
     - 507.6
     - 93.2
     - 475.7

The means are read flat, each lane copy with its own netlist and
parasitics, by the insertion-delay report on top-route-8 with the extraction
of top-signoff-8. The SDC applies the budgets from the clock pin of one
register, the one nearest the mean that the timing session measures.
Sign-off reads the lanes through their views, puts the mean of ``clk_core``
59 to 67 ps earlier (786.3 ps at SS) and takes a scan lockup latch
(``scan_lockup_2_0``) at every corner. The slacks below were timed against
that latch, which stands 1.4 ps (SS) to 18.3 ps (FF) before the flat mean.
The port skew of ``clk_core`` no longer fails in top-signoff-8, but the
arrival still moves from layout to layout (the lane clock pins of
top-route-8 came 47 ps later than those of top-route-7). For example, the
slacks of top-signoff-8 at SS assume that the deframer's and FFT's registers
see the edge 851.4 ps after it reaches the block's ``clk_core`` pin.

An input delay is the time after the reference edge at which the data arrives
at the pin, and an output delay is the time that the wire and the capturing
register's setup take after the pin. The minimum delays are 0, so the
neighbour's clock-to-output and wire must cover its hold time.

.. list-table:: Port budgets and worst slack (run top-signoff-8)
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Delay outside, max / min
     - Worst setup, SS
     - Worst hold, FF
   * - ``rx_`` inputs
     - west
     - ``clk_core``
     - 380 / 0 ps
     - -67.3 ps (``rx_data[150]``, lane 4)
     - +34.0 ps
   * - ``fft_`` outputs
     - east
     - ``clk_core``
     - 420 / 0 ps
     - -8.5 ps (``fft_carrier[0]``)
     - +80.3 ps
   * - ``ahb_`` inputs
     - north
     - ``clk_ahb``
     - 2,000 / 0 ps
     - +1,302.6 ps
     - +26.4 ps
   * - ``ahb_`` outputs
     - north
     - ``clk_ahb``
     - 2,000 / 0 ps
     - +441.9 ps (``ahb_hresp``)
     - +286.6 ps
   * - ``scan_out``, mode func
     - south
     - ``clk_core``
     - 300 / 0 ps
     - +124.7 ps
     - +62.3 ps
   * - clocked ports, mode shift
     -
     - ``scan_clk``
     - 1,500 / 0 ps
     - at least +7,195 ps
     - -21.8 ps (``ahb_hrdata[0]``), and -7.6 ps at SS on ``scan_in[73]``

``rst_n`` and ``ahb_hresetn`` are asynchronous. Inside the block each is
bounded by one period of the clock that releases it, so the chip sets no
timing on them beyond the reset lengths below. The views still carry the
setup and recovery checks of the reset synchronizers against ``clk_core`` and
``clk_ahb``, as for a synchronous input, and the path from ``ahb_hresetn`` to
``ahb_hreadyout`` as a combinational arc.

The SDC's budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input, the
clocks included, and a load of 4 fF on each output. The Liberty views leave
both out and take the slew and load at each pin from the chip. The SDC holds
all nets, ports included, to 320 ps of transition. Each ``fft_`` port has
a BUFx6f port buffer in the edge rows beside it, and each ``rx_`` port of an
inner lane a BUFx12f. An outer lane's ``rx_`` port meets three to five
HB1xp67 delay cells ahead of its BUFx6f port buffer. In top-route-10 the
farthest first cell stands 24.4 um from its ``rx_`` port (a BUFx12f, 86 of the
216 within 5 um), 15.6 um from an outer lane's port, and 29.4 um from its
``fft_`` port (the x and y offsets from the pin to the cell's centre, added).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks running
     - Clears
   * - ``rst_n``
     - 32 ``clk_core`` cycles (30 ns)
     - ``clk_core``
     - lanes, bank controllers, loop, divider sequencing, every register but ``ID``
   * - ``ahb_hresetn``
     - 8 ``clk_ahb`` cycles (32 ns)
     - ``clk_ahb`` and ``clk_core``
     - the bus slave and both ends of its handshake into the datapath

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block, so the chip needs no synchronizer for them.
``ahb_hresetn`` must still rise just after a ``clk_ahb`` rising edge, as
AHB-Lite requires, because the slave takes the master's first transfer at the
second edge after the release.
The clocks must run during reset because the flops have synchronous resets.
``fft_valid`` is low from the fourth ``clk_core`` edge after ``rst_n`` falls,
and samples are accepted again at most 10 ``clk_core`` cycles after it rises.
``RESET_STATUS`` follows within 6 ``clk_ahb`` cycles of ``rst_n`` rising.

Either reset may be applied alone. During a datapath reset the bus keeps
answering, and an access to a datapath register ends with ERROR. A bus reset
alone leaves the datapath running with its configuration. A four-state
simulation of the chip must hold ``rst_n`` high, or ``test_mode`` high, for at
least 4 ``clk_core`` cycles before the first reset, because the divider has no
reset and its clocks are unknown until its first clear.

Software sequence
-----------------

After ``rst_n`` is released, software:

#. reads ``RESET_STATUS`` (0x004) until bit 0 is clear,
#. writes ``RHO``, ``ENERGY_THRESHOLD``, ``KP`` and ``KI`` (0x014 to 0x020)
   where the reset values do not suit,
#. sets the carriers' bits in ``CONTROL`` (0x010).

Each enabled carrier seeds at its next ``rx_sop``, measures from its second
symbol and sends its first window from the seeding symbol itself. Only 32-bit
accesses to word addresses are served.

A carrier's timing is held to plus or minus 224 samples, which the
512-sample realignment window sets. A constant sampling-clock offset walks the
timing towards a limit (at 10 ppm in about 46 ms, design plan, Realignment
window). At the limit the timing is clamped, the carrier's bit in
``LIMIT_STATUS`` (0x024, write 1 to clear) is set, and its windows stay at the
limit. Software must then move the deframer's symbol reference by whole
samples and write the carrier's ``TIMING_INT`` (0x100 + 16 n) to match, or
re-enable the carrier so that it seeds again. The block does not re-centre
itself, because the deframer's reference has to move with it.

The loop follows a constant drift up to its clamp of one sample per symbol
(about 228 ppm). From a newly enabled carrier whose start lies in the search
window and drifts by at most a quarter sample per symbol (57 ppm), the
estimate is within two samples from symbol 35 on (interface specification,
Tracking loop). At up to half a sample per symbol (114 ppm) in either
direction, 95% of the reference model's runs settle within about 20 symbols
from a start at the centre of the window and about 50 from its edges. Above
that it takes longer, up to about 130 symbols for a start that moves late
near the clamp (design plan, Tracking range). A known drift can be written
to ``OFFSET`` to start the loop from it.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Functional operation
     - Shift
   * - ``test_mode``
     - selects ``scan_clk`` at the four clock muxes and clears the divider
     - low
     - high
   * - ``scan_en``
     - shift enable, also opens the clock gates
     - low
     - high
   * - ``scan_in[77:0]``
     - chain inputs
     - low
     - shift data
   * - ``scan_out[77:0]``
     - chain outputs
     - driven by the last flop of each chain
     - shift data
   * - ``scan_clk``
     - shift clock, 100 MHz
     - unused
     - running

The RTL and the layout of top-route-8 have 78 chains. Bits [9l+8:9l] belong
to lane ``l`` and bits [77:72] to the top. A lane chain holds 915 or 916
flops and a top chain 936 or 937, against a limit of 1,000 (design plan,
Scan). These lengths were counted on top-route-7 (top-scripts-7), whose
placement and chains top-route-8 keeps.

The chains shift at ``scan_clk`` with ``test_mode`` and ``scan_en`` high. A
capture pulse is a ``scan_clk`` edge with ``scan_en`` low and ``test_mode``
still high, so the block has no at-speed capture. ``scan_en`` must settle
within one ``scan_clk`` period before the capture edge. ``test_mode`` reaches the divider through a ``clk_core`` synchronizer,
so both divided clocks restart together on a ``clk_core`` edge after shift.
In mode shift all ports are timed against ``scan_clk`` with 1.5 ns outside the
block for the tester, on inputs and outputs alike. The delivered mode shift
constraints leave ``scan_en`` free, so they time the shift and the capture
paths of every flop, every register behind a clock gate and the change of
``scan_en`` itself. Holding ``scan_en`` at 1 there would leave the gated
registers without a clock in the timer.

Where a chain crosses from one clock tree to another, the stitch inserts a
lockup latch (``scan_lockup_*``), transparent while its clock is low. The
top's chains in top-route-8 hold ten. The scan shift simulation passed all 78
chains on the final netlist of top-route-7 (top-scripts-7) and has not been
run on the netlist of top-route-8.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. The grid is
built as follows.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Where
     - Width
     - Spacing
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     -
     - 0.54 um
   * - M5
     - straps in the top's channels
     - 0.12 um
     - 0.072 um
     - 5.4 um
   * - M5
     - straps over each bank, to its M4 pins
     - 0.12 um
     - 0.072 um
     - 2.7 um
   * - M6
     - horizontal straps over the whole die
     - 0.288 um
     - 0.096 um
     - 5.4 um
   * - M7
     - vertical straps over the whole die, the block's supply pins
     - 0.544 um
     - 0.256 um
     - 10.8 um

The lanes bring their own rails and M5 straps, which meet the top's M6. The
chip connects to the M7 straps from M8. In top-route-8 there are 55 straps of
each net, from y 0.531 to 295.119 um, the first ``VSS`` strap starting at
x 2.268 um and the first ``VDD`` strap at x 3.068 um.

Static IR drop is held to 3% per rail, counted from the block's M7 pins, so
the chip's grid above them needs a separate budget. The top takes 2% and
each lane 1%, because the two drops add.

.. list-table:: IR drop and power
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Top IR drop, ``VDD`` / ``VSS``
     - 2%
     - 1.06% (7.45 mV) / 1.18% (8.25 mV)
     - top-signoff-8
   * - Lane IR drop
     - 1%
     - 0.25% (1.76 mV)
     - lane-signoff-5
   * - Block power
     - none
     - 382.5 mW
     - top-signoff-8
   * - Lane power
     - none
     - 23.89 mW
     - lane-signoff-5

Both powers are taken at TT in mode func with the activity of the workload
bench. For the top that is the ``workload`` test with seed 101, 64.1 us of
operation, with 4 mW taken for each bank, and the top's IR drop is taken at
that power.

Views
-----

``make handoff`` collects the views of both levels into one folder a level,
with a manifest of their sizes, digests, the commit and the sign-off runs. It
writes the top's LEF and Liberty first (``make top-abstract``).

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - GDS
     - the routed layout
   * - LEF
     - abstract of the routed layout, occupied layers blocked
   * - Liberty, slow, typical and fast (SS, TT, FF)
     - written from the sign-off run's extraction, one corner a session
   * - Netlist
     - the sign-off run's netlist of the layout
   * - SPEF, SS and FF
     - the sign-off run's extraction
   * - SDC, func and shift
     - the block's constraints

The lane's views were written from lane-signoff-5. The top's LEF and Liberty
for top-route-8 have been written from the extraction of top-signoff-8
(``make top-abstract``), but no recorded run has collected the views of
either level, and no figure on this page comes from the top's views.

The SDC files source the sign-off tool's procedure file
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, the mean clock arrival
that the port budgets count from. A tool that reads them needs that file, or
the reference pin that it resolves to at each corner. The SDC propagates the
clocks and takes the reference pin only when ``clock_tree_built`` is set to 1
before it is read. Without it, the budgets count from the ideal edge at the
clock pin.

Open items
----------

Both levels pass sign-off. The targets that the project's own reports still
miss are listed with their figures and causes in ``signoff/pending``, and
the README summarizes them in its Status section. In short:

* clock insertion delay from the corner pin at SS of 834.0 ps for
  ``clk_core`` against 595 ps and of 912.3 and 925.9 ps for the divided
  clocks against 714 ps, and skew over 100 ps in ``clk_half`` (206.7 ps) and
  ``clk_quarter`` (142.5 ps), read by the project's own scripts on the
  earlier layout top-route-12 (top-scripts-14).

The lane is signed off on its current layout (lane-signoff-7), and its views
in the hand-off are written from that run's extraction.
