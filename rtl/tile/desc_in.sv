// ============================================================================
// desc_in.sv : descriptor link with skid buffer
// ============================================================================

module desc_in (
    input  logic        clk,
    input  logic        rst_n,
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

endmodule
