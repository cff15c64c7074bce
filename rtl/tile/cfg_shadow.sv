// ============================================================================
// cfg_shadow.sv : tile copy of the configuration registers
// ============================================================================

module cfg_shadow (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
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

    // ------------------------------------------------------------------------
    // Word offsets
    // ------------------------------------------------------------------------
    localparam logic [5:0] PORT_ENABLE    = 6'd1;
    localparam logic [5:0] SELECT_WEIGHTS = 6'd2;
    localparam logic [5:0] FLOWLET_CTRL   = 6'd3;
    localparam logic [1:0] GROUP_BLOCK    = 2'b01;

    logic port_enable_write;
    logic weights_write;
    logic flowlet_write;
    logic group_write;

    assign port_enable_write = cfg_valid & (cfg_addr == PORT_ENABLE);
    assign weights_write     = cfg_valid & (cfg_addr == SELECT_WEIGHTS);
    assign flowlet_write     = cfg_valid & (cfg_addr == FLOWLET_CTRL);
    assign group_write       = cfg_valid & (cfg_addr[5:4] == GROUP_BLOCK);

    // ------------------------------------------------------------------------
    // Global fields
    // ------------------------------------------------------------------------
    // One gate serves the whole shadow. It opens on any config bus write and
    // in the cycle after a group write, when the clear pulse falls.
    logic shadow_clk;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (cfg_valid | group_clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // Only this tile's two enable bits are kept.
    always_ff @(posedge shadow_clk) begin
        if (!rst_n) begin
            port_enable   <= 2'b11;
            w_d           <= 2'd1;
            w_c           <= 2'd1;
            w_r           <= 2'd1;
            flowlet_gap   <= 16'h0040;
            flowlet_shift <= 4'd4;
        end else begin
            if (port_enable_write) begin
                port_enable <= cfg_data[2*tile_id +: 2];
            end
            if (weights_write) begin
                w_d <= cfg_data[1:0];
                w_c <= cfg_data[5:4];
                w_r <= cfg_data[9:8];
            end
            if (flowlet_write) begin
                flowlet_gap   <= cfg_data[15:0];
                flowlet_shift <= cfg_data[19:16];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group lists
    // ------------------------------------------------------------------------
    for (genvar g = 0; g < 16; g++) begin : g_group
        logic [17:0] list_q;

        always_ff @(posedge shadow_clk) begin
            if (!rst_n) begin
                list_q <= 18'(g);
            end else if (group_write && (cfg_addr[3:0] == 4'(g))) begin
                list_q <= cfg_data[17:0];
            end
        end

        assign group_lists[18*g +: 18] = list_q;
    end

    // Clear pulse, in step with the new list
    always_ff @(posedge shadow_clk) begin
        if (!rst_n) begin
            group_clear <= 1'b0;
        end else begin
            group_clear <= group_write;
        end
    end

    always_ff @(posedge shadow_clk) begin
        if (group_write) begin
            group_clear_index <= cfg_addr[3:0];
        end
    end

endmodule
