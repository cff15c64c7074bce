.. ===========================================================================
.. release_8362775.rst : make signoff and make handoff of release 1.4
.. ===========================================================================

========================================
R21 and F15: release 1.4, commit 8362775
========================================

1 Runs
======

Two runs of ``make signoff THREADS=8`` ran in fresh clones on 2026-12-25.
Both build the layout of attempt A15 (record *A1 to A15: closing the row
and the tile at 1.000 ns*), closed at 1.000 ns, and sign it off at both
grades: ``xbar_tile`` and ``xbar_row`` at 900 MHz against the
specification's limits, ``xbar_tile_1000`` and ``xbar_row_1000`` at 1.0 GHz
against the grade's (``doc/plan.rst``, section 11). ``tb/pending`` holds
the locked ``*`` row and lists no item.

.. table:: Runs

   =======  ==========  ======================================================
   commit   started     outcome
   =======  ==========  ======================================================
   fd89643  08:31 UTC   ``xbar_tile`` and ``xbar_tile_1000`` passed;
                        ``xbar_row_1000`` failed only ``levels``; the 1.0 GHz
                        drop did not run; stopped at 10:59, in the 900 MHz
                        row's sign-off, which had passed its first 26 checks
   8362775  10:11 UTC   the release run: ``SIGNOFF PASS`` for all four
                        configurations, every own check passed at both
                        grades; ``make signoff`` exited 0 at 12:46 and
                        ``make handoff`` at 12:50
   =======  ==========  ======================================================

Each clone built its layout from synthesis to the row's post-route stage
in about seven minutes. Both built the same layout, equal to A15's in every figure below
(33,883 tile instances, 24,609 in the top, 549 row and 1,524 tile hold
buffers): the tiles' sign-off figures of the two runs are equal but for
the bench's wall time, and so are the reports of flat timing at 1.0 GHz.

2 The run of fd89643, and what commit 8362775 changed
=====================================================

``make signoff`` of fd89643 started the 1.0 GHz row's sign-off beside both
tiles'. It passed 29 checks and failed one:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail xbar_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tiles' runs, started in the same second, had emptied their folders,
and the row's ``levels`` check looks for the tile's passing run as the
row's run starts. Run alone on the same build after the tiles had passed
(``signoff run signoff/xbar_row_1000.toml --only levels``, with its own
``--out``), it passed in 11 s. The 1.0 GHz grade's own checks also ran side
by side under make's ``-j``, and drop started before the power figures
that it reads existed (``build/power_1000/power_full.json is missing``).
Commit 8362775 changes ``mk/signoff.mk`` alone: the rows' runs start after
both tiles' end, the 1.0 GHz row alone and then the 900 MHz row beside the
1.0 GHz grade's own checks, and each make of own checks runs one check at
a time. A tile's run keeps 6 checks going at once and a row's 8, in place
of 4.

3 Tile: R21
===========

R21 passed every check of both configurations, the goals among them:

::

    PASS  slack        45 of 45 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 1880 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS xbar_tile_1000: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Setup is +22.7 ps at func SS at both grades, on ``fin_in[22]`` into a grant
register of output 0 (``g_output[0].u_alloc_grant.gnt2_out[3]``), whose
budget, the period less 450 ps (``doc/plan.rst``, section 11), leaves the
tile the same time at both periods. Hold is +9.1 ps at FF in every mode, on
``cfg_data[11]`` into ``u_cfg_shadow.flowlet_gap[11]``. The goals are +8.0
and +7.5 ps. Both runs' figures are equal but for the period, the power of
the bench's workload (7.353 mW at 1.111 ns, 7.845 mW at 1.000 ns) and the
bench's wall time, and equal those of the run of fd89643.

