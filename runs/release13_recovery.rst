.. ===========================================================================
.. release13_recovery.rst : power and hold recovery runs of release 1.3
.. ===========================================================================

==================================================================
H1 to H5, K1 to K4, G1, G2, L1, T2: power and hold recovery runs
==================================================================

1 Scope
=======

Each attempt below takes one cause of the record *C1: causes of idle
power, hold buffers and clock insertion* (``runs/release13_causes.rst``)
and changes the flow or the RTL at that cause. The trials ran in
development builds from the mainline of their commit, with the tile views
named; the release run that follows in section 6 rebuilt everything in a
fresh clone. Sign-off figures are setup at func SS and hold at FF.

2 Row hold buffers
==================

.. table:: Row hold trials (tile views of R18; K1 for H4, G2 for H5)

   ===  ===============================================  ========  ===========  ==========  ==========
   run  change                                           hold      port skew    sign-off    sign-off
                                                         buffers   SS (ps)      setup (ps)  hold (ps)
   ===  ===============================================  ========  ===========  ==========  ==========
   H1   revision 2 synthesized from RTL, release 1.2's   4,156     n/a          +1.5        +8.6
        flow
   H2   hold repair of missed ends only; congestion      750       n/a          n/a         n/a
        input registers on an early tap without lag
   H3   H2, the layout mode's ``test_mode`` at 0, the    722       63.1 (fail)  +21.8       +9.3
        post-route stage at 9 ps margins
   H4   H3, the early tap's lag 112 ps at FF, leakage    749       49.5         +7.7        +9.8
        recovery in the post-route stage
   H5   H4 with a 6 ps guard in the recovery, on G2's    704       48.1         +12.3       +9.6
        tile
   ===  ===============================================  ========  ===========  ==========  ==========

H1 is the row of the mainline once revision 2 was in ``rtl/``. Its hold
repair padded ends that met the margin, as release 1.2's had, and its
4,156 buffers are more than release 1.2's 3,452, because the row's own
synthesis and placement moved. Its whole sign-off ran and passed every
timing check. It failed the exceptions check only because the constraints
file gained the layout mode's lines while the run was reading it, so the
line numbers of its exceptions moved, and the levels check because the
development build held no sign-off run of its tile.

H2 turned off the padding of met ends with the layout tool's option for it
and put the 192 congestion input registers on a tap of their own. The
congestion class fell from 1,119 buffers to 723 and the output ports from
1,900 to none. Its setup repair chased a path from ``test_mode`` through
the reset bypass into the APB read data, -114 ps at the tree stage, which
no sign-off mode times, since ``test_mode`` is constant in all of them. H3
holds ``test_mode`` at 0 in the layout mode and ends the row flow in the
post-route timing stage. Sign-off's clocks check then failed:

::

    port_skew/func/SS/clk 0.063083 ns (at most 0.05555), u_cong_exchange.cong_in_q[135]$_DFF_P_/CLK at 0.5931, mean 0.6562; 192 of 257 port registers over

The early registers arrived 63 ps ahead of the mean at SS and 34 ps at FF.
Lags at SS run 1.72 times those at FF, so H4 gives the early tap a lag of
112 ps at FF, 26 ps short of the other taps', for about 45 ps at SS. The
check then read 49.5 ps against 55.5 ps with 749 hold buffers. H4 also ran
the leakage recovery of section 4, whose 2 ps guard over the 9 ps margin
left sign-off's setup at +7.7 ps on the congestion bus into tile 7, under
the 8.0 ps goal; the guard is 6 ps since, and H5 read +12.3 ps with it.

3 Tile hold buffers
===================

K1 is tile R18's flow from the tree stage with the hold repair of missed
ends only, and the tile's post-route repair to 8 ps of hold (was 5 ps).
Its hold buffers fell from 1,775 to 1,526, and sign-off read setup
+10.6 ps and hold +8.7 ps. The tile's port misses are real (section 3.2
of C1), so most of its buffers stay; the designed offset for the ingress
flit registers that C1 suggests was not tried.

