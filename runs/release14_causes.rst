.. ===========================================================================
.. release14_causes.rst : setup of release 1.3 at the 1.0 GHz grade
.. ===========================================================================

================================================
A0: causes of setup at 1.000 ns in release 1.3
================================================

1 Scope
=======

Release 1.3 is tile R20 and row F14 (commit bfb38e5). This record times
their layouts at 1.000 ns, with nothing rebuilt, to find where the setup
that the grade misses is lost. ``make grade-causes`` opens the tile after
its ECO and the row after its post-route stage in the layout tool, reads
sign-off's SS extraction of each (``xbar_tile`` and ``xbar_row``), sets
``PERIOD_PS`` to 1000 and reads the project's constraints in func mode.
The row takes the tile's released SS view. The sessions read -83.0 ps for
the tile and -95.8 ps for the row, against sign-off's -83.0 and -95.7 ps
on the same layouts at 1.000 ns.

Every constrained endpoint goes to one class, by the unit of the register
that it ends at (tile) or by the start and end of its worst path (row),
and a class's figures are those of its worst endpoint. The tile's input
groups are timed from their ports and overlap the unit classes. Delays are
late and derated (5%), in ps. Cell delay runs from the launching clock pin
and holds the driver's load, so a repeater on a long net counts as a level
and as cell delay, and wire delay is the interconnect from driver pin to
load pin only. Launch is the late clock arrival at the launching pin and
capture the early one at the capturing pin, the tile views' clock pin in
the row. R/L/SL counts the path's cells after the launching register.

2 Tile
======

2.1 Classes
-----------

The tile's classes at 1.000 ns, run A0, are listed below. Failing
endpoints of all units add up to 501.

.. table:: Tile setup classes at 1.000 ns, R20, sign-off parasitics (A0)

   =============================  ======  =======  ======  =====  ====  ======  ======  =======
   class                          slack   failing  levels  cell   wire  R/L/SL  launch  capture
   =============================  ======  =======  ======  =====  ====  ======  ======  =======
   ``u_voq_ctrl`` (queue          -83.0   260      14      978.2  11.5  11/3/0  239.7   199.1
   control)
   up-port selector               -74.0   49       17      996.6  6.0   17/0/0  235.9   203.0
   flowlet table                  -59.3   50       15      939.6  9.4   15/0/0  236.8   202.8
   ``u_alloc_grant``              -57.3   4        21      988.5  3.0   20/1/0  250.1   213.4
   crossbar final match           -51.3   138      12      942.2  17.0  10/2/0  244.9   205.0
   ``u_alloc_accept``             +13.6   0        10      340.1  3.9   0/10/0  port    207.0
   other registers                +16.4   0        8       235.3  7.2   0/8/0   port    150.1
   ``sram_rdata`` in (head        +96.6   0        6       278.3  9.9   2/4/0   port    227.8
   loop)
   ``sram_raddr`` out (head       +109.8  0        2       244.7  12.6  0/2/0   266.8   port
   loop)
   in: allocator                  +10.7   0        12      330.2  9.4   0/11/1  port    207.5
   in: ingress                    +76.5   0        6       273.1  8.5   3/3/0   port    201.1
   in: cfg, ``cong_remote``       +72.6   0        8       258.2  17.1  0/8/0   port    200.4
   in: reset and test             +25.8   0        12      296.5  19.1  1/11/0  port    203.8
   in: ``tile_id``                +143.9  0        14      688.2  27.2  6/8/0   port    207.0
   out: allocator                 +1.4    0        2       118.9  2.8   0/2/0   240.9   port
   out: link                      +47.3   0        2       273.0  18.0  1/1/0   245.7   port
   out: SRAM, status, congestion  +116.5  0        2       265.2  12.7  1/1/0   239.5   port
   out: scan                      +99.0   0        3       275.6  13.1  0/3/0   246.3   port
   =============================  ======  =======  ======  =====  ====  ======  ======  =======

The worst paths start and end as follows.

.. table:: Worst path of each failing tile class (A0)

   ====================  ========================================================================
   class                 start and end
   ====================  ========================================================================
   queue control         ``g_input[1].u_voq_ctrl.g_queue[3].occupancy[4]`` to
                         ``g_input[1].u_voq_ctrl.wait_slots[2][3]``
   up-port selector      ``u_cfg_shadow.flowlet_gap[2]`` to
                         ``g_input[0].u_upport_select.enq_output[0]``
   flowlet table         ``u_cfg_shadow.flowlet_gap[3]`` to
                         ``g_input[0].u_upport_select.u_flowlet_table.g_entry[2].candidate_q[0]``
   allocator grant       ``g_output[1].u_alloc_grant.counter[0]`` to
                         ``g_output[1].u_alloc_grant.deficit_out[0]``
   crossbar final match  ``u_xbar_slice.phase`` to ``u_xbar_slice.g_select[1].hold_q[1]``
   ====================  ========================================================================

