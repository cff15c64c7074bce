.. ===========================================================================
.. integration.rst : notes for chip integration of the crossbar row
.. ===========================================================================

================================
Lodgepole-XBAR integration notes
================================

1 Block
=======

``xbar_row`` is one hardened block with a die of 849.312 x 185.490 um. It
holds eight ``xbar_tile`` partitions (99.144 x 99.090 um each) in one row,
and 16 ``fakeregfile_128x64`` SRAMs along its north edge. Four copies make
the 64-port switch. Each copy is placed with its ingress block on the north
edge and its column channels on the south edge. ``cong_in`` from the other
rows, APB, ``pclk``, resets and test pins are on the west edge, and
``cong_out`` is on the east edge. ``clk`` is on the north edge, over the
channel between tiles 3 and 4 (section 5.2).

The row that ``make handoff`` now writes is release 1.6 (commit b163c83,
tile R23 and row F17), signed off at 900 MHz and at 1.0 GHz. It holds
revision 2 of the register block, as releases 1.2 to 1.5 did: a write to
``COLLISIONS`` subtracts its data from the count, and ``ID`` reads
0x5842_0002 (interface specification, section 3.1). Its starvation guard
leaves an input's other queues alone while one of its outputs is short of
credits (specification, section 4.6). An APB access held across
``presetn`` is performed once, and one that the master drops gets no
completion, so the next access is performed normally (specification,
section 2.2). Its outline and pins are those of release 1.2. Software tells the register revisions apart
by ``ID``.

The tile is hardened once and placed eight times inside the row, so an
integrator receives it only as part of the row. Its views are handed over
as well, for flat timing and for reading the row's layout.

2 Hand-off set
==============

``make handoff`` builds both levels to GDS from a clean checkout through
the project's own targets (``row-final``, which includes ``tile-final``),
runs ``make power``, ``make sram-enables`` and ``make ir-drop`` on the
routed netlists at each grade, and then writes the set below into
``build/handoff/xbar_row/`` and ``build/handoff/xbar_tile/``. A
``manifest.txt`` beside them lists every file with its size and checksum,
the commit, and the exit status of each of the six runs.

One layout of each level serves both grades, so the layout, abstract,
timing models, netlist and parasitics are written once. The constraints,
timing and reports are written for each grade: those of 900 MHz (1111 ps)
in ``sdc/``, ``timing/`` and ``reports/``, and those of 1.0 GHz (1000 ps)
in ``sdc_1000/``, ``timing_1000/`` and ``reports_1000/``. Shift and capture
run at 100 MHz in both.

.. table:: Files of the hand-off, for each level

   ==============================  ==================================================
   file                            contents
   ==============================  ==================================================
   ``<level>.gds``                 layout; the row's holds the tiles' GDS and empty
                                   SRAM cells (section 7)
   ``<level>.lef``                 abstract, pins and obstructions
   ``<level>_SS/TT/FF.lib``        timing model of each corner, each written in a
                                   session of its own from constraints without a
                                   driving cell
   ``<level>.v``                   netlist without fill and taps
   ``<level>_SS/TT/FF.spef``       parasitics of each corner
   ``sdc/<level>_<mode>.sdc``      constraints of func, shift and capture mode as
                                   the timer resolved them, port budgets with their
                                   reference registers
   ``timing/<mode>_SS_setup.rpt``  worst setup slack by clock and by port group, and
                                   the worst path of each
   ``timing/<mode>_FF_hold.rpt``   the same for hold
   ``timing/<mode>_<corner>_``     clock arrival at the port registers of each group
   ``port_skew.rpt``
   ``xbar_tile_pins.csv``          the tile's pins (section 9)
   ``xbar_row_instances.rpt``      the row's own instances by kind
   ``reports/``                    row only: power of the idle, partial and full
                                   workloads, SRAM enable counts and the drop at
                                   every tile position
   ``<level>_layout.png``          picture of the routed layout
   ==============================  ==================================================

