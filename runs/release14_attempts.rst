.. ===========================================================================
.. release14_attempts.rst : closing the 1.0 GHz grade, attempts A1 to A15
.. ===========================================================================

====================================================
A1 to A15: closing the row and the tile at 1.000 ns
====================================================

1 Scope
=======

Run A0 (*A0: causes of setup at 1.000 ns in release 1.3*) timed release
1.3's layouts at 1.000 ns and found the tile 83 ps short, in deep RVT
logic left by the leakage recovery, and the row 96 ps short, in the row
registers' lag, the allocator wire between tiles and the reset and
congestion registers that feed the far tiles. The attempts below close
both levels at 1.000 ns on the layouts of the mainline flow, which now
synthesizes, places and routes at that period (``PERIOD_PS`` 1000). Each
attempt changed what the one before it showed, and each was judged by
sign-off's parasitics and slack checks of the ``_1000`` configurations
(``signoff run ... --only parasitics,slack``) on the layout in the build
folder. Setup is at func SS and hold the worst of all three modes at FF,
in ps. The goals are +8.0 ps of setup and +7.5 ps of hold.

2 Attempts
==========

The table gives each attempt's change and sign-off's figures at 1.000 ns.
Tile figures repeat where the tile was not rebuilt.

.. table:: Attempts at 1.000 ns, sign-off slack (ps)

   =======  ==============================================  =============  =============  =====================
   attempt  change                                          tile setup /   row setup /    row's worst path
                                                            hold           hold
   =======  ==============================================  =============  =============  =====================
   A1       synthesis, layout and both ECO stages at        +2.5 / +10.1   -44.1 / +8.2   ``ing_flit_valid[7]``
            1000 ps, nothing else                                                         into tile 7
   A2       flit gates take the valid bit alone on their    +19.4 / +10.0  -6.3 / +10.2   ``ing_flit_valid[1]``
            enable; tile ECO: SLVT for registers that                                     into tile 0
            launch to outputs, 12 ps setup margin; row
            post-route stage reads its constraints again
            on sign-off's parasitics
   A3       A2 with ``clk`` on the north edge above the     as A2          -14.3 / +5.5   core reset into
            trunk's root (trial T2 of release 1.3, redone)                                tile 7; hold at
                                                                                          ``cong_in``
   A4       A3 with the core reset synchronizer above the   as A2          not run        stage's own: -89.0,
            middle tiles and the row's post-route stage                                   core reset into
            at 12 ps of margin                                                            tile 7
   A5       A3 with the synchronizer on the early tap and   as A2          -5.1 / +11.7   ``ing_flit_valid[5]``
            the post-route stage at 12 ps of margin                                       into tile 7
   A6       A5 with the valid bits on 80 um repeater        as A2          -37.1 / +12.1  ``ing_flit_valid[5]``
            chains                                                                        into tile 7
   A7       A5 with the tile's valid inputs budgeted at     +17.2 / +6.1   -2.1 / +9.9    ``ing_flit_valid[4]``
            the row's delay to the far tiles (720 ps)                                     into tile 7
   A8       A7 with the tile ECO reading its constraints    +17.1 / +10.0  +3.9 / +12.0   ``cong_remote[1]``
            again on sign-off's parasitics, and the row's                                 into tile 7
            global route repairing setup to 20 ps
   A9       A8 with the early tap for the tile's flit       not run        not run        stage's own: hold
            gates (K4) and the row registers' lags cut                                    buffers 3,449
            by 22 ps at FF (138 to 116, early tap 112 to
            90)
   A10      A8 with the tile's ``cong_remote`` inputs       +20.4 / +9.2   +3.9 / +11.8   ``ing_flit_valid[6]``
            budgeted 65 ps tighter                                                        into tile 7
   A11      A10 with SLVT for the clock gates that the      +22.7 / +9.1   +4.8 / +11.0   ``cong_remote[1]``
            valid bits end at, and the row's global route                                 into tile 7
            repairing setup to 30 ps
   A12      A11 with SLVT allowed for registers that        +22.7 / +9.1   +6.1 / +11.0   ``cfg_addr[1]`` into
            launch to a tile's pin                                                        tile 7
   A13      A12 with the row's post-route stage repairing   as A12         +14.2 / +11.5  ``cfg_addr[1]`` into
            setup 18 ps past its check                                                    tile 7; ``frozen``
                                                                                          failed
   A14      A13 with the row's clock gates kept in their    as A12         +7.9 / +11.3   ``cong_remote[10]``
            flavour                                                                       into tile 7
   A15      A14 with the post-route stage repairing setup   +22.7 / +9.1   +8.7 / +11.8   ``cong_remote`` into
            22 ps past its check                                                          tile 7
   =======  ==============================================  =============  =============  =====================

