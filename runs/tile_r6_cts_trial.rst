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
allocator paths that bind at placement, into the grant-2 registers. The
same trial on the placed tile of commit 735713e (RTL fab67d7) missed by
28.0 ps, and its worst path shows the cause: the port budget counts from
the register nearest the mean arrival (278.4 ps), but the grant-2 register
is clocked at 235.6 ps, 43 ps early, while the logic itself still fits.

::

    278.4  278.4   clock network delay (propagated)
    661.0  939.4 v input external delay
      5.1  944.5 v acc_in[28] (in)
     ...
          1319.5 ^ g_output[1].u_alloc_grant.gnt2_out[0]$_SDFF_PP0_/D
    235.6 1346.6   clock network delay (propagated)
          -28.0   slack (VIOLATED)

The tree's stage must therefore hold the registers on port paths near the
mean arrival, which sign-off also asks for (within 30 ps on ASAP7).

3 Not checked
=============

The trial tree is not saved, nor routed, and the tree builder's options were
not tuned; closing its setup miss is for the tree's own stage.
