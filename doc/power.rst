.. ===========================================================================
.. power.rst : power of the routed row on the power workloads
.. ===========================================================================

==========================
Lodgepole-XBAR power
==========================

1 Design
========

The row's power is taken from its routed netlists under the testbench's
three power workloads. The eight tiles and the row's own cells are each
analysed with their extracted parasitics and the switching activity of a
gate-level simulation. The specification's limits stand at the slow corner
(SS, 0.63 V, 100 C), which is also sign-off's power corner, and the verdict
is taken there. The typical corner (TT, 0.7 V, 25 C) is analysed on the same
activity and kept as a record. Each SRAM counts 2.5 mW at full load at
900 MHz and 2.78 mW at 1.0 GHz, since its power follows the access rate, as
the specification sets, and is scaled by its enable count in the other
workloads. Each grade is simulated and analysed at its own period, with
``GRADE=900`` (``build/power``) or ``GRADE=1000`` (``build/power_1000``).

.. table:: Limits

   ==============================================  ==========================
   quantity                                        limit
   ==============================================  ==========================
   idle standard-cell power                        15% of full-load
                                                   standard-cell power
   partial-load power, SRAMs included              40% of full-load power
   SRAM enables while idle                         none
   ==============================================  ==========================

The idle limit is judged against the full-load standard-cell power, which
is the stricter reading of the requirement. The design aims at 12% or less
at SS, so that the small changes of a rebuild cannot turn the verdict.

2 Workloads
===========

Each workload is a run of the row testbench. Its power is averaged over a
steady window that leaves out reset, the allocator's synchronizing packets
and the first 300 cycles of traffic. The windows below are in cycles of
``clk`` counted by the testbench from time zero.

.. table:: Workloads and windows

   =========  =======================================  ==============  ======
   workload   traffic                                  window (cycle)  cycles
   =========  =======================================  ==============  ======
   full       16 inputs at 200 Gb/s, 2-flit packets,   462 to 3462     3000
              uniform destinations
   partial    inputs 1, 6, 11 and 12 at line rate to   462 to 2462     2000
              outputs 9, 2, 15 and 4
   idle       all ports enabled, no traffic            200 to 1200     1000
   =========  =======================================  ==============  ======

The full and partial windows are the testbench's own measuring windows. The
idle run has none, so its window is set by the wrapper inside the run's
1200-cycle idle check.

3 Method
========

3.1 Activity
------------

A wrapper top (``tb/power/power_tb.sv``) holds the unchanged testbench and
binds a counter into every SRAM macro. The testbench runs on the routed row
netlist with the eight final tile netlists (after the tile's timing ECO) and
the kit's cell models, without cell delays. Each workload is run twice: once
whole, for the testbench's verdict and the SRAM counts, and once up to the
window's close, writing the activity of every net of the row from the
window's start. The second run must report the same window as the first.

The simulator writes net activity but no activity of cell pins, which the
power tool needs. ``scripts/power_saif.py`` puts each net's activity on its
driver pin, and the power tool passes it on to the net's loads. Every driven
net of every netlist must find its activity. The activity does not depend
on the corner, so both corners are analysed on the same files.

3.2 Power
---------

One power session is run for each tile instance and one for the row at each
corner, with that corner's Liberty of every threshold flavour in use (RVT,
LVT and the SLVT cells that the tile's ECO places) and the functional-mode
constraints. A tile is analysed with its own SPEF and no load on its output
ports, because the row's wires at those ports are counted at the row, where
the tile's output pins drive them. The row is analysed with its SPEF, the
tile's timing view of the same corner and the SRAM's Liberty. Its
standard-cell figure is the row's total less the tiles' and SRAMs' own
figures, keeping the switching power of the row nets that they drive. One
set of extraction rules serves both corners, so the parasitics are the same
at SS and TT.

In each workload w, SRAM i counts

   P(i, w) = P_full x (e(i, w) / c(w)) / (e(i, full) / c(full))

where P_full is the grade's full-load figure, e is the SRAM's read and write
enables in the window and c the window's cycles. An SRAM therefore counts
P_full at full load and nothing while it is not enabled.

3.3 Breakdown by class
----------------------

``scripts/power_breakdown.py`` splits each workload's standard-cell power by
class from the power tool's report of every instance. The classes come from
the netlists. A clock tree is every buffer and inverter that a clock port
(``clk`` in a tile, ``clk`` and ``pclk`` in the row) reaches, with the clock
gates themselves, and a register is gated when a clock gate stands between
it and the port. All other cells are combinational. Dynamic power (internal
and switching) is given by class and leakage by threshold flavour. The
instances must add up to each report's total within 0.1%, and every
instance of the netlist must have its line.

4 Results
=========

Three runs of ``make power`` are reported, each followed by ``make
sram-enables``. P3 is the power run of release 1.3.

.. table:: Power runs

   =====  ==========================================  ============================
   run    layouts                                     flow and scripts
   =====  ==========================================  ============================
   P1     routed row and final tiles of the release   power scripts of 549fb17,
          run of 7d2ae57 (row F6, tile R13)           testbench of 0e81abe
   P2     tile and row rebuilt from the RTL of        export of 86e2d95 with the
          e5bf543 (``make tile-final`` and            RTL of e5bf543 and the power
          ``make row-gds``, final tile views)         scripts of 7f583f7
   P3     row F14 after its post-route stage and      release run of bfb38e5
          tile R20 of the release run of bfb38e5      (release 1.3)
          (release 1.3)
   =====  ==========================================  ============================

P1 reads the release run's ``build/tile/final.v`` (sha256 beginning
1d223ff9) and ``build/row/final.v`` (807e941c), and ran in the working
checkout. At TT it repeats the release
record of 7d2ae57 to the last digit. P2 reads the rebuilt tile (32e5826e)
and row (27f99cf6). P3 ran inside ``make signoff`` in the fresh clone of
bfb38e5, on ``build/tile/final.v`` and ``build/eco/final.v``, with the
second set of tile clock gates and the leakage recovery of both levels.

