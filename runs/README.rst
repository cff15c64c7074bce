.. ===========================================================================
.. README.rst : table of the tile layout runs
.. ===========================================================================

=================
Tile layout runs
=================

1 Runs
======

Each run below took ``xbar_tile`` through synthesis, floorplan, power grid,
scan swap, timing-driven global placement, scan stitch and placement repair
with ``make tile-place`` (``make tile-ci`` for R5 and R7), on the RTL of the
commit in the third column. R7 ran in a fresh clone of the repository, as
CI does, and took 54 s for all of ``tile-ci``. Up to R7 timing is at the
slow corner (SS, RVT and LVT) on placement parasitics with an ideal clock,
so hold is not yet meaningful, and the overflow column gives the tightest
global-routing area that ``check_routability`` found, as a share of what
detailed routing fills with ease.

From R8 on, the runs went on through the clock tree, global and detailed
routing and fill (``make tile-final``, under two minutes from synthesis).
Their timing is extracted from the routed tile, WNS and TNS are setup at
SS, hold is the worse of SS and FF, overflow counts tracks over the global
route's capacity, and DRC counts the router's markers.

The table lists every run on the project's RTL. Area is the cell area with
taps and without fill, and utilization is that area over the core.

.. table:: Tile runs

   ===  =======  =======  ======  ======  =======  ======  =========  ===  ==========  =======  ======  ======
   run  flow     RTL      stage   WNS     TNS      hold    overflow   DRC  instances   area     util.   core
                                  (ps)    (ps)     (ps)    (top)           (no taps)   (um2)    (%)     (um)
   ===  =======  =======  ======  ======  =======  ======  =========  ===  ==========  =======  ======  ======
   R1   71493e6  175be76  placed  -10.9   -108.6   11.3    routable   n/a  34,252      5275.7   50.1    102.5
   R2   c4adcc0  e27c857  placed  5.9     0.0      20.5    routable   n/a  33,624      5182.4   50.3    101.5
   R3   c466379  e27c857  placed  2.5     0.0      13.0    routable   n/a  33,102      5152.8   50.0    101.5
   R4   92e5308  baf775c  placed  -25.6   -1685.7  17.2    routable   n/a  34,052      5217.3   49.6    102.5
   R5   27c919e  baf775c  placed  4.1     0.0      24.4    112%       n/a  33,217      5165.5   50.2    101.4
   R6   27c919e  baf775c  cts     -28.9   -1398.1  8.8     n/a        n/a  n/a         5347.8   51.9    101.4
   R7   d400647  a347772  placed  3.3     0.0      25.8    113%       n/a  32,857      5124.1   49.8    101.4
   R8   cb270df  e9919a7  routed  -21.5   -525.9   4.2     0          0    34,689      5041.2   53.1    97.4
   R9   3414ac6  e9919a7  routed  -23.1   -278.9   5.4     0          0    34,608      5040.5   53.1    97.4
   R10  845ff22  90eb2c0  routed  -14.4   -121.5   9.5     0          0    33,655      4954.5   53.4    96.2
   R11  33b1197  90eb2c0  routed  -3.6    -9.4     9.6     0          0    33,371      4901.1   52.9    96.2
   R12  d3bd757  355153c  ECO     7.0     0.0      8.7     0          0    33,657      4953.0   53.1    96.5
   R13  7d2ae57  c7a9e3e  ECO     9.5     0.0      8.0     0          0    34,061      4982.7   53.0    97.0
   R14  0e81abe  c7a9e3e  ECO     9.5     0.0      8.0     0          0    34,061      4982.7   53.0    97.0
   R15  e3b88bb  e5bf543  ECO     9.8     0.0      7.8     0          0    34,067      4990.4   53.1    97.0
   R16  19c8df7  e5bf543  ECO     9.8     0.0      7.8     0          0    34,067      4990.4   53.1    97.0
   R17  e313b6e  e5bf543  ECO     9.8     0.0      7.8     0          0    34,067      4990.4   53.1    97.0
   R18  4721c81  e5bf543  ECO     9.8     0.0      7.8     0          0    34,067      4990.4   53.1    97.0
   K1   43e28c6  e5bf543  ECO     10.6    0.0      8.7     0          0    33,820      4959.6   52.8    97.0
   G2   2e16681  7567b64  ECO     11.9    0.0      7.2     0          0    34,023      4996.8   53.2    97.0
   R19  acdaf78  7567b64  ECO     12.8    0.0      6.7     0          0    34,346      5019.4   53.4    97.0
   K2   457831b  7567b64  ECO     12.8    0.0      7.9     0          0    n/a         n/a      n/a     97.0
   K3   e6fc059  7567b64  ECO     10.2    0.0      8.8     0          0    34,072      5000.4   53.2    97.0
   R20  bfb38e5  7567b64  ECO     10.2    0.0      8.8     0          0    34,072      5000.4   53.2    97.0
   K4   a9ed11f  7567b64  ECO     9.7     0.0      8.7     1          0    33,149      n/a      n/a     97.0
   R21  8362775  e3272f6  ECO     22.7    0.0      9.1     0          0    33,883      4997.2   53.2    97.0
   R22  64f97d3  d09c8c9  ECO     18.9    0.0      9.8     0          0    34,155      5009.7   53.3    97.0
   R23  b163c83  d09c8c9  ECO     18.9    0.0      9.8     0          0    34,155      5009.7   53.3    97.0
   F16  e2b9ff2  baf775c  placed  -0.4    -0.4     25.3    112%       n/a  31,454      4729.4   50.4    96.9
   F64  e2b9ff2  baf775c  placed  -2.5    -4.4     26.6    115%       n/a  35,847      5918.5   49.5    109.4
   ===  =======  =======  ======  ======  =======  ======  =========  ===  ==========  =======  ======  ======

