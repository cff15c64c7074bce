// ============================================================================
// xbar_row.sv : crossbar row top level
// ============================================================================

module xbar_row (
    // Clocks, resets and test
    // Each raw reset also feeds the other domain's bridge half as data
    // through a plain synchronizer, which lint would report.
    /* verilator lint_off SYNCASYNCNET */
    input  logic          clk,
    input  logic          rst_n,
    input  logic          pclk,
    input  logic          presetn,
    /* verilator lint_on SYNCASYNCNET */
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [33:0]   scan_in,
    output logic [33:0]   scan_out,

    // Descriptors and grants
    input  logic [15:0]   ing_desc_valid,
    output logic [15:0]   ing_desc_ready,
    input  logic [111:0]  ing_desc_slot,
    input  logic [47:0]   ing_desc_len,
    input  logic [79:0]   ing_desc_group,
    input  logic [255:0]  ing_desc_hash,
    output logic [15:0]   ing_grant_valid,
    output logic [111:0]  ing_grant_slot,

    // Flits
    input  logic [15:0]   ing_flit_valid,
    input  logic [4095:0] ing_flit_data,
    output logic [15:0]   egr_valid,
    output logic [15:0]   egr_sop,
    output logic [15:0]   egr_eop,
    output logic [4095:0] egr_data,
    input  logic [15:0]   egr_credit,

    // Congestion
    input  logic [191:0]  cong_in,
    output logic [63:0]   cong_out,

    // APB
    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_n;
    logic apb_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // ------------------------------------------------------------------------
    // APB slave and bridge
    // ------------------------------------------------------------------------
    logic        bus_access;
    logic        busy;
    logic        core_ready;
    logic        start;
    logic        start_write;
    logic [11:0] start_addr;
    logic [19:0] start_wdata;
    logic        done;
    logic        req_toggle;
    logic        req_write;
    logic [11:0] req_addr;
    logic [19:0] req_wdata;
    logic        ack_toggle;
    logic [31:0] rsp_rdata;
    logic        rsp_error;

    apb_slave u_apb_slave (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .bus_access  (bus_access),
        .busy        (busy),
        .core_ready  (core_ready),
        .start       (start),
        .start_write (start_write),
        .start_addr  (start_addr),
        .start_wdata (start_wdata),
        .done        (done),
        .rsp_rdata   (rsp_rdata),
        .rsp_error   (rsp_error)
    );

    apb_bridge_pclk u_apb_bridge_pclk (
        .pclk        (pclk),
        .far_rst_n   (rst_n),
        .bus_access  (bus_access),
        .core_ready  (core_ready),
        .busy        (busy),
        .start       (start),
        .start_write (start_write),
        .start_addr  (start_addr),
        .start_wdata (start_wdata),
        .done        (done),
        .taken       (apb_pready),
        .req_toggle  (req_toggle),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ack_toggle  (ack_toggle)
    );

    logic        access_valid;
    logic        access_write;
    logic [11:0] access_addr;
    logic [19:0] access_wdata;
    logic [31:0] access_rdata;
    logic        access_error;

    apb_bridge_clk u_apb_bridge_clk (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .far_rst_n    (presetn),
        .req_toggle   (req_toggle),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .ack_toggle   (ack_toggle),
        .rsp_rdata    (rsp_rdata),
        .rsp_error    (rsp_error),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata),
        .access_error (access_error)
    );

    // ------------------------------------------------------------------------
    // Registers and config bus
    // ------------------------------------------------------------------------
    logic [15:0] stat_error;
    logic [15:0] stat_collision;
    logic        cfg_valid;
    logic [5:0]  cfg_addr;
    logic [31:0] cfg_data;

    reg_file u_reg_file (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .stat_error     (stat_error),
        .stat_collision (stat_collision),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data)
    );

    // ------------------------------------------------------------------------
    // Congestion exchange
    // ------------------------------------------------------------------------
    logic [63:0] cong_remote;
    logic [63:0] cong_local;

    cong_exchange u_cong_exchange (
        .clk         (clk),
        .cong_in     (cong_in),
        .cong_remote (cong_remote),
        .cong_local  (cong_local),
        .cong_out    (cong_out)
    );

    // ------------------------------------------------------------------------
    // Descriptor SRAMs
    // ------------------------------------------------------------------------
    logic [15:0]  sram_ren;
    logic [111:0] sram_raddr;
    logic [559:0] sram_rdata;
    logic [15:0]  sram_wen;
    logic [15:0]  sram_wlink;
    logic [111:0] sram_waddr;
    logic [559:0] sram_wdata;

    for (genvar i = 0; i < 16; i++) begin : g_sram
        desc_sram u_desc_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ren     (sram_ren[i]),
            .raddr   (sram_raddr[7*i +: 7]),
            .rdata   (sram_rdata[35*i +: 35]),
            .wen     (sram_wen[i]),
            .wlink   (sram_wlink[i]),
            .waddr   (sram_waddr[7*i +: 7]),
            .wdata   (sram_wdata[35*i +: 35])
        );
    end

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------
    logic [255:0] req_bus;
    logic [79:0]  gnt1_bus;
    logic [79:0]  gnt2_bus;
    logic [79:0]  acc_bus;
    logic [159:0] fin_bus;
    logic [31:0]  deficit_bus;

    for (genvar k = 0; k < 8; k++) begin : g_tile
        logic [511:0] flit_data;
        logic [511:0] egress_data;
        logic [31:0]  req_in;

        // Bit slice k of every port
        for (genvar p = 0; p < 16; p++) begin : g_port
            assign flit_data[32*p +: 32]        = ing_flit_data[256*p + 32*k +: 32];
            assign egr_data[256*p + 32*k +: 32] = egress_data[32*p +: 32];
        end

        // Requests of every input for local outputs 2k and 2k+1
        for (genvar j = 0; j < 2; j++) begin : g_output
            for (genvar i = 0; i < 16; i++) begin : g_input
                assign req_in[16*j + i] = req_bus[32*(i/2) + 16*(i%2) + 2*k + j];
            end
        end

        xbar_tile u_tile (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .test_mode       (test_mode),
            .scan_in         (scan_in[4*k +: 4]),
            .scan_out        (scan_out[4*k +: 4]),
            .tile_id         (3'(k)),
            .ing_desc_valid  (ing_desc_valid[2*k +: 2]),
            .ing_desc_ready  (ing_desc_ready[2*k +: 2]),
            .ing_desc_slot   (ing_desc_slot[14*k +: 14]),
            .ing_desc_len    (ing_desc_len[6*k +: 6]),
            .ing_desc_group  (ing_desc_group[10*k +: 10]),
            .ing_desc_hash   (ing_desc_hash[32*k +: 32]),
            .ing_grant_valid (ing_grant_valid[2*k +: 2]),
            .ing_grant_slot  (ing_grant_slot[14*k +: 14]),
            .ing_flit_valid  (ing_flit_valid),
            .ing_flit_data   (flit_data),
            .egr_data        (egress_data),
            .egr_valid       (egr_valid[2*k +: 2]),
            .egr_sop         (egr_sop[2*k +: 2]),
            .egr_eop         (egr_eop[2*k +: 2]),
            .egr_credit      (egr_credit[2*k +: 2]),
            .sram_ren        (sram_ren[2*k +: 2]),
            .sram_raddr      (sram_raddr[14*k +: 14]),
            .sram_rdata      (sram_rdata[70*k +: 70]),
            .sram_wen        (sram_wen[2*k +: 2]),
            .sram_wlink      (sram_wlink[2*k +: 2]),
            .sram_waddr      (sram_waddr[14*k +: 14]),
            .sram_wdata      (sram_wdata[70*k +: 70]),
            .cfg_valid       (cfg_valid),
            .cfg_addr        (cfg_addr),
            .cfg_data        (cfg_data),
            .stat_error      (stat_error[2*k +: 2]),
            .stat_collision  (stat_collision[2*k +: 2]),
            .cong_remote     (cong_remote),
            .cong_local      (cong_local[8*k +: 8]),
            .req_out         (req_bus[32*k +: 32]),
            .req_in          (req_in),
            .gnt1_out        (gnt1_bus[10*k +: 10]),
            .gnt1_in         (gnt1_bus),
            .gnt2_out        (gnt2_bus[10*k +: 10]),
            .gnt2_in         (gnt2_bus),
            .acc_out         (acc_bus[10*k +: 10]),
            .acc_in          (acc_bus),
            .fin_out         (fin_bus[20*k +: 20]),
            .fin_in          (fin_bus),
            .deficit_out     (deficit_bus[4*k +: 4]),
            .deficit_in      (deficit_bus)
        );
    end

    // ------------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------------
    // Chains 32 (clk) and 33 (pclk) are stitched after placement, so their
    // ports stand here with the outputs tied low.
    logic [1:0] unused_scan_in;

    assign unused_scan_in = scan_in[33:32];
    assign scan_out[33:32] = 2'b00;

endmodule
