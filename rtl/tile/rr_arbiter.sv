// ============================================================================
// rr_arbiter.sv : 16-way round-robin arbiter with block lookahead
// ============================================================================

module rr_arbiter (
    input  logic [15:0] request,
    input  logic [3:0]  pointer,
    output logic        grant_valid,
    output logic [15:0] grant,
    output logic [3:0]  grant_index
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
    // A requester at or above the pointer wins when no such requester comes
    // before it. One below the pointer wins only when none is at or above.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            if (upper_mask[i]) begin
                grant[i] = request[i] & ~upper_before[i/4] & ~upper_prior[i];
            end else begin
                grant[i] = request[i] & ~upper_any & ~lower_before[i/4] & ~lower_prior[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Index
    // ------------------------------------------------------------------------
    always_comb begin
        grant_index = 4'd0;
        for (int i = 0; i < 16; i++) begin
            grant_index = grant_index | ({4{grant[i]}} & 4'(i));
        end
    end

endmodule
