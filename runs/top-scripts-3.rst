Top own scripts 3
=================

``make signoff-scripts-top`` was run on the sign-off layout of top-signoff-3,
with every lane copy read flat from lane-signoff-3's netlist and
parasitics. The ratio-path, clock-tree and flat-timing scripts failed. The
scan shift simulation of the top had not finished when this record was
written.

.. list-table:: Ratio paths, worst slack (ps), flat
   :header-rows: 1

   * - From, to
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - clk_core to clk_core
     - +4.7
     - +46.9
     - +357.9
     - +16.1
   * - clk_core to clk_half
     - +106.0
     - -50.2
     - +447.7
     - -29.0
   * - clk_core to clk_quarter
     - +91.9
     - +54.4
     - +488.4
     - +36.8
   * - clk_half to clk_core
     - +100.6
     - -10.7
     - +514.4
     - -40.9
   * - clk_half to clk_half
     - +727.7
     - +27.0
     - +802.1
     - -28.3
   * - clk_half to clk_quarter
     - +561.2
     - +76.3
     - +699.5
     - +32.7
   * - clk_quarter to clk_core
     - -154.7
     - +149.4
     - +217.3
     - +43.1
   * - clk_quarter to clk_half
     - +535.4
     - +133.6
     - +1,120.5
     - +43.2
   * - clk_quarter to clk_quarter
     - +82.0
     - +31.0
     - +1,630.8
     - +9.3

The hold misses between ``clk_core`` and ``clk_half`` lie inside the lanes
(``picker/metric_energy`` in lane 3, the unpacker's entries in lane 4),
which pass alone (lane-scripts-3). In the flat reading the two clocks reach
a lane's pins with the top's own skew between them, which the lane's share
of 70 ps does not cover there. The ``clk_quarter`` to ``clk_core`` setup miss
is a ``cfg_`` path from the loop's registers at the centre into lane 7's
``control/rho``, which the lane's 600 ps ``cfg_`` budget does not fit at the
die's corner.

.. list-table:: Clock arrival from the corner pin, flat (ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest, SS
     - Skew, SS
     - Latest, FF
     - Skew, FF
   * - clk_core
     - 61,731
     - 903.9 (limit 595)
     - 728.5
     - 577.8
     - 457.0
   * - clk_half
     - 6,997
     - 938.0 (limit 714)
     - 201.0
     - 585.8
     - 142.8
   * - clk_quarter
     - 2,855
     - 895.5 (limit 714)
     - 66.5
     - 541.6
     - 51.9

The ``clk_core`` skew counts the clock root's own registers on the trunk
(175 ps) against the lanes' registers (904 ps). At the crossing flops the
divided clocks arrive -37.7 to +652.1 ps (``clk_half``) and -23.9 to
+698.8 ps (``clk_quarter``) after ``clk_core`` at SS, against 100 ps. This
report, ``build/signoff_scripts/symbol_aligner/clock_tree.rst``, is the
insertion-delay report for the clock owner, and every figure in it is over
its limit.
