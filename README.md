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

![Routed top, metals M2 to M7 (run top-route-3)](runs/layout_top.png)

The design is **not signed off**. Both levels are routed to GDS with no
detailed-route violations, the top on the views of the lane whose GDS it
merges, and both have had a whole sign-off run (lane-signoff-3,
top-signoff-3). The lane fails setup and the slew limit on one scan enable
net and misses its `rx_` budget by 27 ps. The top misses setup on the
deframer and FFT ports, hold at FF into the banks, its clock insertion
targets, and its gate-level simulation. Figures are at SS (0.63 V, 100 C)
unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS | 1.0625 GHz (941 ps) | lane -67.0 ps (scan enable into `SE` pins), -27.1 ps on `rx_`; top -90.6 ps on `rx_` and -124 ps on `fft_` outputs | lane-signoff-3, top-signoff-3 |
| Hold, FF | 0 ps | lane +11.6 ps; top -28.3 ps (bank write data), shift -72 ps (`scan_in` into the chains) | lane-signoff-3, top-signoff-3 |
| Throughput | 1 sample per lane per clk_core cycle | 1.000000 | lane-signoff-3 (bench `workload`) |
| Setup / hold uncertainty | 30, 55, 110, 120 ps / 10 ps | in the SDC of both levels, passed by sign-off's sdc check | lane-signoff-3, top-signoff-3 |
| Insertion delay from the corner pin | 595 ps core, 714 ps divided | about 870 ps (clk_core) and 900 ps (divided clocks) at the registers, at global route | top-route-3 |
| Skew | 100 ps in a domain, 100 ps core to divided | lane 44 ps in clk_core, -21 to +27 ps at crossing flops; top port registers up to 153 ps from their clock's mean | lane-scripts-3, top-signoff-3 |
| Lane starting utilization | 58% | 57.8% (fixed outline 137.862 x 85.86 um) | lane-route-3 |
| Top plain channels | at most 12 um | 12.0 um, slot gaps 9.6 um | top-cts-1 (floorplan) |
| SLVT share | at most 25% of cells | lane 0.9% at the clock tree stage; top 21.3% at placement | lane-route-3, top-route-2 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.21% VDD, 0.23% VSS at sign-off; top not measured by sign-off, 2.73% and 2.95% in the flow's own analysis | lane-signoff-3, top-route-3 |
| Scan chains | at most 1,000 flops | lane 1,030 to 1,031, top's own 1,404 to 1,405 | lane-route-3, top-route-3 |
| Lane cells (estimate) | about 27,000 | 55,411 at synthesis, 65,759 at the clock tree stage | lane-route-3 |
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

The RTL of both levels passes its twelve bench runs against the reference
model with full line and branch coverage. The lane's sign-off run caught 28
of 30 mutants and 17 of 20 control mutants, and the five survivors are argued
equivalent or not observable at the ports (lane-mutants-1). The RTL was not
changed in the last build of both levels (commit 43a2aba), and it is not
frozen: the scan chain lengths and the top's gate-level failure may still
call for RTL changes.

The lane (lane-route-3, lane-signoff-3) has a fixed outline and its port
buffers beside its pins. Its sign-off passes 24 checks, among them DRC, LVS,
equivalence, all gate-level runs, IR drop (0.23%) and port skew. It fails
setup by 67 ps and the slew limit (473 ps at FF) on the scan enable net into
111 `SE` pins, which one buffer drives because nothing limits fanout, and
misses its `rx_` budget of 630 ps by 27 ps in the carrier check.. The lane's SDC now
sets a maximum fanout of 32, which a trial build took to global route only.

The top (top-route-3) was built on those views. Its hold is repaired in mode
shift as well as in func, and its register branches are matched to the
lanes again after global routing. Its sign-off run (top-signoff-3) passes
structure, crossings, equivalence, rtl, LVS, routing, parasitics, the power
grid and mutants, so the three build faults of top-route-2 are gone. It
fails setup on the `rx_` and `fft_` ports, hold at FF into the banks and in
mode shift, port skew, and slew on wide nets. Every gate-level run fails:
bus accesses to the datapath registers are never answered in simulation of
the synthesized and the final netlist, while the RTL bench and the
equivalence check pass, and the cause has not been found. Power and IR drop,
which run the workload on the final netlist, were therefore not measured.

The clock insertion targets are missed by about 280 ps (clk_core) and 190 ps
(divided clocks). The trunk, the branch to the lane pins and the lanes' own
trees each take about 240 ps, and the top's registers are padded to the
lanes' arrival by chains of buffers at their branch roots.

The project's own sign-off scripts (`tests/signoff/`, `make signoff-scripts`)
passed on the lane of lane-route-3 (lane-scripts-3). On the top of
top-route-3 the ratio-path, clock-tree and flat-timing scripts fail
(top-scripts-3), and the top's scan shift simulation did not finish in the
run. `make signoff` runs the whole sequence,
and `make handoff` collects the views.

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
floorplan and scan check on the placed lane.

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
