# ============================================================================
# route_checks_bad.tcl : tile stage databases with one fault per check
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
source flow/tile/clock_report.tcl
source flow/tile/port_buffers.tcl
source flow/tile/route_checks.tcl

switch $::env(CHECK_FAULT) {
    window {
        open_corners $cts_db
        read_tree_timing
        set register [get_full_name [lindex [get_cells -of_objects [all_registers -clock_pins]] 0]]
        for {set count 0} {$count < 4} {incr count} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $register/CLK]
        }
        estimate_parasitics -placement
        check_port_registers $report_dir/bad_port_registers.rpt
    }
    scan_enable {
        open_corners $cts_db
        read_tree_timing
        foreach inst [[ord::get_db_block] getInsts] {
            set pin [$inst findITerm SE]
            if {$pin ne "NULL"} break
        }
        $pin disconnect
        check_scan_enable_tree $report_dir/bad_scan_enable.rpt $scan_enable_fanout
    }
    output_buffer {
        open_corners $cts_db
        read_tree_timing
        set bterm [[ord::get_db_block] findBTerm {req_out[0]}]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        set input [[$buffer findITerm A] getNet]
        $bterm disconnect
        $bterm connect $input
        mend_port_buffers $port_buffer_cell
    }
    overflow {
        open_corners $cts_db
        read_tree_timing
        set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.9
        route_without_overflow $report_dir/bad_congestion.rpt
    }
    markers {
        open_corners $routed_db
        set inst [lindex [[ord::get_db_block] getInsts] 5000]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [dbu 0.108]}] $y
        set markers [router_markers $report_dir/bad_drc.rpt]
        if {$markers} {
            fail_stage "$markers router markers remain"
        }
    }
}
puts "no fault found"
