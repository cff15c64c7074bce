# ============================================================================
# cts.tcl : tile clock tree, port budgets and timing repair
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
source flow/tile/port_buffers.tcl
source flow/tile/useful_skew.tcl
set_thread_count $thread_count

open_corners $placed_db
read_timing
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tool layer bounds the tree's skew where its builder needs telling.
set cts_options {}
if {[info exists ::env(PNR_CTS_HOOK)] && $::env(PNR_CTS_HOOK) ne ""} {
    source $::env(PNR_CTS_HOOK)
}
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    {*}$cts_options

# ----------------------------------------------------------------------------
# Early tap
# ----------------------------------------------------------------------------
# The ingress flit registers take their ports' data over 25 to 35 ps of wire
# and miss hold at FF by the derate gap over the full insertion. Their clock
# gates leave the tree's leaves for a tap of their own, amid the gates, fed
# by a buffer beside the root from the root's net. The registers are then
# clocked one level early and meet hold from their ports without padding.
# The tap is off at 1.000 ns (early_tap): the gates' enables are the valid
# bits, which close the row at the far tiles, and the tap checks them
# some 35 ps earlier at SS.
if {$early_tap} {
    set block [ord::get_db_block]
    set early_gates {}
    foreach inst [$block getInsts] {
        if {[regexp $early_tap_gates [string map {\\ {}} [$inst getName]]]} {
            lappend early_gates $inst
        }
    }
    if {![llength $early_gates]} {
        fail_stage "no clock gate matches the early tap's pattern $early_tap_gates"
    }

    set clock_net [[$block findBTerm clk] getNet]
    set root ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "" || [llength [$clock_net getITerms]] != 1} {
        fail_stage "the clock port does not drive the tree's root alone"
    }

    proc place_clock_buffer {name cell input x y} {
        global block
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        return $output
    }

    lassign [$root getLocation] root_x root_y
    set feed_net [place_clock_buffer clock_early_feed $early_feed_cell [[$root findITerm Y] getNet] $root_x $root_y]

    set gate_x 0
    set gate_y 0
    foreach gate $early_gates {
        lassign [$gate getLocation] x y
        incr gate_x $x
        incr gate_y $y
    }
    set tap_net [place_clock_buffer clock_early_tap $early_tap_cell $feed_net \
        [expr {$gate_x / [llength $early_gates]}] [expr {$gate_y / [llength $early_gates]}]]

    # Tree buffers left without loads go, up to the first that still drives one.
    set leaves {}
    foreach gate $early_gates {
        set iterm [$gate findITerm CLK]
        lappend leaves [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $tap_net
    }
    set removed 0
    while {[llength $leaves]} {
        set net [$block findNet [lindex $leaves 0]]
        set leaves [lrange $leaves 1 end]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        lappend leaves [[[$buffer findITerm A] getNet] getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    detailed_placement
    puts "early tap: [llength $early_gates] clock gates on clock_early_tap, $removed idle tree buffers removed"
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The constraints are read again so that the port delays count from the
# register nearest the mean arrival of the built tree.
read_tree_timing
estimate_parasitics -placement
report_corner_slack "tree"

source flow/tile/clock_report.tcl
check_port_registers $report_dir/cts_port_registers.rpt

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# The port budgets lose the tree's derates on every port path. Registers
# that take late data from a port and launch only paths with room to spare
# get that time back from a later clock, within the port-register window.
delay_late_registers $skew_buffer $skew_capture_limit $skew_launch_spare
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# A new port buffer is sized by a second pass that removes no buffer.
if {[mend_port_buffers $port_buffer_cell]} {
    repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
mend_port_buffers $port_buffer_cell
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "repaired"
check_port_registers $report_dir/cts_port_registers.rpt
check_scan_enable_tree $report_dir/cts_scan_enable.rpt $scan_enable_fanout

save_stage $cts_db
