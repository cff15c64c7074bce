# ============================================================================
# place.tcl : port buffers, bus repeaters, repair and placed timing
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_stage $stitch_db
read_row_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, which sign-off asks for.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The gates go beside their SRAMs before the repeater chains are planned,
# since the clock tree stage puts them there. A chain planned to a gate's
# placed spot ran 540 um west and back (tile 7's sram_wen[1], 0.53 ns of
# slew at SRAM 15's gate at sign-off).
place_sram_gates

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A net that runs along the row gets a chain of repeaters from its driver
# each way, one every repeater_span. Every load hangs on the chain's net of
# its own stretch. The chains stand in the band of the net's pins, each net
# on a row of its own in turn. Their nets are kept from repair, which would
# trade them for many short buffers; the repeaters themselves may be sized.
proc pin_xy {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] ok x y
    list $x $y
}

proc net_ends {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            lappend loads $bterm
        }
    }
    list $driver $loads
}

proc new_repeater {input x y} {
    global repeater_cell block chain_count
    set master [[ord::get_db] findMaster $repeater_cell]
    set name "repeater_[incr chain_count]"
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round($x - [$master getWidth] / 2)}] $y
    $repeater setPlacementStatus PLACED
    list $repeater $output
}

# A launch repeater beside the driver takes the loads of the first half
# stretch each way; repeater n of a direction stands (n - 1/2) stretches out
# and takes the loads of the stretch around n.
proc chain_net {net row_y loads} {
    global repeater_span
    lassign [net_ends $net] driver
    lassign [pin_xy $driver] driver_x driver_y
    set span [dbu $repeater_span]
    lassign [new_repeater $net $driver_x $row_y] launch launch_net
    set added [list $launch]
    foreach direction {1 -1} {
        set stretches [dict create]
        foreach load $loads {
            lassign [pin_xy $load] x y
            set offset [expr {($x - $driver_x) * $direction}]
            if {$offset < 0} continue
            dict lappend stretches [expr {int(round(double($offset) / $span))}] $load
        }
        if {![dict size $stretches]} continue
        set previous $launch_net
        set last [tcl::mathfunc::max {*}[dict keys $stretches]]
        for {set stretch 0} {$stretch <= $last} {incr stretch} {
            if {$stretch > 0} {
                lassign [new_repeater $previous [expr {$driver_x + $direction * ($stretch - 0.5) * $span}] $row_y] \
                    repeater previous
                lappend added $repeater
            }
            if {[dict exists $stretches $stretch]} {
                foreach load [dict get $stretches $stretch] {
                    $load disconnect
                    $load connect $previous
                }
            }
        }
    }
    return $added
}

set core [$block getCoreArea]
set tile_boxes [lmap tile [tiles] { $tile getBBox }]
set tile_south [[lindex $tile_boxes 0] yMin]
set tile_north [[lindex $tile_boxes 0] yMax]
set chain_count 0
set chained {}
set whole_nets {}
set repeaters {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    lassign [net_ends $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue

    # A net with many loads keeps them for repair's tree, but its tile pins
    # take a chain of their own, as the core reset into the eight tiles does.
    set whole 1
    if {[llength $loads] > $repeater_max_loads} {
        set whole 0
        set loads [lmap load $loads {
            expr {[string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock] ? $load : [continue]}
        }]
        if {[llength $loads] < 2 || [llength $loads] > $repeater_max_loads} continue
    }
    set clock_loads [lmap load $loads {
        expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] in {CLK clk rclk wclk} ? 1 : [continue]}
    }]
    if {[llength $clock_loads]} continue
    set xs {}
    set ys {}
    foreach object [concat [list $driver] $loads] {
        lassign [pin_xy $object] x y
        lappend xs $x
        lappend ys $y
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < [dbu $repeater_span]} continue

    # Rows below the tiles for nets of the south edge, above them otherwise
    set slot [expr {[llength $chained] % $repeater_rows}]
    set mean_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {$mean_y < ($tile_south + $tile_north) / 2} {
        set row_y [expr {$tile_south - [dbu [expr {$repeater_row_clear + $slot * $repeater_row_step}]]}]
    } else {
        set row_y [expr {$tile_north + [dbu [expr {$repeater_row_clear + ($slot % 6) * $repeater_row_step}]]}]
    }
    lappend repeaters {*}[chain_net $net $row_y $loads]
    lappend chained $net
    if {$whole} {
        lappend whole_nets $net
    }
}
global_connect
puts "repeaters: [llength $repeaters] $repeater_cell on [llength $chained] nets, one every $repeater_span um"
set chain_nets [lmap net $whole_nets { $net getName }]
foreach repeater $repeaters {
    lappend chain_nets [[[$repeater findITerm Y] getNet] getName]
}
set_dont_touch [get_nets $chain_nets]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Buffers that repair adds are LVT, as the repeaters are.
set_dont_use $repair_dont_use
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

check_placement -verbose

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
save_stage $placed_db
write_def $placed_def
write_verilog $placed_v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/row/report.tcl
