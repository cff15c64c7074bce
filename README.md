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

![Routed row of release 1.4 (run F15): tiles, SRAMs, the row's own cells by kind, clock nets and M9 straps](runs/row_layout_f15.png)

**Release 1.4 (commit 8362775) is signed off at 1.0 GHz and at 900 MHz on
one layout of each level, and its row is the row handed off.** It has the
function of release 1.3 (revision 2 of the register block,
`doc/interface.rst`, section 3.1), with the ingress flit gates enabled by
the valid bit alone, on the same outlines and pin plan, closed at a core
clock of 1.000 ns (attempt A15). One `make signoff` in a fresh clone of
commit 8362775 (tile run R21, row run F15) gave `SIGNOFF PASS` for `xbar_tile` and `xbar_row`
at 900 MHz against the specification's limits, and for `xbar_tile_1000`
and `xbar_row_1000` at 1.0 GHz against the grade's own (`doc/plan.rst`,
section 11), each with its goals (setup at least +8.0 ps at func SS and
hold at least +7.5 ps at FF in every mode, and no cell moved by the row's
post-route stage). Every own check passed at both grades, and `make
handoff` then wrote the views with each grade's constraints and reports.
`runs/release_8362775.rst` records the run, `runs/release14_causes.rst`
(run A0) the causes at 1.000 ns in release 1.3, and
`runs/release14_attempts.rst` the attempts A1 to A15. Each release is
rebuilt from its own commit:

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 1.1 | 19c8df7 | revision 1 registers; tile R16, row F10 | `make signoff` in a fresh clone of 19c8df7 |
| 1.2 | 4721c81 | release 1.1's routed row after ECO 1 (revision 2); tile R18, row E7 | `make signoff` in a fresh clone of 4721c81, which builds release 1.1's row and ECO 1 on it |
| 1.3 | bfb38e5 | revision 2 from RTL, with power and hold recovery; tile R20, row F14; 900 MHz | `make signoff` in a fresh clone of bfb38e5 |
| 1.4 | 8362775 | release 1.3's function closed at 1.000 ns; tile R21, row F15 (attempt A15); signed off at 900 MHz and 1.0 GHz | `make signoff` in a fresh clone of 8362775 |

## The 1.0 GHz grade

Release 1.4 signs one layout of each level off at two grades: 900 MHz
against the specification's limits (`signoff/xbar_tile.toml`,
`signoff/xbar_row.toml`, unchanged and locked) and 1.0 GHz against the
grade's own (`signoff/xbar_tile_1000.toml`, `signoff/xbar_row_1000.toml`,
section 11 of `doc/plan.rst`). The constraints take the period from
`PERIOD_PS`, the port budgets follow it, and synthesis and layout close at
1.000 ns. The own checks that depend on the period run at each grade,
picked by `GRADE=900` (the default) or `GRADE=1000`.

`runs/release14_causes.rst` (run A0) times release 1.3 at 1.000 ns: the
tile was 83 ps short in deep RVT logic left by the leakage recovery, and
the row 96 ps short in the row registers' lag, the allocator wire and the
registers feeding the far tiles. `runs/release14_attempts.rst` gives the
fixes: SLVT in the tile ECO for registers that launch to ports and for
clock gates whose enables end paths, flit gates enabled by the valid bit
alone, both ECOs reading their constraints again on sign-off's
parasitics, `clk` on the north edge above the trunk's root (trial T2 of
release 1.3), the core reset synchronizer on the early tap, the tile's
budgets for its valid and `cong_remote` inputs, and the row's repairs
past their checks.

## Targets and results

The figures below come from `make signoff` and `make handoff` in fresh
clones of commit bfb38e5 (release 1.3: tile run R20, row run F14, the row
after its post-route timing stage) and commit 8362775 (release 1.4: tile
run R21, row run F15), as listed in `runs/README.rst`; each release's own
checks ran in its own run. Releases 1.1 and 1.2 are in
`runs/release_19c8df7.rst` and `runs/eco1_collisions.rst`. Timing is
sign-off's, setup at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast corner, with 5% OCV. Power and drop are judged at SS, as the
specification sets. Release 1.4's one layout is signed off at 900 MHz
against the specification's limits and at 1.0 GHz against the grade's
(`doc/plan.rst`, section 11); a limit of the grade that differs from the
specification's is named in the 1.0 GHz column. The row handed off is
that of release 1.4.