The timing reports are the layout tool's, on the hand-off parasitics with
the port drivers of sign-off's constraints. They are not sign-off's reports,
which extract the layout afresh and read a few ps apart (the tile's func
setup read -1.4 ps here on the databases of run R13, against +9.5 ps at
sign-off). Sign-off's own verdicts stand in the run records.

The power, enable and drop runs can fail their own limits without stopping
the hand-off, since their reports are part of it. A report that is missing,
older than the hand-off's runs or without its verdict line stops it.

3 Neighbours
============

The ingress block and the egress link partners must keep the rules below,
which the row does not check.

.. table:: Rules for the neighbours

   =================================  =========================================
   neighbour                          rule
   =================================  =========================================
   ingress, descriptors               a slot number is not reused until its
                                      grant has been seen
   ingress, flits                     the first flit of a granted packet is
                                      presented exactly 4 cycles after the
                                      grant, the others back to back
   egress partner, credits            after reset it announces its buffer by
                                      ``egr_credit`` pulses, at least 8 and at
                                      most 127 flits, and returns one pulse per
                                      flit drained
   other rows, congestion             ``cong_out`` of this row feeds one 4-bit
                                      field group of each other row's
                                      ``cong_in``; the wire may take up to
                                      84 ps
   =================================  =========================================

4 Clocks and resets
===================

``clk`` (900 MHz) and ``pclk`` (100 MHz) are asynchronous and need no phase
relation. Each reset must be held for at least 8 ``pclk`` cycles with both
clocks running. ``presetn`` alone leaves traffic untouched. ``rst_n`` alone
resets the core and its register contents, so the configuration must be
written again after it.

The reset order is as follows:

1. ``rst_n`` of the row and the resets of its ingress block and egress
   partner assert together. The ingress block discards its queued and
   granted packets and frees every slot, because the row forgets every
   queued descriptor.
2. ``presetn`` asserts with ``rst_n`` at power-on, and may assert alone
   later. The APB master may hold its access in flight across ``presetn``
   or drop it; either way the next access is performed normally
   (specification, section 2.2). After a dropped access the next one is
   sent at the latest at the seventh rising ``pclk`` edge after the
   release, and a write that the master drops before it is sent is not
   performed (interface specification, section 4).
3. Both are released with both clocks running. The egress partner sends
   its first credit pulse no earlier than 4 ``clk`` cycles after the
   release of ``rst_n``.
4. The configuration is written through APB once the access after the
   release completes without ``apb_pslverr``.

An ingress block that is reset without the row leaves descriptors queued
whose slots it reuses, which breaks the first rule of section 3.

5 Timing at the boundary
========================

5.1 Port budgets
----------------

The row is signed off with the port budgets below, the specification's
shares of the period at each grade (specification, section 11.2), rounded
up to the picosecond. Each counts from the mean clock arrival at the
row's port registers, which the resolved constraints name as the reference
pin of each port.

.. table:: Port budgets against the specification

   =====================================  ===============  ===============  ==============
   ports                                  900 MHz, in /    1.0 GHz, in /    mode
                                          out (ps)         out (ps)
   =====================================  ===============  ===============  ==============
   ``ing_desc_*``, ``ing_flit_*``,        500 / n/a        450 / n/a        func
   ``egr_credit``
   ``ing_desc_ready``, ``ing_grant_*``,   n/a / 556        n/a / 500        func
   ``egr_valid/sop/eop/data``,
   ``cong_out``
   ``cong_in``                            610 / n/a        549 / n/a        func
   ``apb_*``                              4000 / 4000      4000 / 4000      every mode
   scan and test ports                    4000 / 4000      4000 / 4000      shift, capture
   scan and test ports                    10 / 10          10 / 10          func (static)
   =====================================  ===============  ===============  ==============

