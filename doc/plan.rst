.. ===========================================================================
.. plan.rst : Lodgepole-XBAR specification and implementation plan
.. ===========================================================================

================================
Lodgepole-XBAR specification
================================

1 Design
========

Lodgepole-XBAR is one crossbar row of a 64-port fabric switch, built in ASAP7
and signed off at 900 MHz. The switch holds four such rows. A row takes 16
ingress ports on its north edge and switches them onto 16 column channels
(egress ports) on its south edge, one 256-bit flit per port per cycle
(230.4 Gb/s raw against a 200 Gb/s line rate).

Packet payload stays in the ingress block's buffer. For each packet the row
receives one descriptor, queues it in one of 16 virtual output queues (VOQs)
of its input, schedules the queues with a two-iteration request-grant-accept
allocator, returns the slot number of each scheduled packet to the ingress,
and switches the flits that follow through a bit-sliced crossbar.

The row is built as eight identical hardened tiles (``xbar_tile``) and a top
level (``xbar_row``). Tile k carries data bits [32k+31:32k] of all 16 ports
and the queueing, selection and arbitration of inputs 2k and 2k+1 and outputs
2k and 2k+1. The top holds the APB register block, the 16 descriptor SRAMs,
the congestion exchange with the other three rows, the port buffers and the
wires that join the tiles' allocators.

1.1 Packets and rates
---------------------

A packet is 2 to 8 flits (64 to 256 bytes). The descriptor length field holds
the flit count minus one. An allocation slot is two cycles, and a packet of F
flits holds its input and output for ceil(F/2) slots. The rate of a stream of
equal packets on one port is therefore as below, at 900 MHz.

.. table:: Line rate by packet length

   =====  ========  ===================  =============
   flits  slots     flit cycles used     rate (Gb/s)
   =====  ========  ===================  =============
   2      1         2 of 2               230.4
   3      2         3 of 4               172.8
   4      2         4 of 4               230.4
   5      3         5 of 6               192.0
   6      3         6 of 6               230.4
   7      4         7 of 8               201.6
   8      4         8 of 8               230.4
   =====  ========  ===================  =============

Streams of 3-flit and 5-flit packets run below the 200 Gb/s line rate. This
follows from the two-cycle slot and is accepted.

1.2 Levels and sizes
--------------------

The planned and the routed sizes of both levels are given below. The
routed figures are those of tile run R13 and row run F6 (commit 7d2ae57).
Instances are placed cells without fill, taps and end caps.

.. table:: Levels

   ==========  ======================  =================  ==========================
   level       planned instances       routed instances   notes
   ==========  ======================  =================  ==========================
   xbar_tile   25,000 each             34,061 each        eight copies, no parameter
                                                          override
   xbar_row    12,000 synthesized,     31,296             the row's own cells, with
               17,000 placed                              16 ``fakeregfile_128x64``
                                                          SRAMs beside them
   total       212,000                 303,784            plus the 16 SRAMs
   ==========  ======================  =================  ==========================

``FLOWLET_ENTRIES`` (16 to 64, a power of two) sets the flowlet table depth of
each input, one entry per adaptive group at 16. It was chosen after the first
synthesis to bring the tile nearest 25,000 placed instances, and is 16. The
placed tile held 31,454 instances at 16 entries, 33,217 at 32 and 35,847 at
64 (tile runs F16, R5 and F64), so no depth reaches the planned size and 16
comes nearest. Throughput does not depend on the depth. With scan, the
clock tree, hold repair and the timing ECO, the routed tile at 16 entries
holds about 34,000 instances, 1.36 times the plan.

The row places about 31,000 instances of its own against the planned 17,000.
Each of its 9,300 switching ports gets a buffer as planned, and the
allocator buses take about 5,200 repeaters, but hold repair on the ingress
and bus paths adds about 6,600 buffers and placement repair about 6,200,
which the plan did not foresee. The count by kind below is made by
``scripts/row_instances.py`` from the routed row F6. With the clock trunk
of section 2.1 the hold buffers fall to 4,044 and the row's own instances
to 29,146 (run T8, counted in its routed DEF).

.. table:: Instances of the row's own by kind (F6)

   ==================  =========  ==============================================
   kind                instances  what they are
   ==================  =========  ==============================================
   SRAMs               16         descriptor SRAMs, two for each tile
   clock gates         32         the SRAMs' read and write clock gates
   registers           901        register file, APB, bridge, congestion
                                  exchange and reset synchronizers
   bus repeaters       5,242      planned chains of the allocator and SRAM
                                  buses
   port buffers        9,324      one for each switching port
   hold buffers        6,557      hold repair
   clock tree buffers  143        the row's trees of ``clk`` and ``pclk``
   repair buffers      6,197      slew, load and length repair
   tie cells           1,052      the tiles' ``tile_id`` straps and the SRAMs'
                                  constant pins
   other logic         1,848      combinational logic of the row's units
   ==================  =========  ==============================================

2 Clocks, resets and test
=========================

2.1 Clocks
----------

.. table:: Clocks

   =======  =========  ==========  ============================================
   clock    func       shift,      use
                       capture
   =======  =========  ==========  ============================================
   clk      900 MHz    100 MHz     all core logic, the register file and the
                                   SRAMs
   pclk     100 MHz    100 MHz     APB slave and the pclk half of the bridge
   =======  =========  ==========  ============================================

``clk`` and ``pclk`` are asynchronous. The APB bridge carries each access
into ``clk`` with a toggle handshake and holds address, write data and read
data stable while the other side samples them.

``clk`` enters the row on the north edge at x = 429.756 um, on M5, over
the channel between tiles 3 and 4, so that the port's first cell feeds the
trunk's root. The eight tiles' clock pins hang on a trunk that the row's
flow builds itself: a binary tree of ``BUFx12`` over the pins in x, each
node midway between its outer pins on a row 2.16 um above the tiles' north
edge, with one last cell for each tile and repeaters at most 180 um apart
from the port. Releases up to 1.3 had ``clk`` at the northwest corner,
four cells west of the root, with about 150 ps more insertion to the tile
pins at SS. The trunk's nets carry a
rule of double spacing, are routed on M6 and M7, and go first in detailed
routing. Each tile's own tree then reaches its clock gates and registers,
in 122 to 155 ps at FF by the tile's Liberty.

The tree builder builds only the trees of the row's own registers, four of
them below taps on the clock net of the nearest tile, and the tree of
``pclk``. The SRAM clock gates hang on their tile's clock net. Delay cells
(``BUFx2``) ahead of each tap clock the row registers 138 ps after their
tile's clock pin at FF. The lag is deliberate. Port budgets count from the
mean clock of the row registers, and an ingress bit meets hold only when
the tile's input register is clocked ahead of that reference, so a lag
longer than the tile's own tree lets ingress ports meet hold at the tree
stage without buffers. A longer lag costs the ingress valid bits setup
into tile 7, which they reach about 280 ps after their port at SS. The lag
is set on placement estimates at the tree stage and checked again on the
global route.

