# ============================================================================
# cts.tcl : row clock trees, port budgets and timing repair
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
source flow/row/clock_report.tcl
set_thread_count $thread_count

open_row_corners $placed_db
read_row_timing
set_wire_rc -clock -layers $clock_wire_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The tree builder balances the SRAMs' gates with the row's flops, which
# clocked each SRAM about 160 ps after the tile registers that feed it and
# took some 3,000 hold buffers. Each SRAM's gates are therefore kept off the
# tree and hang, once it is built, on the clock net of the tile that
# drives the SRAM, whose registers are clocked about 200 ps behind the
# tile's pin.
set gates [place_sram_gates]
foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}
detailed_placement

# ----------------------------------------------------------------------------
# Tile clock trunk
# ----------------------------------------------------------------------------
# The tiles' clock pins get the flow's own trunk: a binary tree over the pins
# in x, each node midway between its outer pins on a row just above the
# tiles, fed from the port by repeaters. Every pin sees the same cells and
# lengths of wire, and the tree builder never sees the tiles.
proc trunk_cell {name input x y} {
    global trunk_cell block trunk_insts trunk_nets
    set master [[ord::get_db] findMaster $trunk_cell]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $inst
    lappend trunk_nets $output
    return $output
}

# Repeaters from (x0, y0) towards (x1, y1), none further apart than
# trunk_span; returns the net that reaches the far end.
proc trunk_wire {net x0 y0 x1 y1} {
    global trunk_span trunk_count
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {int(ceil(double($length) / [dbu $trunk_span]))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set share [expr {double($piece) / $pieces}]
        set net [trunk_cell clock_trunk_[incr trunk_count] $net \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    return $net
}

# pins: {x tile} sorted by x; returns {tile net} for each tile. A node of
# trunk_leaf_tiles or fewer drives its tiles' pins itself.
proc trunk_node {net x0 y0 pins} {
    global trunk_y trunk_count trunk_leaf_tiles
    set x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
    set net [trunk_wire $net $x0 $y0 $x $trunk_y]
    set net [trunk_cell clock_trunk_[incr trunk_count] $net $x $trunk_y]
    if {[llength $pins] <= $trunk_leaf_tiles} {
        return [lmap pin $pins { list [lindex $pin 1] $net }]
    }
    set half [expr {[llength $pins] / 2}]
    concat [trunk_node $net $x $trunk_y [lrange $pins 0 $half-1]] \
           [trunk_node $net $x $trunk_y [lrange $pins $half end]]
}

set clock_net [$block findNet clk]
set clock_port [$block findBTerm clk]
set trunk_insts {}
set trunk_nets [list $clock_net]
set trunk_count 0
set pins {}
foreach tile [tiles] {
    set iterm [$tile findITerm clk]
    lassign [$iterm getAvgXY] ok x y
    set trunk_y [expr {$y + [dbu $trunk_rise]}]
    $iterm disconnect
    lappend pins [list $x $tile]
}
set pins [lsort -integer -index 0 $pins]
set registers [$clock_net getITerms]

# The port's own net stays short: the first cell stands at the port.
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$core xMin] + [dbu 1.0], min([$core xMax] - [dbu 1.0], ([$port_box xMin] + [$port_box xMax]) / 2))}]
set port_y [expr {max([$core yMin], min([$core yMax] - [dbu 1.0], ([$port_box yMin] + [$port_box yMax]) / 2))}]
set feed [trunk_cell clock_trunk_[incr trunk_count] $clock_net $port_x $port_y]
set tile_nets [dict create]
foreach leaf [trunk_node $feed $port_x $port_y $pins] {
    lassign $leaf tile net
    [$tile findITerm clk] connect $net
    dict set tile_nets $tile $net
}
puts "clock trunk: [llength $trunk_insts] $trunk_cell to [llength $pins] tile clock pins"

# Widely spaced wire on the upper layers, which the router cannot vary from
# pin to pin
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [get_nets [lmap net $trunk_nets { $net getName }]]

# ----------------------------------------------------------------------------
# Row register trees
# ----------------------------------------------------------------------------
# Each register on the port's net goes to a tap on the clock net of the
# tile nearest it in x, and the tree builder builds one tree below each tap.
# The early registers share one tap, on the trunk net of the tile nearest
# their mean x, with a shorter lag of their own.
proc nearest_tile {pins x} {
    lindex [lsort -integer -index 0 [lmap pin $pins { list [expr {abs([lindex $pin 0] - $x)}] [lindex $pin 1] }]] 0 1
}

set groups [dict create]
set early {}
set early_x 0
foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    if {[matches_any $row_early_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
        lappend early $iterm
        incr early_x $x
        continue
    }
    dict lappend groups [nearest_tile $pins $x] $iterm
}
set taps [lmap {tile iterms} $groups { list row_clock_tap_[lsearch [tiles] $tile] $tile $iterms }]
if {[llength $early]} {
    set tile [nearest_tile $pins [expr {$early_x / [llength $early]}]]
    lappend taps [list row_clock_early_[lsearch [tiles] $tile] $tile $early]
}
set tap_master [[ord::get_db] findMaster $register_tap_cell]
set tree_nets {}
foreach entry $taps {
    lassign $entry name tile iterms
    lassign [[$tile findITerm clk] getAvgXY] ok x y
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [dict get $tile_nets $tile]
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [expr {round($x)}] [expr {round($y + [dbu $trunk_rise])}]
    $tap setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
    puts "row registers: [llength $iterms] on $name"
}
detailed_placement

clock_tree_synthesis \
    -clk_nets [concat $tree_nets pclk] \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -max_skew $cts_max_skew \
    -no_timing

foreach entry $gates {
    lassign $entry gate tile
    [$gate findITerm CLK] connect [dict get $tile_nets $tile]
}
puts "SRAM clock gates: [llength $gates] $sram_gate_cell on their tiles' clock nets"

# ----------------------------------------------------------------------------
# Row registers behind the tiles
# ----------------------------------------------------------------------------
read_row_tree_timing
set delayed [set_register_lag -placement]
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
puts "row registers: $delayed delay cells for a lag of $row_register_lag ps"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The constraints are read again so that the port delays count from the
# register nearest the mean arrival of the built tree.
read_row_tree_timing
estimate_parasitics -placement
report_corner_slack "tree"
foreach {label direction ports} {ingress -from {ing_flit_*} egress -to {egr_*}} {
    puts [format "tree %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $label \
        [sta::time_sta_ui [[lindex [find_timing_paths $direction [get_ports $ports] -path_delay max -corner slow] 0] slack]] \
        [sta::time_sta_ui [[lindex [find_timing_paths $direction [get_ports $ports] -path_delay min -corner fast] 0] slack]]]
}
report_clock_arrivals
report_hold_classes

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup repair must move no cells. Its moves along late paths pulled the bus
# repeaters up to 45 um off their spans (F8), which left stretches of 190 um
# with slew over the limit and slowed the allocator buses. Putting them back
# after the repair undid the moves it had timed and lost 100 ps on the
# congestion outputs. The repair hook adds the tool's option for it.
set setup_repair_options {}
if {[info exists ::env(PNR_REPAIR_HOOK)] && $::env(PNR_REPAIR_HOOK) ne ""} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "repaired"
report_clock_arrivals
report_hold_classes

save_stage $cts_db
