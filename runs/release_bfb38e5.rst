.. ===========================================================================
.. release_bfb38e5.rst : make signoff and make handoff of release 1.3
.. ===========================================================================

========================================
R20 and F14: release 1.3, commit bfb38e5
========================================

1 Run
=====

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` ran in a
fresh clone of commit bfb38e5 on 2026-12-24. The commit holds revision 2 of
the register block synthesized from ``rtl/``, the second set of tile clock
gates, the hold repair of missed ends only, the early tap of the row's
congestion input registers with its 112 ps lag, the leakage recovery in both
post-route stages and the tile ECO's hold repair to 10 ps (record *H1 to
H5, K1 to K4, G1, G2, L1, T2: power and hold recovery runs*).
``tb/pending`` holds the locked ``*`` row and lists no item.

The run started at 21:10 UTC. The tile reached its final layout at 21:32
and passed its sign-off at 22:09. The row's final layout, after its
post-route timing stage, was written at 22:14 and its sign-off ended at
23:41. The own checks ended at about 23:50 and ``make handoff`` at 23:58.
``make signoff`` and ``make handoff`` both exited with status 0. Release
1.3 is this commit, with tile R20 and row F14.

2 Tile
======

R20 passed every check of its sign-off, the goals of release 1.3 among
them:

::

    PASS  slack        45 of 45 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 2194 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

Setup is +10.2 ps at func SS (``fin_in[42]`` into a grant register of output
0) and hold +8.8 ps at FF in every mode (``ing_flit_data[243]`` into a flit
register of input 7), against goals of 8.0 and 7.5 ps. The tile equals
trial K3 in every figure: 34,072 placed instances, 53.2% utilization, 1,481
hold buffers and 54 one-buffer pads of its ECO stage. The ECO's leakage
recovery took 270 LVT cells to RVT and kept the 13,262 cells of the port
logic. Two mutants of the tile's draw survive, both on a clock gate's
enable (``doc/design_review.rst``, section 2.2).

3 Row
=====

F14 passed every check of its sign-off:

::

    PASS  frozen       6 of 6 items passed, 136 s
    PASS  slack        63 of 63 items passed, 600 s
    PASS  clocks       24 of 24 items passed, 2442 s
    PASS  mutants      2 of 2 items passed, 4975 s
    PASS  drc          3 of 3 items passed, 5198 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS xbar_row: 30 passed; not applicable: antenna, rebuilt,
    faults, record

Setup is +15.3 ps at func SS (``ing_flit_valid[0]`` into tile 7) and hold
+9.2 ps at FF in every mode, on a path from an early-tap congestion
register into ``u_cong_exchange.cong_remote[3]``. The post-route stage
added 6 hold buffers, resized 11,602 cells in place (the leakage recovery
to RVT) and moved none, which sign-off's ``frozen`` figures give. The port
skew check read

::

    port_skew/func/SS/clk 0.050826 ns (at most 0.05555), u_cong_exchange.cong_in_q[154]$_DFF_P_/CLK at 0.6172, mean 0.668; 0 of 257 port registers over

which is 6.4 ps more than F13's 44.4 ps, since the row registers' mean
arrival moved from 657.2 to 668.0 ps on R20's views while the early tap
moved less. Four mutants of the row's draw survive. Row mutants 26 and 90
are argued equivalent and 30 changes a tile gate enable
(``doc/design_review.rst``, section 2). Mutant 114 inverts bit 1 of the
flowlet prescaler's upper count in tile 0 (``flowlet_table.sv``, line 67),
a register that the second gate set put behind the carry of the low four
bits. It moves only the ticks of time units of 64 cycles or more, which no
run of the locked bench sets, so it stays open (``doc/design_review.rst``,
section 2.3). The row caught 93.3% of all its mutants and 90% of the
control ones, against bars of 85% and 70%.

4 Own checks
============

Every own check passed on F14 with R20 in every tile position.

.. table:: Own checks of release 1.3

   =========================  =====================================================
   check                      result
   =========================  =====================================================
   ``scan-shift``             34 of 34 chains, 43,737 flops, 27.4 us simulated
   ``reset-x``                no control output unknown in all five reset orders
   ``flat-timing``            setup +15.0 ps at func SS, hold +9.2 ps at FF; the
                              20 worst paths within +9.5 ps of sign-off
   ``floorplan-metrics``      tile 53.2% of 54%, channels 4.536 um, SLVT 0.5% of
                              the tile and of the row, none in the top
   ``power``                  idle 10.57% of full load at SS (aim 12%, limit 15%),
                              partial 35.56% (limit 40%); TT 8.65% and 34.76%
   ``sram-enables``           no enable while idle; 3,548 to 3,600 an SRAM at full
                              load
   ``ir-drop``                top cells 16.13 mV (VSS) and 13.58 mV (VDD) at SS,
                              limit 18.9 mV; tiles at most 0.91%
   ``row-hold-buffers``       675, at most 1,000
   ``tile-hold-buffers``      1,481, at most 1,775
   =========================  =====================================================

The worst top-cell node of both rails is beside the west end's bus
repeater ``repeater_4555`` (``BUFx16f``, RVT since the leakage recovery),
at (74.5, 150.1) um on VSS and (74.5, 149.9) um on VDD. ``make ir-drop``
names the switching cells nearest each:

::

    top cells VSS: worst 16.13 mV at repeater_4555, 16.07 mV merged
      worst node at (74.466, 150.120) um; nearest switching cells (um from it, load, own drop):
        repeater_4555      BUFx16f_ASAP7_75t_R   0.13 um   21.76 uW  16.13 mV
        _06039_            OA332x1_ASAP7_75t_R   0.33 um    0.01 uW  15.89 mV
        load_slew17806     BUFx3_ASAP7_75t_R     0.46 um    0.05 uW  14.38 mV
    top cells VDD: worst 13.58 mV at repeater_4555, 13.66 mV merged

F13's worst VSS node was at the same place, beside that run's
``repeater_4317``. Release 1.2's worst node (15.3 mV) was beside three of
ECO 1's new cells. The SRAMs read
12.14 mV (VSS, SRAM 1) and 9.08 mV (VDD, SRAM 15). At TT, as a record, the
top cells read 17.67 mV against 21.0 mV.

5 Release 1.2 against release 1.3
=================================

Release 1.2's figures below come from its tile R18 and row E7 built again
from commit 4721c81 in a development build (``make tile-final``, ``make
eco-final`` and ``make power``). The rebuilt row holds E7's 28,513 placed
cells and 3,452 hold buffers, its ECO again added 272 cells, removed 98
and resized 10, and its power equals release 1.2's to the last digit
(13.243 mW idle, 99.602 mW full load at SS). Release 1.3's figures are
those of R20 and F14. Instances are counted in the final DEF by the kinds of
``make row-instances`` (``scripts/row_instances.py``), and the tile's by
the same rules.

5.1 Instances by kind
---------------------

The tile's instances by kind are given below.

.. table:: Tile instances by kind

   ==============================  ================  ================
   kind                            R18 (1.2)         R20 (1.3)
   ==============================  ================  ================
   clock gates                     172               181
   registers                       5,355             5,355
   port buffers                    1,967             1,959
   hold buffers                    1,775             1,481
   clock tree buffers              340               345
   repair buffers                  2,290             2,480
   other logic                     22,168            22,271
   placed                          34,067            34,072
   RVT / LVT / SLVT                25,358 / 8,405    24,901 / 8,988
                                   / 304             / 183
   ==============================  ================  ================

R20's other logic holds the ECO stage's 54 one-buffer hold pads. Its nine
more clock gates are the second gate set. The tile has 583 more LVT cells
and 121 fewer SLVT cells, which the flow's repairs chose; their cause was
not traced.

The row's own instances, without the tiles' contents, are given below.

.. table:: Row instances by kind, tiles aside

   ==============================  ================  ================
   kind                            E7 (1.2)          F14 (1.3)
   ==============================  ================  ================
   clock gates                     32                32
   registers                       901               901
   bus repeaters                   5,205             5,189
   port buffers                    9,297             9,299
   hold buffers                    3,452             675
   clock tree buffers              71                107
   repair buffers                  6,434             6,796
   tie cells                       1,052             1,052
   other logic                     2,069             2,092
   placed, SRAMs aside             28,513            26,143
   RVT / LVT / SLVT                16,684 / 11,819   25,526 / 617
                                   / 10              / 0
   ==============================  ================  ================

F14 has 25 more lag cells (``row_clock_delay``), those of the early tap,
and 11 more tree buffers. The leakage recovery took 11,602 of the row's LVT
cells to RVT.

5.2 Leakage by flavour
----------------------

Leakage is given below at SS on the idle workload, from the power tool's
report of every instance, sorted by each instance's flavour.

.. table:: Leakage at SS, idle (mW)

   ==================  ========  =======  =======  =======  =======
   level               release   RVT      LVT      SLVT     total
   ==================  ========  =======  =======  =======  =======
   eight tiles         1.2       0.426    1.179    0.362    1.966
                       1.3       0.421    1.270    0.261    1.952
   row's own cells     1.2       0.046    0.460    0.005    0.512
                       1.3       0.104    0.024    0.000    0.128
   whole row           1.2       0.472    1.639    0.367    2.478
                       1.3       0.525    1.294    0.261    2.080
   ==================  ========  =======  =======  =======  =======

The row's recovery removed 0.44 mW of LVT leakage. The tiles' stayed where
it was, since their recovery keeps the port logic (13,262 cells) and they
hold more LVT cells than R18.

5.3 Clock insertion and skew
----------------------------

Insertion to the port registers is given below as the mean of early and
late arrival, from the port skew reports of ``make handoff`` (release 1.2's
read within 0.1 ps of release 1.1's, ``doc/integration.rst``, section
5.2).

.. table:: Clock insertion to the port registers (ps)

   ==============================================  ======  ======  ======  ======
   point                                           1.2 SS  1.3 SS  1.2 FF  1.3 FF
   ==============================================  ======  ======  ======  ======
   row ``clk`` pin to tile ``clk`` pins            418     428     269     276
   tile ``clk`` pin to its link input registers    219     222     127     128
   tile ``clk`` pin to its link output registers   224     225     130     131
   row ``clk`` pin to ``cong_in`` registers        665     616     412     386
   row ``clk`` pin to ``cong_out`` registers       662     674     407     414
   row ``pclk`` pin to APB registers               80      92      44      50
   ==============================================  ======  ======  ======  ======

Sign-off's clock figures are given below, the mean arrival at func SS and
the skews as sign-off's figures state them. Release 1.2's come from
sign-off's ``clocks`` check run alone (``--only clocks``) on the rebuilt
R18 and E7.

.. table:: Sign-off clock figures (ps)

   ==============================  ========  ========
   figure                          1.2       1.3
   ==============================  ========  ========
   tile mean register arrival      219.5     222.5
   tile clock skew                 40.1      42.3
   tile port skew (bar 55.5)       28.2      33.5
   row registers' mean arrival     661.8     668.0
   row clock skew                  18.9      78.6
   row port skew (bar 55.5)        3.1       50.8
   ==============================  ========  ========

The tile pins are clocked 10 ps later than in release 1.2 at SS; the
trunk is the same flow's, on a row placed and routed afresh, and the
difference was not traced further. The ``cong_in`` registers sit on the
early tap, about 51 ps ahead of the row registers' mean at SS, which sets
the row's port skew and raised its clock skew from 18.9 to 78.6 ps. The
other row registers keep their 138 ps lag at FF.

5.4 Hold buffers by class
-------------------------

``scripts/row_hold_buffers.py`` (``make row-hold-buffers`` and ``make
tile-hold-buffers``) classes each hold buffer by the path it pads. The
tile's are given below; the ECO stage's pads are named ``eco_hold`` and
are not in its count.

.. table:: Tile hold buffers by class

   ==============================  ==========  ==========
   class                           R18 (1.2)   R20 (1.3)
   ==============================  ==========  ==========
   register D pins                 1,234       960
   of them in the crossbar slice   1,068       893
   scan inputs                     481         476
   others                          59          45
   several classes                 1           0
   total                           1,775       1,481
   ECO pads, not counted           0           54
   ==============================  ==========  ==========

Repair of missed ends only took 294 buffers off the tile, most of them off
the crossbar slice's flit registers, whose ports still miss hold by the
derate gap over the tile's insertion (record *C1*, section 3.2).

The row's are given below.

.. table:: Row hold buffers by class

   ==============================  ==========  ==========
   class                           E7 (1.2)    F14 (1.3)
   ==============================  ==========  ==========
   output ports                    1,900       0
   row register D pins             1,130       603
   of them congestion inputs       1,119       602
   tile ingress inputs             410         0
   tile egress credits             1           0
   scan inputs                     7           28
   scan enable and test mode       4           8
   others                          0           3
   several classes                 0           33
   total                           3,452       675
   ==============================  ==========  ==========

The output ports and tile inputs met hold before repair and lost all their
buffers once the repair left met ends alone. The congestion inputs, on the
early tap, took 602 buffers against 1,119. The 33 buffers of several
classes pad scan inputs and other paths at once.

5.5 Power by class
------------------

The classes of the power datasheet (section 3.3) are given below at SS,
for the whole row, from ``make power`` on each release's layouts.

.. table:: Power at SS by class (mW)

   ========================================  ========  ========  ========  ========
   class                                     1.2 idle  1.3 idle  1.2 full  1.3 full
   ========================================  ========  ========  ========  ========
   row clock tree                            0.656     0.716     0.858     0.918
   tile clock trees, ungated part and gates  4.273     3.838     4.636     4.227
   tile clock trees behind gates             0.008     0.015     8.914     8.802
   tile registers on the ungated clock       2.990     1.760     3.748     2.479
   tile registers behind gates               0.029     0.042     26.827    26.987
   row registers                             0.769     0.783     0.755     0.771
   tile combinational                        2.038     0.856     33.812    32.747
   row combinational                         0.000     0.000     16.282    15.176
   row nets driven by tiles and SRAMs        0.000     0.000     1.941     1.820
   leakage RVT                               0.472     0.525     0.398     0.433
   leakage LVT                               1.639     1.294     1.190     0.977
   leakage SLVT                              0.367     0.261     0.238     0.158
   standard cells                            13.243    10.090    99.602    95.497
   ========================================  ========  ========  ========  ========

Idle power fell by 3.15 mW. The second gate set took 1.23 mW off the tile
registers on the ungated clock and 1.18 mW off the tile combinational
cells, and the tree ahead of the gates lost 0.44 mW with the clock pins
that moved behind gates. Leakage fell by 0.40 mW. The row's clock tree
rose by 0.06 mW with its 36 more cells. At TT the idle share is
8.65% (release 1.2: 11.18%).

6 Hand-off
==========

``make handoff`` wrote its 70 files in ``build/handoff/``, with the
manifest of commit bfb38e5. The pictures of R20 and F14 that it drew are
``runs/tile_layout_r20.png`` and ``runs/row_layout_f14.png``.

Both configurations then ran again with sign-off's release bars
(``--release``, each with an ``--out`` of its own) on the run's layouts,
from 23:59 UTC. Each passed, and its ``record`` check found every figure
equal to ``runs/signoff.csv``, which holds the figures of this run:

::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS xbar_row: 31 passed; not applicable: antenna, rebuilt, faults

7 Not checked
=============

Glitch power, SRAM leakage and the drop inside the SRAMs are not judged,
and the SRAM has a typical view only (``doc/integration.rst``, section 7).
The FF corner's power and the shift and capture modes' power were not
taken. The tile's hold buffer count leaves out the ECO stage's 54 pads,
which are named ``eco_hold``; with them the tile holds 1,535 delay cells,
still under release 1.2's 1,775.
