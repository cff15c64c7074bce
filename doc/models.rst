.. ===========================================================================
.. models.rst : protocol models and reference model of the row
.. ===========================================================================

================================
Lodgepole-XBAR protocol models
================================

1 Models
========

The queueing and allocation protocol of the row is checked by two Murphi
models and measured by one Python reference model. The pipeline model holds
one input's queues, SRAM and slot pipeline cycle by cycle. The message model
holds the descriptors, grants, flits, credits and resets that pass between
two ingress ports, the row and two egress partners. The reference model runs
the whole row at the slot level on the testbench's workloads and gives the
figures that the testbench's measurements are compared against.

``make model`` runs all three outside CI. Each Murphi run is translated by
rumur (Debian package ``rumur``, 2025.02.02), compiled with ``-O2 -mcx16``,
and run with 4 threads under a limit of 300 s and 8 GB. A clean run must
report no error, a planted fault must be caught by its own check, and a run
that times out or crashes fails. Counterexamples are written as cycle tables
by ``make model-cases`` into ``tests/cases/model_counterexamples.txt``, and
the reference model's figures by ``make model-rates`` into
``tests/cases/model_rates.txt``.

The runs below were measured on the project's 15-core machine with other
work running. The whole target took 12 min 38 s. A second run took
13 min 59 s under a heavier load, with its longest run at 212 s.

.. table:: Murphi runs

   =================  ===========================  ==========  =======  ======
   run                size                         states      time s   MB
   =================  ===========================  ==========  =======  ======
   pipeline           3 slots, 2/3/8 flits, 9 cr   3,955,916   168      314
   pipeline_4slot     4 slots, 2/8 flits, 9 cr     3,237,542   163      318
   pipeline_credit16  3 slots, 2/8 flits, 16 cr    4,813,594   189      376
   messages           2x2 ports, 2 slots, 10 cr    2,949,688   128      262
   messages_buf8      as above, 8 cr               1,196,628   51       110
   =================  ===========================  ==========  =======  ======

Every clean run includes rumur's liveness pass, which takes about two thirds
of its time.

2 Pipeline model
================

2.1 Contents
------------

``model/pipeline.m`` holds one input with two queues, queue q going to
output q, and follows the Lodgepole-XBAR specification, sections 4.5 to 4.7,
one Murphi rule per clock cycle. The state is listed below.

.. table:: Pipeline model state

   ======================  ==================================================
   part                    contents
   ======================  ==================================================
   queues                  head, head length, tail and count of each queue
   SRAM                    one word per slot with len, next slot and next len
   write port              descriptor write, then the masked link write into
                           the old tail in the next cycle
   read port               read of the head word in t+4, word back in t+5
   bypasses                link write to the word being read in t+4 or t+5
   slot pipeline           req, grant-1, acc, cancellation, grant-2, fin of
                           the young and old slot, fin awaiting broadcast
   holds                   slots for which the input and each output are held
   accept pointer          with its move waiting until accept-1 of slot s+3
   credits                 counter of output 0, its grant-2 and grant-1
                           reservations, the take at the fin broadcast
   ingress and reference   owner of each slot, its length, and a FIFO of slots
                           per queue to compare with the RTL-like structures
   ======================  ==================================================

The environment is free. A descriptor can arrive in any cycle, at least two
cycles after the previous one, with any free slot, queue and length. The
ingress can reuse a slot from the cycle after its grant, which is the
earliest the interface allows, and its descriptor write then lands at once.
Output 1 and every other input grant or decline at will within the
specification's rules. Another input's match on output 0 is tracked, because
it holds output 0 and takes its credits. The egress partner returns at most
one credit a cycle, at any time. Fields that carry no value are undefined,
so a read of a stale link field is itself an error.

2.2 Properties
--------------

The model checks the properties below in every reachable state.

* The slot of a final match is the head of its reference FIFO, and its
  length is the descriptor's.
* The returned word's len equals the length that the final match used.
* No count underflows, and each count equals its FIFO's length.
* Every queued slot is in exactly one FIFO, once, and the tail is the last.
* A link write never lands in a free slot, and no cycle holds two SRAM
  writes.
