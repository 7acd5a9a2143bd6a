Top trial placement 1
=====================

The top was taken through global placement and ``repair_design`` with the
real top RTL and the banks, but with a placeholder abstract of the lane
(112 x 60 um, the plan's outline, with the lane's pins on their sides and
300 ps arcs), because the lane's own views did not exist yet. The die is
therefore the plan's 488 x 244 um, not the outline that the lane's
synthesized area gives (604.48 x 302.2 um, see the lane's first synthesis).
The picture in the README is this run.

The floorplan came out as derived: lanes at x = 2.064, 126.048, 250.032 and
374.016 um, plain channels of 11.98 to 12.00 um, gaps of 9.104 um between
bank slots, banks as MY and R0 pairs around 24 um pin channels. The
floorplan check passed on it and failed with 22 findings on a database with
a lane flipped, a lane moved by 1 um, a bank turned and a pin moved.

Setup at SS with ideal clocks, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - After global placement
     - After repair_design
   * - clk_core
     - -526 / -21,474
     - -304 / -18,448
   * - clk_half
     - +612
     - +612
   * - clk_quarter
     - -1,143 / -42,781
     - -1,143 / -42,781
   * - clk_ahb
     - +1,028
     - +1,136

The ``clk_quarter`` misses come from the tracking loop, which computes from
the lane's ``metric_`` pins straight into its denominator within one
``clk_half`` period. The record must be registered before the arithmetic,
which is an RTL change still to make. The ``rx_`` and ``fft_`` groups (-229
and -304 ps) include the placeholder's arcs and no timing repair, so they say
little yet. Global routing of an earlier floorplan showed no overflow at
17.5% use. The top had 34,145 cells (4,862 um2) after repair, 16.4% SLVT.
IR drop, the clock tree and routing were not run.