R12, R13 and R14 ran in fresh clones through ``make signoff``, with the tile's
timing ECO as the last layout stage, and their timing is sign-off's own
(setup at SS, hold at FF, extracted by sign-off). R13 holds the clock
gates of commits e5725e5 to c7a9e3e. All three passed the whole sign-off
of the tile (``SIGNOFF PASS xbar_tile``). R14 has the fixed outline of
commit 0e81abe and repeats R13 exactly.
R15, R16, R17 and R18 are the runs of ``make signoff`` of commits e3b88bb,
19c8df7, e313b6e and 4721c81, on the RTL of e5bf543, in fresh clones;
each passed the whole sign-off of the tile, and R16 to R18 repeat R15
exactly. R16 is the tile of release 1.1 and R18 that of release 1.2.

K1, G2 and K2 are trials of release 1.3 in development builds, R19 the run
of ``make signoff`` of commit acdaf78 in a fresh clone (record *H1 to H5,
K1 to K4, G1, G2, L1, T2: power and hold recovery runs*,
``release13_recovery.rst``);
their timing is sign-off's. K1 is R18's flow with the hold repair of
missed ends only, G2 the second set of tile clock gates, R19 G2 with the
tile's hold repaired 12 ps past its check. R19 passed every check of the
tile's sign-off but its hold goal: +6.7 ps against the 7.5 ps of release
1.3, on final inputs that the ECO stage had read at 7.5 to 8.6 ps before
its own routes. K2 is R19's finished tile through the ECO stage of commit
457831b, which repairs hold to 10 ps wherever it misses, and K3 the same
flow from the tree stage with the hold repair's margin back at 10 ps:
1,481 hold buffers and 54 ECO pads.
R20 is the run of ``make signoff`` of commit bfb38e5 in a fresh clone,
the tile of release 1.3 (``release_bfb38e5.rst``). It passed the whole
sign-off of the tile with the goals of release 1.3 and repeats K3 in
every figure. K4 is a trial on R20's placement with the ingress flit
registers on an early tap of the tile's tree (commit a9ed11f, not kept;
redone on the mainline as the setting ``early_tap``): 755
hold buffers and 27 ECO pads. Its global route kept one track of
overflow, which the flow's check rejects, and the trial went on past it by
hand; its timing is sign-off's timing group on the final tile.
R21 is the run of ``make signoff`` of commit 8362775 in a fresh clone,
the tile of release 1.4 (``release_8362775.rst``), closed at 1.000 ns. It
passed the whole sign-off of the tile at both grades, with the same setup
of +22.7 ps at 1.111 and 1.000 ns, since its worst path starts at an input
whose budget follows the period.
R22 is the run of ``make signoff`` of commit 64f97d3, the tile of release
1.5 (``release_64f97d3.rst``), on the repaired RTL of d09c8c9 with its
ingress valid pins budgeted 30 ps later than in R21. It passed the whole
sign-off of the tile at both grades, with setup +19.7 ps at 1.111 ns and
+18.9 ps at 1.000 ns (the table gives the latter) and hold +9.8 ps.
R23 is the run of ``make signoff`` of commit b163c83, the tile of release
1.6 (``release_b163c83.rst``). The tile's RTL is that of R22, and R23
equals R22 in its DEF, netlist and timing views, and in every figure of
its sign-off at both grades.

