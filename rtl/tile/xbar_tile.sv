// ============================================================================
// xbar_tile.sv : crossbar tile, two inputs and two outputs
// ============================================================================

module xbar_tile #(
    parameter int FLOWLET_ENTRIES = 16
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [3:0]    scan_in,
    output logic [3:0]    scan_out,
    input  logic [2:0]    tile_id,
    input  logic [1:0]    ing_desc_valid,
    output logic [1:0]    ing_desc_ready,
    input  logic [13:0]   ing_desc_slot,
    input  logic [5:0]    ing_desc_len,
    input  logic [9:0]    ing_desc_group,
    input  logic [31:0]   ing_desc_hash,
    output logic [1:0]    ing_grant_valid,
    output logic [13:0]   ing_grant_slot,
    input  logic [15:0]   ing_flit_valid,
    input  logic [511:0]  ing_flit_data,
    output logic [511:0]  egr_data,
    output logic [1:0]    egr_valid,
    output logic [1:0]    egr_sop,
    output logic [1:0]    egr_eop,
    input  logic [1:0]    egr_credit,
    output logic [1:0]    sram_ren,
    output logic [13:0]   sram_raddr,
    input  logic [69:0]   sram_rdata,
    output logic [1:0]    sram_wen,
    output logic [1:0]    sram_wlink,
    output logic [13:0]   sram_waddr,
    output logic [69:0]   sram_wdata,
    input  logic          cfg_valid,
    input  logic [5:0]    cfg_addr,
    input  logic [31:0]   cfg_data,
    output logic [1:0]    stat_error,
    output logic [1:0]    stat_collision,
    input  logic [63:0]   cong_remote,
    output logic [7:0]    cong_local,
    output logic [31:0]   req_out,
    input  logic [31:0]   req_in,
    output logic [9:0]    gnt1_out,
    input  logic [79:0]   gnt1_in,
    output logic [9:0]    gnt2_out,
    input  logic [79:0]   gnt2_in,
    output logic [9:0]    acc_out,
    input  logic [79:0]   acc_in,
    output logic [19:0]   fin_out,
    input  logic [159:0]  fin_in,
    output logic [3:0]    deficit_out,
    input  logic [31:0]   deficit_in
);

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // The chains are stitched after placement, and the tile has no reset
    // synchronizer for test_mode to bypass.
    logic [4:0] unused_test;

    assign unused_test = {test_mode, scan_in};
    assign scan_out    = 4'd0;

    // ------------------------------------------------------------------------
    // Slot phase
    // ------------------------------------------------------------------------
    // Every tile leaves reset in the same cycle, so all phase flops agree.
    // The first cycle after reset is a phase-0 cycle.
    logic phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    logic [1:0]   port_enable;
    logic [1:0]   w_d;
    logic [1:0]   w_c;
    logic [1:0]   w_r;
    logic [15:0]  flowlet_gap;
    logic [3:0]   flowlet_shift;
    logic [287:0] group_lists;
    logic         group_clear;
    logic [3:0]   group_clear_index;

    cfg_shadow u_cfg_shadow (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .tile_id           (tile_id),
        .cfg_valid         (cfg_valid),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .port_enable       (port_enable),
        .w_d               (w_d),
        .w_c               (w_c),
        .w_r               (w_r),
        .flowlet_gap       (flowlet_gap),
        .flowlet_shift     (flowlet_shift),
        .group_lists       (group_lists),
        .group_clear       (group_clear),
        .group_clear_index (group_clear_index)
    );

    // ------------------------------------------------------------------------
    // Outputs short of credits
    // ------------------------------------------------------------------------
    // The deficit levels change only at the end of phase-1 cycles. Each
    // output's level 3 (below 8 available credits) is registered at the end
    // of the phase-0 cycle after, once for both inputs' starvation guards,
    // which use it at the request load of the next phase-1 cycle.
    logic [15:0] output_short;
    logic        short_clk;

    clock_gate u_short_gate (
        .clk         (clk),
        .enable      (~phase | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (short_clk)
    );

    always_ff @(posedge short_clk) begin
        if (!rst_n) begin
            output_short <= 16'hffff;
        end else begin
            for (int o = 0; o < 16; o++) begin
                output_short[o] <= &deficit_in[2*o +: 2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Holds and cancellation
    // ------------------------------------------------------------------------
    logic [15:0] input_held_it1;
    logic [15:0] input_free_it2;
    logic [15:0] accept_kept;
    logic [15:0] accept_survived;

    port_hold u_port_hold (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .phase           (phase),
        .fin_in          (fin_in),
        .acc_in          (acc_in),
        .input_held_it1  (input_held_it1),
        .input_free_it2  (input_free_it2),
        .accept_kept     (accept_kept),
        .accept_survived (accept_survived)
    );

    // ------------------------------------------------------------------------
    // Local inputs
    // ------------------------------------------------------------------------
    for (genvar j = 0; j < 2; j++) begin : g_input
        logic [3:0]  input_index;
        logic        desc_valid;
        logic [6:0]  desc_slot;
        logic [2:0]  desc_len;
        logic [4:0]  desc_group;
        logic [15:0] desc_hash;
        logic        desc_take;
        logic        enq_valid;
        logic [3:0]  enq_output;
        logic [6:0]  enq_slot;
        logic [2:0]  enq_len;
        logic [4:0]  enq_group;
        logic [15:0] enq_hash;
        logic [63:0] depth;
        logic [15:0] queue_ready;
        logic        accept_it2_valid;
        logic [3:0]  accept_it2_index;
        logic [3:0]  accept_it2_block;
        logic [15:0] accept_it2_local;

        assign input_index = {tile_id, 1'(j)};

        desc_in u_desc_in (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .enable         (port_enable[j]),
            .ing_desc_valid (ing_desc_valid[j]),
            .ing_desc_ready (ing_desc_ready[j]),
            .ing_desc_slot  (ing_desc_slot[7*j +: 7]),
            .ing_desc_len   (ing_desc_len[3*j +: 3]),
            .ing_desc_group (ing_desc_group[5*j +: 5]),
            .ing_desc_hash  (ing_desc_hash[16*j +: 16]),
            .desc_valid     (desc_valid),
            .desc_slot      (desc_slot),
            .desc_len       (desc_len),
            .desc_group     (desc_group),
            .desc_hash      (desc_hash),
            .desc_take      (desc_take)
        );

        upport_select #(
            .FLOWLET_ENTRIES (FLOWLET_ENTRIES)
        ) u_upport_select (
            .clk               (clk),
            .rst_n             (rst_n),
            .scan_en           (scan_en),
            .desc_valid        (desc_valid),
            .desc_slot         (desc_slot),
            .desc_len          (desc_len),
            .desc_group        (desc_group),
            .desc_hash         (desc_hash),
            .desc_take         (desc_take),
            .depth             (depth),
            .deficit_in        (deficit_in),
            .cong_remote       (cong_remote),
            .w_d               (w_d),
            .w_c               (w_c),
            .w_r               (w_r),
            .flowlet_gap       (flowlet_gap),
            .flowlet_shift     (flowlet_shift),
            .group_lists       (group_lists),
            .group_clear       (group_clear),
            .group_clear_index (group_clear_index),
            .enq_valid         (enq_valid),
            .enq_output        (enq_output),
            .enq_slot          (enq_slot),
            .enq_len           (enq_len),
            .enq_group         (enq_group),
            .enq_hash          (enq_hash),
            .collision         (stat_collision[j])
        );

        voq_ctrl u_voq_ctrl (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .phase            (phase),
            .enq_valid        (enq_valid),
            .enq_output       (enq_output),
            .enq_slot         (enq_slot),
            .enq_len          (enq_len),
            .enq_group        (enq_group),
            .enq_hash         (enq_hash),
            .depth            (depth),
            .req_out          (req_out[16*j +: 16]),
            .queue_ready      (queue_ready),
            .accept_survived  (accept_survived[input_index]),
            .accept_output    (acc_in[5*input_index +: 4]),
            .accept_it2_valid (accept_it2_valid),
            .accept_it2_index (accept_it2_index),
            .accept_it2_block (accept_it2_block),
            .accept_it2_local (accept_it2_local),
            .output_short     (output_short),
            .fin_out          (fin_out[10*j +: 10]),
            .ing_grant_valid  (ing_grant_valid[j]),
            .ing_grant_slot   (ing_grant_slot[7*j +: 7]),
            .sram_ren         (sram_ren[j]),
            .sram_raddr       (sram_raddr[7*j +: 7]),
            .sram_rdata       (sram_rdata[35*j +: 35]),
            .sram_wen         (sram_wen[j]),
            .sram_wlink       (sram_wlink[j]),
            .sram_waddr       (sram_waddr[7*j +: 7]),
            .sram_wdata       (sram_wdata[35*j +: 35]),
            .stat_error       (stat_error[j])
        );

        alloc_accept u_alloc_accept (
            .clk              (clk),
            .rst_n            (rst_n),
            .phase            (phase),
            .input_index      (input_index),
            .gnt1_in          (gnt1_in),
            .gnt2_in          (gnt2_in),
            .queue_ready      (queue_ready),
            .fin_valid        (fin_in[10*input_index+9]),
            .fin_it1          (fin_in[10*input_index+8]),
            .fin_output       (fin_in[10*input_index +: 4]),
            .acc_out          (acc_out[5*j +: 5]),
            .accept_it2_valid (accept_it2_valid),
            .accept_it2_index (accept_it2_index),
            .accept_it2_block (accept_it2_block),
            .accept_it2_local (accept_it2_local)
        );
    end

    // ------------------------------------------------------------------------
    // Local outputs
    // ------------------------------------------------------------------------
    for (genvar j = 0; j < 2; j++) begin : g_output
        logic [3:0] output_index;

        assign output_index = {tile_id, 1'(j)};

        alloc_grant u_alloc_grant (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .phase           (phase),
            .output_index    (output_index),
            .request         (req_in[16*j +: 16]),
            .input_held_it1  (input_held_it1),
            .input_free_it2  (input_free_it2),
            .acc_in          (acc_in),
            .accept_kept     (accept_kept),
            .fin_in          (fin_in),
            .egr_credit      (egr_credit[j]),
            .gnt1_out        (gnt1_out[5*j +: 5]),
            .gnt2_out        (gnt2_out[5*j +: 5]),
            .deficit_out     (deficit_out[2*j +: 2])
        );

        egress_ctrl u_egress_ctrl (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .output_index (output_index),
            .fin_in       (fin_in),
            .req_column   (req_in[16*j +: 16]),
            .egr_valid    (egr_valid[j]),
            .egr_sop      (egr_sop[j]),
            .egr_eop      (egr_eop[j]),
            .cong_local   (cong_local[4*j +: 4])
        );
    end

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------
    xbar_slice u_xbar_slice (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .ing_flit_valid (ing_flit_valid),
        .ing_flit_data  (ing_flit_data),
        .fin_in         (fin_in),
        .egr_data       (egr_data)
    );

endmodule
