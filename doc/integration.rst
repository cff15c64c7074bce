.. ===========================================================================
.. integration.rst : notes for chip integration of the crossbar row
.. ===========================================================================

===============================
Lodgepole-XBAR integration notes
===============================

1 Block
=======

``xbar_row`` is one hardened block of about 770 x 170 um with eight
``xbar_tile`` partitions and 16 ``fakeregfile_128x64`` SRAMs inside. Four
copies make the 64-port switch. Each copy is placed with its ingress block
on the north edge, its column channels on the south edge, and the congestion
links of the other rows on the west (``cong_in``) and east (``cong_out``)
edges.

2 Neighbours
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
   ingress, reset                     reset together with the row on every
                                      ``rst_n``; it discards its queued and
                                      granted packets and frees every slot
   egress partner, credits            after reset it announces its buffer by
                                      ``egr_credit`` pulses, at most 127 flits,
                                      and returns one pulse per flit drained
   egress partner, reset              reset together with the row on every
                                      ``rst_n``
   other rows, congestion             ``cong_out`` of this row feeds one 4-bit
                                      field group of each other row's
                                      ``cong_in``; the wire may take up to
                                      84 ps
   =================================  =========================================

3 Clocks and resets
===================

``clk`` (900 MHz) and ``pclk`` (100 MHz) are asynchronous and need no phase
relation. Each reset must be held for at least 8 ``pclk`` cycles with both
clocks running. ``presetn`` alone leaves traffic untouched. ``rst_n`` alone
resets the core and its register contents, so the configuration must be
written again after it.

4 Timing at the boundary
========================

The port budgets below are those the row is signed off with, counted from the
mean clock arrival at the port registers.

.. table:: Port budgets (func mode, slow corner)

   =====================================  ==========  ===========
   ports                                  input (ps)  output (ps)
   =====================================  ==========  ===========
   ``ing_*``, ``egr_credit``              500         555
   ``egr_*`` outputs, ``cong_out``        n/a         555
   ``cong_in``                            610         n/a
   ``apb_*``                              4000        4000
   scan and test ports (shift, capture)   4000        4000
   =====================================  ==========  ===========
