Top sign-off 14
===============

Whole sign-off run of top-route-12 after top-eco-6 (``signoff run
signoff/symbol_aligner.toml -D lane_flow=build/flow_lane_new -D
top_flow=build/flow_top_12_eco3 -D lane_signoff=build/signoff_lane5s --out
build/signoff_top14 -j 8 --record``, commit 17ac614, 72 min beside the own
scripts). It ends ``SIGNOFF FAIL`` on one check: 28 checks pass, and
electrical fails on one pin at every corner.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 1 pins over; worst u_tracking_loop/_20023_/A 0.3279 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_tracking_loop/_20023_/A 0.3241 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_tracking_loop/_20023_/A 0.3226 ns (at most 0.32)
           (the same pin in mode shift)
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL symbol_aligner (not signed off): 28 passed; failed: electrical

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +19.6 (``rx_valid[3]`` into lane 3)
     - +128.9
     - +192.7
   * - output setup, func
     - +37.5 (``fft_carrier[0]``)
     - +108.2
     - +148.5
   * - hold, func
     - +26.9
     - +25.3
     - +16.7
   * - setup, shift
     - +27.6 (divider)
     - +267.2
     - +404.6
   * - hold, shift
     - +26.9
     - +12.1
     - +4.2 (``scan_in[76]`` into ``ahb_hrdata[21]``)

The pin is the loop's input from lane 4's ``metric_energy[31]``: the ECO's
slew session put one BUFx24 at lane 4's pin, and the 250 um wire behind it
(36.8 fF) gives 327.9 ps at SS; at FF it is still 322.6 ps, so the wire,
not the cells, sets it. The slew session now also buffers nets over 200 um
(commit 56ab5c2). The 20% slew target cost the worst setup path 2.6 ps
against top-signoff-13 (+19.6 ps against +22.2 ps). LVS, DRC, IR drop
(1.18% VSS, 1.07% VDD), power (381.7 mW), the routing, gate-level, RTL,
equivalence and mutant checks pass.
