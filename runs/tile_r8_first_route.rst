.. ===========================================================================
.. tile_r8_first_route.rst : first routed tile and its first sign-off run
.. ===========================================================================

===================================
R8: first routed tile and sign-off
===================================

1 Run
=====

R8 took the RTL of commit e9919a7 through every stage of the flow of commit
cb270df, from synthesis to GDS and views (``make tile-final``), in 1 min
37 s. The stages after placement are the clock tree, global route with
repair, detailed route, fill with extraction, the GDS merge and one view
session for each corner.

2 Clock tree
============

The tree is built with set_wire_rc on M5 for the clock nets and a skew bound
of 20 ps. LVT buffers were chosen over RVT because every port path pays the
5% derates on the tree's latency at both ends, and the input paths get no
reconvergence credit against the reference register. The two trees built on
the same placement compare as below, before any repair.

.. table:: Clock buffers of the tree

   ==========================  =============  =============
   figure                      RVT            LVT
   ==========================  =============  =============
   latency at SS (ps)          264.9 - 287.6  220.6 - 233.9
   skew of the tree (ps)       22.7           13.3
   setup WNS after tree (ps)   -47.2          -43.1
   ==========================  =============  =============

Every register lies within 7 ps of the mean arrival at both corners, and no
gated branch is further than 7 ps from it. The trial tree of R6, built
without a skew bound, had clocked the grant-2 registers 43 ps early. scan_en
reaches all its enables through six to eight levels of buffers, and no net
of that tree drives more than 64 pins.

3 Global route
==============

With the platform's 25% of the tracks held back, the repaired netlist
overflowed by three tracks in the crossbar's mux columns near (23, 43) um,
where the 16-way selects of each bit column cross. With 20% one track was
left, and a placement density of 0.56 in place of 0.62 only moved it. With
15% held back the route has no overflow, and the detailed route ended with
no marker, so 15% stays.

.. table:: Overflow by the tracks held back

   ======================  ==========  ==========  ==========
   held back               25%         20%         15%
   ======================  ==========  ==========  ==========
   overflow (tracks)       3           1           0
   routed markers          not run     not run     0
   ======================  ==========  ==========  ==========

4 Result
========

The routed tile has 34,689 instances at 53.1% of the core, no router marker
and no antenna violation. Extracted setup misses at the slow corner by
21.5 ps (TNS -525.9 ps), all of it on allocator port paths. Hold is met by
16.9 ps at SS and 4.2 ps at FF.

5 Sign-off
==========

The first whole sign-off run took 30 min 45 s with ``-j 4``, on a layout
built a few minutes later from the working copy, while the RTL's owner had
edits to ``alloc_grant.sv`` and ``voq_ctrl.sv`` open. Its figures are
therefore not those of e9919a7. It ended in SIGNOFF FAIL:

::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 13 unread inputs not listed under [[allow]]
    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_data[4]
    FAIL  slack        44 of 45 items passed
        fail setup/func/SS: -0.019535 ns (at least 0), fin_in[115] to
        g_output[0].u_alloc_grant.gnt2_out[0]$_SDFF_PP0_/D; 40 of 10883 endpoints miss

The unread inputs (``cfg_data[31:20]`` and ``test_mode``) are unread by
design and are now listed with their reasons. A repair had removed the
buffer of ``cfg_data[4]``, so every stage that repairs now gives such an
input a new buffer. The bench, coverage, mutant and gate-level checks failed
on the testbench run ``+test=reset_apb``, which is outside the layout.
Routing, DRC, LVS, the grid, IR drop, clocks and the constraint checks
passed.

6 Not checked
=============

The run record (``runs/signoff.csv``) was not written, since the layout
was still changing.
