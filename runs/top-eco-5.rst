Top ECO 5
=========

The ECO of top-route-12 again (``make top-eco TOP_WORK=build/flow_top_12
TOP_ECO_WORK=build/flow_top_12_eco2``, commit 8155deb, every session at 12
threads), with the slew session's new first step: every clock leaf driver
that stands more than 25 um outside the box of its registers is put at their
centroid and legalized with the other changed cells (eco_common.tcl).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock leaf drivers moved
     - 5: the loop's ``g_update[3]`` update leaf (37.4 um out), the bank
       controller write-hold leaves of lanes 0 and 4 (51.1 and 38.7 um), two
       pad buffers of the divided register branch (29.2 and 34.8 um)
   * - slew at SS, mode func
     - 12 pins over before, 0 after on placement estimates (22 BUFx12f,
       10 BUFx6f); 76 nets touched, 10 of them clock nets
   * - hold at FF, mode func
     - +3.6 ps before, +16.5 ps after (119 HB4xp67)
   * - hold at SS and FF, mode shift
     - -1.1 ps before, +17.9 ps after
   * - route of the touched nets
     - 0 violations, 50 min 16 s (beside a lane route and a sign-off run),
       29.3 GB peak

Sign-off on the result (top-signoff-13) passes the clock checks, so the
moved leaf cleared the TT clock slew of top-signoff-12, but fails
electrical on one pin: ``u_tracking_loop/_36552_/A1`` at 323.9 ps at SS
against 320, on ``metric_next[234]``, which lane 7 drives straight to its
one load in the loop, 156 um away. In top-signoff-12 the worst slew was
312.2 ps, over the session's target of 288 ps as well: nets that the ECO
route took again came out longer than their estimate, or than the flow's
extraction gave, so the slew session now aims 20% under the limit
(top-eco-6).
