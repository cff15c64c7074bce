.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of Lodgepole-XBAR
.. ===========================================================================

=========================
Lodgepole-XBAR interface
=========================

1 Conventions
=============

Top ports are packed vectors. Port p of a W-bit field sits at bits
[p*W+W-1:p*W]. All ``clk`` ports are sampled and driven at the rising edge of
``clk``, and all APB ports at the rising edge of ``pclk``. A transfer on a
valid/ready pair happens at an edge where both are 1. Lengths are flit counts
minus one.

2 Top ports
===========

2.1 Descriptors and grants
--------------------------

The ingress block sends one descriptor per packet and receives one grant per
packet.

.. table:: Descriptor and grant ports

   ====================  ====  =====  =============================================
   port                  dir   width  meaning
   ====================  ====  =====  =============================================
   ing_desc_valid        in    16     descriptor present
   ing_desc_ready        out   16     descriptor taken when valid is also 1
   ing_desc_slot         in    112    7 bits a port, buffer slot of the packet
   ing_desc_len          in    48     3 bits a port, flits minus one (1 to 7)
   ing_desc_group        in    80     5 bits a port, 0 to 15 an output, 16 to 31
                                      adaptive group 0 to 15
   ing_desc_hash         in    256    16 bits a port, flow hash
   ing_grant_valid       out   16     one-cycle pulse, the slot may be sent
   ing_grant_slot        out   112    7 bits a port, slot of the granted packet
   ====================  ====  =====  =============================================

A length of 0 is reserved; the row handles it as 1 (two flits). The ingress
may drop ``ing_desc_valid``, or change the descriptor, in any cycle before it
is taken. The ingress must not reuse a slot number until it has been granted.
Descriptors of one input and one destination output leave in the order they
were accepted.

2.2 Flits
---------

.. table:: Flit ports

   ================  ====  =====  ================================================
   port              dir   width  meaning
   ================  ====  =====  ================================================
   ing_flit_valid    in    16     flit present on the port
   ing_flit_data     in    4096   256 bits a port
   egr_valid         out   16     flit present on the output
   egr_sop           out   16     first flit of a packet
   egr_eop           out   16     last flit of a packet
   egr_data          out   4096   256 bits an output
   egr_credit        in    16     one-cycle pulse, one flit of buffer freed
   ================  ====  =====  ================================================

The ingress must present the first flit of a granted packet exactly 4 cycles
after the cycle in which ``ing_grant_valid`` is 1, and the other flits in the
cycles that follow, with ``ing_flit_valid`` set. The row sends it on its
output 6 cycles after the grant and holds no flit back. ``egr_data`` is the
flit as received, and is 0 in each cycle in which ``egr_valid`` is 0. The
egress partner starts with no credits outstanding after reset and announces
its buffer by ``egr_credit`` pulses, at least 8 and at most 127 flits.
It sends its first pulse no earlier than 4 ``clk`` cycles after ``rst_n`` is
released. Pulses in the cycles before that can be lost while the row's reset
synchronizer releases.

2.3 Congestion
--------------

.. table:: Congestion ports

   ==========  ====  =====  ===================================================
   port        dir   width  meaning
   ==========  ====  =====  ===================================================
   cong_in     in    192    4 bits for each output of each of the 3 other rows;
                            row r, output o at bits [(16r+o)*4+3:(16r+o)*4]
   cong_out    out   64     4 bits for each output of this row
   ==========  ====  =====  ===================================================

The remote level of output o is the maximum of the three rows' levels. It
reaches the selectors 3 cycles after ``cong_in`` changes. A descriptor taken
in cycle a uses the remote level that the selectors hold in cycle a+2, which
comes from ``cong_in`` of cycle a-1. ``cong_out`` of output o is the number
of this row's inputs that request o, saturated at 15, 2 cycles after the
request.

2.4 APB
-------