4.1 Power by workload
---------------------

The table below gives each workload's power in mW. "Row" is the row's
standard cells with the nets that the tiles and SRAMs drive into the row.

.. table:: Power by workload (mW)

   ===  =========  ======  ======  ==========  ======  =======  ========
   run  workload   corner  tiles   row         std     SRAMs    total
                                               cell
   ===  =========  ======  ======  ==========  ======  =======  ========
   P1   full       SS      80.43   20.31       100.75  40.00    140.75
   P1   partial    SS      34.81   6.57        41.38   12.58    53.96
   P1   idle       SS      15.32   1.90        17.22   0.00     17.22
   P1   full       TT      99.27   25.01       124.28  40.00    164.28
   P1   partial    TT      41.43   7.71        49.14   12.58    61.72
   P1   idle       TT      16.82   1.86        18.67   0.00     18.67
   P2   full       SS      79.43   22.63       102.06  40.00    142.06
   P2   partial    SS      32.31   7.16        39.47   12.58    52.05
   P2   idle       SS      11.31   2.00        13.30   0.00     13.30
   P2   full       TT      98.20   27.84       126.04  40.00    166.04
   P2   partial    TT      38.45   8.38        46.83   12.58    59.41
   P2   idle       TT      11.91   1.90        13.81   0.00     13.81
   P3   full       SS      76.73   18.77       95.50   40.00    135.50
   P3   partial    SS      29.70   5.90        35.60   12.58    48.19
   P3   idle       SS      8.46    1.63        10.09   0.00     10.09
   P3   full       TT      94.82   23.37       118.19  40.00    158.19
   P3   partial    TT      35.17   7.23        42.41   12.58    54.99
   P3   idle       TT      8.33    1.89        10.22   0.00     10.22
   ===  =========  ======  ======  ==========  ======  =======  ========

The row's full-load figure rose by 2.3 mW in P2 because its own rebuild
placed more repeaters and hold buffers (40,971 driven nets against 38,269),
which also raises the denominator of the idle share. In P3 the tiles' idle
power fell by 2.85 mW against P2, from the second gate set, and the row's
full-load figure by 3.86 mW. P3's row drives 33,124 nets against P2's
40,971, with 675 hold buffers, and its LVT logic with slack is RVT.

4.2 Judgement
-------------

The workloads are judged against the limits of section 1 as follows. The
verdict is taken at SS, and the TT figures are a record.

.. table:: Limits against results

   ===========================  ======  ========  ========  ========  ========
   limit                        run     SS        status    TT        status
   ===========================  ======  ========  ========  ========  ========
   idle std cell <= 15% of      P1      17.09%    FAIL      15.03%    FAIL
   full std cell                P2      13.03%    PASS      10.96%    PASS
                                P3      10.57%    PASS      8.65%     PASS
   partial <= 40% of full       P1      38.34%    PASS      37.57%    PASS
                                P2      36.64%    PASS      35.78%    PASS
                                P3      35.56%    PASS      34.76%    PASS
   no SRAM enable while idle    P1 to   0         PASS      0         PASS
                                P3
   ===========================  ======  ========  ========  ========  ========

