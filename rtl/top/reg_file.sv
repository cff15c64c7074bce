// ============================================================================
// reg_file.sv : configuration registers and config bus
// ============================================================================

module reg_file (
    input  logic        clk,
    input  logic        rst_n,

    // Bridge access
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [11:0] access_addr,
    input  logic [19:0] access_wdata,
    output logic [31:0] access_rdata,
    output logic        access_error,

    // Tile status pulses
    input  logic [15:0] stat_error,
    input  logic [15:0] stat_collision,

    // Config bus
    output logic        cfg_valid,
    output logic [5:0]  cfg_addr,
    output logic [31:0] cfg_data
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [31:0] ID_VALUE       = 32'h5842_0002;
    localparam logic [11:0] ID             = 12'h000;
    localparam logic [11:0] PORT_ENABLE    = 12'h004;
    localparam logic [11:0] SELECT_WEIGHTS = 12'h008;
    localparam logic [11:0] FLOWLET_CTRL   = 12'h00C;
    localparam logic [11:0] ERROR          = 12'h010;
    localparam logic [11:0] COLLISIONS     = 12'h014;
    localparam logic [5:0]  GROUP_BASE     = 6'h01;

    localparam logic [19:0] ENABLE_MASK    = 20'h0_FFFF;
    localparam logic [19:0] WEIGHTS_MASK   = 20'h0_0333;
    localparam logic [19:0] FLOWLET_MASK   = 20'hF_FFFF;
    localparam logic [19:0] GROUP_MASK     = 20'h3_FFFF;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    // The full byte address is decoded, so an unaligned offset is unmapped.
    logic sel_id;
    logic sel_enable;
    logic sel_weights;
    logic sel_flowlet;
    logic sel_error;
    logic sel_collisions;
    logic sel_group;
    logic write;
    logic cfg_write;

    assign sel_id         = access_addr == ID;
    assign sel_enable     = access_addr == PORT_ENABLE;
    assign sel_weights    = access_addr == SELECT_WEIGHTS;
    assign sel_flowlet    = access_addr == FLOWLET_CTRL;
    assign sel_error      = access_addr == ERROR;
    assign sel_collisions = access_addr == COLLISIONS;
    assign sel_group      = access_addr[11:6] == GROUP_BASE && access_addr[1:0] == 2'b00;

    assign access_error = ~(sel_id | sel_enable | sel_weights | sel_flowlet |
                            sel_error | sel_collisions | sel_group);

    assign write     = access_valid & access_write;
    assign cfg_write = write & (sel_enable | sel_weights | sel_flowlet | sel_group);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic [15:0] port_enable;
    logic [1:0]  weight_depth;
    logic [1:0]  weight_credit;
    logic [1:0]  weight_remote;
    logic [19:0] flowlet_ctrl;
    logic [17:0] group_list [16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_enable   <= 16'hFFFF;
            weight_depth  <= 2'd1;
            weight_credit <= 2'd1;
            weight_remote <= 2'd1;
            flowlet_ctrl  <= 20'h4_0040;
        end else begin
            if (write & sel_enable) begin
                port_enable <= access_wdata[15:0];
            end
            if (write & sel_weights) begin
                weight_depth  <= access_wdata[1:0];
                weight_credit <= access_wdata[5:4];
                weight_remote <= access_wdata[9:8];
            end
            if (write & sel_flowlet) begin
                flowlet_ctrl <= access_wdata;
            end
        end
    end

    for (genvar g = 0; g < 16; g++) begin : g_group
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                group_list[g] <= 18'(g);
            end else if (write & sel_group & (access_addr[5:2] == 4'(g))) begin
                group_list[g] <= access_wdata[17:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status registers
    // ------------------------------------------------------------------------
    // Tile pulses are registered first because they arrive late from the
    // tiles, and the collision pulses are counted one stage later.
    logic [15:0] stat_error_q;
    logic [15:0] stat_collision_q;
    logic [4:0]  collision_count;
    logic [4:0]  collision_count_q;
    logic [16:0] collision_sum;
    logic [17:0] collision_rest;
    logic        collision_floor;
    logic [15:0] error_bits;
    logic [15:0] collisions;

    always_ff @(posedge clk) begin
        stat_error_q      <= stat_error;
        stat_collision_q  <= stat_collision;
        collision_count_q <= collision_count;
    end

    always_comb begin
        collision_count = '0;
        for (int i = 0; i < 16; i++) begin
            collision_count = collision_count + 5'(stat_collision_q[i]);
        end
    end

    assign collision_sum = {1'b0, collisions} + 17'(collision_count_q);

    // A write subtracts its data from the count, floored at 0, and the
    // cycle's collisions still count. The difference and the floor are
    // formed side by side, so that one carry chain stands before the
    // register.
    assign collision_rest  = {2'b0, collisions} + 18'(collision_count_q) - {2'b0, access_wdata[15:0]};
    assign collision_floor = collisions < access_wdata[15:0];

    // A set from a tile wins over the write's clear
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_bits <= '0;
        end else if (write & sel_error) begin
            error_bits <= (error_bits & ~access_wdata[15:0]) | stat_error_q;
        end else begin
            error_bits <= error_bits | stat_error_q;
        end
    end

    // Saturating
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collisions <= '0;
        end else if (write & sel_collisions & collision_floor) begin
            collisions <= 16'(collision_count_q);
        end else if (write & sel_collisions & collision_rest[16]) begin
            collisions <= 16'hFFFF;
        end else if (write & sel_collisions) begin
            collisions <= collision_rest[15:0];
        end else if (collision_sum[16]) begin
            collisions <= 16'hFFFF;
        end else begin
            collisions <= collision_sum[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    assign access_rdata = ({32{sel_id}}         & ID_VALUE) |
                          ({32{sel_enable}}     & {16'b0, port_enable}) |
                          ({32{sel_weights}}    & {22'b0, weight_remote, 2'b0, weight_credit,
                                                   2'b0, weight_depth}) |
                          ({32{sel_flowlet}}    & {12'b0, flowlet_ctrl}) |
                          ({32{sel_error}}      & {16'b0, error_bits}) |
                          ({32{sel_collisions}} & {16'b0, collisions}) |
                          ({32{sel_group}}      & {14'b0, group_list[access_addr[5:2]]});

    // ------------------------------------------------------------------------
    // Config bus
    // ------------------------------------------------------------------------
    // The broadcast carries the register's new value with unlisted bits zero.
    // Address and data follow the held access every cycle and are qualified
    // by cfg_valid alone. No register has a field above bit 19.
    logic [19:0] cfg_mask;
    logic [19:0] cfg_value;

    assign cfg_mask = ({20{sel_enable}}  & ENABLE_MASK) |
                      ({20{sel_weights}} & WEIGHTS_MASK) |
                      ({20{sel_flowlet}} & FLOWLET_MASK) |
                      ({20{sel_group}}   & GROUP_MASK);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= cfg_write;
        end
    end

    always_ff @(posedge clk) begin
        cfg_addr  <= access_addr[7:2];
        cfg_value <= access_wdata & cfg_mask;
    end

    assign cfg_data = {12'b0, cfg_value};

endmodule
