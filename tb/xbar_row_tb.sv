// ============================================================================
// xbar_row_tb.sv : top-level testbench of the crossbar row
// ============================================================================

module xbar_row_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import xbar_tb_pkg::*;

    // ========================================================================
    // Row ports
    // ========================================================================
    logic          clk;
    logic          rst_n;
    logic          pclk;
    logic          presetn;
    logic          scan_en;
    logic          test_mode;
    logic [33:0]   scan_in;
    wire  [33:0]   scan_out;

    logic [15:0]   ing_desc_valid;
    wire  [15:0]   ing_desc_ready;
    logic [111:0]  ing_desc_slot;
    logic [47:0]   ing_desc_len;
    logic [79:0]   ing_desc_group;
    logic [255:0]  ing_desc_hash;
    wire  [15:0]   ing_grant_valid;
    wire  [111:0]  ing_grant_slot;
    logic [15:0]   ing_flit_valid;
    logic [4095:0] ing_flit_data;
    wire  [15:0]   egr_valid;
    wire  [15:0]   egr_sop;
    wire  [15:0]   egr_eop;
    wire  [4095:0] egr_data;
    logic [15:0]   egr_credit;
    logic [191:0]  cong_in;
    wire  [63:0]   cong_out;

    wire           apb_psel;
    wire           apb_penable;
    wire           apb_pwrite;
    wire  [11:0]   apb_paddr;
    wire  [31:0]   apb_pwdata;
    wire  [31:0]   apb_prdata;
    wire           apb_pready;
    wire           apb_pslverr;

    xbar_row dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .ing_desc_valid  (ing_desc_valid),
        .ing_desc_ready  (ing_desc_ready),
        .ing_desc_slot   (ing_desc_slot),
        .ing_desc_len    (ing_desc_len),
        .ing_desc_group  (ing_desc_group),
        .ing_desc_hash   (ing_desc_hash),
        .ing_grant_valid (ing_grant_valid),
        .ing_grant_slot  (ing_grant_slot),
        .ing_flit_valid  (ing_flit_valid),
        .ing_flit_data   (ing_flit_data),
        .egr_valid       (egr_valid),
        .egr_sop         (egr_sop),
        .egr_eop         (egr_eop),
        .egr_data        (egr_data),
        .egr_credit      (egr_credit),
        .cong_in         (cong_in),
        .cong_out        (cong_out),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr)
    );

    apb_master u_apb (
        .pclk    (pclk),
        .presetn (presetn),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    // ========================================================================
    // Run settings
    // ========================================================================
    string       test_name;
    int          seed;
    real         period_ns;
    realtime     clk_high;
    realtime     clk_low;
    realtime     pclk_stretch;
    realtime     watchdog_ns;
    bit          models_ready;

    tb_random     random;
    scoreboard    board;
    ingress_model ingress;
    egress_model  egress;
    alloc_model   model;

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        clk_high = real'($rtoi(period_ns * 500.0)) / 1000.0;
        clk_low  = period_ns - clk_high;
        forever begin
            #(clk_low);
            clk = 1'b1;
            #(clk_high);
            clk = 1'b0;
        end
    end

    // pclk runs at 10 ns from an odd offset. The reset runs stretch one low
    // phase before each trial to move pclk against clk.
    initial begin
        pclk = 1'b0;
        pclk_stretch = 0.0;
        #(3.217);
        forever begin
            pclk = 1'b1;
            #(5.0);
            pclk = 1'b0;
            #(5.0 + pclk_stretch);
            pclk_stretch = 0.0;
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin
        watchdog_ns = 100000.0;
        forever begin
            #(1000.0);
            if ($realtime > watchdog_ns) begin
                bench_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
                end_run();
            end
        end
    end

    // ========================================================================
    // Cycle loop, reading outputs and driving inputs at the falling edge
    // ========================================================================
    logic [6:0]           grant_slot_now [PORTS];
    logic [FLIT_BITS-1:0] egr_data_now [PORTS];
    bit                   in_reset;
    int                   reset_edges;
    int                   reset_rises;
    int                   release_rises;
    longint               release_cycle;
    longint               reset_count;

    initial begin
        rst_n          = 1'b0;
        presetn        = 1'b0;
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = '0;
        ing_desc_valid = '0;
        ing_desc_slot  = '0;
        ing_desc_len   = '0;
        ing_desc_group = '0;
        ing_desc_hash  = '0;
        ing_flit_valid = '0;
        ing_flit_data  = '0;
        egr_credit     = '0;
        cong_in        = '0;
        in_reset       = 1;
        reset_edges    = 0;
        reset_rises    = 0;
        release_rises  = 0;
        release_cycle  = -1;
        reset_count    = 0;
        models_ready   = 0;
    end

    // Rising edges of clk in the current reset; a random start can give the
    // loop a falling edge at time zero, so the loop does not count for itself
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            reset_rises   <= (reset_rises < 1000) ? reset_rises + 1 : reset_rises;
            release_rises <= 0;
        end else begin
            reset_rises   <= 0;
            release_rises <= (release_rises < 1000) ? release_rises + 1 : release_rises;
        end
    end

    always @(negedge clk) begin
        if (models_ready) begin
            cycle_now++;
            // Each wake-up of the sixteen SRAM models costs run time, so
            // their enables are sampled in every sixteenth cycle only
            if (cycle_now % 16 == 0) begin
                -> sram_monitor_pkg::sample;
            end
            for (int port = 0; port < PORTS; port++) begin
                grant_slot_now[port] = ing_grant_slot[port*7 +: 7];
                egr_data_now[port]   = egr_data[port*FLIT_BITS +: FLIT_BITS];
            end
            check_descriptor_writes();
            if (rst_n !== 1'b1) begin
                reset_cycle();
            end else begin
                if (in_reset) begin
                    in_reset      = 0;
                    release_cycle = cycle_now;
                    ingress.release_reset(cycle_now);
                    egress.release_reset(cycle_now);
                end
                check_release();
                model.step(cycle_now, ing_grant_valid, grant_slot_now, cong_out);
                ingress.step(cycle_now, ing_desc_ready, ing_grant_valid, grant_slot_now);
                egress.step(cycle_now, egr_valid, egr_sop, egr_eop, egr_data_now);
                model.credit(egress.credit, cycle_now);
                board.end_cycle(cycle_now);
            end
            drive_inputs();
            if (error_count >= error_limit) begin
                end_run();
            end
        end
    end

    // The models forget everything with the row. Outputs are judged from the
    // second rising edge, once the synchronous resets behind the
    // asynchronous synchronizer have acted.
    task automatic reset_cycle();
        if (!in_reset) begin
            in_reset    = 1;
            reset_edges = 0;
            reset_count++;
            ingress.reset();
            egress.reset();
            board.reset();
            model.reset();
            registers_to_default();
        end
        reset_edges++;
        if (reset_rises >= 2) begin
            if (ing_desc_ready !== 16'h0) begin
                bench_error($sformatf("ing_desc_ready is %h in reset", ing_desc_ready));
            end
            if (ing_grant_valid !== 16'h0) begin
                bench_error($sformatf("ing_grant_valid is %h in reset", ing_grant_valid));
            end
            if (egr_valid !== 16'h0) begin
                bench_error($sformatf("egr_valid is %h in reset", egr_valid));
            end
        end
        if (reset_edges == 10) begin
            sram_epoch_clear();
        end
    endtask

    // The core's synchronizer releases after two flops of clk, so the
    // flops behind it still take their reset at the second rising edge
    // after rst_n rises and ing_desc_ready is 0 until the third.
    task automatic check_release();
        if (release_rises == 2 && ing_desc_ready !== 16'h0) begin
            bench_error($sformatf("ing_desc_ready is %h after the second rising edge of clk since rst_n was released",
                                  ing_desc_ready));
        end
    endtask

    task automatic drive_inputs();
        for (int port = 0; port < PORTS; port++) begin
            ing_desc_valid[port]                 = ingress.desc_valid[port];
            ing_desc_slot[port*7 +: 7]           = ingress.desc_slot[port];
            ing_desc_len[port*3 +: 3]            = ingress.desc_len[port];
            ing_desc_group[port*5 +: 5]          = ingress.desc_group[port];
            ing_desc_hash[port*16 +: 16]         = ingress.desc_hash[port];
            ing_flit_valid[port]                 = ingress.flit_valid[port];
            if (ingress.flit_valid[port]) begin
                ing_flit_data[port*FLIT_BITS +: FLIT_BITS] = ingress.flit_data[port];
            end
        end
        egr_credit = egress.credit;
    endtask

    // A new clk period from the next low phase on, glitch free
    task automatic set_clk_period(real period);
        clk_high = real'($rtoi(period * 500.0)) / 1000.0;
        clk_low  = period - clk_high;
        wait_cycles(2);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // ========================================================================
    // SRAM clock counts
    // ========================================================================
    longint idle_clocks_total;
    longint unclocked_total;
    bit     sram_cleared_in_reset;

    // Edges before the first reset has acted are not judged
    task automatic sram_epoch_clear();
        if (sram_cleared_in_reset) begin
            idle_clocks_total += sram_monitor_pkg::idle_clocks;
            unclocked_total   += sram_monitor_pkg::unclocked_enables;
        end
        sram_monitor_pkg::clear_counts();
        sram_cleared_in_reset = 1;
    endtask

    // Reads equal grants. Writes are one per descriptor plus the link writes,
    // which the ports fix only where the previous packet of the queue was
    // matched well before or well after the new descriptor arrived.
    task automatic check_sram(bit exact);
        longint reads;
        longint writes;
        longint low;
        longint high;
        reads  = sram_monitor_pkg::read_clocks;
        writes = sram_monitor_pkg::write_clocks;
        low    = board.accepted_count + board.link_sure;
        high   = low + board.link_open;
        $display("FIGURE sram_read_clocks %0d", reads);
        $display("FIGURE sram_write_clocks %0d", writes);
        $display("FIGURE sram_idle_clocks %0d", idle_clocks_total + sram_monitor_pkg::idle_clocks);
        $display("note: grants %0d, descriptors %0d, link writes %0d certain and %0d open",
                 board.granted_count, board.accepted_count, board.link_sure, board.link_open);
        $display("FIGURE sram_unclocked_enables %0d", unclocked_total + sram_monitor_pkg::unclocked_enables);
        if (idle_clocks_total + sram_monitor_pkg::idle_clocks != 0) begin
            bench_error($sformatf("SRAM clocked with its enable low %0d times",
                                  idle_clocks_total + sram_monitor_pkg::idle_clocks));
        end
        if (unclocked_total + sram_monitor_pkg::unclocked_enables != 0) begin
            bench_error($sformatf("SRAM enable high in %0d cycles without a clock edge",
                                  unclocked_total + sram_monitor_pkg::unclocked_enables));
        end
        if (exact && reads != board.granted_count) begin
            bench_error($sformatf("SRAM read clocks %0d, grants %0d", reads, board.granted_count));
        end
        if (exact && (writes < low || writes > high)) begin
            bench_error($sformatf("SRAM write clocks %0d outside %0d to %0d", writes, low, high));
        end
    endtask

    // Every descriptor write must carry the word of a descriptor taken with
    // that slot on some input and not yet written: len, group, hash and
    // even parity over bits 34:10. Writes around a core reset are not judged.
    task automatic check_descriptor_writes();
        logic [6:0]  slot;
        logic [24:0] word;
        int          id;
        bit          found;
        while (sram_monitor_pkg::written_slot.size() > 0) begin
            slot = sram_monitor_pkg::written_slot.pop_front();
            word = sram_monitor_pkg::written_word.pop_front();
            if (in_reset || rst_n !== 1'b1) begin
                continue;
            end
            found = 0;
            for (int port = 0; port < PORTS && !found; port++) begin
                id = board.slot_owner[port][slot];
                if (id >= 0 && !board.pkt[id].written && word === descriptor_word(board.pkt[id])) begin
                    board.pkt[id].written = 1;
                    found = 1;
                end
            end
            if (!found) begin
                bench_error($sformatf("SRAM descriptor write at slot %0d: word %h matches no descriptor taken with that slot",
                                      slot, word));
            end
        end
    endtask

    // ========================================================================
    // Registers
    // ========================================================================
    localparam int REGS         = 22;
    localparam int R_ID         = 0;
    localparam int R_PORT_EN    = 1;
    localparam int R_WEIGHTS    = 2;
    localparam int R_FLOWLET    = 3;
    localparam int R_ERROR      = 4;
    localparam int R_COLLISIONS = 5;
    localparam int R_GROUP      = 6;

    logic [31:0] reg_expect [REGS];
    bit          collisions_known;

    function automatic logic [11:0] reg_addr(int index);
        return (index < R_GROUP) ? 12'(index * 4) : 12'(12'h040 + (index - R_GROUP) * 4);
    endfunction

    function automatic logic [31:0] reg_default(int index);
        case (index)
            R_ID:         return 32'h5842_0002;
            R_PORT_EN:    return 32'h0000_FFFF;
            R_WEIGHTS:    return 32'h0000_0111;
            R_FLOWLET:    return 32'h0004_0040;
            R_ERROR:      return 32'h0;
            R_COLLISIONS: return 32'h0;
            default:      return 32'(index - R_GROUP);
        endcase
    endfunction

    function automatic logic [31:0] reg_mask(int index);
        case (index)
            R_ID:         return 32'h0;
            R_PORT_EN:    return 32'h0000_FFFF;
            R_WEIGHTS:    return 32'h0000_0333;
            R_FLOWLET:    return 32'h000F_FFFF;
            R_ERROR:      return 32'h0000_FFFF;
            R_COLLISIONS: return 32'h0000_FFFF;
            default:      return 32'h0003_FFFF;
        endcase
    endfunction

    function automatic string reg_name(int index);
        case (index)
            R_ID:         return "ID";
            R_PORT_EN:    return "PORT_ENABLE";
            R_WEIGHTS:    return "SELECT_WEIGHTS";
            R_FLOWLET:    return "FLOWLET_CTRL";
            R_ERROR:      return "ERROR";
            R_COLLISIONS: return "COLLISIONS";
            default:      return $sformatf("GROUP_%0d", index - R_GROUP);
        endcase
    endfunction

    function automatic void registers_to_default();
        for (int index = 0; index < REGS; index++) begin
            reg_expect[index] = reg_default(index);
        end
        collisions_known = 1;
    endfunction

    // COLLISIONS at an edge that adds the added collisions, with or without
    // a write of data
    function automatic int collisions_next(int count, int added, bit write, logic [31:0] data);
        int next;
        next = count;
        if (write) begin
            next = (count > int'(data[15:0])) ? count - int'(data[15:0]) : 0;
        end
        next += added;
        return (next > 16'hFFFF) ? 16'hFFFF : next;
    endfunction

    // Value a register holds after a write of data, with no collision at
    // the edge of the write
    function automatic logic [31:0] reg_after_write(int index, logic [31:0] data);
        case (index)
            R_ID:         return reg_expect[index];
            R_ERROR:      return reg_expect[index] & ~data;
            R_COLLISIONS: return 32'(collisions_next(int'(reg_expect[index]), 0, 1, data));
            default:      return data & reg_mask(index);
        endcase
    endfunction

    task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit error);
        u_apb.write(addr, data, error);
    endtask

    task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
        u_apb.read(addr, data, error);
    endtask

    // Register write with the side effects the models must follow
    task automatic reg_write(int index, logic [31:0] data);
        bit          error;
        logic [15:0] disabling;
        if (index >= R_GROUP) begin
            board.group_write_start(index - R_GROUP, data & reg_mask(index), cycle_now);
        end
        if (index == R_PORT_EN) begin
            disabling = ingress.enabled & ~data[15:0];
            ingress.enabled = ingress.enabled | data[15:0];
        end
        apb_write(reg_addr(index), data, error);
        if (error) begin
            bench_error($sformatf("APB write of %h to %s failed", data, reg_name(index)));
        end
        reg_expect[index] = reg_after_write(index, data);
        if (index >= R_GROUP) begin
            board.group_write_done(index - R_GROUP, cycle_now, !error);
        end
        if (index == R_PORT_EN) begin
            ingress.enabled       = data[15:0];
            ingress.enable_settle = cycle_now + 16;
        end
    endtask

    task automatic reg_check(int index);
        logic [31:0] data;
        bit          error;
        apb_read(reg_addr(index), data, error);
        if (error) begin
            bench_error($sformatf("APB read of %s failed", reg_name(index)));
        end else if (index == R_COLLISIONS && !collisions_known) begin
            reg_expect[index] = data;
        end else if (data !== reg_expect[index]) begin
            bench_error($sformatf("%s reads %h, expected %h", reg_name(index), data, reg_expect[index]));
        end
    endtask

    task automatic reg_check_all();
        for (int index = 0; index < REGS; index++) begin
            reg_check(index);
        end
    endtask

    task automatic group_write(int group, int count, int c0, int c1, int c2, int c3);
        reg_write(R_GROUP + group, group_value(count, c0, c1, c2, c3));
    endtask

    task automatic set_weights(int w_d, int w_c, int w_r);
        reg_write(R_WEIGHTS, 32'(w_d) | (32'(w_c) << 4) | (32'(w_r) << 8));
    endtask

    task automatic set_flowlet(int shift, int gap);
        reg_write(R_FLOWLET, 32'(gap) | (32'(shift) << 16));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    // Both resets from time zero, released in either order
    task automatic power_on(realtime length);
        realtime skew;
        rst_n   = 1'b0;
        presetn = 1'b0;
        skew = real'(random.below(2000)) / 1000.0;
        #(length);
        if (random.percent(50)) begin
            rst_n = 1'b1;
            #(skew);
            presetn = 1'b1;
        end else begin
            presetn = 1'b1;
            #(skew);
            rst_n = 1'b1;
        end
        wait_cycles(12);
        repeat (4) @(posedge pclk);
    endtask

    // Random phase of pclk against clk, and a random instant within both
    task automatic shift_phase();
        pclk_stretch = real'(random.below(1111)) / 1000.0;
        @(posedge pclk);
        #(real'(random.below(10000)) / 1000.0);
    endtask

    task automatic pulse_core_reset(realtime length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(realtime length);
        presetn = 1'b0;
        #(length);
        presetn = 1'b1;
    endtask

    // ========================================================================
    // Traffic set-up
    // ========================================================================
    int next_tag;

    function automatic int new_tag();
        next_tag++;
        return next_tag;
    endfunction

    // +credits=N overrides the buffer size for triage
    function automatic void all_buffers(int size, int every, int chance);
        void'($value$plusargs("credits=%d", size));
        for (int out = 0; out < PORTS; out++) begin
            egress.buffer[out] = size;
            egress.set_drain(out, every, chance);
        end
    endfunction

    function automatic void source(int port, real rate, logic [15:0] dest_mask, int len_min, int len_max);
        ingress.cfg[port].on              = 1;
        ingress.cfg[port].rate            = rate;
        ingress.cfg[port].dest_mask       = dest_mask;
        ingress.cfg[port].len_min         = len_min;
        ingress.cfg[port].len_max         = len_max;
        ingress.cfg[port].adaptive_pct    = 0;
        ingress.cfg[port].group_mask      = '0;
        ingress.cfg[port].flows           = 1;
        ingress.cfg[port].limit           = -1;
        ingress.cfg[port].max_outstanding = SLOTS;
    endfunction

    // Everything sent is delivered and every model is quiet
    task automatic drain(int limit);
        int waited;
        ingress.stop_sources();
        waited = 0;
        while (!(ingress.idle() && board.outstanding() == 0 && egress.idle())) begin
            wait_cycles(1);
            waited++;
            if (waited > limit) begin
                bench_error($sformatf("drain: %0d packets still outstanding after %0d cycles", board.outstanding(), limit));
                report_outstanding();
                board.pkt.delete();
                break;
            end
        end
        wait_cycles(4);
    endtask

    task automatic report_outstanding();
        int shown;
        shown = 0;
        foreach (board.pkt[id]) begin
            if (shown < 8) begin
                $display("  outstanding: input %0d slot %0d group %0d flits %0d accepted %0d granted %0d",
                         board.pkt[id].port, board.pkt[id].slot, board.pkt[id].group, board.pkt[id].flits,
                         board.pkt[id].accepted, board.pkt[id].granted);
            end
            shown++;
        end
        for (int port = 0; port < PORTS; port++) begin
            if (ingress.queued(port) != 0) begin
                $display("  input %0d: %0d descriptors not taken", port, ingress.queued(port));
            end
        end
    endtask

    // One packet from every input to a distinct output, into an idle row
    // with its credits announced, so that every arbiter sees one request and
    // every pointer moves to a known input or output. Odd inputs send one
    // cycle later, which fixes the model's store delay from cong_out.
    task automatic sync_allocator();
        int shift;
        shift = random.below(PORTS);
        model.sync(cycle_now);
        for (int port = 0; port < PORTS; port++) begin
            ingress.push(port, (port + shift) % PORTS, 1, random.below(65536), -1, cycle_now + 2 + port % 2, 0);
        end
        drain(300);
    endtask

    // Wait for a tagged packet to leave
    task automatic wait_tag(int tag, int limit);
        int waited;
        waited = 0;
        while (!board.finished.exists(tag)) begin
            wait_cycles(1);
            waited++;
            if (waited > limit) begin
                bench_error($sformatf("packet tagged %0d not delivered within %0d cycles", tag, limit));
                break;
            end
        end
    endtask

    function automatic int output_of(int tag);
        return board.finished.exists(tag) ? board.finished[tag].taken_output : -1;
    endfunction

    // Line rate of a stream of equal packets, from the slot rule
    function automatic real stream_gbps(int flits);
        return real'(flits) / real'(2 * ((flits + 1) / 2)) * real'(FLIT_BITS) / period_ns;
    endfunction

    // ========================================================================
    // Congestion inputs
    // ========================================================================
    int remote_level [PORTS];

    // The level of each output sits in one row, the other rows hold less,
    // so the row must take the maximum
    task automatic apply_remote();
        int carrier;
        for (int out = 0; out < PORTS; out++) begin
            carrier = random.below(3);
            for (int row = 0; row < 3; row++) begin
                cong_in[(16*row + out)*4 +: 4] = (row == carrier) ? 4'(remote_level[out])
                                                                  : 4'(random.below(remote_level[out] + 1));
            end
        end
        wait_cycles(8);
    endtask

    task automatic check_cong_out(int out, int expected);
        if (cong_out[out*4 +: 4] !== 4'(expected)) begin
            bench_error($sformatf("cong_out of output %0d is %0d, expected %0d", out, cong_out[out*4 +: 4], expected));
        end
    endtask

    // ========================================================================
    // End of run
    // ========================================================================
    longint expected_collisions;
    bit     ending;

    task automatic end_run();
        if (ending) begin
            return;
        end
        ending = 1;
        if (error_count > 0) begin
            $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    task automatic finish_checks(bit sram_exact);
        int pairs;
        reg_check(R_ID);
        reg_check(R_ERROR);
        reg_check(R_COLLISIONS);
        pairs = board.check_flows();
        if (pairs > 0) begin
            $display("note: %0d flowlet pairs checked", pairs);
        end
        check_sram(sram_exact);
        $display("note: allocator model checked %0d slots and %0d finals, stopped %0d times, guard on inputs %h",
                 model.slots_checked, model.finals_checked, model.losses, model.guard_inputs);
        $display("note: the starvation guard held back other requests for %0d queues", model.guard_queue_count());
        $display("FIGURE cycles %0d", cycle_now);
        $display("note: %0d packets delivered, %0d core resets", board.delivered_count, reset_count);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================
    `include "xbar_row_runs.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "full";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
            foreach (test_name[index]) begin
                seed = seed * 31 + int'(test_name[index]);
            end
        end
        $timeformat(-9, 3, " ns", 12);
        random   = new(longint'(seed));
        board    = new();
        board.trace = $test$plusargs("trace");
        model    = new();
        board.model = model;
        ingress  = new(board, random);
        egress   = new(board, random);
        next_tag = 0;
        ending   = 0;
        idle_clocks_total     = 0;
        unclocked_total       = 0;
        sram_cleared_in_reset = 0;
        expected_collisions   = 0;
        registers_to_default();
        for (int out = 0; out < PORTS; out++) begin
            remote_level[out] = 0;
        end
        cycle_now    = 0;
        error_count  = 0;
        models_ready = 1;
        $display("note: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        case (test_name)
            "full":       run_full();
            "saturate":   run_saturate();
            "partial":    run_partial();
            "idle":       run_idle();
            "adaptive":   run_adaptive();
            "lengths":    run_lengths();
            "refill":     run_refill();
            "fairness":   run_fairness();
            "reset_core": run_reset_core();
            "reset_apb":  run_reset_apb();
            "apb":        run_apb();
            "resets":     run_resets();
            default:      bench_error($sformatf("unknown run %s", test_name));
        endcase
        end_run();
    end

endmodule
