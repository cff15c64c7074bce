// ============================================================================
// fakeregfile_128x64.sv : 1R1W simulation model of the SRAM macro
// ============================================================================

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    import sram_monitor_pkg::*;

    logic [63:0] mem [128];

    // Read port
    // Both ports update through nonblocking assignments, so a read of the
    // word written at the same edge returns the old word.
    always @(posedge rclk) begin
        count_read_clock(ren_in);
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // Write port, a mask bit of 1 writes that bit
    always @(posedge wclk) begin
        count_write_clock(wen_in);
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
