.. ===========================================================================
.. row_f1_first_route.rst : first routed row and its sign-off runs
.. ===========================================================================

=========================================
D1 to F4: first routes and sign-off runs
=========================================

1 Bus layers
============

D1 kept the allocator nets on M6 and M7 with ``set_net_routing``, as the
plan has the buses on M6. Global routing passed, but the detailed router
left 245,319 markers, 176,343 of them shorts on M6 in the 3 um below the
tiles' south edges, and stopped:

::

    Violations left: 176343 Short on M6, 13652 Lef58EolKeepOut on M6,
    13548 Short on M7, 11058 Cut Spacing on V6, ...
    [WARNING DRT-9910] 245319 violations are left after 0 rounds; this layout
    does not close.

Each tile's south edge holds about 800 pins at 60 nm, alternately on M3 and
M5, and M7's 64 nm pitch cannot carry a drop to each. With M5 to M7 allowed
122,154 markers were left. Without a layer range the router put the buses
on M4 and M6 (18% and 24% of their tracks) and left 2,217 markers, so the
flow sets no layers on them.

2 SRAM pins
===========

F1 left 2,266 markers, all at the SRAMs' pin edges: 1,240 M4 spacing, 536
M4 shorts and 344 M4 end-of-line keep-outs against VDD and VSS. The kit's
``fakeregfile_128x64`` draws its M4 supply bars from 48 nm inside the macro
edge, 24 nm from its 24 nm signal pins, and a third of the pins lie in line
with a bar, so every wire end on them breaks the rules. F2 lays the row
out with a run-time copy of the LEF whose bars run from 0.120 to 8.240 um,
behind the M4 obstruction, written by ``scripts/row_sram_lef.py`` and named
in the sign-off configuration. The pins, obstructions and size are
unchanged. F2 routed with no marker.

3 Repair buffers and hold
=========================

F2's global-route repair added 5,151 buffers on nets into and over the
tiles, which the layout tool's repair sharpens against crosstalk; no
sign-off limit asks for that. F3 turned those cures off through a hook of
the tool layer. The routed allocator paths between tiles 0 and 7 then lost
about 120 ps and missed by up to 43 ps on the flow's own extraction, so the
cures stay and the hook is gone. F2's routed ingress ports missed hold by
3.3 ps at the fast corner, 8 ps worse than at global route, and F4 repairs
hold 10 ps past its check at global route.

.. table:: Routed runs

   ==========================  =========  =========  =========  =========
   figure                      F1         F2         F3         F4
   ==========================  =========  =========  =========  =========
   flow commit                 c78845b    212e518    897a168    0abbc11
   router markers              2,266      0          0          0
   instances, no taps          n/a        30,258     26,180     30,808
   hold buffers                7,510      5,923      7,380      6,473
   worst allocator path (ps)   n/a        75.8       -42.6      70.5
   final hold WNS, FF (ps)     n/a        -3.0       8.6        4.8
   ==========================  =========  =========  =========  =========

The allocator column is the worst of the request, grant, accept and final
paths between tiles 0 and 7, both ways, in func mode at the slow corner on
the flow's own extraction. F1's finish stage stopped at extraction on the
shorts.

4 Sign-off
==========

``signoff run signoff/xbar_row.toml`` ran whole on F1 and F2; the F1 run was
stopped after its routing check, once F2 routed clean. Timing is by the
tiles' Liberty views, not flat.

.. table:: Sign-off checks that failed

   ==========  ====================================================  ======  ======
   check       item                                                  F1      F2
   ==========  ====================================================  ======  ======
   slack       setup/func/SS, worst (ps)                             -278    -198
   slack       output_setup/func/SS, worst (ps)                      -285    -305
   slack       hold/func/FF, worst (ps)                              pass    -3.3
   structure   unread_input (``apb_pwdata[31:20]``)                  fail    pass
   design      macros (``xbar_tile`` missing from ``design.json``)   fail    fail
   crossings   unlisted/func, unlisted/capture                       fail    fail
   lvs         shorts                                                1       pass
   routing     rules and shorts                                      575     pass
   ==========  ====================================================  ======  ======

F2 passed electrical, clocks, constrained, sdc, exceptions, grid, ir (with
the bumps as sources), power, placement, macros, equiv and rtl. Its worst
setup ends are the tile chains' ``scan_in`` and ``scan_out`` ports (section 3
of ``row_p1_bus_repeaters.rst``); F1's worst was the core reset into tile 7,
which F2 chains like the buses.

5 Not checked
=============

F4 is the flow's present state; sign-off has not run on it. The drc check
of the F2 run is in the row's pending list with its count.