The queue control's worst path, as the session reports it::

   239.7 ^ g_input[1].u_voq_ctrl.g_queue[3].occupancy[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   348.3 ^ g_input[1].u_voq_ctrl.g_queue[3].occupancy[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   646.7 v _28268_/Y (OR4x2_ASAP7_75t_L)
  1060.7 ^ _33628_/Y (AND4x2_ASAP7_75t_R)
  1229.4 ^ g_input[1].u_voq_ctrl.wait_slots[2][3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
  1199.1 ^ g_input[1].u_voq_ctrl.wait_slots[2][3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  -83.0   slack (VIOLATED)

2.2 Causes
----------

No tile class is short of wire. The worst wire delay of a failing path is
17 ps, against 940 to 1,000 ps of cells, so layers, repeaters and
placement cannot give the 51 to 83 ps back.

The five failing classes are register paths of 12 to 21 levels, almost
all RVT (73 of the 79 cells of the five worst paths). They need Vt or
sizing first. The allocator grant misses at 4 endpoints only, on the
tile's deepest path (21 levels, 20 of them RVT), and an LVT swap of that
one cone is cheap. The queue control (260 endpoints) and the crossbar
final match (138, all fed by the one ``phase`` flop of the slice) need the
same swap over many cones, which the area room of section 2.3 limits.
The up-port selector and flowlet table classes both start at the
configuration register ``u_cfg_shadow.flowlet_gap``, 15 and 17 levels
deep with no LVT cell. Vt can close them, but 17 RVT levels on a register
that changes only by a configuration write is the clearest case for RTL,
such as registering the gap's compare before the selector. No swap was
tried in this run, so the delay that LVT gives back is not measured here.

Clock costs every failing class 33 to 41 ps between launch (late) and
capture (early). About 22 ps of that is
the 5% derates on some 220 ps of insertion, and the queue control's path
takes 10.7 ps back as reconvergence pessimism. Useful skew on the
capturing gates is an option after the Vt swap, not instead of it.

The port groups meet. The allocator outputs keep only 1.4 ps, below the
8.0 ps goal, on a two-cell path from ``req_out`` registers, so that
margin belongs to the budget (82% of the period outside the tile) and the
register's late clock of 240.9 ps, not to the logic.

2.3 Area
--------

The released tile fills 53.19% of its core (5,000.4 of 9,400.7 um2, taps
included, fill left out), against the outline's bound of 54%, which leaves
76.0 um2, 1.5% of the cell area. Synthesis at 1000 ps adds no area. The
table compares the synthesized netlists of the RTL of release 1.3.

.. table:: Tile synthesis at both periods

   ========================================  ======  ========  =============
   netlist                                   cells   area um2  synthesis's
                                                               own estimate
   ========================================  ======  ========  =============
   1000 ps, ``make tile-synth``              27,639  3,952.2   met, 1 ps
   1111 ps, ``GRADE_PERIOD_PS=1111``         27,727  3,962.7   met, 0 ps
   release 1.3's own netlist, 1111 ps (R20)  27,935  3,991.1   missed, 12 ps
   ========================================  ======  ========  =============

The 1000 ps netlist is 10.5 um2 smaller than the 1111 ps one built from
the same commit, and 38.9 um2 smaller than the release's own, which was
synthesized with constraints whose link output budget was 1 ps shorter.
Synthesis's worst path (the up-port selector's ``s2_age`` from the
flowlet table's ``now``) is not the layout's, so its margin says little
about the grade. The room that
matters is the 76 um2 for the Vt and sizing changes of section 2.2 and
for the repair of a rebuilt tile.

3 Row
=====

3.1 Classes
-----------

The row's classes at 1.000 ns, run A0, are listed below. The tile
views' clock pins arrive at 405.3 to 410.0 ps early and 456.4 to
461.4 ps late. Failing endpoints add up to 476.

.. table:: Row setup classes at 1.000 ns, F14 with R20's views, sign-off parasitics (A0)

   ==============================  ======  =======  ======  ======  =====  =======  ======  =======
   class                           slack   failing  levels  cell    wire   R/L/SL   launch  capture
   ==============================  ======  =======  ======  ======  =====  =======  ======  =======
   ``cong_remote`` registers into  -95.8   116      10      521.1   197.5  6/4/0    728.5   409.4
   tiles
   reset synchronizer into tiles   -95.4   2        13      457.1   160.0  2/11/0   724.8   409.4
   tile to tile (allocator)        -94.6   266      7       725.4   170.7  7/0/0    460.8   406.3
   collision count                 -94.4   20       23      976.8   19.3   12/11/0  721.6   641.0
   other row registers into tiles  -82.5   16       8       470.1   168.5  8/0/0    727.4   409.4
   scan ports                      -48.0   2        9       1034.3  176.8  9/0/0    460.8   port
   ingress into tiles              -45.8   45       5       173.5   87.9   0/5/0    port    409.4
   congestion exchange             -40.8   9        17      425.6   24.4   4/13/0   724.6   port
   tiles to ports                  +37.5   0        3       627.4   8.2    3/0/0    460.8   port
   APB                             +43.3   0        14      878.1   15.0   14/0/0   724.3   638.9
   tile to SRAM                    +148.2  0        6       838.0   10.1   6/0/0    460.8   486.1
   tiles to row registers          +154.4  0        7       833.4   170.2  7/0/0    457.6   639.3
   SRAM to tile                    +552.6  0        0       239.8   0.7    0/0/0    551.0   409.4
   ==============================  ======  =======  ======  ======  =====  =======  ======  =======

Into a tile, cell delay holds the row's cells only. Out of a tile it
holds the view's clock to output arc as well (349.8 ps for ``gnt1_out``).
The worst paths run into or out of tile 7 at the east end and the
register file or congestion exchange at the west end. The allocator
path crosses the row from tile 7 to tile 0::

   460.8 ^ g_tile[7].u_tile/clk (xbar_tile)
   810.5 v g_tile[7].u_tile/gnt1_out[1] (xbar_tile)
  1177.6 v repeater_3620/Y (BUFx16f_ASAP7_75t_R)
  1356.9 v g_tile[0].u_tile/gnt1_in[71] (xbar_tile)
  -140.5 1262.3   library setup time
  -94.6   slack (VIOLATED)

3.2 Causes
----------

Clock is the first cause at the row. The row registers take the clock
268 ps (late to late) after the tile pins at SS, the lag that the plan
sets as 138 ps at FF, and the port budgets count from the mean arrival at
those registers. The paths from ``cong_remote``, the reset synchronizer's
``second`` flop and the register file into tile 7 therefore start 319 ps
after the tile's early clock pin, and then cross the row to tile 7 on a
chain of eight repeaters, six of them ``BUFx16f`` (718.6 ps from the
clock pin). The ingress ports' budget counts
450 ps from the same reference (1175.1 ps at the port) into a pin that
clocks at 409.4 ps, so five LVT cells and 88 ps of wire miss by
45.8 ps. These four classes (179 endpoints) need clock work, such as an
earlier tap for the registers that feed the tiles, less lag or an offset
in the budgets, with wire (registers placed near the far tiles, or a
faster layer) as the second lever.

Wire is the cause of the allocator between tiles (266 endpoints). Tile
7's output arrives at 810.5 ps and seven RVT repeaters take 546 ps to
tile 0, whose view asks 140.5 ps of setup. The tile budgets give the row
1000 - 30 - 420 - 150 = 400 ps for this wire at 1.000 ns, against the
546 ps that the release's repeater chain takes, and the two tile halves
meet their own budgets (section 2.1). It needs faster repeaters or a
higher layer for the allocator buses, or a new split of the budgets,
which moves the problem into the tiles.

The collision count (20 endpoints, 23 levels, about half of them RVT) is
the carry network that ECO 1 built for 700 ps, and it needs RTL or a new
carry network from synthesis at the grade's period. Vt alone is unlikely to
take 94 ps from 23 levels that are already half LVT.

The congestion exchange's ``cong_out`` paths lose their time in a chain
of a dozen slew and hold buffers of about 20 ps each between the register
and the port, 87 ps after the budget's reference. They need the buffer
chain rebuilt (wire) once the row registers' clock moves. The scan ports
miss by 48.0 ps in func mode against the 10 ps budget that the
constraints give static test pins. They are static in that mode, so a
budget that fits the path from the tile's scan output is enough.

4 Not run
=========

Only func mode at SS was timed. The routed row before its post-route
stage (``row/final.odb``) has no sign-off extraction of its own in the
release build and was not timed. No fix was tried, so the gains of an
LVT swap, useful skew, a tap or new repeaters are not measured. The
failing endpoint counts (501 for the tile, 476 for the row) are above
the 475 and 461 that sign-off's own timing lists at 1.000 ns. The worst
slacks agree to 0.1 ps, and the gap, which this run counts at clock gate
enables and close to zero slack, was not taken apart. The synthesized
netlists were not taken through layout, so the area that repair and the
clock tree add at 1000 ps is not known.
