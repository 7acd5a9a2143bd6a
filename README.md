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

![Routed top by unit: lanes and banks outlined, cells coloured by unit, M6 and M7 faint (run top-route-12 after its ECO top-eco-6, the layout of top-signoff-14; the M6 bands of the crossings run across the lanes)](runs/layout_top.png)

The lane is signed off on its rebuilt layout (lane-route-5, nine scan
chains, the crossing share between its two clocks): its whole sign-off run
lane-signoff-5 ends `SIGNOFF PASS`. The top is **not signed off**. Its last
whole sign-off run is top-signoff-14, on top-route-12 after its post-route
ECO (top-eco-6, commit 17ac614), and it ends `SIGNOFF FAIL` on one pin: the
loop's input from lane 4's `metric_energy[31]` reaches 327.9 ps of slew at
SS against 320, behind a 250 um wire. Every other check passes, among them
every setup and hold check in both modes at every corner (setup +19.6 ps at
SS), the clock checks, LVS, DRC, IR drop, the gate-level runs and the
mutants. The ECO now buffers every net over 200 um as well (commit
56ab5c2). On its run on top-route-12 (top-eco-7), sign-off's slack,
electrical and clock checks alone pass (setup +11.6 ps at SS, hold +6.2 ps
at FF, no pin over the slew limit); its whole sign-off run had not ended
when this was written, so the top is not signed off. The clock insertion
delay and the divided clocks' skew miss their targets in the project's own
reports (top-scripts-14), and a fourth attempt on the insertion delay has
begun with the lane's tree (lane-cts-2). Figures are at SS (0.63 V, 100 C)
unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS | 1.0625 GHz (941 ps) | lane +0.3 ps; top +19.6 ps (`rx_valid[3]` into lane 3), outputs +37.5 ps, mode shift +27.6 ps | lane-signoff-5, top-signoff-14 |
| Hold, FF | 0 ps | lane +10.0 ps (func), +7.1 ps (shift); top +16.7 ps (func), +4.2 ps (shift), and every other corner passes | lane-signoff-5, top-signoff-14 |
| Throughput | 1 sample per lane per clk_core cycle | 1.000000 | lane-signoff-5 (bench `workload`) |
| Setup / hold uncertainty | 30, 55, 110, 120 ps / 10 ps | in the SDC of both levels, passed by sign-off's sdc check; the lane adds 70 / 45 ps between its two clocks | lane-signoff-5, top-signoff-14 |
| Insertion delay from the corner pin | 595 ps core, 714 ps divided | 834.0 ps (clk_core), 912.3 ps (clk_half), 925.9 ps (clk_quarter), flat on the routed top | top-scripts-14 |
| Skew | 100 ps in a domain, 100 ps core to divided | lane 38 ps in clk_core, -3 to +37 ps at crossing flops; top flat 62.6 ps in clk_core, 206.7 ps in clk_half, 142.5 ps in clk_quarter, -15.8 to +74.0 ps at crossing flops | lane-scripts-5, top-scripts-14 |
| Lane starting utilization | 58% | 58.1% (fixed outline 137.862 x 85.86 um) | lane-route-5 |
| Outline | top 174,904 um2, lane 11,837 um2 | top 591.448 x 295.72 um (174,903 um2), lane 137.862 x 85.86 um (11,836.8 um2) | lane-signoff-5, top-signoff-14 |
| Top plain channels | at most 12 um | 12.0 um, slot gaps 9.6 um | top-cts-1 (floorplan) |
| SLVT share | at most 25% of cells | lane 1.0%; top 17.5% of its own cells, routed | lane-route-5, top-route-6 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.25%; top 1.18% (VSS), 1.07% (VDD) | lane-signoff-5, top-signoff-14 |
| Power | no limit | lane 23.89 mW, top 381.7 mW in the workload | lane-signoff-5, top-signoff-14 |
| Scan chains | at most 1,000 flops | lane 915 to 916 in nine chains, top's own 936 to 937 in six, all 78 shifted on the final netlist | lane-route-5, top-scripts-14 |
| Lane cells (estimate) | about 27,000 | 55,155 at synthesis, 66,530 at sign-off | lane-signoff-5 |
| Top's own cells (estimate) | about 17,000 | 36,209 placed | top-route-2 |
| SRAM banks | 32 | 32 | |

The lane is about twice the plan's estimate, so the die that its outline
gives is 591.448 x 295.72 um (2:1). The outline was derived from the
synthesized area at 58% and is now a constant of the lane's floorplan. The
wider lanes lengthen the top's nets between the west and east edges and the
lanes, and an `rx_` or `fft_` path does not fit beside the lane's own port
logic in the budgets that the specification gives (plan, Lane port budgets).
Open items stand in `signoff/pending` and in the review table.

## Status

