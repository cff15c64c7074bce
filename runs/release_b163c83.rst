.. ===========================================================================
.. release_b163c83.rst : APB repair and make signoff of release 1.6
.. ===========================================================================

=====================================================
R23 and F17: release 1.6, commit b163c83
=====================================================

1 Fault
=======

One fault of release 1.5's function was seen at the row's APB port, in the
top's APB slave and bridge (specification, section 2.2; interface
specification, section 4). ``presetn`` leaves the record of a sent access
in the bridge's toggles, so that an access held across ``presetn`` is
performed once. A master that ``presetn`` also resets drops its access
instead: ``apb_psel`` and ``apb_penable`` fall while ``presetn`` is
asserted. The slave still completed whatever access was on the bus once the
dropped access's acknowledge came back, and held back the new access's own
request, so the next access took the dropped one's data and error and was
never performed. A read of ``ID`` dropped about 4.6 ``pclk`` cycles in made
a write of ``GROUP_7`` set up in the first cycle after the release complete
without error and without landing. Accesses set up up to about 3 ``pclk``
cycles after the release were hit. Release 1.4's RTL did not have the fault.

Commit 57f6532 passes ``apb_psel & apb_penable`` from the slave to the
bridge's ``pclk`` half. A sent access that the bus no longer holds, outside
the cycle in which ``apb_pready`` is presented, is marked dropped in a flop
that only the core reset clears. Its acknowledge is taken without
``apb_pready``, and only then does the slave send the next access; the
slave completes only an access that the bus holds. A write that the slave
sent before the drop is performed once, and one dropped before it was sent
is not performed. An access held across ``presetn`` is unchanged.

2 Test
======

The bench's APB master holds its access across ``presetn``, and its file is
locked, so the new cases in the ``reset_apb`` run (commit af05b62) drive a
dropping master on the master's outputs, after the run's drain while the
row is idle. A read of ``ID``, a write of ``GROUP_7`` and an access to the
unmapped offset 0x020 (read and write in turn) are each dropped at every
``pclk`` cycle of the access from the setup phase to the cycle before
``apb_pready`` (7 points, at a random instant in the cycle). A read of
``GROUP_7`` or a write of ``GROUP_11`` is then set up in one of the first 8
``pclk`` cycles after the release. Each kind runs 8 cases, so that it meets
every point and every wait, and every wait meets a read and a write. Each
case checks the new access's data, ``apb_pslverr`` and effect (a write is
read back), and that the dropped write lands exactly when ``presetn`` fell
after the edge that sends it. The full cross of kind, point, wait and
direction is not run, nor ``presetn`` in the cycle that presents
``apb_pready``, a second ``presetn`` before the dropped access's
acknowledge returns, or ``rst_n`` near the drop.

.. table:: Dropped-access cases of ``reset_apb``

   ========================  ==================================  ==================
   RTL                       result                              run
   ========================  ==================================  ==================
   release 1.5 (d0f4459)     6 of 24 new accesses fail, all set  ``make bench-one
                             up in the first two cycles after    TEST=reset_apb``
                             the release: an ``ID`` read gives
                             0x5842_0002 for ``GROUP_7``, a
                             write completes without landing,
                             ``apb_pslverr`` 1 after an
                             unmapped access
   repaired (57f6532)        24 of 24 pass; seeds 2, 3 and 5     the same
                             pass as well
   ========================  ==================================  ==================

The held-across-``presetn`` sweeps (``COLLISIONS``, ``ERROR``, ``GROUP_13``
at 13 points) pass unchanged. The runs stay at 12. With seed 4 the
``reset_apb`` run fails on every RTL, release 1.5's included, in the
existing ``ERROR`` sweep (a descriptor of its slot fault does not overwrite
the slot), before the new cases run; it is listed as open.

The bench's build now uses split output and -O1, as sign-off builds its
bench (commit ee6a95a). On the default -Os build, ``make bench`` took
42.7 s for the 12 runs of release 1.5 on this machine, over its 40 s; on
the -O1 build, 26.7 s, and 28.2 s with the new cases.

3 Layout
========

