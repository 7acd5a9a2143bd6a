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

![Routed top, metals M2 to M7 (run top-route-6)](runs/layout_top.png)

The lane is signed off: its whole sign-off run on lane-route-4
(lane-signoff-4) ends `SIGNOFF PASS`. The top is **not signed off**. It is
routed to GDS on the signed-off lane's views (top-route-6) and has had a
whole sign-off run (top-signoff-6), in which LVS, DRC, the grid, IR drop,
the macro and routing checks, the gate-level runs and power pass, and setup
(within 72 ps), hold (within 31 ps), port skew, clock slew and slew still
fail, as listed below and in `signoff/pending`. Figures are at SS (0.63 V,
100 C) unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS | 1.0625 GHz (941 ps) | lane +3.1 ps; top -67.0 ps on `scan_in` into lane 4, -57.8 ps on `rx_` inputs and -71.7 ps on `fft_` outputs | lane-signoff-4, top-signoff-6 |
| Hold, FF | 0 ps | lane +10.1 ps (func), +6.6 ps (shift); top -20.3 ps (bank controller scan inputs, lanes 3 and 7), shift -30.8 ps (bus to loop registers) | lane-signoff-4, top-signoff-6 |
| Throughput | 1 sample per lane per clk_core cycle | 1.000000 | lane-signoff-4 (bench `workload`) |
| Setup / hold uncertainty | 30, 55, 110, 120 ps / 10 ps | in the SDC of both levels, passed by sign-off's sdc check | lane-signoff-4, top-signoff-6 |
| Insertion delay from the corner pin | 595 ps core, 714 ps divided | 856.0 ps (clk_core), 928.4 ps (clk_half), 963.6 ps (clk_quarter), flat on the routed top | top-scripts-6 |
| Skew | 100 ps in a domain, 100 ps core to divided | lane 59 ps in clk_core, +9 to +45 ps at crossing flops; top flat 93 ps in clk_core, 195 ps in clk_half, 157 ps in clk_quarter, -14 to +65 ps at crossing flops | lane-scripts-4, top-scripts-6 |
| Lane starting utilization | 58% | 57.7% (fixed outline 137.862 x 85.86 um) | lane-route-4 |
| Top plain channels | at most 12 um | 12.0 um, slot gaps 9.6 um | top-cts-1 (floorplan) |
| SLVT share | at most 25% of cells | lane 1.0%; top 17.5% of its own cells, routed | lane-route-4, top-route-6 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.26%; top 1.17% (8.2 mV) | lane-signoff-4, top-signoff-6 |
| Power | no limit | lane 23.75 mW, top 381.2 mW in the workload | lane-signoff-4, top-signoff-6 |
| Scan chains | at most 1,000 flops | lane 1,030 to 1,031, top's own 1,404 to 1,405 | lane-route-4, top-route-6 |
| Lane cells (estimate) | about 27,000 | 55,155 at synthesis, 66,169 placed | lane-signoff-4 |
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

The RTL is frozen at commit b14708d, the last commit that changed it. The
die that the lane's 58% starting utilization gives is 591.448 x 295.72 um.
Later RTL changes need a reason from a report, a review finding or a failing
test. The RTL of both levels passes its twelve bench runs against the
reference model with full line and branch coverage, and the gate-level runs
pass on both netlists of both levels.

The last RTL changes came from the sign-off runs. The lane's carrier check
now holds the last accepted carrier one-hot, one gate from the `rx_` pins,
where it had missed its budget by 27 ps. At the top, every gate-level run had
failed because the netlist's divider counter was an ordinary flop, so the
divided clocks rose one simulation step after `clk_core` and the half and
quarter resets never released. The divider's clock flops are now two named
DFFHQNx3 cells with a simulation model of their own, and an ordinary copy of
the counter gives their next state and the phase flag, so the flag is padded
with the other registers instead of sitting on the trunk (plan, Clocks).

The lane (lane-route-4, lane-signoff-4) passes its whole sign-off run:
setup +3.1 ps at SS, hold +6.6 ps at FF, no slew over the limit, IR drop
0.26%, 23.75 mW in the workload, 28 of 30 and 17 of 20 mutants. A fanout
limit of 32 split the scan enable net that had failed setup and slew. The
lane's pins are kept in a generated placement file, so a lane rebuild keeps
the top's pins. Its own scripts pass (lane-scripts-4).

