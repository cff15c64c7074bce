.. ===========================================================================
.. tile_r6_cts_trial.rst : a trial clock tree on the placed tile
.. ===========================================================================

==================================
R6: trial clock tree on R5's tile
==================================

1 Run
=====

The outline of the tile allows 15% of cell area for the clock tree and
repair on top of the scan netlist. R6 checked that share on the placed
database of R5 (``6_placed.odb``) with a trial that is no stage of the flow,
run by hand in a layout session from the build folder:

::

    set_wire_rc -clock -layer M5
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable \
        -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
    set ::clock_tree_built 1; read_sdc constraints/xbar_tile.sdc
    repair_timing -setup; repair_timing -hold -hold_margin 5

2 Result
========

The tree took 564 buffers for 6,185 sinks, at a latency of 262 to 279 ps
and 16.8 ps of skew at the registers. Setup repair and 649 hold buffers
followed. The table gives the cell area at each step.

.. table:: Area through the trial

   =====================  ===========  ============  ==========  ===========
   step                   area (um2)   utilization   WNS (ps)    hold (ps)
   =====================  ===========  ============  ==========  ===========
   placed (R5)            5165.5       50.2%         4.1         ideal clock
   clock tree             5266.9       51.2%         -39.9       -28.7
   setup and hold repair  5347.8       51.9%         -28.9       8.8
   =====================  ===========  ============  ==========  ===========

From the scan netlist (4,758.8 um2) to the repaired tree the logic grew by
11.4%, against the 15% the outline allows, so the tile stays under 54% with
2.1 points to spare for routing repair. The growth setting stays at 15%.

Setup after the tree missed by 28.9 ps (TNS -1,398 ps), on the same
allocator paths that bind at placement, ``fin_in`` into the grant-2
registers. Port budgets count from the mean arrival, so the tree's latency
does not enter them.

3 Not checked
=============

The trial tree is not saved, nor routed; its setup miss is for the tree's
own stage to close. The tree's builder options were not tuned.
