.. ===========================================================================
.. power.rst : power of the routed row on the power workloads
.. ===========================================================================

==========================
Lodgepole-XBAR power
==========================

1 Design
========

The row's power is taken from its routed netlists under the testbench's
three power workloads. The eight tiles and the row's own cells are each
analysed at the typical corner (TT, 0.7 V, 25 C) with their extracted
parasitics and the switching activity of a gate-level simulation. Each SRAM
counts 2.5 mW at full load, as the specification sets, and is scaled by its
enable count in the other workloads.

.. table:: Limits

   ==============================================  ==========================
   quantity                                        limit
   ==============================================  ==========================
   idle standard-cell power                        15% of full-load
                                                   standard-cell power
   partial-load power, SRAMs included              40% of full-load power
   SRAM enables while idle                         none
   ==============================================  ==========================

The idle limit is judged against the full-load standard-cell power, which
is the stricter reading of the requirement.

2 Workloads
===========

Each workload is a run of the row testbench. Its power is averaged over a
steady window that leaves out reset, the allocator's synchronizing packets
and the first 300 cycles of traffic. The windows below are in cycles of
``clk`` counted by the testbench from time zero.

.. table:: Workloads and windows

   =========  =======================================  ==============  ======
   workload   traffic                                  window (cycle)  cycles
   =========  =======================================  ==============  ======
   full       16 inputs at 200 Gb/s, 2-flit packets,   462 to 3462     3000
              uniform destinations
   partial    inputs 1, 6, 11 and 12 at line rate to   462 to 2462     2000
              outputs 9, 2, 15 and 4
   idle       all ports enabled, no traffic            200 to 1200     1000
   =========  =======================================  ==============  ======

The full and partial windows are the testbench's own measuring windows. The
idle run has none, so its window is set by the wrapper inside the run's
1200-cycle idle check.

3 Method
========

3.1 Activity
------------

A wrapper top (``tb/power/power_tb.sv``) holds the unchanged testbench and
binds a counter into every SRAM macro. The testbench runs on the routed row
netlist with the eight routed tile netlists and the kit's cell models,
without cell delays. Each workload is run twice: once whole, for the
testbench's verdict and the SRAM counts, and once up to the window's close,
writing the activity of every net of the row from the window's start. The
second run must report the same window as the first.

The simulator writes net activity but no activity of cell pins, which the
power tool needs. ``scripts/power_saif.py`` puts each net's activity on its
driver pin, and the power tool passes it on to the net's loads. Every driven
net of every netlist finds its activity, as the table below shows.

.. table:: Nets annotated from simulation, each workload

   ===========  ======================  ==================
   netlist      driven nets annotated   port bits
   ===========  ======================  ==================
   each tile    33,836 of 33,836        1,984 of 1,984
   row          45,354 of 45,354        9,339 of 9,339
   ===========  ======================  ==================

3.2 Power
---------

One power session is run for each tile instance and one for the row, with
the typical Liberty of every threshold flavour and the functional-mode
constraints. A tile is analysed with its own SPEF and no load on its output
ports, because the row's wires at those ports are counted at the row, where
the tile's output pins drive them. The row is analysed with its SPEF, the
tile's typical timing view and the SRAM's Liberty. Its standard-cell figure
is the row's total less the tiles' and SRAMs' own figures, keeping the
switching power of the row nets that they drive.

In each workload w, SRAM i counts

   P(i, w) = 2.5 mW x (e(i, w) / c(w)) / (e(i, full) / c(full))

where e is the SRAM's read and write enables in the window and c the
window's cycles. An SRAM therefore counts 2.5 mW at full load and nothing
while it is not enabled.

4 Results
=========

The figures in this section were made at commit 592428b, in an export of
that commit, by ``make power`` and then ``make sram-enables``, each with the
two settings below. The row is the routed row ``build/row/final.v`` (sha256
beginning 0fceb90f) with its SPEF, both written at 08:34 UTC on
23 December 2026. The tile is the routed tile before its timing ECO (sha256
beginning 097c6b09, see section 5).

::

   POWER_RELEASE_TILE_NETLIST=build/tile/finished.v
   POWER_RELEASE_TILE_SPEF=build/tile/finished.spef

