// ============================================================================
// apb_bridge_pclk.sv : pclk half of the APB bridge
// ============================================================================

module apb_bridge_pclk (
    input  logic        pclk,
    input  logic        far_rst_n,

    // Slave side
    input  logic        bus_access,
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
    logic ack_new;
    logic dropped;
    logic orphan;
    logic discard;

    // Core reset copy
    // Plain two-flop path with no reset of its own, so that rst_n asserts this
    // half synchronously and two flops ahead of any acknowledge it clears.
    // The core reset is this half's only reset. The APB reset leaves the
    // toggles and the record of a dropped access alone, so that an access
    // sent before it is not sent again.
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

    assign ack_new = ack_sync ^ ack_seen;
    assign busy    = req_toggle ^ ack_seen;

    // Dropped access
    // The master holds psel and penable from the access phase until pready,
    // also across the APB reset. A sent access that the bus no longer holds,
    // outside the cycle in which pready is presented, was dropped by its
    // master (a master reset by presetn drops its access). Such an orphan
    // gets no completion: its acknowledge is taken without pready, and the
    // slave sends the next access only after that, so the next access never
    // takes the orphan's response. A write sent before the drop is
    // performed once.
    assign orphan  = dropped | (busy & ~bus_access & ~taken);
    assign discard = orphan & ack_new;
    assign done    = ack_new & ~orphan;

    // Request toggle
    // The acknowledge is taken in the cycle in which the slave presents the
    // completion, so it stays pending through an APB reset, or at once for
    // an orphan.
    always_ff @(posedge pclk) begin
        if (!core_ready) begin
            req_toggle <= 1'b0;
            ack_seen   <= 1'b0;
            dropped    <= 1'b0;
        end else begin
            if (taken | discard) begin
                ack_seen <= ack_sync;
            end
            if (start) begin
                req_toggle <= ~req_toggle;
            end
            dropped <= orphan & ~ack_new;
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
