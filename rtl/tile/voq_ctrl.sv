// ============================================================================
// voq_ctrl.sv : virtual output queues, dequeue and SRAM control of one input
// ============================================================================

module voq_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase,
    input  logic         enq_valid,
    input  logic [3:0]   enq_output,
    input  logic [6:0]   enq_slot,
    input  logic [2:0]   enq_len,
    input  logic [4:0]   enq_group,
    input  logic [15:0]  enq_hash,
    output logic [63:0]  depth,
    output logic [15:0]  req_out,
    output logic [15:0]  queue_ready,
    input  logic         accept_survived,
    input  logic [3:0]   accept_output,
    input  logic         accept_it2_valid,
    input  logic [3:0]   accept_it2_index,
    input  logic [3:0]   accept_it2_block,
    input  logic [15:0]  accept_it2_local,
    input  logic [15:0]  output_short,
    output logic [9:0]   fin_out,
    output logic         ing_grant_valid,
    output logic [6:0]   ing_grant_slot,
    output logic         sram_ren,
    output logic [6:0]   sram_raddr,
    input  logic [34:0]  sram_rdata,
    output logic         sram_wen,
    output logic         sram_wlink,
    output logic [6:0]   sram_waddr,
    output logic [34:0]  sram_wdata,
    output logic         stat_error
);

    // ------------------------------------------------------------------------
    // Queue state
    // ------------------------------------------------------------------------
    // A final match in a phase-1 cycle is taken from the count register at
    // the end of the phase-0 cycle after it, which keeps the late match off
    // the count. Until then count_now subtracts it.
    logic [6:0]  head      [16];
    logic [2:0]  head_len  [16];
    logic [6:0]  tail      [16];
    logic [7:0]  count     [16];
    logic [15:0] dequeue_pending;
    logic [7:0]  count_now [16];
    logic [15:0] count_one;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            count_now[q]    = count[q] - 8'(dequeue_pending[q]);
            queue_ready[q]  = (count_now[q] != 8'd0);
            count_one[q]    = (count_now[q] == 8'd1);
            depth[4*q +: 4] = (count_now[q] > 8'd15) ? 4'd15 : count_now[q][3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------------
    // A descriptor from enq_* is written to the SRAM in the next cycle, and
    // the queue takes it in that same cycle, from the write registers. The
    // link write into the old tail follows one cycle later. A length of 0
    // is stored as 1, so every later stage sees two flits.
    logic [2:0]  enq_length;
    logic        store_valid;
    logic [3:0]  store_queue;
    logic [6:0]  store_slot;
    logic [2:0]  store_length;
    logic [15:0] enq_hit;
    logic [15:0] enq_direct;
    logic        enq_linked;

    assign enq_length   = (enq_len == 3'd0) ? 3'd1 : enq_len;
    assign store_slot   = sram_waddr;
    assign store_length = sram_wdata[12:10];

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            enq_hit[q]    = store_valid & (store_queue == 4'(q));
            enq_direct[q] = enq_hit[q] & ~queue_ready[q];
        end
    end

    assign enq_linked = |(enq_hit & queue_ready);

    // ------------------------------------------------------------------------
    // Link return
    // ------------------------------------------------------------------------
    // The word read in the grant cycle returns one cycle later. A link write
    // to the same word in either of those cycles is not in the returned word
    // and is taken from the write registers instead.
    logic       read_valid;
    logic [3:0] read_queue;
    logic [2:0] read_len;
    logic       read_successor;
    logic       return_valid;
    logic [3:0] return_queue;
    logic       return_successor;
    logic [2:0] return_len;
    logic       return_bypass;
    logic [9:0] return_bypass_link;
    logic       write_bypass;
    logic [9:0] link_word;
    logic       load_active;
    logic [15:0] load_select;

    assign write_bypass = sram_wen & sram_wlink & (sram_waddr == sram_raddr);

    always_comb begin
        if (return_bypass) begin
            link_word = return_bypass_link;
        end else if (write_bypass) begin
            link_word = sram_wdata[9:0];
        end else begin
            link_word = sram_rdata[9:0];
        end
    end

    assign load_active = return_valid & return_successor;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            load_select[q] = load_active & (return_queue == 4'(q));
        end
    end

    // ------------------------------------------------------------------------
    // Queue registers
    // ------------------------------------------------------------------------
    // Each queue has a gated clock for its head, one for its tail and one for
    // its count. The direct head write of an enqueue wins over a link load.
    for (genvar q = 0; q < 16; q++) begin : g_queue
        logic head_clk;
        logic tail_clk;
        logic count_clk;

        clock_gate u_head_gate (
            .clk         (clk),
            .enable      (enq_direct[q] | load_select[q]),
            .test_enable (scan_en),
            .gated_clk   (head_clk)
        );

        clock_gate u_tail_gate (
            .clk         (clk),
            .enable      (enq_hit[q]),
            .test_enable (scan_en),
            .gated_clk   (tail_clk)
        );

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      (enq_hit[q] | dequeue_pending[q] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        logic [6:0] head_slot;
        logic [2:0] head_length;
        logic [6:0] tail_slot;
        logic [7:0] occupancy;

        always_ff @(posedge head_clk) begin
            if (enq_direct[q]) begin
                head_slot   <= store_slot;
                head_length <= store_length;
            end else begin
                head_slot   <= link_word[6:0];
                head_length <= link_word[9:7];
            end
        end

        always_ff @(posedge tail_clk) begin
            tail_slot <= store_slot;
        end

        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                occupancy <= 8'd0;
            end else if (dequeue_pending[q] && !enq_hit[q]) begin
                occupancy <= occupancy - 8'd1;
            end else if (enq_hit[q] && !dequeue_pending[q]) begin
                occupancy <= occupancy + 8'd1;
            end
        end

        assign head[q]     = head_slot;
        assign head_len[q] = head_length;
        assign tail[q]     = tail_slot;
        assign count[q]    = occupancy;
    end

    // ------------------------------------------------------------------------
    // Starvation guard
    // ------------------------------------------------------------------------
    // A queue requests from the request load in which it holds a packet or
    // takes one. wait_slots counts the request loads that sent its request
    // while its output could grant, up to 64, and keeps its value at a load
    // that sent the request while the output was short of credits
    // (output_short, deficit level 3). A final match of the queue, and a
    // load that does not send its request, restart the count; a load that
    // holds the request back for an urgent queue is such a load. A queue is
    // urgent while its count is 64 and its output is not short, so an output
    // that cannot grant never holds back the input's other queues.
    logic [15:0] requesting;
    logic [6:0]  wait_slots [16];
    logic [15:0] waiting;
    logic [15:0] urgent;
    logic [15:0] urgent_first;
    logic [15:0] request_next;
    logic        wait_clk;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            requesting[q] = queue_ready[q] | enq_hit[q];
            waiting[q]    = (wait_slots[q] != 7'd0);
            urgent[q]     = wait_slots[q][6] & requesting[q] & ~output_short[q];
        end
    end

    // A read is valid only in phase-0 cycles, so the phase goes to the gate
    // alone. Kept off the count logic, it no longer toggles that logic in
    // every idle cycle.
    clock_gate u_wait_gate (
        .clk         (clk),
        .enable      ((phase & ((|requesting) | (|waiting))) | read_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 16; q++) begin
                wait_slots[q] <= 7'd0;
            end
        end else if (read_valid) begin
            wait_slots[read_queue] <= 7'd0;
        end else begin
            for (int q = 0; q < 16; q++) begin
                if (!request_next[q]) begin
                    wait_slots[q] <= 7'd0;
                end else if (!wait_slots[q][6] && !output_short[q]) begin
                    wait_slots[q] <= wait_slots[q] + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    always_comb begin
        urgent_first = urgent & ~(urgent - 16'd1);
        request_next = (urgent != 16'd0) ? urgent_first : requesting;
    end

    // request_next is 0 exactly when no queue is requesting, so the gate
    // opens in phase-1 cycles for a request and for the load that clears
    // the last one.
    logic request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      ((phase & ((|requesting) | (|req_out))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (!rst_n) begin
            req_out <= 16'd0;
        end else begin
            req_out <= request_next;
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
        if (!rst_n) begin
            kept_output <= 4'd0;
        end else if (!phase) begin
            kept_output <= accept_output;
        end
    end

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            kept_select[q] = (kept_output == 4'(q));
        end
    end

    assign kept_ready = kept_valid & |(kept_select & queue_ready);

    // ------------------------------------------------------------------------
    // Final match
    // ------------------------------------------------------------------------
    // The input takes its surviving accept, else the accept-2 winner. A queue
    // whose link loads in this cycle takes its head and length from the
    // returning link, so that back-to-back packets of one queue each carry
    // their own length. The accept-2 data is selected first within each
    // block of four queues and then by the winning block.
    logic        final_valid;
    logic [15:0] final_select;
    logic [3:0]  final_output;
    logic        kept_loading;
    logic [6:0]  kept_head;
    logic [2:0]  kept_len;
    logic        kept_last;
    logic [6:0]  block_head      [4];
    logic [2:0]  block_len       [4];
    logic [3:0]  block_loading;
    logic [3:0]  block_last;
    logic [6:0]  other_head;
    logic [2:0]  other_len;
    logic        other_loading;
    logic        other_last;
    logic [6:0]  final_head;
    logic [2:0]  final_len;
    logic        final_last;

    assign final_valid  = phase & (kept_ready | accept_it2_valid);
    assign final_output = kept_ready ? kept_output : accept_it2_index;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            final_select[q] = kept_ready ? kept_select[q] : (accept_it2_block[q/4] & accept_it2_local[q]);
        end
    end

    always_comb begin
        kept_loading   = |(kept_select & load_select);
        kept_last      = |(kept_select & count_one);
        kept_head      = kept_loading ? link_word[6:0] : head[kept_output];
        kept_len       = kept_loading ? link_word[9:7] : head_len[kept_output];
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            block_head[b]      = 7'd0;
            block_len[b]       = 3'd0;
            block_loading[b]   = 1'b0;
            block_last[b]      = 1'b0;
            for (int q = 4*b; q < 4*b + 4; q++) begin
                block_head[b]      = block_head[b] | ({7{accept_it2_local[q] & ~load_select[q]}} & head[q]);
                block_len[b]       = block_len[b] | ({3{accept_it2_local[q] & ~load_select[q]}} & head_len[q]);
                block_loading[b]   = block_loading[b] | (accept_it2_local[q] & load_select[q]);
                block_last[b]      = block_last[b] | (accept_it2_local[q] & count_one[q]);
            end
        end
        other_head      = 7'd0;
        other_len       = 3'd0;
        other_loading   = 1'b0;
        other_last      = 1'b0;
        for (int b = 0; b < 4; b++) begin
            other_head      = other_head | ({7{accept_it2_block[b]}} & block_head[b]);
            other_len       = other_len | ({3{accept_it2_block[b]}} & block_len[b]);
            other_loading   = other_loading | (accept_it2_block[b] & block_loading[b]);
            other_last      = other_last | (accept_it2_block[b] & block_last[b]);
        end
    end

    always_comb begin
        if (kept_ready) begin
            final_head      = kept_head;
            final_len       = kept_len;
            final_last      = kept_last;
        end else begin
            final_head      = other_head | ({7{other_loading}} & link_word[6:0]);
            final_len       = other_len | ({3{other_loading}} & link_word[9:7]);
            final_last      = other_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fin_out    <= 10'd0;
            read_valid <= 1'b0;
        end else begin
            fin_out    <= {final_valid, kept_ready, final_last, final_len, final_output};
            read_valid <= final_valid;
        end
    end

    // Final match registers
    logic final_clk;

    clock_gate u_final_gate (
        .clk         (clk),
        .enable      (final_valid | (|dequeue_pending) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
        if (!rst_n) begin
            dequeue_pending <= 16'd0;
        end else begin
            dequeue_pending <= final_select & {16{final_valid}};
        end
    end

    // ------------------------------------------------------------------------
    // Grant and head read
    // ------------------------------------------------------------------------
    // In the read cycle the matched queue still holds the head and length
    // that the match used, and its count has not dropped yet, so the read
    // pipeline takes them from the registered match instead of the late
    // select.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ing_grant_valid <= 1'b0;
            sram_ren        <= 1'b0;
        end else begin
            ing_grant_valid <= final_valid;
            sram_ren        <= final_valid;
        end
    end

    always_ff @(posedge final_clk) begin
        if (!rst_n) begin
            ing_grant_slot <= 7'd0;
            sram_raddr     <= 7'd0;
        end else if (final_valid) begin
            ing_grant_slot <= final_head;
            sram_raddr     <= final_head;
        end
    end

    always_comb begin
        read_queue     = 4'd0;
        read_len       = 3'd0;
        read_successor = 1'b0;
        for (int q = 0; q < 16; q++) begin
            read_queue     = read_queue | ({4{dequeue_pending[q]}} & 4'(q));
            read_len       = read_len | ({3{dequeue_pending[q]}} & head_len[q]);
            read_successor = read_successor | (dequeue_pending[q] & (count[q] > 8'd1));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= read_valid;
        end
    end

    logic return_clk;

    clock_gate u_return_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
        if (read_valid) begin
            return_queue       <= read_queue;
            return_successor   <= read_successor;
            return_len         <= read_len;
            return_bypass      <= write_bypass;
            return_bypass_link <= sram_wdata[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor check
    // ------------------------------------------------------------------------
    // The read word arrives late, so the check is split over two cycles:
    // parities of five groups of five bits and the length compare first,
    // their sum and the error pulse in the cycle after.
    logic       check_valid;
    logic       length_error;
    logic [4:0] parity_group;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= return_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (return_valid) begin
            length_error <= (sram_rdata[12:10] != return_len);
            for (int g = 0; g < 5; g++) begin
                parity_group[g] <= ^sram_rdata[10 + 5*g +: 5];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_error <= 1'b0;
        end else begin
            stat_error <= check_valid & (length_error | ^parity_group);
        end
    end

    // ------------------------------------------------------------------------
    // SRAM writes
    // ------------------------------------------------------------------------
    // The link field is loaded with the descriptor, because the descriptor
    // write masks it, and goes out with the link write. Descriptors come at
    // most every other cycle, so the two writes never meet.
    logic desc_clk;

    clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (enq_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
        if (!rst_n) begin
            sram_wdata  <= 35'd0;
            store_queue <= 4'd0;
        end else begin
            sram_wdata[34]    <= ^{enq_hash, enq_group, enq_length};
            sram_wdata[33:18] <= enq_hash;
            sram_wdata[17:13] <= enq_group;
            sram_wdata[12:10] <= enq_length;
            sram_wdata[9:7]   <= enq_length;
            sram_wdata[6:0]   <= enq_slot;
            store_queue       <= enq_output;
        end
    end

    // A link write needs a stored descriptor, so the write control holds
    // still without an enqueue, a stored descriptor or a write under way.
    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (enq_valid | store_valid | sram_wen | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            sram_wen    <= 1'b0;
            sram_wlink  <= 1'b0;
            sram_waddr  <= 7'd0;
        end else if (enq_valid) begin
            store_valid <= 1'b1;
            sram_wen    <= 1'b1;
            sram_wlink  <= 1'b0;
            sram_waddr  <= enq_slot;
        end else if (enq_linked) begin
            store_valid <= 1'b0;
            sram_wen    <= 1'b1;
            sram_wlink  <= 1'b1;
            sram_waddr  <= tail[store_queue];
        end else begin
            store_valid <= 1'b0;
            sram_wen    <= 1'b0;
        end
    end

endmodule
