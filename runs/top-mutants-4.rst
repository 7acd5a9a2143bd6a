Top mutants 4
=============

A one-line fault in the lane's FFT framer passed every bench run: at an
enable change, ``counting[c] <= 1'b0;`` (``rtl/lane/fft_framer.sv``, line 104
at commit 27036c5) left out, so that a carrier's output count keeps running
through a disable. It is seen at the ports of ``symbol_aligner``. The
interface specification (Resampler and framer) cuts a window in flight short
when its carrier is disabled. With the fault, a carrier disabled in the middle
of a window resumes that window when it is enabled again and sends the rest of
its samples without ``fft_sop``.

Why it passed: the run ``config_change`` switches carriers 0, 2 and 3 off at
symbol 2 with about 970 samples of their windows sent, and on again at
symbol 3. The bench's FFT port monitor kept each of those windows open, so the
resumed samples counted as the rest of the window. That window is not
checked sample by sample, since the model does not expect it to finish, and
the next window's start closed it without a miss.

The test added (commit 6d03668, ``tb/symbol_aligner_tb.sv``): after each
CONTROL write that ends with an OKAY response, the monitor ends the window of
every carrier whose enable bit the write cleared, 32 ``clk_core`` cycles after
the write. The 32 cycles are 4 ``clk_quarter`` cycles for a CONTROL write to
reach the lanes (interface specification, Register bus), the 14 cycles from
an input sample to its output on the FFT port (Resampler and framer), and two
cycles for the write's alignment to the lanes' clocks. If a later write sets
the bit again within the 32 cycles, the window stays open. From the cut on,
a sample of that carrier without ``fft_sop`` fails as a sample outside a
window.

Runs, built with Verilator as ``tests/bench/run.sh`` builds the bench, at
``clk_core`` period 0.941 ns:

.. list-table::
   :header-rows: 1

   * - Design
     - Runs
     - Result
   * - RTL at 6d03668
     - all twelve entries of ``tests/bench/run.sh``
     - 12 passed, 55.2 s in all
   * - 6d03668 with line 104 of ``fft_framer.sv`` replaced by ``;``
     - ``config_change``, seed 108
     - ``BENCH FAIL (6377 errors)``. The first miss is at 32.613 us, as
       the write that enables carriers 0, 2 and 3 again completes (at
       32.615 us): ``carrier 2 sample outside a window``. Carriers 0 and 3
       fail in the same way.
   * - 27036c5, the bench before the change, with line 104 replaced
     - ``config_change``, seed 108
     - ``BENCH PASS``

The design disables a carrier well inside the bound. Scratch builds with 4,
10, 16, 20, 24 or 28 cycles in place of 32 pass ``config_change`` as well,
and ``reset_datapath`` or ``reset_ahb`` were run with each of them and pass.
So in these runs no sample of a disabled carrier left the FFT port later
than 4 cycles after the write's OKAY. Datapath registers insert wait states
while the access crosses into ``clk_quarter`` (interface specification,
Register bus), which likely accounts for most of the margin; the runs do not
show it. The committed bound stays at the 32 cycles that the specification
allows, so a fault that delays the cut by fewer than about 28 cycles still
passes.
