# ============================================================================
# views.tcl : abstract, timing model, netlist and SPEF of one corner
# ============================================================================
# TILE_CORNER names the corner (SS, TT or FF). Each corner is written in a
# session of its own, since a session with several corners gives every
# model the slow clock to output.

source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

set corner $::env(TILE_CORNER)
if {$corner ni $view_corners} {
    fail_stage "unknown corner '$corner', not one of $view_corners"
}
file mkdir $view_dir

read_final_flavours
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $final_db

# Port drivers would be counted into every arc of the model, so the
# constraints are read without them (SDC_NO_DRIVERS=1 from the caller).
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    fail_stage "views need SDC_NO_DRIVERS=1"
}
set ::clock_tree_built 1
read_timing

extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# The abstract and netlist do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $view_dir/$design.v
}