* No match is made on a held port.
* The credit counter of output 0 never goes below zero.
* From every state a path exists on which both queues drain (liveness).

2.3 Left out
------------

The model has no grant pointers, because the outputs choose freely, and it
has no starvation guard, which only removes requests that an output may
decline anyway. It holds no flits, no reset, no parity and no flowlet or
selector stage, and it takes the enqueue at the VOQ stage. Credits are
counted on output 0 only. Below 16 credits an output never carries two
unresolved grants, so the run with 16 credits is the one that exercises two
reservations. The liveness property asks that some path drains, not that
every fair path does.

2.4 Planted faults
------------------

Each fault below sits behind ``FAULT`` in the model and is found by the check
named. The cycle counts are those of the shortest counterexample, which
``make model-cases`` prints.

.. table:: Pipeline model faults

   =====  ================================================  ===========================  ======
   fault  rule broken                                       caught by                    cycles
   =====  ================================================  ===========================  ======
   1      accept-2 takes a queue whose count is zero        count underflow              8
          (review case S3)
   2      the final match takes the head length register    final length differs from    8
          during a head loop (review case R2)               the descriptor
   3      the head loop loads whenever the queue is not     read of a link field never   8
          empty and beats the direct head set (R1)          written for this use
   4      grant-1 leaves out grant-2's reservation (R4)     credit counter below zero    13
   5      no bypass of a link write in t+4                  granted slot not the head    8
   6      the enqueue stage takes descriptors in            two SRAM writes in a cycle   3
          back-to-back cycles
   =====  ================================================  ===========================  ======

Fault 1 is the case below, with cycles counted from reset and phase 0 on even
cycles. Queue 1 holds slot 1 alone. Output 1 grants it in iteration 2 of the
slot that starts in cycle 2, the final match in cycle 5 takes it and empties
the queue, and the kept request lets output 1 grant it again in cycle 6. The
accept-2 arbiter in cycle 7 then matches the empty queue. With the real rule
the arbiter skips it.

2.5 Result with the specification's rules
-----------------------------------------

No counterexample was found at any of the three sizes. The refill case of the
interface's collision table (enqueue and dequeue of one queue in the same
cycle) is reached and passes. In that case the link write into the dequeued
word lands in t+4, the cycle of that word's grant, so the collision table's
wording that a link write reaches a word only while its slot is queued is
slightly narrow. The write is harmless, because the ingress can reuse the
slot no earlier than t+5.

3 Message model
===============

3.1 Contents
------------

``model/messages.m`` holds two ingress ports with two slots each, the row and
two egress partners with a buffer of 10 (or 8) flits, and packets of 2 and 8
flits. Each message is one atomic step, and the steps interleave freely.

.. table:: Message model steps

   ==========  ==============================================================
   message     model
   ==========  ==============================================================
   descriptor  one valid/ready register per input, a free slot owned by the
               ingress until granted
   grant       reserves 8 flits of the output's counter; its resolution,
               oldest first, takes the head packet's F flits and returns the
               slot to the ingress, or releases the reservation
   flit        moves from the ingress to the egress buffer in the order of
               its input's and its output's final matches, with sop and eop
               from the row's own length
   credit      the partner announces its buffer after reset and returns one
               credit per flit drained
   reset       row, ingress and partner enter reset together and leave it in
               the order that ``RESET_ORDER`` allows
   ==========  ==============================================================

3.2 Properties
--------------

The model checks the properties below.

* A slot is free, queued in exactly one place in the row, or in flight.
* A grant names a queued slot, and no queue holds more than its ingress owns.
* Every flit arrives on its packet's output with the right sop and eop, and
  packets of one input and output arrive in descriptor order.
* The egress never receives more flits than it has announced, and the row's
  counter never exceeds the buffer.
* Credits are conserved: counter, flits taken and not yet sent, buffer
  occupancy and unannounced credits add up to the buffer.
* The counter covers every unresolved reservation.
* From every state a path exists on which every slot is free again
  (liveness).