.. table:: R21

   ===================================  ==================  ==================
   figure                               R20 (release 1.3)   R21 (release 1.4)
   ===================================  ==================  ==================
   period closed                        1.111 ns            1.000 ns
   setup, func SS (900 MHz)             +10.2 ps            +22.7 ps
   setup, func SS (1.0 GHz)             n/a                 +22.7 ps
   hold, FF, every mode                 +8.8 ps             +9.1 ps
   placed instances                     34,072              33,883
   utilization                          53.2%               53.2%
   SLVT instances                       183                 842 (2.5%)
   hold buffers (own count, with the    1,535               1,524
   ECO stage's pads)
   port skew (sign-off)                 33.5 ps             31.7 ps
   mutants caught, all / control        96.7% / 95%         100% / 95%
   ===================================  ==================  ==================

The one surviving tile mutant, 93, resets ``last_q`` of output 8 to 1, and
changes the design only when a tile clock gate is enabled
(``doc/design_review.rst``, section 2.2).

4 Row: F15
==========

Both row configurations passed every check, the goals among them. The
1.0 GHz row's run, alone on the machine from 10:58 with 8 checks at once:

::

    PASS  frozen       6 of 6 items passed, 153 s
    PASS  slack        63 of 63 items passed, 169 s
    PASS  clocks       24 of 24 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 3042 s
    PASS  drc          3 of 3 items passed, 3141 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS xbar_row_1000: 30 passed; not applicable: antenna, rebuilt,
    faults, record

The 900 MHz row's run, from 11:51 beside the 1.0 GHz grade's own checks:

::

    PASS  frozen       6 of 6 items passed, 140 s
    PASS  slack        63 of 63 items passed, 165 s
    PASS  clocks       24 of 24 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 2697 s
    PASS  drc          3 of 3 items passed, 2817 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS xbar_row: 30 passed; not applicable: antenna, rebuilt,
    faults, record

At 1.000 ns, setup is +8.7 ps at func SS, on ``u_cong_exchange.cong_remote[10]``
into ``cong_remote[10]`` of tile 7, with ``ing_flit_valid[1]`` into tile 7
next at +11.0 ps; hold is +11.8 ps at FF in every mode, on the scan input of
``u_cong_exchange.cong_remote[24]`` from an early-tap congestion register.
At 1.111 ns, setup is +72.0 ps at func SS, on ``ing_flit_valid[1]`` into
tile 7, whose budget of 45% of the period grows with it, and hold is the
same +11.8 ps. Port skew at func SS is 44.7 ps at both grades, against
bars of 55.5 ps at 900 MHz and 50 ps at 1.0 GHz.

The post-route stage added 38 cells (hold buffers), resized 11,171 in place
(the leakage recovery to RVT and the SLVT swaps) and moved none, and routed
504 nets again, which sign-off's ``frozen`` figures give; no port, pin,
outline, clock tree or placement changed. Port skew at func SS is 44.7 ps
against the grade's bar of 50 ps (F14: 50.8 ps against 55.5 ps), on
``u_cong_exchange.cong_in_q[188]`` at 468.3 ps against the mean of 513 ps:
``clk`` on the north edge cut the port registers' mean arrival from 668.0 to
513 ps. The row's mutants are release 1.3's survivors, 26, 30, 90 and 114,
93.3% of all and 90% of the control ones, against bars of 85% and 70%.
Mutant 114 moves only ticks of time units of 64 cycles or more, which no
plusarg of the locked bench can set (``doc/design_review.rst``, section
2.3). The row's DRC ran on 323 of the die's 1,615 windows, as sign-off
draws them.

5 Own checks
============

Every own check passed at both grades on F15 with R21 in every tile
position. The layout's checks are the same at both grades; those of a
grade ran with ``GRADE=900`` or ``GRADE=1000``.

.. table:: Own checks of release 1.4

   =========================  ==============================  ==============================
   check                      900 MHz                         1.0 GHz
   =========================  ==============================  ==============================
   ``scan-shift``             34 of 34 chains, 43,737 flops,  the same layout
                              27.4 us simulated
   ``reset-x``                no control output unknown in    the same layout
                              all five reset orders
   ``floorplan-metrics``      tile 53.2% of 54%, channels     the same layout
                              4.536 um, SLVT 2.5% of the
                              tile, 1.2% of the top, 2.4%
                              of the row
   ``row-hold-buffers``       549, at most 1,000              the same layout
   ``tile-hold-buffers``      1,524, at most 1,775            the same layout
   ``flat-timing``            setup +72.0 ps at func SS,      setup +1.4 ps at func SS, hold
                              hold +9.9 ps at FF              +9.9 ps at FF (section 6)
   ``power``, SS              idle 11.45% of full load (aim   idle 11.77% of full load (aim
                              12%, limit 15%), partial        12%, limit 15%), partial
                              36.04% (limit 40%); full load   38.62% (limit 40%); full load
                              138.01 mW                       147.69 mW
   ``power``, TT (record)     idle 8.84%, partial 34.88%      idle 9.28%, partial 37.47%
   ``sram-enables``           none while idle; 3,548 to       none while idle; 3,077 to
                              3,600 an SRAM at full load      3,135 an SRAM at full load
   ``ir-drop``, SS            top cells 16.79 mV (VSS) and    top cells 17.85 mV (VSS) and
                              14.40 mV (VDD), limit 18.9 mV;  15.27 mV (VDD), limit 18.9 mV;
                              SRAMs 11.85 mV; tiles at most   SRAMs 12.97 mV; tiles at most
                              0.89%                           0.95%
   ``ir-drop``, TT (record)   top cells 17.90 mV (VSS),       top cells 19.00 mV (VSS),
                              limit 21.0 mV                   limit 21.0 mV
   =========================  ==============================  ==============================

At 1.0 GHz the worst top-cell node of VSS is beside the west end's bus
repeater ``repeater_4321`` (``BUFx16f``, SLVT), at (73.6, 149.0) um, with
``repeater_4421`` next to it, and of VDD beside ``repeater_4652`` at
(69.4, 149.3) um. The margin is 1.05 mV (A10 read 19.79 mV at the same
place, A13 17.91 mV). At 900 MHz the same two nodes are worst, at
16.79 mV and 14.40 mV.

6 Flat timing against sign-off at 1.000 ns
==========================================

Sign-off times the row with each tile as its Liberty view (``slack``:
"timed by the project's Liberty views as given, not flat"). ``make
flat-timing GRADE=1000`` reads both levels' netlists with sign-off's
extraction of the row and the tile's own, and at func SS it read

::

    mode     corner setup WNS  ...  request 0-7  request 7-0  grant 0-7  grant 7-0  accept 0-7  accept 7-0
    func     SS           1.4  ...          1.4         26.9       30.2       29.9        28.9        30.9

The worst path runs from ``req_out[31]`` of tile 0 (the register
``g_input[1].u_voq_ctrl.req_out[15]``) through the row's seven bus
repeaters to ``req_in[17]`` of tile 7, and on through four full adders of
the request count to ``g_output[1].u_egress_ctrl.cong_local[1]``. Sign-off
reads +28.6 ps at the pin ``g_tile[7].u_tile/req_in[17]`` on that path, so
the view is 27 ps kinder than the cells it stands for. Sign-off's own 20
worst setup paths, timed flat, stay within -0.1 to +0.2 ps of sign-off's,
and they include no request path. The flat check passes, since it judges
met timing; the goal of +8.0 ps, which sign-off judges, is missed there by
6.6 ps.

``make view-ocv`` (``flow/causes/view_ocv.tcl``) times the path from the
tile's port in the tile alone, on the views' parasitics: slack +30.8 ps
with the constraints' 5% OCV (data 331.0 ps from the pin, setup 30.1 ps,
capture insertion 198.6 ps), +67.8 ps with derates of 1.0. The view's
setup arc for the pin's falling data is 135.4 ps at zero slews and about
140 ps at the flat path's slews, against the 162.5 ps that the tile's own
path implies. A model written in the same session with derates of 1.0
gives 108.7 ps at zero slews, so the view does carry some OCV. What else
the view leaves out was not traced. Hold read +9.9 ps flat at FF, in the
tiles' own paths (the tile's sign-off: +9.1 ps; the row's: +11.8 ps).

