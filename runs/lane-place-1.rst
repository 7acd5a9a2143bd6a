Lane placement 1
================

The lane of the first synthesis at 8 lags (LVT and RVT, ``*xp*`` cells
allowed) was placed in the 141.12 x 89.1 um outline with scan flops swapped
in after floorplan (7,930 flops) and the chains stitched after global
placement.

::

    Design area 8064 um^2 67% utilization.
    wns max -263.39
    tns max -43641.57
    clk_core period_min = 1204.39 fmax = 830.30

The failing endpoints fell into a few groups, all of them long paths in the
RTL rather than placement:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ps)
   * - resampler tap select to Farrow coefficient sums
     - 75
     - -263
   * - correlator carrier select to running sums
     - 82
     - -179
   * - control carrier select (high fanout) to correlator and resampler
     - 54
     - -174
   * - correlator lag difference to completion outputs
     - 38
     - -161
   * - second stages of the split multipliers
     - 60
     - -139 to -87
   * - resampler output to framer output register
     - 32
     - -107
   * - ``cfg_enable`` input port to control state
     - 11
     - -101

The worst path runs from the tap select flop through the unpacker's tap
multiplexer and a buffer tree into C2 = 3(a+c) - 6b, about 1.2 ns of logic in
one cycle. The fix is a pipelining pass on these groups in the lane RTL
(register the selected taps and the configuration inputs, duplicate the
select flops, split the second multiplier stage and the carrier-multiplexed
sums). Placement grew the area from 6,985 to 8,064 um2 while repair chased
these paths, so the outline stays as derived and is judged again after that
pass. Hold, global routing and the clock tree were not run.