The remainder of the period is the row's: at 900 MHz 611 ps of an input
and 555 ps of an output, at 1.0 GHz 550 and 500 ps.
Minimum delays are 0 on every port. The clock domain crossings and the
resets carry 1 ns maximum delays with no hold check, with their reasons in
the row's constraints, and need nothing from the integrator.

5.2 Clock insertion
-------------------

The row has no clock of its own. Since commit a726495 the clock pins of
the eight tiles hang on a balanced trunk of ``BUFx12`` cells that the
row's flow builds and routes first, on M6 and M7, and each tile's own tree
then reaches the tile's registers. The trunk's root stands midway between
the clock pins of tiles 0 and 7, at x = 446.0 um. ``clk`` enters on the
north edge, on M5 at (429.756, 185.490) um, over the middle of the channel
between tiles 3 and 4, which is the channel nearest the root. The port's
first trunk cell stands at the pin and feeds the root directly, and no
ingress pin is in its way. The row's registers are clocked from taps on
their nearest tile's clock net,
138 ps behind that tile's pin at FF (Lodgepole-XBAR specification, section
2.1). A port register of the ingress and egress links sits inside a tile,
so its insertion is the sum of the trunk and the tile's tree. ``cong_in``
and ``cong_out`` are registered in the row itself, and APB in the ``pclk``
domain of the row.

The figures below come from the port skew reports of ``make handoff`` in
fresh clones of commit bfb38e5 (release 1.3, tile R20 and row F14) and
commit 8362775 (release 1.4, tile R21 and row F15), as the mean of early
and late arrival. Release 1.4's are the same at both grades, since one
layout serves both. Releases 1.5 (tile R22, row F16) and 1.6 (tile R23,
row F17) keep the clock structure of release 1.4; their insertions were
not tabulated here. Sign-off reads a port skew of 45.1 ps at func SS for
release 1.5 and 44.2 ps for release 1.6 (release 1.4: 44.7 ps); in
release 1.6 flat timing clocks the row's port registers 482.1 to 535.2 ps
after the ``clk`` pin at SS.

.. table:: Clock insertion to the port registers, release 1.3 and 1.4 (ps)

   ===================================  ======  ======  ======  ======
   point                                1.3 SS  1.4 SS  1.3 FF  1.4 FF
   ===================================  ======  ======  ======  ======
   row ``clk`` pin to tile ``clk``      428     281     276     173
   pins, mean
   tile ``clk`` pin to its link port    222     217     128     126
   registers, mean (inputs)
   tile ``clk`` pin to its link port    225     220     131     128
   registers, mean (outputs)
   row ``clk`` pin to ``cong_in``       616     470     386     283
   registers, mean
   row ``clk`` pin to ``cong_out``      674     524     414     310
   registers, mean
   row ``pclk`` pin to APB registers,   92      81      50      45
   mean
   ===================================  ======  ======  ======  ======

The 192 ``cong_in`` registers hang on a tap of their own with a shorter
lag than the other row registers, which clocks them about 51 ps ahead of
the row's mean at SS (sign-off's mean is 668.0 ps in release 1.3 and
513 ps in release 1.4), so that most of their inputs meet hold with few
buffers. Release 1.2 read 418 ps to the tile pins, 665 ps to the
``cong_in`` registers and 662 ps to the ``cong_out`` registers at SS. No
pin moved between releases 1.2 and 1.3; release 1.4 moved ``clk`` to the
north edge, as below.

Release 1.3 took ``clk`` in at the northwest corner, from which four more
trunk cells and some 430 um of wire led east to the root. The derates of
5% each way then applied to about 430 ps at SS, and the gap of about
51 ps between early and late arrival at each tile pin is carried by every
port path between a tile and the row. Trial T2 moved the pin to the north
edge on R20's views.
The table below compares the insertion from the ``clk`` pin to the eight
tile pins, early and late with the derates, from a timing session on each
run's sign-off parasitics in func mode.