R6 is a trial clock tree with setup and hold repair on R5's placed tile, by
hand and outside the flow's stages. R9 and R11 start from the placed tile
of R8 and R10. F16 and F64 set ``FLOWLET_ENTRIES`` to 16 and 64 at
synthesis (``TILE_FLOWLET``); all others build the RTL's value, 32 up to R7
and 16 from R8 on. Every run from R3 on passed ``check_floorplan.py``, and
R5, R7 and R10 passed all of ``make tile-ci``.

2 Records
=========

The runs that decided something have a record of their own.

.. table:: Run records

   ======  ==================================  ========================================
   run     record                              decision
   ======  ==================================  ========================================
   R1      ``tile_r1_first_placement.rst``     outline, pin plan and flow order hold;
                                               synthesis guarded against RTL edits
   R3      ``tile_r3_edge_keepouts.rst``       edge keep-outs soft, not partial
   R4, R5  ``tile_r5_tile_id_budget.rst``      ``tile_id`` timed with a 50 ps budget
   R6      ``tile_r6_cts_trial.rst``           15% growth for tree and repair holds
   R8      ``tile_r8_first_route.rst``         LVT tree on M5 wire values, 15% of
                                               the tracks held back; first sign-off
   R9      ``tile_r9_useful_skew.rst``         later clocks for registers fed late
                                               by ports
   R10,    ``tile_r11_tree_bound.rst``         skew bound of 40 ps, port buffers
   R11                                         sized after repair
   R12     ``tile_r12_slvt_eco.rst``           ECO stage on sign-off parasitics with
                                               SLVT twins; leaf moves kept under
                                               their own clock gate
   F16     ``tile_flowlet_study.rst``          cell counts for the choice of
                                               ``FLOWLET_ENTRIES``
   K1 to   ``release13_recovery.rst``          hold repair of missed ends only; second
   K4, G2                                      gate set; ECO repairs hold to 10 ps;
                                               the flit registers' early tap (K4) left
                                               out on one track of overflow
   R20     ``release_bfb38e5.rst``             release 1.3 tile: whole sign-off with
                                               the 8.0 and 7.5 ps goals
   ======  ==================================  ========================================

3 Row runs
==========

3.1 Floorplan
-------------

The row is one strip of eight tiles in R0, west to east in index order.
Each tile steps 103.680 um, a whole number of 1.728 um units, so that the
tiles' M3, M5 and M7 pins meet the row's tracks; with the tile's 98.334 um
that leaves channels of 5.346 um. The bands and ends below come from the
row settings and give a die of 848.502 x 184.950 um.

.. table:: Row floorplan (run F1)

   ===========  ==========  ===================================================
   part         size (um)   contents
   ===========  ==========  ===================================================
   north band   42.120      16 SRAMs against the north edge, each pair 18.44 um
                            apart around its tile's SRAM pins, halos of 3 um;
                            ingress port buffers; long-net repeaters
   tile row     98.550      eight tiles, channels kept free of cells
   south band   42.120      allocator repeaters in 32 rows from 4.32 um below
                            the tiles; egress port buffers
   west end     16.200      APB, bridge, register file, congestion inputs
   east end     6.048       the 64 ``cong_out`` registers, in a region
   ===========  ==========  ===================================================

The grid has M1 and M2 rails, M5 and M6 straps every 10.8 um in the bands,
M7 straps every 5.4 um over the whole die onto the tiles' M6 pins, and
1.6 um M8 and M9 straps every 8 um. ``signoff/xbar_row_bumps.toml`` places
68 bumps of 16 um on a 50 um grid, VDD and VSS in a checkerboard, each fed
on the two M9 straps of its net under the pad.

3.2 Runs
--------

Each run took ``xbar_row`` from row synthesis (tiles as black boxes) through
the stage named, with ``make row-place``, ``row-cts`` or ``row-route``.
Timing is at the slow corner on placement estimates unless the stage says
otherwise; the allocator columns give the worst of the request, grant and
accept paths between tiles 0 and 7, both ways. The tile views were early
ones from the placed tile, or the tile flow's final views of the time.

