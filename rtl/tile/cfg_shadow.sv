// ============================================================================
// cfg_shadow.sv : tile copy of the configuration registers
// ============================================================================

module cfg_shadow (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   tile_id,
    input  logic         cfg_valid,
    input  logic [5:0]   cfg_addr,
    input  logic [31:0]  cfg_data,
    output logic [1:0]   port_enable,
    output logic [1:0]   w_d,
    output logic [1:0]   w_c,
    output logic [1:0]   w_r,
    output logic [15:0]  flowlet_gap,
    output logic [3:0]   flowlet_shift,
    output logic [287:0] group_lists,
    output logic         group_clear,
    output logic [3:0]   group_clear_index
);

endmodule
