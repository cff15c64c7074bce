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
    input  logic         final_valid,
    input  logic         final_it1,
    input  logic [15:0]  final_select,
    input  logic [3:0]   final_output,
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
    logic [6:0]  head      [16];
    logic [2:0]  head_len  [16];
    logic [6:0]  tail      [16];
    logic [7:0]  count     [16];
    logic [15:0] count_one;
    logic [15:0] count_more;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            queue_ready[q] = (count[q] != 8'd0);
            count_one[q]   = (count[q] == 8'd1);
            count_more[q]  = (count[q] > 8'd1);
            depth[4*q +: 4] = (count[q] > 8'd15) ? 4'd15 : count[q][3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------------
    // A length of 0 is stored as 1, so every later stage sees two flits
    logic [2:0]  enq_length;
    logic [15:0] enq_hit;
    logic [15:0] enq_direct;
    logic        enq_linked;

    assign enq_length = (enq_len == 3'd0) ? 3'd1 : enq_len;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            enq_hit[q]    = enq_valid & (enq_output == 4'(q));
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
    logic [15:0] dequeue;

    assign dequeue = final_select & {16{final_valid}};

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
            .enable      (enq_hit[q] | dequeue[q] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        logic [6:0] head_slot;
        logic [2:0] head_length;
        logic [6:0] tail_slot;
        logic [7:0] occupancy;

        always_ff @(posedge head_clk) begin
            if (enq_direct[q]) begin
                head_slot   <= enq_slot;
                head_length <= enq_length;
            end else begin
                head_slot   <= link_word[6:0];
                head_length <= link_word[9:7];
            end
        end

        always_ff @(posedge tail_clk) begin
            tail_slot <= enq_slot;
        end

        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                occupancy <= 8'd0;
            end else if (dequeue[q] && !enq_hit[q]) begin
                occupancy <= occupancy - 8'd1;
            end else if (enq_hit[q] && !dequeue[q]) begin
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
    // wait_slots counts the slots in which a queue has requested since its
    // last final match, up to 32.
    logic [5:0]  wait_slots [16];
    logic [15:0] waiting;
    logic [15:0] urgent;
    logic [15:0] urgent_first;
    logic [15:0] request_next;
    logic        wait_clk;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            waiting[q] = (wait_slots[q] != 6'd0);
            urgent[q]  = wait_slots[q][5] & queue_ready[q];
        end
    end

    clock_gate u_wait_gate (
        .clk         (clk),
        .enable      ((|queue_ready) | (|waiting) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 16; q++) begin
                wait_slots[q] <= 6'd0;
            end
        end else if (phase) begin
            for (int q = 0; q < 16; q++) begin
                if (!queue_ready[q]) begin
                    wait_slots[q] <= 6'd0;
                end else if (!wait_slots[q][5]) begin
                    wait_slots[q] <= wait_slots[q] + 6'd1;
                end
            end
        end else if (fin_out[9]) begin
            wait_slots[fin_out[3:0]] <= 6'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    always_comb begin
        urgent_first = urgent & ~(urgent - 16'd1);
        request_next = (urgent != 16'd0) ? urgent_first : queue_ready;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_out <= 16'd0;
        end else if (phase) begin
            req_out <= request_next;
        end
    end

    // ------------------------------------------------------------------------
    // Final match
    // ------------------------------------------------------------------------
    // A queue whose link loads in this cycle takes its head and length from
    // the returning link, so that back-to-back packets of one queue carry
    // their own length.
    logic [15:0] select_stored;
    logic        select_loading;
    logic [6:0]  stored_head;
    logic [2:0]  stored_len;
    logic [6:0]  final_head;
    logic [2:0]  final_len;
    logic        final_last;
    logic        final_successor;

    assign select_stored  = final_select & ~load_select;
    assign select_loading = |(final_select & load_select);

    always_comb begin
        stored_head = 7'd0;
        stored_len  = 3'd0;
        for (int q = 0; q < 16; q++) begin
            stored_head = stored_head | ({7{select_stored[q]}} & head[q]);
            stored_len  = stored_len | ({3{select_stored[q]}} & head_len[q]);
        end
    end

    assign final_head      = stored_head | ({7{select_loading}} & link_word[6:0]);
    assign final_len       = stored_len | ({3{select_loading}} & link_word[9:7]);
    assign final_last      = |(final_select & count_one);
    assign final_successor = |(final_select & (count_more | enq_hit));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fin_out <= 10'd0;
        end else begin
            fin_out <= {final_valid, final_it1, final_last, final_len, final_output};
        end
    end

    // ------------------------------------------------------------------------
    // Grant and head read
    // ------------------------------------------------------------------------
    logic       read_valid;
    logic [3:0] read_queue;
    logic       read_successor;
    logic [2:0] read_len;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ing_grant_valid <= 1'b0;
            sram_ren        <= 1'b0;
            read_valid      <= 1'b0;
        end else begin
            ing_grant_valid <= final_valid;
            sram_ren        <= final_valid;
            read_valid      <= final_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ing_grant_slot <= 7'd0;
            sram_raddr     <= 7'd0;
        end else if (final_valid) begin
            ing_grant_slot <= final_head;
            sram_raddr     <= final_head;
        end
    end

    always_ff @(posedge clk) begin
        if (final_valid) begin
            read_queue     <= final_output;
            read_successor <= final_successor;
            read_len       <= final_len;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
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
    logic length_error;
    logic parity_error;

    assign length_error = (sram_rdata[12:10] != return_len);
    assign parity_error = ^sram_rdata[34:10];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_error <= 1'b0;
        end else begin
            stat_error <= return_valid & (length_error | parity_error);
        end
    end

    // ------------------------------------------------------------------------
    // SRAM writes
    // ------------------------------------------------------------------------
    // The descriptor write goes out in the cycle after the enqueue and the
    // link write into the old tail in the cycle after that. The link field
    // is loaded with the descriptor, because the descriptor write masks it.
    logic       link_pending;
    logic [6:0] link_address;
    logic       desc_clk;

    clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (enq_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
        if (!rst_n) begin
            sram_wdata   <= 35'd0;
            link_address <= 7'd0;
        end else begin
            sram_wdata[34]    <= ^{enq_hash, enq_group, enq_length};
            sram_wdata[33:18] <= enq_hash;
            sram_wdata[17:13] <= enq_group;
            sram_wdata[12:10] <= enq_length;
            sram_wdata[9:7]   <= enq_length;
            sram_wdata[6:0]   <= enq_slot;
            link_address      <= tail[enq_output];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_wen     <= 1'b0;
            sram_wlink   <= 1'b0;
            sram_waddr   <= 7'd0;
            link_pending <= 1'b0;
        end else if (enq_valid) begin
            sram_wen     <= 1'b1;
            sram_wlink   <= 1'b0;
            sram_waddr   <= enq_slot;
            link_pending <= enq_linked;
        end else if (link_pending) begin
            sram_wen     <= 1'b1;
            sram_wlink   <= 1'b1;
            sram_waddr   <= link_address;
            link_pending <= 1'b0;
        end else begin
            sram_wen     <= 1'b0;
        end
    end

endmodule