At 900 MHz flat timing read setup +72.0 ps at func SS, equal to sign-off's
worst (``ing_flit_valid[1]`` into tile 7, among the paths that flat
timing matched within 0.1 ps), and the request path from tile 0 into tile
7 read +112.4 ps. Hold read +9.9 ps, as at 1.0 GHz.

7 Hand-off
==========

``make handoff`` wrote 118 files in ``build/handoff/``, with the manifest of
commit 8362775: both levels' GDS, abstracts, netlists, Liberty views and
SPEF at SS, TT and FF, each grade's constraints by mode (``sdc/`` and
``sdc_1000/``), timing and port skew reports (``timing/`` and
``timing_1000/``), power, drop and SRAM enable reports of the row
(``reports/`` and ``reports_1000/``), the tile's pin table and both
pictures, ``runs/tile_layout_r21.png`` and ``runs/row_layout_f15.png``.
Its port skew reports give the clock insertion of ``doc/integration.rst``,
section 5.2: 281 ps from the row's ``clk`` pin to the tile pins at SS (release
1.3: 428 ps), 470 ps to the ``cong_in`` registers and 524 ps to the
``cong_out`` registers. ``runs/signoff.csv`` holds the figures that the
four sign-off runs recorded (``--record``).

8 Not run
=========

- The four configurations were not run again with sign-off's release bars
  (``--release``) on this run's layouts, as release 1.3's were.
- The cause of the 27 ps between the tile's view and its cells on the
  request path (section 6) was not traced inside the view, and no layout
  change was made for it.
- Sign-off's bench in the 1.0 GHz configurations runs at design.json's
  1.111 ns (``bench_port_gbps`` 220.4 Gb/s). The throughput at 1.000 ns,
  244.9 Gb/s saturated and 198.9 Gb/s on the power workload, comes from
  ``make bench BENCH_PERIOD=1.0`` on commit fd89643, whose RTL and bench
  equal 8362775's, outside this run.
- Glitch power, SRAM leakage and the drop inside the SRAMs are not judged,
  and the SRAM has a typical view only (``doc/integration.rst``, section 7).
  The FF corner's power and the shift and capture modes' power were not
  taken.
