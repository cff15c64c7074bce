.. ===========================================================================
.. release_64f97d3.rst : row repair and make signoff of release 1.5
.. ===========================================================================

=====================================================
R22 and F16: release 1.5, commit 64f97d3
=====================================================

1 Faults
========

Two faults of release 1.4's function were seen at the row's ports, both in
logic of the signed-off layout.

The first is the starvation guard (specification, section 4.6). A queue
whose output has fewer than 8 available credits sends its request at every
load and gets no grant, so it turned urgent after 64 loads, and its input
then requested only that queue. One output whose egress partner stopped
returning credits thus stopped every input that held a packet for it, and
a slow partner slowed them. The guard's count now rises only at loads at
which the queue's output is not short of credits (deficit level 3,
registered once a tile at the end of each phase-0 cycle), keeps its value
at the others, and a queue is urgent only while its output is not short.
With credits to spare the rule is unchanged, so the case the guard serves
(a 3-flit stream meeting a 3-flit stream) is still served.

The second is the APB bridge (specification, section 2.2). ``presetn``
cleared the slave's waiting flag, the ``pclk`` half's toggles and, through
its copy, the ``clk`` half's request record. A write held across
``presetn`` was then taken again after the release and landed twice: a
``COLLISIONS`` write of 3 took 6, an ``ERROR`` clear cleared a bit that a
tile had set between the landings, and a ``GROUP_g`` write cleared the
group's flowlet entries a second time. ``presetn`` now leaves the record
of an access in flight in the bridge's toggles, which only the core reset
clears. The slave decides a start in the request toggle and a completion in
``apb_pready`` alone, and the bridge takes the acknowledge with
``apb_pready``, so an acknowledge that arrives during ``presetn`` waits for
the release. The ``clk`` half keeps a request pending while its copy of
``presetn`` is asserted.

2 Tests
=======

Each fault has bench cases that fail on release 1.4's RTL (commit 0edd412)
and pass on the repaired RTL. The runs stay at 12.

.. table:: Bench cases of the repair

   ========================  ==========  ==========================================  ==================  ==================
   case                      run         stimulus and bound                          RTL of 0edd412      repaired RTL
   ========================  ==========  ==========================================  ==================  ==================
   ``stalled_output``        fairness    output 8's partner stopped after its        ratio 0.000 (0      ratio 0.988
                                         credits fell below 8; inputs 0 to 7 each    grants against
                                         hold a packet for it; every input offered   2,233); 18 errors
                                         2-flit packets for the other outputs at
                                         0.45 a cycle; inputs 0 to 7 must take 0.8
                                         of the grants that inputs 8 to 15 take,
                                         and each at least half their mean
   ``slow_output``           fairness    output 8's partner drains one flit in ten   ratio 0.443         ratio 0.954
                                         cycles; inputs 0 to 7 keep a 4-flit packet
                                         queued for it; bounds as above
   ``COLLISIONS`` sweep      reset_apb   a write of 3 held across ``presetn`` at     reads 3 less than   every point reads
                                         13 points of the access, 5 ns apart with    expected from       3 less
                                         a random part                               about 24 ns on
   ``ERROR`` sweep           reset_apb   a clear held across ``presetn``; the tile   bit cleared at the  bit kept
                                         sets the bit during ``presetn`` through     3 late points
                                         slot reuse at the ingress ports; at the
                                         late points the bit must stay set
   ``GROUP_13`` sweep        reset_apb   a write held across ``presetn``; a flow     the flow moved      the flow keeps its
                                         stores a new output during ``presetn``,     from output 13 to   output
                                         which must be kept                          12 from about
                                                                                     24 ns on
   ========================  ==========  ==========================================  ==================  ==================

