.. ===========================================================================
.. tile_r1_first_placement.rst : first tile placement on the project RTL
.. ===========================================================================

===============================
R1: first placement of the tile
===============================

1 Run
=====

R1 took the tile RTL of commit 175be76 through every stage of the flow of
commit 71493e6 (``make tile-place``), the first run on the project's own RTL
once it passed ``verilator --lint-only``. Synthesis gave 30,332 cells with
6,169 registers and 4,419.6 um2 at the slow corner.

2 Outline
=========

The floorplan sizes the core from the synthesized area. Each ``DFFHQNx1``
(1.08 um wide) becomes an ``SDFHx1`` (1.35 um), then 15% is added for the
clock tree and repair, and taps on top; the sum must stay within 54% of the
core. The derivation for R1 is shown below.

.. table:: Outline of R1

   =====================================  ============
   quantity                               value
   =====================================  ============
   cells after synthesis                  4,419.6 um2
   scan swap, 6,169 flops x 0.0729 um2    +449.7 um2
   clock tree and repair, 15%             +730.4 um2
   taps (estimate)                        +76 um2
   core at 54%                            10,512 um2
   core, square on the site and row grid  102.546 x 102.600 um
   =====================================  ============

The plan's 88 x 88 um rests on 25,000 instances of 0.168 um2. The RTL holds
about a fifth more cells and registers, so the outline is larger in
proportion. Placement filled 50.1% of the core with the port buffers and
repair, which leaves 4 points for the clock tree and hold buffers.

3 Pins and grid
===============

The 512 flit inputs stand on the north edge bit-major, 16 pins to a bit
column at a pitch of 0.06 um, alternating between M3 and M5 (the vertical
layers below M6, as a horizontal edge needs). Three columns fit between two
M5 strap pairs of the 3.408 um pitch. The outputs lie below them on the
south edge in the same order, and the 550 allocator pins and the egress
controls follow them east. The check found no pin under a strap.

4 Result
========

Placed timing at the slow corner missed by 10.9 ps (TNS -108.6 ps) on the
allocator, all of it within the 55 ps allowed at placement. The worst paths
are shown below.

.. table:: Worst paths of R1

   ======================  =======  ===========================================
   group                   slack    endpoint
   ======================  =======  ===========================================
   allocator input         -10.9    ``g_output[1].u_alloc_grant.gnt2_out[0]``
   allocator output        -5.8     ``fin_out[4]``
   ======================  =======  ===========================================

During the bring-up before R1, on the working copy of the RTL, the
equivalence check of the synthesized netlist failed on 816 points around
``u_xbar_slice.fin_valid``. ``xbar_slice.sv`` had been saved by its owner
5 s after synthesis read it, so the reference and the netlist came from two
versions of the file. Synthesis now hashes its sources before and after and
fails when they differ, and the runs take their RTL from a commit. With one
text both checks passed.

5 Not checked
=============

Hold, clock tree, routing, DRC and IR drop were not run. The sign-off
configuration of the tile had no design description yet, so sign-off's
early run was made later, in R5.
