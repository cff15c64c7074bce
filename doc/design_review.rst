.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=========================
Lodgepole-XBAR plan review
=========================

1 Findings
==========

The plan was reviewed twice before design work by reviewers who had no part
in it and read only the requirements and the plan. Each finding below was
shown with a concrete failing case. The plan was then corrected, and each
finding is covered by the testbench run (``+test=NAME``), model or layout run
named in its last column.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - VOQ(3,5) holds only packet A, matched at the end of t+3. Descriptor B
       refills the queue in t+4 and becomes the head, then the head loads A's
       stale link at the end of t+5, so a stale slot is granted and B's slot
       leaks.
     - serious
     - The head loads the link only if A had a successor when matched or
       gained one since; the direct head set of an enqueue wins.
     - ``refill`` (refill in t+3 to t+6), pipeline model
   * - R2
     - VOQ(0,5) holds A (2 flits) then B (8 flits). The final match of the
       next slot is registered at the edge where B's length loads and carries
       2, so ports are held one slot, 2 credits are taken and ``egr_eop``
       follows flit 2.
     - serious
     - The final match takes the returning link length through a bypass.
     - ``lengths``, pipeline model
   * - R3
     - With one packet in each of four queues, a rule that barred requests
       from queues requested in the unresolved slot matched an input only
       every second slot (50%).
     - serious
     - A queue requests while it holds a packet that no final match has
       taken; iteration 2 cancels results on queues an earlier final
       emptied.
     - ``saturate`` (``port_gbps``), ``refill`` (one-deep match rate)
   * - R4
     - Output 6 has 8 free credits. Its iteration-2 arbiter grants a 2-flit
       packet and its iteration-1 arbiter an 8-flit packet on the same
       check, so 10 flits go out against 8 credits.
     - serious
     - Each unresolved grant reserves 8 flits; the iteration-2 arbiter
       decides first and the iteration-1 arbiter counts its grant.
     - ``lengths`` (small credits, overflow check), message model
   * - R5
     - Input 1's iteration-1 match is cancelled in a held slot after the
       pointer has passed it, so it gets about 13% of output 3 instead of
       50%.
     - serious
     - Pointers move only on iteration-1 accepts that survive to the final
       match.
     - ``fairness``
   * - R6
     - Flows of group 3 and group 20 share a hash, so the adaptive flow takes
       output 3 outside its group; colliding flows of one group overwrite
       each other; a rewritten list leaves a busy flow on an old output.
     - serious
     - Only adaptive groups use the table; a young entry with another tag is
       shared and counted; a list write clears the group's entries.
     - ``adaptive``
   * - R7
     - A write flips the pclk request toggle, then ``rst_n`` alone resets the
       clk half; after release the clk half performs the write that was
       reported failed. ``presetn`` alone gives a phantom access.
     - serious
     - Both bridge halves are reset by either reset, each synchronized into
       its own clock.
     - ``reset_core``, ``reset_apb``
   * - R8
     - ``presetn`` alone stopped credits and grants, so returned credits were
       lost and an output could stop.
     - serious
     - Core ports depend on ``rst_n`` only.
     - ``reset_apb``
   * - R9
     - Clock-gated queue and flowlet state kept its old values through
       ``rst_n`` because no write enabled the gate, so a stale slot was
       granted after release.
     - serious
     - Such gates are also enabled while the reset is asserted.
     - ``reset_core``, four-state reset simulation
   * - R10
     - The allocator launch budget (120 ps) was below the scan flop's own
       clock to Q with port buffer and OCV (about 150 ps), and the tile SDC
       counted the uncertainty twice.
     - serious
     - 150 ps launch; tile delays of 931 ps out and 661 ps in.
     - placed tile timing, worst allocator input and output paths
   * - R11
     - A 665 um bus took 320 to 420 ps against 300 with RVT repeaters on M4,
       and the budget had no OCV line: 1,125 ps against 1,111.
     - serious
     - Long allocator buses on M6 with LVT repeaters, 40 um south band, an
       OCV line, 420 ps capture budget.
     - top placement, flat timing of tile 0 to tile 7 paths
   * - R12
     - ``cong_out`` had 501 ps of output delay against the required 555 ps.
     - serious
     - 555 ps on every output.
     - sign-off ``sdc`` check at the top
   * - R13
     - The tile outline was sized at 54% before scan, clock tree and repair,
       giving about 59% at the end.
     - serious
     - Outline sized from the area after scan, tree and repair.
     - utilization check on the routed tile
   * - R14
     - The top estimate of 12,000 instances leaves out about 9,300 port
       buffers and 2,300 repeaters.
     - minor
     - The plan and README state about 17,000 placed against the estimate.
     - top placement count
   * - R15
     - 3-flit and 5-flit streams hold two and three slots and run at 173 and
       192 Gb/s.
     - minor
     - None: the two-cycle slot is required. The rate table is in the
       specification.
     - ``lengths`` (3-flit rate), reference model
   * - R16
     - The platform's model of ``fakeregfile_128x64`` is single-port and ORs
       writes.
     - minor
     - The project's own 1R1W model, from the Liberty and LEF.
     - every testbench run

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Input A streams 3-flit packets to P and input B to Q, and A holds one
       packet for Q. A is free only when Q is held and Q only when A is held,
       so iteration 1 keeps granting A on Q and cancelling it, and A's
       packet for Q never leaves.
     - serious
     - Starvation guard: a queue that has requested for 64 slots without a
       final match makes its input request only that queue until served.
     - ``fairness`` (bounded wait), reference model
   * - S2
     - Flows of groups 16 and 17 share low hash bits. Group 17's packet
       replaces group 16's young entry, and the next packet of the group-16
       flow moves to an idle output and overtakes the first.
     - serious
     - The table is indexed by the group number and low hash bits, so no
       entry serves two groups.
     - ``adaptive``
   * - S3
     - VOQ(3,5) holds one packet, matched finally in slot s-1. Output 5's
       iteration 2 of slot s grants input 3 from the kept request, input 3
       accepts, and the emptied queue is matched again: a stale slot and a
       count underflow.
     - serious
     - Both accept arbiters skip queues whose count, after every earlier
       final match, is zero.
     - ``refill``, pipeline model
   * - S4
     - ``rst_n`` alone clears 100 queued descriptors while the ingress still
       waits for their grants, so it loses those slots for good.
     - serious
     - The ingress block must be reset with the row and free all its slots;
       the specification and integration notes require it.
     - ``reset_core``, message model
   * - S5
     - ``presetn`` falls just before a clk edge. The bridge's request toggle
       and its clk-side copy clear one cycle apart, so the clk half sees a
       new request and repeats the last write, which clears a group's
       flowlet entries.
     - serious
     - The other domain's reset is synchronized on assertion as well as
       release, the toggle synchronizers are two flops longer than that
       path, and register writes are blocked while it is asserted.
     - ``reset_apb``, crossing check