The 192 congestion input registers (``u_cong_exchange.cong_in_q``) are the
exception. Their inputs count from the same registers' mean clock, so the
derates over the whole insertion stood between launch and capture, and in
release 1.2 they took 1,119 hold buffers. They hang on a tap of their own,
on the trunk net of the tile nearest them (tile 0), behind delay cells
that give them a lag of 112 ps at FF, 26 ps short of the other taps'. At
SS that clocks them about 51 ps ahead of the row registers' mean, inside
the port registers' window of 5% of the period (55.5 ps). Their inputs
have some 400 ps of setup room in the 610 ps budget.

The row's clock figures below are those of release 1.3 (run F14 on tile
R20, run record *R20 and F14: release 1.3, commit bfb38e5*), on sign-off's
parasitics. Arrivals are the mean of early and late arrival, from the port
skew reports of ``make handoff``; skew, slack and the row registers' mean
are sign-off's figures.

.. table:: Row clock (release 1.3, run F14)

   ============================================  ==============  ==============
   figure                                        SS              FF
   ============================================  ==============  ==============
   ``clk`` port to the tiles' clock pins (ps)    427.3 to 428.7  275.2 to 277.1
   spread of the tiles' clock pins (ps)          1.4             1.9
   ``clk`` port to the row registers, mean (ps)  668.0           416.7
   ``clk`` port to the early-tap registers,      615.7           385.7
   mean (ps)
   sign-off clock skew / port skew (ps)          78.6 / 50.8     n/a / 27.3
   setup WNS, all three modes (ps)               +15.3           n/a
   hold WNS, all three modes (ps)                n/a             +9.2
   ============================================  ==============  ==============

The trunk did not lower the insertion delay to the tiles, which its eight
levels of ``BUFx12`` set at about 43 ps each at SS over the 850 um from the
port to tile 7. Egress data keeps its hold margin without buffers, since
its launch and reference both sit behind the trunk, and the congestion
inputs keep about 600 hold buffers. A trial with ``clk`` on the north edge
above the trunk's root (run T2 of the record *H1 to H5, K1 to K4, G1, G2,
L1, T2: power and hold recovery runs*) cut the insertion to the tile pins
from about 423 to 279 ps at SS (mean of early and late) and the row's hold
buffers to 472, but left hold 0.1 ps under the goal on R20's views, and is
not in release 1.3.

2.2 Resets
----------

Each domain has one active-low reset input: ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. A reset synchronizer in each domain asserts
asynchronously and releases after two flops of its own clock. Every other
flop has a synchronous reset or none, because the kit's scan flop has no
asynchronous reset. ``test_mode`` bypasses the reset synchronizers.

``rst_n`` resets all core logic. While it is asserted, ``ing_desc_ready`` is
0, no grant is issued, ``egr_valid`` is 0 and ``egr_credit`` is ignored. The
ingress block and the egress link partner must be reset together with the
row: the ingress discards its queued and granted packets and frees every
slot, and the egress partner returns its whole buffer as credits after the
release (section 4.7). The registers return to their reset values.
Outputs take their reset values at the first rising edge of ``clk`` after
``rst_n`` falls, and ``egr_data`` and ``cong_out`` return to 0 one edge later.
A descriptor or credit pulse taken at that first edge is dropped with the rest
of the row's state.

``presetn`` acts on the APB slave only, and holds it still rather than
clearing it. Traffic and register contents are not affected by ``presetn``
alone.

While the synchronized ``presetn`` is asserted, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, and the slave starts and completes
no access. Whether an access has been sent is kept in the bridge's request
and acknowledge toggles alone, which only the core reset clears. The
``pclk`` half takes ``rst_n`` through a plain two-flop synchronizer, so that
its assertion as well as its release is synchronous there. The slave sends an
access at the ``pclk`` edge that ends its first access-phase cycle, if its
copy of ``presetn`` is released then and no access that the master dropped
still waits for its acknowledge (below); it decides a start in the request
toggle and a completion in ``apb_pready`` only, and the bridge takes the
acknowledge in the cycle in which ``apb_pready`` is presented, so an
acknowledge that arrives while ``presetn`` is asserted is kept until the
release. The request word is loaded in every cycle in which no access is in
flight, and held until the acknowledge is taken. The ``clk`` half takes
``presetn`` through a plain two-flop synchronizer of its own, keeps a request
pending while that copy is asserted, and performs it after the copy
releases. No register write lands while ``rst_n`` or that copy of
``presetn`` is asserted. The toggle synchronizers of the bridge have four
flops, two more than the ``pclk`` half's copy of ``rst_n``, so a toggle that
the core reset clears on the far side is never seen as a new request or
acknowledge.

The master may hold an access across ``presetn`` or drop it, as an APB3
master that ``presetn`` also resets does. The bridge reads ``apb_psel`` and
``apb_penable`` with no reset of its own. A sent access that the bus no
longer holds, outside the cycle in which ``apb_pready`` is presented, is
marked dropped in a flop that only the core reset clears. A dropped access
gets no completion: the bridge takes its acknowledge without ``apb_pready``,
and only then does the slave send the next access, so no access completes
with the response of one that the master dropped. Therefore:

* an access held across ``presetn`` is performed exactly once and completes
  after the release, wherever in the access ``presetn`` falls;
* the slave sends an access at the end of its first access-phase cycle or,
  where the acknowledge of an earlier dropped access is then still to
  return, at the first rising ``pclk`` edge after that acknowledge is
  taken. The
  ``clk`` half performs the dropped access within four ``clk`` cycles of
  the release of ``presetn``, and the acknowledge passes four synchronizer
  flops, so the access is sent at the latest at the seventh rising ``pclk``
  edge after ``presetn`` releases (``pclk`` at 100 MHz, ``clk`` at 900 MHz
  or 1.0 GHz);
* a write that the master drops is performed exactly once if the slave had
  sent it before ``presetn`` fell, and not at all otherwise, even where its
  first access-phase cycle had ended before ``presetn`` fell; a dropped read
  changes nothing;
* an access set up after a dropped one is performed normally, and completes
  a few ``pclk`` cycles later than usual while the dropped access's
  acknowledge returns.

.. table:: Reset behaviour

   ===================  =====================================================
   case                 behaviour
   ===================  =====================================================
   rst_n alone          core reset as above; an APB access that starts while
                        the core is in reset, or is in flight when it enters
                        reset, completes with ``apb_pslverr`` = 1 and changes
                        nothing
   presetn alone        APB slave held still; ``apb_pready``, ``apb_pslverr``
                        and ``apb_prdata`` are 0 and no access starts or
                        completes; an access already sent is performed once,
                        and completes after the release if the master holds
                        it; one that the master drops gets no completion and
                        the next access is performed normally; traffic,
                        credits and registers are unaffected
   both                 power-on; all state takes its reset value
   ===================  =====================================================

