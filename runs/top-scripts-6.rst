Top own scripts 6
=================

The flat-timing, ratio-path and clock-tree scripts (``make
signoff-script-top-flat-timing signoff-script-top-ratio-paths
signoff-script-top-clock-tree SCRIPTS_OUT=build/signoff_scripts_6``) were
run on the sign-off layout of top-signoff-6, with every lane copy read flat
from lane-signoff-4's netlist and parasitics. All three fail. The scan shift
simulation was not run on this layout (about an hour in Icarus); it passed
all 68 chains on top-route-5, whose chains were stitched by the same script.

.. list-table:: Flat and ratio-path figures (ps)
   :header-rows: 1

   * - Figure
     - top-scripts-5
     - top-scripts-6
   * - Flat setup, SS
     - -308.0 (west lanes' ``rx_``)
     - -155.2 (lane 4's ``unpacker/response_window[59]`` SI, from ``scan_in``); -116.2 on ``rx_`` into lane 4
   * - Flat hold, SS / FF
     - -55.1 / -47.8
     - -29.5 / -31.5
   * - ``clk_core`` to ``clk_half`` hold, SS / FF
     - -55.1 / -47.8
     - -29.5 (lane 7's ``packer/ring_wr_data[59]``) / -31.5 (lane 7's ``picker/metric_peak[17]``)
   * - ``clk_core`` to ``clk_half`` setup, SS
     - passes
     - -4.4 (lane 0's ``picker/metric_peak[7]``)
   * - ``clk_half`` to ``clk_core`` hold, SS / FF
     - passes / -17.1
     - -2.1 / -23.5
   * - ``clk_half`` to ``clk_half`` hold, FF
     - -15.1
     - -21.7
   * - ``clk_quarter`` to ``clk_core`` setup, SS
     - -45.2 (``cfg_`` into lane 4)
     - +67.0
   * - ``clk_quarter`` to ``clk_quarter`` hold, FF
     - passes
     - -5.1

The lane-internal crossings gained about 25 ps of hold at SS and 16 ps at FF
now that all lane clock pins are padded to the latest of them. What is left
is the lane's own share: the lane was closed with ``clk_core`` and
``clk_half`` ideal at its pins, and the 5% derates on the unshared tree from
the two clock muxes to the pins are not in its margin.

.. list-table:: Clock arrival from the corner pin, flat, SS (ps)
   :header-rows: 1

   * - Clock
     - Latest (limit)
     - Skew (limit 100)
     - top-scripts-5 (latest, skew)
   * - clk_core
     - 856.0 (595)
     - 92.9
     - 849.8, 83.1
   * - clk_half
     - 928.4 (714)
     - 195.0
     - 960.0, 214.6
   * - clk_quarter
     - 963.6 (714)
     - 156.7
     - 922.0, 82.7

Crossing skew passes: ``clk_half`` arrives -14.3 to +65.1 ps after
``clk_core`` at the crossing flops (+5.3 to +91.2 before) and ``clk_quarter``
+0.5 to +61.3 ps. The ``clk_quarter`` skew grew from 82.7 to 156.7 ps. The
cut clock leaves put one more buffer in front of some of the loop's update
registers after the branch was padded, and read on the top alone (flow
extraction, SS) the eight latest of its 2,855 registers, up to 921.7 ps,
are update registers of lanes 1 and 3, and 21 registers are over 900 ps.

Mode shift, read flat, misses hold inside lane 0 by 109.0 ps at SS
(``unpacker/response_seen``) and 88.2 ps at FF (``control/capture_timing``),
where top-scripts-5 read -98.1 ps in lane 4. Both endpoints are inside the
lane, on ``scan_clk``, which enters a lane through both of its clock pins.
These paths were not traced further.
