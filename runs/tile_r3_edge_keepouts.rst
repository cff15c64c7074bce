.. ===========================================================================
.. tile_r3_edge_keepouts.rst : soft edge keep-outs for a readable DEF
.. ===========================================================================

================================
R3: soft keep-outs at the edges
================================

1 Cause
=======

Each pin edge of the tile carries about a thousand pins, so the floorplan
keeps logic out of a 2.16 um band inside the north and south edges. R2 made
these bands blockages that were soft and partial at 50% at once, because a
partial blockage alone made ``check_placement`` fail on the taps and end
caps that stand under it (DPL-0004, 59 cells).

The placed DEF of R2 then wrote each blockage as below, which the DEF
reader of openroad refused, so neither a picture nor sign-off could read
it.

::

    - PLACEMENT + SOFT + PARTIAL 50.000000 RECT ( 1080 1080 ) ( 79380 3240 ) ;
    ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has
    either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

2 Fix
=====

The blockages are soft only. Global placement keeps logic out of them, and
only the port buffers and taps are legalized there. The floorplan check now
holds the fill of each band to 30% instead of reading a density from the
DEF.

The fill of the bands in R2 and R3 is compared below.

.. table:: Edge bands before and after

   ========================  ========  ========
   figure                    R2        R3
   ========================  ========  ========
   south band fill           8.7%      8%
   north band fill           5.2%      6%
   interior fill             50%       50%
   placed WNS (ps)           5.9       2.5
   DEF read by openroad      no        yes
   ========================  ========  ========

3 Not checked
=============

Whether the bands make detailed routing of the edges easier is for the
routed tile to show; this run stopped at placement.
