Top sign-off 12
===============

Whole sign-off run of top-route-12 after the ECO of top-eco-4
(``signoff run signoff/symbol_aligner.toml -D lane_flow=build/flow_lane_new
-D top_flow=build/flow_top_12_eco -D lane_signoff=build/signoff_lane5s
--out build/signoff_top12 -j 8 --record``, commit 8fa4824, 72 min). It ends
``SIGNOFF FAIL`` on one check: 28 checks pass, and clocks fails on the clock
slew of twelve of the tracking loop's update registers at TT.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 63.423 ps (at most 60), u_tracking_loop/g_update[3].step[1]$_DFF_P_/CLK; 12 of 5647 pins over
           fail slew/shift/TT: 63.423 ps (at most 60), u_tracking_loop/g_update[3].step[1]$_DFF_P_/CLK; 12 of 5647 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL symbol_aligner (not signed off): 28 passed; failed: clocks

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +22.2 (``rx_valid[3]`` into lane 3)
     - +130.9
     - +194.3
   * - output setup, func
     - +37.5 (``fft_carrier[0]``)
     - +108.2
     - +148.5
   * - hold, func
     - +26.8
     - +24.5
     - +16.7
   * - setup, shift
     - +27.6 (divider)
     - +267.2
     - +404.6
   * - hold, shift
     - +26.8
     - +11.9
     - +4.0 (``scan_in[76]`` into ``ahb_hrdata[21]``)

Against top-signoff-11, every setup check now passes: the crossing bands
of top-route-12 took the worst setup from -47.8 ps to +22.2 ps and the
outputs from -49.6 ps to +37.5 ps, and the ECO's slew session took the slew
misses from 37 pins to none (worst 312.2 ps at SS against 320). Every hold
check passes. LVS, DRC (4,292 s, the longest check), the grid, IR drop
(1.18% VSS, 1.07% VDD), power (381.7 mW in the workload), the routing,
macro, gate-level, equivalence and mutant checks pass.

The one miss is a leaf of the clock tree: the tree builder left the buffer
that drives 20 of ``u_tracking_loop/g_update[3]``'s registers west of banks
3.1 and 3.2, which abut, 37.4 um outside the box of its registers, which
stand in the slot between banks 3.2 and 3.3; 12 of their clock pins reach 63.4 ps of slew
at TT against 60. Four other leaf drivers stand 29 to 51 um outside their
registers (two bank controller write-hold leaves of lanes 0 and 4, two pad
buffers of the divided register branch), within the limit. The ECO now moves
every such driver to its registers before its slew repair (top-eco-5).
