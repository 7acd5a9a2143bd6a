# Symbol aligner

An eight-lane uplink OFDM symbol aligner with FFT-window timing tracking, for
the receive path between a JESD204C deframer and the FFTs of an FR2 radio
unit. Each lane carries two interleaved 400 MHz carriers of 16-bit I/Q at
983.04 Msps. The block finds every symbol start by cyclic-prefix correlation,
tracks timing and sampling-clock offset per carrier with a second-order loop,
resamples with a cubic Farrow filter and hands each FFT an aligned 4,096-sample
window. It is built on ASAP7 for 1.0625 GHz at SS (0.63 V, 100 C) as a top
level `symbol_aligner` with eight hardened `aligner_lane` partitions and 32
SRAM banks.

![Routed top by unit: lanes and banks outlined, cells coloured by unit, M6 and M7 faint (run top-route-13 after its ECOs top-eco-8 and top-eco-9, the layout of top-signoff-17)](runs/layout_top.png)

Both levels are laid out on the current RTL and constraints. The lane is
signed off: its whole sign-off run lane-signoff-7 (commit 8a6c18b) ends
`SIGNOFF PASS`, and lane-signoff-8 repeats it at 685e5e0 with the same
figures. The top is signed off as well: its whole sign-off run top-signoff-17, on
top-route-13 after two post-route ECO rounds (top-eco-8 and top-eco-9,
commit 9409a1d), ends `SIGNOFF PASS` with setup +1.2 ps at SS and hold
+8.7 ps at FF. The clock insertion delay and the divided clocks'
skew miss their targets in the project's own reports, which were last run on
the earlier layout top-route-12 (top-scripts-14). Figures are at SS
(0.63 V, 100 C) unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS | 1.0625 GHz (941 ps) | lane +7.3 ps; top +1.2 ps (inside the loop), outputs +29.7 ps, mode shift +36.9 ps | lane-signoff-7, top-signoff-17 |
| Hold, FF | 0 ps | lane +11.8 ps in both modes; top +8.7 ps in both modes, and every other corner passes | lane-signoff-7, top-signoff-17 |
| Throughput | 1 sample per lane per clk_core cycle | 1.000000 | top-signoff-17 (bench `workload`) |
| Setup / hold uncertainty | 30, 55, 110, 120 ps / 10 ps | in the SDC of both levels, passed by sign-off's sdc check; the lane adds 70 / 45 ps between its two clocks | lane-signoff-7, top-signoff-17 |
| Insertion delay from the corner pin | 595 ps core, 714 ps divided | 834.0 ps (clk_core), 912.3 ps (clk_half), 925.9 ps (clk_quarter), flat on top-route-12; the lane's port registers see clk_core 180.3 ps after the lane pin | top-scripts-14, lane-signoff-7 |
| Skew | 100 ps in a domain, 100 ps core to divided | lane 38 ps in clk_core, -3 to +37 ps at crossing flops; top flat 62.5 ps in clk_core, 206.7 ps in clk_half, 142.5 ps in clk_quarter, -15.8 to +74.0 ps at crossing flops, on top-route-12 | lane-scripts-5, top-scripts-14 |
| Clock slew at TT | 60 ps | lane 39.8 ps; top 51.1 ps | lane-signoff-7, top-signoff-17 |
| Lane starting utilization | 58% | 58.1% (fixed outline 137.862 x 85.86 um) | lane-route-5 |
| Outline | top 174,904 um2, lane 11,837 um2 | top 591.448 x 295.72 um (174,903 um2), lane 137.862 x 85.86 um (11,836.8 um2) | lane-signoff-7, top-signoff-17 |
| Top plain channels | at most 12 um | 12.0 um, slot gaps 9.6 um | top-cts-1 (floorplan) |
| SLVT share | at most 25% of cells | lane 1.3% of 66,001 cells; top 14.6% of its own 51,826 cells | lane-route-6, top-eco-9 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.43% (VDD), 0.30% (VSS); top 1.02% (VDD), 1.13% (VSS) | lane-signoff-7, top-signoff-17 |
| Power | no limit | lane 22.94 mW, top 374.3 mW in the workload | lane-signoff-7, top-signoff-17 |
| Scan chains | at most 1,000 flops | lane 915 to 916 in nine chains, top's own 936 to 937 in six, all 78 shifted on the final netlist | lane-route-5, top-scripts-14 |
| Lane cells (estimate) | about 27,000 | 55,156 at synthesis, 66,001 placed without fill and taps | lane-signoff-7, lane-route-6 |
| Top's own cells (estimate) | about 17,000 | 51,826 placed without fill and taps | top-eco-9 |
| SRAM banks | 32 | 32 | |

