<!-- ========================================================================
     README.md : Lodgepole-XBAR, crossbar row of a fabric switch
     ======================================================================== -->

# Lodgepole-XBAR

Lodgepole-XBAR is one 16-port crossbar row of a 64-port fabric switch, in
ASAP7 at 900 MHz. Each of its 16 ingress ports keeps 16 virtual output
queues of packet descriptors in a 128 x 64 descriptor SRAM, a two-iteration
request-grant-accept allocator matches inputs to outputs every two cycles,
and a bit-sliced crossbar moves one 256-bit flit per port per cycle onto 16
credit-based column channels. Adaptive destinations pick among up to four
outputs by queue depth, credits and the other rows' congestion, and keep a
flow on its port through a flowlet table. The row is built as eight identical
hardened tiles (`xbar_tile`) and a top (`xbar_row`) with the 16 SRAMs, the
APB3 register block and the congestion exchange.

![Routed row, run F2](runs/row_layout.png)

**The design is not signed off.** Both levels reach GDS and have had a whole
sign-off run; the open items stand in `signoff/pending` with their figures.

## Targets and results

The figures below come from the runs named in `runs/README.rst` and the
testbench at the commits given there. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, hold at the fast corner.

| target (specification) | limit | measured | where |
|---|---|---|---|
| core clock, tile, routed | 1111 ps | WNS -3.6 ps, TNS -9.4 ps | tile run R11 |
| core clock, allocator paths tile 0 to tile 7 | 1111 ps | +54.7 to +180.3 ps slack | row run F1, sign-off parasitics |
| core clock, row, routed | 1111 ps | WNS -198 ps (scan ports of the tile chains) | row run F2 |
| hold, tile / row | 0 ps | +9.6 ps / -3.3 ps | R11 / F2 |
| throughput per port, saturated minimum packets | 200 Gb/s | 218.5 Gb/s | bench `saturate`, commit 355153c |
| power workload delivered rate | 200 Gb/s offered | 197.9 Gb/s (queues still filling in the window) | bench `full`, commit 355153c |
| tile utilization after scan, tree and repair | 54% | 52.9% | R11 |
| channels between tiles | 10 um | 5.3 um | row floorplan |
| SLVT share of instances | 25% | 0% (RVT and LVT cells only) | synthesis settings |
| SRAM clocked while idle | never | 0 edges | bench `idle` |
| flit latency through the tile | 4 cycles | 2 cycles | specification, bench |
| placed instances | about 212,000 | 8 x 33,371 + 26,180 = 293,148 | R11, F3 |
| static IR drop, idle and partial power | see specification | not yet measured | open |

The tile is about 1.35 times its planned 25,000 instances at the smallest
flowlet table (16 entries), so its outline is about 98 um square rather
than 88 um; the top places about 26,000 instances against the plan's
17,000, most of them hold buffers.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's `lock`, `design`, `bench` and `mutants` checks at both
levels, the tile flow through placement with its checks and equivalence
proof, the floorplan rule checks, and the early sign-off runs of both
levels. `make signoff` rebuilds both levels from a clean checkout to GDS and
runs the whole sign-off. Other targets: `make bench` (the testbench alone),
`make tile-final` and `make row-route` (layouts), `make model` (Murphi
models and the reference model, outside CI, needs the Debian package
`rumur`).

The project needs the machine's `signoff` command, which is its sign-off,
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step. Build outputs go to `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, review findings, models |
| `rtl/` | SystemVerilog of the tile, the top and the common wrappers |
| `tb/` | self-checking testbench and the SRAM model |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout stages of the tile and the row |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table and records of the layout runs, pictures |
| `tests/cases/` | inputs that the project's own checks use, bad cases included |
