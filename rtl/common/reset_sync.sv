// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic first;
    logic second;

    // The only asynchronous flops of the design
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= 1'b1;
            second <= first;
        end
    end

    // Scan bypass
    reset_bypass u_bypass (
        .test_mode  (test_mode),
        .rst_in_n   (rst_in_n),
        .rst_sync_n (second),
        .rst_out_n  (rst_out_n)
    );

endmodule
