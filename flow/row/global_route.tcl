# ============================================================================
# global_route.tcl : row global route, repair on route estimates
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
source flow/row/clock_report.tcl
set_thread_count $thread_count

open_row_corners $cts_db
read_row_tree_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The tile clock trunk keeps its rule and upper layers.
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne "" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {![llength $trunk_nets]} {
    fail_stage "no net carries the clock trunk's rule"
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "clock trunk: [llength $trunk_nets] nets on $trunk_layers"

set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $report_dir/congestion_first.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack "global route"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental

# The tree stage set the row registers' lag on placement estimates; where
# the route's estimates leave it short, more delay cells make it up.
set delayed [set_register_lag -global_routing]
puts "row registers: $delayed more delay cells on the route's estimates"

# The bus repeaters keep their spans, as at the tree stage.
set setup_repair_options {}
if {[info exists ::env(PNR_REPAIR_HOOK)] && $::env(PNR_REPAIR_HOOK) ne ""} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin $groute_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $groute_hold_margin {*}[hold_repair_options]
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
# The repaired netlist is routed once more in full, so that the guides and
# the congestion report describe what the detailed router gets.
with_output_to_variable route_messages {
    global_route -verbose -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt
}
puts $route_messages
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$} $route_messages -> over_h over_v overflow]} {
    fail_stage "the global route printed no congestion table"
}
puts "global route: overflow $overflow ($over_h horizontal, $over_v vertical)"
if {$overflow > $route_overflow_max} {
    fail_stage "global route leaves an overflow of $overflow, over $route_overflow_max (see $report_dir/congestion.rpt)"
}

estimate_parasitics -global_routing
report_corner_slack "repaired"
report_clock_arrivals
report_hold_classes

set antennas [check_antennas -report_file $report_dir/antenna_global.rpt]
puts "global route: $antennas antenna violations"

save_stage $groute_db
