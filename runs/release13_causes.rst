.. ===========================================================================
.. release13_causes.rst : idle power, hold buffers and insertion of release 1.2
.. ===========================================================================

===========================================================
C1: causes of idle power, hold buffers and clock insertion
===========================================================

1 Scope
=======

Release 1.2 is tile R18 and row E7 (commit 4721c81, built in a fresh clone
by one ``make signoff``). This record takes its layouts and its power run
apart before any change of release 1.3. Timing figures come from sessions
of the layout tool on the release databases with sign-off's own parasitics
(tile: ``xbar_tile``'s extraction; row: ``xbar_row_eco1``'s), in func mode.
Arrivals are given as early:late, with the 5% derates, in ps. Power
figures are the release's ``make power`` run at SS (0.63 V, 100 C), with
TT (0.7 V, 25 C) beside it.

2 Idle power
============

2.1 Classes
-----------

``make power`` splits the idle window's standard-cell power by class. The
tiles' clock trees ahead of their gates are the largest class, then the
registers that stay on the ungated clock and the tiles' combinational
cells. The row's own logic does not toggle at idle.

.. table:: Standard-cell power by class, release 1.2 (E7 with R18), mW for the row

   ==========================================  ======  ======  =======  =======
   class                                       idle    share   full     idle
                                               SS      SS      SS       TT
   ==========================================  ======  ======  =======  =======
   tile clock trees, ungated part and gates    4.273   32.3%   4.636    5.378
   tile registers on the ungated clock         2.990   22.6%   3.748    3.741
   tile combinational                          2.038   15.4%   33.812   2.534
   row registers                               0.769   5.8%    0.755    0.966
   row clock tree                              0.656   5.0%    0.858    0.823
   tile clock trees behind gates               0.008   0.1%    8.914    0.010
   tile registers behind gates                 0.029   0.2%    26.827   0.037
   row combinational                           0.000   0.0%    16.282   0.000
   row nets driven by tiles and SRAMs          0.000   0.0%    1.941    0.000
   leakage LVT                                 1.639   12.4%   1.190    0.161
   leakage SLVT                                0.367   2.8%    0.238    0.056
   leakage RVT                                 0.472   3.6%    0.398    0.035
   all standard cells                          13.243  100.0%  99.602   13.741
   ==========================================  ======  ======  =======  =======

Leakage is 2.48 mW at SS and 0.25 mW at TT, so its recovery counts at the
slow corner only. In run P1 a tile held 8,437 LVT and 482 SLVT cells, and
the row 10,420 LVT buffers.

2.2 Ungated registers and the clock ahead of the gates
------------------------------------------------------

The registers that stay on the ungated clock, for one tile and the row,
are listed below with their idle power at SS for eight tiles.

.. table:: Ungated registers at idle, SS, release 1.2

   ===========================================  =========  ===========
   unit                                         registers  idle (mW)
   ===========================================  =========  ===========
   tile ``g_input.u_upport_select``             102        0.887
   tile ``g_output.u_alloc_grant``              108        0.843
   tile ``g_input.u_voq_ctrl``                  74         0.587
   tile ``u_port_hold``                         32         0.230
   tile ``g_input.u_alloc_accept``              28         0.215
   tile ``g_output.u_egress_ctrl``              20         0.147
   tile ``g_input.u_desc_in``                   6          0.043
   row ``u_reg_file``                           426        0.384
   row ``u_cong_exchange``                      320        0.307
   row ``u_apb_bridge_clk``                     69         0.062
   ===========================================  =========  ===========

A tile's tree has 172 gates. Three levels of ``BUFx12`` stand above them,
and every leaf buffer that feeds a gate's clock pin switches every cycle.
The leaf buffers of the ungated nets take 10 to 17 uW each at SS idle in
tile 0 (``power/SS/idle/tile_0_cells.rpt``).

2.3 Tile combinational power
----------------------------

Every toggling net of the idle simulation's activity was traced back
through the tile netlist to the register that starts it, and its cells'
power taken from the idle reports at SS. The traced power adds up to the
class's 2.038 mW. Toggle rates are for one tile.

.. table:: Sources of tile combinational power at idle, SS, release 1.2

   ===========================  ==================================  ==========  ======
   source                       cells that toggle (one tile)        net         mW
                                                                    toggles a
                                                                    cycle
   ===========================  ==================================  ==========  ======
   ``phase`` flop               167 cells every cycle: its          138         1.580
                                buffers 0.452, the starvation
                                counts' D logic 0.501, the
                                dequeue flag 0.185, the request
                                register's enable 0.072, the kept
                                accept's 0.072 and more
   flowlet ``sweep_pointer``    entry read mux decode (246 cells)   34 (+4)     0.382
                                and the read and clear index
                                cones
   prescaler, slice phase,      increment and tick compare          12.8        0.077
   ``now`` and ``tick``
   ===========================  ==================================  ==========  ======

