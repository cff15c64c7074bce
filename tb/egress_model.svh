// ============================================================================
// egress_model.svh : egress link partners of all sixteen outputs
// ============================================================================

class egress_model;

    scoreboard board;
    tb_random  random;

    // ------------------------------------------------------------------------
    // Buffer and credits of each partner
    // ------------------------------------------------------------------------
    int     buffer [PORTS];
    int     to_announce [PORTS];
    longint announced [PORTS];
    longint received [PORTS];
    int     occupancy [PORTS];
    int     drain_every [PORTS];
    int     drain_pct [PORTS];
    bit     hold [PORTS];
    longint announce_from;
    bit     live;

    // ------------------------------------------------------------------------
    // Packet in progress on each output
    // ------------------------------------------------------------------------
    int     current [PORTS];
    int     next_flit [PORTS];
    longint packets [PORTS];

    // Credit pulses to drive this cycle
    logic [15:0] credit;

    function new(scoreboard board_handle, tb_random random_handle);
        board  = board_handle;
        random = random_handle;
        for (int out = 0; out < PORTS; out++) begin
            buffer[out]      = 64;
            drain_every[out] = 1;
            drain_pct[out]   = 100;
            hold[out]        = 0;
            packets[out]     = 0;
        end
        announce_from = 0;
        reset();
    endfunction

    function void reset();
        live = 0;
        for (int out = 0; out < PORTS; out++) begin
            to_announce[out] = 0;
            announced[out]   = 0;
            received[out]    = 0;
            occupancy[out]   = 0;
            current[out]     = -1;
            next_flit[out]   = 0;
        end
        credit = '0;
    endfunction

    // The whole buffer is announced again from a few cycles after release,
    // once the row's two-flop reset synchronizer has let go
    function void release_reset(longint cycle);
        live = 1;
        announce_from = cycle + 4;
        for (int out = 0; out < PORTS; out++) begin
            to_announce[out] = buffer[out];
        end
    endfunction

    // A partner may grow its buffer, never shrink it
    function void set_buffer(int out, int size);
        if (size > MAX_CREDIT) begin
            bench_error($sformatf("bench: output %0d buffer %0d is over %0d", out, size, MAX_CREDIT));
            size = MAX_CREDIT;
        end
        if (size > buffer[out]) begin
            if (live) begin
                to_announce[out] += size - buffer[out];
            end
            buffer[out] = size;
        end
    endfunction

    function void set_drain(int out, int every, int chance);
        drain_every[out] = (every < 1) ? 1 : every;
        drain_pct[out]   = chance;
    endfunction

    function bit idle();
        for (int out = 0; out < PORTS; out++) begin
            if (current[out] >= 0) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Every partner has drained its buffer and announced it again
    function bit all_returned();
        for (int out = 0; out < PORTS; out++) begin
            if (occupancy[out] != 0 || to_announce[out] != 0) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Credits the row holds and has not used
    function longint row_credits(int out);
        return announced[out] - received[out];
    endfunction

    // ------------------------------------------------------------------------
    // One cycle, with the row's outputs of this cycle
    // ------------------------------------------------------------------------
    function void step(longint cycle, logic [15:0] valid, logic [15:0] sop, logic [15:0] eop,
                       logic [FLIT_BITS-1:0] data [PORTS]);
        for (int out = 0; out < PORTS; out++) begin
            check_flit(out, cycle, valid[out], sop[out], eop[out], data[out]);
            drain(out, cycle);
            credit[out] = 1'b0;
            if (live && cycle >= announce_from && to_announce[out] > 0) begin
                credit[out] = 1'b1;
                to_announce[out]--;
                announced[out]++;
            end
        end
    endfunction

    function void check_flit(int out, longint cycle, logic valid, logic sop, logic eop, logic [FLIT_BITS-1:0] data);
        int id;
        int flit;
        if (valid !== 1'b1) begin
            if (valid !== 1'b0) begin
                bench_error($sformatf("output %0d: egr_valid is %b", out, valid));
            end
            if (sop !== 1'b0 || eop !== 1'b0) begin
                bench_error($sformatf("output %0d: egr_sop %b egr_eop %b without egr_valid", out, sop, eop));
            end
            // The one-hot mux of an idle output has no select set, so a
            // select held past its packet shows here as stale flit bits
            if (data !== '0) begin
                bench_error($sformatf("output %0d: egr_data not zero without egr_valid (word0 %h)", out, data[31:0]));
            end
            if (current[out] >= 0) begin
                bench_error($sformatf("output %0d: gap after flit %0d of input %0d slot %0d", out, next_flit[out] - 1,
                                      board.pkt[current[out]].port, board.pkt[current[out]].slot));
                board.pkt.delete(current[out]);
                current[out] = -1;
            end
            return;
        end

        // Credit check
        received[out]++;
        occupancy[out]++;
        if (received[out] > announced[out]) begin
            bench_error($sformatf("output %0d: flit beyond the %0d credits announced", out, announced[out]));
        end

        // First flit
        if (current[out] < 0) begin
            if (sop !== 1'b1) begin
                bench_error($sformatf("output %0d: flit without egr_sop outside a packet (word0 %h)", out, data[31:0]));
                board.count_flit(out, -1);
                return;
            end
            id = board.claim(out, cycle, data);
            board.count_flit(out, (id < 0) ? -1 : board.pkt[id].port);
            if (id < 0) begin
                return;
            end
            if (eop !== 1'b0) begin
                bench_error($sformatf("output %0d: egr_eop on the first flit of a %0d-flit packet", out, board.pkt[id].flits));
            end
            current[out]   = id;
            next_flit[out] = 1;
            return;
        end

        // Later flits
        id   = current[out];
        flit = next_flit[out];
        board.count_flit(out, board.pkt[id].port);
        if (sop !== 1'b0) begin
            bench_error($sformatf("output %0d: egr_sop on flit %0d of input %0d slot %0d", out, flit,
                                  board.pkt[id].port, board.pkt[id].slot));
        end
        if (data != flit_pattern(id, flit, board.pkt[id].port, board.pkt[id].slot)) begin
            bench_error($sformatf("output %0d: flit %0d of input %0d slot %0d has wrong data (word0 %h)", out, flit,
                                  board.pkt[id].port, board.pkt[id].slot, data[31:0]));
        end
        if (flit == board.pkt[id].flits - 1) begin
            if (eop !== 1'b1) begin
                bench_error($sformatf("output %0d: no egr_eop on the last flit of input %0d slot %0d", out,
                                      board.pkt[id].port, board.pkt[id].slot));
            end
            board.deliver(id, out, cycle);
            packets[out]++;
            current[out] = -1;
        end else begin
            if (eop !== 1'b0) begin
                bench_error($sformatf("output %0d: egr_eop on flit %0d of a %0d-flit packet", out, flit, board.pkt[id].flits));
            end
            next_flit[out] = flit + 1;
        end
    endfunction

    function void drain(int out, longint cycle);
        if (occupancy[out] == 0 || hold[out]) begin
            return;
        end
        if (cycle % drain_every[out] != 0 || !random.percent(drain_pct[out])) begin
            return;
        end
        occupancy[out]--;
        to_announce[out]++;
    endfunction

endclass
