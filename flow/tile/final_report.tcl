# ============================================================================
# final_report.tcl : extracted timing, clock and size of the routed tile
# ============================================================================
# Sourced by a stage that has read the extracted parasitics.

source flow/tile/clock_report.tcl

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------
set paths $report_dir/${summary_stage}_paths.rpt
set fields {slew cap fanout}
report_checks -scene slow -path_delay max -group_path_count 10 -fields $fields -digits 1  > $paths
report_checks -scene fast -path_delay min -group_path_count 10 -fields $fields -digits 1 >> $paths
report_checks -scene slow -path_delay min -group_path_count 3 -digits 1 >> $paths
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${summary_stage}_limits.rpt
report_clock_skew > $report_dir/${summary_stage}_clock.rpt
report_clock_latency >> $report_dir/${summary_stage}_clock.rpt
check_port_registers $report_dir/${summary_stage}_port_registers.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set instances 0
set counts [dict create taps 0 fill 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
    } elseif {[regexp {^(FILLER|DECAP)} $master]} {
        dict incr counts fill
    } else {
        incr instances
    }
}

# Cell area without fill, as the outline was sized
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set summary {}
foreach corner {slow fast} {
    lappend summary \
        setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]] \
        setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]] \
        hold_wns_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]] \
        hold_tns_${corner}_ps  [format %.1f [total_negative_slack -min -corner $corner]]
}
foreach corner {slow fast} {
    set times [dict values [register_arrivals $corner]]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend summary \
        latency_${corner}_ps [format "%.1f to %.1f" $low $high] \
        spread_${corner}_ps  [format %.1f [expr {$high - $low}]]
}
lappend summary \
    slew_violations   [sta::max_slew_violation_count] \
    cap_violations    [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count] \
    router_markers    $markers \
    antennas          [check_antennas] \
    instances         $instances \
    taps              [dict get $counts taps] \
    fill_cells        [dict get $counts fill] \
    cell_area_um2     [format %.1f $logic_area] \
    core_area_um2     [format %.1f [core_area]] \
    utilization_pct   [format %.1f [expr {100 * $logic_area / [core_area]}]]

set channel [open $report_dir/${summary_stage}_summary.rpt w]
foreach {key value} $summary {
    puts $channel [format "%-18s %s" $key $value]
}
close $channel
puts [read [set channel [open $report_dir/${summary_stage}_summary.rpt]]]
close $channel
