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

![Routed row, run F6](runs/row_layout.png)

**The design is not signed off.** Both levels reach GDS through `make
signoff`. The tile passes the whole sign-off (`SIGNOFF PASS xbar_tile`,
run R13 at commit 7d2ae57); the row and four of the project's own checks
have open items, which stand in `signoff/pending` with their figures.

## Targets and results

The figures below come from `make signoff` in a fresh clone of commit
7d2ae57 (tile run R13, row run F6 in `runs/README.rst`) unless the row says
otherwise. Timing is sign-off's, setup at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner, with 5% OCV.

| target (specification) | limit | measured | where |
|---|---|---|---|
| core clock, tile, routed | 1111 ps | WNS +9.5 ps, hold +8.0 ps | R13, sign-off |
| core clock, row, routed | 1111 ps | WNS -33.6 ps on one endpoint (SRAM 15's gate enable) | F6, sign-off |
| core clock, flat row (both levels' netlists and parasitics) | 1111 ps | setup +6.5 ps, hold +1.9 ps | `make flat-timing` |
| allocator paths tile 0 to tile 7, placed | 1111 ps | +104.3 to +148.1 ps slack | F6, placed estimates |
| throughput per port, saturated minimum packets | 200 Gb/s | 220.4 Gb/s | bench `saturate`, sign-off of R13 |
| power workload delivered rate | 200 Gb/s offered | 198.4 Gb/s (queues still filling in the window) | bench `full` |
| tile utilization after scan, tree and repair | 54% | 53.0% | R13 |
| channels between tiles | 10 um | 4.5 um | `make floorplan-metrics` |
| SLVT share of instances | 25% | 1.4% of the tile, 1.3% of the row | `make floorplan-metrics` |
| SRAM clocked while idle | never | 0 edges, 0 enables | bench `idle`, `make sram-enables` |
| idle standard-cell power against full load | 15% | 15.03% (18.67 of 124.28 mW) | `make power` |
| partial power against full load | 40% | 37.6% (61.7 of 164.3 mW) | `make power` |
| static IR drop at 1.25 times full load | 3% (21 mV) | 23.1 mV at SRAM clock gates; tile positions within | `make ir-drop` |
| scan chains shift end to end | 34 chains | 34 of 34, 43,737 flops | `make scan-shift`, commit cc498c5 |
| control outputs known after reset (four states) | all | 82 of 82 bits, five reset orders | `make reset-x`, commit cc498c5 |
| test coverage of the RTL (tile sign-off) | see limits | 98.6% of lines, 97.7% of branches | R13 |
| mutants caught (tile / row) | 85% all, 70% control | 90% / 90% (tile); 86.7% / 90% (row) | sign-off |
| placed instances | about 212,000 | 8 x 34,061 + 31,296 = 303,784 | R13, F6 |

The tile is about 1.36 times its planned 25,000 instances at the smallest
flowlet table (16 entries), so its outline is about 99 um square rather
than 88 um; the top places about 31,000 instances against the plan's
17,000, most of them hold buffers.

## RTL freeze

The RTL is frozen at commit 7d2ae57. Its last changes were the tile's clock
gates (commits e5725e5 to c7a9e3e), which the power run's idle figure of
33.7% against 15% called for, and the reset bypass wrapper (13e1906), which
the row's crossing check called for. From here on an RTL change names in
its commit the report, review finding or failing test that calls for it,
and CI runs sign-off's coverage check as well as the bench and mutants.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage`
checks at both levels, the tile flow through placement with its checks and
equivalence proof, the floorplan rule checks, and the early sign-off runs
of both levels. `make signoff` rebuilds both levels from a clean checkout
to GDS, the tile's timing ECO and the row's hand-off views included, runs
the whole sign-off of each level, and then the project's own checks:
`scan-shift`, `reset-x`, `flat-timing`, `floorplan-metrics`, `power`,
`sram-enables` and `ir-drop`, each with a `-bad` target that shows it
failing on a bad input (`doc/gate_level.rst`, `doc/power.rst`,
`doc/own_checks.rst`). Other targets: `make bench` (the testbench alone),
`make tile-final` and `make row-gds` (layouts), `make row-handoff` (the
row's LEF, Liberty, netlist, SPEF and SDC), `make model` (Murphi models and
the reference model, outside CI, needs the Debian package `rumur`).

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
