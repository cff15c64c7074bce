// ============================================================================
// apb_bridge_clk.sv : clk half of the APB bridge
// ============================================================================

module apb_bridge_clk (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        far_rst_n,

    // From pclk
    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [11:0] req_addr,
    input  logic [19:0] req_wdata,
    output logic        ack_toggle,
    output logic [31:0] rsp_rdata,
    output logic        rsp_error,

    // Register file
    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_addr,
    output logic [19:0] access_wdata,
    input  logic [31:0] access_rdata,
    input  logic        access_error
);

    logic apb_ready;
    logic req_sync;
    logic req_seen;
    logic req_new;
    logic pending;
    logic perform;

    // APB reset copy
    // Plain two-flop path with no reset of its own, so that presetn is seen
    // here synchronously.
    synchronizer #(
        .STAGES (2)
    ) u_apb_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (far_rst_n),
        .q     (apb_ready)
    );

    // Request
    // The core reset is this half's only reset. A request that arrives while
    // the copy of the APB reset is asserted stays pending, and is performed
    // and acknowledged once the copy has released.
    synchronizer #(
        .STAGES (4)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    assign req_new = req_sync ^ req_seen;
    assign perform = pending & apb_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_seen   <= 1'b0;
            pending    <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            req_seen <= req_sync;
            pending  <= req_new | (pending & ~apb_ready);
            if (perform) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    // Request capture
    always_ff @(posedge clk) begin
        if (req_new) begin
            access_write <= req_write;
            access_addr  <= req_addr;
            access_wdata <= req_wdata;
        end
    end

    // Register access
    // The strobe is also cut in the cycle where the core reset has just
    // asserted and pending has not yet cleared, so no write lands while the
    // core reset or the copy of the APB reset is asserted.
    assign access_valid = perform & rst_n;

    // Held response
    always_ff @(posedge clk) begin
        if (perform) begin
            rsp_rdata <= access_rdata;
            rsp_error <= access_error;
        end
    end

endmodule
