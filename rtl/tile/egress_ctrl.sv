// ============================================================================
// egress_ctrl.sv : packet framing and congestion level of one output
// ============================================================================

module egress_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   output_index,
    input  logic [159:0] fin_in,
    input  logic [15:0]  req_column,
    output logic         egr_valid,
    output logic         egr_sop,
    output logic         egr_eop,
    output logic [3:0]   cong_local
);

endmodule
