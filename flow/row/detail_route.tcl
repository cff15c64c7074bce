# ============================================================================
# detail_route.tcl : row detailed route on M2 to M7
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_corners $groute_db
read_row_tree_timing

detailed_route \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

set antennas [check_antennas -report_file $report_dir/antenna_routed.rpt]
puts "detailed route: $antennas antenna violations"

save_stage $routed_db