The minimum length of each reset is 8 ``pclk`` cycles (80 ns) with both clocks
running. The longest path that a reset must clear is the other domain's
two-flop synchronizer and the bridge half behind it, at most 4 ``pclk``
cycles. After ``rst_n`` is released, ``ing_desc_ready`` rises within 8
``clk`` cycles and an APB access completes normally once the pclk-side copy of
the core reset has released (at most 3 ``pclk`` cycles).

2.3 Clock gates
---------------

Clock gates (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) sit behind the
wrapper ``clock_gate``. A gate is enabled in the cycles in which its registers
can load a new value. They gate the tile's input flit registers by
``ing_flit_valid``, the flowlet table and queue state by their write enables,
and each SRAM's ``rclk`` and ``wclk`` by its read and write enables. An SRAM
is therefore clocked only in cycles that access it, and never while idle. A
gate in front of flops with a synchronous reset is also enabled while that
reset is asserted, so those flops take their reset while no write is under
way.

In the crossbar slice, one gate for each pair of outputs clocks their select
copies, hold counts and 32-bit output data registers. It is enabled in the
cycle of a final match to either output, while either select is set, and in
the one cycle after a select clears, which returns ``egr_data`` to 0. The
output register then holds 0 with its clock stopped. Outputs are paired
because idle power is the tighter target: a pair halves the gate clock pins
that toggle while no traffic flows, and under partial load it costs only
the registers of an idle output beside a busy one. The slice's two stages of
final matches are enabled in phase-0 cycles only while a final match arrives
or is held in either stage, and the egress control's start stages only while
a match is on its way through them. Their length and output fields keep
stale values, which are read only with their valid bit.

In each queue control, the request register, the final match registers
(dequeue, grant slot and read address), the read return stage, the
starvation counts, the SRAM write data and the SRAM write control (address,
enable, link and store flags) have a gate each, and every queue has three
(head, tail and count), which serve 7 to 10 registers each. The request
register and the starvation counts load in phase-1 cycles, and a count is
also cleared by a read, which comes only in phase-0 cycles. The phase
therefore reaches them only through their gates' enables, and their data
logic no longer toggles with it while the tile is idle.

The flowlet table's time base is enabled by its prescaler's tick, and the
upper eleven bits of the prescaler by the carry out of its low four bits.
The sweep pointer, the sweep's read stage and its clear index share one
gate, enabled by a sweep step or read, so they hold while no entry is valid
(section 4.4). The grant arbiters' kept requests and the port holds' input
counts load only in phase-0 cycles. Their gates open in those cycles while a
request comes in or is kept, and while a final holds an input or a count
runs. The configuration shadow has one gate, enabled by config bus writes
and group clears, the descriptor buffer one for its two entries, and the
up-port selector one for the data of its three stages. The tile's 16 flags of
outputs short of credits (section 4.6) load in phase-0 cycles through a gate
of their own.

The accept arbiters, the rest of the grant arbiters and the credit
counters, the egress outputs and congestion levels, the low four bits and
tick of the flowlet prescaler, the sweep's read and clear flags, the phase
flops and the valid bits of the descriptor, selector and queue pipelines
stay on the ungated clock. So do the queue controls' final outputs, kept
accept, SRAM read enable and descriptor check. Gates on the final outputs
and the kept accept failed timing on the laid-out tile. The kept accept's
enable missed its gate's setup, and the crossbar registers that take the
final outputs missed setup from the later gated clock. The ungated registers
number 210 a tile, against 372 at commit e5bf543 and 574 before that
commit's gates.

The gated registers of one tile are given below. They are counted by
``scripts/tile_clock_gates.py``, which traces the clock pin of every
register of the synthesized tile netlist back through the clock gates to
``clk``. The figures come from ``make tile-synth`` on the tile RTL of commit
d09c8c9 (netlist sha256 beginning 4f49199b), whose synthesis keeps every
register. The flowlet table is counted
apart from the up-port selector that holds it. ``make tile-clock-gates``
prints the count, and ``make tile-clock-gates-bad`` shows it stopping on a
netlist whose register clock does not trace to ``clk``.

.. table:: Gated registers of a tile

   =================  =========  =====  =========  =========  ========================
   unit               instances  gates  gated      ungated    enables
                                        registers  registers
   =================  =========  =====  =========  =========  ========================
   ``xbar_slice``     1          25     1,856      1          flit valid, final match
                                                              on its way, output pair
                                                              active
   ``voq_ctrl``       2          108    1,252      54         enqueue, dequeue, link
                                                              load, request, final
                                                              match, read return,
                                                              starvation count,
                                                              SRAM write data and
                                                              control
   ``flowlet_table``  2          38     974        14         entry update, clear,
                                                              sweep step or read,
                                                              time base tick,
                                                              prescaler carry
   ``upport_select``  2          2      514        10         descriptor taken or in
                                                              flight
   ``cfg_shadow``     1          1      321        0          config bus write, group
                                                              clear
   ``desc_in``        2          2      124        6          accept or take
   ``egress_ctrl``    2          2      40         20         match on its way
   ``alloc_grant``    2          2      32         76         request in or kept, in
                                                              phase 0
   ``port_hold``      1          1      32         0          input held or count
                                                              running, in phase 0
   ``alloc_accept``   2          0      0          28         none
   ``xbar_tile``      1          1      16         1          phase 0 (short outputs);
                                                              the phase flop ungated
   total                         182    5,161      210        of 5,371 registers
   =================  =========  =====  =========  =========  ========================

2.4 Scan
--------

Scan flops (``SDFHx1``) are swapped in after the floorplan and stitched by
location after global placement. Each tile has four chains on ``clk``. The top
adds one chain on ``clk`` and one on ``pclk`` and brings all 34 chains to its
ports (``scan_in[33:0]``, ``scan_out[33:0]``). Chains 0 to 31 are the tiles'
(tile k owns 4k to 4k+3), chain 32 is the top's ``clk`` chain and chain 33 the
``pclk`` chain. No chain mixes clocks or ends on a synchronizer's first stage.
The scan ports stand in the RTL with outputs tied low.

3 Top-level data flow
=====================

.. table:: Row data flow

   ==================  ==========================================================
   path                stages
   ==================  ==========================================================
   descriptor          ingress port, tile skid buffer, flowlet and selector,
                       SRAM write and VOQ
   allocation          request, grant, accept, twice per slot, overlapped
   grant               final match, ``ing_grant_*`` in the next cycle, SRAM read
   flit                ``ing_flit_*``, tile input register, 16:1 mux, tile
                       output register, ``egr_*``
   credit              ``egr_credit`` into the output's tile credit counter
   congestion in       ``cong_in`` register, maximum over three rows, register,
                       tiles
   congestion out      tile local level, register in the top, ``cong_out``
   configuration       APB slave, bridge, register file, config bus, tile
                       shadow copies
   ==================  ==========================================================