4 Leakage
=========

L1 ran the leakage recovery (``flow/common/vt_recover.tcl``) on release
1.2's tile R18 and row E7 with sign-off's parasitics. LVT and SLVT logic
whose paths keep the setup margin plus a guard at SS, and the hold margin
plus a guard at FF, goes to its RVT twin, which has the same footprint and
pins, so no wire changes. Clock buffers, clock gates and registers keep
their flavour, because a change there moves insertion and skew. A tile's
port paths keep their logic unless the row has written the room it leaves
at the tile's pins.

.. table:: Leakage recovery, timer's leakage at SS (uW), run L1

   ======================  ===============  ===============  ===============  ================
   level                   RVT              LVT              SLVT             total
   ======================  ===============  ===============  ===============  ================
   one tile, port room     43.1 to 45.9     93.4 to 74.7     25.2 to 24.1     161.6 to 144.6
   given
   row's own cells         37.0 to 96.6     412.7 to 19.7    2.3 to 2.3       451.9 to 118.5
   row and eight tiles     381.7 to 463.4   1,159.6 to       203.6 to 195.1   1,744.9 to
                                            617.0                             1,275.5
   ======================  ===============  ===============  ===============  ================

Sign-off's slack and electrical checks passed on both (tile +9.78 and
+7.77 ps, row +8.17 and +10.20 ps with the recovered tile's views). The row
flow takes the recovery in its post-route stage. The tile takes it without
port room, since the room would come from a row built on the tile's own
views, and there it reaches only the tile's inner logic (277 cells in G2).

5 Tile idle power
=================

The second set of tile clock gates went in at the causes that C1 traced:
the flowlet sweep stands still while no entry is valid and the prescaler's
upper bits step on the carry of the low four; the port holds' input counts,
the grant arbiters' kept requests, the queue controls' starvation counts,
request register and SRAM write control sit behind gates, and the phase
reaches the starvation and request logic only through their gates'
enables. The bench passed all 12 runs and sign-off's function checks
passed at both levels.

.. table:: Tile gate trials

   ===  ===========================================  ======================================
   run  change                                       result
   ===  ===========================================  ======================================
   G1   the gates above, with the kept accept and    the tree stage stopped on its scan
        the queue controls' final outputs gated      enable check; then the finish stage
        too                                          on a grant pointer 31.6 ps after the
                                                     mean (bound 30 ps), setup -50.3 ps
   G2   G1 without the kept accept and final         setup 0.0 ps at the finish stage,
        output gates; scan enable check follows      1,481 hold buffers; sign-off setup
        clock inverters; register window 40 ps       +11.9 ps, hold +7.24 ps on the
                                                     descriptor inputs
   ===  ===========================================  ======================================

In G1 the repair drove three branches of the scan enable tree with a clock
inverter (``CKINVDCx20``), which the check's walk did not follow, and the
kept accept's gate enable, formed from the accept and final inputs through
eleven cells, missed its gate's setup by 50.3 ps:

::

    g_input[1].u_voq_ctrl.u_kept_gate.u_icg/ENA  -50.3 slack (VIOLATED)

The crossbar registers that take the final outputs from their new gated
clock missed by 30 to 39 ps. Those two groups were 0.074 and 0.214 mW of
the idle power, so they went back to the free clock. The flow's window on
register arrivals was 30 ps, against sign-off's 55.5 ps on port registers;
R18's latest register read within 1 ps of sign-off's port skew, so the
window is 40 ps. G2's hold of +7.24 ps missed the 7.5 ps goal on port
paths that the hold repair of missed ends left at its 10 ps margin, so the
tile's hold repair now aims at 12 ps.

6 Power of G2
=============

G2's tile, its row through the post-route stage (with the leakage
recovery of 11,546 row cells) and ``make power`` on them give the
following, against release 1.2's power run.

