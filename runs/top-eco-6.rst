Top ECO 6
=========

The ECO of top-route-12 a third time (``make top-eco TOP_WORK=build/flow_top_12
TOP_ECO_WORK=build/flow_top_12_eco3``, commit 17ac614, 12 threads), with the
slew session aiming 20% under the limit instead of 10%.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock leaf drivers moved
     - the same 5 as in top-eco-5
   * - slew at SS, mode func
     - 12 pins over the limit before, 0 after on placement estimates; 78
       cells added (51 BUFx12f, 23 BUFx6f, 2 BUFx16f, 1 BUFx24, 1 BUFx3) and 2
       resized; 174 nets touched, 10 of them clock nets
   * - hold at FF, mode func
     - +3.6 ps before, +16.5 ps after (119 HB4xp67)
   * - hold at SS and FF, mode shift
     - -1.1 ps before, +17.9 ps after (14 HB4xp67, 1 BUFx2)
   * - route of the touched nets
     - 445 nets, 0 violations, 45 min 25 s, 28.5 GB peak

Its sign-off run is top-signoff-14: one pin is still over the slew limit,
``u_tracking_loop/_20023_/A`` at 327.9 ps at SS. Its net is lane 4's
``metric_energy[31]`` (lane output ``metric_energy[159]`` at the top), which
runs 250 um from lane 4's pin to its one load in the loop; the session gave
it one BUFx24 at the lane pin, enough on its placement estimate at M6's
resistance, and routed the wire behind it reads 36.8 fF and 327.9 ps. The
slew session now also buffers every net over 200 um (``repair_design
-max_wire_length 200``, commit 56ab5c2), which the crossings, with their
repeaters at most about 155 um apart, stay under.
