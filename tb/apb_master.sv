// ============================================================================
// apb_master.sv : APB3 master of the row testbench
// ============================================================================

module apb_master (
    input  logic        pclk,
    input  logic        presetn,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    timeunit 1ns;
    timeprecision 1ps;

    import xbar_tb_pkg::*;

    // Signals change this long after a rising edge of pclk
    localparam realtime DRIVE_DELAY = 1.0;

    // Transfer in progress and the pclk edges it has taken
    bit      busy;
    int      edges;
    realtime started_at;
    realtime completed_at;
    int      presetn_low_edges;

    initial begin
        psel              = 1'b0;
        penable           = 1'b0;
        pwrite            = 1'b0;
        paddr             = '0;
        pwdata            = '0;
        busy              = 0;
        edges             = 0;
        started_at        = 0.0;
        completed_at      = 0.0;
        presetn_low_edges = 0;
    end

    // ------------------------------------------------------------------------
    // pready stays 0 while the slave is in reset
    // ------------------------------------------------------------------------
    always @(posedge pclk) begin
        if (presetn === 1'b0) begin
            presetn_low_edges <= presetn_low_edges + 1;
            if (presetn_low_edges >= 1 && pready !== 1'b0) begin
                bench_error($sformatf("APB: pready is %b while presetn is asserted", pready));
            end
        end else begin
            presetn_low_edges <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // One transfer, held through presetn as the slave requires
    // ------------------------------------------------------------------------
    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
        int waited;
        busy = 1;
        edges = 0;
        @(posedge pclk);
        #(DRIVE_DELAY);
        started_at = $realtime;

        // Setup phase
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = addr;
        pwdata  = write ? wdata : 32'hDEAD_BEEF;
        @(posedge pclk);
        edges++;
        #(DRIVE_DELAY);

        // Access phase until pready
        penable = 1'b1;
        waited  = 0;
        forever begin
            @(posedge pclk);
            edges++;
            if (pready === 1'b1) begin
                break;
            end
            if (presetn === 1'b1) begin
                waited++;
            end
            if (waited > 64) begin
                bench_error($sformatf("APB: no pready within 64 pclk cycles, address %h", addr));
                break;
            end
        end
        rdata = prdata;
        error = (pslverr === 1'b1);
        if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
            bench_error($sformatf("APB: pslverr is %b at address %h", pslverr, addr));
        end
        completed_at = $realtime;
        #(DRIVE_DELAY);
        psel    = 1'b0;
        penable = 1'b0;
        busy    = 0;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error);
        logic [31:0] unused;
        access(1'b1, addr, data, unused, error);
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
        access(1'b0, addr, 32'h0, data, error);
    endtask

endmodule