.. table:: Power at SS, release 1.2 against run G2 (mW)

   ==========================================  ========  ========  ========  ========
   class                                       1.2 idle  G2 idle   1.2 full  G2 full
   ==========================================  ========  ========  ========  ========
   tile clock trees, ungated part and gates    4.273     3.838     4.636     4.227
   tile registers on the ungated clock         2.990     1.760     3.748     2.480
   tile combinational                          2.038     0.856     33.812    32.728
   row registers                               0.769     0.769     0.755     0.754
   row clock tree                              0.656     0.711     0.858     0.913
   tile clock trees and registers behind       0.037     0.057     35.741    35.789
   gates
   row combinational and nets from tiles       0.000     0.000     18.223    17.065
   and SRAMs
   leakage LVT                                 1.639     1.286     1.190     0.970
   leakage SLVT                                0.367     0.287     0.238     0.175
   leakage RVT                                 0.472     0.524     0.398     0.433
   all standard cells                          13.243    10.087    99.602    95.533
   ==========================================  ========  ========  ========  ========

::

    PASS: idle std cell 10.087 mW is 10.56% of full std cell 95.533 mW (limit 15%)
    PASS: partial total 48.176 mW is 35.55% of full total 135.533 mW (limit 40%)
    PASS: idle std cell is 10.56% of full std cell (aim 12%)

Idle power fell by 3.16 mW, full load by 4.07 mW and the partial share
from 36.84% to 35.55%. At TT the idle share is 8.63%. The gates took
1.23 mW off the ungated registers and 1.18 mW off the tile combinational
cells, and the tree ahead of the gates lost 0.44 mW with the clock pins
that moved behind gates. The row's leakage recovery took 0.35 mW of LVT
leakage off at idle; the tile's took little, since its ports kept their
logic.

7 Run of make signoff at acdaf78
================================

Commit acdaf78 holds every change above but the tile ECO's hold repair
and its 10 ps hold margin. One ``make signoff`` and then ``make handoff``
ran in a fresh clone of it, from 17:23 to about 20:10 UTC (tile R19, row
F13). The row passed every check of its sign-off but ``levels``, and every
own check passed. The tile failed one goal:

::

    FAIL  goals        4 of 7 items passed, 0 s
            fail hold_slack_func_FF_ns: 0.006669 (at least 0.0075)

The worst ends are final inputs into the crossbar (``fin_in[86]`` into
``u_xbar_slice.fin_len[0][8][2]``). The ECO stage had read them at 7.5 to
8.6 ps on the finished tile's parasitics. Its one-buffer padding takes
only register ends with 50 ps of setup room, its hold repair ran only
below 0 ps, and its own routes then took another 1 to 2 ps. The row's
``levels`` check failed because the tile's sign-off failed:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail xbar_tile: build/signoff/xbar_tile/report.json says FAIL

Commit 457831b makes the ECO repair hold to 10 ps wherever it misses,
ports and ends without setup room included. On R19's finished tile (K2)
sign-off read hold +7.9 ps. The tile's hold repair had been raised to
12 ps after G2, which took R19 to 1,808 hold buffers, over release 1.2's
1,775; with the ECO's repair it went back to 10 ps (commit e6fc059), and
K3, the tile from the tree stage on that flow, read setup +10.2 ps and
hold +8.8 ps with 1,481 hold buffers and 54 ECO pads. Section 8 gives the
run of ``make signoff`` that followed.

