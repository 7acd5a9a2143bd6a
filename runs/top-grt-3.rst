Top global route 3
==================

This run tried two changes of the top's flow before the final build, on
views of a lane that was then discarded (a lane with a reworded carrier
check and 650 ps of ``rx_`` budget, taken only to its clock tree). Its
figures are for the flow, not for the design.

Shift-mode hold
---------------

The top's first sign-off run (top-route-2) failed hold in mode shift by up
to 421 ps at SS. Every failing path ran from a bus register of ``ahb_regs``
to a quarter register that takes its data, for example:

.. code-block:: text

    Startpoint: u_ahb_regs/loop_write_data[17]$_DFFE_PP_ (clocked by scan_clk)
    Endpoint: u_ahb_regs/energy_threshold[17]$_SDFFE_PN0P_ (clocked by scan_clk)
      0.1058 ^ u_clock_reset/u_bus_mux/u_cell/Y     (launch, bus branch)
      0.6748 ^ energy_threshold[17]/CLK             (capture, quarter branch)
     -0.4215   slack (VIOLATED)

In mode func these paths cross from ``clk_ahb`` to ``clk_quarter`` and have
no hold check. In mode shift both ends are on ``scan_clk``, and the quarter
branch carries about 450 ps more than the bus branch, because it is padded
to the lanes' registers. The flow repaired hold only in mode func, so
``hold.tcl`` now also runs in mode shift, at both corners in one session,
since that mode has no divided clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst hold before
     - Buffers
     - Worst hold after
   * - func, fast corner alone
     - -42.3 ps
     - 4,094
     - +20.0 ps
   * - shift, both corners
     - -433.1 ps
     - 344
     - +21.6 ps

The same shift step on the tree of top-route-2 went from -436.3 to +23.6 ps
with 429 buffers.

Clock branches after global routing
-----------------------------------

``post_grt.tcl`` now measures the lane and register branches with the
global routes' parasitics after the design repair, and takes pads out of a
register branch, or adds them, until its mean meets the lanes' registers
again. It leaves the nets on the sinks' side and routes the change
incrementally.

.. code-block:: text

    post_grt: lane pins at 647.3 ps (clk_core) and 638.3 ps (clk_half)
    post_grt: root_registers, 5 sinks at 939.0 ps, target 901.0 ps, 23.5 ps a pad, -2 pads
    post_grt: core_registers, 5 sinks at 929.5 ps, target 901.0 ps, 24.6 ps a pad, -1 pads
    post_grt: half_registers, 2717 sinks at 936.5 ps, target 924.1 ps, 25.0 ps a pad, +0 pads
    post_grt: quarter_registers, 2855 sinks at 951.2 ps, target 924.1 ps, 26.3 ps a pad, -1 pads

The lanes' pins came about 50 ps earlier than at the tree stage (697 ps), and
the register branches 12 to 38 ps later than the lanes' registers. After the
change and the timing repair the worst setup slack at global route was
-51.7 ps (``rx_carrier`` into lane 3, 45 endpoints) and hold +20.5 ps, where
top-route-2 ended at -129.4 and +23.4 ps. The two runs had different lane
views, so the gain is not the change's alone. Detailed routing was not run.

Scripted trunk, not taken
-------------------------

A script that replaced the ``clk_core`` net from the corner pin to the clock
root by a BUFx16f every 70 um (six buffers over 395 um, along the south
margin, up the channel between the first two south lanes and along the
channel between the bank rows) was tried on the placed top of top-route-2.
With placement parasitics the core mux's input saw the clock at 223 ps,
against 214 ps for the unbuffered net in the same estimate and about 240 ps
through the tree builder's trunk at global route. The gain was too small to
justify the change, so the trunk stays the tree builder's, and the script is
not in the flow.
