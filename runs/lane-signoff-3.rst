Lane sign-off 3
===============

The whole ``signoff run signoff/aligner_lane.toml --record`` was made on the
layout of lane-route-3 on 4 cores, in 41 minutes. It ended ``SIGNOFF FAIL``
with 24 checks passed, the slew limit open under its pending row, and slack
failed:

.. code-block:: text

    FAIL  slack        28 of 30 items passed, 323 s
      fail setup/func/SS: -0.067017 ns (at least 0), scan_en to correlator/sums[0].end_start_low[10]$_DFF_P_/SE;
           106 of 24765 endpoints miss, by 4.254 ns in all
      fail setup/func/TT: -0.012199 ns (at least 0), scan_en to correlator/sums[2].carriers[0].chain_low[4][2]$_DFF_P_/SE
    FAIL  electrical   (open)
      fail slew/func/FF: 87 pins over; worst correlator/sums[2].carriers[0].chain_low[1][0]$_DFF_P_/SE 0.4734 ns (at most 0.32)
        note: neither Liberty nor the SDC limits fanout

Both failures come from one net: the scan enable into 111 ``SE`` pins of the
correlator, driven by one BUFx24 (run lane-route-3). The ``rx_`` paths miss
too, by 27 ps at SS, on ``rx_carrier`` into the carrier check's
``stream_address`` registers. Lane-route-2 had passed setup at 600 ps of
``rx_`` budget, and this build's budget was 630 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-2
     - lane-signoff-3
   * - Setup slack, func, SS / TT / FF
     - +1.3 / +79.6 / +117.6 ps
     - -67.0 / -12.2 / +11.8 ps
   * - ``rx_`` setup slack at SS (own ``report_checks`` on sign-off's SPEF)
     - +10.3 ps at 600 ps
     - -27.1 ps at 630 ps
   * - ``fft_`` setup slack at SS
     - +16.1 ps
     - +43.0 ps
   * - Hold slack, func, FF
     - +9.4 ps
     - +11.6 ps
   * - Slew, pins over 320 ps (worst)
     - 56 at SS (347 ps)
     - 83 at SS, 87 at FF (473 ps)
   * - Port skew, clk_core, SS
     - 32 ps at TT
     - 26.0 ps (at most 47)
   * - Static IR drop, VDD / VSS
     - 0.30%
     - 0.21% / 0.23% (limit 1%)
   * - Power at the workload, TT
     - 23.9 mW
     - 24.1 mW
   * - DRC, LVS, gatesim, equiv, rtl, coverage
     - pass
     - pass (24 of 24 gatesim items)
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 85%

The lane's timing views for the top were written from the flow's own SPEF
before this run ended, so that the top could start, and not from this run's
extraction.
