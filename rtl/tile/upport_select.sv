// ============================================================================
// upport_select.sv : adaptive up-port selection and enqueue stages
// ============================================================================

module upport_select #(
    parameter int FLOWLET_ENTRIES = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         desc_valid,
    input  logic [6:0]   desc_slot,
    input  logic [2:0]   desc_len,
    input  logic [4:0]   desc_group,
    input  logic [15:0]  desc_hash,
    output logic         desc_take,
    input  logic [63:0]  depth,
    input  logic [31:0]  deficit_in,
    input  logic [63:0]  cong_remote,
    input  logic [1:0]   w_d,
    input  logic [1:0]   w_c,
    input  logic [1:0]   w_r,
    input  logic [15:0]  flowlet_gap,
    input  logic [3:0]   flowlet_shift,
    input  logic [287:0] group_lists,
    input  logic         group_clear,
    input  logic [3:0]   group_clear_index,
    output logic         enq_valid,
    output logic [3:0]   enq_output,
    output logic [6:0]   enq_slot,
    output logic [2:0]   enq_len,
    output logic [4:0]   enq_group,
    output logic [15:0]  enq_hash,
    output logic         collision
);

    localparam int INDEX_BITS = $clog2(FLOWLET_ENTRIES);
    localparam int HASH_BITS  = INDEX_BITS - 4;

    // Stage 1 registers
    logic        s1_valid;
    logic [6:0]  s1_slot;
    logic [2:0]  s1_len;
    logic [4:0]  s1_group;
    logic [15:0] s1_hash;
    logic        s1_entry_valid;
    logic [7:0]  s1_entry_tag;
    logic [15:0] s1_entry_time;
    logic [1:0]  s1_entry_candidate;
    logic [1:0]  s1_count;
    logic [3:0]  s1_candidate [4];
    logic [3:0]  s1_depth     [4];
    logic [1:0]  s1_deficit   [4];
    logic [3:0]  s1_remote    [4];

    // Stage 2 registers
    logic        s2_valid;
    logic [6:0]  s2_slot;
    logic [2:0]  s2_len;
    logic [4:0]  s2_group;
    logic [15:0] s2_hash;
    logic        s2_usable;
    logic        s2_tag_match;
    logic        s2_cleared;
    logic [15:0] s2_age;
    logic [7:0]  s2_entry_tag;
    logic [1:0]  s2_entry_candidate;
    logic [1:0]  s2_count;
    logic [3:0]  s2_candidate [4];
    logic [6:0]  s2_cost      [4];

    // Flowlet table ports
    logic [15:0]           now;
    logic                  read_enable;
    logic [INDEX_BITS-1:0] read_index;
    logic                  read_valid;
    logic [7:0]            read_tag;
    logic [15:0]           read_time;
    logic [1:0]            read_candidate;
    logic                  write_enable;
    logic [INDEX_BITS-1:0] write_index;
    logic [7:0]            write_tag;
    logic [1:0]            write_candidate;

    // Entry of a group: {group, low hash bits}
    if (HASH_BITS == 0) begin : g_index
        assign read_index  = desc_group[3:0];
        assign write_index = s2_group[3:0];
    end else begin : g_index
        assign read_index  = {desc_group[3:0], desc_hash[HASH_BITS-1:0]};
        assign write_index = {s2_group[3:0], s2_hash[HASH_BITS-1:0]};
    end

    // ========================================================================
    // Stage 1: take, flowlet read, candidate levels
    // ========================================================================
    logic took;

    // At most one descriptor every two cycles
    assign desc_take   = desc_valid & ~took;
    assign read_enable = desc_take & desc_group[4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            took <= 1'b0;
        end else begin
            took <= desc_take;
        end
    end

    flowlet_table #(
        .ENTRIES (FLOWLET_ENTRIES)
    ) u_flowlet_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .flowlet_shift     (flowlet_shift),
        .now               (now),
        .read_enable       (read_enable),
        .read_index        (read_index),
        .read_valid        (read_valid),
        .read_tag          (read_tag),
        .read_time         (read_time),
        .read_candidate    (read_candidate),
        .write_enable      (write_enable),
        .write_index       (write_index),
        .write_tag         (write_tag),
        .write_candidate   (write_candidate),
        .group_clear       (group_clear),
        .group_clear_index (group_clear_index)
    );

    // Group list and candidate levels
    logic [17:0] list_of    [16];
    logic [3:0]  depth_of   [16];
    logic [1:0]  deficit_of [16];
    logic [3:0]  remote_of  [16];
    logic [17:0] list;

    for (genvar o = 0; o < 16; o++) begin : g_unpack
        assign list_of[o]    = group_lists[18*o +: 18];
        assign depth_of[o]   = depth[4*o +: 4];
        assign deficit_of[o] = deficit_in[2*o +: 2];
        assign remote_of[o]  = cong_remote[4*o +: 4];
    end

    assign list = list_of[desc_group[3:0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= desc_take;
        end
    end

    // One gate clocks the data of all three stages while a descriptor is
    // taken or in flight. Each stage reads the one before only behind its
    // valid bit.
    logic stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (desc_take | s1_valid | s2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        s1_slot            <= desc_slot;
        s1_len             <= desc_len;
        s1_group           <= desc_group;
        s1_hash            <= desc_hash;
        s1_entry_valid     <= read_valid;
        s1_entry_tag       <= read_tag;
        s1_entry_time      <= read_time;
        s1_entry_candidate <= read_candidate;
        s1_count           <= list[17:16];
        for (int c = 0; c < 4; c++) begin
            s1_candidate[c] <= list[4*c +: 4];
            s1_depth[c]     <= depth_of[list[4*c +: 4]];
            s1_deficit[c]   <= deficit_of[list[4*c +: 4]];
            s1_remote[c]    <= remote_of[list[4*c +: 4]];
        end
    end

    // ========================================================================
    // Stage 2: candidate costs, flowlet age
    // ========================================================================
    logic [6:0] cost [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            cost[c] = 7'(w_d) * 7'(s1_depth[c]) + 7'(w_c) * 7'(s1_deficit[c]) + 7'(w_r) * 7'(s1_remote[c]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    // A group clear after the list was read makes the stored index stale,
    // so the update of this descriptor is dropped.
    always_ff @(posedge stage_clk) begin
        s2_slot            <= s1_slot;
        s2_len             <= s1_len;
        s2_group           <= s1_group;
        s2_hash            <= s1_hash;
        s2_usable          <= s1_entry_valid & (s1_entry_candidate <= s1_count);
        s2_tag_match       <= (s1_entry_tag == s1_hash[15:8]);
        s2_cleared         <= group_clear & (group_clear_index == s1_group[3:0]);
        s2_age             <= now - s1_entry_time;
        s2_entry_tag       <= s1_entry_tag;
        s2_entry_candidate <= s1_entry_candidate;
        s2_count           <= s1_count;
        s2_candidate       <= s1_candidate;
        s2_cost            <= cost;
    end

    // ========================================================================
    // Stage 3: least cost, flowlet hit, table update
    // ========================================================================
    logic [3:0] eligible;
    logic [3:0] beats [4];
    logic [3:0] win;
    logic [1:0] chosen_index;
    logic [3:0] chosen_output;
    logic       hit;
    logic [1:0] final_index;
    logic [3:0] final_output;

    // Ties go to the first candidate counting up from hash[1:0]
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            eligible[c] = (2'(c) <= s2_count);
            beats[c]    = '0;
        end
        for (int c = 0; c < 4; c++) begin
            for (int d = c + 1; d < 4; d++) begin
                beats[c][d] = (s2_cost[c] < s2_cost[d]) |
                              ((s2_cost[c] == s2_cost[d]) & (2'(c) - s2_hash[1:0] < 2'(d) - s2_hash[1:0]));
                beats[d][c] = ~beats[c][d];
            end
        end
        for (int c = 0; c < 4; c++) begin
            win[c] = eligible[c];
            for (int d = 0; d < 4; d++) begin
                if (d != c) begin
                    win[c] = win[c] & (~eligible[d] | beats[c][d]);
                end
            end
        end
        chosen_index  = 2'd0;
        chosen_output = 4'd0;
        for (int c = 0; c < 4; c++) begin
            chosen_index  = chosen_index | ({2{win[c]}} & 2'(c));
            chosen_output = chosen_output | ({4{win[c]}} & s2_candidate[c]);
        end
    end

    assign hit         = s2_usable & (s2_age < flowlet_gap);
    assign final_index = hit ? s2_entry_candidate : chosen_index;

    always_comb begin
        if (!s2_group[4]) begin
            final_output = s2_group[3:0];
        end else if (hit) begin
            final_output = s2_candidate[s2_entry_candidate];
        end else begin
            final_output = chosen_output;
        end
    end

    // Time and candidate on every adaptive descriptor, tag on a miss only
    assign write_enable    = s2_valid & s2_group[4] & ~s2_cleared;
    assign write_tag       = hit ? s2_entry_tag : s2_hash[15:8];
    assign write_candidate = final_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enq_valid <= 1'b0;
            collision <= 1'b0;
        end else begin
            enq_valid <= s2_valid;
            collision <= s2_valid & s2_group[4] & hit & ~s2_tag_match;
        end
    end

    always_ff @(posedge stage_clk) begin
        enq_output <= final_output;
        enq_slot   <= s2_slot;
        enq_len    <= s2_len;
        enq_group  <= s2_group;
        enq_hash   <= s2_hash;
    end

endmodule
