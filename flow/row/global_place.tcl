# ============================================================================
# global_place.tcl : timing-driven global placement of the row
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_stage $scan_swap_db
read_row_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port and macro nets
# ----------------------------------------------------------------------------
# Nets that touch a port, a tile or an SRAM get port buffers or, where they
# turn out long, chains of repeaters after placement. Until then they are
# kept from the placer's own buffering, which strung small buffers along
# the nets from the tiles to the row's logic.
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set fixed [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { incr fixed }
    }
    if {$fixed} {
        lappend long_nets [$net getName]
    }
}
set_dont_touch [get_nets $long_nets]
puts "port and macro nets: [llength $long_nets] kept whole through global placement"

# ----------------------------------------------------------------------------
# East end
# ----------------------------------------------------------------------------
# Registers that feed the east edge's ports keep to the strip beyond the
# last tile.
set last_tile [[lindex [tiles] end] getBBox]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block east_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$last_tile xMax] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_end]
set members 0
foreach inst [$block getInsts] {
    if {[matches_any $east_registers [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    fail_stage "no instance matches $east_registers"
}
puts "east end: $members registers"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

unset_dont_touch [get_nets $long_nets]

estimate_parasitics -placement
report_wns
report_tns
puts [format "global placement: utilization %.1f%% of the core" [expr {100 * [cell_area] / [core_area]}]]

save_stage $global_db
