// ============================================================================
// cong_exchange.sv : congestion levels between rows
// ============================================================================

module cong_exchange (
    input  logic         clk,

    // Other rows
    input  logic [191:0] cong_in,
    output logic [63:0]  cong_out,

    // Tiles
    output logic [63:0]  cong_remote,
    input  logic [63:0]  cong_local
);

    // Levels flush within two cycles of the tiles' reset, which lasts far
    // longer, so these pipeline registers carry no reset.
    logic [191:0] cong_in_q;

    always_ff @(posedge clk) begin
        cong_in_q <= cong_in;
        cong_out  <= cong_local;
    end

    // Maximum over the three rows
    for (genvar o = 0; o < 16; o++) begin : g_output
        logic [3:0] level_0;
        logic [3:0] level_1;
        logic [3:0] level_2;
        logic [3:0] high_01;

        assign level_0 = cong_in_q[4*o +: 4];
        assign level_1 = cong_in_q[4*(16+o) +: 4];
        assign level_2 = cong_in_q[4*(32+o) +: 4];
        assign high_01 = (level_1 > level_0) ? level_1 : level_0;

        always_ff @(posedge clk) begin
            cong_remote[4*o +: 4] <= (level_2 > high_01) ? level_2 : high_01;
        end
    end

endmodule
