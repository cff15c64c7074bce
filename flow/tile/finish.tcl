# ============================================================================
# finish.tcl : fill, final database and extracted timing of the tile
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
save_stage $final_db
write_def $final_def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $tile_dir/final.spef
read_spef $tile_dir/final.spef
report_corner_slack "final"

source flow/tile/final_report.tcl
