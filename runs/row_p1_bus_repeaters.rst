.. ===========================================================================
.. row_p1_bus_repeaters.rst : repeater chains on the row's long nets
.. ===========================================================================

=====================================
P1 to P3: repeaters on the long nets
=====================================

1 Cause
=======

P1 placed the row with the repairs alone: the placer's timing-driven
buffering, then ``repair_design -max_wire_length 120`` and ``repair_timing``.
Both strung short chains of BUFx2 and BUFx3 along the allocator buses, one
every 50 to 70 um, and the request from tile 0 to tile 7 took 722 ps of top
wire against about 625 ps left by the tiles' arcs:

::

    123.6  123.6 ^ g_tile[0].u_tile/req_out[15] (xbar_tile)
     57.2  180.8 ^ max_length25132/Y (BUFx2_ASAP7_75t_L)
     55.1  235.9 ^ rebuffer792/Y (BUFx3_ASAP7_75t_L)
     ...
      3.4  845.5 ^ g_tile[7].u_tile/req_in[16] (xbar_tile)
     -96.4   slack (VIOLATED)

The same buffering put 11,828 ``rebuffer`` cells into the row, most of them
on nets that met timing.

2 Fix
=====

P2 builds the chains itself after global placement (``place.tcl``). A
net whose pins span more than one stretch, with at most 20 loads, gets a
launch repeater beside its driver and one repeater every stretch each way;
each load hangs on the net of its own stretch. The repeaters are LVT, and
their nets are dont_touch, so that repair may size them but not rebuffer.
Global placement keeps every net that touches a port, a tile or an SRAM out
of its own buffering. P2 used BUFx8 every 150 um, with the repeaters fixed.
P3 let repair size them on the tile's final views, which brought most to
BUFx16f.

.. table:: Placed timing of the allocator paths between tile 0 and tile 7 (slack in ps)

   ==========================  =======  =======  =======
   figure                      P1       P2       P3
   ==========================  =======  =======  =======
   request                     -130.7   159.6    186.8
   grant                       -204.1   11.9     67.9
   accept                      -215.6   28.4     46.6
   instances, no taps          21,958   20,144   19,412
   repeaters                   n/a      4,088    4,088
   tile views                  early    early    final
   ==========================  =======  =======  =======

P1 and P2 ran on the early tile views from the placed tile, P3 on the
tile's final views of its first routed run. The flow-mode WNS of all three
is on test paths, which func mode holds constant, and on ``scan_out``
(section 3).

3 Not met
=========

In func mode the tiles' ``scan_out`` ports miss by up to 231 ps in P3 and
``scan_in`` by up to 150 ps, because the edge table puts the test ports on
the west edge while the sign-off configuration times them in func mode at
the link ports' budgets. Tile 7's chains run 800 um to the west edge.
Either the chains' pins stand beside their tiles or their func budget must
follow the west edge; neither is changed here.

Placement estimates use M4 and M5 wire values from F1 on. P1 to P3 used M6
and M5, which read about 70 ps better than sign-off's extraction on the
slowest grant path (``row_f1_first_route.rst``).
