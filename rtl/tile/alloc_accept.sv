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
    input  logic         accept_survived,
    input  logic [3:0]   accept_output,
    input  logic         fin_valid,
    input  logic         fin_it1,
    input  logic [3:0]   fin_output,
    output logic [4:0]   acc_out,
    output logic         final_valid,
    output logic         final_it1,
    output logic [15:0]  final_select,
    output logic [3:0]   final_output
);

    // Accept 1 and the final match are decided in phase-1 cycles. The
    // surviving accept is registered in the phase-0 cycle between them.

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
    logic [3:0] pointer;

    // Moves only on an iteration-1 match that became final
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 4'd0;
        end else if (!phase && fin_valid && fin_it1) begin
            pointer <= fin_output + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Accept 1
    // ------------------------------------------------------------------------
    logic        accept_it1_any;
    logic [3:0]  accept_it1_index;

    rr_arbiter u_accept_it1 (
        .request     (granted_it1),
        .pointer     (pointer),
        .grant_valid (accept_it1_any),
        /* verilator lint_off PINCONNECTEMPTY */
        .grant       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .grant_index (accept_it1_index)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_out <= 5'd0;
        end else begin
            acc_out <= {accept_it1_any & phase, accept_it1_index};
        end
    end

    // ------------------------------------------------------------------------
    // Surviving accept
    // ------------------------------------------------------------------------
    logic        kept_valid;
    logic [3:0]  kept_output;
    logic [15:0] kept_select;
    logic        kept_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kept_valid <= 1'b0;
        end else if (!phase) begin
            kept_valid <= accept_survived;
        end
    end

    always_ff @(posedge clk) begin
        if (!phase) begin
            kept_output <= accept_output;
        end
    end

    always_comb begin
        for (int o = 0; o < 16; o++) begin
            kept_select[o] = (kept_output == 4'(o));
        end
    end

    assign kept_ready = kept_valid & |(kept_select & queue_ready);

    // ------------------------------------------------------------------------
    // Accept 2 and final match
    // ------------------------------------------------------------------------
    logic [15:0] accept_it2;
    logic        accept_it2_any;
    logic [3:0]  accept_it2_index;

    rr_arbiter u_accept_it2 (
        .request     (granted_it2),
        .pointer     (pointer),
        .grant_valid (accept_it2_any),
        .grant       (accept_it2),
        .grant_index (accept_it2_index)
    );

    assign final_valid  = phase & (kept_ready | accept_it2_any);
    assign final_it1    = kept_ready;
    assign final_select = kept_ready ? kept_select : accept_it2;
    assign final_output = kept_ready ? kept_output : accept_it2_index;

endmodule