4 Tile function
===============

4.1 Units
---------

.. table:: Tile units

   ================  =====  =====================================================
   unit              count  function
   ================  =====  =====================================================
   desc_in           2      valid/ready link with a two-entry skid buffer
   flowlet_table     2      flowlet entries of one input
   upport_select     2      least-cost candidate of an adaptive group
   voq_ctrl          2      16 queues, SRAM control, requests, final match,
                            dequeue and grant
   alloc_accept      2      accept arbiters of one input, one per iteration
   alloc_grant       2      grant arbiters of one output, one per iteration,
                            credit counter, port holds
   xbar_slice        1      32 bits x 16 inputs x 16 outputs
   egress_ctrl       2      ``egr_valid``, ``egr_sop``, ``egr_eop`` and the local
                            congestion level of one output
   cfg_shadow        1      tile copy of the configuration
   ================  =====  =====================================================

4.2 Descriptor input
--------------------

A descriptor is taken when ``ing_desc_valid`` and ``ing_desc_ready`` are both
1 at a rising edge of ``clk``. ``ing_desc_ready`` is a register. After each
accepted descriptor it is 0 for the next cycle, so a port accepts at most one
descriptor every two cycles. It is also 0 while the input is disabled in
``PORT_ENABLE``, while the skid buffer cannot take another entry, and while
the core is in reset.

4.3 Destination and up-port selection
-------------------------------------

Group codes 0 to 15 name output 0 to 15 directly. Codes 16 to 31 name adaptive
groups 0 to 15, each a configured list of one to four candidate outputs
(``GROUP_g``). For an adaptive group the selector computes, for each candidate
c,

   cost(c) = w_d x depth(c) + w_c x deficit(c) + w_r x remote(c)

with the 2-bit weights of ``SELECT_WEIGHTS``. depth(c) is the count of the
input's own queue for c, saturated at 15. deficit(c) is the 2-bit credit
level that output c's tile broadcasts (0 with 24 or more available credits,
1 with 16 to 23, 2 with 8 to 15, 3 below 8). Available credits are the
counter less the reservation of an unresolved iteration-1 grant (section 4.6),
as they stand at the end of each phase-1 cycle, when the level is registered.
remote(c) is the 4-bit level from the congestion exchange. The least cost
wins. Ties go to the first candidate in the order that starts at index
hash[1:0] and counts up modulo 4, skipping indices at or above the list
length.

4.4 Flowlet table
-----------------

Each input has ``FLOWLET_ENTRIES`` entries of {valid, tag, last-seen time,
candidate index}. An adaptive descriptor of group g reads the entry at index
{g, hash[m-1:0]}, where m = log2(``FLOWLET_ENTRIES``/16). Each group thus has
its own entries, and a packet of one group never reads or replaces an entry
of another. The tag is hash[15:8].

Time counts in units of 2^k cycles (k from ``FLOWLET_CTRL``) as a 16-bit
value ``now``. An entry is a hit when it is valid, now - last_seen (modulo
2^16) is below the configured gap, and its candidate index is below the
group's list length. On a hit the stored candidate wins over the selector. A
hit whose tag differs from the descriptor's is a collision: the entry is
shared rather than replaced, because replacing it could reorder the resident
flow, and the collision is counted in ``COLLISIONS``. The entry is then
written with the new time and the chosen candidate index. The tag is written
only on a miss.

A write to ``GROUP_g`` clears the valid bit of every entry of group g; a clear
wins over an update of the same entry in the same cycle. A descriptor that read
its group's list before the clear arrives makes no table update, and one that
reads the table in the cycle of the clear sees a miss. At the tile's ports, a
descriptor of group g taken in the cycle of the clearing write's ``cfg_valid``,
or later, misses. A background sweep visits one entry in each cycle in which
no descriptor reads the table, and clears it when now - last_seen is 2^15 or
more, so that an old time never aliases as young after the counter wraps.
The sweep stands still while no entry is valid. This changes no result,
because the sweep never clears an invalid entry.

4.5 Enqueue
-----------

A descriptor taken in cycle a leaves the selector with its output in cycle
a+3. The queue depths that the selector uses are those of cycle a+1, so a
descriptor two cycles behind another does not yet see the first one's
enqueue. The enqueue enters the queue's count at the end of cycle a+5. The
request loaded at that edge includes it when a+5 is a phase-1 cycle, and the
request loaded one edge later when it is not. So do the depths of cycle a+6
on, which a descriptor taken in cycle a+5 or later uses. The chosen output o
selects VOQ(i, o). The descriptor word is written at address ``slot`` of the
input's SRAM. If the queue is not empty, a second write, masked to the link
field, puts {next slot, next length} into the old tail's word. The two writes of one descriptor take two cycles, which at one
descriptor every two cycles fit the SRAM's single write port exactly. A
descriptor that finds its queue empty becomes the head directly, with its
length as the head length.

.. table:: Descriptor word (SRAM, 64 bits)

   =======  ==========  ==============================================
   bits     field       written by
   =======  ==========  ==============================================
   6:0      next slot   link write
   9:7      next len    link write
   12:10    len         descriptor write
   17:13    group       descriptor write
   33:18    hash        descriptor write
   34       parity      descriptor write; even parity over bits 34:10
   63:35    unused      never written, mask 0
   =======  ==========  ==============================================

4.6 Allocation
--------------

Cycles are numbered within the slot pipeline. The phase flop of every tile
toggles each cycle from reset, so all tiles agree which cycles are phase 0.
Slot s starts in phase-0 cycle t. Its iteration 1 runs in t and t+1, its
iteration 2 in t+2 and t+3, and its match is final at the end of t+3. Slot s+1
starts in t+2, so every cycle carries iteration 1 of one slot and iteration 2
of the one before. Each half-iteration is one register-to-register path
across the row, with an arbiter at each end.

.. table:: Allocation pipeline of slot s

   ======  =====  ================================  ==================================
   cycle   phase  output tiles                      input tiles
   ======  =====  ================================  ==================================
   t-1     1                                        request register loads req(s)
   t       0      req(s) arrives; grant-1 picks;
                  req(s) kept for iteration 2
   t+1     1                                        grant-1 arrives; accept-1 picks
   t+2     0      acc(s) and fin(s-1) arrive;       acc(s) and fin(s-1) arrive;
                  cancellation; grant-2 picks       cancellation
   t+3     1                                        grant-2 arrives; fin(s) decided
   t+4     0      fin(s) arrives: holds, credits,   ``ing_grant_*`` shows the slot;
                  pointers, crossbar select         SRAM read of the head word
   t+5     1                                        read word returns; head loads
   ======  =====  ================================  ==================================

