# ============================================================================
# bench.patch : ECO 1 bench and reference model, COLLISIONS and ID
# ============================================================================
--- a/model/xbar_ref.py
+++ b/model/xbar_ref.py
@@ -495,6 +495,209 @@
     return lines
 
 
+# ============================================================================
+# COLLISIONS register, revisions 1 and 2
+# ============================================================================
+
+COUNT_MAX = 0xFFFF
+# Collisions at each edge of the testbench's streams: every input is taken
+# every other cycle, half the inputs in each phase
+STREAM_PER_EDGE = 8
+
+
+def collisions_next(revision, count, added, write=False, data=0, plant=None):
+    """Count after one edge that adds collisions, with or without a write"""
+    if write and revision == 1:
+        return 0
+    if write:
+        count -= data & 0xFFFF
+        if plant != 'wrap':
+            count = max(count, 0)
+        count &= 0xFFFF
+    return min(count + added, COUNT_MAX)
+
+
+def collide(revision, count, collisions, plant=None):
+    return collisions_next(revision, count, collisions, plant=plant)
+
+
+def window_reads(revision, count, spread, data, plant=None, outside=True):
+    """Reads after a stream whose edges add spread[i], for a write landing
+    at each edge of the stream, and with outside also before its first edge
+    and after its last. No write follows, so the edges after the write's
+    add up with one saturation."""
+    total = sum(spread)
+    reads = set()
+    if outside:
+        written = collisions_next(revision, count, 0, True, data, plant)
+        reads.add(collide(revision, written, total, plant))
+        reads.add(collisions_next(revision, collide(revision, count, total,
+                                                    plant),
+                                  0, True, data, plant))
+    value = count
+    later = total
+    for added in spread:
+        later -= added
+        written = collisions_next(revision, value, added, True, data, plant)
+        reads.add(collide(revision, written, later, plant))
+        value = collide(revision, value, added, plant)
+    return reads
+
+
+def even_spread(collisions):
+    spread = [STREAM_PER_EDGE] * (collisions // STREAM_PER_EDGE)
+    if collisions % STREAM_PER_EDGE:
+        spread.append(collisions % STREAM_PER_EDGE)
+    return spread
+
+
+def random_spread(collisions, generator):
+    spread = []
+    while collisions:
+        added = min(generator.randint(1, 16), collisions)
+        spread.append(added)
+        collisions -= added
+    return spread
+
+
+# The testbench's sequences: each step is a list of operations, then a read.
+# ('collide', n) counts n collisions with no write, ('write', data) is a
+# write with no collision near it, and ('window', n, data) a write landing
+# somewhere in a stream of n collisions.
+COLLISION_RUNS = (
+    ('adaptive', 0, (
+        ('read', [('collide', 2)]),
+        ('write_back', [('collide', 2), ('write', 2)]),
+        ('write_zero', [('write', 0)]),
+        ('floor', [('write', 0xFFFF0003)]),
+        ('count_up', [('collide', 1)]),
+        ('old_entry', [('collide', 1)]),
+    )),
+    ('adaptive', 0, (
+        ('groups_pass0', []),
+        ('groups_pass1', []),
+        ('groups_pass2', [('collide', 256)]),
+        ('groups_pass3', [('collide', 240)]),
+        ('groups_write_zero', [('write', 0)]),
+        ('groups_write', [('write', 0x100)]),
+    )),
+    ('apb', 0, (
+        ('probes', [('collide', 2)]),
+        ('write_zero', [('write', 0)]),
+        ('probe', [('collide', 1)]),
+        ('high_bits', [('write', 0xFFFF0002)]),
+        ('stream_read', [('collide', 4)]),
+        ('stream_write_back', [('collide', 3), ('write', 5)]),
+        ('stream_floor', [('write', 0x000F0005)]),
+        ('stream_count_up', [('collide', 2)]),
+        ('window1_read', [('collide', 298)]),
+        ('window1', [('window', 2000, 300)]),
+        ('window2', [('window', 2000, 1000)]),
+        ('window3', [('window', 2000, 2500)]),
+        ('saturated', [('collide', 0x10000 - 2500 + 400)]),
+        ('write_at_max', [('write', 0x100)]),
+        ('saturated_again', [('collide', 300)]),
+        ('window_at_max', [('window', 2000, 0)]),
+        ('clear_at_max', [('write', 0xFFFF)]),
+        ('count_from_zero', [('collide', 7)]),
+        ('cleared', [('write', 7)]),
+    )),
+)
+
+
+def describe(operations):
+    words = []
+    for operation in operations:
+        if operation[0] == 'collide':
+            words.append('%d collision%s' % (operation[1],
+                                             '' if operation[1] == 1 else 's'))
+        elif operation[0] == 'write':
+            words.append('write %08X' % operation[1])
+        else:
+            words.append('write %08X in %d collisions' % (operation[2],
+                                                          operation[1]))
+    return ', '.join(words) if words else 'none'
+
+
+def show(values):
+    low, high = min(values), max(values)
+    return '%04X' % low if low == high else '%04X-%04X' % (low, high)
+
+
+def collision_table(plant=None):
+    """Reads of every step by revision. A window step must give one read in
+    revision 2 whatever its landing edge and its spread of collisions over
+    the stream's edges. Revision 1 is shown over the edges of the even
+    spread, since the testbench makes sure the write lands inside the
+    stream."""
+    lines = ['%-9s %-18s %-40s %-5s %s' % ('run', 'step', 'stimulus',
+                                           'rev2', 'rev1')]
+    generator = random.Random(1)
+    for run, start, steps in COLLISION_RUNS:
+        counts = {1: {start}, 2: {start}}
+        for step, operations in steps:
+            for revision in (1, 2):
+                values = set()
+                for count in counts[revision]:
+                    values |= run_operations(revision, count, operations,
+                                             generator, plant)
+                counts[revision] = values
+            if len(counts[2]) != 1:
+                raise ModelError('%s %s: revision 2 reads %s by the landing '
+                                 'edge' % (run, step, show(counts[2])))
+            lines.append('%-9s %-18s %-40s %-5s %s' % (
+                run, step, describe(operations), show(counts[2]),
+                show(counts[1])))
+    return lines
+
+
+def run_operations(revision, count, operations, generator, plant=None):
+    values = {count}
+    for operation in operations:
+        following = set()
+        for value in values:
+            if operation[0] == 'collide':
+                following.add(collide(revision, value, operation[1], plant))
+            elif operation[0] == 'write':
+                following.add(collisions_next(revision, value, 0, True,
+                                              operation[1], plant))
+            else:
+                _, collisions, data = operation
+                following |= window_reads(revision, value,
+                                          even_spread(collisions), data, plant,
+                                          outside=revision == 2)
+                if revision == 2:
+                    for _ in range(20):
+                        spread = random_spread(collisions, generator)
+                        following |= window_reads(revision, value, spread,
+                                                  data, plant)
+        values = following
+    return values
+
+
+def collision_rules(plant=None):
+    """The examples of the interface's table of ID and COLLISIONS"""
+    def next2(count, added, write=False, data=0):
+        return collisions_next(2, count, added, write, data, plant)
+
+    return (
+        ('read 5, 3 more, write 5 leaves 3',
+         next2(collide(2, 5, 3, plant), 0, True, 5) == 3),
+        ('write 0 changes nothing', next2(1234, 0, True, 0) == 1234),
+        ('write FFFF keeps the edge\'s',
+         next2(40000, 6, True, 0xFFFF) == 6),
+        ('3, write 5, 2 more leaves 2',
+         next2(3, 2, True, 5) == 2),
+        ('FFFF, write FFFF leaves the edge\'s',
+         next2(COUNT_MAX, 9, True, 0xFFFF) == 9),
+        ('saturated, more are lost', next2(COUNT_MAX, 16) == COUNT_MAX),
+        ('write bits 31:16 ignored',
+         next2(10, 0, True, 0xFFFF0004) == 6),
+        ('revision 1 write clears',
+         collisions_next(1, 500, 7, True, 3) == 0),
+    )
+
+
 def check(seed, plant, mode):
     results = []
 
@@ -503,7 +706,7 @@
         miss = LISTED_MISSES.get((name, mode))
         if miss and not good:
             detail += '  [listed miss ' + miss + ']'
-        print('%-36s %s  %s' % (name, 'PASS' if good else 'FAIL', detail))
+        print('%-44s %s  %s' % (name, 'PASS' if good else 'FAIL', detail))
 
     try:
         stream_rates = streams(seed, plant, mode)
@@ -540,6 +743,15 @@
     except ModelError as error:
         expect('row rules hold', False, str(error))
 
+    for name, good in collision_rules(plant):
+        expect('COLLISIONS ' + name, good, '')
+    try:
+        table = collision_table(plant)
+        expect('COLLISIONS bench reads pinned', True,
+               '%d reads' % (len(table) - 1))
+    except ModelError as error:
+        expect('COLLISIONS bench reads pinned', False, str(error))
+
     failed = results.count(False)
     print('%d passed, %d failed' % (len(results) - failed, failed))
     return 1 if failed else 0
@@ -547,19 +759,27 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument('command', choices=('rates', 'check'))
+    parser.add_argument('command', choices=('rates', 'check', 'collisions'))
     parser.add_argument('--seed', type=int, default=1)
     parser.add_argument('--guard-counts', choices=('held', 'sent'),
                         default='sent',
                         help='guard counts slots in which the queue holds a '
                              'packet, or only those in which its request '
                              'was sent')
-    parser.add_argument('--plant', choices=('hold',),
-                        help='bad input: holds of floor(F/2) slots')
+    parser.add_argument('--plant', choices=('hold', 'wrap'),
+                        help='bad input: holds of floor(F/2) slots, or a '
+                             'COLLISIONS write that wraps below 0')
     args = parser.parse_args()
     if args.command == 'rates':
         print('\n'.join(report(args.seed, args.guard_counts)))
         return 0
+    if args.command == 'collisions':
+        try:
+            print('\n'.join(collision_table(args.plant)))
+        except ModelError as error:
+            print('COLLISIONS: %s' % error)
+            return 1
+        return 0
     return check(args.seed, args.plant, args.guard_counts)
 
 
--- a/tb/xbar_row_runs.svh
+++ b/tb/xbar_row_runs.svh
@@ -101,6 +101,12 @@
     wait_cycles(12);
 endtask
 
+// A COLLISIONS read, logged with its step for the table of reads
+task automatic collisions_check(string step);
+    reg_check(R_COLLISIONS);
+    $display("collisions %s %s %04h", test_name, step, reg_expect[R_COLLISIONS][15:0]);
+endtask
+
 function automatic int probe_async(int port, int group, int hash, int expected);
     int tag;
     tag = new_tag();
@@ -242,6 +248,7 @@
     int          chosen;
     int          tag;
     logic [31:0] list0;
+    logic [31:0] read_back;
     all_buffers(40, 1, 100);
     egress.buffer[8]  = 11;
     egress.buffer[9]  = 19;
@@ -369,17 +376,24 @@
     // Each input keeps its own table
     probe(1, 16, 16'hA101, 7);
 
-    // COLLISIONS counts, and any write clears it
+    // COLLISIONS counts, and a write subtracts its data. Writing back the
+    // value read keeps the collisions counted since the read.
     reg_expect[R_COLLISIONS] = 32'(expected_collisions);
-    reg_check(R_COLLISIONS);
-    reg_write(R_COLLISIONS, 32'hFFFF_FFFF);
-    reg_check(R_COLLISIONS);
+    collisions_check("read");
+    read_back = reg_expect[R_COLLISIONS];
     probe(0, 16, 16'hB201, 5);
-    reg_expect[R_COLLISIONS] = 32'd1;
-    reg_check(R_COLLISIONS);
+    probe(0, 16, 16'hB201, 5);
+    reg_expect[R_COLLISIONS] += 2;
+    reg_write(R_COLLISIONS, read_back);
+    collisions_check("write_back");
     reg_write(R_COLLISIONS, 32'h0);
-    reg_check(R_COLLISIONS);
-    expected_collisions = 0;
+    collisions_check("write_zero");
+    reg_write(R_COLLISIONS, 32'hFFFF_0003);
+    collisions_check("floor");
+    probe(0, 16, 16'hB201, 5);
+    reg_expect[R_COLLISIONS] += 1;
+    collisions_check("count_up");
+    expected_collisions = reg_expect[R_COLLISIONS];
 
     // A write of the same list clears group 16 in every input, not group 17
     favor(0, 2);
@@ -402,7 +416,7 @@
     probe(0, 16, 16'hB201, 5);
     expected_collisions++;
     reg_expect[R_COLLISIONS] = 32'(expected_collisions);
-    reg_check(R_COLLISIONS);
+    collisions_check("old_entry");
 
     // ------------------------------------------------------------------------
     // Loaded flowlets and list rewrites in mid-traffic
@@ -688,9 +702,13 @@
     for (int g = 0; g < GROUPS; g++) begin
         group_write(g, 2 + g % 3, (5*g + 1) % 16, (5*g + 4) % 16, (5*g + 7) % 16, (5*g + 10) % 16);
     end
-    reg_write(R_COLLISIONS, 32'h0);
-    set_clk_period(period_ns);
+    // The loaded traffic left a count unknown to the bench, and writing
+    // back the value read clears it
+    reg_check(R_COLLISIONS);
     collisions_known = 1;
+    reg_write(R_COLLISIONS, reg_expect[R_COLLISIONS]);
+    reg_check(R_COLLISIONS);
+    set_clk_period(period_ns);
     for (int pass = 0; pass < 4; pass++) begin
         for (int out = 0; out < PORTS; out++) begin
             remote_level[out] = (pass == 0) ? out : 15 - out;
@@ -724,9 +742,12 @@
         end
         drain(1000);
         reg_expect[R_COLLISIONS] = (pass < 2) ? 32'd0 : (pass == 2) ? 32'd256 : 32'd496;
-        reg_check(R_COLLISIONS);
+        collisions_check($sformatf("groups_pass%0d", pass));
     end
     reg_write(R_COLLISIONS, 32'h0);
+    collisions_check("groups_write_zero");
+    reg_write(R_COLLISIONS, 32'h0000_0100);
+    collisions_check("groups_write");
 endtask
 
 // ============================================================================
@@ -1577,21 +1598,180 @@
     probe(3, 16, 16'h2200, -1);
     probe(3, 16, 16'h2200, -1);
     reg_expect[R_COLLISIONS] = 32'd2;
-    reg_check(R_COLLISIONS);
+    collisions_check("probes");
     reg_write(R_COLLISIONS, 32'h0);
-    reg_check(R_COLLISIONS);
+    collisions_check("write_zero");
     probe(3, 16, 16'h3300, -1);
-    reg_expect[R_COLLISIONS] = 32'd1;
-    reg_check(R_COLLISIONS);
-    reg_write(R_COLLISIONS, 32'h1234_5678);
-    reg_check(R_COLLISIONS);
+    reg_expect[R_COLLISIONS] += 1;
+    collisions_check("probe");
+    reg_write(R_COLLISIONS, 32'hFFFF_0002);
+    collisions_check("high_bits");
     drain(500);
     board.flow_gap_cycles = 0;
 
     set_clk_period(period_ns);
+    collision_streams();
     finish_checks(1);
 endtask
 
+// ----------------------------------------------------------------------------
+// COLLISIONS under streams of collisions
+// ----------------------------------------------------------------------------
+// Input p sends to group p/4, whose list is outputs 4(p/4) to 4(p/4)+3, and
+// with all weights 0 its first descriptor picks index p mod 4, output p.
+// Every later descriptor of the input carries another tag and hits that
+// young entry, so it counts exactly one collision. Every checked read is
+// printed on a 'collisions' line, and these lines must equal the revision 2
+// column of the reference model's table of COLLISIONS reads.
+localparam logic [15:0] TAG_FIRST   = 16'h5A00;
+localparam logic [15:0] TAG_COLLIDE = 16'hC300;
+
+task automatic collision_streams();
+    logic [31:0] read_back;
+    set_weights(0, 0, 0);
+    set_flowlet(4, 16'hFFFF);
+    for (int q = 0; q < 4; q++) begin
+        group_write(q, 4, 4*q, 4*q + 1, 4*q + 2, 4*q + 3);
+    end
+    for (int port = 0; port < PORTS; port++) begin
+        ingress.push(port, 16 + port / 4, 1, TAG_FIRST | 16'(port % 4), port, cycle_now, 0);
+    end
+    drain(500);
+
+    // Read, collisions, write of the value read
+    collide(4, 0);
+    collisions_check("stream_read");
+    read_back = reg_expect[R_COLLISIONS];
+    collide(3, 0);
+    reg_write(R_COLLISIONS, read_back);
+    collisions_check("stream_write_back");
+
+    // Floor at 0, bits 19:16 set, and counting up again
+    reg_write(R_COLLISIONS, 32'h000F_0005);
+    collisions_check("stream_floor");
+    collide(2, 0);
+    collisions_check("stream_count_up");
+
+    // Writes that land while collisions are counted
+    collide(298, 0);
+    collisions_check("window1_read");
+    collisions_window("window1", 2000, reg_expect[R_COLLISIONS]);
+    collisions_window("window2", 2000, 32'd1000);
+    collisions_window("window3", 2000, 32'd2500);
+
+    // Saturation, a write at 0xFFFF, and a write while saturated and counting.
+    // The inputs take at most eight descriptors a cycle together, so the
+    // stream to 0xFFFF lasts about 7,900 cycles, some 4 s of this run.
+    collide(32'h1_0000 - int'(reg_expect[R_COLLISIONS]) + 400, 0);
+    collisions_check("saturated");
+    reg_write(R_COLLISIONS, 32'h0000_0100);
+    collisions_check("write_at_max");
+    collide(300, 0);
+    collisions_check("saturated_again");
+    collisions_window("window_at_max", 2000, 32'h0);
+    reg_write(R_COLLISIONS, 32'h0000_FFFF);
+    collisions_check("clear_at_max");
+    collide(7, 0);
+    collisions_check("count_from_zero");
+    reg_write(R_COLLISIONS, reg_expect[R_COLLISIONS]);
+    collisions_check("cleared");
+endtask
+
+// Colliding descriptors spread over the inputs, odd inputs one cycle behind,
+// so that some input is taken in every cycle. Tagged descriptors are left
+// running for a window, the others are drained and counted.
+task automatic collide(int count, bit running);
+    int sent;
+    for (int port = 0; port < PORTS; port++) begin
+        sent = count / PORTS + ((port < count % PORTS) ? 1 : 0);
+        for (int index = 0; index < sent; index++) begin
+            ingress.push(port, 16 + port / 4, 1, TAG_COLLIDE | 16'(port % 4), port, cycle_now + 2 + port % 2,
+                         running ? new_tag() : 0);
+        end
+    end
+    if (!running) begin
+        drain(count / 4 + 500);
+        reg_expect[R_COLLISIONS] = 32'(collisions_next(int'(reg_expect[R_COLLISIONS]), count, 0, 32'h0));
+    end
+endtask
+
+// A write of data while count collisions are counted. The edge at which the
+// write lands in clk is not known, so the stream runs well before the APB
+// write starts and well after it completes, and the step checks that a
+// descriptor was taken in every cycle from LEAD_MARGIN before the start to
+// LEAD_MARGIN after the completion. This assumes that a collision is counted
+// less than LEAD_MARGIN cycles after its descriptor is taken.
+//
+// The read that follows is pinned only if the write gives the same count at
+// whatever edge it lands: a write before the first collision and one after
+// the last must agree, which holds when the count before the stream is at
+// least the data and the count stays below 0xFFFF, or when the count is
+// saturated and stays so. The read then shows that the write subtracted its
+// data and that the collisions of its own edge were kept, the latter only
+// in a cycle with a collision. It cannot show at which edge the write
+// landed, nor how many collisions that edge carried.
+localparam int LEAD_MARGIN = 24;
+
+task automatic collisions_window(string step, int count, logic [31:0] data);
+    int     first_tag;
+    int     start_count;
+    int     early;
+    int     late;
+    longint started;
+    longint completed;
+    longint taken;
+    longint first_taken;
+    longint last_taken;
+    int     quiet;
+    bit     busy [longint];
+    bit     error;
+
+    start_count = int'(reg_expect[R_COLLISIONS]);
+    early  = collisions_next(start_count, count, 1, data);
+    late   = collisions_next(collisions_next(start_count, count, 0, 32'h0), 0, 1, data);
+    if (early != late) begin
+        bench_error($sformatf("COLLISIONS %s: a write of %h gives %h or %h by its landing edge", step, data, early, late));
+    end
+
+    first_tag = next_tag + 1;
+    collide(count, 1);
+    wait_cycles(2 * LEAD_MARGIN);
+    started = cycle_now;
+    apb_write(reg_addr(R_COLLISIONS), data, error);
+    completed = cycle_now;
+    if (error) begin
+        bench_error($sformatf("APB write of %h to COLLISIONS failed", data));
+    end
+    drain(count / 4 + 500);
+    reg_expect[R_COLLISIONS] = 32'(early);
+
+    first_taken = -1;
+    last_taken  = -1;
+    for (int tag = first_tag; tag <= next_tag; tag++) begin
+        taken = ingress.accept_cycle_of_tag[tag];
+        busy[taken] = 1;
+        if (first_taken < 0 || taken < first_taken) begin
+            first_taken = taken;
+        end
+        if (taken > last_taken) begin
+            last_taken = taken;
+        end
+    end
+    quiet = 0;
+    for (longint cycle = started - LEAD_MARGIN; cycle <= completed + LEAD_MARGIN; cycle++) begin
+        if (!busy.exists(cycle)) begin
+            quiet++;
+        end
+    end
+    $display("note: COLLISIONS %s: descriptors taken in cycles %0d to %0d, write from %0d to %0d, %0d cycles without one",
+             step, first_taken, last_taken, started, completed, quiet);
+    if (first_taken > started - LEAD_MARGIN || last_taken < completed + LEAD_MARGIN) begin
+        bench_error($sformatf("COLLISIONS %s: the stream of cycles %0d to %0d does not cover the write of cycles %0d to %0d",
+                              step, first_taken, last_taken, started, completed));
+    end
+    collisions_check(step);
+endtask
+
 // ============================================================================
 // resets: both resets together, and each reset in each edge of a transfer
 // ============================================================================
--- a/tb/xbar_row_tb.sv
+++ b/tb/xbar_row_tb.sv
@@ -414,7 +414,7 @@
 
     function automatic logic [31:0] reg_default(int index);
         case (index)
-            R_ID:         return 32'h5842_0001;
+            R_ID:         return 32'h5842_0002;
             R_PORT_EN:    return 32'h0000_FFFF;
             R_WEIGHTS:    return 32'h0000_0111;
             R_FLOWLET:    return 32'h0004_0040;
@@ -455,12 +455,25 @@
         collisions_known = 1;
     endfunction
 
-    // Value a register holds after a write of data
+    // COLLISIONS at an edge that adds the added collisions, with or without
+    // a write of data
+    function automatic int collisions_next(int count, int added, bit write, logic [31:0] data);
+        int next;
+        next = count;
+        if (write) begin
+            next = (count > int'(data[15:0])) ? count - int'(data[15:0]) : 0;
+        end
+        next += added;
+        return (next > 16'hFFFF) ? 16'hFFFF : next;
+    endfunction
+
+    // Value a register holds after a write of data, with no collision at
+    // the edge of the write
     function automatic logic [31:0] reg_after_write(int index, logic [31:0] data);
         case (index)
             R_ID:         return reg_expect[index];
             R_ERROR:      return reg_expect[index] & ~data;
-            R_COLLISIONS: return 32'h0;
+            R_COLLISIONS: return 32'(collisions_next(int'(reg_expect[index]), 0, 1, data));
             default:      return data & reg_mask(index);
         endcase
     endfunction
