Runs
====

Each run that decided something has a record beside this table. Slack is at
SS with ideal clocks before the clock tree, in ps. Hold, overflow and DRC
count are given once the stage that makes them has run. ``signoff.csv`` holds
the main figures of the last recorded sign-off run of each level and is
written by ``signoff run --record``.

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
   * - lane-route-1
     - lane
     - final, GDS
     - +5.7 (flow), +3.9 at sign-off
     - 0
     - +8.4 (flow), +8.9 at sign-off (FF, shift)
     - none
     - 0
     - 8,322 of cells, 73.6% utilization
   * - lane-signoff-1
     - lane
     - two whole sign-off runs, the second recorded
     - +3.9
     - 0
     - +8.9
     - none
     - 0
     - 8,322 of cells
   * - top-cts-1
     - top
     - clock tree, hold repair stopped
     - -85 after setup repair
     - -2,703 after setup repair
     - -496 at FF before hold repair
     - not run
     - not run
     - 4,615 of cells at placement
   * - top-cts-2
     - top
     - clock tree and hold repair
     - -82 after setup repair
     - -2,447 after setup repair
     - +19.8 at FF after hold repair
     - not run
     - not run
     - 4,615 of cells at placement
   * - top-route-1
     - top
     - global route and repair, detailed route unfinished
     - -796 at global route
     - -25,462 at global route
     - +20.1 at SS at global route
     - none
     - 1,758 after detailed route iteration 1
     - 4,615 of cells at placement
   * - top-place-2
     - top
     - placement, clock tree and hold repair; global route stopped
     - -47.7 placed (ideal clocks); -88 after the tree
     - -792 placed
     - +14.0 at FF after hold repair
     - not reached
     - not run
     - 4,740 of cells at global placement
   * - lane-route-2
     - lane
     - final, GDS
     - +1.8 (flow)
     - 0
     - +20.1 at global route
     - none
     - 0
     - 8,367 of cells at global route, 74% utilization
   * - lane-signoff-2
     - lane
     - whole sign-off run, recorded
     - +1.3
     - 0
     - +9.4
     - none
     - 0
     - 8,326 of cells
   * - top-route-2
     - top
     - final, GDS
     - -129 after the global-route repair
     - -7,776 after the global-route repair
     - +23.4 at SS at global route
     - none
     - 0 after 6 detailed-route iterations
     - 4,810 of cells at global placement
   * - top-grt-3
     - top
     - global route and repair, on views of a discarded lane
     - -51.7 after the global-route repair
     - -2,907 after the global-route repair
     - +20.5 at global route; shift +21.6 after its repair
     - none
     - not run
     - not recorded
   * - lane-route-3
     - lane
     - final, GDS
     - -48.1 at global route; -69.8 (flow, final)
     - -87 at global route
     - +20.0 at global route
     - none
     - 0
     - 8,311 of cells at the tree stage, 73.2% utilization
   * - lane-signoff-3
     - lane
     - whole sign-off run, recorded
     - -67.0
     - -4,254
     - +11.6
     - none
     - 0
     - 8,326 of cells
   * - top-route-3
     - top
     - final, GDS
     - -84.3 after the global-route repair
     - -4,353 after the global-route repair
     - +21.7 at global route
     - none
     - 0 after detailed routing (58 min, 10 threads)
     - 5,741 of the top's own cells at sign-off
   * - top-signoff-3
     - top
     - whole sign-off run, recorded
     - -90.6 (func); -449 (shift)
     - -525 (func)
     - -28.3 at FF (func); -119 at SS (shift)
     - none
     - 0
     - 5,741 of the top's own cells
   * - lane-route-4
     - lane
     - final, GDS
     - -9.2 at global route; +3.2 (flow, final)
     - -29 at global route
     - +16.6 after the tree
     - none
     - 0 after detailed routing (48 min, 8 threads)
     - 8,378 of cells, 73.8% utilization
   * - lane-signoff-4
     - lane
     - whole sign-off run, recorded, SIGNOFF PASS
     - +3.1
     - 0
     - +6.6 at FF (shift)
     - none
     - 0
     - 8,337 of cells
   * - top-route-4
     - top
     - final, GDS, on the views of lane-route-3
     - -96.3 after the global-route repair
     - -3,399 after the global-route repair
     - +21.2 at global route; shift -27.3 after its repair
     - none
     - 0 after detailed routing (1 h 31 min, 8 threads)
     - 123,350 placed, 71% utilization
   * - top-signoff-4
     - top
     - whole sign-off run, recorded
     - -94.2 (func); +31.9 (shift)
     - -684 (func)
     - -23.7 at FF (func); -110.8 at SS (shift)
     - none
     - 2 (M1 spacing, routing check)
     - 5,698 of the top's own cells
   * - top-route-5
     - top
     - final, GDS, on the views of lane-signoff-4
     - -299.8 after the global-route repair
     - -9,196 after the global-route repair
     - +20.4 at global route; shift +21.6 after its repair
     - none
     - 0 after detailed routing (1 h 12 min, 12 threads)
     - 5,777 of the top's own cells at sign-off
   * - top-signoff-5
     - top
     - whole sign-off run, recorded
     - -221.3 (func); shift passes
     - -5,977 (func)
     - -19.1 at FF (func); -57.4 at FF (shift)
     - none
     - 0 (LVS, DRC and routing pass)
     - 5,777 of the top's own cells
   * - top-grt-6
     - top
     - global route and repair (trial)
     - -321.1 after the global-route repair
     - -4,529 after the global-route repair
     - +20.7 at global route
     - none
     - not run
     - not recorded
   * - top-eco-1
     - top
     - hold ECO on top-route-5 to global route (trial)
     - -221.3, three new misses on ``cfg_rho`` paths
     - -6,169
     - +2.4 at FF (func); -1.7 at FF (shift)
     - none
     - not run
     - not recorded
   * - top-eco-2
     - top
     - hold ECO on a copy of top-route-6, routed and finished
     - within 0.3 of the routed top (flow's reading)
     -
     - func -5.6 at FF (1 endpoint); shift -19.3 (53 endpoints, kept ``rx_`` chains)
     -
     - 0 after the ECO's detailed route (2 h 2 min, 3 threads)
     - 290 cells added
   * - top-route-6
     - top
     - final, GDS, on the views of lane-signoff-4
     - -45.6 after the tree; -89.9 after the global-route repair
     - -281.8 after the tree
     - +22.9 at global route; shift +13.2 after its repair
     - none
     - 0 after detailed routing (1 h 16 min, 11 threads)
     - 5,781 of the top's own cells at sign-off
   * - top-signoff-6
     - top
     - whole sign-off run, recorded
     - -67.0 (func); output -71.7; shift passes
     - -737 (func)
     - -20.3 at FF (func); -30.8 at FF (shift)
     - none
     - 0 (LVS, DRC and routing pass)
     - 5,781 of the top's own cells
   * - top-scripts-6
     - top
     - own flat, ratio-path and clock-tree scripts on top-signoff-6
     - -155.2 flat (func, SS)
     -
     - -29.5 (SS), -31.5 (FF) flat; shift -109.0 (SS)
     -
     -
     -
   * - lane-route-5
     - lane
     - final, GDS (nine chains, crossing share)
     - -37.4 after the tree; -6.2 at global route; +2.7 final
     - 0 final
     - -22.7 at FF at global route (all SE pins from ``scan_en``)
     - none
     - 0 after detailed routing (74 min, 6 threads)
     - 67,930 cells, 74.1%
   * - lane-signoff-5
     - lane
     - whole sign-off runs; the last one recorded
     - +0.3
     - 0
     - +7.1 at FF (shift), +10.0 at FF (func)
     - none
     - 0 (LVS, DRC and routing pass)
     - 8,376 um2 of cells
   * - top-route-7
     - top
     - final, GDS, on the tabulated views of lane-route-5
     - -78.6 after the tree; -148.1 after the global-route repair (``rx_`` into lane 4)
     - -5,492 after the global-route repair
     - +11.1 at FF (func), +15.0 (shift) after the hold repairs
     - none
     - 0 after detailed routing (run again from global route, 1 h 47 min, 10 threads)
     - 14 min of global placement
   * - top-signoff-7
     - top
     - whole sign-off run, recorded
     - -146.7 (func, ``rx_`` into lane 4); output -39.6
     - -3,171 (func)
     - -23.4 at FF (func); -37.4 at FF (shift, ``ahb_hrdata``)
     - none
     - 0 (LVS, DRC and routing pass); 5,752 slew misses on the unbuffered ``scan_en``
     - 5,874 um2 of the top's own cells
   * - top-route-8
     - top
     - detailed route, from top-route-7's placement (rx_ pin hold cells)
     - -59.9 after the tree; -84.6 after the global-route repair (``rx_`` into lane 4)
     - -3,603 after the global-route repair
     - +11.1 at FF (func), +19.0 (shift) after the hold repairs
     - none at the second global route; the spacing-rule trial overflowed
     - 0 after detailed routing (2 h 19 min, 8 threads)
     - as top-route-7
   * - top-route-9
     - top
     - global route, from synthesis on the lane's final views; stopped
     - -54.5 after the tree; -133.6 after the global-route repair (``rx_`` into lane 0)
     - -4,751 after the global-route repair
     - +14.5 at FF (func), +20.0 (shift) after the hold repairs
     - none
     - not run
     - scan_en tree and test port buffers
   * - top-signoff-8
     - top
     - whole sign-off run, recorded
     - -67.3 (func, ``rx_`` into lane 4); output -8.5
     - -400 (func)
     - -12.3 at FF (lane 7's ``ring_rsp_`` pins); shift -7.6 (SS), output hold -21.8 (FF)
     - none
     - 0 (LVS, DRC and routing pass); ``scan_en`` slew as top-signoff-7
     - 5,896 um2 of the top's own cells
   * - top-scripts-7
     - top
     - own scripts on top-signoff-7
     - -158.6 flat (func, SS)
     -
     - +23.0 (SS), -24.0 (FF) flat; shift passes; 1 of 36 ratio groups fails
     -
     -
     -
   * - lane-scripts-5
     - lane
     - own ratio-path, clock-tree and scan shift scripts on lane-signoff-5
     - +10.4 (SS)
     -
     - +10.0 at FF on the crossings, against 55 ps of uncertainty
     -
     -
     -
   * - top-route-10
     - top
     - detailed route and hold ECO, from synthesis (outer lanes' rx_ ports apart, delay cells at the ports)
     - -92.3 after the tree; -84.1 after the global-route repair (``fft_`` of lane 0 routed on M2)
     - -603 after the global-route repair
     - +11.0 at FF (func), +20.1 (shift) after the hold repairs
     - none
     - 0 after detailed routing (1 h 3 min, 12 threads); routed -60.8 at SS (flow's extraction); hold ECO 148 cells, 304 nets
     - 278 port delay cells
   * - top-views-1
     - top
     - own view check on top-route-8's views against the flat reading
     - view within +2.9 ps of flat (``rx_`` at SS)
     -
     - view within +1.4 ps of flat at FF
     -
     -
     -
   * - top-grt-11
     - top
     - global route trial on top-route-10's tree (no M2 or M4 beside the lanes' long edges)
     - -71.7 after the global-route repair (``rx_`` into lane 7)
     - -734
     - +20.7 at FF
     - none (11 extra iterations)
     -
     - not kept
   * - top-signoff-10
     - top
     - whole sign-off run of top-route-10 after its hold ECO, recorded
     - -48.4 (func, divider path through an ECO hold cell); -47.9 on ``rx_``; output -49.5
     - -292 (func); output -122
     - +13.6 at FF (func); shift -29.4 at SS, +5.1 at FF
     - none
     - 0 (LVS, DRC and routing pass); 37 slew misses
     - 5,944 um2 of the top's own cells
   * - top-scripts-10
     - top
     - own scripts on top-signoff-10 (flat, ratio groups, clock tree, insertion, divider, floorplan, views, scan shift)
     - -50.5 flat (func, SS); shift -48.4
     -
     - -0.9 at FF flat (lane 4); shift -31.8 at SS; 2 of 36 ratio groups fail
     -
     -
     -
   * - top-eco-3
     - top
     - hold ECO of top-route-10 again, setup-critical nets kept, shift at both corners; sign-off slack and electrical only
     - -47.8 (func, ``rx_carrier[3]``); output -49.6; shift passes
     - -207 (func); output -123
     - all hold passes (+1.1 worst)
     - none
     - 0 after the ECO route; 37 slew misses
     - 149 ECO cells
   * - top-signoff-11
     - top
     - whole sign-off run of top-route-10 after top-eco-3, recorded
     - -47.8 (func, ``rx_carrier[3]``); output -49.6
     - -207 (func); output -123
     - passes in both modes at every corner (+1.1 worst, shift at TT)
     - none
     - 0 (LVS, DRC and routing pass); 37 slew misses
     - 5,944 um2 of the top's own cells
   * - top-grt-12
     - top
     - five attempts to a global route with the crossing bands (wide M6 rule tried, port buffers put back beside their ports)
     - -24.2 after the global-route repair
     -
     - +20.5 at FF
     - none (3 extra iterations)
     -
     - attempt 5 kept as top-route-12
   * - top-route-12
     - top
     - detailed route, from synthesis, crossing bands; sign-off slack and electrical only, before its ECO
     - +22.1 (func, ``rx_valid[3]``); output +37.5; shift +27.7
     -
     - +3.6 at FF (func); shift -10.7 at TT and FF (4 endpoints)
     - none
     - 0 after detailed routing (56 min 54 s, 12 threads); 12 slew misses
     - 210 port delay cells
   * - lane-cts-2
     - lane
     - clock tree trials on lane-route-5's placement (SLVT buffers, larger leaves, ICGx2 gates), placement parasitics
     - mean ``clk_core`` arrival 289.0 (stock) to 208.8 (chosen), latest 305.0 to 220.5
     -
     -
     -
     -
     - chosen settings taken into the lane's flow
   * - top-eco-4
     - top
     - ECO of top-route-12: slew at SS against the extraction, hold func at FF, shift at SS and FF; sign-off slack and electrical only
     - +22.2 (func, ``rx_valid[3]``)
     -
     - +4.0 at FF (shift)
     - none
     - 0 after the ECO route; 0 slew misses
     - 139 ECO cells
   * - top-signoff-12
     - top
     - whole sign-off run of top-route-12 after top-eco-4, recorded; fails only the TT clock slew of 12 loop registers (63.4 ps against 60)
     - +22.2 (func, ``rx_valid[3]``); output +37.5; shift +27.6
     - 0
     - passes in both modes at every corner (+4.0 worst, shift at FF)
     - none
     - 0 (LVS, DRC and routing pass); 0 slew misses
     - 6,074 um2 of the top's own cells
   * - top-eco-5
     - top
     - ECO of top-route-12 again, clock leaf drivers moved to their registers first
     -
     -
     - +16.5 at FF (func), +17.9 (shift) on the ECO's estimates
     - none
     - 0 after the ECO route
     - 166 ECO cells
   * - top-signoff-13
     - top
     - whole sign-off run of top-route-12 after top-eco-5, recorded; clocks pass, fails only one pin over the slew limit (323.9 ps at SS)
     - +22.2 (func, ``rx_valid[3]``); output +37.5; shift +27.6
     - 0
     - passes in both modes at every corner (+3.8 worst, shift at FF)
     - none
     - 0 (LVS, DRC and routing pass); 1 slew miss
     - 6,077 um2 of the top's own cells
   * - top-eco-6
     - top
     - ECO of top-route-12 a third time, slew session 20% under the limit
     -
     -
     - +16.5 at FF (func), +17.9 (shift) on the ECO's estimates
     - none
     - 0 after the ECO route (445 nets)
     - 212 ECO cells
   * - top-signoff-14
     - top
     - whole sign-off run of top-route-12 after top-eco-6, recorded; fails only one pin over the slew limit (327.9 ps at SS, a 250 um lane output into the loop)
     - +19.6 (func, ``rx_valid[3]``); output +37.5; shift +27.6
     - 0
     - passes in both modes at every corner (+4.2 worst, shift at FF)
     - none
     - 0 (LVS, DRC and routing pass); 1 slew miss
     - 6,088 um2 of the top's own cells
   * - top-scripts-14
     - top
     - own scripts on top-signoff-14 (flat, ratio groups, clock tree, insertion, divider, scan shift, floorplan; views not run)
     - +3.3 flat (func, SS, inside lane 3); shift +27.6
     -
     - +2.0 at FF flat (lane 3); shift +10.2 at FF; 36 of 36 ratio groups pass
     -
     -
     -
   * - top-eco-7
     - top
     - ECO of top-route-12 a fourth time, nets over 200 um buffered; sign-off slack, electrical and clocks only, all three pass
     - +11.6 (func, ``carrier_enable[15]`` into lane 7); output +37.5; shift +27.6
     -
     - passes in both modes at every corner (+6.2 worst, shift at FF)
     - none
     - 0 after the ECO route (531 nets); 0 slew misses
     - 255 ECO cells
   * - top-mutants-2
     - top
     - function checks on the mended loop (lock, design, bench, coverage, mutants), all pass
     -
     -
     -
     -
     -
     -
   * - lane-route-6
     - lane
     - final, GDS (fourth insertion-delay attempt's tree, mode shift hold repair, ``scan_en`` tree), then the routing ECO of two nets
     - -29.2 after the tree; 0.0 at global route; +8.1 final
     - 0 final
     - +16.4 at global route (func); mode shift +20.0 after its repair
     - none
     - 0 after detailed routing (44 min, 8 threads)
     - 8,417 um2, 74%
   * - lane-signoff-6
     - lane
     - whole sign-off run on lane-route-6 before its ECO; fails routing alone (two M1 spacing faults)
     - +6.9
     - 0
     - +11.8 at FF (func and shift)
     - none
     - 2 (M1 spacing, peak picker)
     - 8,376 um2 of cells
   * - lane-signoff-7
     - lane
     - whole sign-off run on lane-route-6 after its ECO, ``SIGNOFF PASS``; recorded
     - +7.3
     - 0
     - +11.8 at FF (func and shift)
     - none
     - 0 (LVS, DRC and routing pass)
     - 8,376 um2 of cells
   * - top-route-13
     - top
     - final, GDS, on the current RTL and constraints (global route stage repaired on placement estimates, guides made in the detailed route session)
     - -41.6 after the tree; +0.5 after the global route stage's repair (placement estimates)
     -
     - func +11.6 at FF after its repair; mode shift -8.4 after its repair; +20.6 after the global route stage
     - 0
     - 0 after detailed routing (79 min, 8 threads)
     - 254,913 instances with fill
   * - lane-signoff-8
     - lane
     - whole sign-off run of lane-route-6 after its ECO at 685e5e0, ``SIGNOFF PASS``, the same figures as lane-signoff-7
     - +7.3
     - 0
     - +11.8 at FF (func and shift)
     - none
     - 0 (LVS, DRC and routing pass)
     - 8,376 um2 of cells
   * - top-eco-8
     - top
     - post-route ECO of top-route-13 (slew, hold in both modes, ECO route, finish)
     - +5.6 after the slew session (placement estimates on changed nets)
     -
     - func +20.0 at FF, mode shift +20.0 after their repairs
     - none
     - 0 after the ECO route (1,257 nets)
     - 476 buffers and 136 hold cells added
   * - top-signoff-16
     - top
     - whole sign-off run of top-route-13 after top-eco-8, recorded; fails slack, electrical, clocks and crossings
     - -5.7 (func, ``rx_data[248]`` into lane 7); output +29.7; shift +36.9
     - -19.3 (4 endpoints)
     - passes in both modes at every corner (+17.7 worst)
     - none
     - 0 (LVS, DRC and routing pass); 5 slew misses, 13 clock pins over 60 ps at TT
     - 6,366 um2 of the top's own cells
   * - top-mutants-3
     - top
     - Yosys proof that top-signoff-16's survivor 1 (lane 2's resampler, ``sum[2]`` inverted) is equivalent
     -
     -
     -
     -
     -
     -
   * - top-eco-9
     - top
     - second ECO round on top-eco-8's layout (split of five kept crossing nets, two clock leaf drivers moved, 15 cells of the failing port paths on SLVT, slew, hold in both modes, ECO route, finish)
     - no endpoint under 0 after the SLVT swap (placement estimates on changed nets)
     -
     - func +20.0 at FF, mode shift +20.0 after their repairs
     - none
     - 0 after the ECO route (132 nets)
     - 38 buffers and 15 hold cells added
   * - top-signoff-17
     - top
     - whole sign-off run of top-route-13 after top-eco-8 and top-eco-9, recorded, ``SIGNOFF PASS``
     - +1.2 (func, in the loop); output +29.7; shift +36.9
     - 0
     - passes in both modes at every corner (+8.7 worst, at FF)
     - none
     - 0 (LVS, DRC and routing pass); no slew miss
     - 6,375 um2 of the top's own cells
   * - model-settling-1
     - model
     - reference-model sweep of the tracking loop's settling over starts -4 to +3 and drifts up to a quarter sample per symbol, and the Tracking range tables; within two samples from symbol 35 on but for 22 of 2.8 million windows
     -
     -
     -
     -
     -
     -
   * - model-settling-2
     - model
     - the same sweep on other seeds, not used to choose symbol 35: 20 of 2.8 million windows beyond two samples from symbol 35 on, none beyond 2.44
     -
     -
     -
     -
     -
     -
   * - top-mutants-4
     - top
     - bench check added for a framer fault that passed every run (output count kept through an enable change): the monitor ends a disabled carrier's window 32 ``clk_core`` cycles after the CONTROL write; the fault fails ``config_change``, the RTL passes all twelve runs
     -
     -
     -
     -
     -
     -
   * - model-pullin-1
     - model
     - reference-model pull-in from starts of -10 and +10 at zero drift, 8,192 seeds each: within two samples from symbol 44 (-10) and 40 (+10) in 99% of runs, overshoot 4.8 and 3.4 samples in 99%, 6.26 at most; noise of 200 moves the percentiles by at most one symbol
     -
     -
     -
     -
     -
     -
