Top own scripts 14
==================

The top's own scripts (``make signoff-scripts-top`` with
``SCRIPTS_OUT=build/scripts_top14`` and the layout, parasitics and chain
report of top-signoff-14 and lane-signoff-5) on top-route-12 after
top-eco-6, every lane copy read flat from the lane's netlist and parasitics,
at commit 56ab5c2. The views comparison (``signoff-script-top-views``) was
not run, since the top's views of this layout were not written; its pending
row keeps top-scripts-10's figures.

.. list-table:: Flat, ratio-path and clock figures (ps)
   :header-rows: 1

   * - Figure
     - top-scripts-10
     - top-scripts-14
   * - Flat setup, func, SS
     - -50.5 (``fft_data[10]``)
     - +3.3 (inside lane 3, ``clk_half`` to ``clk_core``)
   * - Flat hold, func, FF
     - -0.9 (inside lane 4)
     - +2.0 (inside lane 3, ``packer/ring_rd_cap_addr[5]``)
   * - Flat setup / hold, shift, SS
     - -48.4 / -31.8
     - +27.6 (divider) / +26.8
   * - Flat setup / hold, shift, FF
     -
     - +404.6 / +10.2
   * - Ratio groups passing at SS and FF
     - 34 of 36
     - 36 of 36
   * - Insertion delay, ``clk_core`` / ``clk_half`` / ``clk_quarter``, SS
     - 850.6 / 884.5 / 927.1
     - 834.0 / 912.3 / 925.9 (595 / 714 / 714)
   * - Skew, ``clk_core`` / ``clk_half`` / ``clk_quarter``, SS
     - 85.4 / 183.3 / 134.0
     - 62.5 / 206.7 / 142.5 (100)
   * - Skew at FF
     - 128.8 (``clk_half``), 81.5 (``clk_quarter``)
     - 49.0 / 123.4 / 92.9
   * - Crossing flops, ``clk_core`` / ``clk_half``, SS
     - -11.8 to +72.9
     - -15.8 to +74.0 (``clk_quarter``: -4.3 to +53.8)
   * - Divider simulation, RTL and final netlist
     - passes
     - passes (17 of 17 each; clock and reset bench 60 of 60)
   * - Scan shift through every chain, final netlist
     - 78 of 78
     - 78 of 78 (1,033 cycles of a random pattern), and both self-tests caught
   * - Floorplan, pin and chain check
     - passes
     - passes

Every flat check and every ratio group passes in both modes at SS and FF,
so the pending rows of flat timing and ratio paths are out. The clock
checks fail as before: insertion delay at all three clocks, and the skew of
``clk_half`` (SS and FF) and ``clk_quarter`` (SS); ``clk_core``'s skew and
the crossing flops pass. The insertion report (``insertion_delay.rst``)
splits the top's part and the lane's part: at SS the lane pins see
``clk_core`` at 527.1 to 623.5 ps (early / late) and the lane's tree adds
194.8 to 264.8 ps.
