Top ECO 7
=========

The ECO of top-route-12 a fourth time (``make top-eco TOP_WORK=build/flow_top_12
TOP_ECO_WORK=build/flow_top_12_eco4``, commit 56ab5c2, 12 threads), with the
slew session also buffering every net over 200 um (``repair_design
-max_wire_length 200``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock leaf drivers moved
     - the same 5 as in top-eco-5
   * - slew at SS, mode func
     - 80 slew violations at the 20% target and 55 long wires found, 121
       buffers inserted (64 BUFx6f, 52 BUFx12f, 2 BUFx16f, 1 BUFx3, 2 more
       BUFx6f) and 2 cells resized; 0 pins over the limit after on
       placement estimates
   * - hold at FF, mode func
     - +16.5 ps after (119 HB4xp67)
   * - hold at SS and FF, mode shift
     - +17.9 ps after (14 HB4xp67, 1 BUFx2)
   * - route of the touched nets
     - 531 nets, 0 violations, 36 min 13 s, 20.9 GB peak

Sign-off's slack, electrical and clock checks alone on the result
(``signoff run ... --only slack,electrical,clocks --out
build/signoff_top15_partial -j 4``, SIGNOFF PARTIAL) pass all three:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF PARTIAL symbol_aligner (not signed off): 3 passed

No pin is over the slew limit (275.9 ps worst at SS, 254.8 ps at TT). Setup
at SS is +11.6 ps, now on ``u_ahb_regs/carrier_enable[15]`` into lane 7's
``cfg_enable[1]`` (``rx_valid[3]`` into lane 3 had +19.6 ps in
top-signoff-14), outputs +37.5 ps, mode shift +27.6 ps; hold passes in both
modes at every corner (+6.2 ps worst, mode shift at FF on ``scan_in[76]``).
The whole sign-off run of this layout (``--out build/signoff_top15``) was
started after these checks and had not ended when this record was written.
