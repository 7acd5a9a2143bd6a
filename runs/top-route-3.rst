Top route 3
===========

The top was built from synthesis to GDS on the views of lane-route-3, with
the flow of commit 41c91f1 (shift-mode hold repair and the clock branches
matched after global routing, both tried in top-grt-3), on 10 threads. It is
the first top built on the views of the lane that its GDS merges, so LVS,
the macro check and the netlist checks could all be run (top-signoff-3).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree
     - -83.8
     - +4.5
     - lane pins 563 to 573 ps (clk_core) and 695 to 705 ps (clk_half) at SS with placement parasitics
   * - hold, mode func
     -
     - -62.2 to +19.7
     - 3,720 buffers, fast corner alone
   * - hold, mode shift
     -
     - -405.6 to +13.4
     - 394 buffers, both corners
   * - global route
     - -84.3 (``rx_carrier`` into lane 3, 74 endpoints)
     - +21.7
     - no overflow, 19 min 28 s
   * - detailed route
     -
     -
     - 0 violations after 58 min on 10 threads, 22.3 GB

After the global route's design repair the branches were matched again:

.. code-block:: text

    post_grt: lane pins at 633.8 ps (clk_core) and 646.0 ps (clk_half)
    post_grt: root_registers, 5 sinks at 907.9 ps, target 869.5 ps, 23.6 ps a pad, -2 pads
    post_grt: core_registers, 5 sinks at 904.2 ps, target 869.5 ps, 24.6 ps a pad, -1 pads
    post_grt: half_registers, 2717 sinks at 923.5 ps, target 898.3 ps, 24.8 ps a pad, -1 pads
    post_grt: quarter_registers, 2855 sinks at 930.2 ps, target 898.3 ps, 26.2 ps a pad, -1 pads
    post_grt: root_registers now at 859.3 ps
    post_grt: core_registers now at 879.7 ps
    post_grt: half_registers now at 898.9 ps
    post_grt: quarter_registers now at 904.9 ps

The lanes' registers see ``clk_core`` about 870 ps and ``clk_half`` about
900 ps after the corner pin at SS, against the 595 and 714 ps of the
insertion targets. The register branches reach that time only through chains
of up to 26 BUFx4 pads at their roots. The trunk to the root takes about
240 ps, the lane branch about 240 ps more to the lane pins, the ``clk_half``
side about 100 ps more than ``clk_core``, and a lane 240 to 260 ps inside.

The flow's own IR analysis of the routed top reads 2.73% on VDD and 2.95% on
VSS, against the top's 2% share of the drop.

.. image:: layout_top.png