Requests. A queue requests while it holds a packet that no final match has
taken (its count is not zero). req(s) is loaded from the counts at the end of
t-1.

Holds. A final match of slot s with F flits holds its input and its output in
slots s+1 to s+ceil(F/2)-1. A port is free in a slot that no final match
holds it for.

Grant, iteration 1. In cycle t the grant-1 arbiter of output o picks one input
among req(s)[*][o], round-robin from its pointer, skipping inputs held in slot
s by finals up to s-2. It grants nothing when o itself is held in slot s by
such a final, or when its credits are short (below).

Accept, iteration 1. In t+1 the accept-1 arbiter of input i picks one output
among the iteration-1 grants to i, round-robin from its pointer, skipping
outputs whose queue (i, o) now has a count of zero. The result is acc(s)[i].

Cancellation. In t+2 every tile computes, from acc(s) and fin(s-1) and the
holds, which entries of acc(s) are cancelled. acc(s)[i] = o is cancelled when
input i or output o is held in slot s, or when fin(s-1) matched input i to
output o and took the last packet of that queue (its ``last`` bit). Output
and input tiles evaluate the same rule on the same broadcast values.

Grant, iteration 2. In t+2 the grant-2 arbiter of output o grants nothing
when o is held in slot s or is matched by a surviving acc(s) entry. Otherwise
it picks, round-robin from the same pointer, among the kept req(s)[*][o],
skipping inputs that are held in slot s or matched by a surviving entry.
Cancelled inputs and outputs thus rejoin iteration 2.

Final match. In t+3 input i takes its surviving acc(s) entry when it has one.
Otherwise its accept-2 arbiter picks among the iteration-2 grants to i,
skipping outputs whose queue now has a count of zero. The result fin(s)[i]
holds {valid, it1, last, len, output}: it1 marks a surviving iteration-1
accept, last marks that the queue's count was 1 before this match, and len is
the queue's head length (section 4.8). The queue's count drops at the end of
t+3.

Pointers. The grant pointer of output o moves to one past input i, and the
accept pointer of input i to one past output o, for a fin(s) entry with it1
set (and the grant pointer also as below). fin(s) is broadcast in cycle t+4, and both moves first take effect in
iteration 1 of slot s+3 (grant-1 in t+6, accept-1 in t+7). The accept pointer
is therefore held back one slot behind the cycle in which it could first be
used. The two ends must move in the same slot, because with the accept
pointer one slot ahead of the grant pointers the grant pointers of different
outputs stay in step, and the reference model then matched only 87% of the
ports under saturated uniform traffic, against 95% with both in the same
slot. Iteration 2 uses the pointers as they stand in its own
cycles.

An output whose credits cover only one outstanding grant never grants in
iteration 1, because its iteration-2 arbiter takes the credits first. The
grant pointer of every output that made no iteration-1 grant in slot s also
moves to one past input i on a fin(s) entry from iteration 2 that names it,
with the same timing. Without this the pointer of such an output stays
still and one input wins it every time.

Credits. Each output has a credit counter of flits that the egress partner
can take, less the flits of final matches. It starts at 0 after reset and
counts one up for each ``egr_credit`` pulse. Each grant that is not yet
resolved reserves 8 flits. A grant is resolved when fin of its slot is
broadcast, and its reservation is then released; a matched packet takes its F
flits from the counter. An arbiter grants only while the counter, less the
reservations, is 8 or more. In a phase-0 cycle the grant-2 arbiter (older
slot) decides first, and the grant-1 arbiter counts its grant. The counter
therefore never goes below zero, and the egress partner never receives more
flits than it has announced.

Starvation guard. Each queue (i, o) has a count that changes at every request
load. At a load that sends the queue's request while output o is not short of
credits, the count rises by one, up to 64. At a load that sends the request
while o is short, the count keeps its value. At a load that does not send the
request, including one that holds it back for an urgent queue, the count
returns to 0. It also returns to 0 on the queue's final match, in the grant
cycle t+4, so the load of req(s+3) is the first to count again. Output o is
short at the load at the end of phase-1 cycle c when the deficit level
(section 4.3) that o's tile registered at the end of phase-1 cycle c-2 is 3
(fewer than 8 available credits). For this every tile registers the level-3
bit of each output's broadcast level at the end of each phase-0 cycle. A
queue is urgent while its count is 64 and its output is not short, from the
load after the one that brings the count to 64. While an input has an urgent
queue it requests only the lowest-numbered urgent queue.

An output that cannot grant, because its partner has stopped or is slow to
return credits, must not make a queue urgent, because an urgent queue holds
back the input's requests to every other output. With credits to spare the
count rises at every load that sends the request. A queue whose input and
output are never free in the same slot (a 3-flit stream meeting a 3-flit
stream) is then still served, because once it is urgent the output's
round-robin pointer reaches it within 16 of the output's free slots in which
it has credits. The threshold lies above the waits of ordinary traffic, in
which an input with 16 deep queues serves each about once in 16 slots.
Counting the held-back slots too lets an ordinary wait make one queue urgent,
the input's other queues then pass the threshold while held back, and the
input ends with every slot in use. The reference model showed that collapse
under the full workload with every seed, and none with held-back loads
restarting the count. With the count kept while the output is short, its
inputs behind a stopped output delivered 99% of the other inputs' packets
to the other outputs, where a count without that term left them none. Under saturated uniform traffic, with credits to spare,
it matched 94% of the ports with a threshold of 64 and 63% with 32.

4.7 Dequeue, head loop and grant
--------------------------------

On fin(s) for queue (i, o) at the end of t+3, the input registers the head
slot H. In t+4 it presents H on ``ing_grant_slot`` with ``ing_grant_valid``
set for one cycle, and reads word H from its SRAM. In t+5 the word returns,
and at the end of t+5 the queue's head and head length load its link field if
H had a successor when it was matched or gained one since. A link write to H
in t+4 or t+5 is taken from a bypass instead of the read word. An enqueue
into a queue that the dequeue emptied sets the head directly, and no link
load follows. The next dequeue of the queue, in fin(s+1) at the end of t+5,
uses the loaded head and length through the same bypass, so one queue can
dequeue back-to-back two-flit packets, one every two cycles.

The descriptor part of the returned word is checked: its len against the
length that the final match used, and its parity. A mismatch sets the input's
bit in ``ERROR``. The group is not checked, because a group's list can be
rewritten while its packets are queued.

4.8 Crossbar and egress
-----------------------

The ingress presents the first flit of a granted packet on ``ing_flit_*``
exactly 4 cycles after the grant, and the rest in the cycles that follow. A
flit that arrives in cycle x is registered at the tile's north edge at the end
of x, passes one one-hot 16:1 mux in x+1, is registered at the south edge, and
is on ``egr_data`` in x+2. Each tile derives the select of every output from
fin broadcasts and delays it to meet the flits. The output's tile drives
``egr_valid``, ``egr_sop`` and ``egr_eop`` in the same cycle as the data.
Each ``egr_credit`` pulse returns one flit credit.

