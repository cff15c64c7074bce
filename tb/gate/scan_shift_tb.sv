// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlists
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // Lengths, polarity and clock of each chain, from the structural trace
    `include "scan_chains.svh"

    localparam real PERIOD_NS  = 10.0;
    localparam int  FILL_EXTRA = 8;
    localparam int  RUN        = 12;
    localparam int  MARK_AT    = FILL_EXTRA + RUN;
    localparam int  TAIL       = 4 * RUN + 2 + 2 * FILL_EXTRA;

    // ------------------------------------------------------------------------
    // Clocks and shift-mode controls
    // ------------------------------------------------------------------------
    // Both clocks run at 100 MHz, and pclk lags clk by a quarter period so that
    // the two domains never share an edge.
    logic clk  = 1'b0;
    logic pclk = 1'b0;
    always #(PERIOD_NS / 2) clk = ~clk;
    initial begin
        #(PERIOD_NS / 4);
        forever #(PERIOD_NS / 2) pclk = ~pclk;
    end

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    xbar_row dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .pclk           (pclk),
        .presetn        (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ing_desc_valid ('0),
        .ing_desc_slot  ('0),
        .ing_desc_len   ('0),
        .ing_desc_group ('0),
        .ing_desc_hash  ('0),
        .ing_flit_valid ('0),
        .ing_flit_data  ('0),
        .egr_credit     ('0),
        .cong_in        ('0),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      ('0),
        .apb_pwdata     ('0)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------
    // Each chain takes its own length plus 8 bits of 0011 fill, a lone 1
    // between runs of 0s (the marker), a lone 0 between runs of 1s, and
    // more fill.
    function automatic logic pattern_bit(int chain, int index);
        int fill = CHAIN_LENGTH[chain] + FILL_EXTRA;
        int offset = index - fill;
        if (index < 0) return 1'bx;
        if (offset < 0 || offset >= 4 * RUN + 2) return index[1];
        if (offset == RUN) return 1'b1;
        if (offset < 2 * RUN + 1) return 1'b0;
        if (offset == 3 * RUN + 1) return 1'b0;
        return 1'b1;
    endfunction

    function automatic int pattern_length(int chain);
        return CHAIN_LENGTH[chain] + TAIL;
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Outputs are sampled and inputs driven mid-cycle: sample j follows
    // rising edge j of the chain's clock.
    logic observed [CHAINS][$];

    task automatic shift_domain(bit on_pclk, real start_ns);
        int cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_ON_PCLK[chain] == on_pclk) begin
                cycles = (pattern_length(chain) + CHAIN_LENGTH[chain] > cycles)
                       ? pattern_length(chain) + CHAIN_LENGTH[chain] : cycles;
            end
        end
        #(start_ns);
        for (int sample = 0; sample < cycles; sample++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (CHAIN_ON_PCLK[chain] != on_pclk) continue;
                if (sample < pattern_length(chain) + CHAIN_LENGTH[chain]) begin
                    observed[chain].push_back(scan_out[chain]);
                end
                scan_in[chain] = pattern_bit(chain, sample);
            end
            #(PERIOD_NS);
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Before the fill arrives every sample must be unknown, since each flop
    // starts from X; after it, sample j must be input j - length, inverted
    // where the trace counts an odd number of inversions. The measured
    // length is where the marker comes out.
    function automatic int marker_delay(int chain);
        logic inverted = CHAIN_INVERTED[chain];
        int mark = CHAIN_LENGTH[chain] + MARK_AT;
        for (int sample = RUN; sample + RUN < observed[chain].size(); sample++) begin
            bit found = 1'b1;
            for (int step = -RUN; step <= RUN; step++) begin
                logic want = (step == 0) ? 1'b1 : 1'b0;
                if ((observed[chain][sample + step] ^ inverted) !== want) begin
                    found = 1'b0;
                    break;
                end
            end
            if (found) return sample - mark;
        end
        return -1;
    endfunction

    int failed_chains = 0;
    int total_flops   = 0;

    task automatic check_chain(int chain);
        int length     = CHAIN_LENGTH[chain];
        int early      = 0;
        int mismatches = 0;
        int first_bad  = -1;
        int measured   = marker_delay(chain);
        bit pass;
        for (int sample = 0; sample < observed[chain].size(); sample++) begin
            logic seen = observed[chain][sample];
            if (sample < length) begin
                if (seen !== 1'bx) early++;
            end else if (seen !== (pattern_bit(chain, sample - length) ^ CHAIN_INVERTED[chain])) begin
                mismatches++;
                if (first_bad < 0) first_bad = sample;
            end
        end
        pass = early == 0 && mismatches == 0 && measured == length
            && observed[chain].size() == pattern_length(chain) + length;
        if (!pass) failed_chains++;
        total_flops += length;
        $display("chain %2d  %s  traced %5d  measured %5d  %s  known early %4d  mismatches %5d  first at %5d  %s",
                 chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk ", length, measured,
                 CHAIN_INVERTED[chain] ? "inverted" : "true    ", early, mismatches, first_bad,
                 pass ? "PASS" : "FAIL");
    endtask

    initial begin
        fork
            shift_domain(1'b0, PERIOD_NS / 4);
            shift_domain(1'b1, PERIOD_NS / 2);
        join
        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end
        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0.2f us simulated",
                     CHAINS, total_flops, $realtime / 1000.0);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