3.3 Left out
------------

The model has no cycles and no slot pipeline, and its allocator is reduced to
grants and resolutions, so holds appear only as the order of the final
matches. It lets each unresolved grant become final, which is more than the
row allows. ``presetn`` touches none of this protocol and is not modelled. A
reset of all three parties returns to the start state, so only a reset of the
row alone has a rule of its own, for fault 2. The partner announces its
whole buffer in one step. A slot is reused only after its flits are sent,
while the interface allows reuse from the grant. Lengths of 2, 3 and 8 flits
took over 500 s and a buffer of 16 went past 300 s, so both are left out.

3.4 Planted faults and the reset order
--------------------------------------

Each case below is found by the check named.

.. table:: Message model faults

   =============  ================================================  ==============================  =====
   case           rule broken                                       caught by                       steps
   =============  ================================================  ==============================  =====
   fault 1        a grant leaves out the newest unresolved          credit counter below zero       12
                  reservation (R4)
   fault 2        ``rst_n`` resets the row alone (S4)               slot held in exactly one place  5
   fault 3        the ingress reuses a slot that is still queued    queue holds more than the       8
                                                                    ingress owns
   early credits  the partner pulses before the row leaves reset    credits conserved               3
   =============  ================================================  ==============================  =====

The early-credit case is a finding of the model with the first text of the
interface, which let the partner announce its buffer as soon as ``rst_n``
was released. The row's core reset leaves its synchronizer two cycles after
the pin, and ``egr_credit`` is ignored until then. A partner with a 9-flit
buffer that pulses from the first cycle after the release therefore leaves
the counter at 7, and its output never grants again, since an arbiter needs
8. The Lodgepole-XBAR interface, section 2.2, now holds the first pulse back
4 cycles after the release, and the model runs with that order by default.
The model checks only that the partner starts after the row. That the row
leaves reset within those 4 cycles is a matter for the RTL and the
testbench, for example with a 9-flit buffer whose first pulse comes exactly
4 cycles after the release, which must still carry an 8-flit packet.

3.5 Result with the specification's rules
-----------------------------------------

With the reset order of the interface, no counterexample was found at either
buffer size.

4 Reference model
=================

4.1 Contents
------------

``model/xbar_ref.py`` runs the 16 x 16 row cycle by cycle at the slot level.
Each input has 16 VOQs. The allocator follows the Lodgepole-XBAR
specification, section 4.6: two overlapped iterations, cancellation by holds
and by the ``last`` bit, grant-2 deciding first on credits, holds of
ceil(F/2) slots, grant and accept pointers that move only on surviving
iteration-1 accepts (and the grant pointer on an iteration-2 final when its
output made no iteration-1 grant), with the move first used in iteration 1
of slot s+3, and the starvation guard of 64 slots, whose count stands still
while the queue's output has fewer than 8 available credits. Flits follow the packet
timeline of section 4.8. The sources and egress partners copy the
testbench's. The timing values that the specification does not fix are
listed below.

.. table:: Reference model timing

   ==============================  =========  ===============================
   value                           setting    reason
   ==============================  =========  ===============================
   accept edge to enqueue edge     3 cycles   specification, section 4.5
   grant to first flit, ingress    4 cycles   interface
   grant to first flit, egress     6 cycles   interface
   egress flit to counted credit   2 cycles   partner drains in the arrival
                                              cycle, pulse sampled next cycle
   first credit after release      4 cycles   interface
   egress buffer                   64 flits   testbench (100 for streams,
                                              127 for the partner checks)
   slots per input                 128        interface
   source token bucket             4 flits    testbench
   ==============================  =========  ===============================

The model leaves out adaptive groups, flowlets, congestion, registers and
resets. Its queues are lists, so the SRAM and head loop are not in it. Its
random generator is not the testbench's, so single-seed figures differ by
about 1%.

4.2 Figures
-----------

The figures below are the model's with seed 1, in Gb/s on ``egr_data`` over
the testbench run's own window, and are what the testbench's ``FIGURE``
lines are compared against.

