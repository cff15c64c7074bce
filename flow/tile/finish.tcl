# ============================================================================
# finish.tcl : fill, final database and extracted timing of the tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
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

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set channel [open $report_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "final: $markers router markers"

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
