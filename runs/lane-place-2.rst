Lane placement 2
================

After the first placement (lane-place-1) the lane's long paths were
pipelined in the RTL at commit f24c79d, and the lane was synthesized and
placed again with the same settings (LVT and RVT, cells below unit drive
allowed, scan flops in, 141.12 x 89.1 um).

The changes: the split multipliers became carry-save multipliers whose
registered sum and carry rows are added in the next stage; the resampler
registers the tap differences right after the tap multiplexer and splits its
phase accumulator over two stages; the correlator forms three carry-save dot
products in place of six multipliers and splits its running sums into a
16-bit and a 25-bit half a stage apart, which is safe because a carrier is
updated at most every other cycle; the peak picker's weight is a carry-save
product; and the configuration inputs are registered at the port. The FFT
output comes two ``clk_core`` cycles later, which the specification leaves
free. The bench, the lane-alone throughput test at 8, 16 and 32 lags and the
four-state check pass on it.

::

    wns max -50.23
    tns max -9987.30
    functional (not from scan_en): endpoints 29 worst -13.1 total -146.1
    Design area 7284 um^2 64% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1
     - lane-place-2
   * - Cells at synthesis
     - 62,727
     - 55,445
   * - Area at synthesis (um2)
     - 6,985
     - 6,577
   * - Flops
     - 7,988
     - 8,242
   * - WNS, all paths (ps)
     - -263
     - -50
   * - WNS, functional paths (ps)
     - -263
     - -13
   * - Area after placement (um2)
     - 8,064
     - 7,284

Every functional group of the first placement now passes. What is left is
29 functional endpoints at -13 ps (the resampler's tap-shift select into the
unpacker's carrier storage, and ``rx_carrier`` into the input stage) and the
``scan_en`` port's paths to the scan-enable pins, where one buffer drives 45
pins before any repair (-50 ps). The flow's SDC leaves ``scan_en`` free in
mode func so that the shift paths get hold repair, so these paths are timed
here but held constant at sign-off. Both are for the repair after the clock
tree, which was not run. The smaller area moves the outline that the floorplan
derives, which the CI run of this commit gives.
