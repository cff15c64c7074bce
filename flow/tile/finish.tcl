# ============================================================================
# finish.tcl : fill, finished database and extracted timing of the tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
source flow/tile/route_checks.tcl
set_thread_count $thread_count

open_corners $routed_db
read_tree_timing

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

set markers [router_markers $report_dir/final_drc.rpt]
puts "final: $markers router markers"
if {$markers} {
    fail_stage "$markers router markers remain (see $report_dir/final_drc.rpt)"
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage $finished_db
write_def $finished_def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $finished_v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $tile_dir/finished.spef
read_spef $tile_dir/finished.spef
report_corner_slack "finished"

set summary_stage finished
source flow/tile/final_report.tcl
