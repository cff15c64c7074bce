.. ===========================================================================
.. tile_r5_tile_id_budget.rst : the tile_id strap's budget
.. ===========================================================================

==========================
R4 and R5: tile_id budget
==========================

1 Cause
=======

``tile_id`` is tied to the tile's index by the top and never switches. Up
to R3 it had a false path, with an input delay only to complete the port
list. Sign-off's early run on the placed DEF of R3 failed that:

::

    FAIL  constrained  25 of 26 items passed
        fail inputs: 3 inputs are cut in every mode (give an asynchronous
        one a set_max_delay): tile_id[0], tile_id[1], tile_id[2]

R4 dropped the false path and timed the strap as a top input at 661 ps.
The strap then led the worst placed paths, through the compares of the
``fin_in`` output fields with the tile's index into the ``fin_out``
registers:

::

    661.0  661.0 v input external delay
      5.4  666.4 v tile_id[1] (in)
     38.7  805.6 ^ _31175_/Y (XNOR2x2_ASAP7_75t_L)
     ...
          1083.6   data arrival time, slack -25.6 (VIOLATED)

2 Fix
=====

R5 gives ``tile_id`` a budget of 50 ps, its tie cell and wire in the top.
Sign-off refuses a budget of 0 ("max above 0"). The strap's paths then no
longer bind, and repair has 835 fewer cells to add.

.. table:: tile_id budget

   ==========================  ==========  ==========
   figure                      R4 (661)    R5 (50)
   ==========================  ==========  ==========
   WNS (ps)                    -25.6       4.1
   TNS (ps)                    -1685.7     0.0
   worst allocator input       -23.0       4.1
   worst allocator output      -19.5       4.6
   instances, no taps          34,052      33,217
   ==========================  ==========  ==========

Sign-off's early run on R5's DEF passed lock, placement (taps), exceptions,
constrained and sdc in func, shift and capture (SIGNOFF PARTIAL). It ran
from a configuration in the build folder with the tile's design description
and a ``[[timing.port]]`` entry for each budget of the plan, which the
committed tile configuration still lacks.

3 Not checked
=============

The top does not yet tie ``tile_id`` through a tie cell placed beside the
tile's pins, which the 50 ps assumes.
