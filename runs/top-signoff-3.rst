Top sign-off 3
==============

The whole ``signoff run signoff/symbol_aligner.toml -j 12 --record`` was made
on the layout of top-route-3, with the lane's views written again from
lane-signoff-3's extraction. It took about 40 minutes, DRC most of it. It ended
``SIGNOFF FAIL``: 13 checks passed, and ten more (structure, crossings,
equiv, rtl, macros, grid, parasitics, lvs, drc, record) passed everything but
the pending rows of top-route-2, which nothing fails under any more and which
are now removed. What still fails stands in ``signoff/pending``.

.. code-block:: text

    fail setup/func/SS: -0.090603 ns, rx_data[214] to g_lane[6].u_lane/rx_data[22]; 32 of 21477 endpoints miss
    fail output_setup/func/SS: -0.12406 ns, g_lane[4].u_lane/fft_data[13] to fft_data[141]; 55 of 390 endpoints miss
    fail hold/func/FF: -0.028302 ns, g_lane[7].u_bank_ctrl/g_hold[1].write_data_hold[55]$_DFF_P_/QN
         to g_lane[7].g_bank[3].u_bank/u_ram/wd_in[55]; 297 of 21387 endpoints miss
    fail setup/shift/SS: -0.44905 ns, u_clock_reset/u_divider/aligned_next$_DFF_P_/QN to u_clock_reset/rst_quarter_n$_DFF_P_/D
    fail hold/shift/SS: -0.11884 ns, scan_in[65] to u_clock_reset/rst_core_n$_DFF_P_/SI; 53 of 15761 endpoints miss
    fail port_skew/func/SS/clk_core: 0.15348 ns (at most 0.04705), u_clock_reset/rst_core_n$_DFF_P_/CLK at 0.8375, mean 0.684
    fail slew/func/SS: 299 pins over; worst output582/A 0.4373 ns (at most 0.32)
    error run: the workload test=workload,seed=101 fails on the final netlist: BENCH FAIL (273 errors),
          after: [900000] ERROR bus access to 010 still waiting after 200 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (partial run)
     - top-signoff-3
   * - Setup, func, SS
     - -104 ps (``rx_``, 25 endpoints)
     - -90.6 ps (``rx_``, 32 endpoints); -124 ps on ``fft_`` outputs
   * - Hold, func, FF
     - -45 ps
     - -28.3 ps (bank write data, 297 endpoints)
   * - Hold, shift, SS
     - -421 ps (bus to quarter registers)
     - -119 ps (``scan_in`` into the top's chains)
   * - Setup, shift, SS
     -
     - -449 ps (divider phase flag to the quarter reset)
   * - Port skew, clk_core, SS
     - 156 ps
     - 153 ps (at most 47)
   * - Slew, pins over at SS
     - 473
     - 299
   * - Netlist checks (structure, crossings, equiv, rtl, parasitics)
     - not readable
     - pass
   * - LVS, macros, grid
     - 2,491 opens, 9 shorts; view mismatch; 1,728 supply pins open
     - pass
   * - DRC
     - not run
     - pass (360 of 1,800 windows; 151,375 markers in the 19 stock classes)
   * - Mutants
     -
     - pass
   * - Gate-level runs
     - not run
     - 0 of 24 pass
   * - Power, IR drop
     - not run
     - not measured (the workload fails on the final netlist)

The shift-mode hold repair of top-grt-3 took the bus to quarter paths away.
What remains in mode shift is new. The func hold repair put 1.3 ns of delay
cells behind the divider's phase flag, which stays on the trunk about 600 ps
before the padded quarter branch, and that path now breaks its 941 ps bound
in mode shift. The ``scan_in`` ports reach the first flops of the top's own
chains too early, because the hold repair in mode shift ran before global
routing and the global-route repair works in mode func alone.

Every gate-level run fails in the same way: the bus never completes an
access to a datapath register, on the synthesized netlist as on the final
one, with every starting state that sign-off draws. The RTL bench passes,
and the rtl and equiv checks find the netlists equal to the RTL with
``scan_en`` and ``test_mode`` at 0. The cause has not been found.
