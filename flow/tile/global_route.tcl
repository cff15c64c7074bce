# ============================================================================
# global_route.tcl : tile global route, repair on route estimates
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
source flow/tile/port_buffers.tcl
source flow/tile/route_checks.tcl
set_thread_count $thread_count

open_corners $cts_db
read_tree_timing

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $report_dir/congestion_first.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack "global route"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin

# A new port buffer is sized by a second pass that removes no buffer.
if {[mend_port_buffers $port_buffer_cell]} {
    repair_timing -setup -setup_margin $groute_setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
mend_port_buffers $port_buffer_cell
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
# The repaired netlist is routed once more in full, so that the guides and
# the congestion report describe what the detailed router gets.
route_without_overflow $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack "repaired"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna rules and no diode cell, so there is nothing
# to repair. A violation under other rules ends the stage.
set antennas [check_antennas -report_file $report_dir/antenna_global.rpt]
puts "global route: $antennas antenna violations"
if {$antennas} {
    fail_stage "$antennas antenna violations on the global routes"
}

save_stage $groute_db
