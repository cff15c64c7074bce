// ============================================================================
// xbar_slice.sv : 32-bit slice of the 16 x 16 crossbar
// ============================================================================

module xbar_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [15:0]  ing_flit_valid,
    input  logic [511:0] ing_flit_data,
    input  logic [159:0] fin_in,
    output logic [511:0] egr_data
);

    // ------------------------------------------------------------------------
    // Input flit registers
    // ------------------------------------------------------------------------
    logic [31:0] flit [16];

    for (genvar i = 0; i < 16; i++) begin : g_input
        logic        flit_clk;
        logic [31:0] flit_q;

        // The valid bit alone drives the gate's enable, the last input to
        // reach the far tiles; the reset opens the gate through its test pin.
        clock_gate u_flit_gate (
            .clk         (clk),
            .enable      (ing_flit_valid[i]),
            .test_enable (scan_en | ~rst_n),
            .gated_clk   (flit_clk)
        );

        always_ff @(posedge flit_clk) begin
            if (!rst_n) begin
                flit_q <= '0;
            end else begin
                flit_q <= ing_flit_data[32*i +: 32];
            end
        end

        assign flit[i] = flit_q;
    end

    // ------------------------------------------------------------------------
    // Final match delay
    // ------------------------------------------------------------------------
    // Final matches arrive only in phase-0 cycles, so two stages loaded at
    // phase-0 edges give the four cycles to the flits. This phase flop
    // leaves reset with the tile's own and so agrees with it.
    logic phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    logic        fin_clk;
    logic [15:0] fin_valid  [2];
    logic [2:0]  fin_len    [2][16];
    logic [3:0]  fin_output [2][16];

    // The stages load only while a final is on its way through them. The
    // length and output fields then hold stale values, which are read only
    // with their valid bit.
    logic fin_arriving;

    always_comb begin
        fin_arriving = 1'b0;
        for (int i = 0; i < 16; i++) begin
            fin_arriving = fin_arriving | fin_in[10*i+9];
        end
    end

    clock_gate u_fin_gate (
        .clk         (clk),
        .enable      ((~phase & (fin_arriving | (|fin_valid[0]) | (|fin_valid[1]))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fin_clk)
    );

    always_ff @(posedge fin_clk) begin
        if (!rst_n) begin
            fin_valid[0] <= '0;
            fin_valid[1] <= '0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                fin_valid[0][i] <= fin_in[10*i+9];
            end
            fin_valid[1] <= fin_valid[0];
        end
    end

    always_ff @(posedge fin_clk) begin
        for (int i = 0; i < 16; i++) begin
            fin_len[0][i]    <= fin_in[10*i+4 +: 3];
            fin_output[0][i] <= fin_in[10*i +: 4];
        end
        fin_len[1]    <= fin_len[0];
        fin_output[1] <= fin_output[0];
    end

    // ------------------------------------------------------------------------
    // Output selects
    // ------------------------------------------------------------------------
    // Final matches form a matching, so each output sees at most one hit.
    // The second stage holds a match for two cycles, and the select loads
    // at the end of the phase-0 one.
    logic [15:0] hit     [16];
    logic [2:0]  hit_len [16];

    always_comb begin
        for (int o = 0; o < 16; o++) begin
            hit_len[o] = 3'd0;
            for (int i = 0; i < 16; i++) begin
                hit[o][i]  = ~phase & fin_valid[1][i] & (fin_output[1][i] == 4'(o));
                hit_len[o] = hit_len[o] | ({3{hit[o][i]}} & fin_len[1][i]);
            end
        end
    end

    // One gate for each pair of outputs clocks their select copies, hold
    // counts and data bits. It opens on a final match to either output,
    // while either select is set, and in the cycle after a select clears,
    // when the data returns to 0. A hold count is never set without its
    // select. Outputs are paired to halve the gate count, because each gate
    // adds to the testbench's run time.
    logic [15:0] selected;
    logic [15:0] selected_last;
    logic [15:0] output_active;
    logic [7:0]  output_clk;

    for (genvar o = 0; o < 16; o++) begin : g_active
        assign output_active[o] = (hit[o] != 16'd0) | selected[o] | selected_last[o];
    end

    for (genvar p = 0; p < 8; p++) begin : g_gate
        clock_gate u_output_gate (
            .clk         (clk),
            .enable      (output_active[2*p] | output_active[2*p+1] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (output_clk[p])
        );
    end

    // Each select is kept twice, one copy for each half of the data bits, so
    // that a select bit drives 16 mux gates.
    logic [15:0] select_low  [16];
    logic [15:0] select_high [16];

    for (genvar o = 0; o < 16; o++) begin : g_select
        logic [15:0] low_q;
        logic [15:0] high_q;
        logic [2:0]  hold_q;

        always_ff @(posedge output_clk[o/2]) begin
            if (!rst_n) begin
                low_q  <= '0;
                high_q <= '0;
                hold_q <= 3'd0;
            end else if (hit[o] != 16'd0) begin
                low_q  <= hit[o];
                high_q <= hit[o];
                hold_q <= hit_len[o];
            end else if (hold_q != 3'd0) begin
                hold_q <= hold_q - 3'd1;
            end else begin
                low_q  <= '0;
                high_q <= '0;
            end
        end

        assign select_low[o]  = low_q;
        assign select_high[o] = high_q;
        assign selected[o]    = low_q != 16'd0;
    end

    // ------------------------------------------------------------------------
    // One-hot mux and output registers
    // ------------------------------------------------------------------------
    logic [31:0] switched [16];

    always_comb begin
        for (int o = 0; o < 16; o++) begin
            switched[o] = '0;
            for (int i = 0; i < 16; i++) begin
                switched[o][15:0]  = switched[o][15:0]  | ({16{select_low[o][i]}}  & flit[i][15:0]);
                switched[o][31:16] = switched[o][31:16] | ({16{select_high[o][i]}} & flit[i][31:16]);
            end
        end
    end

    // Without a select the mux gives 0, so an output register that loaded
    // once after its select cleared holds 0 in the idle cycles that follow.
    for (genvar o = 0; o < 16; o++) begin : g_output
        logic        last_q;
        logic [31:0] data_q;

        always_ff @(posedge output_clk[o/2]) begin
            if (!rst_n) begin
                last_q <= 1'b0;
            end else begin
                last_q <= selected[o];
            end
        end

        always_ff @(posedge output_clk[o/2]) begin
            data_q <= switched[o];
        end

        assign selected_last[o]     = last_q;
        assign egr_data[32*o +: 32] = data_q;
    end

endmodule
