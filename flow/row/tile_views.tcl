# ============================================================================
# tile_views.tcl : early abstract and timing model of the tile
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, every model takes the slow
# corner's clock to output.
set corner   $::env(ROW_VIEW_CORNER)
set tile_db  $::env(ROW_TILE_DB)
set view_dir $::env(ROW_VIEW_DIR)
file mkdir $view_dir

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $tile_db

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The tile's constraints in flow mode keep the scan arcs, and without the
# driving cell, which the model would count into every arc.
set ::env(SDC_NO_DRIVERS) 1
set MODE flow
read_sdc $tile_sdc_file
source $setrc_tcl
estimate_parasitics -placement

write_timing_model -library_name xbar_tile_$corner -cell_name xbar_tile $view_dir/xbar_tile_$corner.lib
puts "tile views: $view_dir/xbar_tile_$corner.lib from $tile_db"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Written once, with the slow model. Every layer the tile uses is blocked
# over its whole outline.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/xbar_tile.lef
    puts "tile views: $view_dir/xbar_tile.lef"
}
