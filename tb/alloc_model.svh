// ============================================================================
// alloc_model.svh : slot-level reference of the row allocator
// ============================================================================

// The model predicts every final match, and so every grant and every
// cong_out level, from the descriptors taken and the credit pulses sent. It
// predicts only while its inputs are certain: it stops at an arbiter whose
// pointer it has not yet seen move, at credits that could run short and at
// an adaptive descriptor whose output the test does not know. It starts
// again once the row has drained, with every pointer unknown, so a run puts
// the pointers in a known state with sync() before the traffic it wants
// checked.
//
// The starvation guard counts the request loads that sent a queue's request
// while its output was not short of credits, up to 64. A load that sends it
// to a short output keeps the count, and a load that does not send it, the
// guard's own hold-back included, restarts it. A final match of slot s
// restarts the count from the load of req(s+3), the first after its
// broadcast. A queue is urgent at 64 only while its output is not short.
// The model cannot see the deficit level, so it stops wherever the rule
// needs the level of an output whose credits are not certain.

typedef struct {
    int     slot;
    int     flits;
    longint accepted;
    longint taken;          // start cycle of the taking slot, -1 while queued
} model_pkt_t;

typedef struct {
    bit valid;
    int out;
    bit it1;
    bit last;
    int flits;
    int slot;
} model_fin_t;

