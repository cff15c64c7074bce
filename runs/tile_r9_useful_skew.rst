.. ===========================================================================
.. tile_r9_useful_skew.rst : later clocks for registers fed late by ports
.. ===========================================================================

=============================
R9: useful skew on port paths
=============================

1 Cause
=======

The port budgets count from the register nearest the mean arrival. An input
path therefore launches at that register's late arrival and is captured at
the early arrival of its own register, and the timer gives it no
reconvergence credit. With the 5% derates on about 220 ps of tree this
costs every input path 26 to 29 ps, which placement, timed on an ideal
clock, cannot see. A routed path of R8 shows it:

::

                      224.0  224.0   clock network delay (propagated)
                      661.0  885.0 v input external delay
     ...
                      194.6 1305.6   clock network delay (propagated)
                        0.0 1275.6   clock reconvergence pessimism
                             -23.1   slack (VIOLATED)

Of the 62 registers that missed setup in R8, 35 missed only at their data
input and launch paths with 60 ps or more to spare: the SRAM read
addresses, the grant slots, ``take_flits``, ``reserve_it1`` and
``output_remaining``, at worst by 15.7 ps. The other 27 are the allocator's
output registers (``gnt1_out``, ``gnt2_out``, ``fin_out``, ``req_out``),
whose paths to their pins have under 10 ps to spare, at worst -21.5 ps.

2 Fix
=====

After the tree, the registers of the first group (within 10 ps of a miss,
60 ps to spare) are clocked one buffer later, one BUFx6f for the chosen
registers of a leaf net, and timing repair follows. The ECO stage applies
the same rule on sign-off's parasitics. The buffer was chosen by the
latest register it left against the mean at the slow corner, which must
stay within 30 ps.

.. table:: Latest register by skew buffer (R9, after the tree)

   ==========  ===========
   buffer      latest (ps)
   ==========  ===========
   BUFx2       +33.4
   BUFx4       +38.2
   BUFx4f      +28.8
   BUFx6f      +26.4
   BUFx8       +33.1
   ==========  ===========

3 Result
========

R9 is R8's placed tile (RTL e9919a7) with the flow of commit 3414ac6. 46
registers on 12 leaf nets took a buffer. TNS fell by half, while the worst
slack stays with the output registers, which useful skew cannot help. The
latest register is given after the tree; on the extracted routed tile it
lay at +28.0 ps.

.. table:: R8 and R9, routed and extracted at SS

   =======================  ==========  ==========
   figure                   R8          R9
   =======================  ==========  ==========
   setup WNS (ps)           -21.5       -23.1
   setup TNS (ps)           -525.9      -278.9
   hold WNS at SS (ps)      16.9        19.5
   hold WNS at FF (ps)      4.2         5.4
   latest register (ps)     +7.1        +26.4
   =======================  ==========  ==========

4 Not checked
=============

Sign-off's reading of the latest register was not taken for R9, only for
the later runs. The output registers' misses need shorter logic from the
allocator pins or a wider budget, which the layout cannot give.
