Lane first synthesis
====================

The first synthesis of ``aligner_lane`` was run to count cells and to choose
``SEARCH_LAGS`` as the plan prescribes, and to pick the flow's mapping. All
runs read the same RTL (commit b6a6f55 with the lane at its default of 16
lags unless noted), with scan flops not yet swapped in.

Cells by lag count, Yosys and ABC (``abc -D 941``) on the LVT SS libraries:

.. list-table::
   :header-rows: 1

   * - SEARCH_LAGS
     - Cells
     - Flops
   * - 8
     - 45,871
     - 7,923
   * - 16
     - 47,782
     - 9,702
   * - 32
     - 51,164
     - 13,353

About 20,000 cells are multipliers, which do not depend on the lag count, so
no value comes near the plan's estimate of 27,000. The nearest is 8, which is
now the design's value.

The flow's own synthesis (ORFS, hierarchical, speed script) at 8 lags gave
very different counts depending on the mapping:

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2)
     - SLVT
   * - stock dont-use list (bars ``*xp*``), ``-noabc``, LVT RVT SLVT, 16 lags
     - 92,362
     - 11,426
     - not counted
   * - as above with ``ABC_AREA = 1``
     - 94,829
     - 11,046
     - 45%
   * - ``*xp*`` cells allowed, LVT RVT SLVT
     - 62,691
     - 7,018
     - 44%
   * - ``*xp*`` cells allowed, LVT RVT
     - 62,727
     - 6,985
     - 0%

The platform bars every cell of less than unit drive, which doubles the
count in this arithmetic-heavy block. We allow them and keep LVT and RVT
only, which meets the SLVT target with no SLVT at all and costs nothing in
area. The first cells count (62,727) is under the ceiling of 1.5 x 54,000
that the sign-off size check allows, but 2.3 times the plan's estimate.

At 58% starting utilization the 6,985 um2 need a core of 12,043 um2. The die
must stay 2:1 with two rows of four lanes and the 120 um bank band between
them (84 um of banks and three 12 um channels), so the lane width is its
height plus 52 um. That gives a lane of 141.12 x 89.1 um on the site and row
grid, with a core inset of 1.08 um (57.5% effective utilization at the
floorplan), and a die of 604.48 x 302.2 um.
