Top sign-off 6
==============

The whole ``signoff run signoff/symbol_aligner.toml -j 10 --record`` was made
on the layout of top-route-6, on the views of lane-signoff-4. It took 53
minutes, DRC most of it.

.. code-block:: text

    SIGNOFF OPEN symbol_aligner (not signed off): 26 passed; open: slack, clocks, electrical

The first attempt stopped in every check that reads the netlist that
sign-off writes from the database. Yosys could not read it:

.. code-block:: text

    final.v:53267: ERROR: Cannot add cell `\clock_leaf_split19549' because a signal
      with the same name was already created at final.v:4108.7-4108.28!

The leaf split buffers and their nets shared one name prefix and one counter,
so 14 nets carried the names of split buffers, and the same 14 nets read as
having no parasitics. The 16 leaf nets of the routed database were renamed
to ``clock_leaf_net`` by a one-off odb command, and the flow now gives them
that name itself (commit ce12841). Nothing else in the database changed, and
the second run is the one recorded here.

LVS, DRC (0 markers outside the 151,591 stock ones), the macro, grid, IR
drop and routing checks, the 24 gate-level runs and power pass. Static IR
drop is 8.2 mV (1.17%) at 381.2 mW. Mutants pass both bars (26 of 30 over
all modules, 15 of 20 in control logic). Beside the survivors worked through
in top-mutants-1 (the quarter reset release, the core reset synchronizer's
first stage, the unpacker's response toggle and carrier, the replay flush
and a bank controller write load) and the packer's toggle reset value, this
draw left two that had not been examined. Each was applied by hand to a
scratch copy of the RTL.

* ``!last_carrier[0]`` stuck at 1 in lane 7's input stage: when carrier 0
  repeats, the lane drops the sample but the mutant still advances its
  stream address, so every later read of carrier 14's window lands one
  sample off. No run repeated carrier 0 on lane 7 in mid-stream, and the
  testbench always repeated the carrier sent last. An alternation action can
  now name the carrier that repeats, and ``config_change`` repeats carrier 0
  of lane 7 halfway through carrier 14's checked window. The mutated copy
  fails ``config_change`` (10,028 errors, the first ``carrier 14 window at
  9024 sample 2260``), and the design passes all twelve runs.
* ``sum[2]`` inverted in lane 2's ``multiply_u2`` of the resampler:
  equivalent. The addend and the constant of that multiply have zero low
  bits, so the carry row's bits [2:0] are always 0, the flip reaches only
  bit 2 of the product, and the one reader takes the product from bit 16 up.
  A Yosys ``sat -prove`` over all inputs showed the reader's value unchanged
  (and found a difference when bit 15 was flipped instead, as a check that
  the proof can fail).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5
     - top-signoff-6
   * - Setup, func, SS
     - -221.3 ps (``rx_data[128]`` into lane 4, 108 endpoints)
     - -67.0 ps (``scan_in[32]`` into lane 4, 40 endpoints); ``rx_`` within 57.8 ps (``rx_sop[3]``)
   * - Output setup, func, SS
     - -37.1 ps (``fft_data[51]``, 7 endpoints)
     - -71.7 ps (``fft_data[156]`` from lane 4, 11 endpoints)
   * - Hold, func, FF
     - -19.1 ps (``scan_in[31]`` into lane 3, 12 endpoints)
     - -20.3 ps (lane 7's bank controller hold registers' SI, 21 endpoints)
   * - Hold, shift, FF
     - -57.4 ps (bus to ``energy_threshold``, 53 endpoints)
     - -30.8 ps (bus to the tracking loop's ``measure_offset``, 69 endpoints)
   * - Port skew, clk_core / clk_half, SS
     - 64 ps / 112 ps (at most 47 / 94)
     - 60 ps / passes
   * - Clock pin slew, TT
     - 105 ps on 52 pins (at most 60)
     - 108 ps on 14 pins
   * - Slew over 320 ps, SS
     - 220 pins (worst 907 ps, ``fft_data[92]``)
     - 81 pins (worst 428 ps, an ``fft_`` port buffer's input)
   * - Port buffers
     - pass
     - ``scan_in[67]`` drives a flop straight
   * - IR drop, power
     - 1.17%, 380.4 mW
     - 1.17%, 381.2 mW

The outer lanes' ports are no longer the worst paths. What fails now:

* ``scan_in`` into lane 4: the func hold repair put an HB4xp67 at the port
  end of each of these nets, which then drives the wire round lane 4 to its
  band-facing pins (283 ps of slew on ``scan_in[35]``, read from placement
  parasitics on the global route's database).
* ``fft_`` outputs of lane 4, whose nets cross lanes 5, 6 and 7. Each
  crossing is about 138 um of M6 between two buffers, and the inputs at the
  far ends see up to 430 ps of slew. Of the 81 slew misses at SS, 22 are
  such repeater and port buffer inputs, 38 are nets inside the tracking
  loop, 12 are bank clock and gate pins of lanes 3 and 7, and 9 are other
  long-wire buffers and cells.
* Hold at FF on scan hops from lane 3's bank controller registers into lane
  7's hold registers (the worst from ``ring_rsp_win_data[6]`` into
  ``write_capture_address_hold[5]``) and on lane 7's ``ring_rsp_win_data``
  pins. Both ends sit behind clock gates of their own bank controllers, and
  no cut clock leaf is on either clock path. The func hold repair had passed
  them on placement parasitics, and the cause was not traced further.
* Mode shift hold from the bus registers into the tracking loop's registers,
  which the 100 ps deeper repair of the register block's loop side did not
  cover. The five worst paths in the report all end in the tracking loop;
  the other 64 endpoints were not listed by the report.
* ``scan_in[67]``: the scan stitch joins the top's fourth chain straight to
  its port net, and no hold cell came between this time.
* Port skew on ``clk_core``: ``datapath_reset`` is 60.3 ps from the mean of
  the two ``clk_core`` port registers. Read on the same parasitics by the
  flow's own arrival measure, ``datapath_reset``, ``rst_core_n`` and the core
  reset synchronizer all see the clock within 4 ps of 805 ps, so the other
  port register was not identified.
* Clock slew at TT on the leaf of lane 7's update registers (150 um wide),
  which the leaf cut passed over because the tree builder's dummy load on it
  is a CKINVDCx10. The cut now takes CKINV cells without an output net for
  dummy loads, and halves a part until it is under 60 um. Both changes were
  tried on the routed database alone (12 buffers on four leaves), not in a
  build.
