// ============================================================================
// desc_in.sv : descriptor link with skid buffer
// ============================================================================

module desc_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        ing_desc_valid,
    output logic        ing_desc_ready,
    input  logic [6:0]  ing_desc_slot,
    input  logic [2:0]  ing_desc_len,
    input  logic [4:0]  ing_desc_group,
    input  logic [15:0] ing_desc_hash,
    output logic        desc_valid,
    output logic [6:0]  desc_slot,
    output logic [2:0]  desc_len,
    output logic [4:0]  desc_group,
    output logic [15:0] desc_hash,
    input  logic        desc_take
);

    logic        accept;
    logic [2:0]  arriving_len;

    logic        second_valid;
    logic [6:0]  second_slot;
    logic [2:0]  second_len;
    logic [4:0]  second_group;
    logic [15:0] second_hash;

    assign accept = ing_desc_valid & ing_desc_ready;

    // Reserved length code 0 runs as two flits
    assign arriving_len = {ing_desc_len[2:1], ing_desc_len[0] | ~(ing_desc_len[2] | ing_desc_len[1])};

    // Ready and occupancy
    // Ready looks at the occupancy after this edge, so a descriptor that
    // arrives while ready is 1 always finds a free entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ing_desc_ready <= 1'b0;
            desc_valid     <= 1'b0;
            second_valid   <= 1'b0;
        end else begin
            ing_desc_ready <= enable & ~accept & (~second_valid | desc_take);
            desc_valid     <= (desc_valid & ~desc_take) | second_valid | accept;
            second_valid   <= desc_valid & ~desc_take & (second_valid | accept);
        end
    end

    // Both entries load only on an accept or a take, so they share a gate
    logic entry_clk;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (accept | desc_take),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    // Head entry
    always_ff @(posedge entry_clk) begin
        if (desc_take & second_valid) begin
            desc_slot  <= second_slot;
            desc_len   <= second_len;
            desc_group <= second_group;
            desc_hash  <= second_hash;
        end else if (accept & (desc_take | ~desc_valid)) begin
            desc_slot  <= ing_desc_slot;
            desc_len   <= arriving_len;
            desc_group <= ing_desc_group;
            desc_hash  <= ing_desc_hash;
        end
    end

    // Skid entry
    always_ff @(posedge entry_clk) begin
        if (accept & desc_valid & ~desc_take) begin
            second_slot  <= ing_desc_slot;
            second_len   <= arriving_len;
            second_group <= ing_desc_group;
            second_hash  <= ing_desc_hash;
        end
    end

endmodule
