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

![Placed top level](runs/layout_top_placed.png)

The design is **not signed off**. The table shows where it stands.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0625 GHz (941 ps) | lane placed: WNS -50 ps, functional paths -13 ps; top trial placement: clk_quarter -1,143 ps | lane-place-2, top-place-1 |
| Throughput | 1 sample per lane per clk_core cycle | 1.000000 | bench `+test=workload` |
| Setup / hold uncertainty | 30, 55, 110, 120 ps / 10 ps | in the SDC of both levels | `signoff run --early` |
| Insertion delay from the corner pin | 595 ps core, 714 ps divided | not measured, no clock tree yet | |
| Skew in a domain, core to divided | 100 ps, 100 ps | not measured, no clock tree yet | |
| Lane starting utilization | 58% | 57.9% | CI floorplan check at commit f24c79d |
| Top plain channels | at most 12 um | 12.0 um, with the plan's lane outline | top-place-1 |
| SLVT share | at most 25% of cells | lane 0% at synthesis, top 16.4% | lane-synth-1, top-place-1 |
| Static IR drop | 3% per rail (1% lane, 2% top) | not analysed | |
| Lane cells (estimate) | about 27,000 | 55,445 at synthesis | lane-place-2 |
| Top's own cells (estimate) | about 17,000 | 32,131 at synthesis | CI netlist |
| SRAM banks | 32 | 32 | |

The lane is about twice the plan's estimate, so its outline follows from its
synthesized area at 58% (137.862 x 85.86 um), and the die from that outline
(591.448 x 295.72 um, 2:1). The lane's eight scan chains hold up to 1,031
flops against the limit of 1,000. The top has only been placed with a placeholder of
the plan's 112 x 60 um lane so far. Open items stand in `signoff/pending`.

## Status

The RTL of both levels is complete at full size and passes its twelve bench
runs against the reference model, the lane-alone throughput test at 8, 16 and
32 lags, the four-state divider and reset checks, and early sign-off of the
constraints at both levels. The lane has been placed with its scan chains.
The top has been placed only with a placeholder of the plan's lane outline.
The clock trees, routing, GDS, the hand-off views and a whole `signoff run`
have not been run at either level, so the insertion delay, skew, IR drop and
every layout check are still open. The mutation bars are missed narrowly at
both levels (83% and 80% of 30, against 85%), and the lane's scan chains are
31 flops over their limit. These misses are listed in `signoff/pending`.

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
lock,design,bench` at both levels, the model tests, the lane-alone throughput
test, the four-state divider simulation, the lane's flow through global
placement with `signoff run --early` on it, `signoff run --early` on the
top's synthesized netlist, and the floorplan and scan check on the placed
lane.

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
