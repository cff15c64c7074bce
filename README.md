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

![Routed row F10 of release 1.1: tiles, SRAMs, the row's own cells by kind, clock nets and M9 straps](runs/row_layout.png)

**Both levels are signed off.** Release 1.1 is commit 19c8df7. `make
signoff` in a fresh clone of it built both levels to GDS and gave
`SIGNOFF PASS xbar_tile` (run R16) and `SIGNOFF PASS xbar_row` (run F10),
and every one of the project's own checks passed. `signoff/pending` is
empty, and `runs/release_19c8df7.rst` records the run. The row meets setup
by 2.2 ps at the slow corner.

## Targets and results

The figures below come from `make signoff` and `make handoff` in a fresh
clone of commit 19c8df7 (tile run R16, row run F10 in `runs/README.rst`)
unless the row says otherwise. Timing is sign-off's, setup at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5% OCV.
Power and drop are judged at SS, as the specification sets.

| target (specification) | limit | measured | where |
|---|---|---|---|
| core clock, tile, routed | 1111 ps | setup +9.8 ps, hold +7.8 ps | R16, sign-off |
| core clock, row, routed | 1111 ps | setup +2.2 ps, hold +10.3 ps | F10, sign-off |
| slew at the row | 320 ps | no pin over | F10, sign-off |
| core clock, flat row (both levels' netlists, sign-off's row extraction) | 1111 ps | setup +2.2 ps, hold +9.7 ps | F10, `make flat-timing` |
| throughput per port, saturated minimum packets | 200 Gb/s | 220.4 Gb/s | bench `saturate` |
| power workload delivered rate | 200 Gb/s offered | 198.4 Gb/s (queues still filling in the window) | bench `full` |
| die area, tile / row | 9,825 / 157,540 um2 | 9,824.2 / 157,538.9 um2 | R16, F10 |
| tile utilization after scan, tree and repair | 54% | 53.1% | R16 |
| channels between tiles | 10 um | 4.5 um | `make floorplan-metrics` |
| SLVT share of instances | 25% | 0.9% of the tile, 0.8% of the row | `make floorplan-metrics` |
| SRAM clocked or enabled while idle | never | 0 edges, 0 enables | bench `idle`, `make sram-enables` |
| idle standard-cell power against full load (SS) | 15% | 13.29% (13.24 of 99.60 mW); 11.18% at TT | `make power` |
| partial power against full load (SS) | 40% | 36.84% (51.43 of 139.60 mW); 35.98% at TT | `make power` |
| static IR drop at 1.25 times full load (SS) | 3% (18.9 mV) | 12.6 mV (VSS) and 11.1 mV (VDD) at top cells; every tile position at most 0.93% | `make ir-drop` |
| scan chains shift end to end | 34 chains | 34 of 34, 43,737 flops | `make scan-shift` |
| control outputs known after reset (four states) | all | every control bit, five reset orders | `make reset-x` |
| test coverage of the RTL (tile / row) | 90% lines and branches | 98.6%, 97.7% / 98.6%, 97.8% | sign-off |
| mutants caught (tile / row) | 85% all, 70% control | 96.7%, 95% / 93.3%, 95% | sign-off |
| bench runs together | 40 s | 24.1 s (`make bench`, commit 79dfd9e) | bench |
| placed instances | about 212,000 | 8 x 34,067 + 28,339 = 300,875 | R16, F10 |

The tile is about 1.36 times its planned 25,000 instances at the smallest
flowlet table (16 entries), so its outline is about 99 um square rather
than 88 um; the top places far more instances than the plan's 17,000, most
of them hold buffers on the ingress, egress and congestion ports.

## Closed and open

Closed since commit 7d2ae57, each in a run record in `runs/`:

- SRAM 15's write gate enable and its slew (F7: the SRAM clock gates are
  placed before the repeater chains are planned).
- Scan port budgets in functional mode (F7: 10 ps).
- The tiles' clock pins on a balanced trunk of the flow's own, with the
  row registers 138 ps behind them, which met sign-off timing on tile R14
  (T8: setup +22.4 ps, hold +2.6 ps, tile pins spread 4.3 ps).
- Drop at the SRAM clock gates (north band grid: 13.2 mV at SS against
  18.9 mV, N2).
- Idle power at SS (ten more tile clock gates of commit e5bf543: 13.03% in
  run P2, against 17.09% before).
- The mutant survivors of the 7d2ae57 run, each met by a bench check or
  argued equivalent (`doc/design_review.rst`, section 2).
- Flat timing against sign-off: the 40 ps gap on F6 was the row's
  extraction, and on sign-off's extraction the two agree within 0.4 ps
  (`runs/row_flat_vs_abstract.rst`).

- Row setup and slew (F10: setup repair moves no cells, so the bus
  repeaters stay on their spans, and repairs 10 ps past its check at
  global route; `runs/row_f8_new_tile.rst`, `runs/release_19c8df7.rst`).
- Flat timing, which reads the same +2.2 ps as sign-off on F10.

Open, none of them on `signoff/pending`:

- The row meets setup by only 2.2 ps at SS, and the row flow has no timing
  ECO stage of its own to recover a loss after routing.
- The row's three mutant survivors and the tile's two change only a clock
  gate's enable or are argued equivalent (`doc/design_review.rst`,
  section 2).
- Idle power is 13.29% of full load at SS, within 15%.
- The SRAM has a typical view only; glitch power, SRAM leakage and the drop
  inside the SRAMs are not judged.

## RTL changes after the freeze

The RTL was frozen at commit 7d2ae57. Commit e5bf543 changed it once since,
with ten more tile clock gates, called for by the idle power figure at SS
of 17.09% of full load against 15% (`doc/power.rst`, run P1).

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage`
checks at both levels, the tile flow through placement with its checks and
equivalence proof, the floorplan rule checks, and the early sign-off runs
of both levels. `make signoff` rebuilds both levels from a clean checkout
to GDS, the tile's timing ECO and the row's hand-off views included, runs
the whole sign-off of each level with `signoff run`, and then the project's own checks:
`scan-shift`, `reset-x`, `flat-timing`, `floorplan-metrics`, `power`,
`sram-enables` and `ir-drop`, each with a `-bad` target that shows it
failing on a bad input (`doc/gate_level.rst`, `doc/power.rst`,
`doc/own_checks.rst`). Other targets: `make bench` (the testbench alone),
`make tile-final` and `make row-gds` (layouts), `make handoff` (GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, each mode's SDC, timing, power,
drop and SRAM enable reports and the tile's pin table of both levels, in
`build/handoff/`, described in `doc/integration.rst`), `make model` (Murphi models and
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