class alloc_model;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // Guard threshold, and credits that cover the grant in flight of every
    // slot that can still reserve
    int guard_slots;
    int credit_safe;

    // ------------------------------------------------------------------------
    // Timing learned from the sync pattern
    // ------------------------------------------------------------------------
    // store_delay is the cycle, counted from the cycle in which a descriptor
    // is taken, whose request load first includes it. The specification fixes
    // the selector output at a+3 but not the queue's first request load.
    int     store_delay;
    int     delay_low;
    int     delay_high;
    int     phase0;             // cycle parity of phase-0 cycles, -1 unknown
    bit     learning;
    longint learn_from;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    bit         running;
    bit         lost;
    string      lost_reason;
    longint     next_t;
    longint     first_t;
    model_pkt_t queue [PORTS][PORTS][$];
    int         wait_slots [PORTS][PORTS];
    longint     last_grant_cycle;
    longint     pulse_total [PORTS];
    longint     pulse_recent [PORTS][$];
    longint     flits_taken [PORTS];

    // Rings of the last eight slots, indexed by slot number modulo 8
    model_fin_t fin_ring [8][PORTS];
    longint     fin_t [8];
    int         gp_ring [8][PORTS];
    int         ap_ring [8][PORTS];
    int         gp_start [PORTS];
    int         ap_start [PORTS];
    int         cong_ring [8][PORTS];
    bit         verified [8];

    // Outputs seen in the last 16 cycles
    logic [15:0] seen_valid [16];
    logic [6:0]  seen_slot [16][PORTS];
    logic [63:0] seen_cong [16];
    longint      seen_cycle [16];

    // Counts for the run summary. guard_queues marks the queues whose
    // urgency held back another request of their input.
    longint      slots_checked;
    longint      finals_checked;
    longint      losses;
    logic [15:0] guard_inputs;
    logic [15:0] guard_queues [PORTS];

    function new();
        guard_slots = 64;
        credit_safe = 32;
        store_delay = -1;
        delay_low   = 0;
        delay_high  = 64;
        phase0      = -1;
        slots_checked  = 0;
        finals_checked = 0;
        losses         = 0;
        guard_inputs   = '0;
        for (int port = 0; port < PORTS; port++) begin
            guard_queues[port] = '0;
        end
        for (int index = 0; index < 16; index++) begin
            seen_cycle[index] = -100;
        end
        reset();
    endfunction

    // Core reset: empty queues, pointers and phase unknown
    function void reset();
        running  = 0;
        lost     = 0;
        learning = 0;
        phase0   = -1;
        last_grant_cycle = -100;
        for (int port = 0; port < PORTS; port++) begin
            pulse_total[port] = 0;
            pulse_recent[port].delete();
            flits_taken[port] = 0;
            for (int out = 0; out < PORTS; out++) begin
                queue[port][out].delete();
            end
        end
        clear_slots();
    endfunction

    function void clear_slots();
        for (int ring = 0; ring < 8; ring++) begin
            fin_t[ring]    = -100;
            verified[ring] = 1;
            for (int port = 0; port < PORTS; port++) begin
                fin_ring[ring][port].valid = 0;
                gp_ring[ring][port]   = -1;
                ap_ring[ring][port]   = -1;
                cong_ring[ring][port] = 0;
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            gp_start[port] = -1;
            ap_start[port] = -1;
            for (int out = 0; out < PORTS; out++) begin
                wait_slots[port][out] = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Events from the bench
    // ------------------------------------------------------------------------
    // The run pushes one descriptor on each input, to distinct outputs, into
    // an idle row, so that every arbiter sees a single request
    function void sync(longint cycle);
        if (!empty()) begin
            bench_error("bench: allocator sync with packets still queued");
        end
        clear_slots();
        lost       = 0;
        running    = 0;
        learning   = 1;
        learn_from = cycle;
        if (store_delay < 0) begin
            delay_low  = 0;
            delay_high = 64;
        end
    endfunction

    function void accept(int port, int slot, int out, int flits, longint cycle);
        model_pkt_t entry;
        if (out < 0) begin
            lose("descriptor with an output the test does not predict", cycle);
            return;
        end
        entry.slot     = slot;
        entry.flits    = flits;
        entry.accepted = cycle;
        entry.taken    = -1;
        queue[port][out].push_back(entry);
    endfunction

    function void credit(logic [15:0] pulses, longint cycle);
        for (int out = 0; out < PORTS; out++) begin
            if (pulses[out] === 1'b1) begin
                pulse_total[out]++;
                pulse_recent[out].push_back(cycle);
            end
            while (pulse_recent[out].size() > 0 && pulse_recent[out][0] < cycle - 16) begin
                void'(pulse_recent[out].pop_front());
            end
        end
    endfunction

    function void lose(string reason, longint cycle);
        if (running || learning) begin
            losses++;
            lost_reason = reason;
            $display("note cycle %0d: allocator model stops: %s", cycle, reason);
        end
        running  = 0;
        learning = 0;
        lost     = 1;
        for (int port = 0; port < PORTS; port++) begin
            for (int out = 0; out < PORTS; out++) begin
                while (queue[port][out].size() > 0 && queue[port][out][0].taken >= 0) begin
                    void'(queue[port][out].pop_front());
                end
            end
        end
    endfunction

    function int guard_queue_count();
        int count;
        count = 0;
        for (int port = 0; port < PORTS; port++) begin
            count += $countones(guard_queues[port]);
        end
        return count;
    endfunction

    function bit empty();
        for (int port = 0; port < PORTS; port++) begin
            for (int out = 0; out < PORTS; out++) begin
                foreach (queue[port][out][index]) begin
                    if (queue[port][out][index].taken < 0) begin
                        return 0;
                    end
                end
            end
        end
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle, with the row's outputs of this cycle
    // ------------------------------------------------------------------------
    function void step(longint cycle, logic [15:0] grant_valid, logic [6:0] grant_slot [PORTS], logic [63:0] cong);
        int ring;
        ring = int'(cycle % 16);
        seen_cycle[ring] = cycle;
        seen_valid[ring] = grant_valid;
        seen_cong[ring]  = cong;
        for (int port = 0; port < PORTS; port++) begin
            seen_slot[ring][port] = grant_slot[port];
        end
        if (grant_valid !== 16'h0) begin
            last_grant_cycle = cycle;
        end

        // Packets leave on their grants while the model is not predicting
        if (!running && !learning) begin
            follow_grants(grant_valid, grant_slot);
        end
        if (learning) begin
            learn(cycle, cong);
        end
        if (lost && empty() && cycle - last_grant_cycle > 12) begin
            recover(cycle);
        end
        if (!running) begin
            return;
        end

        while (next_t + 3 <= cycle) begin
            compute_slot(next_t);
            if (!running) begin
                return;
            end
            next_t += 2;
        end
        for (longint t = next_t - 16; t < next_t; t += 2) begin
            if (t >= first_t && t + 5 <= cycle && !verified[slot_ring(t)] && fin_t[slot_ring(t)] == t) begin
                verify_slot(t);
            end
        end
    endfunction

    function void follow_grants(logic [15:0] grant_valid, logic [6:0] grant_slot [PORTS]);
        for (int port = 0; port < PORTS; port++) begin
            if (grant_valid[port] !== 1'b1) begin
                continue;
            end
            for (int out = 0; out < PORTS; out++) begin
                if (queue[port][out].size() > 0 && queue[port][out][0].slot == int'(grant_slot[port])) begin
                    void'(queue[port][out].pop_front());
                    break;
                end
            end
        end
    endfunction

    // After a drain the queues are empty and no hold is left; only the
    // pointers are unknown
    function void recover(longint cycle);
        lost = 0;
        for (int port = 0; port < PORTS; port++) begin
            for (int out = 0; out < PORTS; out++) begin
                queue[port][out].delete();
            end
        end
        if (phase0 < 0 || store_delay < 0) begin
            return;
        end
        clear_slots();
        start_at(cycle);
    endfunction

    function void start_at(longint cycle);
        longint t;
        t = cycle + 1;
        if (t % 2 != phase0) begin
            t++;
        end
        next_t  = t;
        first_t = t;
        running = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Learning the phase and the store delay from the sync pattern
    // ------------------------------------------------------------------------
    // cong_out of an output rises in cycle e+3 when the request load at the
    // end of the phase-1 cycle e is the first to hold a descriptor taken in
    // cycle a, so the store delay is e-a-1 or e-a.
    function void learn(longint cycle, logic [63:0] cong);
        int previous;
        longint e;
        previous = int'((cycle - 1) % 16);
        if (seen_cycle[previous] != cycle - 1) begin
            return;
        end
        for (int out = 0; out < PORTS; out++) begin
            if (cong[out*4 +: 4] != 4'd0 && seen_cong[previous][out*4 +: 4] == 4'd0) begin
                for (int port = 0; port < PORTS; port++) begin
                    if (queue[port][out].size() == 1 && queue[port][out][0].accepted >= learn_from) begin
                        e = cycle - 3;
                        if (phase0 < 0) begin
                            phase0 = int'((e + 1) % 2);
                        end else if (phase0 != int'((e + 1) % 2)) begin
                            bench_error($sformatf("allocator model: cong_out of output %0d rose in a phase-0 cycle", out));
                        end
                        narrow(int'(e - queue[port][out][0].accepted - 1), int'(e - queue[port][out][0].accepted));
                    end
                end
            end
        end
        if (phase0 >= 0 && delay_low == delay_high) begin
            if (store_delay >= 0 && store_delay != delay_low) begin
                bench_error($sformatf("allocator model: store delay %0d after %0d before", delay_low, store_delay));
            end
            store_delay = delay_low;
            learning    = 0;
            // The row was idle before the pattern, so the model starts at
            // the first slot that could hold one of its requests
            start_at(learn_from);
            clear_slots();
            while (next_t + 3 <= cycle) begin
                compute_slot(next_t);
                next_t += 2;
            end
        end else if (cycle > learn_from + 40) begin
            bench_error("bench: allocator sync pattern did not fix the store delay and phase");
            learning = 0;
        end
    endfunction

    function void narrow(int low, int high);
        if (store_delay >= 0) begin
            if (store_delay < low || store_delay > high) begin
                bench_error($sformatf("allocator model: a descriptor first requested %0d to %0d cycles after it was taken, earlier ones after %0d",
                                      low, high, store_delay));
            end
            delay_low  = store_delay;
            delay_high = store_delay;
            return;
        end
        if (low > delay_low) begin
            delay_low = low;
        end
        if (high < delay_high) begin
            delay_high = high;
        end
        if (delay_low > delay_high) begin
            bench_error("allocator model: descriptors of the sync pattern first requested at inconsistent delays");
            delay_high = delay_low;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Queue counts
    // ------------------------------------------------------------------------
    // Packets stored before cycle c and not taken by finals of slots up to
    // the one starting at taken_limit
    function int count_at(int port, int out, longint c, longint taken_limit);
        int count;
        count = 0;
        foreach (queue[port][out][index]) begin
            if (queue[port][out][index].accepted + store_delay < c
                    && !(queue[port][out][index].taken >= 0 && queue[port][out][index].taken <= taken_limit)) begin
                count++;
            end
        end
        return count;
    endfunction

    function int slot_ring(longint t);
        return int'(((t - phase0) / 2) % 8);
    endfunction

    // Pointer after the finals of slots up to the one starting at t
    function int grant_pointer(longint t, int out);
        if (t < first_t) begin
            return gp_start[out];
        end
        return gp_ring[slot_ring(t)][out];
    endfunction

    function int accept_pointer(longint t, int port);
        if (t < first_t) begin
            return ap_start[port];
        end
        return ap_ring[slot_ring(t)][port];
    endfunction

    function model_fin_t fin_of(longint t, int port);
        model_fin_t none;
        none.valid = 0;
        if (t < first_t || fin_t[slot_ring(t)] != t) begin
            return none;
        end
        return fin_ring[slot_ring(t)][port];
    endfunction

    // Held in the slot starting at t by finals of slots up to limit
    function bit input_held(int port, longint t, longint limit);
        model_fin_t fin;
        for (longint source = t - 6; source <= limit; source += 2) begin
            fin = fin_of(source, port);
            if (fin.valid && t <= source + 2 * ((fin.flits + 1) / 2 - 1)) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function bit output_held(int out, longint t, longint limit);
        model_fin_t fin;
        for (longint source = t - 6; source <= limit; source += 2) begin
            for (int port = 0; port < PORTS; port++) begin
                fin = fin_of(source, port);
                if (fin.valid && fin.out == out && t <= source + 2 * ((fin.flits + 1) / 2 - 1)) begin
                    return 1;
                end
            end
        end
        return 0;
    endfunction

    // First requester from the pointer, -2 when the pointer is needed but
    // not known
    function int round_robin(logic [15:0] request, int pointer);
        if (request == 16'h0) begin
            return -1;
        end
        if (pointer < 0) begin
            if ($countones(request) > 1) begin
                return -2;
            end
            pointer = 0;
        end
        for (int step = 0; step < 16; step++) begin
            if (request[(pointer + step) % 16]) begin
                return (pointer + step) % 16;
            end
        end
        return -1;
    endfunction

    function bit credits_sure(int out, longint t);
        longint pulses;
        pulses = pulse_total[out];
        foreach (pulse_recent[out][index]) begin
            if (pulse_recent[out][index] > t - 8) begin
                pulses--;
            end
        end
        return pulses - flits_taken[out] >= credit_safe;
    endfunction

    // Output short (deficit level 3) at the load at the end of t-1: 1 yes,
    // 0 no, -1 not known. The level is the one registered two cycles before
    // the load. Sure credits leave at least 16 of them after the two grants
    // that can hold reservations, so the output is then not short.
    function int output_short(int out, longint t);
        return credits_sure(out, t) ? 0 : -1;
    endfunction

    // ------------------------------------------------------------------------
    // One slot, in the order of the specification's pipeline
    // ------------------------------------------------------------------------
    function void compute_slot(longint t);
        logic [15:0] request [PORTS];
        logic [15:0] urgent;
        int          short_of [PORTS];
        logic [15:0] column;
        logic [15:0] held_in_1;
        logic [15:0] held_in_all;
        logic [15:0] held_out_1;
        logic [15:0] held_out_all;
        logic [15:0] survived;
        logic [15:0] matched_out;
        logic [15:0] candidates;
        int          grant_1 [PORTS];
        int          grant_2 [PORTS];
        int          accept_1 [PORTS];
        int          choice;
        int          ring;
        int          count;
        model_fin_t  previous;
        model_fin_t  fin [PORTS];

        ring = slot_ring(t);

        // Requests of the load at the end of t-1, with the guard
        for (int out = 0; out < PORTS; out++) begin
            short_of[out] = output_short(out, t);
        end
        for (int port = 0; port < PORTS; port++) begin
            for (int out = 0; out < PORTS; out++) begin
                previous = fin_of(t - 6, port);
                if (previous.valid && previous.out == out) begin
                    wait_slots[port][out] = 0;
                end
                request[port][out] = (count_at(port, out, t, t - 6) > 0);
                if (request[port][out] && wait_slots[port][out] >= guard_slots && short_of[out] < 0) begin
                    lose($sformatf("urgency of queue %0d to %0d with the credits of its output not certain", port, out), t);
                    return;
                end
                urgent[out] = request[port][out] && wait_slots[port][out] >= guard_slots && short_of[out] == 0;
            end
            if (urgent != 16'h0) begin
                if (request[port] != (urgent & ~(urgent - 16'd1))) begin
                    guard_queues[port] |= urgent & ~(urgent - 16'd1);
                end
                request[port] = urgent & ~(urgent - 16'd1);
                guard_inputs[port] = 1'b1;
            end

            // Count only while the output can grant
            for (int out = 0; out < PORTS; out++) begin
                if (!request[port][out]) begin
                    wait_slots[port][out] = 0;
                end else if (short_of[out] < 0) begin
                    lose($sformatf("guard count of queue %0d to %0d with the credits of its output not certain", port, out), t);
                    return;
                end else if (short_of[out] == 0 && wait_slots[port][out] < guard_slots) begin
                    wait_slots[port][out]++;
                end
            end
        end
        for (int out = 0; out < PORTS; out++) begin
            count = 0;
            for (int port = 0; port < PORTS; port++) begin
                count += int'(request[port][out]);
            end
            cong_ring[ring][out] = (count > 15) ? 15 : count;
            if (count > 0 && !credits_sure(out, t)) begin
                lose($sformatf("output %0d may be short of credits", out), t);
                return;
            end
        end

        // Holds of earlier finals
        for (int port = 0; port < PORTS; port++) begin
            held_in_1[port]    = input_held(port, t, t - 4);
            held_in_all[port]  = input_held(port, t, t - 2);
            held_out_1[port]   = output_held(port, t, t - 4);
            held_out_all[port] = output_held(port, t, t - 2);
        end

        // Grant 1
        for (int out = 0; out < PORTS; out++) begin
            grant_1[out] = -1;
            if (held_out_1[out]) begin
                continue;
            end
            for (int port = 0; port < PORTS; port++) begin
                column[port] = request[port][out] & ~held_in_1[port];
            end
            grant_1[out] = round_robin(column, grant_pointer(t - 6, out));
            if (grant_1[out] == -2) begin
                lose($sformatf("grant 1 of output %0d with its pointer not yet known", out), t);
                return;
            end
        end

        // Accept 1
        for (int port = 0; port < PORTS; port++) begin
            candidates = '0;
            for (int out = 0; out < PORTS; out++) begin
                candidates[out] = (grant_1[out] == port) && (count_at(port, out, t + 1, t - 4) > 0);
            end
            accept_1[port] = round_robin(candidates, accept_pointer(t - 6, port));
            if (accept_1[port] == -2) begin
                lose($sformatf("accept 1 of input %0d with its pointer not yet known", port), t);
                return;
            end
        end

        // Cancellation against fin(s-1) and the holds
        matched_out = '0;
        for (int port = 0; port < PORTS; port++) begin
            survived[port] = 1'b0;
            if (accept_1[port] >= 0) begin
                previous = fin_of(t - 2, port);
                survived[port] = !held_in_all[port] && !held_out_all[accept_1[port]]
                                 && !(previous.valid && previous.last && previous.out == accept_1[port]);
                if (survived[port]) begin
                    matched_out[accept_1[port]] = 1'b1;
                end
            end
        end

        // Grant 2
        for (int out = 0; out < PORTS; out++) begin
            grant_2[out] = -1;
            if (held_out_all[out] || matched_out[out]) begin
                continue;
            end
            for (int port = 0; port < PORTS; port++) begin
                column[port] = request[port][out] & ~held_in_all[port] & ~survived[port];
            end
            grant_2[out] = round_robin(column, grant_pointer(t - 4, out));
            if (grant_2[out] == -2) begin
                lose($sformatf("grant 2 of output %0d with its pointer not yet known", out), t);
                return;
            end
        end

        // Final match
        for (int port = 0; port < PORTS; port++) begin
            fin[port].valid = 0;
            if (survived[port]) begin
                choice = accept_1[port];
                fin[port].it1 = 1;
            end else begin
                candidates = '0;
                for (int out = 0; out < PORTS; out++) begin
                    candidates[out] = (grant_2[out] == port) && (count_at(port, out, t + 3, t - 2) > 0);
                end
                choice = round_robin(candidates, accept_pointer(t - 4, port));
                if (choice == -2) begin
                    lose($sformatf("accept 2 of input %0d with its pointer not yet known", port), t);
                    return;
                end
                fin[port].it1 = 0;
            end
            if (choice < 0) begin
                continue;
            end
            fin[port].valid = 1;
            fin[port].out   = choice;
            fin[port].last  = (count_at(port, choice, t + 3, t - 2) == 1);
            foreach (queue[port][choice][index]) begin
                if (queue[port][choice][index].taken < 0) begin
                    fin[port].flits = queue[port][choice][index].flits;
                    fin[port].slot  = queue[port][choice][index].slot;
                    queue[port][choice][index].taken = t;
                    break;
                end
            end
            flits_taken[choice] += fin[port].flits;
        end

        // Store the slot and the pointers after it
        fin_t[ring]    = t;
        verified[ring] = 0;
        for (int port = 0; port < PORTS; port++) begin
            fin_ring[ring][port] = fin[port];
            gp_ring[ring][port]  = grant_pointer(t - 2, port);
            ap_ring[ring][port]  = accept_pointer(t - 2, port);
        end
        // An output that made no iteration-1 grant in the slot also moves
        // on its iteration-2 final
        for (int port = 0; port < PORTS; port++) begin
            if (fin[port].valid && (fin[port].it1 || grant_1[fin[port].out] < 0)) begin
                gp_ring[ring][fin[port].out] = (port + 1) % 16;
            end
            if (fin[port].valid && fin[port].it1) begin
                ap_ring[ring][port] = (fin[port].out + 1) % 16;
            end
        end
        prune(t);
        slots_checked++;
    endfunction

    function void prune(longint t);
        for (int port = 0; port < PORTS; port++) begin
            for (int out = 0; out < PORTS; out++) begin
                while (queue[port][out].size() > 0 && queue[port][out][0].taken >= 0
                       && queue[port][out][0].taken < t - 12) begin
                    void'(queue[port][out].pop_front());
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Checks of one slot: cong_out in t+2 and t+3, grants in t+4, none in t+5
    // ------------------------------------------------------------------------
    function void verify_slot(longint t);
        int         ring;
        int         seen;
        model_fin_t fin;
        ring = slot_ring(t);
        verified[ring] = 1;
        for (longint c = t + 2; c <= t + 3; c++) begin
            seen = int'(c % 16);
            if (seen_cycle[seen] != c) begin
                continue;
            end
            for (int out = 0; out < PORTS; out++) begin
                if (seen_cong[seen][out*4 +: 4] !== 4'(cong_ring[ring][out])) begin
                    bench_error($sformatf("cong_out of output %0d is %0d in cycle %0d, %0d inputs request it in the slot from cycle %0d",
                                          out, seen_cong[seen][out*4 +: 4], c, cong_ring[ring][out], t));
                end
            end
        end
        seen = int'((t + 4) % 16);
        if (seen_cycle[seen] == t + 4) begin
            for (int port = 0; port < PORTS; port++) begin
                fin = fin_ring[ring][port];
                if (fin.valid) begin
                    finals_checked++;
                    if (seen_valid[seen][port] !== 1'b1 || int'(seen_slot[seen][port]) != fin.slot) begin
                        bench_error($sformatf("input %0d: expected the grant of slot %0d (output %0d, iteration %0d) in cycle %0d, got valid %b slot %0d",
                                              port, fin.slot, fin.out, fin.it1 ? 1 : 2, t + 4,
                                              seen_valid[seen][port], seen_slot[seen][port]));
                    end
                end else if (seen_valid[seen][port] !== 1'b0) begin
                    bench_error($sformatf("input %0d: grant of slot %0d in cycle %0d, the allocator should match nothing",
                                          port, seen_slot[seen][port], t + 4));
                end
            end
        end
        seen = int'((t + 5) % 16);
        if (seen_cycle[seen] == t + 5 && seen_valid[seen] !== 16'h0) begin
            bench_error($sformatf("ing_grant_valid is %h in the phase-1 cycle %0d", seen_valid[seen], t + 5));
        end
    endfunction

endclass