.. table:: Row ``clk`` pin to tile ``clk`` pins, F14 and T2 (ps)

   ================  ==================  ==================
   corner, arrival   F14 (northwest)     T2 (north edge)
   ================  ==================  ==================
   SS, early         405.3 to 410.0      262.2 to 267.5
   SS, late          456.4 to 461.4      296.3 to 302.1
   FF, early         264.6 to 268.3      162.8 to 167.1
   FF, late          297.6 to 301.5      183.5 to 188.2
   ================  ==================  ==================

The row registers keep their lag of 138 ps at FF behind their tile's pin
(112 ps for the early tap), so their mean arrival at SS fell from 668.0 ps
(F14) to 509.7 ps (T2) at sign-off, and the port skew from 50.8 to 44.3 ps.
A tile's link port registers are clocked about 150 ps earlier at SS and
110 ps earlier at FF than in release 1.3.

A neighbour that launches into the row or captures from it must see ``clk``
at its own registers with the same insertion as the row's port registers,
about 650 ps at SS and 404 ps at FF from the row's ``clk`` pin for the
ingress inputs in release 1.3, and about 498 ps and 299 ps in release 1.4
(the sums of the table above). Whatever the neighbour's
clock arrives earlier or later comes out of the budgets of section 5.1
(setup on one side, hold on the other), since these count from the row's
own mean arrival. The spread among a tile's port registers is 6 to 139 ps
at SS in release 1.3 (the widest groups hold clock gates and the reset and
scan inputs), and is already inside the row's sign-off.

6 Supply and bumps
==================

The row takes VDD and VSS through bumps of 16 um on a 50 um grid over the
whole die, alternating VDD and VSS, which feed the row's M9 straps (1.6 um
wide on an 8 um pitch). The bump list for sign-off is
``signoff/xbar_row_bumps.toml``, written from the placed row by
``scripts/row_bumps.py`` (``make row-bumps``, checked by ``make
row-bumps-check``). The tiles' supply pins are M6 straps, which the row's
M7 straps meet. No other supply, level shifter or power switch is used.

The static drop at 1.25 times full load is given by ``make ir-drop`` for
every tile position (``reports/ir_drop.rpt`` of the hand-off). It is judged
at SS (0.63 V), the corner of the power figures, against 3% of the supply
(18.9 mV), and TT is kept as a record. In the release run of commit
7d2ae57 the top cells at the SRAM clock gates dropped 23.1 mV (VDD) and
22.6 mV (VSS) against 21.0 mV at TT. The grid of commit f9b06c4 puts the
row's M5 straps every 2.7 um instead of 5.4 um and adds an M6 pair 2.16 um
below the top of the core. On it the top cells drop 12.06 mV (VDD) and
12.63 mV (VSS) at SS in run N1, and 10.95 mV and 13.15 mV in run N2, the row
of commit a726495 with the clock trunk, on the power figures of the routed
row of commit 7d2ae57. Every tile position stays within 6.3 mV. On the row
after ECO 1 (release 1.2, run E7) the worst top-cell node on VSS, at
(89.6, 157.7) um beside three of the ECO's new cells in the west end,
drops 15.3 mV at SS, against 12.6 mV before the ECO, and VDD 11.3 mV; the
report names the switching cells nearest each rail's worst node. In
release 1.3 (F14) the worst top-cell node of both rails lies beside the
west end's bus repeater ``repeater_4555`` at (74.5, 150.1) um, 16.13 mV on
VSS and 13.58 mV on VDD at SS, and every tile position stays under 0.91%
of the supply.

7 SRAM views
============

``fakeregfile_128x64`` has a typical Liberty view only, and no layout. Every
corner of the row, at sign-off and in the hand-off models, takes the typical
view with a 10% derate each way, so the following figures are estimates:

* the SRAM's clock to output and setup in the row's models at SS and FF,
  including the head loop's read path (240 ps derated clock to output);
* the hold of the SRAM's inputs at FF;
* the SRAM power in the power reports, counted as 2.5 mW each at full load
  for the drop analysis;
* the drop at the SRAMs and their clock gates, which follows from those
  loads.

