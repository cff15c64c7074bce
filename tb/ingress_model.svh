// ============================================================================
// ingress_model.svh : ingress block of all sixteen inputs
// ============================================================================

class ingress_model;

    scoreboard board;
    tb_random  random;

    // ------------------------------------------------------------------------
    // Descriptor side
    // ------------------------------------------------------------------------
    desc_req_t pending [PORTS][$];
    bit        presenting [PORTS];
    int        present_slot [PORTS];
    desc_req_t present_req [PORTS];
    bit        slot_busy [PORTS][SLOTS];
    int        busy_count [PORTS];
    int        last_freed [PORTS];
    longint    last_accept [PORTS];
    longint    accepted [PORTS];
    longint    accept_cycle_of_tag [int];

    // ------------------------------------------------------------------------
    // Flit side
    // ------------------------------------------------------------------------
    flit_job_t jobs [PORTS][$];
    longint    last_flit [PORTS];

    // ------------------------------------------------------------------------
    // Traffic sources
    // ------------------------------------------------------------------------
    gen_cfg_t cfg [PORTS];
    real      tokens [PORTS];
    int       next_flits [PORTS];
    int       flow_hash [PORTS][8];
    int       refill_len [PORTS][PORTS];
    int       refill_delay_min;
    int       refill_delay_max;
    int       reuse_pct;

    // ------------------------------------------------------------------------
    // Port enables and reset release, for the ready checks
    // ------------------------------------------------------------------------
    logic [15:0] enabled;
    longint      enable_settle;
    longint      release_cycle;
    logic [15:0] ready_seen;

    // ------------------------------------------------------------------------
    // Values to drive this cycle
    // ------------------------------------------------------------------------
    logic                 desc_valid [PORTS];
    logic [6:0]           desc_slot [PORTS];
    logic [2:0]           desc_len [PORTS];
    logic [4:0]           desc_group [PORTS];
    logic [15:0]          desc_hash [PORTS];
    logic                 flit_valid [PORTS];
    logic [FLIT_BITS-1:0] flit_data [PORTS];

    function new(scoreboard board_handle, tb_random random_handle);
        board  = board_handle;
        random = random_handle;
        refill_delay_min = 1;
        refill_delay_max = 1;
        reuse_pct        = 25;
        enabled          = 16'hFFFF;
        enable_settle    = 0;
        release_cycle    = -1;
        ready_seen       = '0;
        for (int port = 0; port < PORTS; port++) begin
            cfg[port].on              = 0;
            cfg[port].rate            = 1.0;
            cfg[port].dest_mask       = 16'hFFFF;
            cfg[port].len_min         = 2;
            cfg[port].len_max         = 2;
            cfg[port].adaptive_pct    = 0;
            cfg[port].group_mask      = '0;
            cfg[port].flows           = 1;
            cfg[port].limit           = -1;
            cfg[port].max_outstanding = SLOTS;
            accepted[port] = 0;
            for (int flow = 0; flow < 8; flow++) begin
                flow_hash[port][flow] = random.below(65536);
            end
            for (int out = 0; out < PORTS; out++) begin
                refill_len[port][out] = 0;
            end
        end
        reset();
    endfunction

    function void reset();
        for (int port = 0; port < PORTS; port++) begin
            pending[port].delete();
            jobs[port].delete();
            presenting[port]  = 0;
            present_slot[port] = 0;
            busy_count[port]  = 0;
            last_freed[port]  = -1;
            last_accept[port] = -10;
            last_flit[port]   = -1;
            tokens[port]      = 0.0;
            next_flits[port]  = 0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                slot_busy[port][slot] = 0;
            end
            desc_valid[port] = 0;
            desc_slot[port]  = '0;
            desc_len[port]   = '0;
            desc_group[port] = '0;
            desc_hash[port]  = '0;
            flit_valid[port] = 0;
            flit_data[port]  = '0;
        end
    endfunction

    function void release_reset(longint cycle);
        release_cycle = cycle;
        ready_seen    = '0;
        enabled       = 16'hFFFF;
    endfunction

    // ------------------------------------------------------------------------
    // Test interface
    // ------------------------------------------------------------------------
    function void push(int port, int group, int len_code, int hash, int expect_output, longint not_before, int tag);
        desc_req_t req;
        req.group         = group;
        req.len_code      = len_code;
        req.hash          = hash & 16'hFFFF;
        req.expect_output = expect_output;
        req.not_before    = not_before;
        req.tag           = tag;
        pending[port].push_back(req);
    endfunction

    function int queued(int port);
        return pending[port].size() + int'(presenting[port]);
    endfunction

    function int busy(int port);
        return busy_count[port];
    endfunction

    function bit idle();
        for (int port = 0; port < PORTS; port++) begin
            if (queued(port) != 0 || jobs[port].size() != 0) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function void stop_sources();
        for (int port = 0; port < PORTS; port++) begin
            cfg[port].on = 0;
            for (int out = 0; out < PORTS; out++) begin
                refill_len[port][out] = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // One cycle, with the row's outputs of this cycle
    // ------------------------------------------------------------------------
    function void step(longint cycle, logic [15:0] ready, logic [15:0] grant_valid, logic [6:0] grant_slot [PORTS]);
        for (int port = 0; port < PORTS; port++) begin
            take_grant(port, cycle, grant_valid[port], grant_slot[port]);
            check_ready(port, cycle, ready[port]);
            generate_one(port, cycle);
            present(port, cycle, ready[port]);
            send_flit(port, cycle);
        end
    endfunction

    function void take_grant(int port, longint cycle, logic valid, logic [6:0] slot);
        int        id;
        flit_job_t job;
        int        out;
        if (valid !== 1'b1) begin
            return;
        end
        id = board.grant(port, int'(slot), cycle);
        if (id < 0) begin
            return;
        end
        job.id    = id;
        job.slot  = int'(slot);
        job.flits = board.pkt[id].flits;
        job.first = cycle + GRANT_TO_INGRESS;
        if (job.first <= last_flit[port]) begin
            bench_error($sformatf("input %0d: grant of slot %0d needs its flits from cycle %0d, the previous packet sends until %0d",
                                  port, slot, job.first, last_flit[port]));
        end
        last_flit[port] = job.first + job.flits - 1;
        jobs[port].push_back(job);
        slot_busy[port][slot] = 0;
        busy_count[port]--;
        last_freed[port] = int'(slot);
        out = board.pkt[id].group;
        if (out < 16 && refill_len[port][out] > 0) begin
            push(port, out, refill_len[port][out] - 1, random.below(65536), -1,
                 cycle + random.range(refill_delay_min, refill_delay_max), 0);
        end
    endfunction

    function void check_ready(int port, longint cycle, logic ready);
        if (ready === 1'b1) begin
            ready_seen[port] = 1'b1;
        end
        if (ready === 1'b1 && last_accept[port] == cycle - 1) begin
            bench_error($sformatf("input %0d: ing_desc_ready is 1 in the cycle after a descriptor was taken", port));
        end
        if (ready === 1'b1 && !enabled[port] && cycle >= enable_settle) begin
            bench_error($sformatf("input %0d: ing_desc_ready is 1 while the input is disabled", port));
        end
        if (ready !== 1'b0 && cycle == release_cycle) begin
            bench_error($sformatf("input %0d: ing_desc_ready is %b in the first cycle after reset", port, ready));
        end
        if (release_cycle >= 0 && cycle == release_cycle + 8 && !ready_seen[port] && enabled[port]) begin
            bench_error($sformatf("input %0d: ing_desc_ready did not rise within 8 cycles of the reset release", port));
        end
    endfunction

    function void generate_one(int port, longint cycle);
        int group;
        int flits;
        int hash;
        if (!cfg[port].on || cfg[port].limit == 0) begin
            return;
        end
        if (next_flits[port] == 0) begin
            next_flits[port] = random.range(cfg[port].len_min, cfg[port].len_max);
        end
        flits = next_flits[port];
        // The bucket holds at least the longest packet, or a long packet
        // would never be sent
        if (cfg[port].rate < 1.0) begin
            tokens[port] += cfg[port].rate;
            if (tokens[port] > 4.0 && tokens[port] > real'(cfg[port].len_max)) begin
                tokens[port] = (cfg[port].len_max > 4) ? real'(cfg[port].len_max) : 4.0;
            end
            if (tokens[port] < real'(flits)) begin
                return;
            end
        end
        if (pending[port].size() >= 2 || busy_count[port] + pending[port].size() >= cfg[port].max_outstanding) begin
            return;
        end
        if (cfg[port].adaptive_pct > 0 && random.percent(cfg[port].adaptive_pct)) begin
            group = 16 + random.pick(cfg[port].group_mask);
            hash  = flow_hash[port][random.below(cfg[port].flows)];
        end else begin
            group = random.pick(cfg[port].dest_mask);
            hash  = random.below(65536);
        end
        push(port, group, flits - 1, hash, -1, cycle, 0);
        if (cfg[port].rate < 1.0) begin
            tokens[port] -= real'(flits);
        end
        next_flits[port] = 0;
        if (cfg[port].limit > 0) begin
            cfg[port].limit--;
        end
    endfunction

    // Valid stays up with the same descriptor until the row takes it
    function void present(int port, longint cycle, logic ready);
        int slot;
        if (!presenting[port] && pending[port].size() != 0 && pending[port][0].not_before <= cycle
                && busy_count[port] < SLOTS) begin
            slot = choose_slot(port);
            present_req[port]  = pending[port].pop_front();
            present_slot[port] = slot;
            presenting[port]   = 1;
            slot_busy[port][slot] = 1;
            busy_count[port]++;
        end
        desc_valid[port] = presenting[port];
        if (presenting[port]) begin
            desc_slot[port]  = 7'(present_slot[port]);
            desc_len[port]   = 3'(present_req[port].len_code);
            desc_group[port] = 5'(present_req[port].group);
            desc_hash[port]  = 16'(present_req[port].hash);
            if (ready === 1'b1) begin
                void'(board.accept(port, present_slot[port], present_req[port], cycle));
                if (present_req[port].tag != 0) begin
                    accept_cycle_of_tag[present_req[port].tag] = cycle;
                end
                presenting[port]  = 0;
                last_accept[port] = cycle;
                accepted[port]++;
            end
        end else begin
            desc_slot[port]  = '0;
            desc_len[port]   = '0;
            desc_group[port] = '0;
            desc_hash[port]  = '0;
        end
    endfunction

    // Free slots at random, often the one just granted
    function int choose_slot(int port);
        int start;
        if (last_freed[port] >= 0 && !slot_busy[port][last_freed[port]] && random.percent(reuse_pct)) begin
            return last_freed[port];
        end
        start = random.below(SLOTS);
        for (int step = 0; step < SLOTS; step++) begin
            if (!slot_busy[port][(start + step) % SLOTS]) begin
                return (start + step) % SLOTS;
            end
        end
        return 0;
    endfunction

    function void send_flit(int port, longint cycle);
        flit_job_t job;
        flit_valid[port] = 0;
        if (jobs[port].size() == 0) begin
            return;
        end
        job = jobs[port][0];
        if (cycle < job.first) begin
            return;
        end
        flit_valid[port] = 1;
        flit_data[port]  = flit_pattern(job.id, int'(cycle - job.first), port, job.slot);
        if (cycle - job.first == job.flits - 1) begin
            void'(jobs[port].pop_front());
        end
    endfunction

endclass