.. table:: APB ports (APB3, 32 bits)

   ============  ====  =====  ==============================
   port          dir   width  meaning
   ============  ====  =====  ==============================
   apb_psel      in    1      select
   apb_penable   in    1      access phase
   apb_pwrite    in    1      1 for a write
   apb_paddr     in    12     byte address, word aligned
   apb_pwdata    in    32     write data
   apb_prdata    out   32     read data, valid with pready
   apb_pready    out   1      access completes
   apb_pslverr   out   1      access failed
   ============  ====  =====  ==============================

An access takes about 8 ``pclk`` cycles. An access to an address that no
register decodes completes with ``apb_pslverr`` = 1, reads 0 and changes
nothing.

2.5 Clocks, resets and test
---------------------------

.. table:: Clock, reset and test ports

   ==========  ====  =====  =====================================================
   port        dir   width  meaning
   ==========  ====  =====  =====================================================
   clk         in    1      core clock, 900 MHz
   rst_n       in    1      core reset, active low, at least 80 ns
   pclk        in    1      APB clock, 100 MHz, asynchronous to clk
   presetn     in    1      APB reset, active low, at least 80 ns
   scan_en     in    1      scan shift enable
   test_mode   in    1      bypasses the reset synchronizers
   scan_in     in    34     chain inputs: 0 to 31 tiles, 32 top clk, 33 pclk
   scan_out    out   34     chain outputs
   ==========  ====  =====  =====================================================

In functional use ``scan_en`` and ``test_mode`` are 0.

3 Registers
===========

Registers sit in the ``clk`` domain and are reset by ``rst_n``. Addresses are
byte offsets. Two revisions of the row exist. Revision 1 is release 1.1.
Revision 2 is release 1.2, made from release 1.1's routed row by ECO 1, which
changes only ``ID`` and the write of ``COLLISIONS``. The map below gives
revision 2, and section 3.1 gives both revisions of the two registers.

.. table:: Register map

   ========  ===============  ======  ===============  ==========================================
   offset    name             access  reset            fields
   ========  ===============  ======  ===============  ==========================================
   0x000     ID               RO      0x5842_0002      identification, revision 2
   0x004     PORT_ENABLE      RW      0x0000_FFFF      [15:0] input enable
   0x008     SELECT_WEIGHTS   RW      0x0000_0111      [1:0] w_d, [5:4] w_c, [9:8] w_r
   0x00C     FLOWLET_CTRL     RW      0x0004_0040      [15:0] gap in time units, [19:16] k,
                                                       time unit 2^k cycles
   0x010     ERROR            RW1C    0x0000_0000      [15:0] descriptor check failed, per input
   0x014     COLLISIONS       RW      0x0000_0000      [15:0] flowlet collisions, saturating;
                                                       a write subtracts its data [15:0]
   0x040+4g  GROUP_g, g 0-15  RW      g                [3:0] cand 0, [7:4] cand 1, [11:8] cand 2,
                                                       [15:12] cand 3, [17:16] count minus one
   ========  ===============  ======  ===============  ==========================================

Bits not listed read 0 and ignore writes. A write to ID is ignored without
error. A disabled input holds ``ing_desc_ready`` at 0; queued packets of it are
still scheduled. A write to ``GROUP_g`` clears the flowlet entries of group g
in every input. A written value is in use in every tile before the write's
access completes.

3.1 Revisions of ID and COLLISIONS
----------------------------------

``COLLISIONS`` counts flowlet collisions. A collision pulse on a tile's
``stat_collision`` is added to the count at the second rising edge of ``clk``
after the pulse, and the collisions of every tile in one cycle are added
together. The count saturates at 0xFFFF. The two revisions differ only in
what a write does, and in the value of ``ID``. The revisions are compared in
the table below, where C is the count before the edge at which the write is
performed, N the number of collisions added at that edge and W the write's
data bits 15:0.

.. table:: ID and COLLISIONS by revision

   ===========================  ======================================  ======================================
   item                         revision 1 (release 1.1)                revision 2 (release 1.2, ECO 1)
   ===========================  ======================================  ======================================
   ID                           0x5842_0001                             0x5842_0002
   COLLISIONS, no write         min(C + N, 0xFFFF)                      min(C + N, 0xFFFF)
   COLLISIONS, write of W       0; the N collisions of that edge are    min(max(C - W, 0) + N, 0xFFFF)
                                lost
   ===========================  ======================================  ======================================

