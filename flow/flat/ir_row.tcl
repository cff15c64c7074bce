# ============================================================================
# ir_row.tcl : drop of the row's grid with each tile drawing its share
# ============================================================================
# Feeds each supply at its bumps on M9 and writes, for every tile, the vias
# that join the row's M7 straps to its M6 pins, where the tile analysis
# feeds it.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
source flow/flat/ir_common.tcl

set ir_dir       [required IR_DIR]
set loads_file   [existing [required IR_LOADS]]
set row_def      [existing [required IR_ROW_DEF]]
set row_spef     [existing [required IR_ROW_SPEF]]
set sram_lef     [existing [required IR_SRAM_LEF]]
set tile_lef     [existing [required IR_TILE_LEF]]
set tile_lib     [existing [required IR_TILE_LIB]]
set thread_count [required IR_THREADS]
source $loads_file
set_thread_count $thread_count
set feed_dir $ir_dir/feeds
file mkdir $feed_dir

# M8 and M9 carry no resistance in the platform's values; these are the
# figures that sign-off gives them, in ohms per um.
set top_layer_resistance {M8 0.01 M9 0.01}

# ----------------------------------------------------------------------------
# Row
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $tile_lef
foreach lib [corner_libs $power_corner] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $tile_lib
read_def $row_def

set MODE func
set ::clock_tree_built 1
read_sdc constraints/xbar_row.sdc
read_spef $row_spef
source $setrc_tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set cells [spread_power [power_weights] $row_cells_w]
set tile_insts [tiles]
set sram_insts [srams]
if {[llength $tile_insts] != [llength $tile_w] || [llength $sram_insts] != [llength $sram_w]} {
    fail_stage "the row holds [llength $tile_insts] tiles and [llength $sram_insts] SRAMs, the loads\
        [llength $tile_w] and [llength $sram_w]"
}
foreach inst $tile_insts power $tile_w {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set powers $::spread
foreach inst $sram_insts power $sram_w {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict set powers [$inst getName] $power
}
write_powers $ir_dir/row_powers.txt $powers

# Each load's master and centre in um, by which the verdict names the cells
# beside a rail's worst node
set channel [open $ir_dir/row_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_load $master]} continue
    set box [$inst getBBox]
    puts $channel [format "%s %s %.4f %.4f" [plain [$inst getName]] [$master getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
close $channel

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Tile feed points
# ----------------------------------------------------------------------------
# Via centres with M6 below inside each tile's outline, in the tile's own
# coordinates; the tiles stand in R0.
set block [ord::get_db_block]
set figures {}
foreach net {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [expr {min([$box getDX], [$box getDY])}]
        }
    }
    set volts [expr {$net eq "VDD" ? $supply_v : 0}]
    foreach inst $tile_insts {
        if {[$inst getOrient] ne "R0"} {
            fail_stage "tile [$inst getName] stands in [$inst getOrient], not R0"
        }
        set outline [$inst getBBox]
        regexp {\[(\d+)\]} [plain [$inst getName]] -> k
        set channel [open $feed_dir/tile_${k}_$net.vsrc w]
        set count 0
        foreach {x y size} $vias {
            if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
            puts $channel [format "%.4f, %.4f, %.4f, %s" [microns [expr {$x - [$outline xMin]}]] \
                [microns [expr {$y - [$outline yMin]}]] [microns $size] $volts]
            incr count
        }
        close $channel
        if {!$count} {
            fail_stage "no $net via joins the row to tile [plain [$inst getName]]"
        }
        lappend figures feeds_${k}_$net $count
    }
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    set result [analyze_net $net [existing $ir_dir/bumps_$net.vsrc] $ir_dir/row_$net.csv]
    lappend figures row_$net "[dict get $result total_w] [dict get $result worst_v] [dict get $result drop_v]"
}
lappend figures cells $cells supply_v $supply_v
lappend figures inputs "row_def=[stamp $row_def] row_spef=[stamp $row_spef] tile_lef=[stamp $tile_lef]"
lappend figures tiles [join [lmap inst $tile_insts { plain [$inst getName] }] ,]
lappend figures srams [join [lmap inst $sram_insts { plain [$inst getName] }] ,]
write_figures $ir_dir/row_summary.rpt $figures