The top (top-route-6) is built on the signed-off lane's views. Every `rx_`
and `fft_` port now has its buffer in the edge rows beside it: the rows and
rails beside the outer lanes' west and east edges run to two sites from the
lane, where the lanes' 1 um halo had left rows only 9 sites wide, and a
repeater stands in each channel that a port's net crosses. All sixteen lane
clock pins are padded to the latest of them, clock leaves wider than 60 um
are cut, and the loop side of the register block is repaired 100 ps deeper
in mode shift. Its whole sign-off run (top-signoff-6) passes LVS, DRC, the
macro, grid, IR and routing checks, the gate-level runs, power and mutants
(26 of 30, 15 of 20 in control logic). Of that draw's two survivors that had
not been examined, one is now caught by `config_change` and the other is
equivalent. Setup at
SS is -67.0 ps (40 endpoints) against -221.3 ps (108) in top-route-5: the
`rx_` inputs are within 57.8 ps, and the worst paths are now `scan_in` into
lane 4, where the func hold repair's delay cell stands at the port end of
the net, and `fft_` outputs of lane 4 that cross three lanes (-71.7 ps).
Hold misses by 20.3 ps at FF on scan hops from lane 3's bank controller to
lane 7's, and by 30.8 ps in mode shift on bus to loop paths. Port skew (60 ps against 47 ps on `clk_core`), clock slew at
TT (14 pins at up to 108 ps against 60 ps) and slew (81 pins over 320 ps,
38 of them inside the tracking loop and 22 at the far end of wires across
a lane) also fail. Each item, its
figure and its cause stand in `signoff/pending` and the review table.

A hold ECO on the routed database (`make top-eco-hold`, one fast-corner
session a mode with the layout's extracted parasitics) was tried to global
routing on top-route-5 (top-eco-1): func hold went from -19.1 to +2.4 ps and
mode shift hold from -57.4 to -1.7 ps, but the shift session cost three
`cfg_rho` paths setup at SS, and it has not been detail-routed, so it is not
yet part of `make signoff`.

The top's SDC now sets the kit's 320 ps slew limit on the whole design. The
lanes' views give their pins no limit and are written at zero input slew,
so one inverter that drove each `cfg_` bit to all eight lanes reached lane 7
at 1.2 ns of slew, unseen by sign-off, and missed setup by 278 ps read flat.
With the limit the repair buffers those nets (at most 360 ps at the lane
pins).

The clock insertion targets are missed by about 261 ps (clk_core), 214 ps
(clk_half) and 250 ps (clk_quarter) in top-scripts-6. The trunk, the branch to the lane pins and the lanes' own
trees each take about 240 ps, and the top's registers are padded to the
lanes' arrival by chains of buffers at their branch roots. The stock tree
builder, a scripted trunk (top-route-3's trial) and repeated branch wires
(top-route-4) have not changed that.

The project's own sign-off scripts (`tests/signoff/`, `make signoff-scripts`)
pass on the lane (lane-scripts-4). Read flat on top-route-6 (top-scripts-6),
the top misses setup by 155 ps on a `scan_in` path into lane 4 and 116 ps on
`rx_` into lane 4, and hold inside the lanes by up to 29.5 ps at SS and
31.5 ps at FF on paths between `clk_core` and `clk_half` (55.1 and 47.8 ps
before the lane pins were matched). The rest is the lane's own share: the
lane was closed with both clocks ideal at its ports, and the derates of
about 300 ps of unshared tree are not in its margin. Sign-off cannot see
these paths, since a lane's view has no paths between its registers. The
ratio-path script passes the `cfg_` path into the lanes (+67.0 ps, -45.2 ps
before), the clock-tree script passes crossing skew (-14 to +65 ps) and fails
insertion and the skew of `clk_half` (195 ps) and `clk_quarter` (157 ps, up
from 83 ps because the cut leaves delay some update registers). The scan
shift simulation passed all 68 chains on top-route-5 and was not run again.
These misses stand in `signoff/pending` too. `make signoff` runs the whole sequence, and
`make handoff` collects the views.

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
