// ============================================================================
// desc_sram.sv : descriptor SRAM with clock gates and mask
// ============================================================================

module desc_sram (
    input  logic        clk,
    input  logic        scan_en,

    // Read port
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [34:0] rdata,

    // Write port
    input  logic        wen,
    input  logic        wlink,
    input  logic [6:0]  waddr,
    input  logic [34:0] wdata
);

    logic        rclk;
    logic        wclk;
    logic [63:0] wmask;
    logic [28:0] unused_rdata;

    // Clock gates
    // ren and wen are tile registers, so each gate opens for exactly the
    // edge after the one that loaded its enable, which is the macro's
    // capture edge.
    clock_gate u_rclk_gate (
        .clk         (clk),
        .enable      (ren),
        .test_enable (scan_en),
        .gated_clk   (rclk)
    );

    clock_gate u_wclk_gate (
        .clk         (clk),
        .enable      (wen),
        .test_enable (scan_en),
        .gated_clk   (wclk)
    );

    // Write mask
    // A link write takes bits 9:0 and a descriptor write bits 34:10.
    // Bits 63:35 are never written.
    assign wmask = {29'b0, {25{~wlink}}, {10{wlink}}};

    // Macro
    fakeregfile_128x64 u_macro (
        .rclk      (rclk),
        .wclk      (wclk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  ({29'b0, wdata}),
        .wmask_in  (wmask),
        .rdata_out ({unused_rdata, rdata})
    );

endmodule