In revision 2, software reads the count and writes the value read back, so
that the collisions counted between the read and the write stay in the count.
For example, a read of 5, three collisions, and a write of 5 leave 3. A write
of 0 changes nothing, and a write of 0xFFFF clears the count except for the
collisions of that edge. The subtraction is floored at 0 before N is added: a
count of 3, a write of 5 and two collisions at the edge of the write leave 2.
Once the count has saturated, collisions beyond 0xFFFF are lost, so a read of
0xFFFF and a write of 0xFFFF leave only the N collisions of the write's edge.
Bits 31:16 of the write are ignored.

4 Where requests meet
=====================

The outcome of each case in which two requests can meet on one address or
resource is given below.

.. table:: Ordering and collision rules

   ==============================================  ===============================================
   case                                            outcome
   ==============================================  ===============================================
   two writes to one SRAM word                     cannot happen: the descriptor write and the
                                                   link write of one input alternate, and a word
                                                   is written by a link write only while its
                                                   slot is queued or in the cycle of its grant,
                                                   before the ingress can reuse the slot
   SRAM read and link write of one word, same      the read returns the old word; the head takes
   cycle                                           the link from the write (bypass)
   enqueue and dequeue of one queue, same cycle    both take effect: the count is unchanged, the
                                                   new descriptor is linked behind the old tail,
                                                   and the head loads that link
   enqueue into a queue that a dequeue emptied     the enqueue sets the head directly and no link
   one or two cycles earlier                       load follows
   both grant arbiters of one output, same cycle   the iteration-2 arbiter (older slot) decides
                                                   first; the iteration-1 arbiter counts its
                                                   reservation
   iteration-1 match against an earlier final      the final match wins; the iteration-1 match is
   match on the same port or emptied queue         cancelled and its ports rejoin iteration 2
   two inputs' requests for one output             round-robin from the output's pointer; the
                                                   pointer moves only on iteration-1 grants that
                                                   become final, and on an iteration-2 final of
                                                   an output that made no iteration-1 grant in
                                                   that slot
   flowlet update and group clear on one entry,    the clear wins
   same cycle
   flowlet update and sweep on one entry, same     the update wins
   cycle
   APB write and a register's own update, same     ERROR: a set from a tile wins over the write's
   cycle                                           clear. COLLISIONS: the write subtracts its
                                                   data from the count, floored at 0, and the
                                                   collisions of that edge are still added
                                                   (revision 2); the write's clear wins and
                                                   they are lost (revision 1)
   APB access while the core is in reset           completes with ``apb_pslverr`` = 1, changes
                                                   nothing
   APB access in flight when ``rst_n`` asserts     completes with ``apb_pslverr`` = 1 once the
                                                   pclk side sees the reset, at most 5 ``pclk``
                                                   cycles after ``rst_n`` falls; an access that
                                                   completes earlier reports no error, and the
                                                   reset then returns a written register to its
                                                   default
   APB access while ``presetn`` is asserted        ``apb_pready`` stays 0; an access that the
                                                   master holds completes after the release
   APB access in flight when ``presetn``           performed exactly once and completes after
   asserts, held by the master                     the release, wherever in the access
                                                   ``presetn`` falls
   APB access in flight when ``presetn``           never completes; a write is performed once if
   asserts, dropped by the master                  the slave sent it before ``presetn`` fell,
                                                   else not at all; no later access takes its
                                                   response. The slave sends an access at the
                                                   end of its first access-phase cycle or,
                                                   where the acknowledge of an earlier dropped
                                                   access is then still to return, at the first
                                                   rising ``pclk`` edge after it returns, at the
                                                   latest the seventh after ``presetn``
                                                   releases (``clk`` at 900 MHz or 1.0 GHz); a
                                                   write dropped before it is sent is not
                                                   performed
   APB access to an offset with bits 1:0 set       completes with ``apb_pslverr`` = 1, reads 0
                                                   and changes nothing
   APB access in the first cycle after either      performed normally once the pclk-side copy of
   reset ends                                      the core reset has released; until then it
                                                   completes with ``apb_pslverr`` = 1. After an
                                                   access dropped across ``presetn`` it is sent
                                                   once that access's acknowledge has returned,
                                                   at the latest at the seventh rising ``pclk``
                                                   edge after the release
   descriptor in the first cycle after ``rst_n``   not taken: ``ing_desc_ready`` is still 0
   ends
   ==============================================  ===============================================

