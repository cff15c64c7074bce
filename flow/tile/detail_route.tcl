# ============================================================================
# detail_route.tcl : tile detailed route on M2 to M6
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
set_thread_count $thread_count

open_corners $groute_db
read_tree_timing

detailed_route \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

set antennas [check_antennas -report_file $report_dir/antenna_routed.rpt]
puts "detailed route: $antennas antenna violations"
if {$antennas} {
    fail_stage "$antennas antenna violations after the detailed route"
}

save_stage $routed_db
