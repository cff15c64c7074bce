#!/usr/bin/env python3
# ============================================================================
# xbar_ref.py : slot-level reference model of the crossbar row
# ============================================================================

import argparse
import collections
import random
import sys

PORTS = 16
PERIOD_NS = 1000.0 / 900.0
FLIT_BITS = 256
LINE_GBPS = FLIT_BITS / PERIOD_NS
SLOTS = 128
RESERVE = 8
GUARD_SLOTS = 64

# Cycles from the accepting edge to the edge that enqueues the descriptor
ENQUEUE_DELAY = 3

# Checks that fail with the specification's rules until it settles them
LISTED_MISSES = {
    ('full carries 200 Gb/s, seeds 1 to 4', 'held'):
        'G1: the starvation guard collapses an input',
}
# Grant to first flit at the ingress, and at the egress
GRANT_TO_INGRESS = 4
GRANT_TO_EGRESS = 6
# Flit on egr_data to the cycle in which its credit pulse is counted
CREDIT_DELAY = 2
# First credit pulse after the reset release
ANNOUNCE_FROM = 4


def gbps(flits, cycles):
    return flits * FLIT_BITS / (cycles * PERIOD_NS) if cycles else 0.0


def stream_gbps(flits):
    return LINE_GBPS * flits / (2 * ((flits + 1) // 2))


class ModelError(Exception):
    pass


# ============================================================================
# Ingress: one source per input, as the testbench drives it
# ============================================================================

class Source:
    def __init__(self, rate, dests, flits):
        self.rate = rate
        self.dests = dests
        self.flits = flits
        self.tokens = 0.0
        self.pending = collections.deque()
        self.presenting = None
        self.busy = 0
        self.last_accept = -10
        self.limit = SLOTS


# ============================================================================
# Row
# ============================================================================

class Row:
    def __init__(self, buffer=64, guard=GUARD_SLOTS, seed=1, plant=None,
                 guard_mode='sent', guard_short='hold'):
        self.random = random.Random(seed)
        self.plant = plant
        self.guard = guard
        self.guard_mode = guard_mode
        self.guard_short = guard_short
        self.cycle = 0

        self.sources = [None] * PORTS
        self.voq = [[collections.deque() for _ in range(PORTS)]
                    for _ in range(PORTS)]
        self.arrivals = collections.defaultdict(list)

        # allocation state, one slot of iteration 1 and one of iteration 2
        self.req = [[False] * PORTS for _ in range(PORTS)]
        self.req_kept = [[False] * PORTS for _ in range(PORTS)]
        self.grant1 = {}
        self.grant2 = {}
        self.accepted = {}
        self.surviving = {}
        self.final = {}
        self.hold_in = [-1] * PORTS
        self.hold_out = [-1] * PORTS
        self.grant_ptr = [0] * PORTS
        self.accept_ptr = [0] * PORTS
        self.pointer_moves = collections.defaultdict(list)
        self.it1_granted = collections.defaultdict(set)
        self.wait = [[0] * PORTS for _ in range(PORTS)]

        # credits
        self.counter = [0] * PORTS
        self.reserved = [collections.Counter() for _ in range(PORTS)]
        self.to_announce = [buffer] * PORTS
        self.announced = [0] * PORTS
        self.received = [0] * PORTS
        self.credit_in = collections.defaultdict(list)
        self.egress_at = collections.defaultdict(list)

        # partner drain: None drains each flit as it arrives, 0 never, and
        # n one flit in n cycles
        self.drain = [None] * PORTS
        self.stored = [0] * PORTS

        # flits and their measurement
        self.egress_busy = [set() for _ in range(PORTS)]
        self.ingress_busy = [set() for _ in range(PORTS)]
        self.egress_flits = collections.defaultdict(int)
        self.window_packets = collections.Counter()
        self.window = None
        self.finals = 0
        self.slots_seen = 0
        self.longest_wait = 0

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------
    def count(self, i, o):
        return len(self.voq[i][o])

    def held_slots(self, flits):
        if self.plant == 'hold':
            return max(1, flits // 2)
        return (flits + 1) // 2

    @staticmethod
    def round_robin(pointer, candidates):
        best = None
        for port in candidates:
            distance = (port - pointer) % PORTS
            if best is None or distance < best[0]:
                best = (distance, port)
        return None if best is None else best[1]

    def available(self, o):
        return self.counter[o] - RESERVE * sum(self.reserved[o].values())

    # ------------------------------------------------------------------------
    # Ingress and descriptor link
    # ------------------------------------------------------------------------
    def ingress_step(self, c):
        for i, src in enumerate(self.sources):
            if src is None:
                continue
            flits = src.flits
            make = True
            if src.rate < 1.0:
                src.tokens = min(4.0, src.tokens + src.rate)
                make = src.tokens >= flits
            if make and len(src.pending) < 2 and \
                    src.busy + len(src.pending) < src.limit:
                src.pending.append((flits, self.random.choice(src.dests)))
                if src.rate < 1.0:
                    src.tokens -= flits

            if src.presenting is None and src.pending and src.busy < SLOTS:
                src.presenting = src.pending.popleft()
                src.busy += 1
            ready = src.last_accept != c - 1
            if src.presenting is not None and ready:
                flits, o = src.presenting
                self.arrivals[c + ENQUEUE_DELAY].append((i, o, flits))
                src.presenting = None
                src.last_accept = c

    def enqueue(self, c):
        for i, o, flits in self.arrivals.pop(c, []):
            self.voq[i][o].append(flits)

    # ------------------------------------------------------------------------
    # Credits: announcement, return and counter
    # ------------------------------------------------------------------------
    def credit_step(self, c):
        for o in self.credit_in.pop(c, []):
            self.counter[o] += 1

        for o in self.egress_at.pop(c, []):
            self.received[o] += 1
            if self.received[o] > self.announced[o]:
                raise ModelError('output %d receives more flits than its '
                                 'credits' % o)
            if self.window and self.window[0] <= c < self.window[1]:
                self.egress_flits[o] += 1
            self.stored[o] += 1

        # partner drain
        for o in range(PORTS):
            every = self.drain[o]
            if every is None:
                self.to_announce[o] += self.stored[o]
                self.stored[o] = 0
            elif every > 0 and c % every == 0 and self.stored[o] > 0:
                self.to_announce[o] += 1
                self.stored[o] -= 1

        # one pulse a cycle
        if c < ANNOUNCE_FROM:
            return
        for o in range(PORTS):
            if self.to_announce[o] > 0:
                self.to_announce[o] -= 1
                self.announced[o] += 1
                self.credit_in[c + CREDIT_DELAY].append(o)

    def deliver(self, c, i, o, flits):
        start_in = c + GRANT_TO_INGRESS
        start_out = c + GRANT_TO_EGRESS
        for k in range(flits):
            if start_in + k in self.ingress_busy[i]:
                raise ModelError('input %d sends two flits in cycle %d'
                                 % (i, start_in + k))
            self.ingress_busy[i].add(start_in + k)
            x = start_out + k
            if x in self.egress_busy[o]:
                raise ModelError('output %d carries two flits in cycle %d'
                                 % (o, x))
            self.egress_busy[o].add(x)
            self.egress_at[x].append(o)

    # ------------------------------------------------------------------------
    # Phase 0: broadcast of fin(s-2), cancellation, grant-2(s-1), grant-1(s)
    # ------------------------------------------------------------------------
    def phase0(self, c, s):
        broadcast = self.final
        for i, (o, flits, it1, last) in broadcast.items():
            self.counter[o] -= flits
            if self.counter[o] < 0:
                raise ModelError('output %d credit counter below zero' % o)
            if self.sources[i] is not None:
                self.sources[i].busy -= 1
            if self.window and self.window[0] <= c < self.window[1]:
                self.window_packets[i, o] += 1
            self.deliver(c, i, o, flits)
            start = 2 * (s - 2)
            if it1 or s - 2 not in self.it1_granted[o]:
                self.pointer_moves[start + 6].append(
                    ('grant', o, (i + 1) % PORTS))
            if it1:
                self.pointer_moves[start + 7].append(
                    ('accept', i, (o + 1) % PORTS))
        for o in range(PORTS):
            self.reserved[o].pop(s - 2, None)
            self.it1_granted[o].discard(s - 2)

        # cancellation of acc(s-1)
        self.surviving = {}
        for i, o in self.accepted.items():
            if self.hold_in[i] >= s - 1 or self.hold_out[o] >= s - 1:
                continue
            fin = broadcast.get(i)
            if fin and fin[0] == o and fin[3]:
                continue
            self.surviving[i] = o
        taken_in = set(self.surviving)
        taken_out = set(self.surviving.values())

        # grant-2 of slot s-1 decides first
        self.grant2 = {}
        for o in range(PORTS):
            if self.hold_out[o] >= s - 1 or o in taken_out:
                continue
            if self.available(o) < RESERVE:
                continue
            candidates = [i for i in range(PORTS)
                          if self.req_kept[i][o] and self.hold_in[i] < s - 1
                          and i not in taken_in]
            i = self.round_robin(self.grant_ptr[o], candidates)
            if i is not None:
                self.grant2[o] = i
                self.reserved[o][s - 1] += 1

        # grant-1 of slot s counts grant-2's reservation
        self.grant1 = {}
        for o in range(PORTS):
            if self.hold_out[o] >= s:
                continue
            if self.available(o) < RESERVE:
                continue
            candidates = [i for i in range(PORTS)
                          if self.req[i][o] and self.hold_in[i] < s]
            i = self.round_robin(self.grant_ptr[o], candidates)
            if i is not None:
                self.grant1[o] = i
                self.reserved[o][s] += 1
                self.it1_granted[o].add(s)

    # ------------------------------------------------------------------------
    # Phase 1: accept-1(s), fin(s-1), request load for s+1
    # ------------------------------------------------------------------------
    def phase1(self, c, s):
        accepted = {}
        for i in range(PORTS):
            offers = [o for o, g in self.grant1.items()
                      if g == i and self.count(i, o) > 0]
            o = self.round_robin(self.accept_ptr[i], offers)
            if o is not None:
                accepted[i] = o

        final = {}
        for i in range(PORTS):
            if i in self.surviving:
                o, it1 = self.surviving[i], True
            else:
                offers = [o for o, g in self.grant2.items()
                          if g == i and self.count(i, o) > 0]
                o, it1 = self.round_robin(self.accept_ptr[i], offers), False
            if o is None:
                continue
            if self.count(i, o) == 0:
                raise ModelError('final match on empty queue (%d, %d)'
                                 % (i, o))
            last = self.count(i, o) == 1
            flits = self.voq[i][o].popleft()
            until = s - 1 + self.held_slots(flits) - 1
            self.hold_in[i] = until
            self.hold_out[o] = until
            self.wait[i][o] = 0
            final[i] = (o, flits, it1, last)
        self.finals += len(final)
        self.slots_seen += 1

        self.accepted = accepted
        self.final = final
        self.enqueue(c)

        # requests of slot s+1, with the starvation guard. A wait counts
        # only while the output is not short of credits (deficit level 3),
        # and a queue whose output is short is not urgent.
        self.req_kept = self.req
        self.req = []
        short = [self.guard_short == 'hold' and self.available(o) < RESERVE
                 for o in range(PORTS)]
        for i in range(PORTS):
            wanted = [self.count(i, o) > 0 for o in range(PORTS)]
            urgent = None
            for o in range(PORTS):
                if wanted[o] and (self.guard_mode == 'held'
                                  or self.req_kept[i][o]):
                    if not short[o]:
                        self.wait[i][o] += 1
                    self.longest_wait = max(self.longest_wait, self.wait[i][o])
                else:
                    self.wait[i][o] = 0
                if urgent is None and self.guard and not short[o] and \
                        self.wait[i][o] >= self.guard:
                    urgent = o
            if urgent is not None:
                wanted = [o == urgent for o in range(PORTS)]
            self.req.append(wanted)

    # ------------------------------------------------------------------------
    # Clock
    # ------------------------------------------------------------------------
    def step(self):
        c = self.cycle
        for kind, port, value in self.pointer_moves.pop(c, []):
            if kind == 'grant':
                self.grant_ptr[port] = value
            else:
                self.accept_ptr[port] = value
        self.credit_step(c)
        self.ingress_step(c)
        if c % 2 == 0:
            self.phase0(c, c // 2)
            self.enqueue(c)
        else:
            self.phase1(c, c // 2)
        self.cycle += 1

    def run(self, warm, window):
        for _ in range(warm):
            self.step()
        self.window = (self.cycle, self.cycle + window)
        finals_before, slots_before = self.finals, self.slots_seen
        for _ in range(window):
            self.step()
        # flits of matches made inside the window still land after it
        for _ in range(GRANT_TO_EGRESS + 16):
            self.step()
        matched = (self.finals - finals_before) / float(
            PORTS * max(1, self.slots_seen - slots_before))
        rates = [gbps(self.egress_flits[o], window) for o in range(PORTS)]
        return rates, matched


# ============================================================================
# Workloads of the specification's testbench runs
# ============================================================================

FULL_RATE = 200.0 * PERIOD_NS / FLIT_BITS
PARTIAL = ((1, 9), (6, 2), (11, 15), (12, 4))


def full(seed=1, plant=None, mode='sent', warm=300, window=3000):
    row = Row(seed=seed, plant=plant, guard_mode=mode)
    for i in range(PORTS):
        row.sources[i] = Source(FULL_RATE, list(range(PORTS)), 2)
    rates, matched = row.run(warm, window)
    exhausted = sum(1 for src in row.sources if src.busy >= SLOTS)
    return rates, matched, exhausted


def saturate(seed=1, plant=None, mode='sent'):
    row = Row(seed=seed, plant=plant, guard_mode=mode)
    for i in range(PORTS):
        row.sources[i] = Source(1.0, list(range(PORTS)), 2)
    rates, matched = row.run(400, 2000)
    return rates, matched, row.longest_wait


def partial(seed=1, plant=None, mode='sent'):
    row = Row(seed=seed, plant=plant, guard_mode=mode)
    for i, o in PARTIAL:
        row.sources[i] = Source(1.0, [o], 2)
    rates, _ = row.run(300, 2000)
    return rates


def streams(seed=1, plant=None, mode='sent'):
    row = Row(buffer=100, seed=seed, plant=plant, guard_mode=mode)
    for flits in range(2, 9):
        row.sources[8 + flits - 2] = Source(1.0, [flits - 2], flits)
    rates, _ = row.run(300, 1500)
    return {flits: rates[flits - 2] for flits in range(2, 9)}


# Input 0 streams 3-flit packets to output 5, inputs 1 and 2 stream them to
# outputs 6 and 7, and input 0 holds one packet for each of 6 and 7. Without
# the guard the packet for 7 never leaves.
def starving(seed=1, plant=None, mode='sent', guard=GUARD_SLOTS):
    row = Row(seed=seed, plant=plant, guard_mode=mode, guard=guard)
    row.sources[0] = Source(1.0, [5], 3)
    row.sources[1] = Source(1.0, [6], 3)
    row.sources[2] = Source(1.0, [7], 3)
    for c in range(4000):
        if c == 40:
            row.voq[0][6].append(3)
            row.voq[0][7].append(3)
        row.step()
        if c > 40 and row.count(0, 6) == 0 and row.count(0, 7) == 0:
            return c - 40
    return None


# Output 8's partner stops draining, and inputs 0 to 7 each hold one packet
# for it, or it drains one flit in ten cycles, and every input keeps one
# packet queued for it. Every input is offered two-flit packets for the
# other outputs at 0.45 a cycle, with at most 24 outstanding. Returns the
# packets delivered to the other outputs in the window by inputs 0 to 7 and
# by inputs 8 to 15.
def partner_stall(seed=1, plant=None, mode='sent', short='hold', drain=0,
                  holders=8):
    row = Row(buffer=127, seed=seed, plant=plant, guard_mode=mode,
              guard_short=short)
    stalled = 8
    others = [o for o in range(PORTS) if o != stalled]
    row.drain[stalled] = drain
    if drain == 0:
        for _ in range(15):
            row.voq[15][stalled].append(8)
        while row.counter[stalled] + row.to_announce[stalled] >= RESERVE \
                or row.count(15, stalled) > 0 or row.final:
            row.step()
            if row.cycle > 600:
                raise ModelError('output %d kept its credits' % stalled)
    for i in range(PORTS):
        row.sources[i] = Source(0.9, others, 2)
        row.sources[i].limit = 24
    for c in range(2600):
        for i in range(holders):
            if row.count(i, stalled) == 0 and (c == 0 or drain != 0):
                row.voq[i][stalled].append(1)
                row.sources[i].busy += 1
        if c == 600:
            row.window = (row.cycle, row.cycle + 2000)
        row.step()
    low = sum(row.window_packets[i, o] for i in range(8) for o in others)
    high = sum(row.window_packets[i, o] for i in range(8, PORTS)
               for o in others)
    return low, high


# ============================================================================
# Report and self-check
# ============================================================================

def mean(values):
    return sum(values) / len(values)


def report(seed, mode):
    full_rates, full_matched, _ = full(seed, mode=mode)
    sat_rates, sat_matched, sat_wait = saturate(seed, mode=mode)
    part_rates = partial(seed, mode=mode)
    stream_rates = streams(seed, mode=mode)
    used = [o for _, o in PARTIAL]

    lines = ['# generated by: python3 model/xbar_ref.py rates > '
             'tests/cases/model_rates.txt',
             '# Reference model of the row at %.0f MHz, %d-bit flits, '
             'seed %d, starvation' % (1000.0 / PERIOD_NS, FLIT_BITS, seed),
             '# guard counting the slots whose request was sent. Rates in Gb/s '
             'on egr_data',
             '# inside the testbench run\'s window.',
             '']

    lines.append('%-10s %8s %8s %8s %8s' % ('workload', 'figure', 'mean',
                                            'lowest', 'highest'))
    part_used = [part_rates[o] for o in used]
    for name, rates, figure in (
            ('full', full_rates, mean(full_rates)),
            ('saturate', sat_rates, mean(sat_rates)),
            ('partial', part_used, min(part_used)),
            ('stream3', [stream_rates[3]], stream_rates[3])):
        lines.append('%-10s %8.1f %8.1f %8.1f %8.1f' % (
            name, figure, mean(rates), min(rates), max(rates)))
    lines.append('')
    lines.append('matched ports per slot: full %.3f, saturate %.3f'
                 % (full_matched, sat_matched))
    lines.append('longest request wait under saturate: %d slots' % sat_wait)
    lines.append('')

    lines.append('%-6s %8s %8s %8s' % ('output', 'full', 'saturate',
                                       'partial'))
    for o in range(PORTS):
        lines.append('%-6d %8.1f %8.1f %8.1f' % (
            o, full_rates[o], sat_rates[o], part_rates[o]))
    lines.append('')

    lines.append('%-6s %6s %12s %8s %8s' % ('flits', 'slots', 'cycles used',
                                            'model', 'table'))
    for flits in range(2, 9):
        slots = (flits + 1) // 2
        lines.append('%-6d %6d %12s %8.1f %8.1f' % (
            flits, slots, '%d of %d' % (flits, 2 * slots),
            stream_rates[flits], stream_gbps(flits)))
    lines.append('')

    lines.append('full workload by seed and guard counting (exhausted: inputs '
                 'with all 128 slots in use)')
    lines.append('%-6s %-14s %8s %10s' % ('seed', 'guard counts', 'figure',
                                          'exhausted'))
    for counting in ('held', 'sent'):
        for other in range(1, 6):
            rates, _, exhausted = full(other, mode=counting)
            lines.append('%-6d %-14s %8.1f %10d' % (
                other, 'while held' if counting == 'held' else 'when sent',
                mean(rates), exhausted))
    return lines


# ============================================================================
# COLLISIONS register, revisions 1 and 2
# ============================================================================

COUNT_MAX = 0xFFFF
# Collisions at each edge of the testbench's streams: every input is taken
# every other cycle, half the inputs in each phase
STREAM_PER_EDGE = 8


def collisions_next(revision, count, added, write=False, data=0, plant=None):
    """Count after one edge that adds collisions, with or without a write"""
    if write and revision == 1:
        return 0
    if write:
        count -= data & 0xFFFF
        if plant != 'wrap':
            count = max(count, 0)
        count &= 0xFFFF
    return min(count + added, COUNT_MAX)


def collide(revision, count, collisions, plant=None):
    return collisions_next(revision, count, collisions, plant=plant)


def window_reads(revision, count, spread, data, plant=None, outside=True):
    """Reads after a stream whose edges add spread[i], for a write landing
    at each edge of the stream, and with outside also before its first edge
    and after its last. No write follows, so the edges after the write's
    add up with one saturation."""
    total = sum(spread)
    reads = set()
    if outside:
        written = collisions_next(revision, count, 0, True, data, plant)
        reads.add(collide(revision, written, total, plant))
        reads.add(collisions_next(revision, collide(revision, count, total,
                                                    plant),
                                  0, True, data, plant))
    value = count
    later = total
    for added in spread:
        later -= added
        written = collisions_next(revision, value, added, True, data, plant)
        reads.add(collide(revision, written, later, plant))
        value = collide(revision, value, added, plant)
    return reads


def even_spread(collisions):
    spread = [STREAM_PER_EDGE] * (collisions // STREAM_PER_EDGE)
    if collisions % STREAM_PER_EDGE:
        spread.append(collisions % STREAM_PER_EDGE)
    return spread


def random_spread(collisions, generator):
    spread = []
    while collisions:
        added = min(generator.randint(1, 16), collisions)
        spread.append(added)
        collisions -= added
    return spread


# The testbench's sequences: each step is a list of operations, then a read.
# ('collide', n) counts n collisions with no write, ('write', data) is a
# write with no collision near it, and ('window', n, data) a write landing
# somewhere in a stream of n collisions.
COLLISION_RUNS = (
    ('adaptive', 0, (
        ('read', [('collide', 2)]),
        ('write_back', [('collide', 2), ('write', 2)]),
        ('write_zero', [('write', 0)]),
        ('floor', [('write', 0xFFFF0003)]),
        ('count_up', [('collide', 1)]),
        ('old_entry', [('collide', 1)]),
    )),
    ('adaptive', 0, (
        ('groups_pass0', []),
        ('groups_pass1', []),
        ('groups_pass2', [('collide', 256)]),
        ('groups_pass3', [('collide', 240)]),
        ('groups_write_zero', [('write', 0)]),
        ('groups_write', [('write', 0x100)]),
    )),
    ('apb', 0, (
        ('probes', [('collide', 2)]),
        ('write_zero', [('write', 0)]),
        ('probe', [('collide', 1)]),
        ('high_bits', [('write', 0xFFFF0002)]),
        ('stream_read', [('collide', 4)]),
        ('stream_write_back', [('collide', 3), ('write', 5)]),
        ('stream_floor', [('write', 0x000F0005)]),
        ('stream_count_up', [('collide', 2)]),
        ('window1_read', [('collide', 298)]),
        ('window1', [('window', 2000, 300)]),
        ('window2', [('window', 2000, 1000)]),
        ('window3', [('window', 2000, 2500)]),
        ('saturated', [('collide', 0x10000 - 2500 + 400)]),
        ('write_at_max', [('write', 0x100)]),
        ('saturated_again', [('collide', 300)]),
        ('window_at_max', [('window', 2000, 0)]),
        ('clear_at_max', [('write', 0xFFFF)]),
        ('count_from_zero', [('collide', 7)]),
        ('cleared', [('write', 7)]),
    )),
)


def describe(operations):
    words = []
    for operation in operations:
        if operation[0] == 'collide':
            words.append('%d collision%s' % (operation[1],
                                             '' if operation[1] == 1 else 's'))
        elif operation[0] == 'write':
            words.append('write %08X' % operation[1])
        else:
            words.append('write %08X in %d collisions' % (operation[2],
                                                          operation[1]))
    return ', '.join(words) if words else 'none'


def show(values):
    low, high = min(values), max(values)
    return '%04X' % low if low == high else '%04X-%04X' % (low, high)


def collision_table(plant=None):
    """Reads of every step by revision. A window step must give one read in
    revision 2 whatever its landing edge and its spread of collisions over
    the stream's edges. Revision 1 is shown over the edges of the even
    spread, since the testbench makes sure the write lands inside the
    stream."""
    lines = ['%-9s %-18s %-40s %-5s %s' % ('run', 'step', 'stimulus',
                                           'rev2', 'rev1')]
    generator = random.Random(1)
    for run, start, steps in COLLISION_RUNS:
        counts = {1: {start}, 2: {start}}
        for step, operations in steps:
            for revision in (1, 2):
                values = set()
                for count in counts[revision]:
                    values |= run_operations(revision, count, operations,
                                             generator, plant)
                counts[revision] = values
            if len(counts[2]) != 1:
                raise ModelError('%s %s: revision 2 reads %s by the landing '
                                 'edge' % (run, step, show(counts[2])))
            lines.append('%-9s %-18s %-40s %-5s %s' % (
                run, step, describe(operations), show(counts[2]),
                show(counts[1])))
    return lines


def run_operations(revision, count, operations, generator, plant=None):
    values = {count}
    for operation in operations:
        following = set()
        for value in values:
            if operation[0] == 'collide':
                following.add(collide(revision, value, operation[1], plant))
            elif operation[0] == 'write':
                following.add(collisions_next(revision, value, 0, True,
                                              operation[1], plant))
            else:
                _, collisions, data = operation
                following |= window_reads(revision, value,
                                          even_spread(collisions), data, plant,
                                          outside=revision == 2)
                if revision == 2:
                    for _ in range(20):
                        spread = random_spread(collisions, generator)
                        following |= window_reads(revision, value, spread,
                                                  data, plant)
        values = following
    return values


def collision_rules(plant=None):
    """The examples of the interface's table of ID and COLLISIONS"""
    def next2(count, added, write=False, data=0):
        return collisions_next(2, count, added, write, data, plant)

    return (
        ('read 5, 3 more, write 5 leaves 3',
         next2(collide(2, 5, 3, plant), 0, True, 5) == 3),
        ('write 0 changes nothing', next2(1234, 0, True, 0) == 1234),
        ('write FFFF keeps the edge\'s',
         next2(40000, 6, True, 0xFFFF) == 6),
        ('3, write 5, 2 more leaves 2',
         next2(3, 2, True, 5) == 2),
        ('FFFF, write FFFF leaves the edge\'s',
         next2(COUNT_MAX, 9, True, 0xFFFF) == 9),
        ('saturated, more are lost', next2(COUNT_MAX, 16) == COUNT_MAX),
        ('write bits 31:16 ignored',
         next2(10, 0, True, 0xFFFF0004) == 6),
        ('revision 1 write clears',
         collisions_next(1, 500, 7, True, 3) == 0),
    )


def check(seed, plant, mode, short='hold'):
    results = []

    def expect(name, good, detail):
        results.append(good)
        miss = LISTED_MISSES.get((name, mode))
        if miss and not good:
            detail += '  [listed miss ' + miss + ']'
        print('%-44s %s  %s' % (name, 'PASS' if good else 'FAIL', detail))

    try:
        stream_rates = streams(seed, plant, mode)
        for flits in range(2, 9):
            want = stream_gbps(flits)
            got = stream_rates[flits]
            expect('stream of %d-flit packets' % flits,
                   abs(got - want) <= 0.005 * want,
                   '%.1f Gb/s, table %.1f' % (got, want))

        sat_rates, _, _ = saturate(seed, plant, mode)
        expect('saturate above 200 Gb/s', mean(sat_rates) > 200.0,
               '%.1f Gb/s' % mean(sat_rates))

        figures = []
        exhausted = 0
        for other in range(1, 5):
            rates, _, stuck = full(other, plant, mode)
            figures.append(mean(rates))
            exhausted += stuck
        expect('full carries 200 Gb/s, seeds 1 to 4',
               min(figures) >= 196.0 and exhausted == 0,
               '%s Gb/s, %d inputs out of slots'
               % (' '.join('%.1f' % f for f in figures), exhausted))

        part_rates = partial(seed, plant, mode)
        low = min(part_rates[o] for _, o in PARTIAL)
        expect('partial at line rate', low >= 0.99 * LINE_GBPS,
               'lowest %.1f Gb/s' % low)

        waited = starving(seed, plant, mode)
        expect('guard serves a starving queue', waited is not None,
               'served after %s cycles' % waited)

        low, high = partner_stall(seed, plant, mode, short)
        expect('stalled partner: other outputs keep their rate',
               low >= 0.95 * high,
               'inputs 0-7 %d, inputs 8-15 %d packets' % (low, high))
        slow = sum(partner_stall(seed, plant, mode, short, 10, PORTS))
        healthy = sum(partner_stall(seed, plant, mode, short, None, 0))
        expect('slow partner: other outputs keep their rate',
               slow >= 0.95 * healthy,
               '%d packets, %d with output 8 unused' % (slow, healthy))
    except ModelError as error:
        expect('row rules hold', False, str(error))

    for name, good in collision_rules(plant):
        expect('COLLISIONS ' + name, good, '')
    try:
        table = collision_table(plant)
        expect('COLLISIONS bench reads pinned', True,
               '%d reads' % (len(table) - 1))
    except ModelError as error:
        expect('COLLISIONS bench reads pinned', False, str(error))

    failed = results.count(False)
    print('%d passed, %d failed' % (len(results) - failed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=('rates', 'check', 'collisions'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--guard-counts', choices=('held', 'sent'),
                        default='sent',
                        help='guard counts slots in which the queue holds a '
                             'packet, or only those in which its request '
                             'was sent')
    parser.add_argument('--guard-short', choices=('hold', 'ignore'),
                        default='hold',
                        help='guard holds a queue\'s count while its output '
                             'is short of credits, or ignores the credits')
    parser.add_argument('--plant', choices=('hold', 'wrap'),
                        help='bad input: holds of floor(F/2) slots, or a '
                             'COLLISIONS write that wraps below 0')
    args = parser.parse_args()
    if args.command == 'rates':
        print('\n'.join(report(args.seed, args.guard_counts)))
        return 0
    if args.command == 'collisions':
        try:
            print('\n'.join(collision_table(args.plant)))
        except ModelError as error:
            print('COLLISIONS: %s' % error)
            return 1
        return 0
    return check(args.seed, args.plant, args.guard_counts, args.guard_short)


if __name__ == '__main__':
    sys.exit(main())
