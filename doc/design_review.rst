.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

==========================
Lodgepole-XBAR plan review
==========================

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
     - Long allocator buses with LVT repeaters, 40 um south band (42.120 um
       as built), an OCV line, 420 ps capture budget. The buses were planned
       on M6, and the router takes them on M4 and M6 (run F1).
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
     - Starvation guard: a queue whose request was sent at 64 loads without a
       final match, counting only loads at which its output had the credits
       to grant, makes its input request only that queue until served.
     - ``fairness`` (bounded wait, and traffic past a stalled and a slow
       output), reference model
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
       ``presetn`` leaves the toggles alone, so an access sent before it is
       performed once, and completes after the release if the master holds
       it. One that the master drops gets no completion, and the next
       access waits for its acknowledge.
     - ``reset_apb`` (writes held across ``presetn`` at 13 points of the
       access; reads, writes and unmapped accesses dropped at 7 points,
       each followed by an access set up 1 to 8 ``pclk`` cycles after the
       release), crossing check

2 Mutant survivors
==================

Sign-off's mutant check of the release run of commit 7d2ae57 left ten
mutants alive, five in the row's draw and five in the tile's. Each was
traced to the behaviour it changes. Six are now rejected by a check of the
testbench, shown failing on its mutant by ``make bench-bad``, which plants
the mutant in a copy of the RTL (``tests/cases/bench_bad_*.sed``). Two change
no value at any row port or in any SRAM enable and are argued below. Two
change only a tile clock gate's enable, which no port shows.

.. list-table:: Survivors of the sign-off run of commit 7d2ae57
   :header-rows: 1
   :widths: 10 30 30 30

   * - mutant
     - change
     - what it changes
     - covered by
   * - row 13
     - ``list_q[15]`` of group 12 inverted in tile 5's configuration shadow
     - Inputs 10 and 11 read candidate 3 of group 12 with bit 3 inverted.
       The register's hold path reads the same output, so the bit loads its
       inverse at every shadow clock edge and reads right after an even
       number of edges since the list was written. No run gave a group
       four candidates on those inputs.
     - ``adaptive``: with equal costs, hash[1:0] makes both inputs of every
       tile pick all four indices of every group, each round after an odd
       number of shadow edges (case ``list_bit``)
   * - row 11
     - ``sram_ren`` stuck at 1 at ``ren_in`` of SRAM 1
     - The macro's read enable is high in idle cycles. Its clock gate still
       follows the tile's ``sram_ren``, and the bench counted only clock
       edges with the enable low, so an enable high without an edge was
       never seen.
     - every run: each SRAM's enables are sampled every 16 cycles, and one
       seen high must be followed by a clock edge of its port; ``idle``
       allows no enable at all (case ``sram_ren``)
   * - row 112
     - the count of input 2's queue for output 1 never rises
     - That queue never turns urgent, so input 2 keeps requesting its other
       queues. No run made that queue urgent.
     - ``saturate``: 8-flit packets backlogged from every input to every
       output, which the allocator model follows, make the guard hold back
       other requests of many queues, this one among them (case
       ``guard_count``)
   * - row 26
     - ``sram_wen & sram_wlink`` stuck at 1 in the write bypass
     - The head loop takes the link from the write registers whenever
       ``sram_waddr`` equals ``sram_raddr``.
     - argued equivalent, below
   * - row 90
     - ``kept_valid`` loads in phase-1 cycles too
     - ``kept_valid`` holds a phase-1 value through the next phase-0 cycle.
     - argued equivalent, below
   * - row 7
     - input 5's flit clock gate in tile 7 enabled in every cycle
     - 32 flit registers load in cycles without ``ing_flit_valid``.
     - open, below
   * - tile 19
     - input 12's flit clock gate enabled by ``rst_n`` instead of its
       complement
     - As row 7 in every tile, and the registers miss their reset.
     - open, below
   * - tile 21
     - group clear of flowlet entry 6 inverted on local input 0
     - The entry is cleared in every cycle without a clear pulse while
       GROUP_6 is the last list written, so group 6 never hits on even
       inputs. No run checked a hit while its own group's write was the
       latest.
     - ``adaptive``: each group is written just before its descriptors, and
       a second descriptor of the same flow must hit (case
       ``group_clear``)
   * - tile 27
     - hash bit 3 of the head descriptor entry inverted on local input 0
     - The descriptor word in the SRAM carries the wrong hash. Nothing reads
       hash bits 7:2 back, so only the word shows it.
     - every run: each descriptor write must carry length, group, hash and
       parity of a descriptor taken with that slot (case ``desc_hash``)
   * - tile 92
     - the sweep left out of entry 11's clock gate on local input 1
     - The sweep's clear of that entry never lands, so an entry 2^15 units
       old stays valid and hits under a gap of 0xFFFF. The sweep run
       refreshed every entry but group 15's.
     - ``fairness``: tile k leaves groups k and k+8 unrefreshed on both its
       inputs, so every entry of every local input is swept in some tile
       (case ``sweep_gate``)
   * - tile 93
     - ``last_q`` of output 8 reset to 1
     - The gate of outputs 8 and 9 opens for one more cycle after each core
       reset, in which the output register loads 0 again.
     - open, below

