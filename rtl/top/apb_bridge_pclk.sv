// ============================================================================
// apb_bridge_pclk.sv : pclk half of the APB bridge
// ============================================================================

module apb_bridge_pclk (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        far_rst_n,

    // Slave side
    output logic        core_ready,
    input  logic        start,
    input  logic        start_write,
    input  logic [9:0]  start_addr,
    input  logic [31:0] start_wdata,
    output logic        done,

    // Toward clk
    output logic        req_toggle,
    output logic        req_write,
    output logic [9:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle
);

    logic half_rst_n;
    logic ack_sync;
    logic ack_seen;

    // Core reset copy
    // Plain two-flop path with no reset of its own, so that rst_n asserts this
    // half synchronously and two flops ahead of any acknowledge it clears.
    synchronizer #(
        .STAGES (2)
    ) u_core_reset_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (far_rst_n),
        .q     (core_ready)
    );

    assign half_rst_n = rst_n & core_ready;

    // Acknowledge
    synchronizer #(
        .STAGES (4)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (half_rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    assign done = ack_sync ^ ack_seen;

    // Request toggle
    always_ff @(posedge pclk) begin
        if (!half_rst_n) begin
            req_toggle <= 1'b0;
            ack_seen   <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
            if (start) begin
                req_toggle <= ~req_toggle;
            end
        end
    end

    // Held request
    // Held from the toggle until the next start, which follows the
    // acknowledge, so clk samples a stable word.
    always_ff @(posedge pclk) begin
        if (start) begin
            req_write <= start_write;
            req_addr  <= start_addr;
            req_wdata <= start_wdata;
        end
    end

endmodule
