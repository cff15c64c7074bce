# ============================================================================
# report.tcl : placed timing, area and congestion of the tile
# ============================================================================
# Sourced by a stage that has loaded and timed the design.

set alloc_inputs  [get_ports {req_in* gnt1_in* gnt2_in* acc_in* fin_in* deficit_in*}]
set alloc_outputs [get_ports {req_out* gnt1_out* gnt2_out* acc_out* fin_out* deficit_out*}]
set input_ports   [lsearch -all -inline -not [all_inputs] [get_ports clk]]

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return [list "" ""]
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
    list [format %.1f [sta::time_sta_ui [$worst slack]]] [get_full_name [$worst pin]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set paths $report_dir/placed_paths.rpt
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -fields $fields -digits 1  > $paths
report_checks -path_delay max -from $alloc_inputs  -fields $fields -digits 1 >> $paths
report_checks -path_delay max -to   $alloc_outputs -fields $fields -digits 1 >> $paths
report_checks -path_delay max -from [all_registers] -to [all_registers -data_pins] \
    -fields $fields -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set instances 0
set taps 0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { incr taps } else { incr instances }
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]

set summary [list \
    wns_ps            [format %.1f [worst_slack -max]] \
    tns_ps            [format %.1f [total_negative_slack -max]] \
    hold_wns_ps       [format %.1f [worst_slack -min]] \
    alloc_in          [worst_path -from $alloc_inputs] \
    alloc_out         [worst_path -to $alloc_outputs] \
    reg_to_reg        [worst_path -from [all_registers] -to [all_registers -data_pins]] \
    in_to_reg         [worst_path -from $input_ports -to [all_registers -data_pins]] \
    reg_to_out        [worst_path -from [all_registers] -to [all_outputs]] \
    slew_violations   [sta::max_slew_violation_count] \
    cap_violations    [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count] \
    instances         $instances \
    taps              $taps \
    scan_flops        $scan_flops \
    cell_area_um2     [format %.1f [cell_area]] \
    core_area_um2     [format %.1f [core_area]] \
    utilization_pct   [format %.1f [expr {100 * [cell_area] / [core_area]}]] \
]

# The tool layer may add reports of the layout tool's own to the summary.
if {[info exists ::env(PNR_REPORT_HOOK)] && $::env(PNR_REPORT_HOOK) ne ""} {
    source $::env(PNR_REPORT_HOOK)
}

set channel [open $report_dir/placed_summary.rpt w]
foreach {key value} $summary {
    puts $channel [format "%-16s %s" $key $value]
}
close $channel
puts [read [set channel [open $report_dir/placed_summary.rpt]]]
close $channel
