// ============================================================================
// xbar_row_runs.svh : the twelve runs of the row testbench
// ============================================================================

// ============================================================================
// Common steps
// ============================================================================
// +outstanding=N caps the slots in use on each input, for triage
task automatic traffic_all(real rate, int len_min, int len_max);
    int limit;
    limit = SLOTS;
    void'($value$plusargs("outstanding=%d", limit));
    for (int port = 0; port < PORTS; port++) begin
        source(port, rate, 16'hFFFF, len_min, len_max);
        ingress.cfg[port].max_outstanding = limit;
    end
endtask

function automatic real mean_gbps();
    real sum;
    sum = 0.0;
    for (int out = 0; out < PORTS; out++) begin
        sum += board.window_gbps(out, period_ns);
    end
    return sum / real'(PORTS);
endfunction

// Remote levels of the candidates of one adaptive group
task automatic group_levels(int group, int level0, int level1, int level2, int level3);
    int levels [4];
    logic [31:0] value;
    levels = '{level0, level1, level2, level3};
    value  = board.group_list[group];
    for (int index = 0; index < group_count(value); index++) begin
        remote_level[group_candidate(value, index)] = levels[index];
    end
    apply_remote();
endtask

// Levels of every row of cong_in, and the maximum the row must take
task automatic apply_rows(int levels [3][PORTS]);
    for (int out = 0; out < PORTS; out++) begin
        remote_level[out] = 0;
        for (int row = 0; row < 3; row++) begin
            cong_in[(16*row + out)*4 +: 4] = 4'(levels[row][out]);
            if (levels[row][out] > remote_level[out]) begin
                remote_level[out] = levels[row][out];
            end
        end
    end
    wait_cycles(8);
endtask

// Output the selector picks from the remote levels alone, with no flowlet
// hit, under the weights last written
function automatic int remote_choice(int group, int hash);
    logic [31:0] value;
    int          cost [4];
    value = board.group_list[group];
    for (int index = 0; index < 4; index++) begin
        cost[index] = (index < group_count(value))
                    ? int'(reg_expect[R_WEIGHTS][9:8]) * remote_level[group_candidate(value, index)] : 0;
    end
    return group_candidate(value, select_index(group_count(value), hash & 3, cost));
endfunction

// Output the selector picks for a descriptor taken now, with no flowlet
// hit, from the input's queued packets, the credits each output holds and
// the remote levels. Credits are judged with no packet in flight.
function automatic int reference_output(int port, int group, int hash);
    int depth [PORTS];
    int deficit [PORTS];
    int target;
    for (int out = 0; out < PORTS; out++) begin
        depth[out]   = 0;
        deficit[out] = credit_level(egress.row_credits(out));
    end
    foreach (board.pkt[id]) begin
        target = (board.pkt[id].group < 16) ? board.pkt[id].group : board.pkt[id].expect_output;
        if (board.pkt[id].port == port && board.pkt[id].granted < 0 && target >= 0) begin
            depth[target]++;
        end
    end
    return select_output(board.group_list[group - 16], hash, reg_expect[R_WEIGHTS], depth, deficit, remote_level);
endfunction

task automatic favor(int group, int index);
    int levels [4];
    for (int candidate = 0; candidate < 4; candidate++) begin
        levels[candidate] = (candidate == index) ? 0 : 9;
    end
    group_levels(group, levels[0], levels[1], levels[2], levels[3]);
endtask

// One two-flit descriptor, delivered before the next step
task automatic probe(int port, int group, int hash, int expected);
    int tag;
    tag = new_tag();
    ingress.push(port, group, 1, hash, expected, cycle_now, tag);
    wait_tag(tag, 400);
    wait_cycles(12);
endtask

// A COLLISIONS read, logged with its step for the table of reads
task automatic collisions_check(string step);
    reg_check(R_COLLISIONS);
    $display("collisions %s %s %04h", test_name, step, reg_expect[R_COLLISIONS][15:0]);
endtask

function automatic int probe_async(int port, int group, int hash, int expected);
    int tag;
    tag = new_tag();
    ingress.push(port, group, 1, hash, expected, cycle_now, tag);
    return tag;
endfunction

// ============================================================================
// full: power workload, 200 Gb/s of minimum packets on every input
// ============================================================================
task automatic run_full();
    real rate;
    all_buffers(64, 1, 100);
    power_on(100.0);
    sync_allocator();
    rate = 200.0 * period_ns / real'(FLIT_BITS);
    traffic_all(rate, 2, 2);
    wait_cycles(300);
    board.start_window(cycle_now);
    wait_cycles(3000);
    board.stop_window(cycle_now);
    $display("FIGURE full_gbps %0.1f", mean_gbps());
    drain(2000);
    finish_checks(1);
endtask

// ============================================================================
// saturate: back-to-back minimum packets on every input
// ============================================================================
localparam int GUARD_CYCLES = 1000;

task automatic run_saturate();
    all_buffers(64, 1, 100);
    power_on(100.0);
    sync_allocator();
    traffic_all(1.0, 2, 2);
    wait_cycles(400);
    board.start_window(cycle_now);
    wait_cycles(2000);
    board.stop_window(cycle_now);
    $display("FIGURE port_gbps %0.1f", mean_gbps());

    // 8-flit packets backlogged from every input to every output wait long
    // enough for the starvation guard to hold back other requests of their
    // input. The full buffers keep every output's credits certain, so the
    // allocator model follows each of those slots.
    for (int out = 0; out < PORTS; out++) begin
        egress.set_buffer(out, MAX_CREDIT);
    end
    traffic_all(1.0, 8, 8);
    wait_cycles(GUARD_CYCLES);
    drain(4000);
    finish_checks(1);
endtask

// ============================================================================
// partial: four inputs at line rate to four outputs
// ============================================================================
task automatic run_partial();
    int  inputs [4];
    int  outputs [4];
    real lowest;
    real rate;
    logic [15:0] used;
    inputs  = '{1, 6, 11, 12};
    outputs = '{9, 2, 15, 4};
    all_buffers(64, 1, 100);
    power_on(100.0);
    sync_allocator();
    used = '0;
    for (int index = 0; index < 4; index++) begin
        source(inputs[index], 1.0, 16'(1) << outputs[index], 2, 2);
        used[outputs[index]] = 1'b1;
    end
    wait_cycles(300);
    board.start_window(cycle_now);
    wait_cycles(1000);
    for (int out = 0; out < PORTS; out++) begin
        check_cong_out(out, used[out] ? int'(cong_out[out*4 +: 4] != 0) : 0);
    end
    wait_cycles(1000);
    board.stop_window(cycle_now);
    lowest = 1.0e9;
    for (int index = 0; index < 4; index++) begin
        rate = board.window_gbps(outputs[index], period_ns);
        if (rate < lowest) begin
            lowest = rate;
        end
        if (rate < 0.99 * stream_gbps(2)) begin
            bench_error($sformatf("input %0d to output %0d: %0.1f Gb/s, line rate is %0.1f",
                                  inputs[index], outputs[index], rate, stream_gbps(2)));
        end
    end
    for (int out = 0; out < PORTS; out++) begin
        if (!used[out] && board.window_flits[out] != 0) begin
            bench_error($sformatf("output %0d carried %0d flits with no traffic for it", out, board.window_flits[out]));
        end
    end
    $display("FIGURE partial_gbps %0.1f", lowest);
    drain(1000);
    finish_checks(1);
endtask

// ============================================================================
// idle: ports enabled, no traffic, no SRAM clock
// ============================================================================
task automatic run_idle();
    all_buffers(64, 1, 100);
    power_on(100.0);
    reg_check(R_PORT_EN);
    for (int count = 0; count < 1200; count++) begin
        wait_cycles(1);
        if (ing_desc_ready !== 16'hFFFF) begin
            bench_error($sformatf("ing_desc_ready is %h with every input enabled and idle", ing_desc_ready));
            break;
        end
        if (cong_out !== 64'h0) begin
            bench_error($sformatf("cong_out is %h with no traffic", cong_out));
            break;
        end
    end
    if (sram_monitor_pkg::read_clocks != 0 || sram_monitor_pkg::write_clocks != 0 || sram_monitor_pkg::idle_clocks != 0) begin
        bench_error($sformatf("idle row clocked its SRAMs: %0d read, %0d write, %0d idle edges",
                              sram_monitor_pkg::read_clocks, sram_monitor_pkg::write_clocks, sram_monitor_pkg::idle_clocks));
    end
    if (sram_monitor_pkg::unclocked_enables != 0) begin
        bench_error($sformatf("idle row holds an SRAM enable high: %0d samples", sram_monitor_pkg::unclocked_enables));
    end
    finish_checks(1);
endtask

// ============================================================================
// adaptive: up-port selection, flowlets, collisions and group rewrites
// ============================================================================
task automatic run_adaptive();
    int          depth [2];
    int          cost [4];
    int          hashes [6];
    int          chosen;
    int          tag;
    logic [31:0] list0;
    logic [31:0] read_back;
    all_buffers(40, 1, 100);
    egress.buffer[8]  = 11;
    egress.buffer[9]  = 19;
    egress.buffer[10] = 31;
    egress.buffer[11] = 0;
    egress.buffer[12] = 0;
    egress.buffer[13] = 0;
    egress.buffer[14] = 0;
    power_on(100.0);

    // Reset list of group 5 is output 5 alone
    probe(2, 21, 16'h1234, 5);

    // Lists
    group_write(0, 4, 4, 5, 6, 7);
    group_write(1, 3, 8, 9, 10, 0);
    group_write(2, 2, 11, 12, 0, 0);
    group_write(3, 1, 13, 0, 0, 0);
    list0 = board.group_list[0];

    // ------------------------------------------------------------------------
    // Remote level alone, flowlets never hit with a gap of 0
    // ------------------------------------------------------------------------
    set_weights(0, 0, 1);
    set_flowlet(0, 0);
    group_levels(0, 5, 3, 7, 9);
    probe(0, 16, 16'h0000, 5);
    group_levels(0, 2, 8, 2, 8);
    probe(0, 16, 16'h0001, 6);
    group_levels(0, 0, 0, 0, 0);
    probe(0, 16, 16'h0003, 7);
    probe(4, 16, 16'h0002, 6);
    group_levels(0, 15, 15, 14, 15);
    probe(0, 16, 16'h0000, 6);
    group_levels(0, 1, 0, 1, 0);
    probe(0, 16, 16'h0002, 7);
    group_levels(1, 4, 4, 4, 0);
    probe(0, 17, 16'h0003, 8);
    group_levels(1, 6, 2, 2, 0);
    probe(0, 17, 16'h0000, 9);
    probe(0, 17, 16'h0002, 10);

    // ------------------------------------------------------------------------
    // Credit deficit: outputs 8, 9, 10 hold 11, 19 and 31 credits
    // ------------------------------------------------------------------------
    set_weights(0, 1, 0);
    probe(0, 17, 16'h0000, 10);
    probe(0, 17, 16'h0001, 10);
    set_weights(0, 1, 1);
    group_levels(1, 0, 0, 2, 0);
    probe(0, 17, 16'h0000, 9);
    set_weights(0, 3, 1);
    probe(0, 17, 16'h0000, 10);
    set_weights(0, 1, 2);
    group_levels(1, 0, 0, 1, 0);
    probe(0, 17, 16'h0002, 9);

    // ------------------------------------------------------------------------
    // Own queue depth: outputs 11 and 12 have announced no credit yet
    // ------------------------------------------------------------------------
    set_weights(1, 0, 0);
    ingress.push(0, 11, 1, 16'h0, -1, cycle_now, 0);
    ingress.push(0, 11, 1, 16'h0, -1, cycle_now, 0);
    depth  = '{2, 0};
    hashes = '{0, 0, 1, 0, 2, 3};
    wait_cycles(16);
    for (int index = 0; index < 6; index++) begin
        cost   = '{depth[0], depth[1], 0, 0};
        chosen = select_index(2, hashes[index], cost);
        void'(probe_async(0, 18, hashes[index], 11 + chosen));
        depth[chosen]++;
        wait_cycles(16);
    end

    egress.set_buffer(11, 40);
    egress.set_buffer(12, 40);
    drain(1500);

    // Congestion out counts the requesting inputs and saturates at 15. Each
    // input keeps one queue waiting, so the starvation guard changes nothing.
    for (int port = 0; port < PORTS; port++) begin
        ingress.push(port, 13, 1, 16'h0, -1, cycle_now, 0);
    end
    wait_cycles(40);
    for (int out = 0; out < PORTS; out++) begin
        check_cong_out(out, (out == 13) ? 15 : 0);
    end
    egress.set_buffer(13, 40);
    drain(1000);
    for (int port = 1; port <= 3; port++) begin
        ingress.push(port, 14, 1, 16'h0, -1, cycle_now, 0);
    end
    wait_cycles(30);
    for (int out = 0; out < PORTS; out++) begin
        check_cong_out(out, (out == 14) ? 3 : 0);
    end
    egress.set_buffer(14, 40);
    drain(1000);
    for (int out = 0; out < PORTS; out++) begin
        check_cong_out(out, 0);
    end

    // ------------------------------------------------------------------------
    // Flowlets with a long gap, after group writes that clear older entries
    // ------------------------------------------------------------------------
    set_weights(0, 0, 1);
    set_flowlet(0, 2000);
    reg_write(R_GROUP + 0, board.group_list[0]);
    reg_write(R_GROUP + 1, board.group_list[1]);

    favor(0, 1);
    probe(0, 16, 16'hA101, 5);
    favor(0, 3);
    probe(0, 16, 16'hA101, 5);
    probe(0, 16, 16'hB201, 5);
    expected_collisions++;

    // Group 17 keeps its own entries for the same hash as the group 16 flow
    favor(1, 0);
    probe(0, 17, 16'hA101, 8);
    probe(0, 17, 16'hD201, 8);
    expected_collisions++;
    probe(0, 16, 16'hA101, 5);

    // Each input keeps its own table
    probe(1, 16, 16'hA101, 7);

    // COLLISIONS counts, and a write subtracts its data. Writing back the
    // value read keeps the collisions counted since the read.
    reg_expect[R_COLLISIONS] = 32'(expected_collisions);
    collisions_check("read");
    read_back = reg_expect[R_COLLISIONS];
    probe(0, 16, 16'hB201, 5);
    probe(0, 16, 16'hB201, 5);
    reg_expect[R_COLLISIONS] += 2;
    reg_write(R_COLLISIONS, read_back);
    collisions_check("write_back");
    reg_write(R_COLLISIONS, 32'h0);
    collisions_check("write_zero");
    reg_write(R_COLLISIONS, 32'hFFFF_0003);
    collisions_check("floor");
    probe(0, 16, 16'hB201, 5);
    reg_expect[R_COLLISIONS] += 1;
    collisions_check("count_up");
    expected_collisions = reg_expect[R_COLLISIONS];

    // A write of the same list clears group 16 in every input, not group 17
    favor(0, 2);
    favor(1, 2);
    reg_write(R_GROUP + 0, list0);
    probe(0, 16, 16'hA101, 6);
    probe(1, 16, 16'hA101, 6);
    probe(0, 17, 16'hA101, 8);

    // Gap of 40 units of 4 cycles, young at 100 cycles and old at 260
    set_flowlet(2, 40);
    reg_write(R_GROUP + 0, list0);
    favor(0, 0);
    probe(0, 16, 16'hA101, 4);
    favor(0, 1);
    wait_cycles(60);
    probe(0, 16, 16'hA101, 4);
    wait_cycles(240);
    probe(0, 16, 16'hA101, 5);
    probe(0, 16, 16'hB201, 5);
    expected_collisions++;
    reg_expect[R_COLLISIONS] = 32'(expected_collisions);
    collisions_check("old_entry");

    // ------------------------------------------------------------------------
    // Loaded flowlets and list rewrites in mid-traffic
    // ------------------------------------------------------------------------
    set_weights(1, 1, 1);
    for (int out = 0; out < PORTS; out++) begin
        remote_level[out] = random.below(4);
    end
    apply_remote();
    board.flow_gap_cycles = (40 - 2) * 4 - 8;
    collisions_known = 0;
    for (int port = 0; port < 8; port++) begin
        source(port, 0.5, 16'hFFFF, 2, 4);
        ingress.cfg[port].adaptive_pct = 100;
        ingress.cfg[port].group_mask   = 16'h000F;
        ingress.cfg[port].flows        = 4;
    end
    for (int port = 8; port < PORTS; port++) begin
        source(port, 0.4, 16'hFFFF, 2, 4);
    end
    wait_cycles(500);
    group_write(0, 4, 8, 9, 10, 11);
    wait_cycles(300);
    group_write(1, 2, 4, 5, 0, 0);
    wait_cycles(400);
    drain(3000);
    board.flow_gap_cycles = 0;
    for (int out = 8; out <= 10; out++) begin
        egress.set_buffer(out, 40);
    end
    remote_fields();
    groups_every_input();
    group_sizes();
    held_choices();
    finish_checks(1);
endtask

// ----------------------------------------------------------------------------
// Groups of one to four candidates on every input
// ----------------------------------------------------------------------------
// Equal costs first, so that hash[1:0] names the index. Every group lists
// four outputs, and over two rounds each tile's two inputs pick all four
// indices of every group, so that each bit of each candidate in each
// tile's copy of the lists leads somewhere. In the second round each group
// is written just before its descriptors, and a second descriptor of the
// same flow, whose hash names another index, must hit the entry that the
// first one wrote while the write is the latest. Then lists of one to four
// candidates: the even input of a tile names the first index past the
// list, which must wrap to index 0, and the odd input the last index, so
// that a count read one higher or one lower turns the choice. Last, random
// remote levels decide on the same lists, for every second group.
//
// A group write clocks the shadow twice and any other register write once.
// One more FLOWLET_CTRL write after the lists leaves every list bit after
// an odd number of shadow edges, where a register bit read inverted also
// loads its own inverse and shows.
task automatic group_sizes();
    int          index;
    int          count;
    int          hash;
    int          first;
    logic [7:0]  tag;
    set_clk_period(10.3);
    for (int waited = 0; waited < 400 && !egress.all_returned(); waited++) begin
        wait_cycles(1);
    end
    set_weights(0, 0, 1);
    set_flowlet(4, 0);
    for (int out = 0; out < PORTS; out++) begin
        remote_level[out] = 5;
    end
    apply_remote();

    // Ties over four candidates
    for (int g = 0; g < GROUPS; g++) begin
        group_write(g, 4, g, (g + 4) % 16, (g + 8) % 16, (g + 12) % 16);
    end
    set_flowlet(4, 0);
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS; g++) begin
            hash = (random.below(16384) << 2) | ((port + g) % 4);
            ingress.push(port, 16 + g, 1, hash, reference_output(port, 16 + g, hash), cycle_now, 0);
        end
    end
    drain(1500);

    // The other two indices, each group hit right after its own write
    set_flowlet(4, 16'hFFFF);
    for (int g = 0; g < GROUPS; g++) begin
        group_write(g, 4, g, (g + 4) % 16, (g + 8) % 16, (g + 12) % 16);
        set_flowlet(4, 16'hFFFF);
        for (int port = 0; port < PORTS; port++) begin
            index = (port + g + 2) % 4;
            tag   = 8'(random.below(256));
            hash  = {tag, 6'(random.below(64)), 2'(index)};
            first = reference_output(port, 16 + g, hash);
            ingress.push(port, 16 + g, 1, hash, first, cycle_now + 26, 0);
            hash  = {tag, 6'(random.below(64)), 2'((index + 1) % 4)};
            ingress.push(port, 16 + g, 1, hash, first, cycle_now + 40, 0);
        end
        wait_cycles(30);
    end
    drain(1500);

    // One to four candidates
    set_flowlet(4, 0);
    for (int g = 0; g < GROUPS; g++) begin
        group_write(g, 1 + g % 4, (5*g + 7) % 16, (5*g + 10) % 16, (5*g + 13) % 16, (5*g + 16) % 16);
    end
    set_flowlet(4, 0);
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS; g++) begin
            count = 1 + g % 4;
            index = (port % 2 == 0) ? count % 4 : count - 1;
            hash  = (random.below(16384) << 2) | index;
            ingress.push(port, 16 + g, 1, hash, reference_output(port, 16 + g, hash), cycle_now, 0);
        end
    end
    drain(1500);

    // Remote levels decide
    set_weights(0, 0, 2);
    for (int out = 0; out < PORTS; out++) begin
        remote_level[out] = random.below(16);
    end
    apply_remote();
    for (int port = 0; port < PORTS; port++) begin
        for (int g = port % 2; g < GROUPS; g += 2) begin
            hash = random.below(65536);
            ingress.push(port, 16 + g, 1, hash, reference_output(port, 16 + g, hash), cycle_now, 0);
        end
    end
    drain(1500);
    set_clk_period(period_ns);
endtask

// ----------------------------------------------------------------------------
// Held credits, queue depth, remote levels and ties together
// ----------------------------------------------------------------------------
// Outputs 12 to 15 stop returning credits. 8-flit packets leave output 13
// with 16 credits, 14 and 15 with under 8, and 12 keeps its 40, which gives
// deficit levels 0, 1, 3 and 3. Each tested input also keeps packets queued
// for 14 and 15, which wait until the credits return, so their depths
// differ by input and deepen with the steps. Packets chosen for 12 and 13
// leave, and each descriptor goes 40 cycles after the one before, so that
// the last one's grant and its credits are settled when the next one is
// selected. Group 4 lists all four outputs and group 5 three of them. In
// each step one descriptor of each tested input goes in turn, with the
// weights and levels of the step.
task automatic held_choices();
    int ports [4];
    int weights [6][3];
    int levels [6][4];
    int hash;
    int group;
    ports   = '{1, 6, 10, 15};
    weights = '{'{0, 1, 0}, '{0, 1, 1}, '{1, 0, 1}, '{1, 1, 1}, '{2, 1, 1}, '{1, 3, 2}};
    levels  = '{'{0, 0, 0, 15}, '{3, 0, 2, 15}, '{6, 6, 1, 3}, '{2, 2, 0, 0}, '{0, 4, 1, 1}, '{5, 1, 0, 9}};
    set_clk_period(10.3);
    for (int waited = 0; waited < 400 && !egress.all_returned(); waited++) begin
        wait_cycles(1);
    end
    for (int out = 12; out < 16; out++) begin
        egress.hold[out] = 1;
    end
    for (int count = 0; count < 5; count++) begin
        if (count < 3) begin
            ingress.push(2, 13, 7, random.below(65536), -1, cycle_now, 0);
        end
        ingress.push(3, 14, 7, random.below(65536), -1, cycle_now, 0);
        ingress.push(4, 15, 7, random.below(65536), -1, cycle_now, 0);
    end
    while (!(ingress.idle() && board.outstanding() == 0)) begin
        wait_cycles(4);
    end
    foreach (ports[index]) begin
        for (int count = 0; count < index % 3; count++) begin
            ingress.push(ports[index], 14, 1, random.below(65536), -1, cycle_now, 0);
        end
        for (int count = 0; count < (index + 1) % 3 + 1; count++) begin
            ingress.push(ports[index], 15, 1, random.below(65536), -1, cycle_now, 0);
        end
    end
    group_write(4, 4, 12, 13, 14, 15);
    group_write(5, 3, 15, 14, 13, 0);
    set_flowlet(4, 0);
    wait_cycles(200);
    for (int step = 0; step < 6; step++) begin
        set_weights(weights[step][0], weights[step][1], weights[step][2]);
        for (int out = 12; out < 16; out++) begin
            remote_level[out] = levels[step][out - 12];
        end
        apply_remote();
        foreach (ports[index]) begin
            group = 16 + 4 + (step + index) % 2;
            hash  = random.below(65536);
            ingress.push(ports[index], group, 1, hash, reference_output(ports[index], group, hash), cycle_now, 0);
            wait_cycles(40);
        end
    end
    for (int out = 12; out < 16; out++) begin
        egress.hold[out] = 0;
    end
    drain(3000);
    set_weights(1, 1, 1);
    set_clk_period(period_ns);
endtask

// ----------------------------------------------------------------------------
// Every field of cong_in, through the selector of every input
// ----------------------------------------------------------------------------
// Group g lists output g, then its partner g^8. In each round one row
// carries a test level for the outputs of one half and the other half
// carries a reference level, so that one bit stuck or inverted in that
// row's field turns the choice. Levels 7 against 6 and 8 against 7 find a
// bit stuck at 0, with ties to the tested output; 0 against 1 finds a bit
// stuck at 1, with ties to the reference.
task automatic remote_fields();
    int levels [3][PORTS];
    int tested [3];
    int reference [3];
    int start [3];
    int group;
    int hash;
    int tags [PORTS];
    tested    = '{7, 8, 0};
    reference = '{6, 7, 1};
    start     = '{0, 0, 1};
    // List writes with clk at 100 MHz, where an APB access takes a tenth
    // of the clk cycles
    set_clk_period(10.3);
    set_flowlet(4, 0);
    for (int g = 0; g < GROUPS; g++) begin
        group_write(g, 2, g, g ^ 8, 0, 0);
    end
    set_clk_period(period_ns);
    for (int row = 0; row < 3; row++) begin
        set_weights(0, 0, row + 1);
        for (int half = 0; half < 2; half++) begin
            for (int variant = 0; variant < 3; variant++) begin
                for (int out = 0; out < PORTS; out++) begin
                    for (int other = 0; other < 3; other++) begin
                        levels[other][out] = 0;
                    end
                    if (out / 8 == half) begin
                        levels[row][out] = tested[variant];
                    end else begin
                        levels[random.below(3)][out] = reference[variant];
                    end
                end
                apply_rows(levels);
                for (int port = 0; port < PORTS; port++) begin
                    group = 8 * half + (port + row + 3 * variant) % 8;
                    hash  = (random.below(16384) << 2) | start[variant];
                    tags[port] = new_tag();
                    ingress.push(port, 16 + group, 1, hash, remote_choice(group, hash), cycle_now, tags[port]);
                end
                for (int port = 0; port < PORTS; port++) begin
                    wait_tag(tags[port], 400);
                end
            end
        end
    end
    drain(400);
endtask

// ----------------------------------------------------------------------------
// Group lists, flowlet tags and group clears on every input
// ----------------------------------------------------------------------------
// Each input sends one descriptor of every group in four passes. The first
// misses and chooses by the remote levels; the second, with the levels
// reversed, hits with the same tag; the third hits with the other tag and
// counts a collision; the fourth follows a write of one group, whose
// entries alone miss. Tags alternate between 0xFF and 0x00, so every tag bit
// is written both ways on every input.
task automatic groups_every_input();
    int          first [PORTS][GROUPS];
    int          hash;
    int          cleared;
    logic [7:0]  tag;
    set_clk_period(10.3);
    set_weights(0, 0, 1);
    set_flowlet(4, 16'hFFFF);
    for (int g = 0; g < GROUPS; g++) begin
        group_write(g, 2 + g % 3, (5*g + 1) % 16, (5*g + 4) % 16, (5*g + 7) % 16, (5*g + 10) % 16);
    end
    // The loaded traffic left a count unknown to the bench, and writing
    // back the value read clears it
    reg_check(R_COLLISIONS);
    collisions_known = 1;
    reg_write(R_COLLISIONS, reg_expect[R_COLLISIONS]);
    reg_check(R_COLLISIONS);
    set_clk_period(period_ns);
    for (int pass = 0; pass < 4; pass++) begin
        for (int out = 0; out < PORTS; out++) begin
            remote_level[out] = (pass == 0) ? out : 15 - out;
        end
        apply_remote();
        if (pass == 3) begin
            cleared = random.below(GROUPS);
            reg_write(R_GROUP + cleared, board.group_list[cleared]);
            wait_cycles(30);
        end
        for (int port = 0; port < PORTS; port++) begin
            for (int step = 0; step < GROUPS; step++) begin
                int g;
                int expected;
                g   = (port + step) % GROUPS;
                tag = ((port + g) % 2 == 0) ? 8'hFF : 8'h00;
                if (pass >= 2) begin
                    tag = ~tag;
                end
                hash = {tag, 8'(port * 16 + g)};
                if (pass == 0) begin
                    first[port][g] = remote_choice(g, hash);
                    expected = first[port][g];
                end else if (pass == 3 && g == cleared) begin
                    expected = remote_choice(g, hash);
                end else begin
                    expected = first[port][g];
                end
                ingress.push(port, 16 + g, 1, hash, expected, cycle_now, 0);
            end
        end
        drain(1000);
        reg_expect[R_COLLISIONS] = (pass < 2) ? 32'd0 : (pass == 2) ? 32'd256 : 32'd496;
        collisions_check($sformatf("groups_pass%0d", pass));
    end
    reg_write(R_COLLISIONS, 32'h0);
    collisions_check("groups_write_zero");
    reg_write(R_COLLISIONS, 32'h0000_0100);
    collisions_check("groups_write");
endtask

// ============================================================================
// lengths: 2 to 8 flits back to back, small credit counts, stream rates
// ============================================================================
task automatic run_lengths();
    real    rate;
    real    share;
    longint shared;
    all_buffers(100, 1, 100);
    for (int out = 0; out < PORTS; out++) begin
        egress.buffer[out] = 8 + out % 3;
        egress.set_drain(out, 1 + out % 3, (out % 8 >= 6) ? 60 : 100);
    end
    power_on(100.0);

    // Mixed lengths from every input to every output, one output per input
    // at a time. Every output waits on its small, slowly drained buffer, so
    // a flit count taken wrongly for any one pair soon shows as a flit
    // beyond the credits announced.
    for (int shift = 0; shift < PORTS; shift++) begin
        for (int port = 0; port < PORTS; port++) begin
            source(port, 1.0, 16'(1) << ((port + shift) % PORTS), 2, 8);
            ingress.cfg[port].limit = 4;
        end
        do begin
            wait_cycles(10);
        end while (!(ingress.idle() && board.outstanding() == 0));
    end
    drain(1000);

    // Every partner grows its buffer to 15 flits and then holds it. After
    // one 8-flit packet the row has 7 credits and must not grant the next,
    // so a flit count taken short for any earlier packet of an output lets
    // one packet too many through.
    for (int out = 0; out < PORTS; out++) begin
        egress.set_buffer(out, 15);
    end
    wait_cycles(20);
    for (int out = 0; out < PORTS; out++) begin
        egress.hold[out] = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
        for (int count = 0; count < 2; count++) begin
            ingress.push(port, (port + 5) % PORTS, 7, random.below(65536), -1, cycle_now, 0);
        end
    end
    wait_cycles(150);
    for (int out = 0; out < PORTS; out++) begin
        egress.hold[out] = 0;
    end
    drain(1000);

    // Again with 15 held credits, output o is offered a 4-flit packet from
    // input o+5, a second 4-flit packet from input o+7 two slots later and
    // an 8-flit packet from input o+6 two slots after that. The second
    // final leaves 7 credits, so the 8-flit packet must wait for the
    // partner, also in the cycle in which that final takes its flits and
    // the output is no longer held. The pointer then stands at input o+6,
    // ahead of the stale request of input o+7.
    for (int waited = 0; waited < 200 && !egress.all_returned(); waited++) begin
        wait_cycles(1);
    end
    for (int out = 0; out < PORTS; out++) begin
        egress.hold[out] = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
        ingress.push(port, (port + 11) % PORTS, 3, random.below(65536), -1, cycle_now + 2, 0);
        ingress.push(port, (port + 9) % PORTS, 3, random.below(65536), -1, cycle_now + 6, 0);
        ingress.push(port, (port + 10) % PORTS, 7, random.below(65536), -1, cycle_now + 10, 0);
    end
    wait_cycles(150);
    for (int out = 0; out < PORTS; out++) begin
        egress.hold[out] = 0;
    end
    drain(1000);
    for (int out = 0; out < 8; out++) begin
        egress.set_buffer(out, 100);
        egress.set_drain(out, 1, 100);
    end

    // Mixed lengths into one queue each
    for (int pair = 0; pair < 8; pair++) begin
        source(pair, 1.0, 16'(1) << (8 + pair), 2, 8);
        ingress.cfg[pair].limit = 30;
        source(8 + pair, 1.0, 16'(1) << pair, 2, 8);
        ingress.cfg[8 + pair].limit = 50;
    end

    // The reserved length code 0 runs as two flits
    for (int port = 0; port < 4; port++) begin
        ingress.push(port, 8 + port, 0, random.below(65536), -1, cycle_now, 0);
        ingress.push(8 + port, port, 0, random.below(65536), -1, cycle_now, 0);
    end
    while (!(ingress.idle() && board.outstanding() == 0)) begin
        wait_cycles(10);
        if (cycle_now > 8000) begin
            break;
        end
    end
    drain(4000);

    // Streams of equal packets, one length on each pair. Beside them inputs
    // 4 and 7 share output 15, whose 15 credits cover one grant, so that it
    // grants in iteration 2 and its pointer must move on those finals.
    for (int flits = 2; flits <= 8; flits++) begin
        source(8 + flits - 2, 1.0, 16'(1) << (flits - 2), flits, flits);
    end
    source(4, 1.0, 16'h8000, 2, 2);
    source(7, 1.0, 16'h8000, 2, 2);
    wait_cycles(300);
    board.start_window(cycle_now);
    wait_cycles(1500);
    board.stop_window(cycle_now);
    shared = board.window_grants_io[4][15] + board.window_grants_io[7][15];
    for (int port = 4; port <= 7; port += 3) begin
        share = (shared == 0) ? 0.0 : real'(board.window_grants_io[port][15]) / real'(shared);
        $display("note: input %0d has %0.3f of %0d grants of output 15", port, share, shared);
        if (shared < 40 || share < 0.4 || share > 0.6) begin
            bench_error($sformatf("input %0d has %0.3f of %0d grants of output 15, expected near 0.5", port, share,
                                  shared));
        end
    end
    for (int flits = 2; flits <= 8; flits++) begin
        rate = board.window_gbps(flits - 2, period_ns);
        $display("note: %0d-flit stream %0.1f Gb/s, expected %0.1f", flits, rate, stream_gbps(flits));
        if (rate < 0.98 * stream_gbps(flits) || rate > 1.02 * stream_gbps(flits)) begin
            bench_error($sformatf("%0d-flit stream runs at %0.1f Gb/s, expected %0.1f", flits, rate, stream_gbps(flits)));
        end
        if (flits == 3) begin
            $display("FIGURE stream3_gbps %0.1f", rate);
        end
    end
    drain(2000);
    finish_checks(1);
endtask

// ============================================================================
// refill: new descriptors around the final match that empties a queue
// ============================================================================
task automatic run_refill();
    int  out;
    int  flits;
    int  start;
    real match_rate;
    longint grants;
    all_buffers(64, 1, 100);
    power_on(100.0);
    sync_allocator();

    // One-deep chains: each grant brings the next descriptor a fixed number
    // of cycles after the final match
    for (int offset = 1; offset <= 10; offset++) begin
        ingress.refill_delay_min = offset - 1;
        ingress.refill_delay_max = offset - 1;
        for (int port = 0; port < PORTS; port++) begin
            out   = (port + offset * 5) % PORTS;
            flits = 2 + port % 2;
            ingress.refill_len[port][out] = flits;
            ingress.push(port, out, flits - 1, random.below(65536), -1, cycle_now + port % 2, 0);
        end
        wait_cycles(100);
        drain(500);
    end
    for (int offset = 3; offset <= 6; offset++) begin
        $display("note: %0d descriptors arrived %0d cycles after the match that emptied their queue",
                 board.refill_hist[offset], offset);
        if (board.refill_hist[offset] < 16) begin
            bench_error($sformatf("bench: only %0d refills at %0d cycles after the final match",
                                  board.refill_hist[offset], offset));
        end
    end

    // Second descriptor 2 to 18 cycles after the first, around its match
    for (int spacing = 2; spacing <= 18; spacing++) begin
        for (int port = 0; port < PORTS; port++) begin
            out   = (port + spacing * 3) % PORTS;
            start = random.below(2);
            ingress.push(port, out, 1, random.below(65536), -1, cycle_now + start, 0);
            ingress.push(port, out, 1, random.below(65536), -1, cycle_now + start + spacing, 0);
        end
        wait_cycles(spacing + 40);
    end
    drain(500);

    // Every queue of every input one packet deep
    ingress.refill_delay_min = 1;
    ingress.refill_delay_max = 4;
    for (int port = 0; port < PORTS; port++) begin
        for (int target = 0; target < PORTS; target++) begin
            ingress.refill_len[port][target] = 2;
            ingress.push(port, target, 1, random.below(65536), -1, cycle_now, 0);
        end
    end
    wait_cycles(200);
    board.start_window(cycle_now);
    wait_cycles(1000);
    board.stop_window(cycle_now);
    grants = 0;
    for (int port = 0; port < PORTS; port++) begin
        grants += board.window_grants[port];
    end
    match_rate = real'(grants) / (real'(PORTS) * real'(board.window_end - board.window_begin) / 2.0);
    $display("FIGURE refill_match_rate %0.3f", match_rate);
    drain(1500);
    finish_checks(1);
endtask

// ============================================================================
// fairness: round-robin shares, holds, cancellation and the starvation guard
// ============================================================================
task automatic run_fairness();
    longint total;
    real    share;
    real    lowest;
    longint latency;
    longint worst;
    int     starved;
    int     tag;
    string  only;
    all_buffers(64, 1, 100);
    power_on(100.0);

    // +case=NAME runs one directed case of this run alone, for triage
    if ($value$plusargs("case=%s", only)) begin
        sync_allocator();
        case (only)
            "hold_cancel":     hold_cancel();
            "guard_threshold": guard_threshold();
            "stalled_output":  stalled_output();
            "slow_output":     slow_output();
            default:           bench_error($sformatf("unknown case %s", only));
        endcase
        finish_checks(1);
        return;
    end

    sweep_start();
    sync_allocator();

    // Backlogged 2-flit input against a one-deep 8-flit input on output 9.
    // The pointer moves at t+4 of the matching slot, so the 2-flit input
    // takes three grants per 8-flit packet and the shares come out in flits.
    source(3, 1.0, 16'(1) << 9, 2, 2);
    ingress.cfg[3].max_outstanding = 32;
    ingress.refill_delay_min = 0;
    ingress.refill_delay_max = 0;
    ingress.refill_len[12][9] = 8;
    ingress.push(12, 9, 7, random.below(65536), -1, cycle_now, 0);
    wait_cycles(200);
    board.start_window(cycle_now);
    wait_cycles(1200);
    board.stop_window(cycle_now);
    total = board.window_flits_io[3][9] + board.window_flits_io[12][9];
    lowest = 1.0;
    for (int port = 3; port <= 12; port += 9) begin
        share = (total == 0) ? 0.0 : real'(board.window_flits_io[port][9]) / real'(total);
        $display("note: input %0d has %0.3f of the flits and %0d grants of output 9", port, share,
                 board.window_grants_io[port][9]);
        if (share < lowest) begin
            lowest = share;
        end
        if (share < 0.4 || share > 0.6) begin
            bench_error($sformatf("input %0d has %0.3f of the flits of output 9, expected near 0.5", port, share));
        end
    end
    $display("FIGURE fair_share_min %0.3f", lowest);
    drain(1000);

    // Each input backlogged on outputs i+d and i+d+1, so that output o sees
    // inputs o-d-1 and o-d, and over all d every output wraps its pointer
    // from above every requester back to each input. Every second d sends
    // mixed lengths, whose holds meet the other input's requests. The
    // allocator model checks every grant.
    for (int shift = 0; shift < PORTS; shift++) begin
        for (int port = 0; port < PORTS; port++) begin
            source(port, 1.0, (16'(1) << ((port + shift) % PORTS)) | (16'(1) << ((port + shift + 1) % PORTS)),
                   2, (shift % 2 == 0) ? 2 : 8);
            ingress.cfg[port].max_outstanding = 6;
        end
        wait_cycles(80);
        drain(400);
    end

    // Sixteen backlogged inputs on output 0
    for (int port = 0; port < PORTS; port++) begin
        source(port, 1.0, 16'h0001, 2, 2);
        ingress.cfg[port].max_outstanding = 16;
    end
    wait_cycles(200);
    board.start_window(cycle_now);
    wait_cycles(1600);
    board.stop_window(cycle_now);
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
        total += board.window_grants_io[port][0];
    end
    for (int port = 0; port < PORTS; port++) begin
        share = (total == 0) ? 0.0 : real'(board.window_grants_io[port][0]) / real'(total);
        if (share < 0.75 / 16.0 || share > 1.25 / 16.0) begin
            bench_error($sformatf("input %0d has %0.3f of the grants of output 0, expected near %0.3f",
                                  port, share, 1.0 / 16.0));
        end
    end
    drain(2000);

    // 3-flit streams A to P and B to Q, and A holds one packet for Q. The
    // streams are restarted until A is free only in the slots where Q is
    // held, so that only the starvation guard can serve the held packet.
    source(5, 1.0, 16'(1) << 2, 3, 3);
    source(6, 1.0, 16'(1) << 3, 3, 3);
    ingress.cfg[5].max_outstanding = 6;
    ingress.cfg[6].max_outstanding = 6;
    wait_cycles(100);
    worst   = 0;
    starved = 0;
    for (int trial = 0; trial < 4; trial++) begin
        for (int attempt = 0; attempt < 12; attempt++) begin
            if (((board.last_grant[5] - board.last_grant[6]) % 4 + 4) % 4 == 2) begin
                break;
            end
            ingress.cfg[6].on = 0;
            wait_cycles(60 + random.below(4));
            ingress.cfg[6].on = 1;
            wait_cycles(60);
        end
        if (((board.last_grant[5] - board.last_grant[6]) % 4 + 4) % 4 == 2) begin
            starved++;
        end
        tag = new_tag();
        ingress.push(5, 3, 2, random.below(65536), -1, cycle_now, tag);
        wait_tag(tag, 1000);
        if (board.finished.exists(tag)) begin
            latency = board.finished[tag].granted - board.finished[tag].accepted;
            $display("note: held packet granted %0d cycles after it was taken", latency);
            if (latency > worst) begin
                worst = latency;
            end
            if (latency > 400) begin
                bench_error($sformatf("input 5 packet for output 3 waited %0d cycles for its grant", latency));
            end
        end
        wait_cycles(20 + random.below(40));
    end
    if (starved < 3) begin
        bench_error($sformatf("bench: the streams met the starving phase in only %0d of 4 trials", starved));
    end
    $display("FIGURE starve_max_cycles %0d", worst);
    drain(2000);
    hold_cancel();
    guard_threshold();
    mixed_holds();
    stalled_output();
    slow_output();
    sync_allocator();
    sweep_finish();
    finish_checks(1);
endtask

// ----------------------------------------------------------------------------
// Traffic past an output without credits
// ----------------------------------------------------------------------------
// Inputs 0 to 7 each hold packets for output 8 while every input is offered
// 2-flit packets for the other 15 outputs, 0.45 a cycle and at most 24 in
// flight. Output 8 cannot grant, so a queue for it waits with its request
// sent at every load. Only those packets may wait: inputs 0 to 7 must keep
// up with inputs 8 to 15 on the other outputs. A guard that counted those
// loads made the queue urgent after 64 of them, and its input then
// requested nothing else. The bound of 0.8 on the ratio of the two groups'
// grants leaves room for the noise of a short window and lies far above
// the near zero of a stuck input.
localparam int    BLOCKED_OUTPUT = 8;
localparam real   OTHERS_MIN     = 0.8;
localparam longint OTHERS_WARMUP = 200;
localparam longint OTHERS_WINDOW = 600;

// A length drawn for an earlier source can be longer than the token bucket
// of this one holds, which would stall the input, so it is drawn again
task automatic offer_others();
    for (int port = 0; port < PORTS; port++) begin
        source(port, 0.9, ~(16'(1) << BLOCKED_OUTPUT), 2, 2);
        ingress.next_flits[port] = 0;
        ingress.cfg[port].max_outstanding = (port < 8) ? 25 : 24;
    end
endtask

// Grants to the other outputs in the window, inputs 0 to 7 against 8 to 15
function automatic real others_ratio(string step);
    longint held [PORTS];
    longint held_sum;
    longint free_sum;
    real    ratio;
    held_sum = 0;
    free_sum = 0;
    for (int port = 0; port < PORTS; port++) begin
        held[port] = 0;
        for (int out = 0; out < PORTS; out++) begin
            if (out != BLOCKED_OUTPUT) begin
                held[port] += board.window_grants_io[port][out];
            end
        end
        if (port < 8) begin
            held_sum += held[port];
        end else begin
            free_sum += held[port];
        end
    end
    ratio = (free_sum == 0) ? 0.0 : real'(held_sum) / real'(free_sum);
    $display("note: %s: inputs 0 to 7 took %0d grants of the other outputs, inputs 8 to 15 took %0d in %0d cycles",
             step, held_sum, free_sum, board.window_end - board.window_begin);
    if (free_sum == 0) begin
        bench_error($sformatf("%s: no grant of the other outputs in the window", step));
    end
    if (ratio < OTHERS_MIN) begin
        bench_error($sformatf("%s: inputs with a packet for output %0d took %0.3f of the other outputs' grants of the inputs without one, at least %0.2f required",
                              step, BLOCKED_OUTPUT, ratio, OTHERS_MIN));
    end
    for (int port = 0; port < 8; port++) begin
        if (real'(held[port]) < 0.5 * real'(free_sum) / 8.0) begin
            bench_error($sformatf("%s: input %0d took %0d grants of the other outputs, inputs 8 to 15 %0.1f each",
                                  step, port, held[port], real'(free_sum) / 8.0));
        end
    end
    return ratio;
endfunction

// Output 8's partner stops draining. 8-flit packets use up its credits,
// then one 2-flit packet of each of inputs 0 to 7 waits for it.
task automatic stalled_output();
    int  tags [8];
    int  fill;
    int  last;
    real ratio;
    egress.hold[BLOCKED_OUTPUT] = 1;
    fill = int'(egress.row_credits(BLOCKED_OUTPUT) / 8);
    for (int count = 0; count < fill; count++) begin
        last = new_tag();
        ingress.push(15, BLOCKED_OUTPUT, 7, random.below(65536), -1, cycle_now, last);
    end
    wait_tag(last, 40 * fill + 100);
    if (egress.row_credits(BLOCKED_OUTPUT) >= 8) begin
        bench_error($sformatf("bench: output %0d still holds %0d credits", BLOCKED_OUTPUT,
                              egress.row_credits(BLOCKED_OUTPUT)));
    end

    for (int port = 0; port < 8; port++) begin
        tags[port] = new_tag();
        ingress.push(port, BLOCKED_OUTPUT, 1, random.below(65536), -1, cycle_now, tags[port]);
    end
    offer_others();
    wait_cycles(OTHERS_WARMUP);
    board.start_window(cycle_now);
    wait_cycles(OTHERS_WINDOW);
    board.stop_window(cycle_now);
    ratio = others_ratio("stalled output");
    $display("FIGURE stalled_others_ratio %0.3f", ratio);

    // Credits return, the waiting packets leave
    ingress.stop_sources();
    egress.hold[BLOCKED_OUTPUT] = 0;
    for (int port = 0; port < 8; port++) begin
        wait_tag(tags[port], 1500);
    end
    drain(1500);
endtask

// Output 8's partner drains one flit in ten cycles. Inputs 0 to 7 keep one
// 4-flit packet each queued for it, refilled on each grant, so each input
// waits about 320 cycles between its grants there.
task automatic slow_output();
    real ratio;
    egress.set_drain(BLOCKED_OUTPUT, 10, 100);
    ingress.refill_delay_min = 1;
    ingress.refill_delay_max = 4;
    for (int port = 0; port < 8; port++) begin
        ingress.refill_len[port][BLOCKED_OUTPUT] = 4;
        ingress.push(port, BLOCKED_OUTPUT, 3, random.below(65536), -1, cycle_now, 0);
    end
    offer_others();
    wait_cycles(2 * OTHERS_WARMUP);
    board.start_window(cycle_now);
    wait_cycles(OTHERS_WINDOW);
    board.stop_window(cycle_now);
    ratio = others_ratio("slow output");
    $display("FIGURE slow_others_ratio %0.3f", ratio);
    egress.set_drain(BLOCKED_OUTPUT, 1, 100);
    drain(2000);
    ingress.refill_delay_min = 1;
    ingress.refill_delay_max = 1;
endtask

// ----------------------------------------------------------------------------
// Holds and second grants of mixed lengths
// ----------------------------------------------------------------------------
// Mixed lengths at moderate load between every input and output, so that
// holds of one to three slots meet iteration-1 accepts everywhere. Then
// mixed lengths backlogged from input i to outputs i+a and i+b, with the
// offsets drawn again in each of eight rounds, so that outputs often lose
// their first grant to another accept and grant again in iteration 2.
task automatic mixed_holds();
    traffic_all(0.3, 2, 8);
    wait_cycles(1200);
    drain(1000);
    for (int round = 0; round < 8; round++) begin
        logic [15:0] offsets;
        offsets = '0;
        while ($countones(offsets) < 2) begin
            offsets[random.below(PORTS)] = 1'b1;
        end
        for (int port = 0; port < PORTS; port++) begin
            source(port, 1.0, 16'((32'(offsets) << port) | (32'(offsets) >> (PORTS - port))), 2, 8);
            ingress.cfg[port].max_outstanding = 6;
        end
        wait_cycles(160);
        drain(400);
    end
endtask

// ----------------------------------------------------------------------------
// Cancellation as the grant-2 arbiters of another tile see it
// ----------------------------------------------------------------------------
// Input 1 keeps 3- and 4-flit packets queued for output 8, so about every
// second slot follows a final that holds it. Input 2 sends 4-flit packets
// to six outputs that no other input requests and 2-flit packets to output
// 10, input 3 2-flit packets to output 10 alone. Input 2 accepts its
// outputs in turn and mostly declines output 10's iteration-1 grant. Output
// 10 must then give its iteration-2 grant to input 3, since input 2's
// accept survives a final of input 1 that names another output. An output
// tile that saw input 2 as free would grant it again, and the allocator
// model would miss input 3's grant.
task automatic hold_cancel();
    int others [6];
    others = '{4, 5, 6, 7, 12, 13};
    source(1, 1.0, 16'(1) << 8, 3, 4);
    ingress.cfg[1].max_outstanding = 4;
    ingress.refill_delay_min = 0;
    ingress.refill_delay_max = 0;
    foreach (others[index]) begin
        ingress.refill_len[2][others[index]] = 4;
        ingress.push(2, others[index], 3, random.below(65536), -1, cycle_now, 0);
        ingress.push(2, others[index], 3, random.below(65536), -1, cycle_now, 0);
    end
    ingress.refill_len[2][10] = 2;
    ingress.refill_len[3][10] = 2;
    for (int count = 0; count < 4; count++) begin
        ingress.push(2, 10, 1, random.below(65536), -1, cycle_now, 0);
        ingress.push(3, 10, 1, random.below(65536), -1, cycle_now, 0);
    end
    wait_cycles(400);
    drain(1000);
endtask

// ----------------------------------------------------------------------------
// Guard threshold against waits just under it
// ----------------------------------------------------------------------------
// Fourteen inputs keep 8-flit packets queued for output 7, so each waits
// about 52 slots between its finals there, under the threshold of 64.
// Input 5 also sends 2-flit packets to output 12, which no other input
// requests. A queue of input 5 that turned urgent before 64 slots would
// hold those requests back, and the allocator model would miss their
// grants. The output 7 queue of input 5 is kept deep first, so that its
// count runs from its last final match, then one packet deep with a gap
// before each refill, so that it runs from a load without its request.
task automatic guard_threshold();
    int contested;
    int side;
    int depth;
    contested = 7;
    side      = 12;
    egress.set_buffer(contested, 96);
    for (int mode = 0; mode < 2; mode++) begin
        ingress.refill_delay_min = 2 * mode;
        ingress.refill_delay_max = 4 * mode;
        for (int port = 0; port < PORTS; port++) begin
            if (port == 9 || port == side) begin
                continue;
            end
            depth = (mode == 1 && port == 5) ? 1 : 3;
            ingress.refill_len[port][contested] = 8;
            for (int count = 0; count < depth; count++) begin
                ingress.push(port, contested, 7, random.below(65536), -1, cycle_now, 0);
            end
        end
        ingress.refill_len[5][side] = 2;
        ingress.push(5, side, 1, random.below(65536), -1, cycle_now, 0);
        ingress.push(5, side, 1, random.below(65536), -1, cycle_now, 0);
        wait_cycles(500);
        drain(1500);
    end
    ingress.refill_delay_min = 1;
    ingress.refill_delay_max = 1;
endtask

// ============================================================================
// Flowlet sweep, around the fairness traffic
// ============================================================================
// With k = 0 an entry is old 32,768 cycles after its last update. Every
// input writes groups 0 to 14 three cycles apart and group 15 100 cycles
// later, and the fairness traffic, which has no adaptive descriptor, runs
// while they age. The same descriptors come again 32,774 cycles after each
// first one, so each lands within the 16 cycles in which its entry is old
// but not yet swept. Their reads stop the sweep, which then steps two
// entries for every three cycles, so on every input one of them updates the
// entry that the sweep visits in that cycle, and the update must win. Group
// 15 is swept after these updates, and its clear must leave every other
// entry alone. Tile k leaves groups k and k+8 out of the second round on
// both its inputs, so that every entry of every local input is swept in
// some tile. With the levels reversed, the groups that came again must
// then hit and the others must miss.
localparam longint SWEEP_AGE = 32774;

function automatic bit sweep_left(int port, int group);
    return group == GROUPS - 1 || group % 8 == port / 2;
endfunction

longint sweep_first [PORTS][GROUPS];
int     sweep_hash [PORTS][GROUPS];
int     sweep_output [PORTS][GROUPS];

task automatic sweep_start();
    int tags [PORTS][GROUPS];
    // Group writes with clk at 100 MHz, where an APB access takes a tenth
    // of the clk cycles
    set_clk_period(10.3);
    set_weights(0, 0, 1);
    set_flowlet(0, 16'hFFFF);
    for (int g = 0; g < GROUPS; g++) begin
        group_write(g, 2 + g % 3, (5*g + 1) % 16, (5*g + 4) % 16, (5*g + 7) % 16, (5*g + 10) % 16);
    end
    set_clk_period(period_ns);
    for (int out = 0; out < PORTS; out++) begin
        remote_level[out] = out;
    end
    apply_remote();
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS; g++) begin
            sweep_hash[port][g]   = {8'h5A, 8'(port * 16 + g)};
            sweep_output[port][g] = remote_choice(g, sweep_hash[port][g]);
            tags[port][g] = new_tag();
            ingress.push(port, 16 + g, 1, sweep_hash[port][g], sweep_output[port][g],
                         cycle_now + 4 + ((g < 15) ? 3 * g : 3 * 14 + 100), tags[port][g]);
        end
    end
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS; g++) begin
            wait_tag(tags[port][g], 600);
            sweep_first[port][g] = ingress.accept_cycle_of_tag[tags[port][g]];
        end
    end
    drain(200);
endtask

task automatic sweep_finish();
    int     tags [PORTS][GROUPS];
    longint taken;
    longint swept;
    $display("note: fairness traffic ended %0d cycles before the flowlet age",
             sweep_first[0][0] + SWEEP_AGE - 20 - cycle_now);
    if (cycle_now > sweep_first[0][0] + SWEEP_AGE - 20) begin
        bench_error("bench: the fairness traffic outlasted the flowlet age");
    end
    while (cycle_now < sweep_first[0][0] + SWEEP_AGE - 20) begin
        wait_cycles(1);
    end
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS - 1; g++) begin
            if (sweep_left(port, g)) begin
                continue;
            end
            tags[port][g] = new_tag();
            ingress.push(port, 16 + g, 1, sweep_hash[port][g], sweep_output[port][g],
                         sweep_first[port][g] + SWEEP_AGE, tags[port][g]);
        end
    end
    swept = 0;
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS - 1; g++) begin
            if (sweep_left(port, g)) begin
                continue;
            end
            wait_tag(tags[port][g], 200);
            taken = ingress.accept_cycle_of_tag[tags[port][g]];
            if (taken != sweep_first[port][g] + SWEEP_AGE) begin
                bench_error($sformatf("bench: input %0d group %0d came again %0d cycles after its first write",
                                      port, g, taken - sweep_first[port][g]));
            end
        end
        if (sweep_first[port][GROUPS - 1] > swept) begin
            swept = sweep_first[port][GROUPS - 1];
        end
    end
    while (cycle_now < swept + 32768 + 40) begin
        wait_cycles(1);
    end
    for (int out = 0; out < PORTS; out++) begin
        remote_level[out] = 15 - out;
    end
    apply_remote();
    for (int port = 0; port < PORTS; port++) begin
        for (int g = 0; g < GROUPS; g++) begin
            ingress.push(port, 16 + g, 1, sweep_hash[port][g],
                         sweep_left(port, g) ? remote_choice(g, sweep_hash[port][g]) : sweep_output[port][g],
                         cycle_now, 0);
        end
    end
    drain(1000);
endtask

// ============================================================================
// reset_core: rst_n alone in mid-traffic
// ============================================================================
task automatic run_reset_core();
    bit          error;
    logic [31:0] value;
    realtime     asserted_at;
    bit          write;
    all_buffers(40, 1, 100);
    for (int out = 0; out < 4; out++) begin
        egress.buffer[out] = 8 + out;
    end
    power_on(100.0);
    traffic_all(0.5, 2, 4);
    wait_cycles(300);

    // An APB write that starts in the core reset fails and changes nothing
    shift_phase();
    fork
        pulse_core_reset(80.0);
        begin
            repeat (3) @(posedge pclk);
            apb_write(reg_addr(R_PORT_EN), 32'h0000_0F0F, error);
            if (!error) begin
                bench_error("APB write during the core reset completed without pslverr");
            end
        end
    join
    repeat (4) @(posedge pclk);
    reg_check(R_PORT_EN);
    wait_cycles(200);

    // A descriptor on every input and an APB write in the first cycle after release
    shift_phase();
    rst_n = 1'b0;
    #(80.0);
    rst_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
        ingress.push(port, random.below(16), 1, random.below(65536), -1, 0, 0);
    end
    apb_write(reg_addr(R_WEIGHTS), 32'h0000_0123, error);
    if (!error) begin
        reg_expect[R_WEIGHTS] = 32'h0000_0123;
    end
    $display("note: write in the first pclk cycle after the core reset: pslverr %0d", error);
    reg_check(R_WEIGHTS);
    reg_write(R_WEIGHTS, 32'h0000_0111);
    wait_cycles(200);

    // rst_n in each pclk edge of a transfer
    for (int phase = 0; phase < 10; phase++) begin
        shift_phase();
        write = (phase % 2 == 0);
        value = 32'h0003_0100 + 32'(phase);
        fork
            begin
                if (write) begin
                    apb_write(reg_addr(R_FLOWLET), value, error);
                end else begin
                    apb_read(reg_addr(R_FLOWLET), value, error);
                end
            end
            begin
                repeat (phase + 1) @(posedge pclk);
                #(real'(random.below(9000)) / 1000.0);
                asserted_at = $realtime;
                pulse_core_reset(80.0);
            end
        join
        $display("note: rst_n at edge %0d: %s completed %0.1f ns after the reset, pslverr %0d", phase,
                 write ? "write" : "read", u_apb.completed_at - asserted_at, error);
        if (u_apb.completed_at > asserted_at + 40.0 && !error) begin
            bench_error($sformatf("APB %s in flight at the core reset completed without pslverr (edge %0d)",
                                  write ? "write" : "read", phase));
        end
        repeat (4) @(posedge pclk);
        reg_check(R_FLOWLET);
        wait_cycles(60);
    end
    drain(2000);
    finish_checks(1);
endtask

// ============================================================================
// reset_apb: presetn alone in mid-traffic
// ============================================================================
task automatic run_reset_apb();
    bit          error;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    realtime     asserted_at;
    realtime     completed_at;
    bit          write_error;
    int          tag;
    all_buffers(40, 1, 100);
    for (int out = 0; out < 4; out++) begin
        egress.buffer[out] = 8;
    end
    power_on(100.0);
    set_weights(0, 0, 1);
    set_flowlet(4, 4000);
    for (int port = 0; port < PORTS; port++) begin
        if (port != 9) begin
            source(port, 0.4, 16'hFFFF, 2, 4);
        end
    end
    wait_cycles(200);

    // presetn in each pclk edge of a write: a write reported failed never
    // lands later, one reported done has landed
    for (int phase = 0; phase < 10; phase++) begin
        shift_phase();
        held = reg_expect[R_GROUP + 9];
        value  = group_value(1 + random.below(4), random.below(16), random.below(16), random.below(16), random.below(16));
        fork
            apb_write(reg_addr(R_GROUP + 9), value, write_error);
            begin
                repeat (phase + 1) @(posedge pclk);
                #(real'(random.below(9000)) / 1000.0);
                asserted_at = $realtime;
                pulse_apb_reset(80.0);
            end
        join
        completed_at = u_apb.completed_at;
        repeat (4) @(posedge pclk);
        apb_read(reg_addr(R_GROUP + 9), first, error);
        repeat (8) @(posedge pclk);
        apb_read(reg_addr(R_GROUP + 9), second, error);
        if (first !== second) begin
            bench_error($sformatf("GROUP_9 changed from %h to %h after the APB reset (edge %0d)", first, second, phase));
        end
        if (first !== value && (!write_error || first !== held || completed_at < asserted_at)) begin
            bench_error($sformatf("GROUP_9 reads %h after a write of %h across the APB reset (edge %0d)", first, value, phase));
        end
        $display("note: presetn at edge %0d: write completed %0.1f ns after the reset, pslverr %0d, %s", phase,
                 completed_at - asserted_at, write_error, (first === value) ? "landed" : "not landed");
        reg_expect[R_GROUP + 9] = second;
        wait_cycles(40);
    end

    // A group write just before presetn is not repeated: the flow pinned
    // after it keeps its output
    for (int trial = 0; trial < 3; trial++) begin
        remote_level[2] = 0;
        remote_level[3] = 9;
        apply_remote();
        if (trial == 1) begin
            reg_write(R_WEIGHTS, reg_expect[R_WEIGHTS]);
        end
        group_write(5, 2, 2, 3, 0, 0);
        tag = probe_async(9, 21, 16'h5A00 + trial, 2);
        repeat (2) @(posedge pclk);
        #(real'(random.below(5000)) / 1000.0);
        pulse_apb_reset(80.0);
        if (trial == 2) begin
            // Access in the first pclk cycle after the release
            apb_write(reg_addr(R_WEIGHTS), 32'h0000_0200, error);
            if (!error) begin
                reg_expect[R_WEIGHTS] = 32'h0000_0200;
            end
            $display("note: write in the first pclk cycle after the APB reset: pslverr %0d", error);
        end
        repeat (10) @(posedge pclk);
        remote_level[2] = 9;
        remote_level[3] = 0;
        apply_remote();
        wait_tag(tag, 400);
        probe(9, 21, 16'h5A00 + trial, 2);
        reg_check(R_GROUP + 5);
    end
    reg_check_all();

    // The sweeps run while the backlog of outputs 0 to 3 drains
    ingress.stop_sources();
    presetn_sweeps();

    // Outputs 0 to 3 take one packet per credit round trip, so their
    // backlog needs up to about 4,100 cycles
    drain(6000);
    dropped_sweeps();
    finish_checks(1);
endtask

// ----------------------------------------------------------------------------
// Writes held across presetn, swept over the access
// ----------------------------------------------------------------------------
// presetn falls at each point of a write, from the setup phase to the pclk
// edge before pready, in steps of SWEEP_STEP with a random part within the
// step. The write must be performed exactly once and complete after the
// release. COLLISIONS shows the count of landings directly. ERROR and
// GROUP_13 show a second landing when something changes between the two:
// a tile sets the cleared ERROR bit during presetn, and a flow stores a new
// output in the group's entry during presetn.
//
// A write whose pready would come within 3 pclk cycles has been performed,
// because its acknowledge crosses a four-flop synchronizer to pclk. At those
// points (late) the write has landed before presetn, so the ERROR bit set
// during presetn must stay set and the flow must have missed.
localparam realtime SWEEP_STEP      = 5.0;
localparam realtime RESET_TO_INJECT = 20.0;
localparam int      ERROR_INPUT     = 6;
localparam int      ERROR_OUTPUT    = 14;
localparam int      FLOW_INPUT      = 9;
localparam int      FLOW_GROUP      = 13;
localparam logic [15:0] FLOW_HASH   = 16'h6D00;

realtime sweep_access;
realtime sweep_fell;
longint  sweep_release_cycle;

task automatic presetn_sweeps();
    bit          error;
    realtime     longest;
    int          points;
    logic [31:0] list;
    int          stored;

    // Longest plain write, from the setup phase to pready
    longest = 0.0;
    for (int count = 0; count < 4; count++) begin
        shift_phase();
        reg_write(R_ERROR, 32'h0);
        if (u_apb.completed_at - u_apb.started_at > longest) begin
            longest = u_apb.completed_at - u_apb.started_at;
        end
    end
    sweep_access = longest;
    points = $rtoi((longest - 10.0) / SWEEP_STEP);
    $display("note: plain write takes %0.1f ns, %0d points a sweep", longest, points);

    // COLLISIONS: one entry of group 12 on each input, then colliding tags
    reg_write(R_GROUP + 12, group_value(1, 10, 0, 0, 0));
    for (int port = 0; port < PORTS; port++) begin
        ingress.push(port, 28, 1, 16'h1200, 10, cycle_now + port % 2, 0);
    end
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
        for (int count = 0; count < (3 * points + 10 + PORTS - 1) / PORTS; count++) begin
            ingress.push(port, 28, 1, 16'h3400, 10, cycle_now, 0);
        end
    end
    for (int waited = 0; waited < 200 && !descriptors_taken(); waited++) begin
        wait_cycles(1);
    end
    wait_cycles(20);
    reg_expect[R_COLLISIONS] = 32'(collisions_next(int'(reg_expect[R_COLLISIONS]),
                                                   PORTS * ((3 * points + 10 + PORTS - 1) / PORTS), 0, 32'h0));
    collisions_check("before_sweep");

    // GROUP_13: the flow starts on output 12
    list = group_value(2, 12, 13, 0, 0);
    reg_write(R_GROUP + FLOW_GROUP, list);
    favor(FLOW_GROUP, 0);
    probe(FLOW_INPUT, 16 + FLOW_GROUP, FLOW_HASH, 12);
    stored = 12;

    for (int point = 0; point < points; point++) begin
        realtime offset;
        offset = SWEEP_STEP * real'(point) + real'(random.below(int'(SWEEP_STEP * 1000.0))) / 1000.0;
        if (offset > sweep_access - 10.5) begin
            offset = sweep_access - 10.5;
        end
        collisions_across(offset);
        error_across(offset);
        group_across(offset, list, stored);
    end
    reg_check_all();
endtask

function automatic bit descriptors_taken();
    for (int port = 0; port < PORTS; port++) begin
        if (ingress.queued(port) != 0) begin
            return 0;
        end
    end
    return 1;
endfunction

// presetn falls offset ns after the setup phase and is held 80 ns
task automatic reset_during_write(realtime offset);
    @(posedge pclk);
    #(1.0 + offset);
    sweep_fell = $realtime;
    presetn = 1'b0;
    #(80.0);
    presetn = 1'b1;
    sweep_release_cycle = cycle_now;
endtask

function automatic bit sweep_late(realtime offset);
    return offset >= sweep_access - 30.0;
endfunction

// Common verdict of one write across presetn
function automatic void across_verdict(string name, realtime offset, bit error);
    if (u_apb.completed_at < sweep_fell + 80.0) begin
        bench_error($sformatf("%s write across presetn at %0.1f ns: completed %0.1f ns after presetn fell, before the release",
                              name, offset, u_apb.completed_at - sweep_fell));
    end
    if (error) begin
        bench_error($sformatf("%s write across presetn at %0.1f ns completed with pslverr", name, offset));
    end
endfunction

task automatic collisions_across(realtime offset);
    bit          error;
    logic [31:0] data;
    int          previous;
    shift_phase();
    previous = int'(reg_expect[R_COLLISIONS]);
    fork
        apb_write(reg_addr(R_COLLISIONS), 32'd3, error);
        reset_during_write(offset);
    join
    across_verdict("COLLISIONS", offset, error);
    apb_read(reg_addr(R_COLLISIONS), data, error);
    $display("note: COLLISIONS write of 3 across presetn at %0.1f ns%s: %0d to %0d", offset,
             sweep_late(offset) ? " (late)" : "", previous, data);
    if (data !== 32'(previous - 3)) begin
        bench_error($sformatf("COLLISIONS reads %0d after a write of 3 across presetn at %0.1f ns, expected %0d",
                              data, offset, previous - 3));
    end
    reg_expect[R_COLLISIONS] = data;
endtask

// The ingress breaks the slot rule on input 6: descriptor A waits behind an
// 8-flit packet, and descriptor B, taken with A's slot before A is read,
// overwrites A's word with another length. A's read then fails the length
// check, and the tile sets ERROR bit 6. The models are told of the reuse,
// so that each write, grant and delivery is still judged.
function automatic int tagged_packet(int tag);
    foreach (board.pkt[index]) begin
        if (board.pkt[index].tag == tag) begin
            return index;
        end
    end
    return -1;
endfunction

task automatic slot_fault(output int tag, output longint flipped);
    int first;
    int second;
    int second_tag;
    int slot;
    int wait_count;
    tag        = new_tag();
    second_tag = new_tag();
    flipped    = -1;
    ingress.push(ERROR_INPUT, ERROR_OUTPUT, 7, random.below(65536), -1, cycle_now, 0);
    ingress.push(ERROR_INPUT, ERROR_OUTPUT, 1, random.below(65536), -1, cycle_now, tag);

    // A written
    first = -1;
    for (wait_count = 0; wait_count < 40; wait_count++) begin
        wait_cycles(1);
        first = tagged_packet(tag);
        if (first >= 0 && board.pkt[first].written) begin
            break;
        end
    end
    if (first < 0 || !board.pkt[first].written) begin
        bench_error("bench: descriptor A of the slot fault was not written");
        return;
    end
    slot = board.pkt[first].slot;

    // B takes A's slot
    board.slot_owner[ERROR_INPUT][slot] = -1;
    ingress.slot_busy[ERROR_INPUT][slot] = 0;
    ingress.last_freed[ERROR_INPUT] = slot;
    ingress.reuse_pct = 100;
    ingress.push(ERROR_INPUT, ERROR_OUTPUT, 3, random.below(65536), -1, cycle_now, second_tag);
    second = -1;
    for (wait_count = 0; wait_count < 40; wait_count++) begin
        wait_cycles(1);
        second = tagged_packet(second_tag);
        if (second >= 0 && board.pkt[second].written) begin
            break;
        end
    end
    ingress.reuse_pct = 25;
    if (second < 0 || !board.pkt[second].written || board.pkt[second].slot != slot || board.pkt[first].granted >= 0) begin
        bench_error($sformatf("bench: descriptor B of the slot fault did not overwrite slot %0d before its read", slot));
        return;
    end
    flipped = cycle_now;

    // A is granted first, then B, from the same slot
    board.slot_owner[ERROR_INPUT][slot] = first;
    for (wait_count = 0; wait_count < 60 && board.pkt[first].granted < 0; wait_count++) begin
        wait_cycles(1);
    end
    board.slot_owner[ERROR_INPUT][slot] = second;
    ingress.slot_busy[ERROR_INPUT][slot] = 1;
endtask

task automatic error_across(realtime offset);
    bit          error;
    logic [31:0] data;
    int          tag;
    longint      flipped;
    shift_phase();
    fork
        apb_write(reg_addr(R_ERROR), 32'(1) << ERROR_INPUT, error);
        reset_during_write(offset);
        begin
            @(posedge pclk);
            #(1.0 + offset + RESET_TO_INJECT);
            slot_fault(tag, flipped);
        end
    join
    across_verdict("ERROR", offset, error);
    wait_tag(tag, 200);
    if (flipped < 0 || !board.finished.exists(tag) || board.finished[tag].granted <= flipped + 1
            || board.finished[tag].granted + 8 > sweep_release_cycle) begin
        bench_error($sformatf("bench: the slot fault at %0.1f ns was not read during presetn (written %0d, release %0d)",
                              offset, flipped, sweep_release_cycle));
    end
    apb_read(reg_addr(R_ERROR), data, error);
    $display("note: ERROR clear across presetn at %0.1f ns%s: bit %0d set during presetn reads %0d", offset,
             sweep_late(offset) ? " (late)" : "", ERROR_INPUT, data[ERROR_INPUT]);
    if (data & ~(32'(1) << ERROR_INPUT)) begin
        bench_error($sformatf("ERROR reads %h, only bit %0d was set", data, ERROR_INPUT));
    end
    if (sweep_late(offset) && !data[ERROR_INPUT]) begin
        bench_error($sformatf("ERROR bit %0d set during presetn was cleared by the write performed before presetn at %0.1f ns",
                              ERROR_INPUT, offset));
    end
    reg_expect[R_ERROR] = data;
    reg_write(R_ERROR, 32'(1) << ERROR_INPUT);
endtask

// The flow's entry holds stored. The other candidate is cheaper while the
// write is in flight and stored again afterwards, so the probe during presetn
// misses only if the write has landed, and the probe after it keeps that
// probe's output unless the entries were cleared again.
task automatic group_across(realtime offset, logic [31:0] list, inout int stored);
    bit     error;
    int     during;
    int     after;
    int     tag;
    int     other;
    other = (stored == 12) ? 13 : 12;
    favor(FLOW_GROUP, other - 12);
    shift_phase();
    board.group_write_start(FLOW_GROUP, list, cycle_now);
    fork
        apb_write(reg_addr(R_GROUP + FLOW_GROUP), list, error);
        reset_during_write(offset);
        begin
            @(posedge pclk);
            #(1.0 + offset + RESET_TO_INJECT);
            tag = probe_async(FLOW_INPUT, 16 + FLOW_GROUP, FLOW_HASH, -1);
        end
    join
    board.group_write_done(FLOW_GROUP, cycle_now, 1);
    across_verdict($sformatf("GROUP_%0d", FLOW_GROUP), offset, error);
    wait_tag(tag, 200);
    during = output_of(tag);
    favor(FLOW_GROUP, stored - 12);
    tag = probe_async(FLOW_INPUT, 16 + FLOW_GROUP, FLOW_HASH, -1);
    wait_tag(tag, 200);
    after = output_of(tag);
    $display("note: GROUP_%0d write across presetn at %0.1f ns%s: flow on %0d, %0d during presetn, %0d after",
             FLOW_GROUP, offset, sweep_late(offset) ? " (late)" : "", stored, during, after);
    if (after != during) begin
        bench_error($sformatf("GROUP_%0d write across presetn at %0.1f ns cleared the entries again: the flow moved from output %0d to %0d",
                              FLOW_GROUP, offset, during, after));
    end
    if (sweep_late(offset) && during != other) begin
        bench_error($sformatf("GROUP_%0d write performed before presetn at %0.1f ns left the flow on output %0d",
                              FLOW_GROUP, offset, during));
    end
    stored = after;
endtask

// ----------------------------------------------------------------------------
// Accesses dropped at presetn
// ----------------------------------------------------------------------------
// A master reset by presetn drops its access: psel and penable are low from
// the first pclk edge at which presetn is low. The bench's master holds its
// access instead, so the dropped access is driven here on the master's
// outputs, 1 ns after the pclk edge as the master drives them. The access
// set up after the release must be performed on its own: a read returns its
// register and a write lands, both with pslverr 0, within the master's limit
// of 64 pclk cycles.
//
// Three kinds of access are dropped: a read of ID, a write of GROUP_7, and
// an access to the unmapped offset 0x020, read and write in turn. Each kind
// runs eight cases. Case c drops at point c mod P, where the P points are
// the pclk cycles from the setup phase to the cycle before pready, with a
// random instant in the cycle. The new access is set up (4 + kind - c) mod 8
// cycles after the release, and is a read of GROUP_7 or a write of GROUP_11,
// changing every second case. Every kind thus meets every point and every
// delay, and every delay meets both a read and a write. A later drop meets
// a shorter wait. An acknowledge that came back during presetn is still
// pending in the first cycles after the release, so in every kind the waits
// of 0 and 1 cycle follow the drop of a sent access. Not run: the full cross
// of kind, point, delay and direction, presetn in the cycle in which pready
// is presented, a second presetn before the dropped access's acknowledge
// returns, and rst_n near the drop.
//
// The slave sends an access to clk at the pclk edge that ends its first
// access-phase cycle, if its copy of presetn is deasserted at that edge.
// presetn falls from 1.5 ns after a pclk edge to 0.5 ns before the next, so
// the dropped write lands if and only if presetn falls after that edge.
localparam logic [11:0] UNMAPPED_OFFSET = 12'h020;
localparam int          DROPPED_GROUP   = 7;
localparam int          NEXT_GROUP      = 11;

task automatic dropped_sweeps();
    realtime plain;
    int      points;
    int      cases;
    int      failed;
    int      errors_before;

    // Points of a plain access
    shift_phase();
    reg_check(R_GROUP + DROPPED_GROUP);
    plain  = u_apb.completed_at - u_apb.started_at;
    points = $rtoi((plain + 1.0) / 10.0 + 0.5) - 1;
    cases  = (points > 8) ? points : 8;
    $display("note: plain read takes %0.1f ns, %0d points to drop an access at", plain, points);
    if (points < 3) begin
        bench_error($sformatf("bench: a plain access of %0.1f ns leaves %0d points to drop an access at", plain, points));
        return;
    end

    failed = 0;
    for (int kind = 0; kind < 3; kind++) begin
        for (int index = 0; index < cases; index++) begin
            errors_before = error_count;
            dropped_case(kind, index % points, (12 + kind - index % 8) % 8, index % 2 == 1, (index / 2 + kind) % 2 == 1);
            if (error_count != errors_before) begin
                failed++;
            end
        end
    end
    $display("note: %0d of %0d accesses after a dropped access failed", failed, 3 * cases);
    reg_check_all();
endtask

// Setup phase, access phase, and psel and penable low from the first pclk
// edge at which presetn is low
task automatic drop_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    #(1.0);
    u_apb.psel    = 1'b1;
    u_apb.penable = 1'b0;
    u_apb.pwrite  = write;
    u_apb.paddr   = addr;
    u_apb.pwdata  = wdata;
    forever begin
        @(posedge pclk);
        if (presetn === 1'b0) begin
            break;
        end
        if (apb_pready === 1'b1) begin
            bench_error($sformatf("bench: the access to %h to be dropped completed before presetn", addr));
            break;
        end
        #(1.0);
        u_apb.penable = 1'b1;
    end
    #(1.0);
    u_apb.psel    = 1'b0;
    u_apb.penable = 1'b0;
endtask

// A read that must return the expected value, which then follows the read
task automatic drop_check(int index, string step);
    logic [31:0] data;
    bit          error;
    apb_read(reg_addr(index), data, error);
    if (error || data !== reg_expect[index]) begin
        bench_error($sformatf("%s reads %h with pslverr %0d after %s, expected %h",
                              reg_name(index), data, error, step, reg_expect[index]));
    end
    if (!error) begin
        reg_expect[index] = data;
    end
endtask

// One dropped access and the access after the release
task automatic dropped_case(int kind, int point, int delay, bit unmapped_write, bit next_write);
    logic [11:0] addr;
    bit          write;
    logic [31:0] wdata;
    string       dropped;
    string       next;
    string       step;
    string       reached;
    realtime     edge_at;
    realtime     offset;
    realtime     fell_at;
    bit          sent;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    int          cycles;

    // Access to drop
    case (kind)
        0: begin
            addr    = reg_addr(R_ID);
            write   = 1'b0;
            wdata   = 32'hDEAD_BEEF;
            dropped = "ID read";
        end
        1: begin
            addr    = reg_addr(R_GROUP + DROPPED_GROUP);
            write   = 1'b1;
            wdata   = 32'h0001_0000 | 32'(random.below(65536));
            if (wdata == reg_expect[R_GROUP + DROPPED_GROUP]) begin
                wdata ^= 32'h1;
            end
            dropped = $sformatf("GROUP_%0d write", DROPPED_GROUP);
        end
        default: begin
            addr    = UNMAPPED_OFFSET;
            write   = unmapped_write;
            wdata   = write ? random.next32() : 32'hDEAD_BEEF;
            dropped = "unmapped read";
            if (write) begin
                dropped = "unmapped write";
            end
        end
    endcase

    // Drop and release
    shift_phase();
    if (kind == 1) begin
        board.group_write_start(DROPPED_GROUP, wdata, cycle_now);
    end
    @(posedge pclk);
    edge_at = $realtime;
    offset  = 10.0 * real'(point) + 0.5 + real'(random.below(8001)) / 1000.0;
    fell_at = edge_at + 1.0 + offset;
    fork
        drop_access(write, addr, wdata);
        begin
            #(fell_at - $realtime);
            pulse_apb_reset(80.0);
        end
    join
    sent = (fell_at > edge_at + 20.0);

    // New access
    repeat (delay) @(posedge pclk);
    if (next_write) begin
        value = 32'h0002_0000 | 32'(random.below(65536));
        if (value == reg_expect[R_GROUP + NEXT_GROUP]) begin
            value ^= 32'h1;
        end
        next = $sformatf("GROUP_%0d write", NEXT_GROUP);
        board.group_write_start(NEXT_GROUP, value, cycle_now);
        apb_write(reg_addr(R_GROUP + NEXT_GROUP), value, error);
        board.group_write_done(NEXT_GROUP, cycle_now, !error);
    end else begin
        next = $sformatf("GROUP_%0d read", DROPPED_GROUP);
        apb_read(reg_addr(R_GROUP + DROPPED_GROUP), data, error);
    end
    cycles = $rtoi((u_apb.completed_at - u_apb.started_at + 1.0) / 10.0 + 0.5);
    if (kind == 1) begin
        if (sent) begin
            reg_expect[R_GROUP + DROPPED_GROUP] = wdata;
        end
        board.group_write_done(DROPPED_GROUP, cycle_now, sent);
    end
    reached = "not sent";
    if (sent) begin
        reached = "sent";
    end
    step = $sformatf("%s dropped at %0.1f ns (%s) and %s set up in pclk cycle %0d after the release",
                     dropped, offset, reached, next, delay + 1);
    $display("note: %s: %0d cycles, pslverr %0d", step, cycles, error);

    // Response and effect
    if (error) begin
        bench_error($sformatf("%s: pslverr 1", step));
    end
    if (next_write) begin
        if (!error) begin
            reg_expect[R_GROUP + NEXT_GROUP] = value;
        end
        drop_check(R_GROUP + NEXT_GROUP, step);
    end else if (!error && data !== reg_expect[R_GROUP + DROPPED_GROUP]) begin
        bench_error($sformatf("%s: read %h, expected %h", step, data, reg_expect[R_GROUP + DROPPED_GROUP]));
    end
    if (kind == 1) begin
        drop_check(R_GROUP + DROPPED_GROUP, step);
    end
endtask

// ============================================================================
// apb: register map, access rules and the port enables
// ============================================================================
task automatic run_apb();
    logic [11:0] unmapped [12];
    logic [31:0] data;
    bit          error;
    longint      taken [PORTS];
    // The run keeps clk at 100 MHz, the rate of shift and capture, until its
    // last block. The clk half of the bridge then needs several pclk cycles,
    // so an access that completed before its acknowledge returned would read
    // the previous access's data.
    all_buffers(64, 1, 100);
    egress.buffer[15] = 0;
    set_clk_period(10.3);
    power_on(200.0);

    // Reset values
    reg_check_all();

    // Writable bits, then a distinct value in each register
    for (int index = 0; index < REGS; index++) begin
        if (index != R_ERROR && index != R_COLLISIONS) begin
            reg_write(index, 32'hFFFF_FFFF);
            reg_check(index);
        end
    end
    for (int index = 0; index < REGS; index++) begin
        if (index != R_ERROR && index != R_COLLISIONS && index != R_PORT_EN) begin
            reg_write(index, random.next32());
        end
    end
    reg_check_all();

    // Status registers and ID
    reg_write(R_ERROR, 32'hFFFF_FFFF);
    reg_write(R_COLLISIONS, 32'h0000_1234);
    reg_write(R_ID, 32'h0000_0000);
    reg_check(R_ERROR);
    reg_check(R_COLLISIONS);
    reg_check(R_ID);

    // Addresses no register decodes
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0C0,
                 12'h100, 12'h204, 12'h440, 12'h840, 12'h844, 12'hFFC};
    foreach (unmapped[index]) begin
        apb_read(unmapped[index], data, error);
        if (!error || data !== 32'h0) begin
            bench_error($sformatf("read of unmapped %h: pslverr %0d, data %h", unmapped[index], error, data));
        end
        apb_write(unmapped[index], 32'hFFFF_FFFF, error);
        if (!error) begin
            bench_error($sformatf("write of unmapped %h completed without pslverr", unmapped[index]));
        end
    end
    reg_check_all();
    for (int index = 0; index < REGS; index++) begin
        if (reg_mask(index) != 0 && index != R_ERROR && index != R_COLLISIONS) begin
            reg_write(index, reg_default(index));
        end
    end

    // A disabled input takes no descriptor, its queued packets still leave
    for (int port = 0; port < PORTS; port++) begin
        ingress.push(port, 15, 1, random.below(65536), -1, cycle_now, 0);
    end
    wait_cycles(60);
    check_cong_out(15, 15);
    reg_write(R_PORT_EN, 32'h0000_FF00);
    for (int port = 0; port < PORTS; port++) begin
        taken[port] = ingress.accepted[port];
        for (int count = 0; count < 3; count++) begin
            ingress.push(port, port % 15, 1, random.below(65536), -1, cycle_now, 0);
        end
    end
    egress.set_buffer(15, 64);
    wait_cycles(200);
    for (int port = 0; port < 8; port++) begin
        if (ingress.accepted[port] != taken[port]) begin
            bench_error($sformatf("disabled input %0d took %0d descriptors", port, ingress.accepted[port] - taken[port]));
        end
    end
    foreach (board.pkt[id]) begin
        if (board.pkt[id].group == 15) begin
            bench_error($sformatf("input %0d: packet for output 15 not scheduled while its input is disabled",
                                  board.pkt[id].port));
        end
    end
    reg_write(R_PORT_EN, 32'h0000_FFFF);
    drain(1000);

    // COLLISIONS: a second tag on a young entry of one group
    group_write(0, 2, 1, 2, 0, 0);
    board.flow_gap_cycles = (64 - 2) * 16 - 8;
    wait_cycles(40);
    probe(3, 16, 16'h1100, -1);
    probe(3, 16, 16'h2200, -1);
    probe(3, 16, 16'h2200, -1);
    reg_expect[R_COLLISIONS] = 32'd2;
    collisions_check("probes");
    reg_write(R_COLLISIONS, 32'h0);
    collisions_check("write_zero");
    probe(3, 16, 16'h3300, -1);
    reg_expect[R_COLLISIONS] += 1;
    collisions_check("probe");
    reg_write(R_COLLISIONS, 32'hFFFF_0002);
    collisions_check("high_bits");
    drain(500);
    board.flow_gap_cycles = 0;

    set_clk_period(period_ns);
    collision_streams();
    finish_checks(1);
endtask

// ----------------------------------------------------------------------------
// COLLISIONS under streams of collisions
// ----------------------------------------------------------------------------
// Input p sends to group p/4, whose list is outputs 4(p/4) to 4(p/4)+3, and
// with all weights 0 its first descriptor picks index p mod 4, output p.
// Every later descriptor of the input carries another tag and hits that
// young entry, so it counts exactly one collision. Every checked read is
// printed on a 'collisions' line, and these lines must equal the revision 2
// column of the reference model's table of COLLISIONS reads.
localparam logic [15:0] TAG_FIRST   = 16'h5A00;
localparam logic [15:0] TAG_COLLIDE = 16'hC300;

task automatic collision_streams();
    logic [31:0] read_back;
    set_weights(0, 0, 0);
    set_flowlet(4, 16'hFFFF);
    for (int q = 0; q < 4; q++) begin
        group_write(q, 4, 4*q, 4*q + 1, 4*q + 2, 4*q + 3);
    end
    for (int port = 0; port < PORTS; port++) begin
        ingress.push(port, 16 + port / 4, 1, TAG_FIRST | 16'(port % 4), port, cycle_now, 0);
    end
    drain(500);

    // Read, collisions, write of the value read
    collide(4, 0);
    collisions_check("stream_read");
    read_back = reg_expect[R_COLLISIONS];
    collide(3, 0);
    reg_write(R_COLLISIONS, read_back);
    collisions_check("stream_write_back");

    // Floor at 0, bits 19:16 set, and counting up again
    reg_write(R_COLLISIONS, 32'h000F_0005);
    collisions_check("stream_floor");
    collide(2, 0);
    collisions_check("stream_count_up");

    // Writes that land while collisions are counted
    collide(298, 0);
    collisions_check("window1_read");
    collisions_window("window1", 2000, reg_expect[R_COLLISIONS]);
    collisions_window("window2", 2000, 32'd1000);
    collisions_window("window3", 2000, 32'd2500);

    // Saturation, a write at 0xFFFF, and a write while saturated and counting.
    // The inputs take at most eight descriptors a cycle together, so the
    // stream to 0xFFFF lasts about 7,900 cycles, some 4 s of this run.
    collide(32'h1_0000 - int'(reg_expect[R_COLLISIONS]) + 400, 0);
    collisions_check("saturated");
    reg_write(R_COLLISIONS, 32'h0000_0100);
    collisions_check("write_at_max");
    collide(300, 0);
    collisions_check("saturated_again");
    collisions_window("window_at_max", 2000, 32'h0);
    reg_write(R_COLLISIONS, 32'h0000_FFFF);
    collisions_check("clear_at_max");
    collide(7, 0);
    collisions_check("count_from_zero");
    reg_write(R_COLLISIONS, reg_expect[R_COLLISIONS]);
    collisions_check("cleared");
endtask

// Colliding descriptors spread over the inputs, odd inputs one cycle behind,
// so that some input is taken in every cycle. Tagged descriptors are left
// running for a window, the others are drained and counted.
task automatic collide(int count, bit running);
    int sent;
    for (int port = 0; port < PORTS; port++) begin
        sent = count / PORTS + ((port < count % PORTS) ? 1 : 0);
        for (int index = 0; index < sent; index++) begin
            ingress.push(port, 16 + port / 4, 1, TAG_COLLIDE | 16'(port % 4), port, cycle_now + 2 + port % 2,
                         running ? new_tag() : 0);
        end
    end
    if (!running) begin
        drain(count / 4 + 500);
        reg_expect[R_COLLISIONS] = 32'(collisions_next(int'(reg_expect[R_COLLISIONS]), count, 0, 32'h0));
    end
endtask

// A write of data while count collisions are counted. The edge at which the
// write lands in clk is not known, so the stream runs well before the APB
// write starts and well after it completes, and the step checks that a
// descriptor was taken in every cycle from LEAD_MARGIN before the start to
// LEAD_MARGIN after the completion. This assumes that a collision is counted
// less than LEAD_MARGIN cycles after its descriptor is taken.
//
// The read that follows is pinned only if the write gives the same count at
// whatever edge it lands: a write before the first collision and one after
// the last must agree, which holds when the count before the stream is at
// least the data and the count stays below 0xFFFF, or when the count is
// saturated and stays so. The read then shows that the write subtracted its
// data and that the collisions of its own edge were kept, the latter only
// in a cycle with a collision. It cannot show at which edge the write
// landed, nor how many collisions that edge carried.
localparam int LEAD_MARGIN = 24;

task automatic collisions_window(string step, int count, logic [31:0] data);
    int     first_tag;
    int     start_count;
    int     early;
    int     late;
    longint started;
    longint completed;
    longint taken;
    longint first_taken;
    longint last_taken;
    int     quiet;
    bit     busy [longint];
    bit     error;

    start_count = int'(reg_expect[R_COLLISIONS]);
    early  = collisions_next(start_count, count, 1, data);
    late   = collisions_next(collisions_next(start_count, count, 0, 32'h0), 0, 1, data);
    if (early != late) begin
        bench_error($sformatf("COLLISIONS %s: a write of %h gives %h or %h by its landing edge", step, data, early, late));
    end

    first_tag = next_tag + 1;
    collide(count, 1);
    wait_cycles(2 * LEAD_MARGIN);
    started = cycle_now;
    apb_write(reg_addr(R_COLLISIONS), data, error);
    completed = cycle_now;
    if (error) begin
        bench_error($sformatf("APB write of %h to COLLISIONS failed", data));
    end
    drain(count / 4 + 500);
    reg_expect[R_COLLISIONS] = 32'(early);

    first_taken = -1;
    last_taken  = -1;
    for (int tag = first_tag; tag <= next_tag; tag++) begin
        taken = ingress.accept_cycle_of_tag[tag];
        busy[taken] = 1;
        if (first_taken < 0 || taken < first_taken) begin
            first_taken = taken;
        end
        if (taken > last_taken) begin
            last_taken = taken;
        end
    end
    quiet = 0;
    for (longint cycle = started - LEAD_MARGIN; cycle <= completed + LEAD_MARGIN; cycle++) begin
        if (!busy.exists(cycle)) begin
            quiet++;
        end
    end
    $display("note: COLLISIONS %s: descriptors taken in cycles %0d to %0d, write from %0d to %0d, %0d cycles without one",
             step, first_taken, last_taken, started, completed, quiet);
    if (first_taken > started - LEAD_MARGIN || last_taken < completed + LEAD_MARGIN) begin
        bench_error($sformatf("COLLISIONS %s: the stream of cycles %0d to %0d does not cover the write of cycles %0d to %0d",
                              step, first_taken, last_taken, started, completed));
    end
    collisions_check(step);
endtask

// ============================================================================
// resets: both resets together, and each reset in each edge of a transfer
// ============================================================================
task automatic run_resets();
    bit          error;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] after;
    realtime     asserted_at;
    bit          write_error;
    bit          late;
    realtime     completed_at;
    int          kind;
    all_buffers(40, 1, 100);
    for (int out = 0; out < 4; out++) begin
        egress.buffer[out] = 9;
    end

    // Power-on at the minimum length, both released at one instant
    #(80.0 + real'(random.below(3000)) / 1000.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_cycles(12);
    reg_check_all();
    traffic_all(0.4, 2, 3);
    wait_cycles(200);

    // Both together in mid-traffic
    for (int trial = 0; trial < 2; trial++) begin
        shift_phase();
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(80.0);
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        reg_check(R_PORT_EN);
        wait_cycles(150);
    end

    // Kind 0 is both resets, 1 rst_n and 2 presetn, with a FLOWLET_CTRL write in flight
    for (int trial = 0; trial < 24; trial++) begin
        kind = trial % 3;
        shift_phase();
        held = reg_expect[R_FLOWLET];
        value  = 32'h0002_0000 + 32'(random.below(65536));
        fork
            apb_write(reg_addr(R_FLOWLET), value, write_error);
            begin
                repeat (trial / 3 + 1) @(posedge pclk);
                #(real'(random.below(9000)) / 1000.0);
                asserted_at = $realtime;
                if (kind != 2) begin
                    rst_n = 1'b0;
                end
                if (kind != 1) begin
                    presetn = 1'b0;
                end
                #(80.0);
                rst_n   = 1'b1;
                presetn = 1'b1;
            end
        join
        completed_at = u_apb.completed_at;
        repeat (4) @(posedge pclk);
        apb_read(reg_addr(R_FLOWLET), after, error);
        if (error) begin
            bench_error($sformatf("APB read failed 4 pclk cycles after the reset (trial %0d)", trial));
        end
        // Completed after the reset could have reached the pclk half
        late = completed_at > asserted_at + 40.0;
        $display("note: reset trial %0d kind %0d: write completed %0.1f ns after the reset, pslverr %0d, reads %h",
                 trial, kind, completed_at - asserted_at, write_error, after);
        case (kind)
            1: begin
                if (late && !write_error) begin
                    bench_error($sformatf("write in flight at rst_n completed without pslverr (trial %0d)", trial));
                end
                if (after !== reg_default(R_FLOWLET)) begin
                    bench_error($sformatf("FLOWLET_CTRL reads %h after rst_n, expected its default", after));
                end
            end
            2: begin
                if (!write_error && after !== value) begin
                    bench_error($sformatf("FLOWLET_CTRL reads %h after presetn, the write of %h was reported done", after, value));
                end
                if (write_error && after !== value && after !== held) begin
                    bench_error($sformatf("FLOWLET_CTRL reads %h after presetn, written %h, held %h", after, value, held));
                end
            end
            default: begin
                if (late && !write_error && after !== value) begin
                    bench_error($sformatf("FLOWLET_CTRL reads %h after both resets, the write of %h was reported done", after, value));
                end
                if ((write_error || !late) && after !== reg_default(R_FLOWLET)) begin
                    bench_error($sformatf("FLOWLET_CTRL reads %h after both resets, expected its default", after));
                end
            end
        endcase
        reg_expect[R_FLOWLET] = after;
        wait_cycles(40);
    end
    drain(2000);
    reg_check_all();
    finish_checks(1);
endtask