The RTL was frozen at commit b14708d. Two changes came since. The scan
interface (17582d0): the chain report showed 1,031 flops in a lane chain and
1,405 in a top chain against 1,000, so a lane has nine chains and the top six,
78 scan ports in all. The tracking loop's edge rule (70ffaa0): a peak on the
first or last lag is now an ordinary measurement at its own lag, because the
step that the loop took on it made a fixed start stray by 3 to 4 samples and
lost a drift (design review). This change is in the top's loop alone, and
the top's layout, netlists and the gate-level runs below predate it. The RTL
of both levels passes its twelve bench runs against the reference model with
full line and branch coverage (top-mutants-2 for both on the new loop),
and the gate-level runs passed on both netlists of both levels before the
loop change.

The lane (lane-route-5, lane-signoff-5) passes its whole sign-off run:
setup +0.3 ps at SS, hold +7.1 ps at FF in mode shift and +10.0 ps in mode
func, no slew over the limit, IR drop 0.25%, 23.89 mW in the workload, 28 of
30 and 17 of 20 mutants. Its constraints now carry 70 ps of setup and 45 ps
of hold uncertainty between `clk_core` and `clk_half`, the share of the
top's derates on the separate branches to its two clock pins (plan,
Insertion delay and skew), which read flat had cost the crossings inside
the lanes 72 ps at SS and 41 ps at FF (top-scripts-6). Its first whole run
failed only the record check, whose figures had moved with the new
constraints, and a later run under heavy load fell back to a different RTL
reading in the rtl check and failed it on 108 registers; the run that
signs the lane off was made with `patience = 2` (run record lane-signoff-5).

The lane's timing views are now tabulated over input slew and clock slew
with the lane's derates in them (plan, Lane timing views). The scalar views
had read the lane's pins up to 116 ps optimistic: on top-route-6, `rx_` into
lane 4 read -43.3 ps on them and -94.9 ps flat, and reads -93.7 ps on the new
views. The top's own views are made the same way, for chip integration.

The top's layout is top-route-12, built from synthesis with every top-side
fix so far (top-route-10's test port buffers, `scan_en` tree, `scan_clk`
padding and outer-lane ports, and the crossing bands). Each lane's 36
crossing nets have a band of the lane row's height, with their ports spread
evenly over it and their repeaters at the ports' height, so that the three
groups over a lane hold three bands and no crossing runs beside the lanes on
M2 or M4; the crossings' setup misses of top-signoff-11 (-47.8 ps on `rx_`,
-49.6 ps on `fft_`) became +19.6 and +37.5 ps (top-signoff-14). The post-route ECO
(`make top-eco`, a stage of `make signoff`) moves clock leaf drivers that
stand over 25 um from their registers to them, repairs slew at SS against
the extraction to 20% under the limit and buffers nets over 200 um, repairs
hold in mode func at FF keeping the setup-critical nets, and mode shift at
SS and FF, then routes the touched nets. Its runs on top-route-12
(top-eco-4 to top-eco-6) left one miss at a time for sign-off: the TT clock
slew of twelve loop registers behind a far leaf buffer (top-signoff-12),
then one rerouted lane output at 323.9 ps (top-signoff-13), then the
250 um lane output of top-signoff-14, which top-eco-7's long-wire buffering
clears.

The project's own reports on top-route-12 after top-eco-6 (top-scripts-14):
all 36 ratio groups of the three synchronous clocks pass at SS and FF (two
failed in top-scripts-10). The clock insertion delay is 834.0 ps for
`clk_core`, 912.3 ps for `clk_half` and 925.9 ps for `clk_quarter` against
595 and 714 ps, and the divided clocks' skew is 206.7 and 142.5 ps against
100. Along the clock path of top-route-12 the trunk to the clock mux takes
about 230 ps, the band distribution to the lane pins 230 to 255 ps, the
padding of the `clk_core` lane pins to the divided ones 70 to 95 ps, and
the lane's own tree up to 279 ps. The stock tree builder, a scripted trunk
(top-route-3's trial) and repeated branch wires (top-route-4) did not move
it. The fourth attempt budgets every level at once (plan, Latency budget by
level, 570 ps in all); its lane part, SLVT tree buffers, larger leaves and
larger clock gates, took the lane's mean `clk_core` arrival from 289 to
209 ps on placement parasitics (lane-cts-2), and the lane is being rebuilt
with it.

The project's own scripts (`make signoff-scripts`) give the ratio groups of
the three synchronous clocks at SS and FF, the insertion-delay report for the
clock owner, the four-state divider simulation of the whole top on its RTL
and final netlist, flat timing with every lane copy's own parasitics, the
scan shift through every chain, the floorplan, pin and chain check of the
routed top, and the comparison of the top's hand-off views with the flat
reading (top-views-1: within 2.9 ps on top-route-8's views). `make signoff`
runs the whole sequence, and `make handoff` collects the views with a
manifest.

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