Every point of the sweeps must also complete after the release without
``apb_pslverr``, with ``apb_pready`` at 0 while ``presetn`` is asserted
(the bench's own check). The allocator model follows the new rule; it
predicts only while every requested output has credits to spare, so it
never meets a short output, and the rule's keep-the-count branch is
exercised only by the two fairness cases above, not by the model. The
reference model has the same two cases (``make model-ref``), and ``make
model-ref-short`` shows them failing with the guard's old rule.

The ``held_choices`` case of the ``adaptive`` run had relied on the old
guard: the tested inputs' queues for outputs without credits turned urgent
and froze the other queues. Its packets for outputs 12 and 13 now leave,
and its descriptors go 40 cycles apart in place of 16, so that each
selection sees settled depths and credits. Its checks are unchanged.

3 Closing the repaired layout
=============================

The first repair of the APB slave (commit d09c8c9) registered the
synchronized ``presetn`` once and held the slave still on that copy. The
bench's own check that ``apb_pready`` is 0 while ``presetn`` is asserted
then failed in the ``reset_apb`` and ``resets`` runs, since a completion
could still be presented one edge after ``presetn`` fell. Commit a4668e3
gates starts and completions with the synchronized reset directly and keeps
the access in flight in the bridge's toggles alone, so that one flop
decides each start and each completion.

On the repaired RTL the tile's repair left no room inside the tile at its
ingress valid pins: the views' setup arcs were about 20 ps above release
1.4's, and about 50 ps above at pins 9, 11 and 15. Sign-off's slack check
of the row at 1.000 ns read -25.1 ps on ``ing_flit_valid[9]`` into tile 7,
with the post-route stage unable to repair it (repeaters already at their
largest SLVT sizes). Commit e9eac57 budgets those pins 30 ps later (row
input + 300 ps), and the arcs returned to -35 ps and better.

.. table:: Sign-off's slack check at 1.000 ns on the development builds

   =====================================  ===================  ===================
   build                                  tile setup / hold    row setup / hold
   =====================================  ===================  ===================
   release 1.4's RTL (F15 rebuilt)        n/a                  +8.7 / +11.8 ps
   repaired RTL, valid pins at +270 ps    +21.5 / +9.9 ps      -25.1 / +12.0 ps
   repaired RTL, valid pins at +300 ps    +18.9 / +9.8 ps      +19.1 / +10.9 ps
   =====================================  ===================  ===================

4 Runs
======

``make signoff THREADS=8`` first ran in a fresh clone of commit 8cbd651
from 00:49 UTC on 2026-12-26. Both tiles' sign-offs failed one check,
``design``, on the bench: its ``ERROR`` case across ``presetn`` flipped a
parity bit in the SRAM model inside the row (``dut.g_sram``), which
sign-off refuses. Every other check of both tiles passed, and the 1.0 GHz
row passed every check it reached but ``design``. Commit 64f97d3 makes the
tile set its error bit through the ingress ports instead, and the run was
stopped. The same clone, brought to 64f97d3, ran ``make signoff`` again
from 01:57; only the bench had changed, so its layout stages, which
``make`` redoes only when their inputs' content changes, were kept, and
every sign-off and own check ran again. It exited 0 at 04:13 and ``make
handoff`` wrote its views by 04:19.

::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS xbar_tile_1000: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_row_1000: 30 passed; not applicable: antenna, rebuilt,
    faults, record
    SIGNOFF PASS xbar_row: 30 passed; not applicable: antenna, rebuilt, faults,
    record
    make signoff: exit 0
    hand-off: 118 files in build/handoff, listed in manifest.txt

5 Tile: R22
===========

R22 passed every check of both configurations, the goals among them.
Setup is +19.7 ps at func SS at 1.111 ns and +18.9 ps at 1.000 ns, and
hold +9.8 ps at FF in every mode. The goals are +8.0 and +7.5 ps.

.. table:: R22

   ===================================  ==================  ==================
   figure                               R21 (release 1.4)   R22 (release 1.5)
   ===================================  ==================  ==================
   setup, func SS (900 MHz)             +22.7 ps            +19.7 ps
   setup, func SS (1.0 GHz)             +22.7 ps            +18.9 ps
   hold, FF, every mode                 +9.1 ps             +9.8 ps
   placed instances                     33,883              34,155
   utilization                          53.2%               53.3%
   SLVT instances                       842 (2.5%)          730 (2.1%)
   hold buffers (own count, with the    1,524               1,701
   ECO stage's pads)
   port skew (sign-off)                 31.7 ps             30.8 ps
   mutants caught, all / control        100% / 95%          100% / 95%
   bench runs together (sign-off)       n/a                 32.2 s
   ===================================  ==================  ==================

The tile's hold buffers rose by 177, within the bound of 1,775. The cause
of the rise was not traced.

6 Row: F16
==========

Both row configurations passed every check, the goals among them.

.. table:: F16

   ===================================  ==================  ==================
   figure                               F15 (release 1.4)   F16 (release 1.5)
   ===================================  ==================  ==================
   setup, func SS, 1.000 ns             +8.7 ps             +19.1 ps
   setup, func SS, 1.111 ns             +72.0 ps            +80.1 ps
   hold, FF, every mode                 +11.8 ps            +10.9 ps
   port skew, func SS                   44.7 ps             45.1 ps
   post-route stage: added, resized,    38, 11,171, 0;      22, 11,352, 0;
   moved; nets routed again             504                 194
   placed cells of the top              24,609              24,175
   hold buffers                         549                 406
   mutants caught, all / control        93.3% / 90%         93.3% / 95%
   bench runs together (sign-off,       32.1 s              29.5 s
   1.0 GHz)
   ===================================  ==================  ==================

The row's surviving mutants are 26, 30 and 90, argued equivalent in
``doc/design_review.rst``, section 2.1; 30 is a new draw, the reset value
of one starvation count.

7 Own checks
============

.. table:: Own checks of release 1.5

   =========================  ==============================  ==============================
   check                      900 MHz                         1.0 GHz
   =========================  ==============================  ==============================
   ``scan-shift``             34 of 34 chains, 43,864 flops,  the same layout
                              27.5 us simulated
   ``reset-x``                no control output unknown in    the same layout
                              all five reset orders
   ``floorplan-metrics``      tile 53.3% of 54%, channels     the same layout
                              4.536 um, SLVT 2.1% of the
                              tile, 0.5% of the top, 2.0%
                              of the row
   ``row-hold-buffers``       406, at most 1,000              the same layout
   ``tile-hold-buffers``      1,701, at most 1,775            the same layout
   ``flat-timing``            setup +80.1 ps at func SS,      setup +9.9 ps at func SS, hold
                              hold +10.2 ps at FF             +10.2 ps at FF
   ``power``, SS              idle 11.64% of full load (aim   idle 11.98% of full load (aim
                              12%, limit 15%), partial        12%, limit 15%), partial
                              36.03% (limit 40%); full load   38.62% (limit 40%); full load
                              137.27 mW                       146.94 mW
   ``power``, TT (record)     idle 9.10%, partial 34.92%      idle 9.56%, partial 37.51%
   ``sram-enables``           none while idle                 none while idle; 3,077 to
                                                              3,135 an SRAM at full load
   ``ir-drop``, SS            top cells 16.26 mV (VSS) and    top cells 17.35 mV (VSS) and
                              12.98 mV (VDD), limit 18.9 mV;  13.80 mV (VDD), limit 18.9 mV;
                              SRAMs 12.16 mV; tiles at most   SRAMs 13.30 mV; tiles at most
                              0.94%                           1.01%
   =========================  ==============================  ==============================

8 Not run
=========

The four configurations were not run with sign-off's release bars
(``--release``). The bench at 1.000 ns (``make bench BENCH_PERIOD=1.0``,
after the run, in the development clone on the same RTL and bench) gave
244.9 Gb/s saturated and 198.9 Gb/s at the full workload, all 12 runs
passing in 39.3 s together, which is close to the 40 s that ``make bench``
allows; sign-off's bench, at 1.111 ns, took 29.5 to 32.5 s.

