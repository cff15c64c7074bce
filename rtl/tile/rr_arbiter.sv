// ============================================================================
// rr_arbiter.sv : 16-way round-robin arbiter with block lookahead
// ============================================================================

module rr_arbiter (
    input  logic [15:0] request,
    input  logic [3:0]  pointer,
    output logic        grant_valid,
    output logic [15:0] grant,
    output logic [3:0]  grant_index,
    output logic [3:0]  block_grant,
    output logic [15:0] local_grant
);

    // The priority chain is built as the two-level block carry lookahead of
    // "Efficient Arithmetic Using Self-timing", section 3.1.4: the "any
    // request" term of each 4-bit block plays the part of group generate, and
    // the pointer's thermometer mask the part of carry in.

    // ------------------------------------------------------------------------
    // Pointer mask
    // ------------------------------------------------------------------------
    logic [15:0] upper_mask;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            upper_mask[i] = (4'(i) >= pointer);
        end
    end

    // ------------------------------------------------------------------------
    // Block generate terms
    // ------------------------------------------------------------------------
    logic [15:0] upper_request;
    logic [3:0]  upper_block;
    logic [3:0]  lower_block;
    logic        upper_any;

    assign upper_request = request & upper_mask;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            upper_block[b] = |upper_request[4*b +: 4];
            lower_block[b] = |request[4*b +: 4];
        end
    end

    assign upper_any   = |upper_block;
    assign grant_valid = |lower_block;

    // ------------------------------------------------------------------------
    // Block lookahead
    // ------------------------------------------------------------------------
    logic [3:0] upper_before;
    logic [3:0] lower_before;

    assign upper_before[0] = 1'b0;
    assign upper_before[1] = upper_block[0];
    assign upper_before[2] = upper_block[0] | upper_block[1];
    assign upper_before[3] = upper_block[0] | upper_block[1] | upper_block[2];

    assign lower_before[0] = 1'b0;
    assign lower_before[1] = lower_block[0];
    assign lower_before[2] = lower_block[0] | lower_block[1];
    assign lower_before[3] = lower_block[0] | lower_block[1] | lower_block[2];

    // ------------------------------------------------------------------------
    // Chain inside each block
    // ------------------------------------------------------------------------
    logic [15:0] upper_prior;
    logic [15:0] lower_prior;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            upper_prior[4*b]   = 1'b0;
            upper_prior[4*b+1] = upper_request[4*b];
            upper_prior[4*b+2] = upper_request[4*b] | upper_request[4*b+1];
            upper_prior[4*b+3] = upper_request[4*b] | upper_request[4*b+1] | upper_request[4*b+2];
            lower_prior[4*b]   = 1'b0;
            lower_prior[4*b+1] = request[4*b];
            lower_prior[4*b+2] = request[4*b] | request[4*b+1];
            lower_prior[4*b+3] = request[4*b] | request[4*b+1] | request[4*b+2];
        end
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------
    // The winning block is the first block with a requester at or above the
    // pointer, or the first block with any requester when there is none. In
    // each block the local winner is found the same way, so a data select
    // can run in two steps of four.
    logic [1:0] local_index [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (upper_any) begin
                block_grant[b] = upper_block[b] & ~upper_before[b];
            end else begin
                block_grant[b] = lower_block[b] & ~lower_before[b];
            end
            for (int i = 4*b; i < 4*b + 4; i++) begin
                if (upper_block[b]) begin
                    local_grant[i] = upper_request[i] & ~upper_prior[i];
                end else begin
                    local_grant[i] = request[i] & ~lower_prior[i];
                end
            end
            local_index[b] = upper_block[b] ? first_index(upper_request[4*b +: 3])
                                            : first_index(request[4*b +: 3]);
        end
        for (int i = 0; i < 16; i++) begin
            grant[i] = block_grant[i/4] & local_grant[i];
        end
    end

    // Position of the first set bit of four; the last bit needs no test
    function automatic logic [1:0] first_index(input logic [2:0] bits);
        return {~bits[0] & ~bits[1], ~bits[0] & (bits[1] | ~bits[2])};
    endfunction

    // ------------------------------------------------------------------------
    // Index
    // ------------------------------------------------------------------------
    always_comb begin
        grant_index[3:2] = upper_any ? first_index(upper_block[2:0]) : first_index(lower_block[2:0]);
        grant_index[1:0] = 2'd0;
        for (int b = 0; b < 4; b++) begin
            grant_index[1:0] = grant_index[1:0] | ({2{block_grant[b]}} & local_index[b]);
        end
    end

endmodule
