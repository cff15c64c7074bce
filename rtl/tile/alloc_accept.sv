// ============================================================================
// alloc_accept.sv : accept arbiters of one input
// ============================================================================

module alloc_accept (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         phase,
    input  logic [3:0]   input_index,
    input  logic [79:0]  gnt1_in,
    input  logic [79:0]  gnt2_in,
    input  logic [15:0]  queue_ready,
    input  logic         fin_valid,
    input  logic         fin_it1,
    input  logic [3:0]   fin_output,
    output logic [4:0]   acc_out,
    output logic         accept_it2_valid,
    output logic [3:0]   accept_it2_index,
    output logic [3:0]   accept_it2_block,
    output logic [15:0]  accept_it2_local
);

    // Accept 1 and accept 2 work in phase-1 cycles. Accept 2 is used by the
    // final match only when the input has no surviving iteration-1 accept.

    // ------------------------------------------------------------------------
    // Grants to this input
    // ------------------------------------------------------------------------
    logic [15:0] granted_it1;
    logic [15:0] granted_it2;

    always_comb begin
        for (int o = 0; o < 16; o++) begin
            granted_it1[o] = gnt1_in[5*o+4] & (gnt1_in[5*o +: 4] == input_index) & queue_ready[o];
            granted_it2[o] = gnt2_in[5*o+4] & (gnt2_in[5*o +: 4] == input_index) & queue_ready[o];
        end
    end

    // ------------------------------------------------------------------------
    // Accept pointer
    // ------------------------------------------------------------------------
    // Moves only on an iteration-1 match that became final. The move seen in
    // the fin broadcast is applied one cycle later, at the end of the next
    // phase-1 cycle, so that it first counts in the same slot as the grant
    // pointers' move.
    logic [3:0] pointer;
    logic       move_pending;
    logic [3:0] move_output;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            move_pending <= 1'b0;
        end else if (!phase) begin
            move_pending <= fin_valid & fin_it1;
        end
    end

    always_ff @(posedge clk) begin
        if (!phase) begin
            move_output <= fin_output;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 4'd0;
        end else if (phase && move_pending) begin
            pointer <= move_output + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Accept 1
    // ------------------------------------------------------------------------
    logic        accept_it1_any;
    logic [3:0]  accept_it1_index;

    /* verilator lint_off PINCONNECTEMPTY */
    rr_arbiter u_accept_it1 (
        .request     (granted_it1),
        .pointer     (pointer),
        .grant_valid (accept_it1_any),
        .grant       (),
        .grant_index (accept_it1_index),
        .block_grant (),
        .local_grant ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_out <= 5'd0;
        end else begin
            acc_out <= {accept_it1_any & phase, accept_it1_index};
        end
    end

    // ------------------------------------------------------------------------
    // Accept 2
    // ------------------------------------------------------------------------
    /* verilator lint_off PINCONNECTEMPTY */
    rr_arbiter u_accept_it2 (
        .request     (granted_it2),
        .pointer     (pointer),
        .grant_valid (accept_it2_valid),
        .grant       (),
        .grant_index (accept_it2_index),
        .block_grant (accept_it2_block),
        .local_grant (accept_it2_local)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
