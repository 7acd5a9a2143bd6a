Lane route 3
============

The lane was rebuilt from synthesis on the RTL of 43a2aba with three flow
changes, and taken to GDS on 8 threads. Its views are the ones that the top
of top-route-3 was built on.

* The outline is a constant of the floorplan (137.862 x 85.86 um), so the
  lane's pins and the die no longer move with its synthesized area. The
  synthesized cells (6,562 um2) fill 57.8% of the core.
* The port buffers are moved beside their pins, as at the top. An ``rx_``
  buffer had stood 120 um from its pin, so the top's driver saw 23 fF at the
  pin and the path took 66 ps before the buffer. With the buffer at the pin,
  the pin sees 2.5 fF and 4.5 ps.
* Repair aims 20% under the 320 ps slew limit (``SLEW_MARGIN``), since two
  high-fanout nets of lane-route-2 came out up to 10% over it once routed.

The ``rx_`` budget was raised from 600 to 630 ps of input delay, to give the
top's wire 250 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree
     - -33.7 (``rx_carrier`` into the carrier check)
     - +24.6
     - 65,759 cells, 8,311 um2 (73.2%), SLVT 0.9% of cells
   * - global route
     - -48.1 (same path)
     - +20.0
     - no overflow
   * - detailed route
     -
     -
     - 0 violations after 45 min on 8 threads, 18.4 GB
   * - final
     - -69.8 (``scan_en`` into ``SE`` pins)
     -
     - flow's own report, one SPEF for both corners

What failed
-----------

The slew margin did not hold the routed slews. The scan enable reaches the
correlator's ``SE`` pins through a BUFx24 of the placer that drives 111 pins
with 131 fF, and the routed net gives up to 428 ps of slew at its far pins:

.. code-block:: text

      111  131.57   30.13   56.15  968.17 v place5370/Y (BUFx24_ASAP7_75t_L)
                   427.70  141.74 1109.91 v correlator/sums[0].end_start_low[10]$_DFF_P_/SE
                  -93.04 1040.12   library setup time
                                    -69.80   slack (VIOLATED)

Neither Liberty nor the SDC limits fanout, so the repair kept the net whole
and only sized its driver. The lane's sign-off (lane-signoff-3) fails setup
on these paths and the slew limit on 87 pins.

The carrier check behind ``rx_carrier`` still misses the 630 ps budget by
27 ps at SS with sign-off's parasitics (``stream_address`` registers). The
port buffer now sits at the pin, but the check's registers stand about
100 um away, where the placer pulls them toward their loads, and they see the
clock 30 to 50 ps before the mean arrival that the budget counts from.

Next
----

A maximum fanout in the lane's SDC, so that the repair builds the scan enable
and other wide nets as trees. Pin positions that are written down, so that a
rebuild with changed placement keeps the pins that the top was built on. The
carrier check's registers at the west edge or a useful-skew leaf for them,
with the ``rx_`` budget set again from the routed figures.
