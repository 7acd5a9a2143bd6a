Top mutants 1
=============

The first mutation run of the top (``signoff run --only mutants``, default
draw) needed one change before it could start. With no mutant on, the
workload run failed on the RTL as Yosys reads it: a register access waited for
ever. The divider's counter moves the divided clocks in the same simulation
step as ``clk_core``, and Yosys models it as an ordinary flop one step later,
so every crossing between the clocks raced. The divider is now simulated as
written (``[[mutants.keep]]``), with that reason.

The second run caught 16 of the 20 control mutants (the bar is 14) but only
24 of 30 over all modules (80%, the bar is 85%), with 3 more proved
equivalent. Six survived. We worked each one through the RTL to see what it
changes at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - ``peak_picker`` energy magnitude bit 28 stuck at 0
     - caught now: ``zero_flat`` drives one carrier with a full-scale square wave and sets ``ENERGY_THRESHOLD`` just below its energy, so the mutant holds that carrier
   * - lane control, the wrong carrier's ``seeded`` entry cleared on an enable change
     - caught now: ``config_change`` turns one carrier of a lane off on its own
   * - ``clock_reset`` quarter reset release, ``rst_quarter_n || release_now`` stuck at 1
     - equivalent: the term it drops is always 1 at a ``clk_quarter`` edge, because the divider sets it when the count reaches 3 and ``clk_quarter`` rises only on the wrap
   * - core reset synchronizer first stage stuck at 1
     - not observable: the release comes one ``clk_core`` edge earlier, inside the window that the specification allows
   * - ``ring_packer`` write toggle reset value, and the resampler's ``step`` entry without reset
     - not observable: the extra write after a reset puts a carrier's last word back at its own address before any sample is taken, and ``step`` is loaded at every reload before any window

The ``reset_datapath`` run now also writes every register late in the run,
applies a datapath reset and reads all of them back at their reset values,
which catches lost resets in the loop, the registers and the lane shadows.

After the bench change the run gave 26 of 30 over all modules (86.7%) and
16 of 20 in control logic (80%), in 988 s at four cores, which meets both
bars. The remaining control survivors (the lane unpacker's response toggle
and response carrier, the replay flush enable, and a bank controller write
hold) were also worked through: each changes only state that no later cycle
reads, or repeats a write of the same word to the same address in the
carrier's own slot.
