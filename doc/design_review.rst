Design review
=============

The plan was reviewed by working concrete cases through it, at normal
operation, at its limits, at errors and at mode changes, and by recomputing its
area, timing, clock, power and scan budgets. Each row gives the failing case,
its severity, the fix taken into the plan and the interface specification, and
the test or run that covers it. Bench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - An update applied on arrival moves a capture that is already open and changes the phase inside a window, and an error formed against the window centre counts the last correction twice, so the loop oscillates with a six-symbol period.
     - serious
     - The capture latches its timing, which travels with the metric. The error is taken against the loop's current estimate. Updates wait in the lane's shadow register and are applied in the discarded prefix.
     - ``settle``: a constant 0.3-sample offset settles without oscillation, and window content is continuous. ``workload``: timing and sampling-clock offset on every carrier.
   * - The replay of symbol n and the capture of symbol n+1 use the same bank for L - 1 samples, so a controller that serves only one of them flattens half the lags.
     - serious
     - Capture and replay have separate pointers. The capture address runs on from one capture to the next, so the two use different addresses, and the slot schedule puts them in different cycles.
     - ``workload`` and ``boundary16``: the metric matches the model at every boundary. The lane-alone throughput script at 8 and 32 lags.
   * - With an extended prefix every lag inside the extra 256 samples correlates a true copy, so the peak lies anywhere on a plateau.
     - serious
     - The record of an extended-prefix symbol is flagged and the loop makes no update from it. The framer still skips 544 samples.
     - ``extended_prefix``: no update on that symbol, unchanged timing, window at sample 544.
   * - With 16 lags the offsets run from -8 to +7. An error taken against the centre of the entries (7.5) leaves every carrier half a sample late.
     - moderate
     - Lag k stands for an offset of k - L/2, and the error uses L/2.
     - ``settle`` and the model's own test of the lag centre.
   * - A peak at lag 0 or L-1 has no neighbour, a parabola through an edge can give a minimum, and all-zero input gives 0/0.
     - serious
     - An edge peak is taken at its own lag with delta = 0. A denominator that is not negative gives delta = 0, delta is clamped to one half, and energy below the threshold gives no update.
     - ``tracking`` (starts beyond the window, both sides) and ``zero_flat`` (zero input and a flat metric, no X on any output).
   * - Holding the divider in reset stopped ``clk_quarter``, so a bus access to a datapath register could wait for the whole reset. A handshake reset on one side only completed or replayed a transfer.
     - serious
     - The divider runs through reset. The datapath reset status is synchronized into ``clk_ahb`` and such accesses end with ERROR. Either reset clears both ends of the handshake.
     - ``reset_datapath``, ``reset_ahb`` and ``reset_min``: each reset alone in mid-traffic, at its minimum length, in each cycle of a transfer, and an access in the first cycle after it ends.
   * - After ``ahb_hresetn`` rose, the bus slave held ``ahb_hreadyout`` low until its synchronized reset ended and dropped every transfer sampled before then. On an AHB-Lite bus ``ahb_hready`` comes from the slave that owns the data phase, which after a reset is none, so the master's first transfer, sampled at the edge that ends the synchronized reset, was lost with a zero-wait OKAY, and an IDLE to the slave in the cycle of the release was held in wait states.
     - serious
     - In its reset the bus state takes the decoded address phase at every edge, with its wait and ERROR outputs masked, so the transfer sampled at the last edge of the reset goes on. ``ahb_hreadyout`` is low only in the slave's own data phases, and the bench's ``ahb_hready`` follows the data phase's owner.
     - ``reset_ahb`` (bus release procedure): eight bus resets, each followed in the master's first cycle by a write, a read, an ``ID`` read or a byte write to ``KP``, four of them after an IDLE to the slave in the cycle of the release.
   * - Transfers presented during a bus reset reloaded the request address and direction while the quarter side could still complete a cut access, for up to two ``clk_quarter`` edges, so the cut access was done at another register with the held write data. A cut write to carrier 6's ``TIMING_FRAC`` landed in carrier 1's ``TIMING_FRAC``, in carrier 3's ``OFFSET`` or in ``CONTROL``, and a cut read of carrier 5's ``OFFSET`` wrote carrier 1's ``TIMING_FRAC``.
     - serious
     - The address, direction and write data that the quarter side reads are loaded only with the request toggle, which a bus reset blocks.
     - ``reset_ahb`` (bus cut procedure): a ``TIMING_FRAC`` write and an ``OFFSET`` read, each cut by a bus reset 0 to 47 ``clk_core`` cycles after its address phase, with writes to other registers during the reset and every writable register read back.
   * - After a reset or an enable change the first replay reads capture words that were never written, so X spreads from the peak lag to the integrator and the east port.
     - serious
     - A capture-complete flag per carrier, cleared on reset and on enable changes and set only by a whole capture, gates the metric.
     - ``config_change`` and the four-state simulation of the top after reset.
   * - The kit's bank model ORs a write into the old word and starts as X, so every read after the first wrap of the window is wrong.
     - serious
     - The project's bank model replaces the word. Read data is used only in the cycle after a read.
     - ``workload`` wraps every window many times. Gate-level runs use the same model.
   * - Four 132 um bank slots did not fit a 500 um die, and the 2:1 outline left a 28 um strip between the bank rows.
     - serious
     - Die 488 x 244 um, lanes 112 x 60 um at a 124 um pitch, 24 um pin channels, 9.1 um gaps, plain channels at most 12 um.
     - Floorplan check in CI, and the layout picture.
   * - Flops at the centre have short trees (about 250 ps) and lane flops are reached at about 480 ps, so configuration and reset paths see 210 ps of skew. Inside a lane ``clk_half`` and ``clk_core`` differ by about 100 ps at the crossing flops.
     - serious
     - One arrival target for every core, half and quarter sink, with short trees padded. The lane balances ``clk_half`` to ``clk_core``. The 100 ps budget is split 30 ps at the top and 70 ps in a lane.
     - Insertion and skew script on the final layout, per level and flat, at every corner.
   * - Released straight from ``test_mode``, the divider's bits could leave reset on different edges, so ``clk_quarter`` would rise with the falling edge of ``clk_half``.
     - serious
     - ``test_mode`` reaches the divider through a ``clk_core`` synchronizer, so the release is a timed synchronous clear.
     - Four-state divider simulation after reset and after scan shift, with ``test_mode`` released at every divider phase.
   * - A 16-lag lane holds about 6,000 flops, more than four chains of 1,400.
     - moderate
     - Eight lane chains and four top chains, each at most 1,000 flops.
     - Floorplan and scan check in CI, and the scan shift simulation.
   * - The ``clk_core`` insertion estimate with LVT buffers on M7 is 530 to 570 ps against 595 ps.
     - moderate
     - Not met. The trunk is still the tree builder's, about 260 ps to the root at SS, and the lanes' registers see ``clk_core`` at about 873 ps (run top-cts-2). A trunk with a BUFx12 every 45 um was slower. A trunk with a BUFx16f every 70 um along the south margin, the channel between the first two south lanes and the channel between the bank rows reached the core mux at 223 ps with placement parasitics, against 214 ps for the unbuffered net in the same estimate, so it was not taken into the build (top-grt-3). The larger part of the latency lies after the root: about 240 ps from the mux to the lane pins, 100 ps more on the ``clk_half`` side, and 240 to 260 ps inside a lane. Repeating the lane branches every 100 um (top-route-4) left the lane pins at 632 ps after global route, as before. The best figures are 845.7 ps (``clk_core``) and 933.1 ps (``clk_half``) at SS (top-scripts-4), and the target stays open.
     - Insertion-delay report from the corner pin at every corner (top-scripts-3, top-scripts-4).
   * - With the slow and fast corners in one timing session, a divided clock's late source latency at the fast corner carries the slow corner's delays, and no common path credit applies between clocks, so hold checks between ``clk_core`` and the divided clocks lost about 170 ps and the top's hold repair never converged.
     - serious
     - The top's flow stages load the slow corner alone, and hold is repaired after the tree with the fast corner alone, as sign-off times each corner on its own.
     - Run top-cts-2: 4,616 endpoints repaired to +19.8 ps at FF.
   * - With the nets named, the tree builder leaves a clock gate's branch about 100 ps later than the ungated registers on the same net, so scan enable, scan-in and data paths into gated registers needed long hold fixes.
     - moderate
     - The ungated leaves of the ``clk_half`` and ``clk_quarter`` register branches are padded to the gated registers' mean. The banks keep their early clock for their 50 ps hold.
     - Run top-cts-2: every ungated leaf within -27 to +11 ps of the gated mean.
   * - The ``rx_`` and ``fft_`` nets of inner lanes cross up to three lanes, which block M1 to M5 and have no rows, and the resizer leaves them with one buffer and 450 um of wire (954 ps on lane 3's ``rx_data[0]`` at global route).
     - serious
     - A BUFx12f repeater stands in every channel between lanes that such a net crosses, placed after global placement in place of the placer's own buffers, and neither it nor its nets may be touched by the resizer. Every port buffer is moved beside its pin.
     - Run top-place-2: 864 repeaters on all 432 crossing nets, placed ``clk_core`` WNS from -403 to -48 ps. Sign-off timing of the routed top is still to come.
   * - Across three lanes an ``rx_`` net takes 240 to 280 ps and an ``fft_`` net 270 to 290 ps at SS, while the lane's carrier check behind its ``rx_`` pins needs about 310 ps and an ``fft_`` flop about 190 ps to its pin. That is more than the 531 and 491 ps that the top's budgets leave.
     - serious
     - The lane's port buffers now stand beside their pins, which took the pin load from 23 to 2.5 fF, and the lane takes 630 ps of input delay, leaving the top 250 ps of wire. The carrier check then missed by 27 ps with five levels behind ``rx_carrier``, so it now holds the last accepted carrier one-hot and each address counter's enable is one gate from the pins.
     - Runs lane-route-3 and lane-signoff-3 (-27 ps on ``rx_carrier``), lane-route-4 after the change, and sign-off timing of the top.
   * - The lane's outline follows its synthesized area, so the RTL of fac9b73 shrank it by one site column and one row (137.592 x 85.59 um against 137.862 x 85.86) and moved its pins. The top of top-route-2 was built on the earlier lane's view, so its wires miss the final lane's pins.
     - serious
     - The lane's outline is a constant of its floorplan (137.862 x 85.86 um), and its pins are placed from a generated placement file, written from lane-route-3, so a lane rebuild keeps the top's layout valid.
     - Runs lane-route-3 and top-route-3, built in that order; lane-route-4 with the kept pins, and the top's sign-off (macros, lvs) of top-route-4 against it.
   * - Cells that the top's hook scripts add after the floorplan (channel repeaters, lane clock drivers and pads) get no supply connection, because nothing runs global_connect after them.
     - serious
     - The hooks that add cells (the channel repeaters and the tree stage's drivers and pads) run global_connect after their edits.
     - Top sign-off of top-route-2 (grid): 1,728 supply pins on no net. Top sign-off of top-route-3 (grid).
   * - Default global routing takes nets that cross lanes near a lane's edge along the die margin on M2, at about 150 ps a crossing instead of 66 on M6.
     - serious
     - The top routes the worst tenth of its nets by resistance.
     - Run top-route-2: WNS before repair from -326 to -181 ps, the worst ``rx_`` wire from 457 to 240 ps.
   * - The lane and register branches of ``clk_core`` are matched at the clock tree stage with placement parasitics. With global-route parasitics the lanes' pins came about 100 ps earlier and the register branch, from which the port budgets count, up to 95 ps later, so the ``rx_`` paths lose that skew.
     - serious
     - After the global route's design repair, each register branch loses or gains pads until its mean meets the lanes' registers again with the global routes' parasitics.
     - Run top-route-2: -129 ps on ``rx_`` paths after the global-route repair. Runs top-grt-3 and top-route-3: the branches before and after the match.
   * - The tree builder's last buffers on the lane branches reach two lanes over one long wire, so the far lanes' clock pins see about 230 ps of slew at SS and the lanes' internal latency grows with it.
     - moderate
     - A BUFx6f in the channel beside each lane clock pin, added after the tree, and the early pins of each clock padded to the latest. A driver placed before the tree moved the lane pins 70 ps later and was dropped (run top-cts-2).
     - Run top-place-2: 8 to 31 ps at the lane pins and a spread of 10 ps. Sign-off clock-pin slew of the routed top is still to come.
   * - Two edge peaks in a row (the second from a capture already in flight) each stepped the estimate by L/2, so the estimate overshot to -16 and the loop cycled with windows up to 8 samples early or 9 late.
     - serious
     - An edge peak is an ordinary measurement, and its error is taken against the loop's current estimate, so the second edge peak moves the estimate by the loop's gain alone.
     - ``tracking``: starts of -10, -4.5, +4.0 and +10 against the model. The model's own test of starts at -10 and +10, which close in at every symbol and settle.
   * - With 8 lags the peak of one symbol moves by a lag or two, so noise put a few percent of the peaks on lag 0 or lag 7 while the start lay well inside the window. The edge step took each for a start beyond the window, and the updates after the jump pulled ``nu`` away. At a fixed start the estimate strayed 3 to 4 samples with ``OFFSET`` between -0.33 and +0.05 sample per symbol, and drifts of 0.0625 and 0.25 sample per symbol were not followed.
     - serious
     - An edge peak is a measurement at its own lag with delta = 0 and gets the normal update, so the edge noise averages out, and a start beyond the window is approached at the loop's rate. The search size is unchanged. The loop follows drifts up to its clamp but settles slowly on a late-moving start near it, and the plan gives the range.
     - ``tracking``: fixed starts from -2 to +2 and drifts up to a quarter sample per symbol, against the true start. The model's own tests of Gaussian symbols at fixed starts and at drifts up to the clamp.
   * - Shadow values taken at the old window start were too late, because the delayed stream's window start (544) is the first FFT sample, so a correction to an earlier start lost samples that were already discarded.
     - serious
     - The shadow is applied at output 144 of each symbol, which is after the update deadline and the previous window and before any new start with its filter history.
     - ``settle`` and ``workload``: every window has exactly 4,096 samples at the tracked start.
   * - A constant sampling-clock offset walks the timing out of the 512-sample realignment window in about 50 ms.
     - serious
     - Not fixed in the block. The timing range is stated as plus or minus 224, the loop clamps there and sets ``LIMIT_STATUS``, and the radio unit's software moves the deframer's reference. Automatic re-centring needs the deframer's reference to move with it, and is still open.
     - ``realign_edges``: the clamp at both limits and ``LIMIT_STATUS``.
   * - The port budgets had no clock reference, so with about 500 ps of insertion the ``fft_`` outputs were due before their flop was clocked, and the ``rx_`` inputs needed 500 ps of hold.
     - serious
     - The budgets count from the mean clock arrival at the port registers, and the neighbours' registers must be clocked within 30 ps of that arrival, as an integration requirement handed to the clock owner with the insertion-delay report.
     - Sign-off timing (port budgets from the mean arrival) and the insertion-delay report.
   * - A timing write that moves ``T`` earlier by more than about 284 samples between two captures (legal inside plus or minus 224, for example +145 and then -140) closes the next capture before the earlier capture's record has gone out. The record then carries the next capture's timing, and from a step of -288 the next capture closes inside the earlier tail, which restarts, so the record is lost. A case of +140 and then -140 passes.
     - moderate
     - A closed capture is handed to the tail 512 samples after it closes. At the largest step (-448) the earlier tail ends 160 samples after the close, so its record goes out with its own timing before the handover. An unexpected ``rx_sop`` in those 512 samples does not abandon the closed capture.
     - ``realign_edges``: after the clamps, steps from +200 to -448 between two latches on every carrier, and each capture updates the loop. On the carrier with the -448 step an extra ``rx_sop`` comes about 230 samples after the close, and the capture's record still goes out.
   * - In mode shift the bus registers and the quarter registers that take their data are both on ``scan_clk``, through branches about 450 ps apart, so their functional paths miss hold by up to 421 ps at SS, while in mode func they are an asynchronous crossing without a hold check.
     - serious
     - The top's hold repair runs in mode shift too, at both corners in one session, since that mode has no divided clock.
     - Runs top-grt-3 (-433 to +21.6 ps with 344 buffers) and top-route-3, and the top's sign-off hold in mode shift.
   * - The divider's phase flag stays on the trunk, about 600 ps before the padded quarter branch, so the hold repair in mode func put 1.3 ns of delay cells between it and the quarter reset register, and in mode shift that path then misses its 941 ps bound by 449 ps.
     - serious
     - The divider keeps an ordinary copy of its counter, which gives the clock flops their next state and the phase flag its value, so the flag no longer reads a clock net and is clocked and padded with the other root registers. Only the two clock flops stay at the end of the trunk.
     - Top sign-off of top-route-3 (slack, mode shift) and top-signoff-4, where mode shift setup passes at +31.9 ps. The top's clock-tree script of top-route-4 reads -11 to +95 ps between ``clk_core`` and ``clk_half`` at the crossing flops, where it had read up to 652 ps.
   * - Every bench run on the top's synthesized and final netlists fails: bus accesses to the datapath registers are never answered, while the RTL bench passes and the netlists are equivalent to the RTL with ``scan_en`` and ``test_mode`` at 0.
     - serious
     - Found by probing the synthesized netlist: its divider counter was an ordinary flop, so the divided clocks rose one simulation step after ``clk_core`` and caught ``aligned_next`` already cleared, and the half and quarter resets never released. A blocking model of the counter flops alone moved the fault, because the phase flag's cone then saw the counter's new value. The counter is now two named DFFHQNx3 cells with a simulation model that updates in the clock's own step, and their next state and the phase flag come from the ordinary copy, so nothing reads a value that changes in that step. A hand-edited copy of the synthesized netlist built that way passed the workload, minimum-reset, bus-reset and configuration-change runs.
     - Top sign-off of top-route-3 (gatesim, power and IR drop), and top-signoff-4: 24 of 24 gate-level runs pass and the workload gives 379.8 mW. The lane's own bench (lane-signoff-4) needs the same model, since it runs inside the top's RTL.
   * - The placer drives the lane's scan enable to 111 ``SE`` pins of the correlator from one BUFx24. Routed, the far pins see up to 473 ps of slew at FF and the setup check at SS misses by 67 ps. A slew margin of 20% in the repair did not help, because no fanout limit made it split the net.
     - serious
     - The lane's SDC sets a maximum fanout of 32 in both modes. A trial build to global route held every net to 32 loads, and the lane has not been routed with it.
     - Runs lane-route-3 and lane-signoff-3 (slack and electrical).
   * - The top's own logic holds 5,611 scan flops, so its four chains carry 1,403 each, and the lane's 8,242 flops give 1,031 in each of its eight chains, against 1,000.
     - moderate
     - Not fixed. More chains need more scan ports than the 68 of the interface, which is a change of the architecture.
     - The scan stitch report of each level (runs of the lane and the top).
   * - The top's port buffers of the west and east ports stood in the row nearest the port, which lies in the channel beyond the lane row, so an ``rx_`` net ran about 85 um along the die edge to its buffer and back (165 ps at SS), and an ``fft_`` net's last span came back on M2 (129 ps of wire and 389 ps of slew).
     - serious
     - An inner lane's port buffer stands in the channel nearest the port, level with the lane pin, in place of that channel's repeater. In top-route-4 the outer lanes' ports drove their pins straight, which sign-off's port buffer check failed on 73 ports, so their buffers stay in the nearest row again (flow after top-route-4, not yet rebuilt).
     - Run top-route-3 (-90.6 ps on ``rx_``, -124 ps on ``fft_``), and top-signoff-4: -94.2 ps on ``rx_`` into inner lanes (24 endpoints) and -92.7 ps on ``fft_`` (8 endpoints, 55 before), on views of the previous lane.
   * - Routed, a bank clock leaf (one BUFx8 for four bank clock pins over 107 um) came out 35 ps slower than placed, and the controllers' flops 8 ps faster, so bank write data that had 26 ps of hold after the tree missed by 28 ps at FF.
     - serious
     - The hold repair in mode func gives the bank clock pins 40 ps more hold uncertainty than the rest.
     - Run top-route-3 (-28.3 ps at FF on 297 endpoints), and top-signoff-4, where 14 bank data inputs still miss at FF by up to 15.6 ps (297 before) and the worst FF hold, -23.7 ps, is on bank controller scan paths.
   * - The setup repair after global routing times the scan paths at the ``clk_core`` period with ``scan_en`` free, and it resized the mode shift delay cells on ``scan_in`` paths from 206 to 32 ps, which left those paths 119 ps short of hold in mode shift at SS.
     - serious
     - The delay cells that the mode shift hold repair adds are kept from later repair (dont_touch). That left out the cells of the func repair, and on ``scan_in[65]`` the setup repair after global routing turned the func repair's HB4xp67 (206 ps) into a BUFx2 (31 ps). After the mode shift repair, the single-load buffer chains from every input port are now kept with their nets. The kept cells are tied to the supplies first, since global_connect skips a kept cell.
     - Run top-route-3 (-118.8 ps on ``scan_in[65]``), top-signoff-4 (-110.8 ps on the same path, traced on the database of its hold step, where the path had +93.7 ps), and top-signoff-5.
   * - The lanes' registers see the clock 100 to 130 ps after the top's reference arrival (lane 4 at SS and FF in top-route-3), so every ``rx_`` input needs hold delay at both levels (40 ps at FF inside the lane and 23 ps at the top on lane 4), which costs the ``rx_`` setup budget about 125 ps at SS, while the ``fft_`` outputs leave about 100 ps late.
     - moderate
     - Not fixed. The register branches are padded to the mean of the lanes' pin arrivals plus the lanes' internal latency from their views, while the reference for the ``rx_`` and ``fft_`` budgets is the mean over the top's own ``clk_core`` port registers, which are two registers of the reset sequencer (739 ps at SS in top-signoff-4).
     - Run top-route-3, measured on the sign-off parasitics (lane 4 flops at 955 ps against a reference of 859 ps at SS, 594 against 463 ps at FF).
   * - One INVx11 in the bus registers drives each ``cfg_`` bit to all eight lanes over one net (174 fF on ``cfg_rho[12]``, no repeater), so the bit reaches lane 7 at 1.2 ns of slew. Read flat, the path into lane 7's ``control/rho`` misses setup by 278 ps at SS, because the lane's input hold cell takes 462 ps at that slew, while sign-off's timing through the lane's view passes it with 113 ps to spare.
     - serious
     - The lane's views are written without port drivers, so their arcs are single values at zero input slew, and they set no slew limit on the lane pins. The top's SDC set none either, and 78 lane pins were over 320 ps at SS with nothing to report them. Both top SDCs now set the kit's 320 ps limit on the whole design, so the repair buffers these nets and sign-off checks the lane pins. Still open: a view at zero slew is optimistic up to that limit (a view written at 320 ps gave this pin +33.8 ps against -68.2 ps), and the 5% derates of the lane's own path (35.8 ps here) are not in the view.
     - Top ratio-path script (top-scripts-3, top-scripts-4), traced on the layout of top-route-4 by reading the same path flat, through the view and in the lane alone. Top-signoff-5 and the top's scripts on top-route-5, the first build with the limit.
   * - Read flat, the ``clk_core`` to ``clk_half`` paths inside every lane miss hold by 18 to 51 ps at FF and 21 to 60 ps at SS (lane 3's ``picker/metric_energy[20]`` at -47.5 ps at FF, +13.2 ps in the lane alone). At the lanes' pins the top delivers ``clk_half`` up to 25 ps (FF) and 41 ps (SS) after ``clk_core``, and the 240 to 300 ps of unshared tree from the two clock muxes to the pins carries the 5% derates on top of that, while the lane was closed with both clocks ideal at its ports. A lane's view has no register-to-register paths, so the top's sign-off cannot see these.
     - serious
     - The top's tree pads all sixteen lane clock pins to the latest of them, so each lane's ``clk_half`` pin meets its ``clk_core`` pin (top-route-6), and the lane's constraints carry the top's share, 70 ps on setup and 45 ps on hold between the two clocks (plan, Insertion delay and skew). The lane passes its sign-off with it (lane-signoff-5). Still open: the flat reading on a top built on that lane. In top-route-7 the lane pins ended 31 ps apart after three padding passes, and the flow now runs up to six.
     - Top ratio-path script (top-scripts-4: -59.8 ps at SS, -50.6 ps at FF), traced on the layout of top-route-4 against the lane alone, top-scripts-6 (-29.5 ps at SS, -31.5 ps at FF with the lane pins matched), and lane-signoff-5 (+10.0 ps at FF with the share).
   * - The nets that cross lanes run side by side over the lanes on M6 at minimum spacing, and coupling to their two neighbours is 85% of a crossing's capacitance (31.6 of 36.6 fF on the ``rx_sop`` net into lane 3), so each crossing takes about 140 ps at SS.
     - moderate
     - Not fixed. A spacing rule of 0.096 um on M6 and M7 was tried twice at global routing. On the port nets too, the 108 ``rx_`` port nets over each row's west lane outgrew the 17 um band of the lanes' ``rx_`` pins. On the repeater nets alone, one M6 gcell at the north-west corner kept an overflow of 1, on which the flow's incremental route stops. A third trial gave twice the minimum spacing (0.064 um) to the 864 nets between port buffers and repeaters. The router then counted 202 against a capacity of 3 in 1,966 gcells over the lanes and along the west margin, and it was stopped after 24 of its 30 extra iterations. The crossings keep the default rule, and what is left of their miss is carried by the clock tree's derates (plan, Lane port budgets). Even at the default rule the 108 ``rx_`` crossings of a lane row do not fit on M6 within the 17 um of the lanes' pins: in top-route-10 the router took some of them, and some ``fft_`` crossings, beside the lanes onto M2 or M4 at 60 to 107 ps of wire a stage, and taking those layers away there moved the detours to other nets (top-grt-11). The crossings must spread over the lane's height.
     - Run top-route-5 (both trials at global routing), top-signoff-6, where the inputs at the far end of a crossing see up to 428 ps of slew at SS (22 of the 81 slew misses), and top-route-8 (third trial, first global route).
   * - The outer lanes' west and east ports have no free row beside them: the lanes stand 2 um from the die edges, and their 1 um halo leaves rows 0.5 um wide there, so the port buffer and the func repair's hold cell of each port line up along the north and south edge rows, 10 to 81 um from the port (99.8 um of cell path on average over the 72 ``rx_`` ports of lanes 0 and 4), and the kept port chains then miss setup by up to 300 ps.
     - serious
     - The input port nets stay kept, and the net into each lane pin is open to hold repair, so the delay stands in the channel beside the lane instead of at the port end of the long net. Rows and rails beside the outer lanes' west and east edges run to two sites from the lane, and every ``rx_`` and ``fft_`` port has a kept BUFx6f in them, two to a row, with a repeater in each channel that its net crosses. In top-route-4 the outer ports drove their lanes straight, which passed timing but failed sign-off's port buffer check on 73 ports.
     - Run top-route-5 (-299.8 ps on ``rx_data[0]`` into lane 4 at global route, 139 endpoints), top-signoff-5 (-144.7 ps into lane 5, -221.3 ps into lane 4), top-grt-6 (79 endpoints, TNS halved, lane 4 unchanged), top-route-6 (279 of 288 ``rx_`` port buffers within 5 um of their ports) and top-signoff-6 (``rx_`` within 57.8 ps, the worst setup now on ``scan_in`` at -67.0 ps). Top-signoff-7: -146.7 ps on ``rx_`` into lane 4, where the func repair put two HB4xp67 on each net. Top-route-8 chose the pins' hold delay itself, and the cells, legalized along the margin rows up to 22 um from their pins, still read -84.6 ps at global route. Top-route-9 did the same and read -133.6 ps into lane 0. Top-route-10 moves lane 0's and lane 4's own ports onto the free 36 um of edge beside the crossing ports and puts the delay between each port and its port buffer, in rows of the net's own: the outer lanes' worst ``rx_`` pin reads +23.7 ps at global route.
   * - The scan revision excludes only the synchronizers' first stages, so the second stages of the divider's synchronizers, clocked from the ``clk_core`` trunk above the muxes, would sit in a chain that ``scan_clk`` never reaches, and would shift with ``clk_core`` or not at all.
     - serious
     - No fault in the build: the divider and its synchronizers stay off the chains, and the reset synchronizers are asynchronous-reset flops without a scan twin. The chain report of top-route-6 has no scan flop whose clock root is the trunk (83 on the bus mux, 2 on the core mux, 2,681 on the half mux, 2,853 on the quarter mux). The plan now says so.
     - Chain report of top-route-6; the scan shift simulation through every chain of the next build.
   * - Launch-off-capture at speed cannot be delivered with the block's two modes: with ``test_mode`` low the free-running ``clk_core`` gives 10 or 11 edges in a 10 ns tester cycle, and the divided clocks restart only after the ``clk_core`` synchronizer, so the number of capture edges in each domain varies by pattern.
     - serious
     - The block has no at-speed capture. A capture pulse is a ``scan_clk`` edge with ``test_mode`` high and ``scan_en`` low, and mode shift times the functional paths for it, since the scan flops' D checks do not depend on the enable. Mode func is functional operation and holds ``scan_en`` and ``scan_in`` low. Because mode func's SDC is also the flow's, the flow then left ``scan_en`` and the lane chains' ``scan_in`` ports without buffers (5,707 scan enable pins at 91.6 ns of slew in top-signoff-7). The flow now buffers those ports ahead of placement and lifts the case analysis on ``scan_en`` for the resizer, not yet built. Mode shift now leaves ``scan_en`` free, so the enable's own change between shift and capture is timed (next row).
     - Plan and interface specification (Scan), and both levels' sign-off in mode shift.
   * - Mode shift held ``scan_en`` at 1. An ASAP7 clock gate whose SE is held at 1 passes no rising edge in the timer, so 34,236 of the top's 71,668 register clock pins and 3,718 of the lane's 8,242 had no clock in that mode, and their scan hops and capture paths were neither repaired nor signed off in mode shift. The capture paths into the loop had missed hold there by 57.4 and 30.8 ps before.
     - serious
     - Mode shift leaves ``scan_en`` free at both levels and times it as a port against ``scan_clk``, so every flop's shift and capture paths and every gated register are timed, repaired by the top's mode shift hold repair and signed off.
     - The mode clocks check on both levels' netlists in CI (under the earlier constraints 3,718 of the lane's register clock pins and 34,232 of the top's synthesized netlist took no rising edge, none now), and both levels' sign-off in mode shift.
