# ============================================================================
# handoff.tcl : row abstract, timing model, netlist, SPEF and SDC
# ============================================================================
# ROW_CORNER names the corner (SS, TT or FF). Each corner is written in a
# session of its own, since a session with several corners gives every
# model the slow clock to output.

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

set corner $::env(ROW_CORNER)
if {$corner ni {SS TT FF}} {
    fail_stage "unknown corner '$corner', not one of SS TT FF"
}
set handoff_dir $row_dir/handoff
file mkdir $handoff_dir

# The SRAM has one typical view, which serves every corner.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
read_liberty $tile_view_dir/xbar_tile_$corner.lib
read_db $final_db

# Port drivers would be counted into every arc of the model, so the
# constraints are read without them (SDC_NO_DRIVERS=1 from the caller).
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    fail_stage "hand-off views need SDC_NO_DRIVERS=1"
}
read_row_tree_timing

# M8 and M9 carry no resistance in the platform's values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/xbar_row_$corner.spef
read_spef $handoff_dir/xbar_row_$corner.spef

write_timing_model -library_name xbar_row_$corner -cell_name xbar_row $handoff_dir/xbar_row_$corner.lib
puts [format "hand-off %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# The abstract, netlist and constraints do not depend on the corner, so the
# slow session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/xbar_row.lef
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $handoff_dir/xbar_row.v
    write_sdc -no_timestamp $handoff_dir/xbar_row.sdc
}
