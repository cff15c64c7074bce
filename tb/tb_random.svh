// ============================================================================
// tb_random.svh : seeded random source of the testbench
// ============================================================================

// A private xorshift generator keeps a run repeatable in every simulator
class tb_random;

    longint unsigned state;

    function new(longint unsigned seed);
        state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
        if (state == 0) begin
            state = 1;
        end
    endfunction

    function int unsigned next32();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state[63:32];
    endfunction

    function int below(int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(next32() % unsigned'(limit));
    endfunction

    function int range(int low, int high);
        return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
        return below(100) < chance;
    endfunction

    // One set bit of mask, uniformly
    function int pick(logic [15:0] mask);
        int count;
        int choice;
        count = $countones(mask);
        if (count == 0) begin
            return -1;
        end
        choice = below(count);
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (mask[bit_index]) begin
                if (choice == 0) begin
                    return bit_index;
                end
                choice--;
            end
        end
        return -1;
    endfunction

endclass