.. table:: Packet timeline (slot s, queue (i, o), F flits)

   ========  ========================================================
   cycle     event
   ========  ========================================================
   t+3       final match registered
   t+4       ``ing_grant_valid[i]`` with the slot number
   t+8       first flit on ``ing_flit_*`` of port i
   t+10      first flit on ``egr_data`` of port o, ``egr_sop[o]``
   t+9+F     last flit on port o, ``egr_eop[o]``
   ========  ========================================================

The local congestion level of output o is the number of inputs that request
o, saturated at 15, registered in o's tile and sent to the top.

5 Top function
==============

.. table:: Top units

   =============  ===========================================================
   unit           function
   =============  ===========================================================
   apb_slave      APB3 slave on ``pclk``
   apb_bridge     toggle handshake, both halves, with held address and data
   reg_file       registers on ``clk``, config bus to the tiles
   desc_sram      SRAM macro, its two clock gates and write mask (16 copies)
   cong_exchange  ``cong_in`` register, maximum of three rows, broadcast,
                  ``cong_out`` register
   reset_sync     one for each domain
   =============  ===========================================================

The allocator buses between tiles are wires with repeaters only.

6 Floorplan
===========

The row is one horizontal strip. Both outlines are fixed in the floorplan
settings, so that a new synthesis or tile cannot move them. The tile's
floorplan stage reports the core that its netlist would need and fails when
its pins do not fit, and the row's fails when the tiles and bands do not fit
the fixed core. The specification's limits on die area hold the outlines at
most 9,825 um2 for the tile and 157,540 um2 for the row, against
9,824.2 um2 and 157,538.9 um2 below.

.. table:: Outlines

   ==========  ======================  ======================  ============
   level       die (um)                core (um)               margin (um)
   ==========  ======================  ======================  ============
   xbar_tile   99.144 x 99.090         96.984 x 96.930         1.08
   xbar_row    849.312 x 185.490       847.152 x 183.330       1.08
   ==========  ======================  ======================  ============

The bands of the row are below.

.. table:: Floorplan bands

   ===========  ============  ==================================================
   band         height        contents
   ===========  ============  ==================================================
   north        42.120 um     16 SRAMs in a row, two above each tile at its SRAM
                              pins; SRAM wrappers, with the clock gates at the
                              ends of the gaps beside the halos; the tile clock
                              trunk 2.16 um above the tiles; ingress port
                              buffers in the tiles' columns; ``reg_file``, APB
                              and ``cong_exchange`` at the west end,
                              ``cong_out`` at the east end
   tile row     99.090 um     8 tiles, R0, west to east in index order, on a
                              step of 103.680 um, which leaves channels of
                              4.536 um
   south        42.120 um     allocator buses with LVT repeaters, egress port
                              buffers
   ===========  ============  ==================================================

The tiles start 16.200 um from the west edge of the core, which leaves room
for the row's registers and pins there, and end 6.048 um from its east edge.
The row's die is therefore 1.08 + 16.200 + 7 x 103.680 + 99.144 + 6.048 +
1.08 = 849.312 um wide and 1.08 + 42.120 + 99.090 + 42.120 + 1.08 =
185.490 um high.

A tile is close to square. Its outline was sized from the cell area after
scan swap, clock tree and repair, at most 54% of the core. The routed tile
R13 holds 4,982.7 um2 of cells and taps, 53.0% of its 9,400.7 um2 core, and
R14, the first tile on the fixed outline (release run of commit 0e81abe),
repeats it exactly. The north edge carries the flit inputs in bit-major
order (bit b of ports 0 to 15, then bit b+1), so that each bit column of the
crossbar runs straight, then the descriptor, grant, SRAM, config and
congestion pins. The south edge carries the outputs in the same column order
and the allocator bus pins. Signals route on M2 to M6 in the tiles and on M2
to M7 in the top, with M1 for cell pins and rails, and M8 and M9 for power
only. The router is given no layers for the allocator buses, which it takes
on M4 and M6 (run F1). Only the tile clock trunk is held to M6 and M7.

7 Power
=======

The tile grid uses M1 and M2 followpins, M5 straps every 3.408 um and M6
straps every 5.4 um between the crossbar's bit columns, and pins on M6.

The row's grid feeds its own cells through M1 and M2 rails, M5 straps every
2.7 um and M6 straps every 10.8 um, with one more M6 pair 2.16 um below the
top of the core. M7 straps every 5.4 um over the whole die meet the tiles'
M6 pins and run to that top pair on both nets. M8 and M9 straps, 1.6 um wide
on an 8 um pitch, carry the bumps' current over the die. Bumps of 16 um lie
on a 50 um grid over the whole die, alternating VDD and VSS, and the IR
analysis feeds each net at its own bumps' pad footprints on M9.

The SRAMs block M1 to M4, so the rails in the gaps between SRAM pairs, where
the SRAM clock gates stand, reach the grid only through the M5 straps that
cross them. With straps every 2.7 um a strap of each net lies within 2.7 um
of rail of any cell, even at the end of a segment. The top M6 pair takes the
north band's top rows to M7 directly, where they had hung from 8 um of M5
below the last regular M6 strap.

The IR limit is 3% of the supply at 1.25 times full-load power, judged at
the power corner (SS, 0.63 V), which gives 18.9 mV. Static drop is linear in
current, so at full load the limit is 3% / 1.25 = 2.4%, shared as 0.4% for the
tile and 2.0% for the top. The top's drop at each tile position is added to
the tile's own. Each SRAM counts 2.5 mW at full load.

The drop of the row's grid is given below for runs N1 (the grid alone, on
the row flow of commit 0e81abe) and N2 (the row of commit a726495, with the
clock trunk), each judged with ``make ir-drop`` on the power figures of the
routed row of commit 7d2ae57 (140.7 mW at SS). TT (0.7 V, limit 21.0 mV) is
a record.

.. table:: Worst static drop at 1.25 times full load (mV)

   ==========================  =======  =======  =======  =======
   figure                      N1 SS    N2 SS    N1 TT    N2 TT
   ==========================  =======  =======  =======  =======
   limit                       18.9     18.9     21.0     21.0
   top cells, VDD              12.06    10.95    13.58    12.20
   top cells, VSS              12.63    13.15    14.09    14.68
   tile positions, worst       5.83     n/a      6.28     n/a
   ==========================  =======  =======  =======  =======

N2's tile positions are given as at most 6.00 mV without a corner (run
record *N0 and N1: drop in the north band's grid*, section 4). Every tile
position lies within a third of the limit.

8 Timing budgets
================

