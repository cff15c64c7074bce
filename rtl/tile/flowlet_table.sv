// ============================================================================
// flowlet_table.sv : flowlet entries, time base and sweep of one input
// ============================================================================

module flowlet_table #(
    parameter  int ENTRIES    = 32,
    localparam int INDEX_BITS = $clog2(ENTRIES)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [3:0]            flowlet_shift,
    output logic [15:0]           now,
    input  logic                  read_enable,
    input  logic [INDEX_BITS-1:0] read_index,
    output logic                  read_valid,
    output logic [7:0]            read_tag,
    output logic [15:0]           read_time,
    output logic [1:0]            read_candidate,
    input  logic                  write_enable,
    input  logic [INDEX_BITS-1:0] write_index,
    input  logic [7:0]            write_tag,
    input  logic [1:0]            write_candidate,
    input  logic                  group_clear,
    input  logic [3:0]            group_clear_index
);

    // Hash bits that index within a group
    localparam int HASH_BITS = INDEX_BITS - 4;

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------
    logic [3:0]  prescale_low;
    logic [10:0] prescale_high;
    logic [14:0] prescale;
    logic [14:0] unit_mask;
    logic        tick;

    assign prescale  = {prescale_high, prescale_low};
    assign unit_mask = 15'((32'd1 << flowlet_shift) - 32'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prescale_low <= '0;
            tick         <= 1'b0;
        end else begin
            prescale_low <= prescale_low + 4'd1;
            tick         <= ((prescale & unit_mask) == unit_mask);
        end
    end

    // The upper bits step on the carry out of the low four
    logic prescale_clk;

    clock_gate u_prescale_gate (
        .clk         (clk),
        .enable      ((&prescale_low) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (prescale_clk)
    );

    always_ff @(posedge prescale_clk) begin
        if (!rst_n) begin
            prescale_high <= '0;
        end else begin
            prescale_high <= prescale_high + 11'd1;
        end
    end

    logic now_clk;

    clock_gate u_now_gate (
        .clk         (clk),
        .enable      (tick | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (now_clk)
    );

    always_ff @(posedge now_clk) begin
        if (!rst_n) begin
            now <= '0;
        end else begin
            now <= now + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    // The sweep reads through the descriptor port in cycles that port is
    // idle, which is at least every other cycle. It clears an entry two
    // cycles after reading it, and drops the clear when an update has
    // landed on that entry in between. It stands still while no entry is
    // valid, because a visit to an invalid entry clears nothing.
    logic                  sweep_step;
    logic [INDEX_BITS-1:0] sweep_pointer;
    logic                  sweep_read;
    logic [INDEX_BITS-1:0] sweep_read_index;
    logic [15:0]           sweep_read_time;
    logic                  sweep_old;
    logic                  sweep_clear;
    logic [INDEX_BITS-1:0] sweep_clear_index;

    logic [INDEX_BITS-1:0] port_index;
    logic                  stored_valid;
    logic [7:0]            stored_tag;
    logic [15:0]           stored_time;
    logic [1:0]            stored_candidate;

    logic [ENTRIES-1:0]    entry_valid;
    logic                  sweep_clk;

    assign sweep_step = ~read_enable & (|entry_valid);
    assign sweep_old  = ((now - sweep_read_time) >= 16'h8000);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_read  <= 1'b0;
            sweep_clear <= 1'b0;
        end else begin
            sweep_read  <= sweep_step & stored_valid & ~(write_enable & (write_index == sweep_pointer));
            sweep_clear <= sweep_read & sweep_old & ~(write_enable & (write_index == sweep_read_index));
        end
    end

    // The pointer and the read stage load on a step, and the clear index
    // after a read. A read stage loaded in a cycle without a step is never
    // read, because no read follows it.
    clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep_step | sweep_read | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            sweep_pointer <= '0;
        end else begin
            sweep_pointer <= sweep_pointer + INDEX_BITS'(sweep_step);
        end
    end

    always_ff @(posedge sweep_clk) begin
        sweep_read_index  <= sweep_pointer;
        sweep_read_time   <= stored_time;
        sweep_clear_index <= sweep_read_index;
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    logic [7:0]         entry_tag       [ENTRIES];
    logic [15:0]        entry_time      [ENTRIES];
    logic [1:0]         entry_candidate [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic        update;
        logic        clear;
        logic        sweep;
        logic        entry_clk;
        logic        valid_q;
        logic [7:0]  tag_q;
        logic [15:0] time_q;
        logic [1:0]  candidate_q;

        assign update = write_enable & (write_index == INDEX_BITS'(e));
        assign clear  = group_clear & (group_clear_index == 4'(e >> HASH_BITS));
        assign sweep  = sweep_clear & (sweep_clear_index == INDEX_BITS'(e));

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (update | clear | sweep | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        // A clear wins over an update, an update over the sweep. The data
        // fields load the write bus on every gated edge: they only matter
        // once an update has set the valid bit.
        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= update & ~clear;
            end
        end

        always_ff @(posedge entry_clk) begin
            tag_q       <= write_tag;
            time_q      <= now;
            candidate_q <= write_candidate;
        end

        assign entry_valid[e]     = valid_q;
        assign entry_tag[e]       = tag_q;
        assign entry_time[e]      = time_q;
        assign entry_candidate[e] = candidate_q;
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    logic bypass;
    logic read_cleared;

    assign port_index       = read_enable ? read_index : sweep_pointer;
    assign stored_valid     = entry_valid[port_index];
    assign stored_tag       = entry_tag[port_index];
    assign stored_time      = entry_time[port_index];
    assign stored_candidate = entry_candidate[port_index];

    // Write-through, so that the next descriptor of a flow sees the update
    // of the one before it
    assign bypass       = write_enable & (write_index == read_index);
    assign read_cleared = group_clear & (group_clear_index == read_index[INDEX_BITS-1:HASH_BITS]);

    assign read_valid     = (bypass | stored_valid) & ~read_cleared;
    assign read_tag       = bypass ? write_tag : stored_tag;
    assign read_time      = bypass ? now : stored_time;
    assign read_candidate = bypass ? write_candidate : stored_candidate;

endmodule
