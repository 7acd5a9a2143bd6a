Lane clock tree trials 2
========================

Trials of the lane's clock tree on lane-route-5's placed database
(``build/flow_lane_new``, 3_place.odb), for the lane's share of the latency
budget (plan, Latency budget by level). Each trial builds the tree with its
arguments, estimates placement parasitics, and reads every register's clock
arrival at SS with the lane's constraints (5% late derate), without writing a
database (``make lane-cts-trial``, flow/lane/cts_trial.tcl, one thread, about
five minutes each). The stock and chosen rows were run with that target; the
other rows ran the same steps from a working copy of the script before the
target was written, and the target gives the stock and chosen rows to the
0.1 ps.

.. list-table:: ``clk_core`` register arrival at SS on placement parasitics, ps (7,715 registers)
   :header-rows: 1

   * - Trial
     - Tree settings
     - Min
     - Mean
     - Max
     - Tree buffers
   * - stock (lane-route-5's settings)
     - BUFx4, BUFx8, BUFx12 in LVT
     - 261.4
     - 289.0
     - 305.0
     - 1,283 BUFx8, 48 BUFx12
   * - larger LVT buffers
     - BUFx8, BUFx12f, BUFx16f in LVT
     - 233.9
     - 255.7
     - 268.9
     - 679 BUFx16f, 75 BUFx8
   * - stock, ``-delay_buffer_derate 0``
     - as stock
     - 261.4
     - 289.0
     - 305.0
     - as stock (the option changed nothing)
   * - SLVT buffers
     - BUFx4, BUFx8, BUFx12f, BUFx16f in SLVT
     - 194.0
     - 229.7
     - 245.3
     - 671 BUFx16f, 71 BUFx8
   * - SLVT, ``-balance_levels``
     - as SLVT
     - 194.0
     - 229.7
     - 245.3
     - as SLVT (the option changed nothing)
   * - SLVT, BUFx24 root
     - SLVT, ``-root_buf BUFx24_ASAP7_75t_SL``
     - 217.3
     - 236.5
     - 252.9
     - 286 BUFx24, 383 BUFx16f, 71 BUFx8
   * - SLVT, larger leaves
     - SLVT, leaves of up to 30 registers within 40 um
     - 199.9
     - 223.5
     - 235.8
     - 557 BUFx16f, 35 BUFx8
   * - SLVT, gates ICGx2
     - SLVT, the 34 clock gates as ICGx2 in SLVT
     - 198.5
     - 215.6
     - 228.7
     - 670 BUFx16f, 71 BUFx8
   * - chosen
     - SLVT, larger leaves, gates ICGx2 in SLVT
     - 187.3
     - 208.8
     - 220.5
     - 556 BUFx16f, 35 BUFx8
   * - chosen, gates ICGx3
     - as chosen, gates ICGx3 in SLVT
     - 186.6
     - 208.1
     - 219.2
     - 556 BUFx16f, 35 BUFx8
   * - chosen, leaves of 40 within 30 um
     - as chosen, leaves of up to 40 registers within 30 um
     - 187.3
     - 208.8
     - 221.9
     - 540 BUFx16f, 35 BUFx8
   * - chosen, no latency-balancing buffers
     - as chosen, the builder's five ``delaybuf_`` cells taken out
     - 161.6
     - 189.2
     - 221.2
     - 551 BUFx16f, 35 BUFx8

``clk_half`` (536 registers) went from a mean of 133.5 ps (stock) to 99.3 ps
(chosen); the lane's flow pads it at its root to ``clk_core``'s mean.

The chosen settings take 80 ps from the mean and 85 ps from the latest
register, about 28%. The SLVT buffers give most of it; sizing the clock
gates up mattered because the gated registers are the latest sinks (the
latest path runs through five buffers, a gate and two buffers below it). A
larger gate (ICGx3) gave 0.7 ps more and is not taken. Taking the
latency-balancing buffers out lowers the mean by 20 ps but leaves the latest
register where it was and widens the spread from 33 to 60 ps, so they stay.
The tree's cells stay a small share of the lane's cells, so the SLVT share
stays far under its 25% limit.

These are placement estimates: on lane-route-5 the routed tree read 259 ps
mean and 279 ps at the latest register against 289 and 305 here, so the
routed lane should land near 190 and 200 ps. The chosen settings are in the
lane's flow (config.mk CTS_ARGS, pre_cts.tcl for the gates). The lane's
rebuild with them from this placement (lane-route-6, ``build/flow_lane_13``)
reached global route with setup -4.1 ps on one endpoint and hold +13.0 ps
after the flow's repairs (lane-route-5 at the same stage: +0.0 ps and
-21.8 ps), with 8,196 hold cells after the tree against 8,216. Its first
detailed route was stopped by the kernel for memory beside the top's ECO
route, and it had not been routed again when this was written.