An earlier run at commit 7983782 and a run in the working checkout gave the
same figures to the last digit reported.

4.1 Power by workload
---------------------

The table below gives each workload's power in mW. "Row" is the row's
standard cells with the nets that the tiles and SRAMs drive into the row.

.. table:: Power by workload (mW)

   =========  =======  ======  ==========  ======  =======
   workload   tiles    row     std cell    SRAMs   total
   =========  =======  ======  ==========  ======  =======
   full       101.61   30.28   131.88      40.00   171.88
   partial    56.98    8.99    65.98       12.58   78.56
   idle       41.36    2.27    43.62       0.00    43.62
   =========  =======  ======  ==========  ======  =======

Tile 0 takes 10.52 mW at full load and tiles 1 to 7 take 13.00 to
13.02 mW each. In the partial workload the tiles take 6.73 to 7.54 mW, and
the four SRAMs in use 3.13 to 3.16 mW each. An idle tile takes 5.16 to
5.17 mW.

4.2 Judgement
-------------

The workloads are judged against the limits of section 1 as follows.

.. table:: Limits against results

   ===========================  ================================  ======
   limit                        result                            status
   ===========================  ================================  ======
   idle std cell <= 15% of      43.62 of 131.88 mW, 33.1%         FAIL
   full std cell
   partial <= 40% of full       78.56 of 171.88 mW, 45.7%         FAIL
   no SRAM enable while idle    0 enables over the whole run      PASS
   ===========================  ================================  ======

An idle tile spends 3.08 mW in its registers and 1.73 mW in its clock tree,
93% of its 5.17 mW. Of the tile's 5,339 registers, 3,163 are clocked by the
ungated tree and take a clock edge every cycle whether or not the tile
carries traffic. The idle limit cannot be met without gating these
registers, and the partial limit follows from the same floor.

The ungated registers of one tile are spread over its units as below,
counted in the tile netlist of section 4.

.. table:: Registers on the ungated clock tree, one tile

   ===================  ==========  ========
   unit                 ungated     gated
   ===================  ==========  ========
   ``xbar_slice``       1,329       512
   ``upport_select``    648         864
   ``voq_ctrl``         506         800
   ``cfg_shadow``       321         0
   ``desc_in``          130         0
   ``alloc_grant``,     169         0
   ``alloc_accept``,
   ``port_hold``,
   phase
   ``egress_ctrl``      60          0
   ===================  ==========  ========

4.3 SRAM enables
----------------

The SRAM enable counts come from the same simulations. The per-SRAM counts
over each run agree with the testbench's own totals, and no SRAM is clocked
with its enable low.

.. table:: SRAM enables (reads and writes)

   =========  ===============================  ==========  ===========
   workload   enables in window, each SRAM     run reads   run writes
   =========  ===============================  ==========  ===========
   full       3,548 to 3,600                   22,928      39,715
   partial    3,000 for SRAMs 1, 6, 11 and     4,624       9,228
              12, none for the others
   idle       none                             0           0
   =========  ===============================  ==========  ===========

5 Open items
============

The tile's final netlist after its timing ECO, as it stood for these runs
(sha256 beginning a6fac4b3), fails the testbench: ``egr_eop`` is missing and
``egr_valid`` goes to X on one output of every tile at cycle 158. The ECO
moved the clock pin of register ``g_input[1].u_voq_ctrl.fin_out[5]`` from a
leaf of the ungated tree onto ``clknet_0__05347_``, the gated clock of
``g_input[0].u_voq_ctrl.g_queue[5].u_tail_gate``. The figures therefore use
the finished tile before the ECO, which differs from it in the clock pins of
two registers only.

The following were not done or not counted:

* SRAM leakage. The rule gives an idle SRAM no power, while the SRAM's
  Liberty gives 0.129 mW of leakage each, 2.06 mW for the 16.
* Glitch power. The simulation runs without cell delays, so a net toggles
  at most once for each change of its inputs.
* Other corners. Only the typical corner was analysed.
* The load of the row's wires on the tiles' output cells. The tiles are
  analysed with no output load, so their output cells' internal power is
  slightly low.
* Scan shift and capture modes.