The half-iteration path is the design's critical path. At the slow corner it
is budgeted as below.

.. table:: Half-iteration budget

   ===================================================  ======
   part                                                 ps
   ===================================================  ======
   scan flop clock to Q, port buffer, drive to pin      150
   top wire, up to 710 um on M6, LVT repeaters          300
   tile pin to arbiter output and setup                 420
   setup uncertainty                                    30
   skew between tiles and 5% OCV                        80
   slack                                                131
   ===================================================  ======

Tile constraints therefore put 1111 - 30 - 150 = 931 ps of output delay on
allocator outputs and 1111 - 30 - 420 = 661 ps of input delay on allocator
inputs, counted from the mean clock arrival. The other tile budgets follow
the same split.

.. table:: Tile port budgets (func)

   ==============================  =========  =========  =================================
   tile ports                      input ps   output ps  reason
   ==============================  =========  =========  =================================
   allocator buses                 661        931        plan above
   ``ing_desc_*``,                 600        n/a        500 ps outside, 100 ps top buffer
   ``ing_flit_data``                                     and wire
   ``ing_flit_valid``              800        n/a        500 ps outside, some 270 ps from
                                                         the pins to the far tiles, 30 ps
                                                         kept for the row
   ``ing_desc_ready``,             n/a        656        556 ps outside, 100 ps top
   ``ing_grant_*``                                       wire and buffer
   ``egr_*`` outputs               n/a        656        as above
   ``egr_credit``                  600        n/a        as ``ing_*``
   SRAM read data                  661        n/a        240 ps macro clock to Q with
                                                         its derate, 120 ps wire
   SRAM address, enables, data     n/a        661        300 ps to the macro pins and
                                                         its setup
   config bus                      661        n/a        top register and wire
   ``cong_remote``                 726        n/a        top register at the row's west
                                                         end and some 550 ps of repeaters
                                                         to the far tiles
   ``cong_local``, status          n/a        661        top register and wire
   ==============================  =========  =========  =================================

Cycle t+5 of the head loop holds the SRAM's 218 ps clock to Q (240 ps with the
10% derate of a typical-only view), about 60 ps of wire each way and the head
update, about 520 ps in all.

9 Verification
==============

The top-level testbench runs on ``xbar_row`` with at most 12 runs, all under
40 seconds together, and tests every tile where it stands. The three kit
cells that the RTL instantiates (clock gate, AO22 and inverter) run as
behavioural models written from their Liberty functions, and ``make bench``
fails when the runs take longer than 40 seconds. With them the 12 runs took
24.1 s together on a quiet machine (commit 79dfd9e).

Every run samples each SRAM's read and write enables every 16 cycles and
requires a clock edge of that port before the next sample, and the idle run
allows no enable at all. Every descriptor write must carry the length,
group, hash and parity of a descriptor taken with that slot. The adaptive
run gives groups lists of one to four candidates and checks each choice
against a reference of the selector's cost (section 4.3).

.. table:: Testbench runs

   =================  ==========================================================
   run                purpose
   =================  ==========================================================
   +test=full         power workload: 16 inputs at 200 Gb/s, minimum packets,
                      uniform destinations; prints ``FIGURE full_gbps``
   +test=saturate     back-to-back minimum packets on every input; prints
                      ``FIGURE port_gbps`` (goal at least 200)
   +test=partial      four inputs at line rate to four outputs
   +test=idle         ports enabled, no traffic
   others             adaptive groups and flowlets, mixed lengths with small
                      credit counts, resets, APB, and the named cases
   =================  ==========================================================

The VOQ linked lists, the overlapped slots and the credit links are
model-checked in Murphi: one model of the messages between ingress, row and
egress, and one of the enqueue and dequeue pipeline with its SRAM, bypasses,
slot overlap, cancellation and credit reservation.

10 ECO 1: revision 2 of the register block
==========================================

Revision 2 changes two registers of the top's register block (section 3.1
of the interface specification). A write to ``COLLISIONS`` subtracts its
data from the count instead of clearing it, and ``ID`` reads 0x5842_0002.
No port, tile, SRAM, clock or register address changes.

Release 1.1 is signed off at both levels, and the change lies inside the
top's own logic, so it is made as an ECO on the release row's routed
database. The release's RTL, testbench and scripts stay as they are, and
``make`` still rebuilds release 1.1 exactly. The tiles, their views, the
floorplan, the clock tree and every placed cell of the release row are
kept. Only the logic in front of the changed registers is replaced.

10.1 Changed registers
----------------------

The patch changes the next state of 18 registers. The table below lists
them.

.. table:: Registers whose next state ECO 1 changes

   ====================================  ========================================
   register                              change
   ====================================  ========================================
   ``u_reg_file.collisions[15:0]``       the write subtracts its data, floored at
                                         0, and the cycle's collisions are added
   ``u_apb_bridge_clk.rsp_rdata[1:0]``   the read of ``ID`` gives bits 1:0 = 10
                                         in place of 01
   ====================================  ========================================

The new count is formed as one sum, C + N - W, beside the floor test C < W,
so that a single carry network stands in front of the count's registers.
Written as a subtraction followed by the addition, the logic took about
1 ns at SS, and the routed row's wires then left it 220 ps past the clock.
Synthesis of the patched row gets a 700 ps limit on paths into the count,
so that it builds a wider carry network. Sign-off times those paths at the
full period. The limit now stands in ``constraints/xbar_row_synth.sdc``
(section 10.4).

10.2 Flow
---------

The ECO is a script by stage on the release row's routed database, with the
RTL, testbench and model changes as patches in ``eco/`` that ``make``
applies to a copy in the build folder. The table names the files of
release 1.2 (commit 4721c81). The patches, the synthesis constraint's first
place and the sign-off configuration have since been retired (section
10.4), and the stages stay as the row's post-route ECO and timing stage.

.. table:: ECO 1 stages

   ================  ==========================================================
   stage             work
   ================  ==========================================================
   sources           copy of ``rtl/``, ``tb/`` and ``model/`` with
                     ``eco/rtl.patch`` and ``eco/bench.patch`` applied
   synthesis         the release's row synthesis on the patched copy, with
                     ``eco/synth.sdc``
   cones             ``scripts/eco_cones.py`` takes the fan-in cones of the 18
                     registers from that netlist, down to registers, macros,
                     clock gates and the reset bypass cells
   edit              new cells and nets, D pins moved to the new cones, dead
                     gates swept, new cells placed in free sites near their
                     pins with every start cell locked, incremental global
                     route
   repair            on sign-off's parasitics of the release row: SLVT twins
                     of the cells of paths under 8 ps, then setup and hold
                     repair that keeps every footprint, new cells legalized
   route             detailed route of the nets whose pins changed, fill,
                     extraction, GDS
   sign-off          ``signoff/xbar_row_eco1.toml``: the row's locked limits,
                     the bump file, a ``[frozen]`` table and the ECO's goals
   ================  ==========================================================

