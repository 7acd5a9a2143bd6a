Top sign-off 13
===============

Whole sign-off run of top-route-12 after top-eco-5 (``signoff run
signoff/symbol_aligner.toml -D lane_flow=build/flow_lane_new -D
top_flow=build/flow_top_12_eco2 -D lane_signoff=build/signoff_lane5s --out
build/signoff_top13 -j 8 --record``, commit 8155deb, 68 min beside the next
ECO). It ends ``SIGNOFF FAIL`` on one check: 28 checks pass, and electrical
fails on one pin.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/SS: 1 pins over; worst u_tracking_loop/_36552_/A1 0.3239 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_tracking_loop/_36552_/A1 0.3239 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL symbol_aligner (not signed off): 28 passed; failed: electrical

The clock checks pass: the leaf driver that top-eco-5 moved to the loop's
update registers cleared the TT clock slew that failed top-signoff-12.
Setup is as in top-signoff-12 (+22.2 ps at SS, outputs +37.5 ps, shift
+27.6 ps) and every hold check passes (+3.8 ps worst, shift at FF on
``scan_in[76]``). LVS, DRC, IR drop, power (381.7 mW), the routing, gate
level, RTL, equivalence and mutant checks pass.
