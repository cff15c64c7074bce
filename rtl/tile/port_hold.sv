// ============================================================================
// port_hold.sv : port holds and accept cancellation of the row
// ============================================================================

module port_hold (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         phase,
    input  logic [159:0] fin_in,
    input  logic [79:0]  acc_in,
    output logic [15:0]  input_held_it1,
    output logic [15:0]  input_fin_held,
    output logic [15:0]  output_busy_it1,
    output logic [15:0]  output_busy_it2,
    output logic [15:0]  accept_kept,
    output logic [15:0]  accept_survived
);

    // In a phase-0 cycle fin_in carries the final match of slot s-1, the
    // grant-2 arbiters and the cancellation work on slot s, and the grant-1
    // arbiters on slot s+1. input_held_it1 says whether an input is held in
    // slot s+1, and input_fin_held whether fin(s-1) holds it in slot s. The
    // busy flags give the part of an output's hold that finals up to s-2
    // make, in slot s+1 (it1) and slot s (it2); each output's tile adds the
    // part of fin(s-1) for its own outputs.

    // ------------------------------------------------------------------------
    // Broadcast fields
    // ------------------------------------------------------------------------
    logic [15:0] fin_valid;
    logic [15:0] fin_last;
    logic [2:0]  fin_len    [16];
    logic [3:0]  fin_output [16];
    logic [15:0] acc_valid;
    logic [3:0]  acc_output [16];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            fin_valid[i]  = fin_in[10*i+9];
            fin_last[i]   = fin_in[10*i+7];
            fin_len[i]    = fin_in[10*i+4 +: 3];
            fin_output[i] = fin_in[10*i +: 4];
            acc_valid[i]  = acc_in[5*i+4];
            acc_output[i] = acc_in[5*i +: 4];
        end
    end

    // ------------------------------------------------------------------------
    // Extent of the new holds
    // ------------------------------------------------------------------------
    // A packet of len+1 flits holds its ports for len[2:1] slots after its
    // own, so 1 (two flits) holds none and 7 (eight flits) holds three.
    logic [1:0] input_extent  [16];
    logic [1:0] output_extent [16];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            input_extent[i] = fin_valid[i] ? fin_len[i][2:1] : 2'd0;
        end
        for (int o = 0; o < 16; o++) begin
            output_extent[o] = 2'd0;
            for (int i = 0; i < 16; i++) begin
                if (fin_valid[i] && fin_output[i] == 4'(o)) begin
                    output_extent[o] = output_extent[o] | fin_len[i][2:1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Remaining held slots
    // ------------------------------------------------------------------------
    // Slots from s+1 on for which finals up to s-2 hold each port
    logic [1:0] input_remaining  [16];
    logic [1:0] output_remaining [16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 16; p++) begin
                input_remaining[p]  <= 2'd0;
                output_remaining[p] <= 2'd0;
            end
        end else if (!phase) begin
            for (int p = 0; p < 16; p++) begin
                input_remaining[p]  <= next_remaining(input_remaining[p], input_extent[p]);
                output_remaining[p] <= next_remaining(output_remaining[p], output_extent[p]);
            end
        end
    end

    function automatic logic [1:0] next_remaining(input logic [1:0] remaining,
                                                  input logic [1:0] extent);
        logic [1:0] longest;
        longest = (extent > remaining) ? extent : remaining;
        return (longest == 2'd0) ? 2'd0 : longest - 2'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Held flags
    // ------------------------------------------------------------------------
    always_comb begin
        for (int p = 0; p < 16; p++) begin
            input_held_it1[p]  = input_remaining[p][1] | input_extent[p][1];
            output_busy_it1[p] = output_remaining[p][1];
            output_busy_it2[p] = (output_remaining[p] != 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Cancellation
    // ------------------------------------------------------------------------
    // Grant 1 already skipped every port held by finals up to s-2, so only
    // fin(s-1) can cancel an accept of slot s. accept_kept leaves out the
    // output hold, which the output's own tile applies through its held flag.
    logic [15:0] fin_holds;
    logic [15:0] last_taken;
    logic [15:0] output_taken;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            fin_holds[i]  = fin_valid[i] & (fin_len[i][2] | fin_len[i][1]);
            last_taken[i] = fin_valid[i] & fin_last[i] & (fin_output[i] == acc_output[i]);
        end
        for (int i = 0; i < 16; i++) begin
            output_taken[i] = 1'b0;
            for (int k = 0; k < 16; k++) begin
                output_taken[i] = output_taken[i] | (fin_holds[k] & (fin_output[k] == acc_output[i]));
            end
        end
        for (int i = 0; i < 16; i++) begin
            input_fin_held[i]  = fin_holds[i];
            accept_kept[i]     = acc_valid[i] & ~fin_holds[i] & ~last_taken[i];
            accept_survived[i] = accept_kept[i] & ~output_taken[i];
        end
    end

endmodule
