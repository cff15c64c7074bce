// ============================================================================
// sram_monitor_pkg.sv : SRAM clock counts for the testbench
// ============================================================================

package sram_monitor_pkg;

    // Totals over every fakeregfile_128x64 instance
    longint read_clocks;
    longint write_clocks;
    longint idle_clocks;

    function automatic void clear_counts();
        read_clocks  = 0;
        write_clocks = 0;
        idle_clocks  = 0;
    endfunction

    // Called by the model at each rising edge of rclk or wclk
    function automatic void count_read_clock(logic enable);
        read_clocks++;
        if (enable !== 1'b1) begin
            idle_clocks++;
        end
    endfunction

    function automatic void count_write_clock(logic enable);
        write_clocks++;
        if (enable !== 1'b1) begin
            idle_clocks++;
        end
    endfunction

endpackage
