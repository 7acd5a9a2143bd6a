Runs
====

Each run that decided something has a record beside this table. Slack is at
SS with ideal clocks before the clock tree, in ps. Hold, overflow and DRC
count are given once the stage that makes them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - lane-synth-1
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 6,985
   * - lane-place-1
     - lane
     - detailed placement
     - -263
     - -43,642
     - not run
     - not run
     - not run
     - 8,064
   * - lane-place-2
     - lane
     - detailed placement
     - -50 (functional -13)
     - -9,987
     - not run
     - not run
     - not run
     - 7,284
   * - lane-cts-1
     - lane
     - global route
     - +0.006 (clock tree -3.4)
     - -5.7 at the clock tree
     - +5.0 at global route
     - none
     - detailed route stopped with 2
     - 68.1% utilization
   * - top-place-1
     - top
     - global placement and repair_design
     - -1,143
     - -82,703
     - not run
     - none at global route of an earlier floorplan
     - not run
     - 4,862 of cells
