// ============================================================================
// reset_bypass.sv : test-mode bypass of a reset synchronizer
// ============================================================================

module reset_bypass (
    input  logic test_mode,
    input  logic rst_in_n,
    input  logic rst_sync_n,
    output logic rst_out_n
);

    logic test_mode_n;

    // Kit cells, so that synthesis writes no consensus term through which
    // the raw reset would still reach the registers with test_mode at 0.
    INVx1_ASAP7_75t_R u_bypass_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass_mux (
        .A1 (test_mode),
        .A2 (rst_in_n),
        .B1 (test_mode_n),
        .B2 (rst_sync_n),
        .Y  (rst_out_n)
    );

endmodule