A new cell reads each cone leaf from the net of that leaf's buffer tree
whose driver stands nearest, so that far nets such as the core reset's root
gain no load and keep their wires. A timing-only ECO uses the same edit and
route stages without a cone file.

10.3 Goals
----------

The ECO's own goals bound the frozen figures that sign-off measures against
the release row. Their bounds follow from the patch. The new cones hold 272
cells and the replaced ones 98, so at most 300 cells are added (the cones
and up to 28 repair buffers) and 110 removed. No start cell moves, and at
most 20 change size in place. The nets whose pins change are those of the
new cells, of the cells removed and of the cells that change size, about
440. The detailed router also rewires neighbours of those nets to make
room, which sign-off counts as rerouted too, so the bound is 650, half as
much again. Setup and hold
at sign-off must be no worse than release 1.1's (+2.2 ps at func SS and
+10.3 ps at FF). The run record of ECO 1 in ``runs/`` gives the measured
figures.

10.4 Revision 2 in the mainline
-------------------------------

After release 1.2, ECO 1's patches were applied to ``rtl/``, ``tb/`` and
``model/`` themselves, which then equal release 1.2's patched copy byte for
byte. The row is synthesized from ``rtl/`` with the count's 700 ps limit of
``constraints/xbar_row_synth.sdc``, and placed and routed by the row flow,
so that a rebuild of the mainline gives a row of revision 2 with no ECO.
Release 1.2 stays buildable from its own commit.

The ECO stages stay as the row's post-route ECO and timing stage
(``mk/eco.mk``, ``flow/eco/``), which is now the last stage of the row's
flow. It starts from the routed row and sign-off's parasitics of it.
Without patches it is a timing ECO: the repair of section 10.2 with no
cones, to 9 ps of setup and hold margin, then the LVT and SLVT logic whose
paths keep that margin goes to its RVT twin in place. No cell of the
routed row moves, which sign-off's ``[frozen]`` table against the routed
row checks. A later functional ECO names its patches, the registers whose
next state they change, its sign-off configuration and its frozen table in
``ECO_PATCHES``, ``ECO_REGISTERS``, ``ECO_CONFIG`` and ``ECO_FROZEN``.

11 The 1.0 GHz grade
====================

The row has a second speed grade, with ``clk`` at 1.0 GHz (1.000 ns), on
the same outlines, pin plan and function. One layout of each level is built
and closed at 1.000 ns and signed off at both grades: at 900 MHz against the
limits of sections 1 to 8, and at 1.0 GHz against the limits below. The
constraints take the core period from ``PERIOD_PS`` (1111 by default, 1000
for this grade), and every port budget of the row and the tile follows from
it.

11.1 Clocks and corners
-----------------------

The grade changes only the functional period of ``clk``. The table lists
the grade's clocks and analysis conditions.

.. table:: Clocks of the 1.0 GHz grade

   ===========================  ===============================================
   item                         value
   ===========================  ===============================================
   ``clk``, func                1.000 ns
   ``clk``, shift and capture   10 ns (100 MHz)
   ``pclk``                     10 ns (100 MHz), asynchronous to ``clk``
   uncertainty                  30 ps setup, 8 ps hold
   setup                        SS, 0.63 V, 100 C, 5% OCV
   hold                         FF, 5% OCV, in every mode
   ===========================  ===============================================

11.2 Port budgets
-----------------

The row's port budgets keep the shares of the period that they have at
900 MHz, rounded up to the picosecond, and count from the mean clock
arrival at the registers.

.. table:: Row port budgets (func)

   ==============================  =======  ===============  ===============
   ports                           share    900 MHz (ps)     1.0 GHz (ps)
   ==============================  =======  ===============  ===============
   ingress inputs                  45%      500              450
   ``cong_in``                     54.9%    610              549
   ingress, egress and             50%      556              500
   ``cong_out`` outputs
   APB, each way                   n/a      4000             4000
   scan ports, shift and capture   n/a      4000             4000
   ==============================  =======  ===============  ===============

The tile's budgets are derived again from the row. The half-iteration of
section 8 keeps its parts, so that at 1.000 ns its slack falls from 131 ps
to 20 ps, and the allocator buses keep 150 ps for the launching tile and
420 ps for the capturing one. The top's register paths into and out of the
tile keep the tile's 420 ps as well. The link ports keep the row's budget
plus 100 ps for the top's buffer and wire, and the flit valid bits plus
300 ps, because they reach the far tiles some 270 ps after their pins and
their setup there closes the row, which keeps the other 30 ps.
``cong_remote`` keeps the period less 385 ps, 65 ps more outside the tile than
the other top inputs, because the congestion levels cross some 550 ps of
repeaters from their registers at the row's west end.

.. table:: Tile port budgets (func)

   ==============================  ==================  ===========  ===========
   tile ports                      rule                900 MHz      1.0 GHz
                                                       (ps)         (ps)
   ==============================  ==================  ===========  ===========
   allocator inputs                period - 450        661          550
   allocator outputs               period - 180        931          820
   ``ing_desc_*``,                 row input + 100     600          550
   ``ing_flit_data`` and
   ``egr_credit``
   ``ing_flit_valid``              row input + 300     800          750
   ``ing_desc_ready``,             row output + 100    656          600
   ``ing_grant_*``, ``egr_*``
   SRAM, config, ``cong_local``    period - 450        661          550
   and status ports, resets, scan
   ``cong_remote``                 period - 385        726          615
   ``tile_id``                     fixed               50           50
   ==============================  ==================  ===========  ===========

11.3 Power, drop and throughput
-------------------------------

Power at this grade comes from the bench's idle, partial and full
workloads run at 1.000 ns (``+period_ns=1.0``) on the routed netlists. Each
SRAM is taken as 2.78 mW at full load, the 2.5 mW of section 7 scaled with
the access rate. The limits are those of the 900 MHz grade, judged at SS:
idle standard-cell power at most 15% of full load (aim 12%), partial load
at most 40%, no SRAM clocked or enabled while idle, and static drop at most
3% of the supply on each rail at 1.25 times this grade's full load, at
every tile position. Saturated minimum-size packets must be delivered at
200 Gb/s or more per port with the bench at 1.000 ns.

11.4 Goals
----------

The goals of release 1.3 hold at both grades and both levels: sign-off
setup slack at least +8.0 ps at func SS and hold slack at least +7.5 ps at
FF in every mode. The tile stays within 9,825 um2 and 54% utilization after
scan, the tree, repair and ECO, the row within 157,540 um2 with channels of
at most 10 um, and SLVT cells stay at most 25% of the instances at each
level. The port registers must lie within 5% of the period of their mean
clock arrival, which is 50 ps at 1.000 ns. The row holds at most 1,000 hold
buffers and the tile at most 1,775.
