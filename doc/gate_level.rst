.. ===========================================================================
.. gate_level.rst : gate-level scan shift and reset simulations
.. ===========================================================================

==================================
Lodgepole-XBAR gate-level checks
==================================

1 Simulated design
==================

Both simulations run the routed row netlist, whose eight ``xbar_tile``
instances take the routed tile netlist, with the project's behavioural model
of the 16 descriptor SRAMs and the kit's cell models. The simulator is
four-state. Every register starts at X, and no random or constant initial
value is used.

The simulation inputs are listed below.

.. table:: Simulation inputs

   =================  ==========================================================
   input              source
   =================  ==========================================================
   row netlist        ``GATE_ROW_NETLIST``, by default ``build/row/final.v``
   tile netlist       ``GATE_TILE_NETLIST``, by default ``build/tile/final.v``
   SRAM model         ``tb/models/fakeregfile_128x64.sv``
   cell models        the platform's ``verilog/stdcell``, regenerated into
                      ``build/gate/cells`` by ``scripts/gate_cells.py``
   =================  ==========================================================

The kit's Verilog covers the RVT cells only, so the LVT cells of the
netlists run the RVT models under their own names. Specify blocks are off
and every cell has zero delay. Each flop and latch output of the regenerated
models is delayed by 20 ps, so that the whole clock tree settles at an edge
before any flop output moves. No other cell has a delay.

2 Scan shift
============

2.1 Structural trace
--------------------

``scripts/scan_chains.py`` reads both netlists and follows each chain from
``scan_in[c]`` to a ``scan_out`` port, through buffers, inverters and the
tiles' own chain ports. For every chain it records the flops in order, the
clock port behind each flop's clock pin (through the tree and its clock
gates) and the number of inversions, which are the QN outputs of the flops
and any inverter on a link.

The trace fails when any of the following holds:

- a chain stops at a net that reaches no scan input or port, branches into
  two, loops, or ends at another chain's ``scan_out``
- a chain holds no flop, mixes clocks, or is on the wrong clock (chains 0 to
  32 on ``clk``, chain 33 on ``pclk``)
- a scan flop of the design is on no chain or on two chains
- a scan flop or clock gate takes its SE pin from anything other than
  ``scan_en`` through buffers

Its lengths, polarities and clocks go to the testbench as an include file.
The top's four reset synchronizer flops have an asynchronous reset and no
scan twin, so they are on no chain by design.

2.2 Shift
---------

``tb/gate/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1, as
the shift mode of the row constraints does, ``rst_n`` and ``presetn`` at 1,
and every other input at 0. ``clk`` and ``pclk`` both run at 100 MHz, with
``pclk`` a quarter period behind, and each chain shifts on its own clock.
Inputs are driven and outputs sampled mid-cycle.

Each chain of traced length L receives the pattern below.

.. table:: Shift pattern of one chain

   ==========  ========  =================================================
   part        bits      content
   ==========  ========  =================================================
   fill        L + 8     0011 repeated
   marker 1    25        twelve 0s, a lone 1, twelve 0s
   marker 0    25        twelve 1s, a lone 0, twelve 1s
   fill        16        0011 repeated
   ==========  ========  =================================================

Sample j is taken after rising edge j of the chain's clock. A chain passes
when every sample before L is unknown (each flop starts at X), every later
sample equals input bit j - L (inverted where the trace counts an odd
number of inversions), and the lone 1 comes out exactly L cycles after it
went in. The testbench prints one line per chain and ends in ``SCAN SHIFT
PASS`` or ``SCAN SHIFT FAIL``.

2.3 Results
-----------

The results below are from ``make scan-shift`` at commit 79e7793, on the row
netlist with MD5 f9ade2d0 and the tile netlist with MD5 46b9d316. The table
groups the chains by tile position, since every tile gives the same four.

.. table:: Scan chains of the routed row

   ==================  =====  ======  ========  ======
   chains              clock  flops   output    result
   ==================  =====  ======  ========  ======
   4k, k = 0 to 7      clk    1334    true      pass
   4k+1 to 4k+3        clk    1335    inverted  pass
   32                  clk    821     inverted  pass
   33                  pclk   76      true      pass
   ==================  =====  ======  ========  ======

All 43,609 scan flops of the design are on the chains, every scan flop and
all 1,224 clock gates take SE from ``scan_en``, and the chain lengths agree
with the layout's stitch reports. No link holds an inverter. The run simulated 27.36 us in 1.3 to 1.7 s of wall time,
and the trace took 3.5 s. Two runs gave the same log.

2.4 Bad input
-------------

``tests/cases/scan_shift_bad.sed`` ties the SI pin of the tile flop
``g_input[0].u_alloc_accept.move_output[1]`` low in a copy of the tile
netlist. Because the eight tiles share one module, this cuts one chain in
every tile copy. ``make scan-shift-bad`` passes only when the trace of the
copy fails at the cut and the simulation of the copy against the good trace
fails on exactly the chains that hold the cut flop. On the netlists above
the trace stopped at chain 1 of the tile after 1,084 flops, and chains 1, 5,
9, 13, 17, 21, 25 and 29 failed with 700 mismatches each.