The change touches the top only. The tile's RTL is unchanged, and the tile
rebuilt from it (R23) equals R22 in its DEF and every timing view. The row
was laid out again from the repaired RTL on R23, on release 1.5's outline
and pin plan, and closed at 1.000 ns.

The new top netlist numbers and places the bus repeaters differently. On
the first layout sign-off's ``electrical`` check failed at 1.0 GHz on one
pin: 333 ps at ``repeater_1193/A`` against the kit's 320 ps, in every mode
and corner, at the end of a 172 um stretch of the allocator bus
(``acc_in[25]``, tiles 5 to 7) from ``repeater_1192``. Setup was +14.7 ps.
Two changes of the row's post-route stage followed:

* commit 21587b6: the leakage recovery takes back a swap that raises the
  slew at its cell's output or loads past 300 ps. It had swapped
  ``repeater_1192`` to RVT. The slew fell to 328.6 ps, still over, since the
  slew of that stretch is mostly its wire (the same within 1 ps at SS and
  FF).
* commit b163c83: each input pin over its limit less 10% gets a buffer of
  its own halfway along from its driver, on sign-off's parasitics.
  ``repair_design`` had left the net alone, since bus repeater nets are
  kept from repair. Three buffers went in (324, 331 and 292 ps in the
  stage's timing), and sign-off's ``electrical`` check passed. Setup at
  1.000 ns fell to +8.0 ps, on the grant bus from tile 7 to tile 0, whose
  repeater nets the stage routed again beside the new buffers (their loads
  moved by up to 6 fF).

The tile's ECO stage gives no slew bound to the recovery, and is unchanged.

4 Runs
======

All runs were made in one clone of the development branch, with ``make``
redoing a stage only where its inputs changed, and ``THREADS=8``.

* From 06:02 UTC on 2026-12-26, ``make row-final`` of commit ee6a95a (the
  repaired RTL) laid out both levels; sign-off's slack check of the row at
  1.000 ns read +14.7 ps and hold +11.2 ps.
* From 06:50, ``make signoff`` of commit b2c7e06 (the new cases added).
  Both tiles' sign-offs passed, and the 1.0 GHz row failed ``electrical``
  (section 3). The run was stopped at 07:53.
* Commits 21587b6 and b163c83 changed the row's post-route stage. The
  tile's layout stages ran again, since its ECO stage reads the same
  recovery script, and gave the same tile; the row's ECO stage ran again
  on the same routed row.
* From 08:15, ``make signoff`` of commit b163c83, which ended at 10:22, and
  then ``make handoff``.

::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS xbar_tile_1000: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_row_1000: 30 passed; not applicable: antenna, rebuilt,
    faults, record
    SIGNOFF PASS xbar_row: 30 passed; not applicable: antenna, rebuilt, faults,
    record
    FAIL: idle std cell is 12.05% of full std cell (aim 12%)
    make signoff: exit 1

``make signoff`` exits 1 because ``make power GRADE=1000`` judges the idle
figure against the 12% aim as well as the 15% limit (section 7). Every other
own check passed at both grades.

5 Tile: R23
===========

R23 is R22 rebuilt: the same DEF, netlist and timing views, byte for byte.
Its sign-offs repeat R22's figures.

.. table:: R23

   ===================================  ==================  ==================
   figure                               R22 (release 1.5)   R23 (release 1.6)
   ===================================  ==================  ==================
   setup, func SS (900 MHz)             +19.7 ps            +19.7 ps
   setup, func SS (1.0 GHz)             +18.9 ps            +18.9 ps
   hold, FF, every mode                 +9.8 ps             +9.8 ps
   placed instances                     34,155              34,155
   hold buffers (own count, with the    1,701               1,701
   ECO stage's pads)
   port skew (sign-off)                 30.8 ps             30.8 ps
   mutants caught, all / control        100% / 95%          100% / 95%
   bench runs together (sign-off)       32.2 s              32.0 and 32.1 s
   ===================================  ==================  ==================

6 Row: F17
==========

Both row configurations passed every check, the goals among them.

.. table:: F17

   ===================================  ==================  ==================
   figure                               F16 (release 1.5)   F17 (release 1.6)
   ===================================  ==================  ==================
   setup, func SS, 1.000 ns             +19.1 ps            +8.0 ps
   setup, func SS, 1.111 ns             +80.1 ps            +75.6 ps
   hold, FF, every mode                 +10.9 ps            +11.2 ps
   port skew, func SS                   45.1 ps             44.2 ps
   worst setup before the post-route    -11.3 ps            -19.3 ps (TNS
   stage (its own timing, 1.000 ns)                         -141.0 ps)
   post-route stage: cells swapped to   117                 396
   SLVT
   post-route stage: added, resized,    22, 11,352, 0       38, 11,176, 0
   moved
   nets without wires before the        189                 537
   stage's route (its log)
   placed cells of the top              24,175              24,292
   hold buffers                         406                 483
   SLVT share of the top                0.5%                1.6%
   mutants caught, all / control        93.3% / 95%         93.3% / 95%
   bench runs together (sign-off,       29.5 s              34.6 s
   1.0 GHz)
   bench runs together (sign-off,       32.5 s              27.3 s
   900 MHz)
   ===================================  ==================  ==================

The worst path at 1.000 ns is the grant bus from tile 7 to tile 0
(``gnt2_out[5]`` to ``gnt2_in[75]``), on SLVT repeaters throughout. The
row's surviving mutants are 26, 30 and 90, the same draw as release 1.5,
argued equivalent in ``doc/design_review.rst``, section 2.1.

7 Own checks
============

.. table:: Own checks of release 1.6

   =========================  ==============================  ==============================
   check                      900 MHz                         1.0 GHz
   =========================  ==============================  ==============================
   ``scan-shift``             34 of 34 chains, 43,865 flops,  the same layout
                              27.5 us simulated
   ``reset-x``                no control output unknown in    the same layout
                              all five reset orders
   ``floorplan-metrics``      tile 53.3% of 54%, channels     the same layout
                              4.536 um, SLVT 2.1% of the
                              tile, 1.6% of the top, 2.1%
                              of the row
   ``row-hold-buffers``       483, at most 1,000              the same layout
   ``tile-hold-buffers``      1,701, at most 1,775            the same layout
   ``flat-timing``            setup +75.6 ps at func SS,      setup +8.1 ps at func SS, hold
                              hold +10.2 ps at FF             +10.2 ps at FF
   ``power``, SS              idle 11.73% of full load (aim   idle 12.05% of full load
                              12%, limit 15%), partial        (limit 15% met, aim 12%
                              36.07% (limit 40%); full load   missed), partial 38.64%
                              138.02 mW                       (limit 40%); full load
                                                              147.74 mW
   ``power``, TT (record)     idle 9.07%, partial 34.88%      idle 9.53%, partial 37.46%
   ``sram-enables``           none while idle                 none while idle; 3,077 to
                                                              3,135 an SRAM at full load
   ``ir-drop``, SS            top cells 14.15 mV (VSS) and    top cells 15.12 mV (VSS) and
                              11.45 mV (VDD), limit 18.9 mV;  12.19 mV (VDD), limit 18.9 mV;
                              SRAMs 12.32 mV; tiles at most   SRAMs 13.48 mV; tiles at most
                              0.95%                           1.02%
   =========================  ==============================  ==============================

The idle figure at 1.0 GHz is 12.441 of 103.255 mW, against F16's 12.270
of 102.462 mW. The tiles' share is unchanged (10.404 mW); the top's rose
from 1.866 to 2.037 mW, 0.146 mW of it SLVT leakage, since the routed row
started its post-route stage 19.3 ps short at 1.000 ns and the stage took
396 cells to SLVT to close it (F16: 117). The aim is missed by 0.05
points; the limit holds. The drop at 1.0 GHz is worst beside the row clock
tap's buffer ``clkbuf_2_2__f_row_clock_tap_0_net`` on VSS, 3.78 mV under
the limit (F16: 17.35 mV, 1.55 mV under).

8 Not run
=========

The four configurations were not run with sign-off's release bars
(``--release``). The bench at 1.000 ns (``make bench BENCH_PERIOD=1.0``)
was not run on this RTL; sign-off's bench, at 1.111 ns, took 27.3 to
34.6 s.
