// ============================================================================
// apb_slave.sv : APB3 slave on pclk
// ============================================================================

module apb_slave (
    input  logic        pclk,
    input  logic        rst_n,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Bridge
    output logic        apb_live,
    input  logic        core_ready,
    output logic        start,
    output logic        start_write,
    output logic [11:0] start_addr,
    output logic [19:0] start_wdata,
    input  logic        done,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_error
);

    logic live;
    logic waiting;
    logic request;
    logic fail;
    logic finish;
    logic [11:0] unused_wdata;

    // No register has a field above bit 19
    assign unused_wdata = apb_pwdata[31:20];

    // APB reset
    // rst_n asserts at once, so it is registered here once, and every flop
    // of the slave and the bridge's pclk half sees the reset from the same
    // edge. While it is asserted the slave starts and completes nothing and
    // its outputs are 0, but an access that it has sent stays sent: waiting
    // and the bridge's toggles keep their values, so that the access held
    // across the reset completes after the release without being sent again.
    always_ff @(posedge pclk) begin
        live <= rst_n;
    end

    assign apb_live = live;

    // Access start
    // A request is taken in the first access-phase cycle. The completing
    // cycle is excluded because psel and penable are still high in it.
    assign request = live & apb_psel & apb_penable & ~waiting & ~apb_pready;
    assign start   = request & core_ready;

    assign start_write = apb_pwrite;
    assign start_addr  = apb_paddr;
    assign start_wdata = apb_pwdata[19:0];

    // Completion
    // The core reset drops a waiting access back to a request, even if an
    // acknowledge arrives in the same cycle, and a request fails while the
    // core is in reset. The core reset also clears waiting, through
    // core_ready, which is the only reset that waiting has.
    assign fail   = request & ~core_ready;
    assign finish = live & waiting & core_ready & done;

    always_ff @(posedge pclk) begin
        waiting <= start | (waiting & core_ready & ~finish);
    end

    // Outputs
    always_ff @(posedge pclk) begin
        if (!live) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            apb_pready  <= fail | finish;
            apb_pslverr <= fail | (finish & rsp_error);
            if (fail | finish) begin
                apb_prdata <= finish ? rsp_rdata : '0;
            end
        end
    end

endmodule