.. table:: Row runs

   ===  =======  =====  ======  ========  ========  ========  ==========  =========  ======
   run  flow     tile   stage   request   grant     accept    instances   hold       router
                 views          (ps)      (ps)      (ps)      (no taps)   buffers    markers
   ===  =======  =====  ======  ========  ========  ========  ==========  =========  ======
   P1   8beda5a  early  placed  -130.7    -204.1    -215.6    21,958      n/a        n/a
        before
   P2   8beda5a  early  placed  159.6     11.9      28.4      20,144      n/a        n/a
   P3   46530f6  final  placed  186.8     67.9      46.6      19,412      n/a        n/a
   C5   6042fa6  final  cts     n/a       n/a       n/a       n/a         1,985      n/a
   D1   cf11143  final  routed  n/a       n/a       n/a       n/a         n/a        245,319
        before
   F1   c78845b  final  routed  165.9     32.1      58.0      19,253      7,510      2,266
   F2   212e518  final  routed  165.6     33.8      57.1      30,258      5,923      0
   F3   897a168  final  routed  -29.7     -21.7     -9.0      26,180      7,380      0
   F4   0abbc11  final  routed  165.6     33.8      57.1      30,808      6,473      0
   F5   d3bd757  R12    routed  155.5     94.1      112.4     34,800      10,663     18
   F6   7d2ae57  R13    routed  148.1     104.3     116.2     31,296      6,557      0
   F7   0e81abe  R14    routed  153.8     92.9      116.7     34,011      9,254      0
   F8   e3b88bb  R15    routed  n/a       n/a       n/a       31,420      6,228      0
   F9   5e99da5  R15    routed  n/a       n/a       n/a       n/a         3,452      0
   F10  19c8df7  R16    routed  n/a       n/a       n/a       28,339      3,452      0
   F11  e313b6e  R17    routed  n/a       n/a       n/a       28,339      3,452      0
   F12  4721c81  R18    routed  n/a       n/a       n/a       28,339      3,452      0
   E5   9c3c4d0  final  ECO 1   n/a       n/a       n/a       28,513      3,452      0
   E6   e313b6e  R17    ECO 1   n/a       n/a       n/a       28,513      3,452      0
   E7   4721c81  R18    ECO 1   n/a       n/a       n/a       28,513      3,452      0
   H1   c575bdf  R18    routed  n/a       n/a       n/a       n/a         4,156      0
   H2   43e28c6  R18    routed  n/a       n/a       n/a       n/a         750        0
   H3   43e28c6  R18    post    n/a       n/a       n/a       n/a         722        0
   H4   2f72a32  K1     post    n/a       n/a       n/a       n/a         749        0
   H5   c99c405  G2     post    n/a       n/a       n/a       n/a         704        0
   F13  acdaf78  R19    post    n/a       n/a       n/a       26,126      651        0
   F14  bfb38e5  R20    post    n/a       n/a       n/a       26,143      675        0
   T2   e756237  R19    post    n/a       n/a       n/a       n/a         472        0
   F15  8362775  R21    post    1.4       30.2      28.9      24,609      549        0
   F16  64f97d3  R22    post    9.9       21.2      27.4      24,175      406        0
   F17  b163c83  R23    post    9.0       8.1       21.7      24,292      483        0
   B0   0e81abe  final  routed  153.8     92.9      116.7     34,011      9,254      0
   T1   a726495  final  routed  154.1     90.6      116.9     28,400      3,262      0
   T5   a726495  final  routed  154.1     90.6      116.9     28,740      3,629      0
   T6   a726495  final  routed  154.1     90.6      116.9     27,772      2,604      0
   T8   a726495  final  routed  154.1     90.6      116.9     29,146      4,044      0
   ===  =======  =====  ======  ========  ========  ========  ==========  =========  ======

F5 and F6 ran in fresh clones through ``make signoff`` on the final views
of tiles R12 and R13. Their allocator columns are placed estimates, their
instances are sign-off's placed cells of the row, without the tiles, and
their hold buffers are counted by name in the routed DEF. F5 missed setup
at sign-off by 9.3 ps on 60 congestion inputs behind hold buffers, F6 by
33.6 ps on one SRAM gate enable (``release_7d2ae57.rst``). F7 is the
release run of commit 0e81abe, whose layout B0 rebuilds; it missed setup by
22.5 ps on six ingress inputs into tile 0 (``release_0e81abe.rst``). F8
is release 1.0 (``release_e3b88bb.rst``), on tile R15 with the RTL of
e5bf543; sign-off's timing misses by 14.0 ps there, and its instances are
sign-off's placed cells.
F10 is release 1.1 (``release_19c8df7.rst``), the flow of F9 on tile
R16 in a fresh clone through ``make signoff``: it passed the whole sign-off
with setup +2.2 ps at func SS and hold +10.3 ps at FF, and its instances
are sign-off's placed cells. F11 is the release row built again from the
same flow on tile R17 in the fresh clone of e313b6e, and passed its whole
sign-off again; F12 is the same in the fresh clone of 4721c81, on tile
R18.

