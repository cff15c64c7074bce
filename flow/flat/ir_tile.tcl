# ============================================================================
# ir_tile.tcl : drop inside the tile at each of its row positions
# ============================================================================
# Each position feeds the tile's M6 pins at the vias that the row puts on
# them, at the supply voltage, and draws that tile's share of the power.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/flat/ir_common.tcl

set ir_dir       [required IR_DIR]
set loads_file   [existing [required IR_LOADS]]
set tile_def     [existing [required IR_TILE_DEF]]
set tile_spef    [existing [required IR_TILE_SPEF]]
set feed_dir     [required IR_FEED_DIR]
set thread_count [required IR_THREADS]
source $loads_file
set_thread_count $thread_count
file mkdir $ir_dir

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs $power_corner] {
    read_liberty $lib
}
read_def $tile_def

set MODE func
set ::clock_tree_built 1
read_sdc constraints/xbar_tile.sdc
read_spef $tile_spef
source $setrc_tcl

set weights [power_weights]
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
set figures {}
for {set k 0} {$k < [llength $tile_w]} {incr k} {
    set cells [spread_power $weights [lindex $tile_w $k]]
    write_powers $ir_dir/tile_${k}_powers.txt $::spread
    foreach net {VDD VSS} {
        set result [analyze_net $net [existing $feed_dir/tile_${k}_$net.vsrc] $ir_dir/tile_${k}_$net.csv]
        lappend figures tile_${k}_$net "[dict get $result total_w] [dict get $result worst_v] [dict get $result drop_v]"
    }
}
lappend figures cells $cells supply_v $supply_v
lappend figures inputs "tile_def=[stamp $tile_def] tile_spef=[stamp $tile_spef]"
write_figures $ir_dir/tile_summary.rpt $figures
