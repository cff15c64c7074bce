// ============================================================================
// reset_x_tb.sv : control outputs known after reset from an X start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS  = 1.111;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam real RESET_NS       = 8 * PCLK_PERIOD_NS;
    localparam int  CHECK_PCLKS    = 300;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk  = 1'b0;
    logic pclk = 1'b0;
    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

    // ------------------------------------------------------------------------
    // Row, inputs idle in functional mode
    // ------------------------------------------------------------------------
    logic rst_n;
    logic presetn;

    wire [15:0]   ing_desc_ready;
    wire [15:0]   ing_grant_valid;
    wire [111:0]  ing_grant_slot;
    wire [15:0]   egr_valid;
    wire [15:0]   egr_sop;
    wire [15:0]   egr_eop;
    wire [4095:0] egr_data;
    wire [63:0]   cong_out;
    wire [31:0]   apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire [33:0]   scan_out;

    xbar_row dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         ('0),
        .scan_out        (scan_out),
        .ing_desc_valid  ('0),
        .ing_desc_ready  (ing_desc_ready),
        .ing_desc_slot   ('0),
        .ing_desc_len    ('0),
        .ing_desc_group  ('0),
        .ing_desc_hash   ('0),
        .ing_grant_valid (ing_grant_valid),
        .ing_grant_slot  (ing_grant_slot),
        .ing_flit_valid  ('0),
        .ing_flit_data   ('0),
        .egr_valid       (egr_valid),
        .egr_sop         (egr_sop),
        .egr_eop         (egr_eop),
        .egr_data        (egr_data),
        .egr_credit      ('0),
        .cong_in         ('0),
        .cong_out        (cong_out),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       ('0),
        .apb_pwdata      ('0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr)
    );

    // ------------------------------------------------------------------------
    // Checked outputs
    // ------------------------------------------------------------------------
    // Every handshake or framing output of the row, each of which its
    // partner acts on in any cycle. The row has no credit output, since
    // egr_credit is an input.
    //   ing_desc_ready   descriptor handshake, the ingress sends on it
    //   ing_grant_valid  grant pulse, the ingress sends a packet on it
    //   egr_valid        flit present, the egress partner takes a flit
    //   egr_sop          packet start, the egress partner frames on it
    //   egr_eop          packet end, the egress partner frames on it
    //   apb_pready       APB completion, the master ends its access
    //   apb_pslverr      APB error, sampled by the master with pready
    localparam int GROUPS = 7;
    localparam string GROUP_NAME [GROUPS] = '{"ing_desc_ready", "ing_grant_valid", "egr_valid",
                                              "egr_sop", "egr_eop", "apb_pready", "apb_pslverr"};
    localparam int GROUP_WIDTH [GROUPS] = '{16, 16, 16, 16, 16, 1, 1};

    function automatic logic [15:0] group_value(int group);
        case (group)
            0: return ing_desc_ready;
            1: return ing_grant_valid;
            2: return egr_valid;
            3: return egr_sop;
            4: return egr_eop;
            5: return {15'd0, apb_pready};
            default: return {15'd0, apb_pslverr};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reset orders
    // ------------------------------------------------------------------------
    // Each order asserts a reset for exactly its minimum length. A reset that
    // is not yet asserted is held released, so the other domain starts from
    // X under it.
    string order;
    real   checks_from_ns = 0.0;
    bit    released       = 1'b0;

    initial begin
        if (!$value$plusargs("order=%s", order)) order = "together";
        case (order)
            "together": begin
                rst_n = 1'b0; presetn = 1'b0;
                #(RESET_NS) rst_n = 1'b1; presetn = 1'b1;
            end
            "rst_n_released_first": begin
                rst_n = 1'b0; presetn = 1'b0;
                #(RESET_NS) rst_n = 1'b1;
                #(RESET_NS) presetn = 1'b1;
            end
            "presetn_released_first": begin
                rst_n = 1'b0; presetn = 1'b0;
                #(RESET_NS) presetn = 1'b1;
                #(RESET_NS) rst_n = 1'b1;
            end
            "rst_n_then_presetn": begin
                rst_n = 1'b0; presetn = 1'b1;
                #(RESET_NS) rst_n = 1'b1; presetn = 1'b0;
                #(RESET_NS) presetn = 1'b1;
            end
            "presetn_then_rst_n": begin
                rst_n = 1'b1; presetn = 1'b0;
                #(RESET_NS) presetn = 1'b1; rst_n = 1'b0;
                #(RESET_NS) rst_n = 1'b1;
            end
            default: begin
                $error("unknown reset order %s", order);
                $finish;
            end
        endcase
        checks_from_ns = $realtime;
        released = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------
    // clk outputs are sampled a quarter period after each rising clk edge,
    // APB outputs two ns after each rising pclk edge, from the last release
    // on. The flops of the models switch 20 ps after their edge.
    int  samples   [GROUPS];
    int  unknown   [GROUPS];
    real first_bad [GROUPS];
    int  ready_cycle = -1;
    int  clk_cycles  = 0;
    bit  checking    = 1'b0;

    task automatic sample_group(int group);
        logic [15:0] value = group_value(group);
        samples[group]++;
        for (int bit_index = 0; bit_index < GROUP_WIDTH[group]; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                if (unknown[group] == 0) begin
                    first_bad[group] = $realtime;
                    $display("%s[%0d] is %b at %0.3f ns, %0.3f ns after the last release",
                             GROUP_NAME[group], bit_index, value[bit_index], $realtime,
                             $realtime - checks_from_ns);
                end
                unknown[group]++;
            end
        end
    endtask

    // Unknown checked bits before the first clock edge, which shows that the
    // run starts from X
    int unknown_at_start = 0;

    initial begin
        #(CLK_PERIOD_NS / 4);
        for (int group = 0; group < GROUPS; group++) begin
            automatic logic [15:0] value = group_value(group);
            for (int bit_index = 0; bit_index < GROUP_WIDTH[group]; bit_index++) begin
                if ($isunknown(value[bit_index])) unknown_at_start++;
            end
        end
    end

    always @(posedge clk) begin
        #(CLK_PERIOD_NS / 4);
        if (checking) begin
            clk_cycles++;
            for (int group = 0; group < 5; group++) sample_group(group);
            if (ready_cycle < 0 && ing_desc_ready === 16'hffff) ready_cycle = clk_cycles;
        end
    end

    always @(posedge pclk) begin
        #2.0;
        if (checking) begin
            sample_group(5);
            sample_group(6);
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    // Data outputs are not reset; their unknown bits are counted for the
    // record only.
    function automatic int unknown_bits(logic [4095:0] value, int width);
        int count = 0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) count++;
        end
        return count;
    endfunction

    int failed = 0;

    function automatic string padded(string text, int width);
        while (text.len() < width) text = {text, " "};
        return text;
    endfunction

    initial begin
        wait (released);
        checking = 1'b1;
        repeat (CHECK_PCLKS) @(posedge pclk);
        #3.0;
        checking = 1'b0;
        $display("order %s: checked %0d clk and %0d pclk cycles from %0.1f ns",
                 order, clk_cycles, samples[5], checks_from_ns);
        for (int group = 0; group < GROUPS; group++) begin
            automatic bit pass = samples[group] > 0 && unknown[group] == 0;
            if (!pass) failed++;
            $display("%s %2d bits  %5d samples  %6d unknown  %s", padded(GROUP_NAME[group], 16),
                     GROUP_WIDTH[group], samples[group], unknown[group], pass ? "PASS" : "FAIL");
        end
        $display("unknown before the first clock edge: %0d of %0d checked bits", unknown_at_start, 5 * 16 + 2);
        $display("ing_desc_ready all 1 after %0d clk cycles of checking", ready_cycle);
        $display("unknown bits at the end (not checked): ing_grant_slot %0d of 112, egr_data %0d of 4096, cong_out %0d of 64, apb_prdata %0d of 32, scan_out %0d of 34",
                 unknown_bits(ing_grant_slot, 112), unknown_bits(egr_data, 4096), unknown_bits(cong_out, 64),
                 unknown_bits(apb_prdata, 32), unknown_bits(scan_out, 34));
        if (failed == 0) begin
            $display("RESET X PASS: order %s, %0d outputs in %0d groups", order, 5 * 16 + 2, GROUPS);
        end else begin
            $display("RESET X FAIL: order %s, %0d of %0d groups", order, failed, GROUPS);
            $error("reset X check failed");
        end
        $finish;
    end

endmodule