E5, E6 and E7 are ECO 1 on the routed release row (``eco1_collisions.rst``):
272 cells added, 98 removed, ten resized in place to SLVT and none moved.
E5 ran on a development build, E6 in the fresh clone of e313b6e on F11,
where ``make signoff`` passed all three sign-offs but stopped before the
own checks (``eco1_collisions.rst``, section 4). E7 is release 1.2, the
fresh clone of 4721c81 on F12, where ``make signoff`` passed all three
sign-offs and every own check and ``make handoff`` wrote the ECO row's
views. Sign-off's timing of all three is setup +8.1 ps at func SS and hold
+10.3 ps at FF; their instances are sign-off's placed cells and their hold
buffers are those of F10, none added or removed.

H1 to H5 are the row trials of release 1.3 in development builds and F13
the row of the run of ``make signoff`` of commit acdaf78 in a fresh clone
(``release13_recovery.rst``); "post" is the row after its post-route
timing stage. H1 is revision 2 synthesized from RTL with release 1.2's
flow, H2 to H5 take the hold repair of missed ends only and the early tap
of the congestion input registers (H2 before the layout mode held
``test_mode`` and without the post-route stage), and H4 on add the
leakage recovery and the early tap's lag.
F13 passed every check of the row's sign-off with setup +13.9 ps and hold
+10.2 ps, but its levels check, since its tile R19 missed the hold goal.
Its instances are sign-off's placed cells.
F14 is the row of release 1.3, the run of ``make signoff`` of commit
bfb38e5 in a fresh clone on tile R20 (``release_bfb38e5.rst``). It passed
the whole sign-off of the row, the goals and ``levels`` included, with
setup +15.3 ps and hold +9.2 ps, and every own check. T2 is a trial of
F13's flow with the row's ``clk`` pin on the north edge above the trunk's
root (commit e756237, not kept; redone on the mainline in commit
3f094b7), whose insertion to the tile pins fell from
about 423 to 279 ps at SS (mean of early and late); its hold buffers are
those of ``make row-hold-buffers``.

F15 is the row of release 1.4, the run of ``make signoff`` of commit
8362775 in a fresh clone on tile R21 (``release_8362775.rst``), the layout
of attempt A15 closed at 1.000 ns. It passed the whole sign-off of the row
at both grades (``xbar_row`` and ``xbar_row_1000``), with setup +8.7 ps and
hold +11.8 ps at 1.000 ns, and every own check at both grades. Its
allocator columns are flat timing's at 1.000 ns and func SS (``make
flat-timing GRADE=1000``), the worst of each kind in either direction.

F16 is the row of release 1.5, the run of ``make signoff`` of commit
64f97d3 on tile R22 (``release_64f97d3.rst``), laid out again from the
repaired RTL and closed at 1.000 ns. It passed the whole sign-off of the
row at both grades, with setup +19.1 ps and hold +10.9 ps at 1.000 ns, and
every own check at both grades. Its allocator columns are flat timing's at
1.000 ns, as for F15.

F17 is the row of release 1.6, the run of ``make signoff`` of commit
b163c83 on tile R23 (``release_b163c83.rst``), laid out again from the
APB repair of commit 57f6532 and closed at 1.000 ns, with the post-route
stage's slew buffers. It passed the whole sign-off of the row at both
grades, with setup +8.0 ps and hold +11.2 ps at 1.000 ns, and every own
check at both grades but the idle aim at 1.0 GHz (12.05% against 12%;
limit 15% met). Its allocator columns are flat timing's at 1.000 ns.

B0 and the T runs took the final views of the tile of the release run of
commit 0e81abe. B0 is the flow of 0e81abe; T1, T5 and T6 are a726495 with
the trunk and lag settings of their record, and T8 is a726495 as committed.
Their instances and hold buffers are counted in the routed DEF. Sign-off's
timing of T8 meets setup (+22.4 ps at SS) and hold (+2.6 ps at FF) in all
three modes, with no slew over the limit.

