Top route 6
===========

The top was built again from its floorplan's row step to GDS, on the same
synthesized netlist and lane views as top-route-5 (RTL b14708d, views of
lane-signoff-4), with 8 threads up to global routing and 11 for detailed
routing. The changes against top-route-5 follow the causes found in
top-signoff-5.

* Rows beside the outer lanes' west and east edges, and the rails on them,
  run to two sites from the lane instead of 1 um (``edge_rows.tcl``, the lane
  grid's halo in ``pdn.tcl``). That gives 1,268 rows of 26 sites on the west
  and 23 on the east beside the outer lanes, where there were 9.
* Every ``rx_`` and ``fft_`` port keeps its buffer in the rows beside it, and
  each channel that the net crosses gets a BUFx12f repeater (864 on 432
  nets). Before, an inner lane's port buffer stood in the channel nearest the
  port, and the port net crossed the outer lane unbuffered.
* The port buffer is a BUFx6f, so that two fit side by side in such a row, and
  it is kept from later sizing, also on the outer lanes.
* All sixteen lane clock pins are padded to the latest of them, so each
  lane's ``clk_half`` pin meets its ``clk_core`` pin.
* A clock leaf whose registers spread over more than 60 um is cut by
  position, each part behind a BUFx4, after the tree and again after the
  global route's repair.
* In mode shift the 158 loop-side registers of the register block are
  repaired 100 ps deeper.

Three starts were stopped in placement before this one. With BUFx12f port
buffers (18 sites) only one fitted in a row, and since the IO placer packs a
lane row's 144 ports into about 20 um of edge in front of the lanes' pins,
the buffers spread up to 51 um along the edge. With BUFx6f, timing-driven
placement kept its own upsizing to BUFx16f and BUFx12f, which again took a
row each. Swapping them back by odb left the estimated parasitics out of
step (EST-0104), so the swap now comes before the estimate. In this run 279
of the 288 ``rx_`` port buffers stand within 5 um of their ports, and the
rest within 10 um. Of the ``fft_`` port buffers 143 are within 5 um and the
farthest 30 um away, because the east rows are three sites narrower.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-5
     - top-route-6
   * - clock tree, setup WNS at SS
     - -50.5 ps
     - -45.6 ps (``rx_valid`` into a lane, 10 endpoints, TNS -281.8 ps)
   * - hold repair, mode func
     - 4,901 buffers, +11.2 ps after legalizing
     - 4,842 buffers, +13.7 ps
   * - hold repair, mode shift
     - 212 buffers, +21.6 ps
     - 602 buffers, +13.2 ps (the deeper 158 registers included)
   * - global route
     - no overflow
     - no overflow
   * - after the global route's repair, setup WNS at SS
     - -299.8 ps (``rx_data[0]`` into lane 4, 139 endpoints)
     - -89.9 ps
   * - lane pins after the global route (clk_core / clk_half)
     - 634.1 / 637.7 ps
     - 634.2 / 632.0 ps
   * - detailed route
     - 0 violations, 1 h 12 min on 12 threads, 22.8 GB
     - 0 violations, 1 h 16 min on 11 threads, 22.5 GB (10,635 after the first iteration)
   * - final, flow extraction, setup WNS at SS (clk_core / clk_half)
     - not read
     - -69.9 ps (``rx_sop``) / -79.1 ps (``scan_in`` into lane 4)
   * - final, flow extraction, hold WNS at FF
     - not read
     - -20.3 ps (16 ``clk_half`` endpoints, bank controller scan inputs)

The setup misses after the global route's repair are no longer the outer
lanes' ports. Read from placement parasitics on the global route's database,
the worst path was ``scan_in[35]`` into lane 4 at -68.8 ps: the func hold
repair put an HB4xp67 between the port and its buffer and another after the
buffer, and the second one drives the 16.5 fF wire round lane 4 to its
band-facing pins at 283 ps of slew. The ``rx_`` inputs were within 7.6 ps
there.

.. code-block:: text

    scan_in[35] (in)                         1.6   2186.4
    hold23818/Y (HB4xp67_ASAP7_75t_R)      114.4   2300.8
    input390/Y (BUFx6f_ASAP7_75t_L)         27.8   2328.6
    hold23819/Y (HB4xp67_ASAP7_75t_R)      237.4   2566.0   slew 283.3
    g_lane[4].u_lane/scan_in[3]             10.8   2576.8   slack -68.8

The clock leaf cut of the global route's stage named its nets like its
buffers, so 14 nets and 14 cells of the routed database shared names. The
16 leaf nets were renamed by a one-off odb command before sign-off (see
top-signoff-6), and the flow now names them apart. The lane views are those
of lane-signoff-4, whose lane was built before the port buffer script kept
a site clear for the endcaps at each row end, a change that moves only
buffers at the end of a row.
