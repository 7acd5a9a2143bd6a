Top mutants 2
=============

The top's function checks (``signoff run signoff/symbol_aligner.toml --only
lock,design,bench,coverage,mutants -j 4``) on the RTL of 70ffaa0, where the
tracking loop takes a peak on lag 0 or lag 7 as an ordinary measurement at
its own lag. The loop had stepped the estimate by 4 samples on such a peak and
left ``nu`` alone, and with eight lags noise puts a few percent of the peaks
there while the start lies well inside the window. A fixed start then strayed
by 3 to 4 samples and a drift was not followed (design review).

The bench run ``tracking`` holds fixed starts from -2 to +2, drifts of up to
half a sample per symbol either way and starts beyond the window, and checks
the carriers that start inside the window with at most a quarter sample of
drift against their true start as well as against the model. It takes the
place of ``search_edges``, whose starts beyond the window it carries, because
the bench may hold twelve runs.

All five checks pass, and the verdict is ``SIGNOFF PARTIAL`` (only these
checks were run):

::

    PASS  bench        17 of 17 items passed, 91 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  mutants      3 of 3 items passed, 1126 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - After
   * - ``tracking`` on the RTL
     - fails, 24 errors (estimate 4 to 5 samples off, mean ``OFFSET`` -0.41 at no drift)
     - passes, 1,953 reads and 2,097,152 window samples
   * - Bench runs, all twelve
     - 11 pass
     - 12 pass, 43 s in the run (38 s alone)
   * - Lines, branches
     - 100%, 100% (top-mutants-1)
     - 100% (1,053), 100% (370)
   * - Mutants over all modules
     - 26 of 30 (top-mutants-1)
     - 26 of 30, 3 more proved equivalent
   * - Control mutants
     - 16 of 20 (top-mutants-1)
     - 16 of 20, 3 more proved equivalent

Seven survivors are the ones that top-mutants-1 worked through: the quarter
reset release and the core reset synchronizer's first stage, the packer's
write toggle reset value, the unpacker's response toggle and response
carrier, the replay flush enable and the bank controller's write load. The
eighth is new to the draw:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 1, lane 2's resampler, Q part, bit 2 of the carry-save sum of the second Horner product inverted
     - rarely observable: the product moves by 4 in 2^16, so ``u1`` moves only where the product's low 16 bits lie within 4 of a multiple of 2^16, and the output then moves by one LSB at most, and only sometimes. In the model, the product moved by +4 changes 2 of the 811,008 checked Q samples of lane 2 over the twelve runs. Moved by -4 it changes 41,401, each where the low 16 bits are zero (40,960 on the constant inputs of ``zero_flat``). Such a product has no partial-product bit below bit 16, so the sum row holds a zero at bit 2 and the inversion adds 4 there. A test that catches it needs many products whose low 16 bits lie within 4 of a multiple of 2^16 without being zero, which we did not look for.

The lane's function checks (``signoff run signoff/aligner_lane.toml --only
lock,design,bench,coverage,mutants -j 4``) on the same bench pass as well:
lines and branches 100% (654, 196), 28 of 30 mutants and 17 of 20 control
mutants, with the survivors that lane-mutants-1 worked through.

The bench's 43 s are over the 40 s that sign-off asks for (49 s in the lane's
run, which shared the machine). ``tracking`` needs
32 symbols (10 to 11 s) so that its check from symbol 20 on has twelve reads
to average.