P1 and D1 ran on the flow as it stood before the commit named. D1 kept the
allocator nets on M6 and M7. The allocator columns of F1 to F4 are placed
estimates; the instances of F2 to F4 are those of the routed netlist, with
hold buffers, and those of the earlier runs the placed ones. F3 turned off
the layout tool's crosstalk cures and was dropped. F1's hold buffers are
1,200 from the tree stage and 6,310 from global route. The placed cells fill
1.9% of the core without macros. Sign-off's own checks of F1 and F2 are in
the record of F1. In a fresh clone of
c78845b ``make row-ci`` built the tile, its early views and the placed row
and ran every row check in 3 min 43 s.

3.3 Records
-----------

.. table:: Row run records

   ========  ==================================  ==========================================
   run       record                              decision
   ========  ==================================  ==========================================
   P1 to P3  ``row_p1_bus_repeaters.rst``        repeater chains of the flow's own, sized
                                                 by repair, on every long net
   C1 to C5  ``row_c1_clock_tree.rst``           SRAM gates on their tiles' clock nets;
                                                 row flops one cell behind the tiles
   D1 to F4  ``row_f1_first_route.rst``          no layer limits on the buses; SRAM
                                                 abstract with its bars clear of the pins;
                                                 crosstalk cures kept; first sign-off runs
   F6, R13   ``release_7d2ae57.rst``             release run of the frozen RTL: both
                                                 sign-off runs and the own checks
   F7, R14   ``release_0e81abe.rst``             release run with fixed outlines: SRAM
                                                 gate enables closed, ingress setup open
   F8, R15   ``release_e3b88bb.rst``             release 1.0: tile passes, row misses
                                                 setup by 14.0 ps and slew on 10 pins
   F8a, F9   ``row_f8_new_tile.rst``             setup repair moves no cells and keeps
                                                 10 ps in hand; slack and slew met
   F10, R16  ``release_19c8df7.rst``             release 1.1: both levels pass their
                                                 whole sign-off, every own check passes
   E1 to E7  ``eco1_collisions.rst``             ECO 1 on the routed row: one carry
                                                 network built for 700 ps, leaves read
                                                 near their cells, SLVT twins in place;
                                                 release 1.2 (E7, F12, R18) passes all
                                                 three sign-offs and the own checks
   B0, T1    ``row_t1_clock_trunk.rst``          tile clock pins on a trunk of the flow's
   to T8                                         own; row registers 138 ps behind the
                                                 tiles at FF
   N0 to N2  ``row_ir_north_band.rst``           M5 straps every 2.7 um and a top M6
                                                 pair against the drop at the SRAM gates
   F6        ``row_flat_vs_abstract.rst``        flat timing reads sign-off's extraction
                                                 of the row; the gap was the extraction
   E7, R18   ``release13_causes.rst``            causes of idle power, hold buffers and
                                                 clock insertion in release 1.2
   H1 to H5  ``release13_recovery.rst``          early tap of the congestion inputs;
   F13, T2                                       ``test_mode`` held in the layout mode;
                                                 leakage recovery; the pin move (T2) left
                                                 out on a 0.1 ps hold miss
   F14, R20  ``release_bfb38e5.rst``             release 1.3: both levels pass their
                                                 whole sign-off with the goals, every own
                                                 check passes
   A0: F14,  ``release14_causes.rst``            setup of release 1.3 at 1.000 ns by
   R20                                           class: tile paths need Vt or RTL, row
                                                 paths clock and wire; 76 um2 of area room
   A1 to     ``release14_attempts.rst``          both levels closed at 1.000 ns on
   A15                                           sign-off's slack (A15: tile +22.7 ps,
                                                 row +8.7 ps)
   F15, R21  ``release_8362775.rst``             release 1.4: both levels pass their
                                                 whole sign-off at 900 MHz and 1.0 GHz,
                                                 every own check passes at both; flat
                                                 timing at 1.000 ns 27 ps under
                                                 sign-off on a request path
   F16, R22  ``release_64f97d3.rst``             release 1.5: the repaired guard and APB
                                                 reset, both levels laid out again and
                                                 signed off at both grades
   F17, R23  ``release_b163c83.rst``             release 1.6: the APB repair for a dropped
                                                 access, the row laid out again and both
                                                 levels signed off at both grades; slew
                                                 buffers in the post-route stage
   ========  ==================================  ==========================================
