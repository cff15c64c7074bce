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

![Routed row of release 1.6 (run F17): tiles, SRAMs, the row's own cells by kind, clock nets and M9 straps](runs/row_layout_f17.png)

**Release 1.6 (commit b163c83) is signed off at 1.0 GHz and at 900 MHz on
one layout of each level, and its row is the row handed off.** It repairs
one fault of release 1.5's function, seen at the row's APB port. A master
that `presetn` also resets drops its access in flight, and the row then
gave the dropped access's response to the next access, which was never
performed (specification, section 2.2; interface specification, section
4). The bridge now marks a sent access that the bus no longer holds as
dropped, takes its acknowledge without `apb_pready`, and only then sends
the next access; an access held across `presetn` is still performed once
and completes after the release. The tile's RTL is unchanged, and its
rebuilt layout (R23) equals release 1.5's R22. The row was laid out again
from the repaired RTL, on release 1.5's outline and pin plan, and closed at
a core clock of 1.000 ns; its post-route stage now also buffers a net
whose load's slew passes its limit less 10%. One `make signoff` of commit
b163c83 (tile run R23, row run F17) gave `SIGNOFF PASS` for `xbar_tile`
and `xbar_row` at 900 MHz against the specification's limits, and for
`xbar_tile_1000` and `xbar_row_1000` at 1.0 GHz against the grade's own
(`doc/plan.rst`, section 11), each with its goals (setup at least +8.0 ps
at func SS and hold at least +7.5 ps at FF in every mode, and no cell
moved by the row's post-route stage). Every own check passed at both
grades except the idle power aim at 1.0 GHz, which is open (below) and on
the pending list, and `make handoff` then wrote the views with each grade's
constraints and reports. `runs/release_b163c83.rst` records the fault, its
test and the run. Each release is rebuilt from its own commit:

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 1.1 | 19c8df7 | revision 1 registers; tile R16, row F10 | `make signoff` in a fresh clone of 19c8df7 |
| 1.2 | 4721c81 | release 1.1's routed row after ECO 1 (revision 2); tile R18, row E7 | `make signoff` in a fresh clone of 4721c81, which builds release 1.1's row and ECO 1 on it |
| 1.3 | bfb38e5 | revision 2 from RTL, with power and hold recovery; tile R20, row F14; 900 MHz | `make signoff` in a fresh clone of bfb38e5 |
| 1.4 | 8362775 | release 1.3's function closed at 1.000 ns; tile R21, row F15 (attempt A15); signed off at 900 MHz and 1.0 GHz | `make signoff` in a fresh clone of 8362775 |
| 1.5 | 64f97d3 | starvation guard and APB reset repaired; tile R22, row F16; signed off at 900 MHz and 1.0 GHz | `make signoff` in a clone of 64f97d3 |
| 1.6 | b163c83 | APB access dropped across `presetn` repaired; tile R23 (equal to R22), row F17; signed off at 900 MHz and 1.0 GHz | `make signoff` in a clone of b163c83 |

## The 1.0 GHz grade

Releases 1.4 to 1.6 each sign one layout of each level off at two grades: 900 MHz
against the specification's limits (`signoff/xbar_tile.toml` and
`signoff/xbar_row.toml`, which include the locked limits) and 1.0 GHz against the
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
past their checks. On the repaired tile of release 1.5 the tile's repair
left no room at its ingress valid pins, and the row read -25.1 ps at
1.000 ns on `ing_flit_valid[9]` into tile 7, so the tile now budgets those
pins 30 ps later still (row input + 300 ps), which the row keeps as margin.

## Targets and results

The figures below come from `make signoff` and `make handoff` of commit
64f97d3 (release 1.5: tile run R22, row run F16) and of commit b163c83
(release 1.6: tile run R23, row run F17), as listed in `runs/README.rst`;
each release's own checks ran in its own run. Earlier releases are in
their records (`runs/release_8362775.rst`, `runs/release_bfb38e5.rst`,
`runs/release_19c8df7.rst`, `runs/eco1_collisions.rst`). Timing is
sign-off's, setup at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast corner, with 5% OCV. Power and drop are judged at SS, as the
specification sets. Release 1.6's one layout is signed off at 900 MHz
against the specification's limits and at 1.0 GHz against the grade's
(`doc/plan.rst`, section 11); a limit of the grade that differs from the
specification's is named in the 1.0 GHz columns. The row handed off is
that of release 1.6.

| target (specification) | limit | release 1.5 at 1.0 GHz (grade's limit where it differs) | release 1.6 at 900 MHz | release 1.6 at 1.0 GHz (grade's limit where it differs) | where |
|---|---|---|---|---|---|
| core clock, tile, routed | 1111 ps; goals +8.0 ps setup, +7.5 ps hold | (1000 ps) setup +18.9 ps, hold +9.8 ps | setup +19.7 ps, hold +9.8 ps | (1000 ps) setup +18.9 ps, hold +9.8 ps | R22, R23, sign-off |
| core clock, row, routed | 1111 ps; goals as above | (1000 ps) setup +19.1 ps, hold +10.9 ps | setup +75.6 ps, hold +11.2 ps | (1000 ps) setup +8.0 ps, hold +11.2 ps | F16, F17, sign-off |
| slew at the row | 320 ps | no pin over | no pin over | no pin over (before the post-route stage's slew buffers, 333 ps at one pin) | F16, F17, sign-off |
| core clock, flat row (both levels' netlists, sign-off's row extraction) | 1111 ps | (1000 ps) setup +9.9 ps, hold +10.2 ps | setup +75.6 ps, hold +10.2 ps | (1000 ps) setup +8.1 ps, hold +10.2 ps | `make flat-timing` |
| port skew at func SS | sign-off's bar: 55.5 ps | (50 ps) 45.1 ps | 44.2 ps | (50 ps) 44.2 ps | F16, F17, sign-off `clocks` |
| post-route stage: cells added, resized, moved | moved 0 (goal) | 22, 11,352, 0 | 38, 11,176, 0 (3 of the added are slew buffers) | the same layout | F16, F17, sign-off `frozen` |
| throughput per port, saturated minimum packets | 200 Gb/s | 244.9 Gb/s (`make bench BENCH_PERIOD=1.0`) | 220.4 Gb/s | not run at 1.000 ns on this RTL (sign-off's bench runs at 1.111 ns and reads 220.4) | bench `saturate` |
| power workload delivered rate | 200 Gb/s offered | 198.9 Gb/s (`make bench BENCH_PERIOD=1.0`) | 198.4 Gb/s | not run at 1.000 ns on this RTL | bench `full` (queues still filling in the window) |
| inputs behind a stalled or slow output keep their other traffic (specification, section 4.6) | every input keeps its other queues | 0.988 stalled, 0.954 slow (bench bound 0.8) | 0.988 stalled, 0.954 slow | the same RTL | bench `fairness` |
| APB access held across `presetn` (specification, section 2.2) | performed once, completes after the release | once at all 13 points | once at all 13 points of the access, for `COLLISIONS`, `ERROR` and `GROUP_13` | the same RTL | bench `reset_apb` |
| APB access after one that the master dropped across `presetn` (interface specification, section 4) | performed normally | not met: 6 of 24 took the dropped access's response | 24 of 24 performed normally, set up 1 to 8 `pclk` cycles after the release | the same RTL | bench `reset_apb` |
| die area, tile / row | 9,825 / 157,540 um2 | 9,824.2 / 157,538.9 um2 | 9,824.2 / 157,538.9 um2 | the same layout | sign-off |
| tile utilization after scan, tree, repair and ECO | 54% | 53.3% | 53.3% | the same layout | R22, R23, `make floorplan-metrics` |
| channels between tiles | 10 um | 4.5 um | 4.5 um | the same layout | `make floorplan-metrics` |
| SLVT share of instances | 25% | 2.1% of the tile, 2.0% of the row (0.5% of the top) | 2.1% of the tile, 2.1% of the row (1.6% of the top) | the same layout | `make floorplan-metrics` |
| SRAM clocked or enabled while idle | never | 0 edges, 0 enables | 0 edges, 0 enables | 0 edges, 0 enables | bench `idle`, `make sram-enables` |
| idle standard-cell power against full load (SS) | 15% (aim 12%) | 11.98% (12.27 of 102.46 mW); 9.56% at TT | 11.73% (11.50 of 98.02 mW), aim 12% met; 9.07% at TT | 12.05% (12.44 of 103.26 mW): limit met, aim 12% missed by 0.05 points; 9.53% at TT | `make power` |
| partial power against full load (SS) | 40% | 38.62% (56.75 of 146.94 mW); 37.51% at TT | 36.07% (49.78 of 138.02 mW); 34.88% at TT | 38.64% (57.08 of 147.74 mW); 37.46% at TT | `make power` |
| static IR drop at 1.25 times full load (SS) | 3% (18.9 mV) | 17.4 mV (VSS), 13.8 mV (VDD) at top cells; tiles at most 1.01% | 14.2 mV (VSS), 11.5 mV (VDD) at top cells; tiles at most 0.95% | 15.1 mV (VSS), 12.2 mV (VDD) at top cells; tiles at most 1.02% | `make ir-drop` |
| scan chains shift end to end | 34 chains | 34 of 34, 43,864 flops | 34 of 34, 43,865 flops | the same layout | `make scan-shift` |
| control outputs known after reset (four states) | all | every control bit, five reset orders | every control bit, five reset orders | the same layout | `make reset-x` |
| test coverage of the RTL (tile / row) | 90% lines and branches | 98.6%, 97.8% / 98.8%, 98.2% | 98.6%, 97.8% / 98.8%, 98.2% | the same | sign-off |
| mutants caught (tile / row) | 85% all, 70% control | 100%, 95% / 93.3%, 95% | 100%, 95% / 93.3%, 95% | the same draw | sign-off |
| bench runs together | 40 s | 29.5 s in sign-off's bench check of F16 at 1.0 GHz | 27.3 s in sign-off's bench check of F17 (tiles: 32.0 s) | 34.6 s in sign-off's bench check of F17 at 1.0 GHz (tiles: 32.1 s) | bench |
| placed instances | about 212,000 | 8 x 34,155 + 24,175 = 297,415 | 8 x 34,155 + 24,292 = 297,532 | the same layout | sign-off |
| row hold buffers (release 1.3 bound) | 1,000 | 406 | 483 | the same layout | `make row-hold-buffers` |
| tile hold buffers (release 1.3 bound: release 1.2's) | 1,775 | 1,701, the ECO stage's pads included | 1,701, the ECO stage's pads included | the same layout | `make tile-hold-buffers` |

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

Closed by release 1.5 (`runs/release_64f97d3.rst`):

- The starvation guard no longer stops an input's other queues behind an
  output without credits: with output 8's partner stopped or slow, the
  inputs that hold a packet for it take 0.988 and 0.954 of the other
  outputs' grants that the other inputs take (release 1.4: 0.000 and
  0.443), and the 3-flit stream case is still served within 142 cycles.
- An APB write held across `presetn` is performed once and completes after
  the release at every point of the access, for `COLLISIONS`, `ERROR` and
  `GROUP_13` (release 1.4: twice once the write had reached `clk`).
- Both levels laid out again from the repaired RTL and signed off at both
  grades with the goals. Flat timing at 1.000 ns now reads +9.9 ps of
  setup, above the 8.0 ps goal (release 1.4: +1.4 ps).
- The specification and interface state the rules that a reader of the
  ports needed (reset timing, enqueue and remote-level timing, the deficit
  level, the group clear at the tile's ports, the egress buffer of at
  least 8 flits) and the tile budgets that the constraints use.

Closed by release 1.6 (`runs/release_b163c83.rst`):

- An APB access set up after one that the master dropped across `presetn`
  is performed on its own: 24 of 24 cases of `reset_apb` pass, a read, a
  write and an unmapped access dropped at each of 7 points and a new read
  or write set up in each of the first 8 `pclk` cycles after the release
  (release 1.5: 6 of 24 took the dropped access's response). The held
  cases still pass at all 13 points.
- The row laid out again from the repaired RTL and signed off at both
  grades with the goals; the post-route stage buffers a net whose load's
  slew passes its limit less 10%, and its leakage recovery keeps a swap
  only under 300 ps of slew.
- `make bench` builds as sign-off does (split output, -O1): its 12 runs
  took 42.7 s on the -Os build on release 1.5, over the 40 s, and take
  28.2 s now.

Open; the first is the pending list's row `power_1000` (`tb/pending`), the
rest are not on it:

- Idle power at 1.0 GHz is 12.05% of full load at SS, 0.05 points over
  the 12% aim (limit 15% met; 11.73% at 900 MHz). F17's routed row started
  its post-route stage 19.3 ps short at 1.000 ns, and the stage took 396
  cells to SLVT to close it (F16: 117), which added 0.146 mW of leakage at
  the top; `make power GRADE=1000`, and so `make signoff`, exits 1 on the
  aim (`runs/release_b163c83.rst`, section 7).
- The tile's Liberty view times request inputs some 20 ps better than
  the tile's own timing of the same paths (release 1.4 record, section 6;
  `make view-ocv`). The cause inside the view was not traced. On release
  1.6 flat timing reads +8.1 ps at 1.000 ns, and sign-off's 20 worst setup
  paths timed flat lie within 0.7 ps of sign-off's figures.
- Setup of the row at 1.000 ns is +8.0 ps, at the 8.0 ps goal, on the grant
  bus from tile 7 to tile 0, whose repeater nets the post-route stage
  routed again beside its slew buffers (+14.7 ps before them).
- Sign-off's bench in the 1.0 GHz configurations runs at design.json's
  1.111 ns, so its `bench_port_gbps` goal reads 220.4 Gb/s; the bench at
  1.000 ns is run by `make bench BENCH_PERIOD=1.0`.
- The four configurations were not run again with sign-off's release bars
  (`--release`) on release 1.6's layouts, and the bench was not run at
  1.000 ns on release 1.6's RTL.
- The early tap for the tile's ingress flit gates (trial K4) is in the
  mainline behind the setting `early_tap`, off (`runs/release14_attempts.rst`,
  attempt A9).
- The tile's leakage recovery keeps the cells of its port logic, since the
  room at the tile's pins would come from a row built on that tile's own
  views.
- The row's mutants 26, 30 and 90 survive and are argued equivalent
  (`doc/design_review.rst`, section 2.1); row mutant 114 of the earlier
  draws (section 2.3) is not in this draw. Eight faults planted in the
  `COLLISIONS` logic (`tests/cases/bench_bad_collisions_*.sed`, run by
  `make bench-bad`) each fail the bench.
- The bench pins the count after a `COLLISIONS` write that arrives amid
  collisions only where the write neither floors nor saturates; those two
  cases are checked in the reference model only.
- The allocator model predicts only while every requested output has
  credits to spare, so it never meets a short output: the guard's rule for
  a short output is checked by the `fairness` cases and the reference
  model, not slot by slot.
- The `ERROR` case across `presetn` judges only the points where the write
  has surely landed before `presetn` (the last three of 13); at earlier
  points either outcome is accepted. Its tile error comes from a slot that
  the bench's ingress reuses against the interface's rule.
- The dropped-access cases of `reset_apb` run 24 of the 3 x 7 x 8 x 2
  combinations of kind, point, wait and direction (each kind meets every
  point and every wait). `presetn` in the cycle that presents `apb_pready`,
  a second `presetn` before the dropped access's acknowledge returns, and
  `rst_n` near the drop are not run.
- With seed 4 the `reset_apb` run fails on every RTL, release 1.5's
  included, in the `ERROR` sweep across `presetn`: a descriptor of its slot
  fault does not overwrite the slot. The bench's default seed and
  sign-off's runs pass; seeds 2, 3 and 5 pass.
- `presetn` asserting within a flop's capture window of the edge that
  presents `apb_pready` can reset `apb_pslverr` or `apb_prdata` while
  `apb_pready` rises. The access is still performed once; no bench can
  place the edge so, and this is found by reading the RTL.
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
bench passes all 12 runs at 1.111 and 1.000 ns on it. Commits d09c8c9 and
a4668e3, for release 1.5, repair the starvation guard (`voq_ctrl.sv` and
the tile's flags of outputs short of credits in `xbar_tile.sv`) and the
APB slave and bridge (`apb_slave.sv`, `apb_bridge_pclk.sv`,
`apb_bridge_clk.sv`), each called for by a fault seen at the row's ports
(`runs/release_64f97d3.rst`, section 1). Both levels were laid out again
from this RTL rather than changed by ECO. Commit 57f6532, for release 1.6,
repairs the APB slave and bridge once more (`apb_slave.sv`,
`apb_bridge_pclk.sv` and their connection in `xbar_row.sv`), called for by
a fault seen at the row's APB port (`runs/release_b163c83.rst`, section 1);
the row was laid out again from it, and the tile, whose RTL it leaves
alone, rebuilt to the same layout. The functional ECO path of
`mk/eco.mk` (`ECO_PATCHES` and the rest) is not used by release 1.6's
build; ECO 1's patches and configuration run at commit 4721c81, whose
`make signoff` builds release 1.1's row and ECO 1 on it.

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