.. table:: Release 1.2 against the run of acdaf78 and trial K3

   ==========================================  ==============  ==============  ==============
   figure                                      release 1.2     run of          K3 (tile only)
                                               (R18, E7)       acdaf78 (R19,
                                                               F13)
   ==========================================  ==============  ==============  ==============
   tile setup / hold, sign-off (ps)            +9.8 / +7.8     +12.8 / +6.7    +10.2 / +8.8
   row setup / hold, sign-off (ps)             +8.1 / +10.3    +13.9 / +10.2   n/a
   flat row setup / hold (ps)                  +8.1 / +9.7     +13.7 / +10.2   n/a
   row hold buffers                            3,452           651             n/a
   tile hold buffers                           1,775           1,808           1,481
   row placed cells (no tiles)                 28,513          26,126          n/a
   tile instances                              34,067          34,346          34,072
   row resized in place by the post-route      10              11,625          n/a
   stage (moved)                               (0)             (0)
   tile clock insertion, mean SS (ps)          219.5           222.8           n/a
   row registers' mean arrival, SS (ps)        661.8           657.2           n/a
   row port skew, SS (ps)                      2.8             44.4            n/a
   idle std cell / full at SS (mW)             13.243 /        10.085 /        n/a
                                               99.602          95.728
   idle share at SS (TT)                       13.30%          10.54%          n/a
                                               (11.18%)        (8.61%)
   partial share at SS                         36.84%          35.52%          n/a
   leakage LVT / SLVT / RVT, idle SS (mW)      1.639 / 0.367   1.291 / 0.272   n/a
                                               / 0.472         / 0.529
   worst top-cell drop VSS / VDD, SS (mV)      15.3 / 11.3     15.9 / 13.9     n/a
   ==========================================  ==============  ==============  ==============

The row port skew rose from 2.8 to 44.4 ps because the congestion input
registers are now clocked ahead of the mean by design; the bar is 55.5 ps.
The worst top-cell nodes moved to the west end's bus repeaters, which the
leakage recovery made RVT: on VSS (74.5, 150.1) um beside ``repeater_4317``
(``BUFx16f``, 15.87 mV), on VDD (72.3, 149.3) um beside ``repeater_4446``
(13.90 mV), against 18.9 mV. Every tile position stays under 1% of the
supply. Scan shift passed through all 34 chains (43,737 flops), the five
reset orders left no control output unknown, the SRAMs saw no enable at
idle, and the floorplan figures held (tile 53.4%, channels 4.5 um, SLVT
0.5% of the row). The row's mutants were caught at 93.3% of all and 90% of
the control ones (release 1.2: 95%).

``make handoff`` then wrote its 70 files. The pictures of that run's
layouts, drawn by ``make handoff``, are ``runs/row_layout_f13.png`` and
``runs/tile_layout_r19.png``. On the tile RTL of 7567b64, ``make
bench-bad`` rejected all 20 planted faults, the eight of the
``COLLISIONS`` logic among them.

8 Release run of bfb38e5
========================

One ``make signoff`` and then ``make handoff`` ran in a fresh clone of
commit bfb38e5, which holds every change above, from 21:10 to 23:58 UTC on
2026-12-24 (tile R20, row F14). Both levels gave ``SIGNOFF PASS`` with the
goals of release 1.3, every own check passed and ``make handoff`` wrote its
70 files, so bfb38e5 is release 1.3. Its record, with release 1.2 beside
it by class, is *R20 and F14: release 1.3, commit bfb38e5*
(``runs/release_bfb38e5.rst``).

.. table:: Release 1.2 against release 1.3

   ==========================================  ==============  ==============
   figure                                      release 1.2     release 1.3
                                               (R18, E7)       (R20, F14)
   ==========================================  ==============  ==============
   tile setup / hold, sign-off (ps)            +9.8 / +7.8     +10.2 / +8.8
   row setup / hold, sign-off (ps)             +8.1 / +10.3    +15.3 / +9.2
   flat row setup / hold (ps)                  +8.1 / +9.7     +15.0 / +9.2
   row hold buffers                            3,452           675
   tile hold buffers (ECO pads)                1,775 (0)       1,481 (54)
   row port skew, SS, bar 55.5 (ps)            2.8             50.8
   idle std cell / full at SS (mW)             13.243 /        10.090 /
                                               99.602          95.496
   idle share at SS (TT)                       13.30%          10.57%
                                               (11.18%)        (8.65%)
   partial share at SS                         36.84%          35.56%
   worst top-cell drop VSS / VDD, SS (mV)      15.3 / 11.3     16.1 / 13.6
   ==========================================  ==============  ==============

