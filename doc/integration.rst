Integration notes
=================

The symbol aligner is delivered as one hard block, ``symbol_aligner``, with
its eight lane partitions and 32 banks inside. This page lists what the chip
team must provide around it and what it can rely on. Ports, registers and
behaviour are in the interface specification. Figures quoted here name the
run that made them in the runs table.

Clocks
------

``clk_core`` (1.0625 GHz) enters at the southwest corner and must come from
the radio unit's PLL. ``clk_half`` and ``clk_quarter`` are made inside the
block and never leave it. ``clk_ahb`` (250 MHz) is asynchronous to
``clk_core`` and enters on the north edge with the register bus.
``scan_clk`` (100 MHz) enters on the south edge and drives every scan flop
while ``test_mode`` is high.

The port budgets (380 ps for the deframer input, 420 ps for the FFT output,
2.0 ns for the register bus) count from the mean clock arrival at the block's
own port registers. The deframer's launching flops and the FFT's capturing
flops must therefore be clocked at that arrival, within 30 ps, early and late,
at every corner. The insertion-delay report of the final layout gives the
arrival for each corner (``make signoff-scripts``, file
``build/signoff_scripts/symbol_aligner/clock_tree.rst``). The routed layout of
run top-route-3 still misses timing, and its registers see ``clk_core`` up to
904 ps after the corner pin at SS and 578 ps at FF (run top-scripts-3), where
the plan estimated about 500 ps at SS, so the neighbours' clock arrival is
not settled.

Resets
------

``rst_n`` and ``ahb_hresetn`` are asynchronous, active low, and synchronized
inside. ``rst_n`` must stay low for 32 ``clk_core`` cycles and
``ahb_hresetn`` for 8 ``clk_ahb`` cycles, with both clocks running. The
clocks must run during reset, because the flops have synchronous resets.
Either reset may be applied alone, with the outcomes that the interface
specification gives.

Software sequence
-----------------

After ``rst_n`` is released, software reads ``RESET_STATUS`` until bit 0 is
clear, writes ``RHO``, ``ENERGY_THRESHOLD``, ``KP`` and ``KI`` if the reset
values do not suit, and then sets the carriers' bits in ``CONTROL``. Each
enabled carrier seeds at its next ``rx_sop``, measures from its second symbol
and sends its first window from the symbol after the seed.

A carrier's timing is held to plus or minus 224 samples. When a constant
sampling-clock offset walks the timing to a limit, the carrier's
``LIMIT_STATUS`` bit is set. Software must then move the deframer's symbol
reference by whole samples and write the carrier's ``TIMING_INT`` to match,
or re-enable the carrier so that it seeds again.

Test
----

``test_mode`` high selects ``scan_clk`` for every functional clock and clears
the clock divider. ``scan_en`` high shifts the chains. The block has 68 chains
(``scan_in[67:0]`` to ``scan_out[67:0]``): eight per lane and four of the
top's own.

Views
-----

The hand-off views (GDS, LEF, Liberty for the slow, fast and typical
corners, netlist, SPEF and SDC) are collected by ``make handoff`` from the
routed databases and the sign-off runs. The lane's views exist (run
lane-signoff-1); the top's do not, because the top is not routed yet. The SDC
files source the sign-off tool's procedure file (``/opt/signoff/sdc.tcl``) for
the mean clock arrival that the port budgets count from, so a tool that reads
them needs that file or the reference pin that it resolves to.
