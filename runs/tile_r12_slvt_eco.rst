.. ===========================================================================
.. tile_r12_slvt_eco.rst : timing ECO by SLVT twins on missed paths
.. ===========================================================================

=====================================
R12: the ECO stage and SLVT twins
=====================================

1 Cause
=======

R12 is the RTL of commit 355153c in the flow of commit d3bd757, built in a
fresh clone by ``make signoff``. The finished tile missed setup by 2.1 ps
at sign-off, on five endpoints behind the iteration-2 grant inputs:

::

    FAIL  slack        44 of 45 items passed
        fail setup/func/SS: -0.002064 ns (at least 0), gnt2_in[42] to
        g_input[1].u_voq_ctrl.fin_out[4]$_SDFF_PP0_/D; 5 of 10827 endpoints miss

The path is eleven cells of accept logic behind a 661 ps input budget,
all LVT but one RVT OR2, so repair had nothing left to size. The ECO's
setup repair, even at a higher price of area for period, changed no cell:

::

    final |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -0.523 |  -0.9 |  3 | gnt1_out[4]
    [WARNING RSZ-0062] Unable to repair all setup violations.

A trial of the ECO on a copy of the tile also showed a fault of the
useful-skew step: it moved the clock pin of
``g_input[1].u_voq_ctrl.fin_out[5]`` onto a leaf net behind the tail
clock gate of another queue. Equivalence at sign-off and the gate-level
power bench (``egr_valid`` unknown from cycle 158) both caught it.

2 Fix
=====

The finish stage now writes the finished tile, sign-off times it with
``--only timing``, and the ECO stage edits it on those parasitics into the
final tile, so that ``make`` rebuilds the ECO. The ECO swaps the logic
cells of every path under its margin (2 ps, plus the 4.9 ps by which
sign-off reads port paths later than the session, plus 8 ps) to their
SLVT twins. A twin has the same footprint and pins, so no wire moves.
Registers keep their flavour to spare the fast corner's hold. A register
now moves only to a leaf net under its own clock gate.

::

    slvt swap round 0: 119 paths under 14.9 ps, 434 cells swapped, setup WNS 7.4 ps
    slvt swap round 1: 40 paths under 14.9 ps, 80 cells swapped, setup WNS 8.1 ps
    slvt swap round 2: 34 paths under 14.9 ps, 24 cells swapped, setup WNS 8.1 ps
    eco: 538 cells swapped to SLVT

.. table:: R12 at sign-off, before and after the ECO

   ==========================  ==========  ==========
   figure                      finished    final
   ==========================  ==========  ==========
   setup WNS, func SS (ps)     -2.1        +7.0
   hold WNS, func FF (ps)      +8.7        +8.7
   clock skew (ps)             35.0        35.5
   port register skew (ps)     20.8        21.0
   SLVT instances              0           538 (1.6%)
   sign-off verdict            FAIL        PASS
   ==========================  ==========  ==========

The final tile passed every check of sign-off, 26 items with 7 not
applicable (``SIGNOFF PASS xbar_tile``). Coverage was 98.6% of lines and
97.7% of branches, and 90% of all mutants and 95% of control mutants were
caught.

3 Not checked
=============

The SLVT cells add leakage, which the power check counts at the typical
corner only. The extra swap margin of 8 ps is a judgment, not a derived
figure. The tile's clock gating of commit c7a9e3e came after R12, so R12
is not the tile of the release.