The lane is about twice the plan's estimate, so the die that its outline
gives is 591.448 x 295.72 um (2:1). The outline was derived from the
synthesized area at 58% and is now a constant of the lane's floorplan. The
wider lanes lengthen the top's nets between the west and east edges and the
lanes, and an `rx_` or `fft_` path does not fit beside the lane's own port
logic in the budgets that the specification gives (plan, Lane port budgets).
Open items stand in `signoff/pending` and in the review table.

## Status

The RTL was frozen at commit b14708d, and five changes came since:

| Change | Commit | Reason |
|---|---|---|
| Scan interface: nine chains a lane, six at the top, 78 scan ports | 17582d0 | the chain report showed 1,031 flops in a lane chain and 1,405 in a top chain against 1,000 |
| Loop edge rule: a peak on the first or last lag is an ordinary measurement at its own lag | 70ffaa0 | the step that the loop took on such a peak made a fixed start stray by 3 to 4 samples and lost a drift (design review) |
| Bus slave takes the master's first transfer after a bus reset | fe6f689 | the slave held its state idle for two clk_ahb edges after `ahb_hresetn` rose and relied on `ahb_hreadyout` low, which an AHB-Lite bus does not wait on |
| A bus reset no longer moves a cut datapath access to another register | 459acf3 | transfers during the bus reset overwrote the pending address and direction |
| Mode shift leaves `scan_en` free at both levels | 10c839d (constraints) | with `scan_en` held at 1 the timer passed no edge through the clock gates, and 34,236 of the top's register clock pins had no clock in mode shift |

The loop and bus slave changes came with bench tests that failed before
them (the run `tracking` and the bus reset runs), and CI's mode clocks check
fails if any register clock pin takes no rising edge in either mode. The
RTL of both levels passes its twelve bench runs against the reference model
with full line and branch coverage, and the gate-level runs pass on both
levels' final netlists (lane-signoff-7, top-signoff-17).

At the reset gains, a carrier whose start lies anywhere in the search window
and drifts by up to a quarter sample per symbol is tracked within two samples
from symbol 35 on (interface specification, Tracking loop). In the reference
model about one window in 100,000 lies further off after that, none beyond
2.5 samples (model-settling-1, and model-settling-2 on other seeds). The
model's tests check starts of -4, +2.94 and +3 against it, and the bench
holds its own cases to symbol 20.

The lane was laid out again on the current RTL and constraints
(lane-route-6, with the fourth insertion-delay attempt's tree and a routing
ECO of two nets). It passes every check: setup +7.3 ps at SS, hold +11.8 ps
at FF in both modes, clock slew 39.8 ps at TT, IR drop 0.43%, 22.94 mW in
the workload, 28 of 30 and 17 of 20 mutants. Mode shift now times the gated
registers' scan hops and capture paths and repairs their hold. The lane's
views in the hand-off come from that run's extraction.

