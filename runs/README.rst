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
CI does, and took 54 s for all of ``tile-ci``. Timing is at the slow corner (SS, RVT and LVT)
on placement parasitics with an ideal clock, so hold is not yet meaningful.
No run was routed, so there is no DRC count. The overflow column gives the
tightest global-routing area that ``check_routability`` found, as a share of
what detailed routing fills with ease.

The table lists every run on the project's RTL. Area is the placed cell area
with taps, and utilization is that area over the core.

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
   F16  e2b9ff2  baf775c  placed  -0.4    -0.4     25.3    112%       n/a  31,454      4729.4   50.4    96.9
   F64  e2b9ff2  baf775c  placed  -2.5    -4.4     26.6    115%       n/a  35,847      5918.5   49.5    109.4
   ===  =======  =======  ======  ======  =======  ======  =========  ===  ==========  =======  ======  ======

R6 is a trial clock tree with setup and hold repair on R5's placed tile, by
hand and outside the flow's stages. F16 and F64 set ``FLOWLET_ENTRIES`` to
16 and 64 at synthesis
(``TILE_FLOWLET``); all others build the RTL's value of 32. Every run from R3
on passed ``check_floorplan.py``, and R5 and R7 passed all of ``make tile-ci``.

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
   F16     ``tile_flowlet_study.rst``          cell counts for the choice of
                                               ``FLOWLET_ENTRIES``
   ======  ==================================  ========================================
