.. ===========================================================================
.. own_checks.rst : flat timing, floorplan figures and drop of the row
.. ===========================================================================

====================================
Lodgepole-XBAR checks across levels
====================================

1 Flat timing
=============

1.1 Method
----------

Sign-off times the row with each tile as a timing model, so no sign-off run
sees a path through two tiles and the top at once. ``make flat-timing``
therefore times the routed row flat. Each session reads the routed row
netlist and the routed tile netlist for all eight tile instances, the row's
parasitics, and one parasitics file for each tile copy, attached to its
instance with ``read_spef -path``. The row's parasitics are those that
sign-off extracts itself for the same corner
(``build/signoff/xbar_row/parasitics/SS.spef`` and ``FF.spef``), so that
the flat run and sign-off differ only in how the tiles are seen. A session
whose row parasitics are older than the row netlist stops before timing.
Each grade is timed against its own sign-off of the row: ``GRADE=900``
(clk at 1111 ps, ``build/flat``) against ``build/signoff/xbar_row``, and
``GRADE=1000`` (1000 ps, ``build/flat_1000``) against
``build/signoff/xbar_row_1000``. Each summary records the period of ``clk``,
and the verdict refuses a func session timed at another period than the
grade's.

The row constraints are read with their own mode variable and with the
port drivers that sign-off also uses. The 5% on-chip variation and the
SRAM's 10% derate come from the constraints themselves. The port budgets
count from the mean clock arrival of the row's own registers, as in
sign-off, where each tile and SRAM is a macro: the clock arrival helper that
the constraints source is made to skip the tiles' registers and the SRAMs.
The layout tool times the inputs of a gate one by one, as sign-off's timer
does (Implementation tools, section 2). One session covers one mode and one corner, so
the six sessions are func, shift and capture at SS and FF, one after the
other with 4 threads. Each session took 11 to 14 s.

Each session reports the figures below.

.. table:: Figures of a flat timing session

   ==========================  ===================================================
   figure                      content
   ==========================  ===================================================
   setup and hold              WNS and TNS over every endpoint of the row
   endpoints by level          worst setup and hold slack into each tile copy and
                               into the top's own registers
   allocator paths             worst request, grant, accept, final and deficit
                               path from tile 0 to tile 7 and back, with its
                               start, end and clock skew
   port registers              clock arrival at the registers that launch into
                               and capture from any tile's allocator ports, and
                               the skew of each such path
   link port registers         clock arrival at the registers behind the row's
                               ingress, egress and congestion ports, against the
                               mean of the row's own registers
   reference register          the register that the port budgets count from
   sign-off's worst paths      flat slack of sign-off's 20 worst setup and 20
                               worst hold paths of the same mode and corner,
                               from the same start to the same end
   annotation                  drivers without parasitics, in full or in part
   inputs                      checksum and time of every netlist and SPEF read
   ==========================  ===================================================

A sign-off path that ends at a tile pin is timed flat through that pin to
the register inside the tile. Paths from ``rst_n`` and ``presetn`` are left
out of the 20. They are bounded by ``set_max_delay -ignore_clock_latency``,
and a tile's timing model holds the tile's clock latency in its setup arcs,
which sign-off then credits. Their paths into the tiles are listed apart and
judged by the flat slack alone.

``make flat-timing FLAT_ROW_EXTRACTION=router`` reads the router's
extraction of the row (``build/row/final.spef``) instead, and then makes no
comparison with sign-off.

1.2 Verdict
-----------

``scripts/flat_timing.py`` reads the six summaries and fails the check on
any of the conditions below. A summary or comparison that is missing, that
does not end with its closing line, or that holds a line it cannot parse
ends the check with exit 2, and so does a set of sessions that read
different netlists, or different row parasitics at one corner.

.. table:: Fail conditions of the flat timing check

   ==============================  ===============================================
   condition                       reason
   ==============================  ===============================================
   setup or hold WNS below 0       in any mode at any corner
   allocator path slack below 0    tile 0 to tile 7 or back, any of the five buses
   sign-off's paths not found      no flat path for one of the 40 paths
   annotated drivers               any driver with no or partial parasitics, but
                                   for outputs whose net has no other pin
   missing input                   a netlist, SPEF, constraint file or sign-off
                                   table missing or empty ends the session
                                   before timing
   ==============================  ===============================================

The gap between each flat slack and sign-off's is printed for the run
record only. It is no fail condition, because the project does not check
sign-off's own figures.

``make flat-timing-bad`` must see the check fail four times. Constraints
that add 300 ps to the setup uncertainty of ``clk``
(``tests/cases/flat_timing_bad.sdc``) must fail the allocator paths, and
the same session must be refused when judged at the other grade's period. A session whose tile 5 parasitics file is missing, and one whose
sign-off table is missing, must stop before timing, and the verdict without a
summary must fail.

