# ============================================================================
# ir_flat.tcl : drop of the row with the tiles' grids merged into it
# ============================================================================
# Cross-check of the analysis by levels: one grid from the bumps down to
# every cell of every tile, with the powers that the two level sessions
# gave each cell.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/flat/ir_common.tcl

set ir_dir       [required IR_DIR]
set loads_file   [existing [required IR_LOADS]]
set flat_def     [existing [required IR_FLAT_DEF]]
set sram_lef     [existing [required IR_SRAM_LEF]]
set thread_count [required IR_THREADS]
source $loads_file
set_thread_count $thread_count

# As in the row analysis, in ohms per um
set top_layer_resistance {M8 0.01 M9 0.01}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libs $power_corner] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $flat_def
source $setrc_tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Tile k's cells are named tileK_ and draw what tile position k drew.
proc read_powers {path prefix} {
    set powers {}
    set channel [open [existing $path]]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            fail_stage "cannot read '$line' in $path"
        }
        dict set powers $prefix[lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $powers
}

set powers [read_powers $ir_dir/row_powers.txt ""]
for {set k 0} {$k < [llength $tile_w]} {incr k} {
    set powers [dict merge $powers [read_powers $ir_dir/tile_${k}_powers.txt tile${k}_]]
}
set loaded 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $powers $name]} {
        set_pdnsim_inst_power -inst $name -power [dict get $powers $name]
        incr loaded
    } else {
        set_pdnsim_inst_power -inst $name -power 0
    }
}
if {$loaded != [dict size $powers]} {
    fail_stage "[expr {[dict size $powers] - $loaded}] loaded instances are missing from $flat_def"
}
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
set figures {}
foreach net {VDD VSS} {
    set result [analyze_net $net [existing $ir_dir/bumps_$net.vsrc] $ir_dir/flat_$net.csv]
    lappend figures flat_$net "[dict get $result total_w] [dict get $result worst_v] [dict get $result drop_v]"
}
lappend figures cells $loaded supply_v $supply_v
lappend figures inputs "flat_def=[stamp $flat_def]"
write_figures $ir_dir/flat_summary.rpt $figures
