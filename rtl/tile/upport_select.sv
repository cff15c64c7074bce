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

endmodule