9 Trials after the release run
==============================

9.1 K4: an early tap for the tile's ingress flit registers
----------------------------------------------------------

Section 3.2 of C1 found the tile's ingress flit registers missing hold at
FF by 9.6 ps on average without padding, from the derate gap over 127 ps
of insertion against 25 to 35 ps of port wire. K4 takes the placement of
the release run's tile (R20) and, after the tree is built, moves the 16
clock gates of ``u_xbar_slice``'s flit registers from their leaf nets to a
tap of their own: one ``BUFx12`` amid the gates, fed from the root's net
by another beside the root. The flow can add ``BUFx2`` delay cells ahead
of the tap to bring the lead near 25 ps at FF; with none the lead was
28.9 ps, with one 19.0 ps, so none went in. The port register check holds
the early registers to a window of 50 ps, sign-off's bar less 5 ps, and
the others to 40 ps. The change is not in release 1.3. Its commit
(a9ed11f) was not kept in the repository; K4 was redone on the mainline
for the 1.0 GHz grade and stands behind the tile setting ``early_tap``
(merge commit 6006dd8), off by default (record *A1 to A15: closing the row
and the tile at 1.000 ns*).

.. table:: Tile hold buffers and timing, R20 against K4

   ===============================================  ===============  ===============
   figure                                           R20              K4
   ===============================================  ===============  ===============
   hold buffers (``make tile-hold-buffers``)        1,481            755
   ECO pads (``eco_hold``, outside that count)      54               27
   buffers on flit register inputs                  814 (+10 pads)   0
   buffers on scan inputs                           476 (+27)        511 (+24)
   buffers on the crossbar's final-match inputs     79 (+7)          121 (+3)
   buffers on ``desc_in``                           56 (+8)          58
   buffers on other registers                       56 (+2)          65
   flit registers' lead on the mean, SS / FF (ps)   none             40.9 / 24.3
   flit port hold at FF, mean / worst (ps)          +12.1 / +8.8     +14.3 / +10.2
   sign-off setup func SS / hold FF (ps)            +10.2 / +8.8     +9.7 / +8.7
   port skew at SS, bar 55.5 (ps)                   33.5             43.0
   mean insertion SS / FF (ps)                      222.5 / 128.2    219.4 / 126.3
   placed cells                                     34,072           33,149
   ===============================================  ===============  ===============

The flit registers met hold from their ports without a buffer, and the
tile's hold buffers halved. The lead moves the mean arrival, and with it
the port reference, earlier, so the allocator's inputs to the crossbar
took 42 more buffers and the scan inputs 35. The early registers' launches
into their scan neighbours need padding in shift mode. Sign-off's timing
group passed on the final tile (``--only timing``); the clocks check read

::

    port_skew/func/SS/clk 0.043016 ns (at most 0.05555), u_xbar_slice.g_input[13].flit_q[17]$_SDFF_PP0_/CLK at 0.1764, mean 0.2194; 0 of 3613 port registers over

so no ``[[timing.offset]]`` entry was needed. The global route stage's
overflow check failed on K4's netlist, with one track over on one gcell
edge at (67.3, 44.5) um among the tail-slot registers of queue control 0,
where the tree stage's setup repair had put 16 cells against R20's 10.
The mainline's flow routed the same placement without overflow. The trial
went on with that route accepted, and the detailed router left no
markers. Its full sign-off, views, GDS, the row on its views, flat
timing, power and the equivalence proof were not run. Moving ``desc_in``
too was judged not to pay, since its ports held +11.4 ps on average at
the tree stage while its launches held only +14.5 ps.

9.2 T2: the row's clock pin above the trunk's root
--------------------------------------------------

