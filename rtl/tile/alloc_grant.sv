// ============================================================================
// alloc_grant.sv : grant arbiters and credit counter of one output
// ============================================================================

module alloc_grant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         phase,
    input  logic [3:0]   output_index,
    input  logic [15:0]  request,
    input  logic [15:0]  input_held_it1,
    input  logic [15:0]  input_held_it2,
    input  logic         output_held_it1,
    input  logic         output_held_it2,
    input  logic [79:0]  acc_in,
    input  logic [15:0]  accept_kept,
    input  logic [15:0]  accept_survived,
    input  logic [159:0] fin_in,
    input  logic         egr_credit,
    output logic [4:0]   gnt1_out,
    output logic [4:0]   gnt2_out,
    output logic [1:0]   deficit_out
);

    // Grants are made in phase-0 cycles: grant 2 for slot s from the requests
    // kept since the slot started, and grant 1 for slot s+1 from request_in.

    // ------------------------------------------------------------------------
    // Broadcast fields
    // ------------------------------------------------------------------------
    logic [15:0] fin_valid;
    logic [15:0] fin_it1;
    logic [2:0]  fin_len    [16];
    logic [3:0]  fin_output [16];
    logic [3:0]  acc_output [16];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            fin_valid[i]  = fin_in[10*i+9];
            fin_it1[i]    = fin_in[10*i+8];
            fin_len[i]    = fin_in[10*i+4 +: 3];
            fin_output[i] = fin_in[10*i +: 4];
            acc_output[i] = acc_in[5*i +: 4];
        end
    end

    // ------------------------------------------------------------------------
    // Pointer and credit state
    // ------------------------------------------------------------------------
    logic [3:0]  pointer;
    logic [15:0] kept_request;
    logic        credit_ok8;
    logic        credit_ok16;

    // ------------------------------------------------------------------------
    // Grant 2
    // ------------------------------------------------------------------------
    logic [15:0] request_it2;
    logic        grant_it2_any;
    logic [3:0]  grant_it2_index;
    logic        output_matched;
    logic        grant_it2_valid;

    assign request_it2 = kept_request & ~input_held_it2 & ~accept_survived;

    rr_arbiter u_grant_it2 (
        .request     (request_it2),
        .pointer     (pointer),
        .grant_valid (grant_it2_any),
        /* verilator lint_off PINCONNECTEMPTY */
        .grant       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .grant_index (grant_it2_index)
    );

    always_comb begin
        output_matched = 1'b0;
        for (int i = 0; i < 16; i++) begin
            output_matched = output_matched | (accept_kept[i] & (acc_output[i] == output_index));
        end
    end

    assign grant_it2_valid = grant_it2_any & ~output_held_it2 & ~output_matched & credit_ok8;

    // ------------------------------------------------------------------------
    // Grant 1
    // ------------------------------------------------------------------------
    logic [15:0] request_it1;
    logic        grant_it1_any;
    logic [3:0]  grant_it1_index;
    logic        grant_it1_credit;
    logic        grant_it1_valid;

    assign request_it1 = request & ~input_held_it1;

    rr_arbiter u_grant_it1 (
        .request     (request_it1),
        .pointer     (pointer),
        .grant_valid (grant_it1_any),
        /* verilator lint_off PINCONNECTEMPTY */
        .grant       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .grant_index (grant_it1_index)
    );

    // Grant 2 is the older slot and takes its 8 credits first
    assign grant_it1_credit = credit_ok16 | (credit_ok8 & ~grant_it2_valid);
    assign grant_it1_valid  = grant_it1_any & ~output_held_it1 & grant_it1_credit;

    // ------------------------------------------------------------------------
    // Grant registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gnt1_out <= 5'd0;
            gnt2_out <= 5'd0;
        end else begin
            gnt1_out <= {grant_it1_valid & ~phase, grant_it1_index};
            gnt2_out <= {grant_it2_valid & ~phase, grant_it2_index};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kept_request <= 16'd0;
        end else if (!phase) begin
            kept_request <= request;
        end
    end

    // ------------------------------------------------------------------------
    // Final match of this output
    // ------------------------------------------------------------------------
    logic [15:0] fin_hit;
    logic        fin_any;
    logic [2:0]  fin_hit_len;
    logic        pointer_move;
    logic [3:0]  pointer_input;

    always_comb begin
        fin_hit_len   = 3'd0;
        pointer_move  = 1'b0;
        pointer_input = 4'd0;
        for (int i = 0; i < 16; i++) begin
            fin_hit[i]    = fin_valid[i] & (fin_output[i] == output_index);
            fin_hit_len   = fin_hit_len | ({3{fin_hit[i]}} & fin_len[i]);
            pointer_move  = pointer_move | (fin_hit[i] & fin_it1[i]);
            pointer_input = pointer_input | ({4{fin_hit[i] & fin_it1[i]}} & 4'(i));
        end
    end

    assign fin_any = |fin_hit;

    // Moves only on an iteration-1 match that became final
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 4'd0;
        end else if (!phase && pointer_move) begin
            pointer <= pointer_input + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Credit counter
    // ------------------------------------------------------------------------
    // available holds the counter less 8 for each unresolved grant. The fin
    // arriving in a phase-0 cycle is applied at the end of the phase-1 cycle
    // after it, together with that cycle's grants, so the arbiters only ever
    // see registered flags.
    logic [6:0] available;
    logic       credit_pulse;
    logic       grant_it1_slot1;
    logic       grant_it1_slot2;
    logic       grant_it2_slot1;
    logic [1:0] release_count;
    logic [3:0] take_flits;
    logic [8:0] available_sum;
    logic [6:0] available_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
        end else begin
            credit_pulse <= egr_credit;
        end
    end

    // Grants still waiting for their slot's fin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_it1_slot1 <= 1'b0;
            grant_it1_slot2 <= 1'b0;
            grant_it2_slot1 <= 1'b0;
            release_count   <= 2'd0;
            take_flits      <= 4'd0;
        end else if (!phase) begin
            grant_it1_slot1 <= grant_it1_valid;
            grant_it1_slot2 <= grant_it1_slot1;
            grant_it2_slot1 <= grant_it2_valid;
            release_count   <= {1'b0, grant_it1_slot2} + {1'b0, grant_it2_slot1};
            take_flits      <= fin_any ? {1'b0, fin_hit_len} + 4'd1 : 4'd0;
        end
    end

    always_comb begin
        available_sum = {2'b00, available} + {8'd0, credit_pulse};
        if (phase) begin
            available_sum = available_sum
                          + {4'd0, release_count, 3'd0}
                          - {5'd0, take_flits}
                          - {5'd0, gnt1_out[4], 3'd0}
                          - {5'd0, gnt2_out[4], 3'd0};
        end
        if (available_sum[8]) begin
            available_next = 7'd0;
        end else if (available_sum[7]) begin
            available_next = 7'd127;
        end else begin
            available_next = available_sum[6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            available <= 7'd0;
        end else begin
            available <= available_next;
        end
    end

    // Checked in the next phase-0 cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_ok8  <= 1'b0;
            credit_ok16 <= 1'b0;
        end else if (phase) begin
            credit_ok8  <= available_next >= 7'd8;
            credit_ok16 <= available_next >= 7'd16;
        end
    end

    // ------------------------------------------------------------------------
    // Deficit level
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deficit_out <= 2'd3;
        end else if (available_next >= 7'd24) begin
            deficit_out <= 2'd0;
        end else if (available_next >= 7'd16) begin
            deficit_out <= 2'd1;
        end else if (available_next >= 7'd8) begin
            deficit_out <= 2'd2;
        end else begin
            deficit_out <= 2'd3;
        end
    end

endmodule
