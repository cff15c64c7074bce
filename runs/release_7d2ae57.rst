.. ===========================================================================
.. release_7d2ae57.rst : make signoff of commit 7d2ae57, both levels
.. ===========================================================================

=====================================
R13 and F6: release run of 7d2ae57
=====================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of commit 7d2ae57, which
holds the frozen RTL. It built the tile to GDS through its ECO (R13), ran
the tile's whole sign-off, built the row on the tile's final views (F6)
with its hand-off views, ran the row's whole sign-off, and then the
project's own checks. The tile took about 20 minutes to its final layout,
most of it sign-off's timing of the finished tile for the ECO, and its
sign-off 27 minutes; the row took about 1 minute to GDS and its sign-off
about an hour, most of it the mutants.

2 Tile
======

The tile passed every check:

::

    PASS  crossings    4 of 4 items passed, 211 s
    PASS  equiv        5 of 5 items passed, 270 s
    PASS  slack        45 of 45 items passed, 376 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 1597 s
    SIGNOFF PASS xbar_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

.. table:: Tile figures at sign-off (R13)

   ===============================  ===========
   figure                           value
   ===============================  ===========
   setup WNS, func SS               +9.5 ps
   hold WNS, func FF                +8.0 ps
   clock skew, port register skew   45.1, 25.6 ps
   placed instances                 34,061
   utilization                      53.0%
   SLVT instances (ECO)             482
   power, bench workload (TT)       7.61 mW
   IR drop, tile alone              0.15%
   lines, branches covered          98.6%, 97.7%
   mutants caught, all / control    90%, 90%
   ===============================  ===========

3 Row
=====

The row's sign-off ended in FAIL on three items of its own and on two
pending rows under which nothing failed any more (mutants and DRC, since
removed from the pending list):

::

    FAIL  slack        62 of 64 items passed, 231 s
        fail setup/func/SS: -0.033638 ns (at least 0), g_tile[7].u_tile/sram_wen[1] to
        g_sram[15].u_desc_sram.u_wclk_gate.u_icg/ENA; 1 of 12998 endpoints miss
    FAIL  electrical   10 of 19 items passed, 232 s
        fail slew/func/SS: 4 pins over; worst g_sram[15].u_desc_sram.u_wclk_gate.u_icg/ENA
        0.5331 ns (at most 0.32)
    FAIL  sdc          31 of 33 items passed, 1553 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 30 more:
        [0, 0] ns against the mean clock arrival at SS (max above 0)
    SIGNOFF FAIL xbar_row (not signed off): 23 passed; failed: mutants, crossings,
    drc, slack, electrical, sdc

The slack and slew misses are one net: the repeater chain of tile 7's
``sram_wen[1]`` had been planned to the SRAM gate's placed spot 540 um west
and ran back to the gate, which the clock tree stage moves beside its SRAM.
Commit 752d86f moves the gates before the chains are planned. The scan
budgets of 0 ns are set to 10 ps by commit 16cf896. The crossing check
passed its own items; it failed only on a stale pending row.

.. table:: Row figures at sign-off (F6)

   ===============================  ===========
   figure                           value
   ===============================  ===========
   setup WNS, func SS               -33.6 ps (one endpoint)
   hold WNS                         +3.7 ps
   placed cells of the row          31,296
   power, bench workload (TT)       118.3 mW
   IR drop, sign-off's own          1.39%
   lines, branches covered          98.5%, 97.7%
   mutants caught, all / control    86.7%, 90%
   ===============================  ===========

4 Own checks
============

The checks ran on the routed netlists and layouts of R13 and F6.

.. table:: Own checks of the release

   ====================  ======  ====================================================
   check                 result  figure
   ====================  ======  ====================================================
   flat-timing           pass    setup +6.5 ps (func SS), hold +1.9 ps (func FF);
                                 allocator paths 0 to 7 at least +106.8 ps
   floorplan-metrics     pass    utilization 53.0%, channels 4.5 um, SLVT 1.3% of
                                 the row's 303,784 instances
   power                 fail    idle std cell 18.67 of 124.28 mW, 15.03% (limit
                                 15%); partial 61.72 of 164.28 mW, 37.6% (limit 40%)
   sram-enables          pass    0 enables at idle
   ir-drop               fail    top cells 23.1 mV (VDD) and 22.6 mV (VSS) at SRAM
                                 clock gates, against 21.0 mV; tile positions within
   scan-shift            pass    34 chains, 43,737 flops (run at commit cc498c5)
   reset-x               pass    82 control bits known, five reset orders (cc498c5)
   ====================  ======  ====================================================

The clock gates of the frozen RTL took idle standard-cell power from 43.3
to 18.7 mW (33.7% to 15.0% of full load) and partial power from 46.2% to
37.6%. The drop over the limit sits at the SRAM clock gates in the north
band, as in F5 (22.5 and 29.0 mV), after the M5 straps there were doubled
(86 mV before).

5 Not run or not checked
========================

The row's flow of commit 752d86f, which places the SRAM clock gates before
the repeater chains, has been tried on F6's placement only (worst routed
setup -36.0 ps in the session, on ingress port 14 into tile 7 behind five
hold buffers) and has had no sign-off run. The scan shift and reset runs of
this release stopped on a missing SLVT cell model; commit cc498c5 adds the
models, and both checks then passed on F6's netlists (section 4). A
mutant of the configuration shadow (group 12's fourth candidate, tile 5)
survives in the row's draw because the bench never gives a group four
candidates; no test has been written for it yet.