1.3 Figures
-----------

The figures below come from ``make flat-timing`` at commit 8a7af69, whose
flat timing files are those of 977fce3, on the routed row and tile of commit
7d2ae57 (release run, rows R13 and F6) and
that run's sign-off of the row. The verdict is a fail with one fault, the
setup miss that sign-off also reports.

.. table:: Flat timing of the routed row F6 on sign-off's extraction (ps)

   =======  ======  =========  =========  ========  ========  ================  ================
   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  sign-off's setup  sign-off's hold
                                                              paths, flat gap   paths, flat gap
   =======  ======  =========  =========  ========  ========  ================  ================
   func     SS      -33.4      -33.4      +20.8     0.0       -0.3 to +0.4      -0.1 to +0.6
   func     FF      +232.8     0.0        +3.7      0.0       0.0 to +0.1       -0.1 to +0.2
   shift    SS      +70.9      0.0        +20.8     0.0       -0.1 to +0.1      -0.1 to +0.6
   shift    FF      +400.8     0.0        +3.7      0.0       0.0 to +0.1       -0.1 to +0.2
   capture  SS      +70.9      0.0        +20.8     0.0       -0.1 to +0.1      -0.1 to +0.6
   capture  FF      +400.8     0.0        +3.7      0.0       0.0 to +0.1       -0.1 to +0.2
   =======  ======  =========  =========  ========  ========  ================  ================

The setup miss is tile 7's ``sram_wen[1]`` into SRAM 15's write clock gate
(sign-off -33.6 ps). The worst shift and capture setup is ``rst_n`` into
tile 7 (+70.9 ps at SS), which sign-off reads as +298.5 ps through the
tile's model. Hold is least in tile 1 at FF (+3.7 ps). The router's
extraction reads the same row 40 ps better on the SRAM gate enables (setup
WNS +6.5 ps at func SS), because sign-off's extraction puts the coupling of a
long wire piece on one end of it. The run record *Row F6: flat timing
against the tile models* gives the comparison path by path.

1.4 Limits of the check
-----------------------

- One extraction serves both corners, as in sign-off for ASAP7. No minimum
  or maximum RC corner is timed.
- Crosstalk is not timed, and neither is the delay of gate inputs that
  switch together.
- The comparison covers sign-off's 20 worst paths of each side and session.
  A disagreement further down the list is not seen.
- A reset into a tile is judged flat only. Sign-off reads it about the
  tile's clock latency (136 to 228 ps) better.
- Reading the tile parasitics under the row gives 32 warnings that several
  entries of one net are summed (``STA-3280``, 4 for each copy), which a
  read of the tile alone does not give. They are counted and not judged.
- The carry outputs of adders that drive no load have no parasitics and are
  not counted as unannotated.
- Clock arrival is taken midway between early and late arrival, as in the
  tile flow, and the skew of a path is the difference of those midpoints.

2 Floorplan figures
===================

2.1 Method
----------

``make floorplan-metrics`` runs ``scripts/floorplan_metrics.py`` on the
routed tile DEF and netlist, the routed row DEF and the tile abstract that
the row placed. The figures and limits are given below. The tile's cells in
the DEF, without fill and taps, must be exactly those of its netlist, and
the tile's die must be the size of its abstract. Otherwise the check ends
with exit 2.

.. table:: Floorplan limits

   ===============  =====================================================  ======================
   figure           definition                                             limit
   ===============  =====================================================  ======================
   utilization      tile cell area with taps, without fill and decap,      54% (tile settings)
                    over the core area of the rows
   channels         gap between the placed outlines of tiles adjacent in   10 um (row settings)
                    x, each tile present once
   SLVT share       SLVT instances over instances without taps and fill,   25%
                    in the tile, in the top, and over the row with the
                    tile counted eight times
   ===============  =====================================================  ======================

``make floorplan-metrics-bad`` runs the check on a small tile and row
(``tests/cases/floorplan_metrics_bad_*``) that break every limit, and each
limit must fail by name.

2.2 Figures
-----------

``make floorplan-metrics`` at commit 2173f21 on the same layouts passed every
limit.

.. table:: Floorplan figures of the routed row

   ===================================  ===================
   figure                               value
   ===================================  ===================
   tile cell area with taps             4,953.0 um2
   tile core                            9,327.5 um2
   tile utilization                     53.1%
   channels between tiles               5.022 um, all seven
   tile instances, SLVT                 33,657, none
   top instances, SLVT                  38,381, none
   row instances, SLVT                  307,637, none
   ===================================  ===================

The row's netlist is not compared with its DEF, and channels are measured
in x only, since the tiles stand in one row.

3 Static drop at every tile position
====================================

3.1 Method
----------