| target (specification) | limit | release 1.3 (900 MHz) | release 1.4 at 900 MHz | release 1.4 at 1.0 GHz (grade's limit where it differs) | where |
|---|---|---|---|---|---|
| core clock, tile, routed | 1111 ps; goals +8.0 ps setup, +7.5 ps hold | setup +10.2 ps, hold +8.8 ps | setup +22.7 ps, hold +9.1 ps | (1000 ps) setup +22.7 ps, hold +9.1 ps | R20, R21, sign-off |
| core clock, row, routed | 1111 ps; goals as above | setup +15.3 ps, hold +9.2 ps | setup +72.0 ps, hold +11.8 ps | (1000 ps) setup +8.7 ps, hold +11.8 ps | F14, F15, sign-off |
| slew at the row | 320 ps | no pin over | no pin over | no pin over | F14, F15, sign-off |
| core clock, flat row (both levels' netlists, sign-off's row extraction) | 1111 ps | setup +15.0 ps, hold +9.2 ps | setup +72.0 ps, hold +9.9 ps | (1000 ps) setup +1.4 ps, hold +9.9 ps: met, but 27 ps under sign-off's figure on one request path (`runs/release_8362775.rst`, section 6) | `make flat-timing` |
| port skew at func SS | sign-off's bar: 55.5 ps | 50.8 ps | 44.7 ps | (50 ps) 44.7 ps | F14, F15, sign-off `clocks` |
| post-route stage: cells added, resized, moved; nets routed again | moved 0 (goal) | 6, 11,602, 0; 12 | 38, 11,171, 0; 504 | the same layout | F14, F15, sign-off `frozen` |
| throughput per port, saturated minimum packets | 200 Gb/s | 220.4 Gb/s | 220.4 Gb/s | 244.9 Gb/s (`make bench BENCH_PERIOD=1.0`; sign-off's bench runs at 1.111 ns and reads 220.4) | bench `saturate` |
| power workload delivered rate | 200 Gb/s offered | 198.4 Gb/s | 198.4 Gb/s | 198.9 Gb/s (`make bench BENCH_PERIOD=1.0`) | bench `full` (queues still filling in the window) |
| die area, tile / row | 9,825 / 157,540 um2 | 9,824.2 / 157,538.9 um2 | 9,824.2 / 157,538.9 um2 | the same layout | sign-off |
| tile utilization after scan, tree, repair and ECO | 54% | 53.2% | 53.2% | the same layout | R20, R21, `make floorplan-metrics` |
| channels between tiles | 10 um | 4.5 um | 4.5 um | the same layout | `make floorplan-metrics` |
| SLVT share of instances | 25% | 0.5% of the tile, 0.5% of the row (none in the top) | 2.5% of the tile, 2.4% of the row (1.2% of the top) | the same layout | `make floorplan-metrics` |
| SRAM clocked or enabled while idle | never | 0 edges, 0 enables | 0 edges, 0 enables | 0 edges, 0 enables | bench `idle`, `make sram-enables` |
| idle standard-cell power against full load (SS) | 15% (aim 12%) | 10.57% (10.09 of 95.50 mW); 8.65% at TT | 11.45% (11.22 of 98.01 mW), aim 12% met; 8.84% at TT | 11.77% (12.14 of 103.21 mW), aim 12% met; 9.28% at TT | `make power` |
| partial power against full load (SS) | 40% | 35.56% (48.19 of 135.50 mW); 34.76% at TT | 36.04% (49.74 of 138.01 mW); 34.88% at TT | 38.62% (57.04 of 147.69 mW); 37.47% at TT | `make power` |
| static IR drop at 1.25 times full load (SS) | 3% (18.9 mV) | 16.1 mV (VSS), 13.6 mV (VDD) at top cells; tiles at most 0.91% | 16.8 mV (VSS), 14.4 mV (VDD) at top cells; tiles at most 0.89% | 17.9 mV (VSS), 15.3 mV (VDD) at top cells; tiles at most 0.95% | `make ir-drop` |
| scan chains shift end to end | 34 chains | 34 of 34, 43,737 flops | 34 of 34, 43,737 flops | the same layout | `make scan-shift` |
| control outputs known after reset (four states) | all | every control bit, five reset orders | every control bit, five reset orders | the same layout | `make reset-x` |
| test coverage of the RTL (tile / row) | 90% lines and branches | 98.6%, 97.7% / 98.8%, 98.2% | 98.6%, 97.7% / 98.8%, 98.2% | the same | sign-off |
| mutants caught (tile / row) | 85% all, 70% control | 96.7%, 95% / 93.3%, 90% | 100%, 95% / 93.3%, 90% | the same | sign-off |
| bench runs together | 40 s | 32.2 s in sign-off's bench check of F14 | 32.4 s in sign-off's bench check of F15 | 32.1 s in sign-off's bench check of F15 at 1.0 GHz | bench |
| placed instances | about 212,000 | 8 x 34,072 + 26,143 = 298,719 | 8 x 33,883 + 24,609 = 295,673 | the same layout | sign-off |
| row hold buffers (release 1.3 bound) | 1,000 | 675 | 549 | the same layout | `make row-hold-buffers` |
| tile hold buffers (release 1.3 bound: release 1.2's) | 1,775 | 1,481 in the release's count, 1,535 with the ECO stage's 54 pads | 1,524, the ECO stage's pads included | the same layout | `make tile-hold-buffers` |

The tile is about 1.36 times its planned 25,000 instances at the smallest
flowlet table (16 entries), so its outline is about 99 um square rather
than 88 um. The top places more instances than the plan's 17,000; in
release 1.2 most of the excess were hold buffers on the ingress, egress and
congestion ports, and in release 1.3 they are bus repeaters (5,189), port
buffers (9,299) and repair buffers (6,796).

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

Closed by ECO 1 (`runs/eco1_collisions.rst`):

- ECO 1, revision 2 of `COLLISIONS` and `ID`, on the routed release row:
  272 cells added, 98 removed, none of the release row's cells moved, its
  3,452 hold buffers kept.
- The row's setup margin: the ECO's timing stage, on sign-off's parasitics
  of the release row, swapped the ten cells of the two ingress valid paths
  into tile 7 to their SLVT twins in place, and setup at func SS rose from
  +2.2 ps to +8.1 ps.
- `make ir-drop` names the switching cells nearest each rail's worst node,
  and `make row-hold-buffers` counts the hold buffers by the class of path
  they pad (1,900 output ports, 1,130 row registers, 410 tile ingress
  inputs, 12 others).
- Release 1.2 (E7, commit 4721c81): one `make signoff` in a fresh clone
  passed all three sign-offs and every own check on the row after ECO 1,
  and `make handoff` wrote its views (`runs/eco1_collisions.rst`,
  section 4). The own-check stage runs in a make of its own on the tile's
  final views (commit 3b4a6e1), since in run E6 it had rebuilt the row on
  the early views.

Closed by release 1.3 (`runs/release_bfb38e5.rst`,
`runs/release13_recovery.rst`):

- Revision 2 in the mainline: `rtl/`, `tb/` and `model/` equal release
  1.2's patched sources byte for byte, and the row is built from them.
- Idle power at SS: 10.57% of full load against the 12% aim (release 1.2:
  13.30%), from the second set of tile clock gates at the causes that the
  idle power trace found and the leakage recovery to RVT after routing.
- Row hold buffers: 675 against the bound of 1,000 (release 1.2: 3,452),
  from hold repair of missed ends only and the early tap of the congestion
  input registers. The tile holds 1,481 hold cells and 54 ECO pads
  (release 1.2: 1,775).
- Sign-off goals of 8.0 ps setup and 7.5 ps hold in every mode at both
  levels (R20: +10.2 and +8.8 ps; F14: +15.3 and +9.2 ps), and no cell moved
  by the row's post-route stage, judged by sign-off's `goals` and `frozen`
  checks.
- After the release, the hold buffer count of the tile: in release 1.3
  `make tile-hold-buffers` counted the `hold` cells of the hold repair
  only, and left out the tile ECO's 54 one-buffer pads (`eco_hold`). The
  script counts those pads too since, and reads 1,535 on R20, still under
  1,775; `make row-hold-buffers-bad` shows it stopping on a pad missing
  from the DEF.

Closed by release 1.4 (`runs/release_8362775.rst`,
`runs/release14_attempts.rst`):

- The 1.0 GHz grade: both levels close at 1.000 ns with the goals (R21:
  +22.7 ps setup, +9.1 ps hold; F15: +8.7 ps and +11.8 ps), on the same
  outlines and pin plan, and the same layout passes the 900 MHz sign-off
  against the specification's limits.
- The row's port skew: 44.7 ps at func SS against the grade's 50 ps (F14:
  50.8 ps), with `clk` on the north edge above the trunk's root (trial T2
  of release 1.3, redone in commits 3f094b7 to 4230a71), which cuts the
  insertion to the tile pins from about 400 to 276 ps at SS.
- The row's hold buffers fall from 675 to 549 and the tile's, pads
  included, from 1,535 to 1,524.
- `make signoff` starts the rows' sign-offs after both tiles' (commit
  8362775): a row's `levels` check looks for the tile's passing run as
  the row's run starts, and failed on the run of commit fd89643, where
  they started together.

Open, none of them on `tb/pending`:

- Flat timing at 1.0 GHz reads +1.4 ps of setup on a request path from
  tile 0 into tile 7, where sign-off, timing the tiles by their Liberty
  views, reads +28.6 ps at tile 7's pin: the view's setup arc for that pin
  is about 22 ps below what the tile's own timing of the path gives. The
  flat check passes (it judges met timing), but the +8.0 ps goal is missed
  there in the flat netlist. The cause inside the view was not traced
  (`runs/release_8362775.rst`, section 6; `make view-ocv`).
- The drop at 1.0 GHz is 17.85 mV (VSS) at top cells against 18.9 mV,
  beside the west end's bus repeaters (A10 read 19.79 mV there).
- Sign-off's bench in the 1.0 GHz configurations runs at design.json's
  1.111 ns, so its `bench_port_gbps` goal reads 220.4 Gb/s; the bench at
  1.000 ns gives 244.9 Gb/s (`make bench BENCH_PERIOD=1.0`).
- The four configurations were not run again with sign-off's release bars
  (`--release`) on release 1.4's layouts, as they were for release 1.3.
- The early tap for the tile's ingress flit gates (trial K4) is in the
  mainline behind the setting `early_tap`, off: it halves the tile's hold
  cells, but checks the ingress valid bits, which close the row at 1.0 GHz,
  some 37 ps earlier (`runs/release14_attempts.rst`, attempt A9).
- The tile's leakage recovery keeps the cells of its port logic, since the
  room at the tile's pins would come from a row built on that tile's own
  views.
- The row's control mutants are caught at 90% (release 1.2: 95%, bar 70%).
  Mutant 114 inverts bit 1 of the flowlet prescaler's upper count, which
  moves only the ticks of time units of 64 cycles or more, and no plusarg of
  the locked bench (test, seed, credits, period, trace) sets one
  (`doc/design_review.rst`, section 2.3). The other survivors and the
  tile's one change only a clock gate's enable or are argued equivalent
  (`doc/design_review.rst`, section 2). Eight faults planted in the
  `COLLISIONS` logic (`tests/cases/bench_bad_collisions_*.sed`, run by
  `make bench-bad`) each fail the bench.
- The bench pins the count after a `COLLISIONS` write that arrives amid
  collisions only where the write neither floors nor saturates; those two
  cases are checked in the reference model only.
- The SRAM has a typical view only; glitch power, SRAM leakage and the drop
  inside the SRAMs are not judged.

## RTL changes after the freeze

The RTL was frozen at commit 7d2ae57. Commit e5bf543 changed it once since,
with ten more tile clock gates, called for by the idle power figure at SS
of 17.09% of full load against 15% (`doc/power.rst`, run P1). ECO 1 made
revision 2 of the register block as a patch on a copy of release 1.1's
sources (`doc/plan.rst`, section 10). Its RTL, testbench and reference
model changes were then applied to the mainline, which equals release
1.2's patched sources byte for byte. The one synthesis constraint that the
patched row needed, on the `COLLISIONS` count's carry network, stands in
`constraints/xbar_row_synth.sdc` with its reason. Commits 77bd832 to
7567b64 add a second set of tile clock gates for release 1.3, each at a
cause that the idle power trace of `runs/release13_causes.rst` found: the
flowlet sweep stands still while no entry is valid, and the port holds'
input counts, the grant arbiters' kept requests, the queue controls'
starvation counts, request register and SRAM write control sit behind
gates. Commit e3272f6, for release 1.4, enables each ingress flit gate of
the tile by its valid bit alone and moves the reset to the gate's test
pin, called for by sign-off's setup at 1.000 ns on the ingress valid
paths into the far tiles (`runs/release14_attempts.rst`, attempt A2); the
bench passes all 12 runs at 1.111 and 1.000 ns on it.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's `lock`, `design`, `bench`, `mutants` and `coverage`
checks at both levels, the tile flow through placement with its checks and
equivalence proof, the floorplan rule checks, the early sign-off runs of
both levels, the `COLLISIONS` reads of the reference model and the
testbench against `tests/cases/collisions_reads.txt`, and the ECO scripts
on their bad inputs. `make signoff` rebuilds both levels from a clean
checkout to GDS, the tile's timing ECO included, runs the whole sign-off
of the tile and the row with `signoff run` at both grades (900 MHz and, with
`signoff/*_1000.toml`, 1.0 GHz), and then the project's own checks on the
row: `scan-shift`, `reset-x`, `flat-timing`, `floorplan-metrics`, `power`,
`sram-enables` and `ir-drop`, each with a `-bad` target that shows it
failing on a bad input (`doc/gate_level.rst`, `doc/power.rst`,
`doc/own_checks.rst`). Flat timing, power, SRAM enables and drop run at
each grade, picked by `GRADE=900` (the default) or `GRADE=1000`, which
writes to `build/flat_1000`, `build/power_1000` and `build/ir_1000`. The row's last stage is its
post-route ECO and timing stage (`mk/eco.mk`, `flow/eco/`, in `build/eco`),
which starts from the routed row and sign-off's parasitics of it, repairs
timing in place and takes logic with slack back to RVT; sign-off and the
own checks judge its row. A functional ECO names its patches, changed
registers, sign-off configuration and frozen table in `ECO_PATCHES`,
`ECO_REGISTERS`, `ECO_CONFIG` and `ECO_FROZEN` (`make signoff-eco`). Other
targets:
`make bench` (the testbench alone; `BENCH_PERIOD=1.0` runs it at 1.000 ns),
`make view-ocv` (one tile input path timed with and without the 5% OCV,
beside the tile's timing view),
`make tile-final` and `make row-gds` (layouts),
`make signoff-tile`, `signoff-tile-1000`, `signoff-row` and
`signoff-row-1000` (one sign-off each),
`make signoff-scripts-layout`, `signoff-scripts-900` and
`signoff-scripts-1000` (the own checks of the layout, and those of one
grade), `make handoff` (GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, each grade's SDC, timing, power,
drop and SRAM enable reports by mode and the tile's pin table of both
levels, in `build/handoff/`, described in `doc/integration.rst`), `make model` (Murphi models and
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
| `flow/` | layout stages of the tile and the row, and the row's post-route ECO and timing stage |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configurations and locked limits; the pending list is `tb/pending` |
| `runs/` | table and records of the layout runs, pictures |
| `tests/cases/` | inputs that the project's own checks use, bad cases included |