A1 left the tile +2.5 ps on allocator ports. The output registers' clock
to Q is most of the launching tile's 150 ps of a half-iteration, and an
allocator input's logic stayed LVT under the ECO's 2 ps margin. SLVT for
registers that launch to output ports and a margin of 12 ps gave +19.4 ps
in A2. Hold stayed at +10.0 ps, and the tile holds 1,655 hold cells
(``make tile-hold-buffers``, bound 1,775).

The row's worst path in every attempt is an ingress valid bit into tile 0
or tile 7. The bits enter at the middle of the north edge, count from the
row registers' mean clock (about 700 ps at SS in A1), and cross some 400 um
to the far tiles' flit gates, whose enable is checked at the gate's clock
pin, one tree level ahead of the flit registers. The registers' hold from
the same ports (+8.2 ps in A1 at tiles 4 and 5) keeps the row registers'
lag where it is, so the fixes went to the path itself:

- The reset that opens a flit gate moved from the enable's OR to the gate's
  test pin, which the gate ORs with the enable, so the valid bit reaches
  the enable through one gate less and the gate opens in the same cycles.
  The RTL bench passed all twelve runs on it (31.2 s).
- The row's post-route stage read its port budgets' reference register on
  the estimates, and saw the valid bits 25 ps better than sign-off did
  (-18.8 against -44.1 ps in A1). It now reads the constraints again on
  sign-off's parasitics and repairs what sign-off sees.
- ``clk`` on the north edge (A3) cut the insertion to the tile pins from
  about 400 to 276 ps at SS and the row registers' mean from 650 to 526 ps,
  and with it the derates on every port path.

T2 moved the row's worst path to the core reset into tile 7 (-14.3 ps),
whose tree inside the tile takes 120 ps of setup. Placed above the middle
tiles (A4), the synchronizer's bypass mux still fed a buffer tree and the
tile chain laid from the west, and the stage read -89.0 ps, so A4 was
dropped. On the early tap of the congestion input registers (lag 112 ps
at FF against 138), it met (A5).

A3's hold of +5.5 ps on ``cong_in`` came from the post-route stage's own
routes, which took up to 3.6 ps of the 9 ps it held. At 12 ps of margin
A5 reads +11.7 ps.

The 80 um valid-bit chains of commit 8234238 never applied in A2 to A5,
since the chain planner matched the input buffer's net rather than the
port. Applied in A6, they left the bits 37 ps short, and were taken out.

A7 gave the tile's valid inputs the row's delay to the far tiles as their
budget, so that the tile's ECO would take their logic to SLVT. The pin's
setup did not move, since it is the flit gate's own setup at a slew set
by the row's last repeater, and the bit improved by 3 ps. The tile's hold
read +6.1 ps at sign-off, at flit data inputs: the tile's ECO, like the
row's, had taken its port reference on the estimates, and held 10 ps where
sign-off read 6.1. Read again on sign-off's parasitics (A8), the ECO pads
what sign-off misses and the tile holds +10.0 ps, but with 1,875 hold
cells against the bound of 1,775 (1,655 in A7). The row's global route
at 20 ps of margin sized the valid bits' last repeaters up, and the row
read +3.9 ps, its worst path now a ``cong_remote`` bit into tile 7.

