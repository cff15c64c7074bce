// ============================================================================
// port_hold.sv : port holds and accept cancellation of the row
// ============================================================================

module port_hold (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase,
    input  logic [159:0] fin_in,
    input  logic [79:0]  acc_in,
    output logic [15:0]  input_held_it1,
    output logic [15:0]  input_free_it2,
    output logic [15:0]  accept_kept,
    output logic [15:0]  accept_survived
);

    // In a phase-0 cycle fin_in carries the final match of slot s-1, the
    // grant-2 arbiters and the cancellation work on slot s, and the grant-1
    // arbiters on slot s+1. input_held_it1 says whether an input is held in
    // slot s+1, and input_free_it2 whether it can take an iteration-2 grant
    // of slot s: fin(s-1) does not hold it and it has no surviving accept.
    // Output holds are kept by each output's own grant unit.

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
    // Input holds
    // ------------------------------------------------------------------------
    // A packet of len+1 flits holds its ports for len[2:1] slots after its
    // own, so 1 (two flits) holds none and 7 (eight flits) holds three.
    // input_remaining counts the slots from s+1 on for which finals up to
    // s-2 hold each input.
    logic [1:0]  input_extent    [16];
    logic [1:0]  input_remaining [16];
    logic [15:0] fin_holds;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            input_extent[i] = fin_valid[i] ? fin_len[i][2:1] : 2'd0;
        end
    end

    // The counts load in phase-0 cycles while a final holds an input or a
    // count is still running, and stay at 0 otherwise.
    logic input_count_clk;
    logic input_counting;

    always_comb begin
        input_counting = 1'b0;
        for (int i = 0; i < 16; i++) begin
            input_counting = input_counting | fin_holds[i] | (input_remaining[i] != 2'd0);
        end
    end

    clock_gate u_input_count_gate (
        .clk         (clk),
        .enable      ((~phase & input_counting) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (input_count_clk)
    );

    always_ff @(posedge input_count_clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                input_remaining[i] <= 2'd0;
            end
        end else begin
            for (int i = 0; i < 16; i++) begin
                input_remaining[i] <= next_remaining(input_remaining[i], input_extent[i]);
            end
        end
    end

    function automatic logic [1:0] next_remaining(input logic [1:0] remaining,
                                                  input logic [1:0] extent);
        logic [1:0] longest;
        longest = (extent > remaining) ? extent : remaining;
        return (longest == 2'd0) ? 2'd0 : longest - 2'd1;
    endfunction

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            input_held_it1[i] = input_remaining[i][1] | input_extent[i][1];
        end
    end

    // ------------------------------------------------------------------------
    // Cancellation
    // ------------------------------------------------------------------------
    // Grant 1 already skipped every port held by finals up to s-2, so only
    // fin(s-1) can cancel an accept of slot s. accept_kept leaves out the
    // output hold, which the output's own tile applies through its held flag.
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
            accept_kept[i]     = acc_valid[i] & ~fin_holds[i] & ~last_taken[i];
            accept_survived[i] = accept_kept[i] & ~output_taken[i];
            input_free_it2[i]  = ~fin_holds[i] & (~acc_valid[i] | last_taken[i] | output_taken[i]);
        end
    end

endmodule