The phase flop alternates every cycle and reached the starvation counts
and the request register through their next-state logic, although both
sat behind gates. The sweep pointer stepped through the flowlet table in
every cycle whether or not an entry was valid. Of the 372 registers of a
tile on the ungated clock, 50 change value at idle (the prescaler's low
bits, the sweep pointer and its read and clear indices, ``tick`` and
``phase``); the other 322 hold their value and cost only their clock pins.
The largest of those are the port holds' input counts (0.230 mW), the
grant arbiters' kept requests (0.229 mW), the sweep's read time
(0.229 mW) and the queue controls' final outputs (0.214 mW).

3 Hold buffers
==============

3.1 Row
-------

``make row-hold-buffers`` counts E7's 3,452 hold buffers by the class of
the path that each pads.

.. table:: Row hold buffers by class, E7

   =====================================  ========  =========
   class                                  buffers   endpoints
   =====================================  ========  =========
   output ports (``egr_*``, 1,812 on      1,900     897
   ``egr_data``)
   row register D pins (1,119 on          1,130     196
   ``u_cong_exchange``)
   tile ingress inputs                    410       410
   scan inputs, scan enable, test mode,   12        263
   egress credits
   total                                  3,452
   =====================================  ========  =========

The port budgets count from the register nearest the mean clock arrival of
the row's port registers, ``u_cong_exchange.cong_in_q[135]``, at
617.6:700.4 ps at SS and 384.7:434.6 ps at FF. Minimum input delays count
from its early arrival and output ports are held against its late arrival.
The table gives each class's hold check at FF without its padding: the
worst path through each buffer, less the delay of its chain.

.. table:: Row hold checks without padding, FF, E7

   ==========================  ============  ============  ======  ==============  =======
   class                       launch        capture       data    slack, mean     derates
                                                                   (worst)
   ==========================  ============  ============  ======  ==============  =======
   tile egress to output       256 (tile     434.6 (ref,   218     +51 (+29)       31
   port                        pin)          late)
   ``cong_in`` port to         384.7 (ref,   437.9         16      -52.6 (-57.6)   46
   ``cong_in_q``               early)
   ingress port to tile        384.7 (ref,   288.5 (tile   22      +17 (+9.6)      36
   input                       early)        pin)
   ``cong_out`` register to    385.6         434.6         64      +23             32
   port
   ==========================  ============  ============  ======  ==============  =======

Two causes follow. First, 2,310 buffers pad ends that met hold before the
repair: every egress, ingress and ``cong_out`` end met the flow's 10 ps
margin at global route (the worst egress end read +27.7 ps), and the hold
repair padded them anyway wherever setup had room (the padded outputs had
180 to 275 ps of setup slack). That is a setting of the repair, not of the
clocks. Second, the 1,119 buffers on the congestion inputs cure a real
miss. Launch reference and capture are the same register population at
about 410 ps of insertion, the input delay counts from the reference's
early arrival and the capture uses the late one, and the derates, the
8 ps uncertainty and the hold time come to some 70 ps against 16 ps of
wire.

3.2 Tile
--------

R18 holds 1,775 hold buffers. The tile's reference is 116.8 ps at FF.

.. table:: Tile hold checks without padding, FF, R18

   ===============================  ============  ======  ======  =============  =======
   class                            buffers       launch  data    slack, mean    derates
                                    (endpoints)                   (worst)
   ===============================  ============  ======  ======  =============  =======
   ingress port to ``flit_q``       1,014 (512)   116.8   27      -9.6 (-14.3)   15.6
   ingress port to ``desc_in``      106 (74)      116.8   31      -1.6           15.4
   allocator port to crossbar and   139 (122)     116.8   35      -1.0 (-16.3)   15.4
   grant
   register to register             about 450     114     38      +2 to +8       9 to 12
                                                  to 120
   ===============================  ============  ======  ======  =============  =======

The tile's port misses are real: the same derate gap, about 21 ps over
127 ps of insertion at FF, against 25 to 35 ps port paths. Its register
ends sit at +2 to +8 ps against the 10 ps margin of its hold repair.

4 Clock insertion
=================

.. table:: Clock insertion, release 1.2, sign-off parasitics

   ===========================  ===========  ===========  =====================================
   stretch                      SS (ps)      FF (ps)      set by
   ===========================  ===========  ===========  =====================================
   row ``clk`` to tile pins     417.7 to     271 to 273   port at the northwest corner (0.1,
                                420.7                     182.2 um); four ``BUFx12`` east to
                                                          the root at x = 445.6 um (211.8 ps),
                                                          then four down the balanced trunk;
                                                          1,176 um of M6 and M7 for every tile
   tile pin to registers        207.6 to     118.6 to     pin on the north edge; three
                                247.6, mean  146.5, mean  ``BUFx12`` above the gates, the gate,
                                219.4        127.1        ``BUFx12`` and ``BUFx8``: depth 6
   row registers                mean 658.7   about 410    trunk, four lag cells, tap and a
                                                          three-level tree: depth 16
   ===========================  ===========  ===========  =====================================

Each trunk level costs 52 to 62 ps at SS, about 43 ps of it the cell. The
trunk is balanced, so tile 0 at x = 83 um takes the same 1,176 um as tile
7. The row registers lag their tile's pin by the 138 ps of the plan's
clock section, set on placement estimates, which read the tile pins 66 ps
later than sign-off.

5 Not done
==========

TT, shift and capture modes were not taken apart, and the hold figures are
for the worst path through each buffer, not for every end.