The limit is 3% of the supply on each rail at 1.25 times full-load power,
taken at the corner of the power figures. The verdict is taken at SS
(0.63 V, 100 C), where the specification's targets stand, so the limit is
18.9 mV on VDD and on VSS. The corner and its supply are read from the
power figures and must agree with the kit's Liberty of that corner, and
current is the corner's power over that supply. TT (0.7 V, 25 C, 21.0 mV)
is analysed on the TT power figures as a record. The drop at a tile
position is the row's drop at that tile's supply pins plus the tile's own
drop from its pins to its cells.

``make ir-drop`` runs ``scripts/ir_drop.py`` and three analysis sessions,
once for each corner.

1. ``scripts/row_bumps.py`` places the bumps on the routed row's M9 straps,
   as it does for sign-off, and a difference from
   ``signoff/xbar_row_bumps.toml`` is noted. Each feed point is 1.6 um wide.
2. ``ir_drop.py prepare`` reads the full-load figures of ``make power`` at
   the grade (``build/power/power_full.json`` at SS,
   ``build/power/TT/power_full.json`` at TT, or those of ``build/power_1000``
   with ``GRADE=1000``, each with ``corner``, ``tiles_mw``, ``row_cells_mw``,
   ``srams_mw`` and ``total_mw``), scales them by 1.25 and writes the loads
   and the feed files of both supplies. Each SRAM counts the grade's full-load
   figure (``doc/power.rst``).
3. ``ir_row.tcl`` loads the routed row, gives each tile and SRAM its own
   power and spreads the row cells' power over the cells, and analyzes VDD
   and VSS. It also writes, for each tile, the centres of the vias from the
   row's M7 straps onto the tile's M6 pins, in the tile's coordinates.
4. ``ir_tile.tcl`` loads the routed tile and, for each of the eight
   positions, feeds it at that position's vias and draws that tile's power.
5. ``scripts/ir_flat_def.py`` writes the row with each tile instance
   replaced by the tile's cells and supply wiring, moved to its place, and
   ``ir_flat.tcl`` analyzes that merged grid from the bumps down to every
   cell, each cell drawing the power that the level sessions gave it.
6. ``ir_drop.py judge`` adds the row's and the tile's drop of each position
   and rail, and compares the sum with the merged grid's worst drop inside
   that tile.

Power within a level is spread over its cells in proportion to the timer's
estimate of each cell at the default switching activity, so the clock tree
and the busy logic draw more. Fill, decap and taps draw nothing. M8 and M9
have no resistance in the platform's values, so 0.01 ohm/um is set on both,
as sign-off sets it.

The analysis by levels gives a tile one voltage for each supply pin, at the
centre of its outline, however it weighs the 324 vias under the pin. The
merged grid sees the spread of the row's voltage over those vias, and reads
more than the sum by levels wherever that spread matters, so both are
judged.

The check fails when a position's sum, its merged figure, an SRAM or a top
cell is over the limit on either rail at SS. The TT record fails the target
only when its inputs do. The check ends with exit 2 when the power figures
are missing, name no corner, are at another corner than the one judged,
state another supply than the kit's, or do not add up to their total, when
an analysis draws a total power more than 1% from the figures, when a
summary holds a line it cannot read, or when a voltage file lacks a tile's
pin or a tile's cells. ``make ir-drop-bad`` must see it fail at the tiles
with 204 mW a tile (``tests/cases/ir_power_bad.json``), and stop for a
missing power file and for figures without a corner. The sessions of both
corners took 86 s in all.

3.2 Grid of the north band
--------------------------

The SRAMs block M1 to M4, so the rows of the north band are cut into
segments between the SRAM halos, and each segment reaches the grid only
through the M5 straps that cross it. The path from a cell runs along its
M1 and M2 rails to an M5 strap, down the strap to an M6 strap, and over M7,
M8 and M9 to the bumps. The SRAM clock gates (two ICGx4 cells for each
SRAM) stand in the top rows at the ends of each gap, next to the halo, and
draw about 50 uW each at 1.25 times the TT full load.

The table below gives the grid of the north band.

.. table:: North band grid

   =====  ===========  ==========  ==============================================
   layer  width (um)   pitch (um)  use
   =====  ===========  ==========  ==============================================
   M1/M2  0.018        0.54        rails, in segments between SRAM halos
   M5     0.12         2.7         rails to M6; over each SRAM, its own straps
                                   every 2.0 um onto its M4 supply bars
   M6     0.288        10.8        M5 to M7, and one more pair 2.16 um below the
                                   top of the core for the top rows
   M7     0.544        5.4         M6 to M8, over the whole die
   M8/M9  1.6          8.0         bumps on M9, 50 um grid
   =====  ===========  ==========  ==============================================

