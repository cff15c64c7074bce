.. ===========================================================================
.. release_19c8df7.rst : make signoff and make handoff of release 1.1
.. ===========================================================================

========================================
R16 and F10: release 1.1, commit 19c8df7
========================================

1 Run
=====

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` ran in a
fresh clone of commit 19c8df7 on 2026-12-23. The commit holds the RTL of
e5bf543, as release 1.0 did, and the row flow of 5e99da5 and cc21607 with
the repair hook of dee2ff7: the row's setup repair moves no cells, and at
global route it repairs 10 ps past its check. Its pending list is empty.

The run started at 22:01 UTC. The tile reached its final layout at 22:23
and passed its sign-off at 23:04. The row's final layout was written at
23:05 and its sign-off ended at 00:22, the own checks at 00:30 and ``make
handoff`` at 00:32. ``make signoff`` exited with status 0.

2 Tile
======

R16 passed every check of its sign-off:

::

    PASS  slack        45 of 45 items passed, 760 s
    PASS  sdc          29 of 29 items passed, 2228 s
    PASS  mutants      2 of 2 items passed, 2374 s
    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

The tile's RTL and flow are those of release 1.0, and R16 gave the same
figures as R15 to the last digit that sign-off prints: setup +9.8 ps at
func SS, hold +7.8 ps at FF, 34,067 placed instances, 53.1% utilization,
7.458 mW at sign-off's corner, drop 0.17%, lines and branches covered
98.6% and 97.7%, mutants caught 96.7% of all and 95% of control. The
layout picture ``runs/tile_layout.png`` is unchanged.

Two mutants survive in the tile's draw, both on a clock gate's enable
(``xbar_slice.sv`` lines 26 and 201), which no port shows, as section 2 of
``doc/design_review.rst`` explains.

3 Row
=====

F10 passed every check of its sign-off:

::

    PASS  slack        63 of 63 items passed, 910 s
    PASS  electrical   19 of 19 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 4098 s
    PASS  drc          3 of 3 items passed, 4577 s
    SIGNOFF PASS xbar_row: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

.. table:: Row figures at sign-off, F8 against F10

   ===============================  =======================  =======================
   figure                           F8 (e3b88bb)             F10 (19c8df7)
   ===============================  =======================  =======================
   setup WNS, func SS               -14.0 ps, 5 endpoints    +2.2 ps
   hold WNS, FF                     +10.3 ps                 +10.3 ps
   pins over the slew limit         10                       0
   placed cells of the row          31,420                   28,339
   hold buffers                     6,228                    3,452
   tile clock pins, SS              424 to 427 ps            417 to 418 ps
   lines, branches covered          98.6, 97.8%              98.6, 97.8%
   mutants caught, all / control    93.3, 95%                93.3, 95%
   drop at sign-off                 1.06%                    1.06%
   power at sign-off's corner       117.8 mW                 116.8 mW
   ===============================  =======================  =======================

F10 repeats run F9 of the record *Row F8 on the new tile*: the global route
stage read -63.8 ps at SS after repair and inserted the same 3,452 hold
buffers, and sign-off's setup and hold figures are the same. Setup has
2.2 ps in hand at func SS, the least of any passing row run; the worst
path is the one F9 showed.

Three mutants survive in the row's draw: 26 and 90, argued equivalent in
section 2.1 of ``doc/design_review.rst``, and 30, on the enable of a tile
clock gate (section 2.2 there).

4 Own checks
============

.. table:: Own checks of release 1.1

   ====================  ======  ====================================================
   check                 result  figure
   ====================  ======  ====================================================
   scan-shift            pass    34 chains, 43,737 flops, 27.44 us simulated
   reset-x               pass    every control bit known, five reset orders
   flat-timing           pass    setup +2.2 ps at func SS, hold +9.7 ps at FF; sign-
                                 off's 20 worst paths of each mode and corner read
                                 within 0.2 ps flat
   floorplan-metrics     pass    utilization 53.1%, channels 4.5 um, SLVT 0.8% of
                                 the row's 300,875 instances
   power                 pass    at SS: idle 13.24 of 99.60 mW, 13.29%; partial
                                 51.43 of 139.60 mW, 36.84%; at TT 11.18% and 35.98%
   sram-enables          pass    0 enables at idle
   ir-drop               pass    at SS against 18.9 mV: top cells 11.1 mV (VDD) and
                                 12.6 mV (VSS); tile positions at most 0.93%
   ====================  ======  ====================================================

5 Hand-off
==========

``make handoff`` wrote both levels' GDS, LEF, Liberty and SPEF at SS, TT
and FF, the netlists, each mode's SDC, the timing and port skew reports,
the power, enable and drop reports and the tile's pin table into
``build/handoff``. Its port skew report of the row reads the tile clock
pins at 417.4 to 418.4 ps at SS (268.5 to 269.8 ps at FF), the
``cong_in`` registers at 664.7 ps, the ``cong_out`` registers at 662.3 ps
and the APB registers at 80.3 ps. The layout picture of the row,
``runs/row_layout.png``, comes from this hand-off.

6 Not run or not checked
========================

Glitch power, SRAM leakage and the drop inside the SRAMs are not judged.
The SRAM has a typical view only, which the constraints derate by 10% for
the slow and fast corners. The row meets setup by 2.2 ps; a change to the
tile's views or to the row flow can take that away, and the flow has no
timing ECO stage of the row to recover it.
