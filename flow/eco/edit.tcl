# ============================================================================
# edit.tcl : cones, repair and global route of an ECO on the routed row
# ============================================================================

source flow/eco/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
source flow/row/clock_report.tcl
source flow/eco/cones.tcl
source flow/tile/vt_swap.tcl
source flow/common/vt_recover.tcl
set_thread_count $thread_count

open_row_corners $eco_start_db
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library [lindex $cell_lefs end]
}
read_row_tree_timing
set block [ord::get_db_block]

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Sign-off's parasitics of the start row time every net that it had.
proc read_signoff_parasitics {} {
    global eco_spef_dir
    foreach {corner view} {slow SS fast FF} {
        set spef $eco_spef_dir/$view.spef
        if {![file exists $spef]} {
            fail_stage "no sign-off parasitics at $spef"
        }
        read_spef -corner $corner $spef
    }
}

read_signoff_parasitics

# Port budgets count from the mean clock arrival, which the constraints take
# when they are read. Read on the estimates above, it left the ingress valid
# bits into tile 7 25 ps better here than at sign-off, so the constraints
# are read again on sign-off's parasitics, and those again after them.
read_row_tree_timing
read_signoff_parasitics
report_corner_slack "start"
set before [cell_states]
set start_hold_buffers [llength [lsearch -all -glob [dict keys $before] hold*]]

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Start cells keep their places; only new cells move.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set removed {}
set lost_pins {}
if {$eco_cones ne ""} {
    source $eco_cones
    set old_nets [eco_take_cones $eco_cells $eco_nets $eco_roots]
    lassign [eco_sweep $old_nets] removed lost_pins
    set new_cells [lmap entry $eco_cells { lindex $entry 0 }]
    eco_spread $new_cells
    detailed_placement -max_displacement $eco_place_reach
    puts "cones: [eco_rebind_leaves $new_cells] pins moved to a nearer net of their leaf's buffer tree"
    puts "cones: [llength $eco_roots] registers, [llength $new_cells] cells added, [llength $removed] removed"
    set channel [open $report_dir/cones.rpt w]
    puts $channel "registers [llength $eco_roots]"
    foreach entry $eco_roots {
        puts $channel "register [lindex $entry 0]"
    }
    foreach name $new_cells {
        set inst [$block findInst $name]
        puts $channel "added $name [[$inst getMaster] getName] [lmap value [$inst getLocation] { microns $value }]"
    }
    foreach entry $removed {
        puts $channel "removed [join $entry]"
    }
    close $channel
}
global_route -end_incremental
save_stage $eco_cones_db

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nets without sign-off parasitics, the new ones, are timed on the global
# route; every other net keeps sign-off's figures.
estimate_parasitics -global_routing
read_signoff_parasitics
report_corner_slack "cones"

global_route -start_incremental
set repaired_from [cell_states]
set setup_repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint}
foreach hook {PNR_REPAIR_HOOK PNR_ECO_HOOK} {
    if {[info exists ::env($hook)] && $::env($hook) ne ""} {
        source $::env($hook)
    }
}
# Paths under the margin first get SLVT twins of their logic cells, which
# keep every footprint, then setup repair where that was not enough.
set gate_masters {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_masters [$inst getName] [$inst getMaster]
    }
}
set slvt_cells [swap_to_slvt $eco_setup_margin $eco_slvt_rounds]

# The row's clock tree is frozen, its SRAM clock gates with it, so a gate
# that the swap took to SLVT goes back.
set slvt_cells [lmap name $slvt_cells {
    if {[dict exists $gate_masters $name]} {
        [$block findInst $name] swapMaster [dict get $gate_masters $name]
        continue
    }
    set name
}]
puts "eco: [llength $slvt_cells] cells swapped to SLVT"
if {[worst_slack -max -corner slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options
}
if {[worst_slack -min -corner fast] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint {*}[hold_repair_options]
}

# Slew on sign-off's parasitics: a long wire of the routed row can pass the
# kit's limit, which the row's repairs judged on estimates (repair_design
# here left such a net alone, since its driver and loads are fixed). Each
# input pin over the limit less eco_slew_margin percent gets a buffer of
# its own halfway along from its driver, and the rest of the net stays.
proc eco_split_slew {margin cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} continue
            set limit [sta::max_slew_check_limit]
            if {$slew <= $limit * (1.0 - $margin / 100.0)} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq ""} continue
            lassign [$driver getAvgXY] ok dx dy
            lassign [$iterm getAvgXY] ok lx ly
            set name "eco_slew_[incr count]"
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block "${name}_net"]
            # Bus repeater nets are kept from repair; the split keeps the mark
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            $iterm connect $out
            $net setDoNotTouch $kept
            $out setDoNotTouch $kept
            $buffer setLocation [expr {round(($dx + $lx) / 2.0 - [$master getWidth] / 2.0)}] [expr {round(($dy + $ly) / 2.0)}]
            $buffer setPlacementStatus PLACED
            puts [format "eco: %s on %s before %s/%s, %.1f ps" $name [$net getName] [$inst getName] [[$iterm getMTerm] getName] $slew]
        }
    }
    return $count
}
puts "eco: [sta::max_slew_violation_count] pins over their slew limit before the slew repair"
puts "eco: [eco_split_slew $eco_slew_margin $eco_slew_buffer] slew buffers"
estimate_parasitics -global_routing
read_signoff_parasitics
puts "eco: [sta::max_slew_violation_count] pins over their slew limit after it"

# A start cell may change its size in place only; a new cell finds a site.
set after [cell_states]
dict for {name state} $after {
    set inst [$block findInst $name]
    if {![dict exists $before $name]} {
        $inst setPlacementStatus PLACED
    } elseif {[[$inst getMaster] getWidth] ne [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth]} {
        fail_stage "repair changed the footprint of start cell $name"
    }
}
detailed_placement -max_displacement $eco_place_reach
global_route -end_incremental
save_stage $eco_repair_db

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set after [cell_states]
set touched [dict create]
foreach name $lost_pins {
    dict set touched $name 1
}
set added 0
set resized 0
set moved 0
dict for {name state} $after {
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
        incr moved
    } else {
        # A cell resized in place keeps its pins, so its wires stand.
        if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} { incr resized }
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
if {$moved} {
    fail_stage "$moved start cells moved"
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
set end_hold_buffers [llength [lsearch -all -glob [dict keys $after] hold*]]
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, $rerouted nets to route again"
puts "eco: hold buffers $start_hold_buffers at the start, $end_hold_buffers now"

estimate_parasitics -global_routing
read_signoff_parasitics
report_corner_slack "repaired"

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# Start cells with slack go back to RVT in place, and their wires stand.
# The room left at the tiles' pins is written for the tile's ECO.
set recover_margin [expr {$eco_setup_margin + $eco_recover_guard}]
if {$eco_recover} {
    vt_recover -setup_margin $recover_margin \
        -hold_margin [expr {$eco_recover_hold_margin + $eco_recover_hold_guard}] \
        -max_slew $eco_recover_max_slew -report $report_dir/vt_recover.rpt
    report_corner_slack "recovered"
}
vt_write_pin_room [tiles] $recover_margin $report_dir/tile_pin_room.txt

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/repaired_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/repaired_hold.rpt

save_stage $eco_groute_db
