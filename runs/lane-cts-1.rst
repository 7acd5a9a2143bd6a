Lane clock tree and global route 1
==================================

The lane of commit f24c79d (8 lags, pipelined) was taken on through the clock
tree and global route in the derived outline (137.862 x 85.86 um). The clock
tree hook pads ``clk_half`` at its root until its mean register arrival
matches ``clk_core``'s, reads the SDC again with the built tree, and repairs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - clk_core WNS / TNS (ps)
     - clk_half WNS (ps)
     - Hold SS / FF (ps)
     - SLVT
   * - synthesis
     - 55,445
     - 57.9% starting
     -
     -
     -
     - 0
   * - placement
     - 55,835
     - 63.6%
     - -7.4 / -23.0
     - +21.0
     - -12.9, ideal clocks
     - 0.0%
   * - clock tree
     - 60,101
     - 68.1%
     - -3.4 / -5.7
     - +14.8
     - +14.1 / +4.8
     - 0.7%
   * - global route
     -
     -
     - +0.006 after repair
     -
     - +5.0
     -

The mean register arrival after the tree is 257 ps for ``clk_core`` and
256 ps for ``clk_half`` at SS, and 149 and 150 ps at FF. Without the root
padding the two trees were 123 ps apart. The tree step added 2,316 hold
buffers and global route 132 more. Global route had no overflow. The last
paths were ``rx_carrier`` into the input stage's stream address (a port path
inside its 560 ps budget) and the resampler's tap-shift select into the
unpacker's tap registers.

Detailed route was stopped at about iteration 10 with 2 violations left, so
the final stage and the lane's views for this RTL were not made. An earlier
RTL (before the pipelining pass, in a 112 x 132.57 um outline that is no
longer used) was routed to GDS with no router violations. There, extracted
timing left ``clk_core`` at -3.6 ps on the ``scan_en`` paths (held constant at
sign-off), and hold at FF at only +1.6 ps, which is too thin. Its views are
not usable for the top's sign-off.
