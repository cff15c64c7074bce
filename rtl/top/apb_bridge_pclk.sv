// ============================================================================
// apb_bridge_pclk.sv : pclk half of the APB bridge
// ============================================================================

module apb_bridge_pclk (
    input  logic        pclk,
    input  logic        far_rst_n,

    // Slave side
    output logic        core_ready,
    output logic        busy,
    input  logic        start,
    input  logic        start_write,
    input  logic [11:0] start_addr,
    input  logic [19:0] start_wdata,
    output logic        done,
    input  logic        taken,

    // Toward clk
    output logic        req_toggle,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [19:0] req_wdata,
    input  logic        ack_toggle
);

    logic ack_sync;
    logic ack_seen;

    // Core reset copy
    // Plain two-flop path with no reset of its own, so that rst_n asserts this
    // half synchronously and two flops ahead of any acknowledge it clears.
    // The core reset is this half's only reset. The APB reset leaves the
    // toggles alone, so that an access sent before it is not sent again.
    synchronizer #(
        .STAGES (2)
    ) u_core_reset_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (far_rst_n),
        .q     (core_ready)
    );

    // Acknowledge
    synchronizer #(
        .STAGES (4)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (core_ready),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    assign done = ack_sync ^ ack_seen;
    assign busy = req_toggle ^ ack_seen;

    // Request toggle
    // The acknowledge is taken in the cycle in which the slave presents the
    // completion, so it stays pending through an APB reset.
    always_ff @(posedge pclk) begin
        if (!core_ready) begin
            req_toggle <= 1'b0;
            ack_seen   <= 1'b0;
        end else begin
            if (taken) begin
                ack_seen <= ack_sync;
            end
            if (start) begin
                req_toggle <= ~req_toggle;
            end
        end
    end

    // Held request
    // Loaded in every cycle without an access in flight, so that the word
    // and the toggle never disagree, and held from the toggle until the
    // acknowledge is taken, so clk samples a stable word.
    always_ff @(posedge pclk) begin
        if (!busy) begin
            req_write <= start_write;
            req_addr  <= start_addr;
            req_wdata <= start_wdata;
        end
    end

endmodule
