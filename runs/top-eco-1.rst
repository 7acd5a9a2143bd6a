Top ECO 1
=========

A hold ECO on a copy of the routed top of top-route-5, taken to global
routing and not routed. ``make top-eco-hold`` runs ``flow/top/eco_hold.tcl``
once for mode func and then once for mode shift, each with the fast corner
alone. Untouched nets keep the routed layout's extracted parasitics
(``6_final.spef``), and every net that the repair or the legalizer touches
loses its wires and is timed from placement. Only new and resized cells are
legalized.

Three things had to change before the sessions ran through:

* The fillers are removed before any parasitics are set up, since the
  estimator otherwise counts their removal as a change and the repair refuses
  to start (EST-0104).
* The kept hold cells of the flow's own repairs are released for the repair
  and kept again after it. Without that the shift session stopped with
  RSZ-3009 on ``loop_write_data[29]``.
* The kept chain of an input port is opened only where its endpoint misses
  hold (``scan_in[31]`` into lane 3, ``scan_in[65]`` into ``datapath_reset``).
  With every chain open, the repair delayed the ``rx_`` chains and setup at SS
  lost 47 ps (-268.4 ps).

.. list-table:: Hold at FF, routed nets from the SPEF
   :header-rows: 1

   * - Figure
     - func before
     - func after
     - shift before (after func)
     - shift after
   * - WNS (ps)
     - -19.1
     - +2.4
     - -57.4
     - -1.7
   * - TNS (ps)
     - -124.0
     - 0
     - -320.5
     - -4.5
   * - Endpoints that miss
     - 12
     - 0
     - 57
     - 3
   * - Cells added
     -
     - 267 HB4xp67, 5 BUFx2
     -
     - 63 HB4xp67
   * - Global route overflow
     -
     - none
     -
     - none

The func figure before the ECO equals top-signoff-5's. In mode shift the
session finds 50 endpoints on the routed top where sign-off found 53, at the
same WNS. The three shift misses left are ``rx_data[27]``, ``rx_data[28]``
into lane 4 and ``rx_ecp`` into lane 5, on kept ``rx_`` chains.

What failed or was not checked: the shift session put HB4xp67 cells right
after the ``rho`` registers' outputs, and setup at SS then gained three new
misses on ``cfg_rho`` paths (-17.5 ps into lane 7, -6.8 and -2.3 ps into
lane 3), which a hold session at FF cannot see. Detailed routing, extraction
of the new wires and a sign-off run were not done, so the ECO is not part of
``make signoff``. The routed clock nets carry the tree's non-default rules,
which the detailed router of an ECO must have lifted for its run
(lane-eco-1).