The idle share is higher at SS than at TT because leakage at 100 C is about
ten times that at 25 C (2.48 mW against 0.25 mW idle in P2) while the
dynamic power falls with the lower supply. P2 passes at SS with a margin of
1.97 points (about 2.0 mW of idle power) but misses the 12% aim by 1.03
points. P3 meets the aim with 1.43 points to spare, and ``make power``
reports the aim beside the limit:

::

    PASS: idle std cell 10.090 mW is 10.57% of full std cell 95.496 mW (limit 15%)
    PASS: idle std cell is 10.57% of full std cell (aim 12%)

4.3 Breakdown of idle power
---------------------------

The classes of section 3.3 are given below for the idle workload, in mW for
the whole row. Leakage covers every class and is given by flavour.

.. table:: Idle power by class (mW)

   ==========================================  ======  ======  ======  ======  ======  ======
   class                                       P1 SS   P1 TT   P2 SS   P2 TT   P3 SS   P3 TT
   ==========================================  ======  ======  ======  ======  ======  ======
   row clock tree, with the SRAM clock gates   0.69    0.87    0.70    0.88    0.72    0.90
   tile clock trees before the gates, and      5.32    6.69    4.27    5.38    3.84    4.83
   the gates
   tile clock trees behind the gates           0.37    0.48    0.01    0.01    0.02    0.02
   tile registers on the ungated clock         4.51    5.63    2.99    3.74    1.76    2.18
   tile registers behind gates                 0.93    1.18    0.03    0.04    0.04    0.05
   row registers                               0.76    0.95    0.78    0.98    0.78    0.98
   tile combinational                          2.11    2.62    2.04    2.53    0.86    1.05
   row combinational                           0.00    0.00    0.00    0.00    0.00    0.00
   leakage RVT                                 0.48    0.04    0.49    0.04    0.53    0.04
   leakage LVT                                 1.55    0.15    1.63    0.16    1.29    0.13
   leakage SLVT                                0.49    0.08    0.36    0.06    0.26    0.04
   standard cells                              17.22   18.67   13.30   13.81   10.09   10.22
   ==========================================  ======  ======  ======  ======  ======  ======

In P1 the largest class was the tiles' ungated clock trees, which run to
every register and clock gate not behind a gate, and the next was those
registers themselves (574 a tile). The crossbar slice's final match stages
(256 registers a tile) sat behind a gate that opened in every phase-0 cycle,
which is the P1 figure behind the gates. The gates of commit e5bf543 were
placed at that cause. Their registers and the cells of a tile are counted
below from the netlists.

.. table:: Clock structure of one tile

   ================================  ======  ======  ======
   quantity                          P1      P2      P3
   ================================  ======  ======  ======
   clock gates                       162     172     181
   registers behind gates            4,781   4,983   5,145
   registers on the ungated clock    574     372     210
   tree cells before the gates       111     71      64
   ================================  ======  ======  ======

The idle registers still on the ungated clock in P2, for eight tiles at SS,
are led by the up-port selectors (0.89 mW, the flowlet prescaler and sweep),
the grant arbiters and credit counters (0.84 mW), the queue controls
(0.59 mW, final outputs among them), the port holds (0.23 mW) and the accept
stage (0.22 mW). The row's registers are led by the register file
(0.39 mW, 426 registers, loaded only by APB writes) and the congestion
exchange (0.32 mW).

In P3 the second gate set leaves 210 registers a tile on the ungated clock.
For eight tiles at SS they are led by the grant arbiters (0.62 mW), the
queue controls' kept accept and final outputs (0.45 mW), the accept stage
(0.24 mW), the up-port selectors (0.22 mW, down from 0.89) and the egress
controls (0.15 mW). The tile combinational class fell from 2.04 to 0.86 mW
once the phase reached the starvation and request logic only through their
gates' enables and the flowlet sweep stood still without valid entries.

4.4 SRAM enables
----------------

The SRAM enable counts come from the same simulations and agree between P1
and P2. The per-SRAM counts over each run agree with the testbench's own
totals, and no SRAM is clocked with its enable low.

.. table:: SRAM enables (reads and writes)

   =========  ===============================  ==========  ===========
   workload   enables in window, each SRAM     run reads   run writes
   =========  ===============================  ==========  ===========
   full       3,548 to 3,600                   22,928      39,715
   partial    3,000 for SRAMs 1, 6, 11 and     4,624       9,228
              12, none for the others
   idle       none                             0           0
   =========  ===============================  ==========  ===========

