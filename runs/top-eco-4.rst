Top ECO 4
=========

The post-route ECO of top-route-12 (``make top-eco
TOP_WORK=build/flow_top_12``, into ``build/flow_top_12_eco``, commit
5ce7129; the three repair sessions at 8 threads, the ECO route at 12). Its
first ECO route was stopped by the end of a session in its first iteration
and ran again from the saved repair databases.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - slew at SS, mode func, against the extraction (7_0_eco_slew)
     - 12 pins over the limit (loop nets)
     - 0 on placement estimates of the 64 touched nets (22 BUFx12f, 10 BUFx6f)
   * - setup-critical nets at SS (7_0_setup_func, 7_0_setup_shift)
     -
     - 1,197 (func), 849 (shift); 1,000 not kept already
   * - hold at FF, mode func (7_1_eco_func)
     - +3.6 ps
     - +16.5 ps (92 HB4xp67)
   * - hold at SS and FF, mode shift (7_2_eco_shift)
     - -1.1 ps, 1 endpoint
     - +17.9 ps (14 HB4xp67, 1 BUFx2)
   * - route of the touched nets (7_3_eco_route)
     - 283 nets
     - 0 violations, 33 min 39 s, 28.5 GB peak

Sign-off's slack and electrical checks alone on the result (``signoff run
... --only slack,electrical --out build/signoff_top12eco_partial``) pass
both: setup +22.2 ps at SS, hold +4.0 ps, no pin over the slew limit, and
both fail only because the pending rows of the two checks had nothing left
under them. The rows were taken out (commit 8fa4824) and the whole run
followed (top-signoff-12).