Section 4 of C1 traced the row's insertion to its tile pins (about 418 ps
at SS) to the ``clk`` pin at the northwest corner, four ``BUFx12`` east to
the trunk's root at x = 445.6 um and four more down the balanced trunk. T2
puts ``clk`` on the north edge at (429.708, 185.49) um on M5, in the gap
between the north pin groups of tiles 3 and 4 (419.6 to 434.5 um), so
that the port's first buffer feeds the root. Every tile then sees 18
trunk buffers instead of 20, two fewer levels, and about 430 um less
wire. No ingress pin moved, and the west pins were spread again without
``clk``. The floorplan check expects ``clk`` on the north edge and fails
on F13's placed row. The lags stay at 138 ps for the row registers and
112 ps for the early tap, both counted from the tile pin at FF, so the
port skew they set does not change. The change is not in release 1.3.
Its commit (e756237) was not kept in the repository; T2 was redone on the
mainline (commits 3f094b7, efead1f and 4230a71), with the row's
post-route stage reading its port reference on sign-off's parasitics,
which was the cause of the hold below. T2 ran first on R19's views,
against F13, and then on R20's. Clock arrivals are early and late, with
derates, from a timing session of their own on each sign-off run's
parasitics.

.. table:: Row clock and hold, F13 against T2

   ============================================  ===============  ===============  ===============
   figure                                        F13 (R19         T2 (R19          T2 (R20
                                                 views)           views)           views)
   ============================================  ===============  ===============  ===============
   ``clk`` to tile pins, SS, early / late (ps)   395 to 401 /     261 to 263 /     261 to 265 /
                                                 445 to 451       295 to 297       295 to 299
   ``clk`` to tile pins, FF, early / late (ps)   257 to 261 /     162 to 164 /     162 to 166 /
                                                 289 to 293       183 to 185       183 to 187
   row registers' mean arrival, SS / FF (ps)     657.2 / 408.9    507.5 / 304.1    507.7 / 305.1
   port skew at SS, bar 55.5 (ps)                44.4             43.5             39.3
   row hold buffers (bound 1,000)                651              472              502
   on congestion register inputs                 616              419              455
   on scan inputs                                19               50               41
   sign-off setup func SS (ps)                   +13.9            +12.3            +11.2
   sign-off hold FF (ps)                         +10.2            +8.8             +7.4
   ============================================  ===============  ===============  ===============

The ingress inputs gained 9 to 10 ps of hold at FF (ingress data from
+10.2 to +19.7 ps), the congestion inputs took 197 fewer buffers, and the
output ports gained nothing, since their launch and reference both sit
behind the trunk. The scan inputs took more buffers, on shift paths from
the early-tap ``cong_in_q`` registers into the lagged ``cong_remote``
registers. On R19's views sign-off's timing and ``frozen`` checks passed
(``--only timing,frozen``):

::

    hold func FF: cong_in[19] -> u_cong_exchange.cong_in_q[19]$_DFF_P_/D   0.0088 slack (MET)
    port_skew/func/SS/clk 0.043504 ns (at most 0.05555), u_cong_exchange.cong_in_q[173]$_DFF_P_/CLK at 0.464, mean 0.5075; 0 of 257 port registers over

On R20's views (``--only parasitics,slack,clocks``) hold read +7.4 ps,
under the 7.5 ps goal, at a padded scan input that the post-route repair
left at its 9 ps margin:

::

    hold func FF: scan_in[32] -> u_apb_bridge_clk.access_addr[8]$_DFFE_PP_/SI   0.0074 slack (MET)

A move of the pin needs the integration notes and pin list to say where
and why, and a post-route margin that covers the scan inputs. The row's
clock tree power, TT and a whole sign-off were not run for T2.

10 Not done
===========

K4 and T2 are trials outside release 1.3. K4 stopped the flow's global
route check on one overflow, and T2 on R20's views left hold 0.1 ps under
the goal, so neither went in. The tile's leakage recovery keeps its port
logic, since the room at the tile's pins would come from a row built on
that tile's own views. TT's clock figures and the FF corner's power were
not taken.
