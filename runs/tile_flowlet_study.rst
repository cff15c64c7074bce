.. ===========================================================================
.. tile_flowlet_study.rst : tile size at three flowlet table depths
.. ===========================================================================

===================================
F16 and F64: flowlet table depths
===================================

1 Runs
======

``FLOWLET_ENTRIES`` sets the flowlet table depth of each input, and the plan
chooses it to bring the tile nearest 25,000 placed instances. The RTL of
commit baf775c was synthesized and placed at 16, 32 and 64 entries with the
flow of commit e2b9ff2; 32 is the RTL's value and run R5. The depth was set
at synthesis (``make tile-place TILE_FLOWLET=16``), not in the RTL.

2 Results
=========

The counts at each depth are given below. Instances are those of the placed
tile without taps, with port buffers and repair.

.. table:: Tile size by flowlet depth

   ================  ===========  =========  ===========  ===========  ========  =====
   FLOWLET_ENTRIES   synthesized  registers  synth. area  placed       core      WNS
                     cells                   (um2)        instances    (um)      (ps)
   ================  ===========  =========  ===========  ===========  ========  =====
   16                27,680       5,315      3,964.2      31,454       96.9      -0.4
   32                29,205       6,185      4,307.9      33,217       101.4     4.1
   64                31,867       7,919      4,962.8      35,847       109.4     -2.5
   ================  ===========  =========  ===========  ===========  ========  =====

Going from 16 to 32 entries adds 1,525 synthesized cells (870 registers),
and from 32 to 64 adds 2,662 (1,734 registers). At 16 entries the tile is still 26% above the
planned 25,000 placed instances, so no depth reaches the plan's size; 16
comes nearest. All three met placed timing within 55 ps, and each passed
the floorplan check at about 50% utilization.

3 Not checked
=============

Throughput at each depth was not simulated. The plan states that it does
not depend on the depth.