A9 tried to take the tile's hold cells down with the early tap for the
flit gates (K4), which puts the flit registers 23.2 ps ahead of the mean
at FF. The tap moves the gates' clock with them, so the valid bits'
check at the gate moves some 37 ps earlier at SS, and the row registers'
lags were cut by 22 ps at FF to give it back. The tile held 981 hold
cells (``make tile-hold-buffers``, against 1,875 in A8) and its ECO read
+15.3 ps of setup, but the row's flit data then missed hold into the
tiles, and its post-route stage left 3,449 hold buffers (2,521 on the
flit inputs), against the bound of 1,000. The lag and the tap move the
valid bits' setup and the flit data's hold at the row together, since the
gate and its registers sit one tree level apart in every tile. A9 was not
signed off, and ``early_tap`` stays 0.

3 A10 signed off, and A11 to A13
================================

A10 (commit 702c63a, the scan trace of commit 3923963 beside it) was the
first layout to pass sign-off's slack at both levels at 1.000 ns, so its
build folder went through the whole sign-off of all four configurations
and the own checks. It was the build folder of a working clone, not a
fresh clone. Two row sign-offs beside two tile sign-offs used all of the
machine's 47 GB within ten minutes (11 GB in each row run's own process),
so the 900 MHz row's run was stopped, and ``make signoff`` now runs the
rows one at a time.

.. table:: Whole sign-off of A10

   ==================  ==========================================================
   configuration       verdict
   ==================  ==========================================================
   ``xbar_tile``       SIGNOFF PASS, 27 checks, goals included
   ``xbar_tile_1000``  SIGNOFF FAIL on ``power`` and ``ir`` only: the power
                       workload ran the bench at 1.111 ns; 25 checks passed,
                       ``clocks``, ``slack`` and ``goals`` among them
   ``xbar_row_1000``   see below
   ``xbar_row``        not run to the end (stopped for memory)
   ==================  ==========================================================

The grade's limits now give the workload ``+period_ns=1.0`` (commit
e997b8f). Sign-off's bench runs take design.json's period (1.111 ns), so
its ``bench_port_gbps`` read 220.4 Gb/s in the 1.0 GHz configurations
too. ``make bench BENCH_PERIOD=1.0`` ran the twelve runs at 1.000 ns, all
passing in 29.4 s, with 244.9 Gb/s per port saturated.

The own checks of A10 (``make signoff-scripts-layout``, and ``power``,
``sram-enables`` and ``ir-drop`` at ``GRADE=1000``) gave the figures
below.

.. table:: Own checks of A10

   ===========================================  ====================  ===============
   check                                        limit                 A10
   ===========================================  ====================  ===============
   scan shift                                   34 chains             34, 43,737 flops
   reset from X                                 five orders           five pass
   tile utilization                             54%                   53.2%
   SLVT share, tile / top / row                 25%                   2.2% / 1.0% /
                                                                      2.1%
   row / tile hold buffers                      1,000 / 1,775         613 / 1,520
   idle / full standard-cell power, SS, 1 GHz   15% (aim 12%)         11.66%
   partial / full power, SS, 1 GHz              40%                   38.55%
   full load at SS, 1 GHz                       n/a                   147.69 mW
   SRAM enables while idle                      0                     0
   drop at top cells, 1.25 x full load, SS      18.9 mV               VSS 19.79 mV
                                                                      (fail)
   ===========================================  ====================  ===============

The drop is open at 1.0 GHz: the worst node lies beside the west end's
bus repeater ``repeater_4420``, where release 1.3 read 16.1 mV at 900 MHz
beside ``repeater_4555``, and the full load is 147.7 mW against 135.5 mW.
At TT it read 21.28 mV against 21.0.