The row's GDS holds empty cells of the SRAM, so the integrator must merge
the real macro's layout, and check that its pins and supply bars match the
abstract that the row was laid out with (``scripts/row_sram_lef.py`` moves
its supply bars clear of the pins).

8 Scan and test
===============

The row has 34 scan chains on its ports ``scan_in[33:0]`` and
``scan_out[33:0]``. Chains 0 to 31 are the tiles' (tile k owns 4k to 4k+3),
chain 32 is the row's own ``clk`` chain and chain 33 its ``pclk`` chain.
All 34 shift end to end, 43,737 flops in all (``make scan-shift`` at commit
cc498c5).

.. table:: Test modes

   =======  =============  ===============  ======================================
   mode     ``scan_en``    ``test_mode``    use
   =======  =============  ===============  ======================================
   func     0              0                normal operation
   shift    1              1                chains load at 100 MHz on both clocks
   capture  0              1                one functional clock at 100 MHz, reset
                                            synchronizers bypassed
   =======  =============  ===============  ======================================

In functional use both test pins are held at 0 by the chip's test
controller. The scan pins are then static, and their 10 ps budgets in func
mode only keep them timed. The SRAMs are not tested by scan.

9 Tile pins
===========

The table of the tile's pins, ``xbar_tile_pins.csv``, is written from the
tile's abstract by ``scripts/pin_table.py`` (``make pin-table``), with each
pin's edge, layer, centre and order along its edge. The script fails when a
pin lies off the die edges, two pins share a spot, or the flit columns
below break their order (``make pin-table-bad`` shows each).

Every signal pin is on the north (914 pins) or the south edge (1,070), on M3
and M5 alternately at a pitch of 0.060 um. The north edge starts with the
512 flit inputs in bit-major order: bit b of ports 0 to 15, then bit b+1,
so that the 16 inputs of one bit lie together as one column of the
crossbar. Three such columns fit between two pairs of M5 straps. The
descriptor, grant, SRAM, configuration, congestion, clock, reset and test
pins follow. The south edge carries the 512 flit outputs in the same
columns, each output exactly below its input, and then the egress control
and allocator bus pins.

Tile k carries bits 32k to 32k+31 of every port, so its pin
``ing_flit_data[32p+b]`` is bit 256p+32k+b of the row's ``ing_flit_data``.
The row places each north and south pin as near the tile pins that it
reaches as the pitch allows, in their order. Its flit pins therefore stand
in eight groups of 512, one over each tile's columns and in the same
bit-major order, and every flit bit runs straight down through its tile
(read from the routed row F6). The row's other buses reach the tiles in
the row's north and south bands.

10 Open items
=============

The items below stand open for the integrator. No sign-off item is open:
the tile and the row passed their whole sign-off at 900 MHz and at
1.0 GHz, with the goals, in one ``make signoff`` of commit b163c83
(release 1.6: runs R23 and F17). Every own check passed but the idle power
aim at 1.0 GHz, which ``tb/pending`` lists as ``power_1000``. Each state
names the run that gave it.

.. table:: Open items

   ==============================  ===================================================
   item                            state
   ==============================  ===================================================
   row port skew, func SS          44.2 ps against 55.5 ps at sign-off, and against
                                   50 ps at 1.0 GHz (F17)
   idle power                      11.73% of full load at SS at 900 MHz, within 15%
                                   and the 12% aim; 12.05% at 1.0 GHz, within 15%
                                   but 0.05 points over the aim (F17 and R23)
   static drop                     worst 14.15 mV at 900 MHz and 15.12 mV at
                                   1.0 GHz against 18.9 mV at SS (F17), section 6
   ``COLLISIONS`` write amid       the testbench pins the result only where the
   collisions                      write neither floors nor saturates; the reference
                                   model covers the rest
   SRAM views                      typical only, section 7
   SRAM layout                     none in the row's GDS, section 7
   ==============================  ===================================================
