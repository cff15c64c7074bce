// ============================================================================
// xbar_slice.sv : 32-bit slice of the 16 x 16 crossbar
// ============================================================================

module xbar_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [15:0]  ing_flit_valid,
    input  logic [511:0] ing_flit_data,
    input  logic [159:0] fin_in,
    output logic [511:0] egr_data
);

endmodule
