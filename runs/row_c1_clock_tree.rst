.. ===========================================================================
.. row_c1_clock_tree.rst : SRAM clocks and port hold at the row's tree
.. ===========================================================================

=========================================
C1 to C5: SRAM clocks and port hold
=========================================

1 Cause
=======

C1 built the row's tree with the SRAMs' clock pins taken off their gates'
nets, as the tool notes advise, and put back after. Each SRAM clock pin
loads its ICGx1 with 25 fF, which gave a slew of 767 ps, and the gates sat
deep in a balanced branch. The SRAMs were clocked about 650 ps after the
tiles' pins, the tile registers that feed them about 450 ps before them,
and hold repair stopped at its buffer limit:

::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 5823 buffers, because its limit is 5823.
    repaired slow: setup WNS -469.2 ps, TNS -59996.1 ps, hold WNS -166.7 ps

C1 also ran on an early tile model, whose clock pin carried the placed
tile's unbuffered clock net (1,492 fF). ``make row-cts`` now refuses the
early views.

2 Fix
=====

Each step below was kept for the next run.

.. table:: Hold buffers of the clock tree stage

   ===  =====================================================  =============
   run  change                                                 hold buffers
   ===  =====================================================  =============
   C1   SRAM pins off the tree during CTS, ICGx1               5,823 (limit)
   C2   SRAM gates upsized to ICGx4 and placed at the pins     4,312
   C3   gates kept off the tree and hung on their tile's       4,847
        clock net
   C4   tree built without timing (``-no_timing``), hold       5,022
        margin 5 ps instead of the tile's 10 ps
   C5   row flops' leaves delayed by one BUFx2                 1,985
   ===  =====================================================  =============

C3 clocks each SRAM about 90 ps after its tile's pin, so about 110 ps
before the tile registers that drive it (the tile's own tree takes about
200 ps at the slow corner), and the SRAMs' hold buffers went. The rest sat
at the ingress ports: those count from the mean clock of the row's flops,
and the tiles' input registers, balanced with those flops, sat 0 to 10 ps
inside the margin, so nearly every flit bit took a buffer. The timing-driven
tree of C3 had also set the tiles' clock pins up to 73 ps apart, which the
allocator paths paid for; ``-no_timing`` in C4 brought them within 13 ps.
C5 delays the row flops' leaves by one cell (14 ps at the fast corner),
which clears most ingress bits and costs their setup paths as much. The
placed run F1 took 1,200 hold buffers at this stage.

3 Not met
=========

The routed clock nets spread the tiles' pins over about 45 ps again (F1,
slow corner 469 to 512 ps), and global-route repair then added 6,310 hold
buffers, most at the ingress ports. ``repair_clock_tree -max_skew 20`` at
global route left the spread at 37 ps and changed no slack, so it is not in
the flow. The tree's latency to the tiles is about 480 ps, and 5% derates on
its unshared part cost the end-to-end allocator paths about 30 ps.
