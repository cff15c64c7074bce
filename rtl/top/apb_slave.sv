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
    input  logic        core_ready,
    output logic        start,
    output logic        start_write,
    output logic [9:0]  start_addr,
    output logic [31:0] start_wdata,
    input  logic        done,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_error
);

    logic waiting;
    logic request;
    logic fail;
    logic finish;
    logic [2:0] unused_inputs;

    // An access starts on psel alone, so the access phase needs no decode,
    // and byte addresses are word aligned.
    assign unused_inputs = {apb_penable, apb_paddr[1:0]};

    // Access start
    // A request is taken in the setup phase, or in the access phase when
    // presetn hid the setup phase. The completing cycle is excluded because
    // psel and penable are still high in it.
    assign request = apb_psel & ~waiting & ~apb_pready;
    assign start   = request & core_ready;

    assign start_write = apb_pwrite;
    assign start_addr  = apb_paddr[11:2];
    assign start_wdata = apb_pwdata;

    // Completion
    // The core reset fails an access whether it is seen at the start or while
    // the bridge waits, even if an acknowledge arrives in the same cycle.
    assign fail   = (request | waiting) & ~core_ready;
    assign finish = waiting & core_ready & done;

    // Outputs and state
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            waiting     <= start | (waiting & core_ready & ~done);
            apb_pready  <= fail | finish;
            apb_pslverr <= fail | (finish & rsp_error);
            if (fail | finish) begin
                apb_prdata <= finish ? rsp_rdata : '0;
            end
        end
    end

endmodule