With M5 straps every 5.4 um, the strap phase of a gap depends on its tile
(the tile step of 103.68 um is 19.2 pitches), and the nearest strap of a net
could lie 3.4 um of rail from a gate pair (about 28 ohm/um for the two
rails together). The top rows also hung from up to 8 um of M5 below the last
M6 strap, and the VSS M7 straps stopped at that strap. The drop map of the
routed row of commit 7d2ae57 showed the gates' own rail segments up to 15 mV
worse than the rows beside them. At 2.7 um and with the M6 pair at the top,
the gates are within 2.7 um of a strap of each net and their rows reach M6
directly. Every gap lies nearer a VDD bump of the top bump row than a VSS
one, so its VSS current comes over M8 and M9 from bumps 30 to 60 um away,
which accounts for about 6 mV of the gates' VSS drop at SS.

3.3 Figures
-----------

The figures below come from ``make ir-drop`` with the check of commit
7d907fb, on a row routed by the flow of commit 0e81abe with the grid of
commit f9b06c4 (section 3.2) and the tile of the release run of commit
0e81abe, and on the power figures of ``make power`` at commit 549fb17 for
the routed row and tile of commit 7d2ae57 (140.7 mW at SS, 164.3 mW at
TT). The verdict was a pass on both rails at SS, and the TT record passed
as well. Sign-off's own drop check on that row, at its workload's power,
read 0.87% on VDD and 0.93% on VSS, both at SRAM pins, against its 2.0%
(1.16% and 1.39% on the row of commit 7d2ae57, at top cells in gap 5).

.. table:: Drop at each tile position at 1.25 times full load, SS (mV, limit 18.9)

   ====  ========  =======  ========  =======  ==========  =======  ========  =======  ==========
   tile  load mW   VDD top  VDD tile  VDD sum  VDD merged  VSS top  VSS tile  VSS sum  VSS merged
   ====  ========  =======  ========  =======  ==========  =======  ========  =======  ==========
   0     10.417    4.53     0.82      5.35     5.40        5.04     0.79      5.83     5.07
   1     12.883    4.34     1.04      5.38     5.38        4.38     0.98      5.37     4.62
   2     12.882    3.72     1.03      4.75     4.84        4.39     0.97      5.37     4.96
   3     12.874    3.96     1.01      4.97     5.07        3.86     0.98      4.84     4.53
   4     12.868    3.70     1.02      4.72     4.75        4.32     0.98      5.30     5.23
   5     12.874    4.01     1.02      5.02     5.06        3.85     0.98      4.83     4.81
   6     12.881    3.79     1.04      4.82     4.65        4.31     0.98      5.29     5.29
   7     12.863    4.10     1.03      5.13     4.96        3.62     0.97      4.59     4.71
   ====  ========  =======  ========  =======  ==========  =======  ========  =======  ==========

Every tile position stays within a third of the limit. The worst is tile 0
at 5.83 mV on VSS by levels, 0.93% of 0.63 V. The tile's own drop is about
1.0 mV, under the specification's 0.4% share for the tile (2.5 mV at full
load, 3.2 mV at 1.25 times at SS).

The top and the SRAMs are summarized in the next table, by levels and
merged (the larger of the two).

.. table:: Worst drop of the top and the SRAMs at 1.25 times full load (mV)

   =========  ====  =====  =====  ==============================================
   part       rail  SS     TT     worst place at SS
   =========  ====  =====  =====  ==============================================
   top cells  VDD   12.06  13.58  ``repeater_4562``, above tile 1 below SRAM 3
   top cells  VSS   12.63  14.09  write clock gate of SRAM 7
   SRAMs      VDD   9.17   8.63   SRAM 15
   SRAMs      VSS   11.79  11.54  SRAM 1
   =========  ====  =====  =====  ==============================================

The SRAM clock gates read at most 8.2 mV on VDD and 12.6 mV on VSS at SS.
On the grid before (M5 every 5.4 um, no top M6 pair) the same check on a
row of the same flow read 18.7 mV on VDD and 20.2 mV on VSS at SS, and
21.4 and 23.1 mV at TT. At TT the tile positions read at most 6.28 mV.
The row of commit a726495, with the row's clock trunk, read 10.95 mV on
VDD and 13.15 mV on VSS at SS and at most 6.00 mV at the tile positions.

3.4 Limits of the check
-----------------------

- The merged grid leaves out the tiles' fill, decap and taps, which draw
  nothing, and the signal nets.
- The SRAM's own internal drop is not modeled. Its pins are taken as its
  load.
- The drop is static. Decap, switching peaks and current density are not
  checked.
- The shape of the load within a level follows the default activity, not
  the full workload. Only the totals come from the workload.
- The power figures come from the routed row they were run on, which need
  not be the row analysed. The row's cells differ between layouts by their
  buffers.