Sign-off's mutant check was run again on commit afbdef3 in a clean copy of
the repository. It caught 27 of the 30 mutants of the whole draw (90%) and
19 of the 20 control mutants (95%). Rows 11 and 112 were caught. Rows 7, 26
and 90 survived as argued below, and row 13 survived because the first
version of the adaptive cases read the lists after an even number of shadow
edges. Commit 0d6eeb7 adds the odd edge, and the adaptive run then fails on
sign-off's own mutated netlist with mutant 13 on and passes with none. The
tile's draw was not run again.

The release runs of commits e3b88bb and 19c8df7 each
left the same five mutants alive. In the row's draw, 26 and 90 are the
mutants argued below, and 30 is the flit gate enable of input 5 in tile 7
(``~rst_n`` stuck at 1), which is row mutant 7 of the table. In the tile's
draw, 25 inverts ``~rst_n`` in input 12's flit gate enable, as tile
mutant 19 does, and 93 is tile mutant 93 of the table. Each release run
caught 93.3% of the row's mutants and 95% of its control mutants, and
96.7% and 95% of the tile's.

2.1 Equivalent mutants
----------------------

Row mutant 26 changes no value that is used. The link word is used only in
cycle t+5 of a grant of head H, read in t+4 (section 4.7 of the
specification), directly or through the bypass flag registered in t+4. A
false bypass needs ``sram_waddr`` equal to H while no link write is under
way, so the input's last write went to H. If that was a link write, the
write registers still hold exactly the link written, because they change
only with a new descriptor, which also moves ``sram_waddr``. If it was H's
own descriptor write, H was the last descriptor enqueued and had no
successor when it was matched, so no link is loaded. A slot is not reused
before its grant, so no descriptor write to H falls in t+4 or t+5.

Row mutant 90 changes no row port. ``kept_valid`` reaches the final match
only in phase-1 cycles, and the value that the mutant loads at the end of a
phase-1 cycle is replaced at the end of the next phase-0 cycle, before any
phase-1 use. In that phase-0 cycle it changes only the it1, last, length
and output bits of the tile's ``fin_out`` in a cycle whose valid bit is 0.
Every reader of ``fin_in`` (grant, accept, port holds, egress control and
crossbar slice) qualifies those bits by the valid bit or samples them in
phase-0 cycles only, when they carry the phase-1 final match.

The release run of commit 64f97d3 (release 1.5) left row mutants 26, 30
and 90 alive, and caught 93.3% of the row's draw and 95% of its control
mutants. Its mutant 30 is not that of the earlier releases: it inverts
bit 4 of the constant 0 that the core reset writes into the starvation
count of input 5's queue for output 7 (``voq_ctrl.sv``, the reset branch
of ``wait_slots``), so that count leaves reset at 16. It changes no port.
The count is read only through ``urgent``, which needs the queue to
request, and through the count gate's enable. At the first request load
after the reset, which comes one or two cycles after the release, the
queue cannot yet hold a descriptor (``ing_desc_ready`` is still 0, and an
enqueue takes five cycles more), so it sends no request and the load
writes the count back to 0. Until then the mutant only opens the count's
clock gate, whose registers load the values they already hold.

2.2 Gate enables the testbench cannot see
-----------------------------------------

Row mutant 7 and tile mutants 19 and 93 change only when a tile clock gate
is enabled. A crossbar select is set only in the cycles whose flit arrived
with ``ing_flit_valid``, and the output registers return to 0 in the cycle
after a select clears, so no port shows the extra loads. The specification
makes those enables a power requirement (section 2.3), but sign-off forbids
a testbench any reference into the design, hierarchical names and ``bind``
alike, so no run can count a tile gate's enables the way the SRAM models
count theirs. These three stay open. Mutant 19 would show in the idle power
figure as 16 inputs of 32 registers clocked in every cycle of every tile,
mutants 7 and 93 as 32 registers of one tile and one edge per reset, which
is below what the power figure resolves.

2.3 The flowlet prescaler's upper count
---------------------------------------

The release runs of commits acdaf78 and bfb38e5, on the second set of tile
clock gates, left row mutant 114 alive as well, and caught 90% of the row's
control mutants. It inverts bit 1 of ``prescale_high + 1`` in tile 0's
flowlet table (``flowlet_table.sv``, line 67), so the upper count steps 0,
3, 6, 5, 4, 7, 10, 9, 8, 11 and so on. Bit 0 still toggles at every step,
and after every fourth step the count equals the true count, so the time
base ticks at the true rate. Only the instants of its ticks move, by at
most four steps of the upper count (64 cycles). With the time unit of
16 cycles (``FLOWLET_CTRL`` k = 4, the reset value) the tick reads none of
the upper bits, and the mutant changes nothing. The bench's runs set k
to 0, 2 or 4 only, so no run can see it. With a longer unit, a gap
measured within 64 cycles of a tick boundary can be judged one unit apart,
and a case with k of 6 or more and such gaps would catch the mutant. The
bench is locked at release 1.2's, so no case was added. A further run of
the locked bench through sign-off's ``extra_bench`` cannot reach it
either: its plusargs are ``test``, ``seed``, ``credits``, ``period_ns``
and ``trace``, and every run sets k by its test's own register writes (0,
2 or 4). The mutant stays open with that reason.