4.5 The 1.0 GHz grade
---------------------

Releases 1.4 to 1.6 close both levels at 1.000 ns and sign one layout off
at both grades. ``make power``, ``make sram-enables`` and ``make ir-drop``
gave the figures below at each grade in each release's run of ``make
signoff`` (run records *R22 and F16: release 1.5, commit 64f97d3* and *R23
and F17: release 1.6, commit b163c83*), on rows F16 and F17 with tiles R22
and R23 (the same tile) in every position.

.. table:: Power of releases 1.5 (F16) and 1.6 (F17) at SS

   =======================================  ===========  ===========  ===========  ===========
   figure                                   F16 900 MHz  F16 1.0 GHz  F17 900 MHz  F17 1.0 GHz
   =======================================  ===========  ===========  ===========  ===========
   full load, total (mW)                    137.27       146.94       138.02       147.74
   full load, standard cells (mW)           97.27        102.46       98.02        103.26
   idle / full standard cell                11.64%       11.98%       11.73%       12.05%
   partial / full total                     36.03%       38.62%       36.07%       38.64%
   SRAM enables while idle                  0            0            0            0
   drop at top cells, VSS, 1.25 x full      16.26 mV     17.35 mV     14.15 mV     15.12 mV
   drop at top cells, VDD, 1.25 x full      12.98 mV     13.80 mV     11.45 mV     12.19 mV
   =======================================  ===========  ===========  ===========  ===========

Every limit holds at both grades, and the 12% aim at 900 MHz. At 1.0 GHz
release 1.6's idle figure is 12.05%, 0.05 points over the aim. Its tiles
are those of release 1.5 (idle 10.404 mW in both); the top's idle power
rose from 1.866 to 2.037 mW, 0.146 mW of it SLVT leakage, because F17's
routed row started its post-route stage 19.3 ps short at 1.000 ns (F16:
11.3 ps) and the stage took 396 cells to SLVT to close it (F16: 117). The
tiles hold 16 flags (outputs short of credits), clocked in every phase-0
cycle, idle too, through a gate of their own; their share of the idle
figure was not measured apart. The partial workload comes within 1.4
points of its 40% limit at 1.0 GHz, because the full workload's run
reaches the SRAMs less often at the shorter period (20,640 reads and
33,781 writes at 1.0 GHz, against 22,928 and 39,715 at 900 MHz in section
4.4), while the partial one keeps its 4,624 and 9,228. The drop at 1.0 GHz
is worst beside the row clock tap's buffer
``clkbuf_2_2__f_row_clock_tap_0_net`` on VSS and ``repeater_4544`` on VDD
in F17, 3.78 mV under the limit.

5 Open items
============

The following are open or were not done:

* The 12% aim at SS is missed at 1.0 GHz in release 1.6 (12.05%, section
  4.5; the pending list's row ``power_1000``); it is met at 900 MHz (11.73%) and in P3 (10.57%). The queue controls' kept
  accept and final outputs stay on the ungated clock because their gates
  missed setup on the laid-out tile, and the register file's configuration
  registers are still ungated (0.39 mW).
* LVT leakage of the tiles. The leakage recovery takes LVT logic with slack
  to RVT at both levels after routing. In the row it swapped 11,602 cells
  and the row's LVT leakage at SS idle fell from 0.46 to 0.02 mW; in the
  tile it keeps the 13,262 cells of the port logic, whose room at the
  tile's pins the row does not yet give, so the tiles' LVT leakage stays at
  about 1.27 mW for eight tiles (P3).
* P2's row was built by the row flow of 86e2d95, before the row clock trunk
  of a726495. Its own final timing reads setup -23.2 ps at SS, which
  sign-off did not check. Sign-off's timing was run on the finished tile of
  P2 before its ECO (all 45 slack items pass, setup +2.8 ps), not on the
  final tile.
* SRAM leakage. The rule gives an idle SRAM no power, while the SRAM's
  Liberty gives 0.129 mW of leakage each at 0.7 V, 2.06 mW for the 16. The
  SRAM Liberty has no SS corner.
* Glitch power. The simulation runs without cell delays, so a net toggles
  at most once for each change of its inputs.
* The load of the row's wires on the tiles' output cells. The tiles are
  analysed with no output load, so their output cells' internal power is
  slightly low.
* The FF corner, and scan shift and capture modes.