.. table:: Reference figures

   ========  ================  ======  =======  =======  ==================
   workload  testbench figure  figure  lowest   highest  note
   ========  ================  ======  =======  =======  ==================
   full      ``full_gbps``     198.4   190.0    205.4    mean of outputs
   saturate  ``port_gbps``     218.6   209.0    225.1    mean of outputs
   partial   ``partial_gbps``  230.4   230.4    230.4    lowest of four
   stream3   ``stream3_gbps``  172.8   172.8    172.8    one pair
   ========  ================  ======  =======  =======  ==================

With the guard counting only sent requests, as the specification now states,
seeds 1 to 4 give 198.4 to 198.7. With the guard's first rule the full
figure of seed 1 was 197.0, lowered by the collapse of section 4.5 from
cycle 2,939 on. The offered 200 Gb/s is not reached inside
the window because the queues are still filling after 300 cycles of warm-up.
After 3,000 cycles of warm-up the same run carries 200.1. Saturate rises in
the same way, to 224.0 (97.2% of the ports matched) after 2,000 cycles of
warm-up.

The line rates of the specification, section 1.1, are reproduced by one
stream per length, each on its own input and output.

.. table:: Stream rates as computed

   =====  =====  =================  =======  =====
   flits  slots  flit cycles used   model    table
   =====  =====  =================  =======  =====
   2      1      2 of 2             230.4    230.4
   3      2      3 of 4             172.8    172.8
   4      2      4 of 4             230.4    230.4
   5      3      5 of 6             192.0    192.0
   6      3      6 of 6             230.4    230.4
   7      4      7 of 8             201.5    201.6
   8      4      8 of 8             230.4    230.4
   =====  =====  =================  =======  =====

The 7-flit stream shows 201.5 because the 1,500-cycle window does not hold a
whole number of its 8-cycle periods.

4.3 Self-check
--------------

``make model-ref`` runs the checks below.

* Every stream rate is within 0.5% of the table.
* Saturate is above 200 Gb/s.
* The full workload carries at least 196 Gb/s with seeds 1 to 4, and no
  input runs out of slots.
* Each partial stream is at 99% of line rate or more.
* A queue starved by two 3-flit streams is served by the guard (133 cycles).
* With output 8's partner stopped, after its credits have fallen below 8,
  and inputs 0 to 7 each holding one packet for it, inputs 0 to 7 deliver
  at least 95% of the packets that inputs 8 to 15 deliver to the other
  outputs (every input offered two-flit packets for them at 0.45 a cycle,
  24 outstanding at most, over 2,000 cycles after 600). Seed 1 gives 6,137
  and 6,219.
* With output 8's partner draining one flit in ten cycles and every input
  holding one packet for it, the other outputs carry at least 95% of what
  they carry with output 8 unused. Seed 1 gives 12,334 and 12,361 packets.
* No input or output carries two flits in one cycle, and no output receives
  more flits than its credits.

The full-workload check fails with the specification's guard (section 4.5)
and is kept as a listed miss until the guard's rule is settled. With
``--guard-counts sent`` every check passes. ``make model-ref-plant`` runs the
same check with holds of floor(F/2) slots in place of ceil(F/2), a planted
bad input, and must fail. It does: input 9 sends two flits in cycle 22, on
the 3-flit stream. ``make model-ref-short`` runs it with a guard that counts
and turns urgent whatever the output's credits, and must fail. It does:
inputs 0 to 7 deliver no packet behind the stopped output (against 7,215 for
inputs 8 to 15), and with the slow partner the other outputs carry 11,074
packets against 12,361.

4.4 Comparison with the specification's figures
------------------------------------------------

The specification, section 4.6, quotes a slot-level model for its pointer
timing and guard threshold. This model, under saturate with seeds 1 to 3 and
the testbench's window, gives the fractions of ports matched per slot
below. The direction of each comparison is the same, and the levels differ.

