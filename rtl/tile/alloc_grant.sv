// ============================================================================
// alloc_grant.sv : grant arbiters and credit counter of one output
// ============================================================================

module alloc_grant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase,
    input  logic [3:0]   output_index,
    input  logic [15:0]  request,
    input  logic [15:0]  input_held_it1,
    input  logic [15:0]  input_free_it2,
    input  logic [79:0]  acc_in,
    input  logic [15:0]  accept_kept,
    input  logic [159:0] fin_in,
    input  logic         egr_credit,
    output logic [4:0]   gnt1_out,
    output logic [4:0]   gnt2_out,
    output logic [1:0]   deficit_out
);

    // Grants are made in phase-0 cycles, when fin_in carries fin(s-1): grant
    // 2 for slot s from the requests kept since the slot started, and grant
    // 1 for slot s+1 from request.

    // ------------------------------------------------------------------------
    // Final match of this output
    // ------------------------------------------------------------------------
    logic [15:0] fin_hit;
    logic        fin_any;
    logic [2:0]  fin_hit_len;
    logic        fin_hit_it1;
    logic [3:0]  fin_hit_input;

    always_comb begin
        fin_hit_len   = 3'd0;
        fin_hit_it1   = 1'b0;
        fin_hit_input = 4'd0;
        for (int i = 0; i < 16; i++) begin
            fin_hit[i]    = fin_in[10*i+9] & (fin_in[10*i +: 4] == output_index);
            fin_hit_len   = fin_hit_len | ({3{fin_hit[i]}} & fin_in[10*i+4 +: 3]);
            fin_hit_it1   = fin_hit_it1 | (fin_hit[i] & fin_in[10*i+8]);
            fin_hit_input = fin_hit_input | ({4{fin_hit[i]}} & 4'(i));
        end
    end

    assign fin_any = |fin_hit;

    // ------------------------------------------------------------------------
    // Output holds
    // ------------------------------------------------------------------------
    // remaining counts the slots from s+1 on for which finals up to s-2 hold
    // this output. A packet of len+1 flits holds it for len[2:1] slots after
    // its own.
    logic [1:0] remaining;
    logic [1:0] extent;
    logic       output_held_it1;
    logic       output_held_it2;
    logic       output_matched;

    assign extent = fin_any ? fin_hit_len[2:1] : 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remaining <= 2'd0;
        end else if (!phase) begin
            if (extent > remaining) begin
                remaining <= extent - 2'd1;
            end else if (remaining != 2'd0) begin
                remaining <= remaining - 2'd1;
            end
        end
    end

    assign output_held_it1 = remaining[1] | extent[1];
    assign output_held_it2 = (remaining != 2'd0) | (extent != 2'd0);

    always_comb begin
        output_matched = 1'b0;
        for (int i = 0; i < 16; i++) begin
            output_matched = output_matched | (accept_kept[i] & (acc_in[5*i +: 4] == output_index));
        end
    end

    // ------------------------------------------------------------------------
    // Pointer
    // ------------------------------------------------------------------------
    // The pointer moves on an iteration-1 match that became final, and on an
    // iteration-2 final of a slot in which this output made no iteration-1
    // grant. An output whose credits cover one grant never grants in
    // iteration 1, and its pointer would otherwise stay put.
    logic [3:0] pointer;
    logic       pointer_move;
    logic       reserve_it1;
    logic       reserve_it1_older;

    assign pointer_move = fin_any & (fin_hit_it1 | ~reserve_it1_older);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 4'd0;
        end else if (!phase && pointer_move) begin
            pointer <= fin_hit_input + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Credit check
    // ------------------------------------------------------------------------
    // base is the counter less the reservation of the grant 1 made two
    // cycles ago. The fin arriving now resolves every other grant of this
    // output and takes its flits in this same cycle, so its length is
    // applied by choosing among thresholds of base computed early.
    logic [6:0] base;
    logic [7:0] length_hit;
    logic       credit_ok8;
    logic       credit_ok16;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            length_hit[l] = 1'b0;
            for (int i = 0; i < 16; i++) begin
                length_hit[l] = length_hit[l] | (fin_hit[i] & (fin_in[10*i+4 +: 3] == 3'(l)));
            end
        end
    end

    always_comb begin
        credit_ok8  = ~fin_any & (base >= 7'd8);
        credit_ok16 = ~fin_any & (base >= 7'd16);
        for (int l = 0; l < 8; l++) begin
            credit_ok8  = credit_ok8 | (length_hit[l] & (base >= 7'(9 + l)));
            credit_ok16 = credit_ok16 | (length_hit[l] & (base >= 7'(17 + l)));
        end
    end

    // ------------------------------------------------------------------------
    // Grant 2
    // ------------------------------------------------------------------------
    // kept_request is already masked by the holds of finals up to s-2
    logic [15:0] kept_request;
    logic [15:0] request_it2;
    logic        grant_it2_any;
    logic [3:0]  grant_it2_index;
    logic        grant_it2_blocked;
    logic        grant_it2_valid;

    assign request_it2 = kept_request & input_free_it2;

    // The input mask arrives late, so the two passes of the round robin
    // (requests at and above the pointer, then all requests) are resolved
    // side by side and the upper pass is chosen at the end.
    logic [15:0] upper_mask;
    logic [15:0] pass_request [2];
    logic [3:0]  pass_index   [2];
    logic        upper_any;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            upper_mask[i] = (4'(i) >= pointer);
        end
        pass_request[0] = request_it2 & upper_mask;
        pass_request[1] = request_it2;
        for (int n = 0; n < 2; n++) begin
            pass_index[n] = 4'd0;
            for (int r = 15; r >= 0; r--) begin
                if (pass_request[n][r]) begin
                    pass_index[n] = 4'(r);
                end
            end
        end
        upper_any = |pass_request[0];
    end

    assign grant_it2_index = upper_any ? pass_index[0] : pass_index[1];
    assign grant_it2_any   = |request_it2;

    assign grant_it2_blocked = ~grant_it2_any | output_held_it2 | output_matched;
    assign grant_it2_valid   = ~grant_it2_blocked & credit_ok8;

    // ------------------------------------------------------------------------
    // Grant 1
    // ------------------------------------------------------------------------
    logic [15:0] request_it1;
    logic        grant_it1_any;
    logic [3:0]  grant_it1_index;
    logic        grant_it1_credit;
    logic        grant_it1_valid;

    assign request_it1 = request & ~input_held_it1;

    /* verilator lint_off PINCONNECTEMPTY */
    rr_arbiter u_grant_it1 (
        .request     (request_it1),
        .pointer     (pointer),
        .grant_valid (grant_it1_any),
        .grant       (),
        .grant_index (grant_it1_index),
        .block_grant (),
        .local_grant ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Grant 2 is the older slot and takes its 8 credits first. Both credit
    // outcomes are formed before grant 2 settles, which only picks one.
    assign grant_it1_credit = grant_it2_blocked ? credit_ok8 : credit_ok16;
    assign grant_it1_valid  = grant_it1_any & ~output_held_it1 & grant_it1_credit;

    // ------------------------------------------------------------------------
    // Grant registers
    // ------------------------------------------------------------------------
    // The input fields are read only with their valid bit and carry no reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gnt1_out[4] <= 1'b0;
            gnt2_out[4] <= 1'b0;
        end else begin
            gnt1_out[4] <= grant_it1_valid & ~phase;
            gnt2_out[4] <= grant_it2_valid & ~phase;
        end
    end

    always_ff @(posedge clk) begin
        gnt1_out[3:0] <= grant_it1_index;
        gnt2_out[3:0] <= grant_it2_index;
    end

    // Kept requests load in phase-0 cycles while a request comes in or one
    // is still kept
    logic kept_clk;

    clock_gate u_kept_gate (
        .clk         (clk),
        .enable      ((~phase & ((|request) | (|kept_request))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
        if (!rst_n) begin
            kept_request <= 16'd0;
        end else begin
            kept_request <= request_it1;
        end
    end

    // ------------------------------------------------------------------------
    // Credit counter
    // ------------------------------------------------------------------------
    // The flits of the fin seen in a phase-0 cycle leave the counter at the
    // end of the phase-1 cycle after it, before the next check. A credit
    // pulse counts at the end of its own cycle. The counter stops at 127.
    logic [6:0] counter;
    logic [3:0] take_flits;
    logic [6:0] counter_same;
    logic [6:0] counter_more;
    logic [6:0] counter_next;
    logic [6:0] reserved;
    logic [6:0] base_same;
    logic [6:0] base_more;
    logic [6:0] base_next;

    // take_flits holds the flits of the fin only in the phase-1 cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            take_flits <= 4'd0;
        end else if (!phase && fin_any) begin
            take_flits <= {1'b0, fin_hit_len} + 4'd1;
        end else begin
            take_flits <= 4'd0;
        end
    end

    // The older flag belongs to the slot whose fin arrives in this cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserve_it1       <= 1'b0;
            reserve_it1_older <= 1'b0;
        end else if (!phase) begin
            reserve_it1       <= grant_it1_valid;
            reserve_it1_older <= reserve_it1;
        end
    end

    // Both outcomes of the credit pulse are formed from registers, and the
    // pulse, which arrives late, only chooses between them. The flits taken
    // were counted in before their grant, so the counter cannot go below
    // zero.
    always_comb begin
        counter_same = counter - {3'd0, take_flits};
        counter_more = (counter_same == 7'd127) ? 7'd127 : counter_same + 7'd1;
        reserved     = {3'd0, reserve_it1, 3'd0};
        base_same    = (counter_same < reserved) ? 7'd0 : counter_same - reserved;
        base_more    = (counter_more < reserved) ? 7'd0 : counter_more - reserved;
        counter_next = egr_credit ? counter_more : counter_same;
        base_next    = egr_credit ? base_more : base_same;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counter <= 7'd0;
        end else begin
            counter <= counter_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base <= 7'd0;
        end else if (phase) begin
            base <= base_next;
        end
    end

    // ------------------------------------------------------------------------
    // Deficit level
    // ------------------------------------------------------------------------
    logic [1:0] deficit_same;
    logic [1:0] deficit_more;

    always_comb begin
        deficit_same = deficit_level(base_same);
        deficit_more = deficit_level(base_more);
    end

    function automatic logic [1:0] deficit_level(input logic [6:0] available);
        if (available >= 7'd24) begin
            return 2'd0;
        end else if (available >= 7'd16) begin
            return 2'd1;
        end else if (available >= 7'd8) begin
            return 2'd2;
        end
        return 2'd3;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deficit_out <= 2'd3;
        end else if (phase) begin
            deficit_out <= egr_credit ? deficit_more : deficit_same;
        end
    end

endmodule
