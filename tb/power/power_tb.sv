// ============================================================================
// power_tb.sv : power workload windows and SRAM enable counts
// ============================================================================

package power_count_pkg;

    localparam int SRAMS = 16;

    bit     counting;
    bit     window_open;
    longint window_cycles;
    longint reads_window   [SRAMS];
    longint writes_window  [SRAMS];
    longint reads_run      [SRAMS];
    longint writes_run     [SRAMS];
    longint disabled_edges [SRAMS];

endpackage

// ============================================================================
// Enable counter, bound into every SRAM macro
// ============================================================================
// The index is taken from the instance path, which holds g_sram[i] in the
// RTL and in the flattened netlist alike.
module sram_enable_counter (
    input logic rclk,
    input logic wclk,
    input logic ren_in,
    input logic wen_in
);

    import power_count_pkg::*;

    int index;

    function automatic int path_index(string path);
        string key;
        int    value;
        key = "g_sram[";
        for (int at = 0; at + key.len() <= path.len(); at++) begin
            if (path.substr(at, at + key.len() - 1) == key) begin
                value = 0;
                for (int digit = at + key.len(); digit < path.len() && path[digit] inside {["0":"9"]}; digit++) begin
                    value = value * 10 + (path[digit] - "0");
                end
                return value;
            end
        end
        return -1;
    endfunction

    initial begin
        index = path_index($sformatf("%m"));
        if (index < 0 || index >= SRAMS) begin
            $error("power_tb: no SRAM index in %m");
        end
    end

    always @(posedge rclk) begin
        if (counting && index >= 0) begin
            if (ren_in === 1'b1) begin
                reads_run[index]++;
                if (window_open) reads_window[index]++;
            end else begin
                disabled_edges[index]++;
            end
        end
    end

    always @(posedge wclk) begin
        if (counting && index >= 0) begin
            if (wen_in === 1'b1) begin
                writes_run[index]++;
                if (window_open) writes_window[index]++;
            end else begin
                disabled_edges[index]++;
            end
        end
    end

endmodule

bind fakeregfile_128x64 sram_enable_counter u_power_counter (
    .rclk   (rclk),
    .wclk   (wclk),
    .ren_in (ren_in),
    .wen_in (wen_in)
);

// ============================================================================
// Top
// ============================================================================
module power_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import power_count_pkg::*;

    xbar_row_tb bench ();

    string   test_name;
    bit      stop_at_close;
    bit      seen_open;
    longint  open_cycle;
    longint  close_cycle;
    realtime open_time;
    realtime close_time;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "full";
        end
        stop_at_close = $test$plusargs("power_stop");
        counting      = 0;
        window_open   = 0;
        window_cycles = 0;
        seen_open     = 0;
        for (int sram = 0; sram < SRAMS; sram++) begin
            reads_window[sram]   = 0;
            writes_window[sram]  = 0;
            reads_run[sram]      = 0;
            writes_run[sram]     = 0;
            disabled_edges[sram] = 0;
        end
    end

    // Edges are counted from the first release of rst_n, as the bench
    // clears its own counts in that reset.
    initial begin
        @(posedge bench.rst_n);
        counting = 1;
    end

    // Window by workload
    // full and partial take the bench's measuring window. idle has none, so
    // its window is cycles 200 to 1200, inside the bench's 1200-cycle idle
    // check that starts about 150 cycles from time zero.
    function automatic bit window_wanted();
        case (test_name)
            "full", "partial": return bench.board != null && bench.board.measuring;
            "idle":            return xbar_tb_pkg::cycle_now >= 200 && xbar_tb_pkg::cycle_now < 1200;
            default:           return 0;
        endcase
    endfunction

    always @(negedge bench.clk) begin
        if (window_wanted() && !window_open && !seen_open) begin
            window_open = 1;
            seen_open   = 1;
            open_cycle  = xbar_tb_pkg::cycle_now;
            open_time   = $realtime;
        end else if (window_open && !window_wanted()) begin
            window_open = 0;
            close_cycle = xbar_tb_pkg::cycle_now;
            close_time  = $realtime;
            report_window();
            if (stop_at_close) begin
                report_counts();
                $finish;
            end
        end
    end

    always @(posedge bench.clk) begin
        if (window_open) begin
            window_cycles++;
        end
    end

    task automatic report_window();
        $display("POWER window %s cycles %0d to %0d, %0d clk edges, %0.3f to %0.3f ns",
                 test_name, open_cycle, close_cycle, window_cycles, open_time, close_time);
    endtask

    task automatic report_counts();
        for (int sram = 0; sram < SRAMS; sram++) begin
            $display("POWER sram %0d window %0d %0d run %0d %0d disabled %0d", sram,
                     reads_window[sram], writes_window[sram], reads_run[sram], writes_run[sram],
                     disabled_edges[sram]);
        end
    endtask

    final begin
        if (!stop_at_close) begin
            if (!seen_open) begin
                $display("POWER window %s none", test_name);
            end
            report_counts();
        end
    end

endmodule
