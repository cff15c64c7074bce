# ============================================================================
# row.tcl : setup classes of the released row at the grade's period
# ============================================================================

set ::PERIOD_PS 1000
source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
source flow/causes/paths.tcl

set release_dir $::env(CAUSES_RELEASE)
set causes_dir  $::env(CAUSES_DIR)
file mkdir $causes_dir

# ----------------------------------------------------------------------------
# Signed-off row on sign-off's parasitics
# ----------------------------------------------------------------------------
# The row after its post-route stage, with the tiles' released views
read_final_flavours
set tile_slow_lib $release_dir/tile/views/xbar_tile_SS.lib
read_row_libraries
read_db $release_dir/eco/final.odb
read_spef $release_dir/signoff/xbar_row/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $sdc_file
puts [format "row at %d ps: setup WNS %.1f ps, TNS %.1f ps" $::PERIOD_PS \
    [worst_slack -max] [total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each endpoint goes by the start and end of its worst path. Tile and SRAM
# pins are those of their timing views.
set row_classes {
    "ingress into tiles" "cong_remote into tiles" "reset synchronizer into tiles"
    "other row registers into tiles" "tile to tile" "SRAM to tile" "tile to SRAM"
    "tiles to row registers" "tiles to ports" "congestion exchange" "collision count" "APB"
    "scan ports" "other"
}

proc classify_path {start end} {
    set tile {^g_tile\[\d+\]\.u_tile/}
    set sram {^g_sram\[\d+\]\.u_desc_sram\.u_macro/}
    set start_tile [regexp $tile $start]
    set end_tile   [regexp $tile $end]
    set start_sram [regexp $sram $start]
    set end_sram   [regexp $sram $end]
    set start_port [expr {[string first / $start] < 0}]
    set end_port   [expr {[string first / $end] < 0}]

    if {[regexp {^scan_(in|out)} $start] || [regexp {^scan_(in|out)} $end]} { return "scan ports" }
    if {$start_port && [regexp {^(ing_|egr_credit)} $start]} { return "ingress into tiles" }
    if {$end_tile} {
        if {$start_tile} { return "tile to tile" }
        if {$start_sram} { return "SRAM to tile" }
        if {[string match u_cong_exchange.cong_remote* $start]} { return "cong_remote into tiles" }
        if {[string match u_core_reset_sync.* $start]} { return "reset synchronizer into tiles" }
        if {!$start_port} { return "other row registers into tiles" }
    }
    if {$start_tile} {
        if {$end_sram} { return "tile to SRAM" }
        if {$end_port && ![string match cong_out* $end]} { return "tiles to ports" }
        if {!$end_port} { return "tiles to row registers" }
    }
    if {[regexp {^u_cong_exchange\.} $end] || [string match cong_out* $end] || [string match cong_in* $start]} {
        return "congestion exchange"
    }
    if {[regexp {^u_reg_file\.collision} $end]} { return "collision count" }
    if {[regexp {^(u_apb|u_reg_file|apb_)} $start] || [regexp {^(u_apb|u_reg_file|apb_)} $end]} {
        return "APB"
    }
    return "other"
}

set endpoints [sort_endpoints $row_classes]
puts "row endpoints sorted: $endpoints"
set paths [open $causes_dir/row_paths.rpt w]
report_classes $row_classes $causes_dir/row_classes.rpt $paths
close $paths

# ----------------------------------------------------------------------------
# Clock arrivals at the tiles and the row registers
# ----------------------------------------------------------------------------
set channel [open $causes_dir/row_clock.rpt w]
foreach tile [tiles] {
    set name [string map {\\ {}} [$tile getName]]
    with_output_to_variable text { report_arrival -digits 1 [get_pins $name/clk] }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts $channel [format "%-28s %8s %8s" $name/clk $early $late]
}
close $channel

puts [read [set channel [open $causes_dir/row_classes.rpt]]]
close $channel
puts [read [set channel [open $causes_dir/row_clock.rpt]]]
close $channel