.. table:: Matched ports under saturate

   ========================================  ==============  ==========
   case                                      specification   this model
   ========================================  ==============  ==========
   both pointers move in the same slot,      99%             95.1%
   no guard
   accept pointer one slot ahead, no guard   75%             86.9%
   guard at 64 slots                         96%             94.1%
   guard at 32 slots                         69%             63.1%
   ========================================  ==============  ==========

4.5 Finding: the starvation guard collapses an input
----------------------------------------------------

The specification defines a requesting queue as one that holds a packet, and
makes a queue urgent after it has requested for 64 slots in a row. Read that
way, a queue keeps counting while the guard masks its request. Under the
full workload (86.8% uniform load of 2-flit packets) ordinary waits reach 64
slots now and then. The input then requests one queue at a time, each needing
up to 16 of its output's free slots, while its other queues pass 64 as well.
Its service rate falls far below its arrivals, all 128 slots fill, and the
input stays in this state for good. The guard also serves the lowest-numbered
urgent queue first, so the input's high-numbered queues then wait up to
1,356 slots by cycle 3,300.

With seed 3 the case runs as follows. Input 6 has its first queue at 64
slots in cycle 599, four urgent queues in cycle 731, twelve in cycle 787,
and all 128 slots in use in cycle 883. Inputs 5 and 2 follow in cycles 901
and 2,287. Over 20,000 cycles every one of seeds 1 to 8 loses an input, the
latest in cycle 8,114. A testbench can replay it as the full run extended to
8,000 cycles, checking that no input's outstanding count reaches 128.

Two rules avoid it in the model, over seeds 1 to 8 and 20,000 cycles each.

.. table:: Guard rules at the full workload

   ==========================================  =========  ===============
   guard rule                                  collapses  longest wait
   ==========================================  =========  ===============
   counts while the queue holds a packet, 64   8 of 8     over 1,700
   counts only slots whose request was sent    0 of 8     93 slots
   (a masked slot restarts the count), 64
   counts while the queue holds a packet, 128  0 of 8     97 slots
   ==========================================  =========  ===============

Both rules still serve the starving queue of section 4.3. The specification
took the second rule (count only slots whose request was sent), and the
model's default follows it.

5 Findings
==========

The findings of the models with the specification's rules are listed below.
The planted faults of sections 2.4 and 3.4 are not findings.

.. table:: Findings

   ===  ================  ==============================================  ============================
   id   model             case                                            state
   ===  ================  ==============================================  ============================
   M1   messages          credits pulsed before the row leaves reset      the interface now holds the
                          are lost, and a small buffer stalls its output  first pulse back 4 cycles
   G1   reference         the starvation guard collapses an input under   the guard now counts only
                          the full workload                               slots whose request was sent
   P1   pipeline          a link write lands in the grant cycle of its    wording of the collision
                          word, after the slot is no longer queued        table, harmless
   G2   reference         a queue for an output without credits turns     the count stands still and
                          urgent and stops its input's other requests     the queue is not urgent while
                                                                          its output is short
   ===  ================  ==============================================  ============================

6 Decisions
===========

Where the specification was silent or open to two readings, the models
decided as below.

.. table:: Decisions of the models

   ==========================================  ==================================================
   point                                       decision
   ==========================================  ==================================================
   credits seen by the phase-0 arbiters        the broadcast fin's release and take count in the
                                               same cycle, which also covers the registered form
                                               in the pipeline model, since an output may decline
   req(s) from the count in t-1 or after it    either in the pipeline model, the count after the
                                               cycle's final match and enqueue in the reference
                                               model
   accept-2 pointer                            the input's accept pointer as it stands
   enqueue rate at the VOQ stage               at most one descriptor every two cycles, as the
                                               write port needs (fault 6 shows why)
   earliest slot reuse                         the cycle after the grant, with the descriptor
                                               written at once
   "requested for 64 slots"                    counts only slots whose request was sent, as the
                                               specification now states
   grant resolution order (message model)      oldest first; each grant may become final
   partner announcement (message model)        whole buffer in one step
   partner credit timing (reference model)     drain in the arrival cycle, one pulse a cycle,
                                               counted 2 cycles later
   ==========================================  ==================================================