5 Tile ports
============

The tile's ports, used only inside the row, are below. Every tile copy is the
same except for the ``tile_id`` strap. Local input j of tile k is port 2k+j,
and local output j is output 2k+j. The tile is one hardened block of
99.144 x 99.090 um, placed eight times in the row. Its signal pins lie on its
north edge (914 pins, toward the ingress links, the SRAMs and the top's
registers) and its south edge (1,070 pins, toward the egress links and the
allocator buses), with the flit bits in bit-major columns (integration
notes, section 9).

.. table:: Tile ports

   ===================  ====  =====  ==============================================
   port                 dir   width  meaning
   ===================  ====  =====  ==============================================
   clk                  in    1      core clock
   rst_n                in    1      synchronized core reset, synchronous, low
   scan_en              in    1      scan shift enable
   test_mode            in    1      test mode
   scan_in              in    4      chain inputs
   scan_out             out   4      chain outputs
   tile_id              in    3      k, tied at the top
   ing_desc_valid       in    2      local inputs
   ing_desc_ready       out   2
   ing_desc_slot        in    14
   ing_desc_len         in    6
   ing_desc_group       in    10
   ing_desc_hash        in    32
   ing_grant_valid      out   2
   ing_grant_slot       out   14
   ing_flit_valid       in    16     all inputs
   ing_flit_data        in    512    bits [32k+31:32k] of each input, port p at
                                     [32p+31:32p]
   egr_data             out   512    the same bits of each output
   egr_valid            out   2      local outputs
   egr_sop              out   2
   egr_eop              out   2
   egr_credit           in    2
   sram_ren             out   2      read enable, local input j
   sram_raddr           out   14
   sram_rdata           in    70     bits 34:0 of the word, input j at [35j+34:35j]
   sram_wen             out   2      write enable
   sram_wlink           out   2      1: link write, mask 9:0; 0: descriptor
                                     write, mask 34:10
   sram_waddr           out   14
   sram_wdata           out   70     bits 34:0 of the word
   cfg_valid            in    1      register write broadcast
   cfg_addr             in    6      word offset (byte offset / 4)
   cfg_data             in    32
   stat_error           out   2      one-cycle pulse, descriptor check failed
   stat_collision       out   2      one-cycle pulse, flowlet collision
   cong_remote          in    64     remote level of each output
   cong_local           out   8      local level of the local outputs
   req_out              out   32     local input j, output o at [16j+o]
   req_in               in    32     local output j, input i at [16j+i]
   gnt1_out             out   10     local output j {valid, input[3:0]} at
                                     [5j+4:5j]
   gnt1_in              in    80     output o at [5o+4:5o]
   gnt2_out             out   10     as gnt1_out, iteration 2
   gnt2_in              in    80     as gnt1_in
   acc_out              out   10     local input j {valid, output[3:0]}
   acc_in               in    80     input i at [5i+4:5i]
   fin_out              out   20     local input j {valid, it1, last, len[2:0],
                                     output[3:0]} at [10j+9:10j]
   fin_in               in    160    input i at [10i+9:10i]
   deficit_out          out   4      credit level of local output j at [2j+1:2j]
   deficit_in           in    32     output o at [2o+1:2o]
   ===================  ====  =====  ==============================================

Every tile output is driven by a register. Every bus value is registered at
the end of one cycle, crosses the row in the next, and is used in that cycle
by the receiving tiles (section 4.6 of the specification). The top connects
``req_in`` of local output j of tile k, bit i, to bit 16(i mod 2)+2k+j of
``req_out`` of tile i/2, and concatenates the other buses in tile order.