From A10 the row's worst paths all end at tile 7's pins. A11 took the
flit gates that the valid bits end at to SLVT for their shorter setup,
and the valid bits then held +11 ps or more. Its worst path started at an
LVT ``cong_remote`` register with a slow clock to Q, and A12 let the ECOs
take registers that launch to a tile's pin to SLVT, as they already did
for those that launch to output ports; the row then read +6.1 ps at
``cfg_addr[1]``. The row's post-route stage repairs on sign-off's
parasitics of the routed row, and its own routes then cost it up to
10 ps, so A13 repaired setup 18 ps past its check, and read +14.2 ps.
A13's whole sign-off of ``xbar_row_1000`` then failed ``frozen`` on its
clock tree: the swap had taken four clock gates of SRAMs 14 and 15 to
SLVT, in a tree that the post-route stage must not touch. The stage now
puts any gate back (A14), which cost 6 ps, and repairs setup 22 ps past
its check (A15).

A15 (commit 7987967) meets the grade's goals on sign-off's parasitics,
slack and frozen checks at 1.000 ns: the tile at +22.7 ps of setup and
+9.1 ps of hold, the row at +8.7 ps and +11.8 ps. Its tile is A12's and
A13's, whose whole sign-off ran in the same build folder: see the table
below: both configurations passed, with setup +22.7 ps and hold +9.1 ps
at func SS and FF, at 1.111 and 1.000 ns alike. The row's own checks ran
on A13, whose row differs from A15's only in the post-route stage's
swaps.

.. table:: Whole sign-off and own checks of the mainline's layout

   ===========================================  ====================  ==================
   check                                        limit                 result
   ===========================================  ====================  ==================
   ``xbar_tile`` (A13's tile)                   SIGNOFF PASS          PASS, 27 checks,
                                                                      goals included
   ``xbar_tile_1000`` (A13's tile)              SIGNOFF PASS          PASS, 27 checks,
                                                                      goals included
   ``xbar_row_1000`` (A15)                      SIGNOFF PASS          26 checks passed,
                                                                      ``power``, ``ir``,
                                                                      ``clocks`` and
                                                                      ``frozen`` among
                                                                      them; ``drc``,
                                                                      mutants, levels and
                                                                      goals still running
                                                                      at 08:09 UTC
   ``xbar_row`` (A15)                           SIGNOFF PASS          not run
   idle / full standard cell, SS, 1 GHz (A13)   15% (aim 12%)         11.75%
   partial / full, SS, 1 GHz (A13)              40%                   38.61%
   full load, SS, 1 GHz (A13)                   n/a                   147.67 mW
   drop at top cells, SS, 1 GHz (A13)           18.9 mV               VSS 17.91 mV,
                                                                      VDD 15.19 mV
   drop at top cells, TT, 1 GHz (A13)           21.0 mV               VSS 19.03 mV
   idle / partial, SS, 900 MHz (A13)            15% / 40%             11.43% / 36.03%
   SRAM enables while idle                      0                     0
   row / tile hold buffers (A15)                1,000 / 1,775         549 / 1,524
   tile utilization (A13)                       54%                   53.2%
   SLVT share, tile / top / row (A13)           25%                   2.5% / 1.0% /
                                                                      2.4%
   ===========================================  ====================  ==================

4 Not run
=========

Only sign-off's parasitics and slack checks ran on A1 to A9 and A11 to
A14, with ``frozen`` on A14. A10's ``xbar_row_1000`` run passed every check
it reached (lock, size, structure, placement, design, frozen, grid, equiv,
crossings, macros, parasitics, slack, corners, electrical, bench, LVS,
RTL, routing, coverage, gatesim, clocks, exceptions, constrained and
sdc) but ``power`` and ``ir``, whose workload ran at 1.111 ns, and was
stopped before DRC, the mutants, levels and goals. A15's own
``xbar_row_1000`` run in the working clone was stopped at the end of the
session that built it, before DRC, the mutants, levels and goals.

A15 was then built and signed off whole by ``make signoff`` in fresh
clones (record *R21 and F15: release 1.4, commit 8362775*): the run of
commit 8362775 gave ``SIGNOFF PASS`` for all four configurations and
passed every own check at both grades. It equals A15 in every figure
above.
