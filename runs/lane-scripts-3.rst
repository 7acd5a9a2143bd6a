Lane own scripts 3
==================

``make signoff-scripts-lane`` was run on the sign-off layout of lane-signoff-3
(``build/signoff/aligner_lane/layout/final.v`` with its SS and FF
parasitics). All three scripts passed.

.. list-table:: Ratio paths, worst register-to-register slack (ps)
   :header-rows: 1

   * - From, to
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - clk_core to clk_core
     - +3.4
     - +46.9
     - +357.5
     - +16.1
   * - clk_core to clk_half
     - +235.7
     - +29.7
     - +514.2
     - +11.6
   * - clk_half to clk_core
     - +180.5
     - +67.5
     - +555.0
     - +25.6
   * - clk_half to clk_half
     - +714.6
     - +49.1
     - +795.0
     - +19.4

.. list-table:: Clock arrival from the lane's pins (ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest, SS
     - Skew, SS
     - Latest, FF
     - Skew, FF
   * - clk_core
     - 7,715
     - 260.2
     - 44.3
     - 153.9
     - 26.1
   * - clk_half
     - 535
     - 248.8
     - 15.6
     - 149.4
     - 14.5

Between ``clk_core`` and ``clk_half`` at the 2,290 crossing flops the
arrivals differ by -20.8 to +26.9 ps at SS and -13.9 to +16.6 ps at FF,
against the lane's share of 70 ps. The scan shift simulation passed all
eight chains (1,030 or 1,031 flops each, the odd lengths inverting).

The register-to-register figures leave out port paths, where sign-off's
slack check fails (lane-signoff-3). ``make signoff-scripts-broken`` was not
run again in this run; its record is lane-scripts-1.
