Lane route 6
============

The lane was rebuilt from synthesis at 1db94eb and taken to GDS on 8 threads
(``make lane-final``, ``build/flow_lane``). Against lane-route-5 it has four
changes:

* The tree of the fourth insertion-delay attempt (design plan, Latency
  budget by level): SLVT BUFx4 to BUFx16f buffers, leaves of up to 30
  registers within 40 um, and clock gates sized to ICGx2 SLVT before the
  tree is built (lane-cts-2).
* Mode shift leaves ``scan_en`` free, and its hold is repaired after the
  tree in a session of its own (``flow/lane/hold_shift.tcl``, both corners).
* ``scan_en`` gets a buffer tree. The resizer skips a net under case
  analysis, and mode func holds ``scan_en`` low, so the port had driven all
  8,276 scan enable and clock gate SE pins through placement and the tree
  (seen on this build's first pass). The hooks that lift the case analysis
  for ``repair_design`` alone now serve the lane as well as the top, and
  they put 868 buffers on 5 nets.
* The shift session's cells are left free for later repair. Kept, they
  stopped the func hold repair at global route on ``cfg_rho[0]``:

.. code-block:: text

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'cfg_rho[0]'.

The build restarted from the resizer stage after both fixes.

.. list-table::
   :header-rows: 1

   * - Stage
     - lane-route-5
     - lane-route-6
   * - clock tree, after the repair (setup / hold)
     - -37.4 / -14.7 ps
     - -29.2 / -27.2 ps (10,505 hold endpoints before the repair)
   * - mode shift hold, after the tree
     - not repaired
     - -22.9 ps on 86 endpoints, +20.0 ps after the repair
   * - global route, after the repair (setup / hold)
     - -6.2 ps / -22.7 ps
     - 0.0 ps / +16.4 ps (repair margin 20 ps)
   * - detailed route
     - 0 violations, 74 min, 17.0 GB
     - 0 violations, 44 min, 18.4 GB
   * - final, flow's own report
     - +2.7 ps
     - +8.1 ps
   * - utilization at the end
     - 74.1%
     - 74% (8,417 um2)

Sign-off's slack check alone on this layout (``build/signoff_lane_extraction``),
whose extraction the lane's views were written from, passes in both modes
at every corner: setup +6.9 ps, hold +11.8 ps.