Each scan flop's and clock gate's SE pin must come from ``scan_en``
uninverted, through buffers and inverters or through an OR gate with an
uninverted ``scan_en`` input. The OR stands before the ingress flit gates,
whose test pin also takes the reset. ``tests/cases/scan_enable_bad.sed``
ties one flit gate's SE to the reset alone, and ``make scan-enable-bad``
passes only when the trace then fails on that gate in every tile (eight
gates on the mainline's netlists of attempt A10).

3 Reset from X
==============

3.1 Reset orders
----------------

``tb/gate/reset_x_tb.sv`` runs the row in functional mode (``scan_en`` and
``test_mode`` at 0) with ``clk`` at 900 MHz, ``pclk`` at 100 MHz and every
other input idle at 0. Each reset is asserted for exactly its minimum of
80 ns (8 ``pclk`` cycles). Each order below is a run of its own from X.

.. table:: Reset orders

   ======================  ==========================================================
   order                   resets
   ======================  ==========================================================
   together                both asserted at 0 ns, both released at 80 ns
   rst_n_released_first    both asserted at 0 ns, ``rst_n`` released at 80 ns,
                           ``presetn`` at 160 ns
   presetn_released_first  both asserted at 0 ns, ``presetn`` released at 80 ns,
                           ``rst_n`` at 160 ns
   rst_n_then_presetn      ``rst_n`` asserted from 0 to 80 ns with ``presetn``
                           released, then ``presetn`` from 80 to 160 ns
   presetn_then_rst_n      ``presetn`` asserted from 0 to 80 ns with ``rst_n``
                           released, then ``rst_n`` from 80 to 160 ns
   ======================  ==========================================================

3.2 Checked outputs
-------------------

The outputs below are those whose value a partner acts on in any cycle. The
row has no credit output, since ``egr_credit`` is an input.

.. table:: Outputs that must be 0 or 1

   ===================  =====  ======  ====================================
   output               width  clock   partner's use
   ===================  =====  ======  ====================================
   ``ing_desc_ready``   16     clk     descriptor handshake
   ``ing_grant_valid``  16     clk     grant pulse, the ingress sends on it
   ``egr_valid``        16     clk     flit present
   ``egr_sop``          16     clk     packet start
   ``egr_eop``          16     clk     packet end
   ``apb_pready``       1      pclk    APB completion
   ``apb_pslverr``      1      pclk    APB error, taken with ``apb_pready``
   ===================  =====  ======  ====================================

From the last release on, the ``clk`` outputs are sampled a quarter period
after every rising ``clk`` edge and the APB outputs 2 ns after every rising
``pclk`` edge, for 300 ``pclk`` cycles (2,696 ``clk`` cycles). A run passes
when no sampled bit is X or Z. It ends in ``RESET X PASS`` or ``RESET X
FAIL``.

3.3 Results
-----------

The results below are from ``make reset-x`` at commit 79e7793 on the
netlists of section 2.3.

.. table:: Reset runs of the routed row

   ======================  ======  ================  ===================
   order                   result  unknown samples   ``ing_desc_ready``
                                                     all 1 (clk cycles)
   ======================  ======  ================  ===================
   together                pass    0                 3
   rst_n_released_first    pass    0                 1
   presetn_released_first  pass    0                 3
   rst_n_then_presetn      pass    0                 1
   presetn_then_rst_n      pass    0                 3
   ======================  ======  ================  ===================

Each run took 1.4 to 2.1 s of wall time.

Before the first clock edge all 82 checked bits were X in every order, which
shows that the runs start from X. The last column counts ``clk`` cycles
from the last release until ``ing_desc_ready`` was 1 on every input, against
the specification's limit of 8 after the release of ``rst_n``. Where
``rst_n`` is released 80 ns before ``presetn``, it was already 1 at the
first sample. The unreset data outputs
(``ing_grant_slot``, ``egr_data``, ``cong_out``, ``apb_prdata``) were all
known at the end of each run. One ``scan_out`` bit stayed X in functional
mode, because chain 33 ends on a bridge address flop without reset that an
idle bus never loads.

3.4 Bad input
-------------

``tests/cases/reset_x_bad.sed`` takes the D pin of the flop behind
``egr_valid`` of local output 0 off its reset logic and ties it to the
flop's own QN, in a copy of the tile netlist. ``make reset-x-bad`` passes
only when every order fails and ``egr_valid`` is the only failing output.
On the netlists above ``egr_valid`` bit 0 of every tile was X from 0.9 ns
after the last release in all five orders.

4 Not covered
=============

The following are outside both simulations:

- Delays. No SDF is annotated and no timing check runs, so setup and hold on
  the scan paths in shift mode are left to static timing. A trial run of the
  row with the flop output delay set to 0 gave the same scan result and the
  same reset result in the orders together and presetn_then_rst_n, so the
  results do not hang on that delay.
- Capture, at-speed test and ATPG patterns. Only shift is simulated.
- Values during reset and traffic after it. The reset check starts at the
  last release with idle inputs; traffic after reset is the RTL testbench's.
- Resets shorter than the minimum, and a reset asserted while the other
  domain's clock is stopped.
- The SRAM as a netlist. Its behavioural model holds X until written.
- X pessimism of the gate models can show X where silicon has a value. None
  was seen on the checked outputs.

5 Running
=========

The make targets below write to ``build/gate`` and exit non-zero on a
failure and on anything that cannot run (a missing netlist, a trace that
fails, a crash or a time-out of the simulator).

.. table:: Make targets

   ===================  ===================================================
   target               passes when
   ===================  ===================================================
   ``scan-shift``       the trace passes and all 34 chains shift
   ``scan-shift-bad``   the cut tile fails both the trace and the shift
   ``scan-enable-bad``  a flit gate's SE on the reset fails the trace
   ``reset-x``          all five reset orders pass
   ``reset-x-bad``      all five orders fail, on ``egr_valid`` alone
   ===================  ===================================================

The runs read copies of the netlists in ``build/gate/netlists``, renewed
when their text changes, so that no layout target is remade behind them.
From an empty ``build/gate`` the four targets took 26 s together. The
simulator and its options are given in ``tools/``.
