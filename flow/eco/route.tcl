# ============================================================================
# route.tcl : detailed route, fill and extraction of an ECO on the row
# ============================================================================

source flow/eco/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
source flow/row/clock_report.tcl
set_thread_count $thread_count

open_row_corners $eco_groute_db
read_row_tree_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the nets that the edit stage left without wires are routed; the
# router may still move a neighbour's wires to make room.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
}
puts "eco route: [llength $unrouted] nets without wires"

detailed_route \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

set antennas [check_antennas -report_file $report_dir/antenna_routed.rpt]
puts "eco route: $antennas antenna violations"
save_stage $eco_routed_db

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
puts "eco final: $markers router markers"
if {$markers} {
    fail_stage "$markers router markers remain (see $report_dir/final_drc.rpt)"
}
if {$antennas} {
    fail_stage "$antennas antenna violations remain (see $report_dir/antenna_routed.rpt)"
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
save_stage $final_db
write_def $final_def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_spef
read_spef $final_spef

# The port budgets' reference is taken again on the extracted clock nets.
read_row_tree_timing
read_spef $final_spef
report_corner_slack "final"
report_clock_arrivals
report_hold_classes
