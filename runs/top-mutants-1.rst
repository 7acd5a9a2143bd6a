Top mutants 1
=============

The first mutation run of the top (``signoff run --only mutants``, draw of
the default seed) needed one change before it could start. With no mutant
on, the workload run failed on the RTL as Yosys reads it: a register access
waited for ever. The divider's counter moves the divided clocks in the same
simulation step as ``clk_core``, and Yosys models it as an ordinary flop one
step later, so every crossing between the clocks raced. The divider is now
simulated as written (``[[mutants.keep]]``), with that reason.

The second run caught 16 of the 20 control mutants (the bar is 14) but only
24 of 30 over all modules (80%, the bar is 85%), with 3 more proved
equivalent. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
   * - ``ring_packer`` write toggle, reset value bit 1
     - the toggle of carrier 1 starts set after a reset
   * - ``peak_picker`` energy magnitude bit 28 stuck at 0
     - only energies above 2^28 at that stage, which the bench's amplitudes never reach
   * - ``clock_reset`` quarter reset release stuck at 1
     - the quarter domain is never reset by ``rst_n``
   * - core reset synchronizer first stage stuck at 1
     - the release comes one cycle earlier
   * - resampler step and control seeded, memory write constant
     - per-carrier state written for the wrong carrier
   * - lane control mutants in the unpacker and bank controller
     - half-domain handshake state after reset, replay flush, response carrier

The quarter-reset survivor shows a real gap in the bench: no run writes the
configuration, resets the datapath and reads the reset values back. The
survivors stand in the pending list until the bench has those checks. The run
took 1,285 s at three cores.
