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
    output logic        bus_access,
    input  logic        busy,
    input  logic        core_ready,
    output logic        start,
    output logic        start_write,
    output logic [11:0] start_addr,
    output logic [19:0] start_wdata,
    input  logic        done,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_error
);

    logic request;
    logic fail;
    logic finish;
    logic [11:0] unused_wdata;

    // No register has a field above bit 19
    assign unused_wdata = apb_pwdata[31:20];

    // Access on the bus
    // psel and penable together: the master holds both from the first
    // access-phase cycle until pready. The bridge reads this, with no reset,
    // to tell an access held across the APB reset from one the master
    // dropped.
    assign bus_access = apb_psel & apb_penable;

    // Access start
    // A request is taken in the first access-phase cycle. The completing
    // cycle is excluded because psel and penable are still high in it.
    // While the APB reset is asserted the slave starts and completes
    // nothing, but an access already sent stays sent (busy), so that the
    // access held across the reset completes after the release without
    // being sent again.
    assign request = rst_n & bus_access & ~busy & ~apb_pready;
    assign start   = request & core_ready;

    assign start_write = apb_pwrite;
    assign start_addr  = apb_paddr;
    assign start_wdata = apb_pwdata[19:0];

    // Completion
    // The core reset clears busy, which drops a sent access back to a
    // request, and a request fails while the core is in reset. The bridge
    // takes the acknowledge when apb_pready is presented, so the completion
    // is decided by one flop. Only the access on the bus completes: the
    // bridge withholds done for a sent access that the master dropped.
    assign fail   = request & ~core_ready;
    assign finish = rst_n & bus_access & busy & core_ready & done & ~apb_pready;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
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