The top was laid out again from synthesis on the same RTL and constraints
(top-route-13). Its global route stage had stopped three times inside
OpenROAD (a heap underflow in an incremental route, then segmentation faults
in the legalizer's callback into the router and in a second full route of
the same session), so the repairs after the first global route now read
placement estimates and the detailed route session routes the top globally
once more (commit 685e5e0). The post-route ECO (`make top-eco`) moves far
clock leaf drivers to their registers, repairs slew at SS against the
extraction to 20% under the limit, repairs hold in mode func at FF and in
mode shift at SS and FF, then routes the touched nets. Its first round
(top-eco-8) left sign-off four small misses (top-signoff-16): five crossing
nets that the router took 120 to 150 um along M2 (up to 454 ps of slew),
four `rx_` port paths short by up to 5.7 ps, 13 loop register clock pins at
up to 77.9 ps of slew at TT, and crossing entries that named mode func alone.
The entries now cover mode shift, and a second ECO round (`make top-eco-2`,
top-eco-9) splits kept nets over the slew limit with a copy of their driver,
moves the two far leaf drivers with their dummy loads and puts the cells of
the failing port paths on SLVT. The top's whole sign-off run on the result, top-signoff-17, passes every
check: setup +1.2 ps at SS, hold +8.7 ps at FF, worst slew 317.2 ps, clock
slew 51.1 ps at TT, LVS, DRC, IR drop, the gate-level runs, equivalence and
the mutants. The swap had been meant for every path within 10 ps of setup,
and a unit error limited it to the failing paths, which commit 779a552
mends, so a rebuild from that commit on also swaps the paths within 10 ps,
such as `rx_data[146]` into lane 4 (+5.7 ps in top-signoff-16).

The project's own scripts (`make signoff-scripts`) give the ratio groups of
the three synchronous clocks at SS and FF, the insertion-delay report for the
clock owner, the four-state divider simulation of the whole top on its RTL
and final netlist, flat timing with every lane copy's own parasitics, the
scan shift through every chain, the floorplan, pin and chain check of the
routed top, and the comparison of the top's hand-off views with the flat
reading. They last ran on top-route-12 (top-scripts-14): all 36 ratio groups
pass at SS and FF, the scan shift passes through all 78 chains, and the clock
insertion delay is 834.0 ps for `clk_core`, 912.3 ps for `clk_half` and
925.9 ps for `clk_quarter` against 595 and 714 ps. The fourth attempt on the
insertion delay budgets every level (plan, Latency budget by level). Its lane
part is built, and the top part (SLVT trunk drivers, one driver per lane
pair, top registers tapped instead of padded) is not. `make signoff` runs
the whole sequence, and `make handoff` collects the views with a manifest.

Mutant survivors: the lane's five are equivalent or not observable at the
ports (lane-mutants-1), and none has a test. Of the top's eight, survivor 1
(lane 2's resampler, bit 2 of the second Horner product's sum row) is proved
equivalent with Yosys (top-mutants-3), and the other seven are the ones that
top-mutants-1 worked through. The bench's FFT port monitor ends a
carrier's window 32 `clk_core` cycles after a CONTROL write clears its
enable bit, and any sample after that without `fft_sop` fails. A framer fault that
keeps its output count through an enable change therefore fails
`config_change` (top-mutants-4). A fault that delays the cut by fewer than
about 28 cycles would still pass. The bench's runs take 43 to 55 s in all,
over the 40 s above which sign-off notes that gatesim and mutants become
slow.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design plan: data flow, sizes, clocking, resets, floorplan, power, scan |
| `doc/interface.rst` | interface specification: ports, registers, timing search and loop arithmetic, reset outcomes |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` signs a level off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and
pytest.

## Test command

```
make ci
```

This is what `.ci/run` calls on a clean checkout. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels side by side, the model
tests, the lane-alone throughput test, the four-state divider and reset
simulations, the lane's flow through global placement with `signoff run
--early` on it, `signoff run --early` on the top's synthesized netlist, and the
floorplan and scan check on the placed lane, and the mode clocks check, which
fails if any register clock pin of either level's synthesized netlist takes
no rising edge in mode func or mode shift.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL (`common/`, `lane/`, `top/`) |
| `sim/` | simulation models of the bank macro and of the kit cells that the RTL instantiates |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model |
| `tests/` | own checks and generated cases (`tests/cases/`, with its generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts by level |
| `signoff/` | sign-off configuration, locked limits and the pending list |
